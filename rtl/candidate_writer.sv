// Candidate writer

module candidate_writer
  import saat_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,

  // Update records
  input  logic [BANKS-1:0]                           rec_valid,
  input  logic [BANKS-1:0][DOC_BITS-1:0]             rec_doc,
  input  logic [BANKS-1:0][SCORE_BITS-1:0]           rec_score,
  input  logic [BANKS-1:0][BUCKET_BITS-1:0]          rec_new_bkt,

  // Admission threshold
  input  logic [BUCKET_BITS-1:0]                     t_adm,

  // Query control
  input  logic                                       clear,
  input  logic [1:0]                                 pass_mode,
  input  logic                                       flush,
  input  logic                                       fill_list,
  output logic                                       busy,
  output logic                                       lost_any,
  output logic [BUCKET_BITS-1:0]                     lost_top,
  output logic                                       overflow,
  output logic [BUCKET_BITS-1:0]                     overflow_bkt,

  // Entry count and first word of each bucket
  output logic [2**BUCKET_BITS-1:0][9:0]             list_count,
  output logic [2**BUCKET_BITS-1:0][5:0]             list_first,

  // Drain read port
  input  logic                                       drain_read,
  input  logic [5:0]                                 drain_addr,
  input  logic                                       drain_stall,
  output logic [255:0]                               drain_rdata
);

  localparam int BUCKETS = 2 ** BUCKET_BITS;
  localparam int ENTRIES = 512;
  localparam int RESERVE = 128;
  localparam int WORD_ENTRIES = 8;
  localparam int DATA_BITS = DOC_BITS + SCORE_BITS;
  localparam int RANK_BITS = $clog2(SLOTS);
  localparam int FILL_BITS = $clog2(ENTRIES + 1);
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int SPILL = SLOTS - 1;

  localparam logic [1:0] PASS_NONE = 2'd0;
  localparam logic [1:0] PASS_ABOVE = 2'd1;
  localparam logic [1:0] PASS_AT = 2'd2;

  // Classify stage
  logic [BANKS-1:0]                   bank_above;
  logic [BANKS-1:0]                   bank_at;
  logic [BANKS-1:0]                   bank_scored;
  logic [SLOTS-1:0]                   slot_above;
  logic [SLOTS-1:0]                   slot_at;
  logic [SLOTS-1:0]                   slot_cand;
  logic [SLOTS-1:0]                   slot_reserve;
  logic [DATA_BITS-1:0]               slot_data [SLOTS];
  logic [BUCKET_BITS-1:0]             slot_bkt [SLOTS];
  logic [SLOTS-1:0]                   class_cand;
  logic [SLOTS-1:0]                   class_reserve;
  logic [DATA_BITS-1:0]               class_data [SLOTS];
  logic [BUCKET_BITS-1:0]             class_bkt [SLOTS];
  logic                               class_rebuild;

  // Admission stage
  logic [FILL_BITS-1:0]               fill;
  logic [FILL_BITS-1:0]               fill_plus [SLOTS+1];
  logic [2*SLOTS-1:0]                 ahead_full;
  logic [2*SLOTS-1:0]                 ahead_open;
  logic [SLOTS-1:0]                   room_full;
  logic [SLOTS-1:0]                   room_open;
  logic [SLOTS-1:0]                   limit [SLOTS];
  logic [SLOTS:0]                     order [SLOTS+1];
  logic [SLOTS:0]                     order_run;
  logic [SLOTS-1:0]                   admit;
  logic [RANK_BITS-1:0]               rank [SLOTS];
  logic [2:0]                         slot_pos [SLOTS];
  logic [SLOTS-1:0]                   slot_wrap;
  logic [SLOTS-1:0]                   adm_valid;
  logic [SLOTS-1:0]                   adm_lost;
  logic [WORD_ENTRIES-1:0]            adm_pos [SLOTS];
  logic [SLOTS-1:0]                   adm_wrap;
  logic [5:0]                         adm_word [SLOTS];
  logic [5:0]                         adm_base_word;
  logic [DATA_BITS-1:0]               adm_data [SLOTS];
  logic [BUCKET_BITS-1:0]             adm_bkt [SLOTS];
  logic [7:0]                         adm_bkt_high [SLOTS];
  logic [7:0]                         adm_bkt_low [SLOTS];
  logic                               adm_rebuild;

  // Placement stage
  logic [SLOTS-1:0]                   place_here [WORD_ENTRIES];
  logic [SLOTS-1:0]                   place_spill [WORD_ENTRIES];
  logic                               word_done;
  logic [WORD_ENTRIES-1:0]            word_valid;
  logic [DATA_BITS-1:0]               word_data [WORD_ENTRIES];
  logic                               restart;
  logic [SPILL-1:0]                   spill_valid;
  logic [DATA_BITS-1:0]               spill_data [SPILL];

  // Bucket tables
  logic [SLOTS-1:0]                   bucket_hit [BUCKETS];
  logic [RANK_BITS:0]                 bucket_step [BUCKETS];
  logic [9:0]                         count_now [BUCKETS];
  logic [RANK_BITS:0]                 bucket_low [BUCKETS];
  logic [9:RANK_BITS]                 bucket_high [BUCKETS];

  // Lost tracking
  logic [BUCKET_BITS-1:0]             pair_top [2];
  logic [BUCKET_BITS-1:0]             pair_low [2];
  logic [1:0]                         pair_lost;
  logic                               cycle_lost;
  logic                               cycle_rebuild;
  logic [BUCKET_BITS-1:0]             cycle_top;
  logic [BUCKET_BITS-1:0]             cycle_low;

  // Macro ports
  logic                               write_req;
  logic [5:0]                         write_addr;
  logic [255:0]                       write_data;
  logic [1:0]                         sram_ce;
  logic [1:0]                         sram_enable;
  logic [1:0]                         sram_we;
  logic [5:0]                         sram_addr [2];
  logic [255:0]                       sram_rdata [2];

  // Classify each bank's update against t
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      bank_above[i] = rec_new_bkt[i] > t_adm;
      bank_at[i] = rec_new_bkt[i] == t_adm;
      bank_scored[i] = rec_valid[i] && rec_score[i] != '0;
    end
  end

  // Pair the banks of each slot
  // Banks 2j and 2j+1 deliver postings on opposite phases, so at most one is valid.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (rec_valid[2*j+1]) begin
        slot_above[j] = bank_scored[2*j+1] && bank_above[2*j+1];
        slot_at[j] = bank_scored[2*j+1] && bank_at[2*j+1];
        slot_data[j] = {rec_score[2*j+1], rec_doc[2*j+1]};
        slot_bkt[j] = rec_new_bkt[2*j+1];
      end else begin
        slot_above[j] = bank_scored[2*j] && bank_above[2*j];
        slot_at[j] = bank_scored[2*j] && bank_at[2*j];
        slot_data[j] = {rec_score[2*j], rec_doc[2*j]};
        slot_bkt[j] = rec_new_bkt[2*j];
      end
    end
  end

  // Select the candidates of the pass
  // A normal fill takes bucket t and above, keeping the reserve for updates above t.
  // Rebuild pass 1 takes the buckets above the final t and pass 2 the final t itself.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      case (pass_mode)
        PASS_ABOVE: begin
          slot_cand[j] = slot_above[j];
          slot_reserve[j] = 1'b0;
        end
        PASS_AT: begin
          slot_cand[j] = slot_at[j];
          slot_reserve[j] = 1'b0;
        end
        default: begin
          slot_cand[j] = slot_above[j] || slot_at[j];
          slot_reserve[j] = slot_at[j];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      class_cand <= '0;
    end else begin
      class_cand <= slot_cand;
    end
  end

  always_ff @(posedge clk) begin
    class_reserve <= slot_reserve;
    for (int j = 0; j < SLOTS; j++) begin
      class_data[j] <= slot_data[j];
      class_bkt[j] <= slot_bkt[j];
    end
    class_rebuild <= pass_mode != PASS_NONE;
  end

  // Admit in slot order
  // The room flags for the next cycle are taken from compares of the current fill that
  // run beside the admission, so the loop through fill is compare-free.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      limit[j] = class_reserve[j] ? room_open : room_full;
    end
  end

  // Carry the rank as a one-hot vector
  always_comb begin
    order_run = (SLOTS+1)'(1);
    for (int j = 0; j < SLOTS; j++) begin
      order[j] = order_run;
      admit[j] = class_cand[j] && |(order_run[SLOTS-1:0] & limit[j]);
      if (admit[j]) begin
        order_run = order_run << 1;
      end
    end
    order[SLOTS] = order_run;
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      rank[j] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (order[j][i]) begin
          rank[j] = rank[j] | RANK_BITS'(i);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2 * SLOTS; i++) begin
      ahead_full[i] = fill < FILL_BITS'(ENTRIES - i);
      ahead_open[i] = fill < FILL_BITS'(ENTRIES - RESERVE - i);
    end
    for (int i = 0; i <= SLOTS; i++) begin
      fill_plus[i] = fill + FILL_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fill <= '0;
      room_full <= '1;
      room_open <= '1;
      adm_valid <= '0;
      adm_lost <= '0;
    end else begin
      for (int i = 0; i <= SLOTS; i++) begin
        if (order[SLOTS][i]) begin
          fill <= fill_plus[i];
          for (int r = 0; r < SLOTS; r++) begin
            room_full[r] <= ahead_full[i+r];
            room_open[r] <= ahead_open[i+r];
          end
        end
      end
      adm_valid <= admit;
      adm_lost <= class_cand & ~admit;
    end
  end

  // Find the word position of each entry
  // An entry whose position wraps past 7 belongs to the next word.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      {slot_wrap[j], slot_pos[j]} = {1'b0, fill[2:0]} + 4'(rank[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      adm_pos[j] <= WORD_ENTRIES'(1) << slot_pos[j];
      adm_wrap[j] <= slot_wrap[j];
      adm_word[j] <= fill[INDEX_BITS-1:3] + 6'(slot_wrap[j]);
    end
    adm_base_word <= fill[INDEX_BITS-1:3];
    for (int j = 0; j < SLOTS; j++) begin
      adm_data[j] <= class_data[j];
      adm_bkt[j] <= class_bkt[j];
      adm_bkt_high[j] <= 8'(admit[j]) << class_bkt[j][5:3];
      adm_bkt_low[j] <= 8'd1 << class_bkt[j][2:0];
    end
    adm_rebuild <= class_rebuild;
  end

  // Place the admitted entries
  // A wrapped entry waits in the spill register while the finished word is written.
  always_comb begin
    for (int p = 0; p < WORD_ENTRIES; p++) begin
      for (int j = 0; j < SLOTS; j++) begin
        place_here[p][j] = adm_valid[j] && adm_pos[j][p] && !adm_wrap[j];
        place_spill[p][j] = adm_valid[j] && adm_pos[j][p] && adm_wrap[j];
      end
    end
  end

  assign word_done = |place_here[WORD_ENTRIES-1];

  // Fill the word register
  // After a finished word the register holds it for the write cycle, and the next word
  // starts from the spill entries.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      word_valid <= '0;
    end else begin
      for (int p = 0; p < WORD_ENTRIES; p++) begin
        if (restart) begin
          if (p < SPILL) begin
            word_valid[p] <= |place_here[p] || spill_valid[p];
          end else begin
            word_valid[p] <= |place_here[p];
          end
        end else if (|place_here[p]) begin
          word_valid[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < WORD_ENTRIES; p++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (place_here[p][j]) begin
          word_data[p] <= adm_data[j];
        end
      end
      if (p < SPILL && restart && !(|place_here[p])) begin
        word_data[p] <= spill_data[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      restart <= 1'b0;
      spill_valid <= '0;
    end else begin
      restart <= word_done;
      for (int p = 0; p < SPILL; p++) begin
        spill_valid[p] <= |place_spill[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < SPILL; p++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (place_spill[p][j]) begin
          spill_data[p] <= adm_data[j];
        end
      end
    end
  end

  // Write a finished word, or the partial last word at close
  always_comb begin
    if (flush) begin
      write_req = fill[2:0] != '0;
      write_addr = fill[INDEX_BITS-1:3];
    end else begin
      write_req = word_done;
      write_addr = adm_base_word;
    end
  end

  always_comb begin
    for (int p = 0; p < WORD_ENTRIES; p++) begin
      write_data[32*p +: 32] = {word_valid[p], 2'b00, word_data[p]};
    end
  end

  // Count the entries of each bucket and note its first word
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      for (int j = 0; j < SLOTS; j++) begin
        bucket_hit[b][j] = adm_bkt_high[j][b/8] && adm_bkt_low[j][b%8];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_step[b] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        bucket_step[b] = bucket_step[b] + (RANK_BITS+1)'(bucket_hit[b][j]);
      end
    end
  end

  // Add the step to the low bits and select the incremented high bits by their carry
  // The step is at most SLOTS, so the carry out of the low bits is at most one.
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      count_now[b] = list_count[b];
      bucket_low[b] = {1'b0, count_now[b][RANK_BITS-1:0]} + bucket_step[b];
      if (bucket_low[b][RANK_BITS]) begin
        bucket_high[b] = count_now[b][9:RANK_BITS] + 1'b1;
      end else begin
        bucket_high[b] = count_now[b][9:RANK_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (clear) begin
        list_count[b] <= '0;
      end else begin
        list_count[b] <= {bucket_high[b], bucket_low[b][RANK_BITS-1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (list_count[b] == '0) begin
        for (int j = SLOTS - 1; j >= 0; j--) begin
          if (bucket_hit[b][j]) begin
            list_first[b] <= adm_word[j];
          end
        end
      end
    end
  end

  // Track the highest lost bucket of the fill and the lowest of a rebuild
  // The four losses of a cycle are reduced first and merged a cycle later.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pair_lost[h] = adm_lost[2*h] || adm_lost[2*h+1];
      if (adm_lost[2*h] && (!adm_lost[2*h+1] || adm_bkt[2*h] > adm_bkt[2*h+1])) begin
        pair_top[h] = adm_bkt[2*h];
      end else begin
        pair_top[h] = adm_bkt[2*h+1];
      end
      if (adm_lost[2*h] && (!adm_lost[2*h+1] || adm_bkt[2*h] < adm_bkt[2*h+1])) begin
        pair_low[h] = adm_bkt[2*h];
      end else begin
        pair_low[h] = adm_bkt[2*h+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cycle_lost <= 1'b0;
    end else begin
      cycle_lost <= |pair_lost;
    end
  end

  always_ff @(posedge clk) begin
    cycle_rebuild <= adm_rebuild;
    if (pair_lost[0] && (!pair_lost[1] || pair_top[0] > pair_top[1])) begin
      cycle_top <= pair_top[0];
    end else begin
      cycle_top <= pair_top[1];
    end
    if (pair_lost[0] && (!pair_lost[1] || pair_low[0] < pair_low[1])) begin
      cycle_low <= pair_low[0];
    end else begin
      cycle_low <= pair_low[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      lost_any <= 1'b0;
      overflow <= 1'b0;
    end else if (cycle_lost) begin
      if (cycle_rebuild) begin
        overflow <= 1'b1;
      end else begin
        lost_any <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      lost_top <= '0;
      overflow_bkt <= '1;
    end else if (cycle_lost) begin
      if (cycle_rebuild) begin
        if (cycle_low < overflow_bkt) begin
          overflow_bkt <= cycle_low;
        end
      end else begin
        if (cycle_top > lost_top) begin
          lost_top <= cycle_top;
        end
      end
    end
  end

  // Load the macro inputs
  // The filling list takes the writes and the other list the drain reads. Both macros
  // see the word register as write data.
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (fill_list == 1'(i)) begin
          sram_ce[i] <= write_req;
          sram_we[i] <= write_req;
        end else if (!(sram_ce[i] && drain_stall)) begin
          sram_ce[i] <= drain_read;
          sram_we[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (fill_list == 1'(i)) begin
        sram_addr[i] <= write_addr;
      end else if (!(sram_ce[i] && drain_stall)) begin
        sram_addr[i] <= drain_addr;
      end
    end
  end

  // Hold a pending drain read while the word before it waits
  // This gate is the only logic between a register and a macro pin. It keeps the macro
  // output stable without a second word register.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sram_enable[i] = sram_ce[i] && (fill_list == 1'(i) || !drain_stall);
    end
  end

  sram_cand u_cand_0 (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (write_data),
    .rdata (sram_rdata[0])
  );

  sram_cand u_cand_1 (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (write_data),
    .rdata (sram_rdata[1])
  );

  assign drain_rdata = fill_list ? sram_rdata[0] : sram_rdata[1];

  // Report work in flight
  assign busy = flush || |class_cand || |adm_valid || |adm_lost || cycle_lost || restart || |sram_we;

  // Check the slot count and the pairing of the records
  if (SLOTS > 4) begin : g_slots_check
    $error("candidate_writer: the word register takes at most four entries a cycle");
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int j = 0; j < SLOTS; j++) begin
        assert (!(rec_valid[2*j] && rec_valid[2*j+1]))
          else $error("candidate writer: banks %0d and %0d delivered in one cycle", 2*j, 2*j+1);
      end
      assert (!(flush && (word_done || restart)))
        else $error("candidate writer: flush while a word is being written");
    end
  end

endmodule
