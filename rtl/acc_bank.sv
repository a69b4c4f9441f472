// Accumulator bank

module acc_bank
  import saat_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                    clk,
  input  logic                    rst,

  // Entry from the bank queue, one cycle ahead of the read slot
  input  logic                    issue_valid,
  input  logic [1:0]              issue_mark,
  input  logic [PAYLOAD_BITS-1:0] issue_payload,

  // Query control
  input  logic [TAG_BITS-1:0]     q_tag,
  input  logic [3:0]              q_shift,
  input  logic                    sweep,
  input  logic [WORD_BITS-1:0]    sweep_addr,

  // Update record
  output logic                    rec_valid,
  output logic [DOC_BITS-1:0]     rec_doc,
  output logic [SCORE_BITS-1:0]   rec_score,
  output logic                    rec_first,
  output logic [BUCKET_BITS-1:0]  rec_old_bkt,
  output logic [BUCKET_BITS-1:0]  rec_new_bkt,
  output logic [1:0]              rec_mark,
  output logic [SCORE_BITS-1:0]   rec_bound,

  // Latency stamps, read only by assertions
  input  logic                    phase,
  input  logic [7:0]              cycle_count,
  input  logic                    issue_check,
  input  logic [7:0]              issue_stamp
);

  localparam int WORD_LANES = 8;
  localparam int LANE_BITS = 3;
  localparam int SCORE_WORD = WORD_LANES * SCORE_BITS;
  localparam int MAX_LATENCY = 10;

  // Read slot
  logic                    read_valid;
  logic [1:0]              read_mark;
  logic [PAYLOAD_BITS-1:0] read_payload;
  logic                    read_check;
  logic [7:0]              read_stamp;
  logic                    read_access;

  // Macro output cycle
  logic                    pend_valid;
  logic [1:0]              pend_mark;
  logic [PAYLOAD_BITS-1:0] pend_payload;
  logic                    pend_check;
  logic [7:0]              pend_stamp;
  logic [WORD_BITS-1:0]    pend_word;
  logic [LANE_BITS-1:0]    pend_lane;
  logic                    pend_hit;
  logic                    pend_stale;
  logic [SCORE_WORD-1:0]   pend_base;
  logic [SCORE_BITS-1:0]   pend_old;

  // Accumulate cycle
  logic                    acc_valid;
  logic [1:0]              acc_mark;
  logic [PAYLOAD_BITS-1:0] acc_payload;
  logic                    acc_check;
  logic [7:0]              acc_stamp;
  logic [SCORE_BITS-1:0]   acc_old;
  logic [SCORE_WORD-1:0]   acc_base;
  logic [WORD_LANES-1:0]   acc_lane_select;
  logic                    acc_update;
  logic [IMPACT_BITS-1:0]  acc_impact;
  logic [WORD_BITS-1:0]    acc_word;
  logic [SCORE_BITS:0]     sum;
  logic [SCORE_BITS-1:0]   new_score;

  // Write register
  logic                    write_enable;
  logic [WORD_BITS-1:0]    write_addr;
  logic [TAG_BITS-1:0]     write_tag;
  logic [SCORE_WORD-1:0]   write_base;
  logic [SCORE_BITS-1:0]   write_score;
  logic [WORD_LANES-1:0]   write_lane_select;
  logic [SCORE_WORD-1:0]   write_data;
  logic                    fwd_valid;
  logic                    sweep_local;
  logic [WORD_BITS-1:0]    sweep_addr_local;

  // Record inputs
  logic                    upd_valid;
  logic [1:0]              upd_mark;
  logic [ROW_BITS-1:0]     upd_row;
  logic [SCORE_BITS-1:0]   upd_old;
  logic [SCORE_BITS-1:0]   upd_value;
  logic                    upd_check;
  logic [7:0]              upd_stamp;
  logic                    rec_check;
  logic [7:0]              rec_stamp;

  // Macro pins
  logic                    sram_ce;
  logic                    sram_we;
  logic [WORD_BITS-1:0]    sram_addr;
  logic [127:0]            sram_rdata;

  function automatic logic [BUCKET_BITS-1:0] bucket_of(
    input logic [SCORE_BITS-1:0] score,
    input logic [3:0]            shift
  );
    logic [SCORE_BITS-1:0] shifted;
    shifted = score >> shift;
    if (shifted > SCORE_BITS'((1 << BUCKET_BITS) - 1)) begin
      return '1;
    end
    return shifted[BUCKET_BITS-1:0];
  endfunction

  // Register the sweep request next to the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_local <= 1'b0;
    end else begin
      sweep_local <= sweep;
    end
  end

  always_ff @(posedge clk) begin
    sweep_addr_local <= sweep_addr;
  end

  // Take the queue entry into the read slot
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_mark <= issue_mark;
    read_payload <= issue_payload;
    read_check <= issue_check;
    read_stamp <= issue_stamp;
  end

  assign read_access = read_valid && read_mark == MARK_NONE;

  // Read in the slot, write in the cycle after the accumulate
  // Reads and writes fall on opposite phases, so the single port never sees both.
  assign sram_ce = read_access || write_enable;
  assign sram_we = write_enable;
  assign sram_addr = write_enable ? write_addr : read_payload[ROW_BITS-1:LANE_BITS];

  sram_acc u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata ({write_tag, write_data}),
    .rdata (sram_rdata)
  );

  // Follow the read to the macro output
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    pend_mark <= read_mark;
    pend_payload <= read_payload;
    pend_check <= read_check;
    pend_stamp <= read_stamp;
  end

  assign pend_word = pend_payload[ROW_BITS-1:LANE_BITS];
  assign pend_lane = pend_payload[LANE_BITS-1:0];

  // Select the old word: forwarded, cleared for a stale tag, or as read
  // The selection is made a cycle ahead of the add. The write register does not change
  // between the two cycles, because it loads only in a slot or a sweep, so the add alone
  // is left in the cycle that closes the loop.
  assign pend_hit = fwd_valid && write_addr == pend_word;
  assign pend_stale = sram_rdata[127:120] != q_tag;

  always_comb begin
    if (pend_hit) begin
      pend_base = write_data;
    end else if (pend_stale) begin
      pend_base = '0;
    end else begin
      pend_base = sram_rdata[SCORE_WORD-1:0];
    end
  end

  assign pend_old = pend_base[pend_lane*SCORE_BITS +: SCORE_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
      acc_update <= 1'b0;
    end else begin
      acc_valid <= pend_valid;
      acc_update <= pend_valid && pend_mark == MARK_NONE;
    end
  end

  always_ff @(posedge clk) begin
    acc_mark <= pend_mark;
    acc_payload <= pend_payload;
    acc_check <= pend_check;
    acc_stamp <= pend_stamp;
    acc_old <= pend_old;
    acc_base <= pend_base;
    for (int i = 0; i < WORD_LANES; i++) begin
      acc_lane_select[i] <= pend_lane == LANE_BITS'(i);
    end
  end

  // Add with saturation
  assign acc_impact = acc_payload[PAYLOAD_BITS-1:ROW_BITS];
  assign acc_word = acc_payload[ROW_BITS-1:LANE_BITS];
  assign sum = {1'b0, acc_old} + (SCORE_BITS + 1)'(acc_impact);
  assign new_score = sum[SCORE_BITS] ? '1 : sum[SCORE_BITS-1:0];

  // Load the write register
  // The new score is merged into the word on its way to the macro and to the forward,
  // which keeps the merge out of the add cycle. A sweep writes a cleared word with tag 0
  // through the same register, two cycles after the request.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      fwd_valid <= 1'b0;
    end else begin
      write_enable <= sweep_local || acc_update;
      fwd_valid <= acc_update && !sweep_local;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_local) begin
      write_addr <= sweep_addr_local;
      write_tag <= '0;
      write_base <= '0;
      write_score <= '0;
    end else if (acc_update) begin
      write_addr <= acc_word;
      write_tag <= q_tag;
      write_base <= acc_base;
      write_score <= new_score;
      write_lane_select <= acc_lane_select;
    end
  end

  always_comb begin
    for (int i = 0; i < WORD_LANES; i++) begin
      if (write_lane_select[i]) begin
        write_data[i*SCORE_BITS +: SCORE_BITS] = write_score;
      end else begin
        write_data[i*SCORE_BITS +: SCORE_BITS] = write_base[i*SCORE_BITS +: SCORE_BITS];
      end
    end
  end

  // Carry the update to the record stage
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    upd_mark <= acc_mark;
    upd_row <= acc_payload[ROW_BITS-1:0];
    upd_old <= acc_old;
    upd_check <= acc_check;
    upd_stamp <= acc_stamp;
    if (acc_mark == MARK_NONE) begin
      upd_value <= new_score;
    end else begin
      upd_value <= acc_payload[SCORE_BITS-1:0];
    end
  end

  // Register the update record
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      rec_mark <= MARK_NONE;
    end else begin
      rec_valid <= upd_valid && upd_mark == MARK_NONE;
      rec_mark <= upd_valid ? upd_mark : MARK_NONE;
    end
  end

  always_ff @(posedge clk) begin
    rec_doc <= DOC_BITS'(32'(upd_row) * BANKS + BANK);
    rec_score <= upd_value;
    rec_first <= upd_old == '0 && upd_value != '0;
    rec_old_bkt <= bucket_of(upd_old, q_shift);
    rec_new_bkt <= bucket_of(upd_value, q_shift);
    rec_check <= upd_check;
    rec_stamp <= upd_stamp;
  end

  assign rec_bound = rec_score;

  // Check the port use, the record phase and the uncontended latency
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_access && write_enable))
        else $error("bank %0d: read and write in one cycle", BANK);
      assert (!(issue_valid && issue_mark == MARK_NONE && phase == BANK[0]))
        else $error("bank %0d: posting issued for a slot of the other phase", BANK);
      assert (!rec_valid || phase == BANK[0])
        else $error("bank %0d: update record on the wrong phase", BANK);
      assert (!(rec_valid && rec_check) || 8'(cycle_count - rec_stamp) <= 8'(MAX_LATENCY))
        else $error("bank %0d: uncontended posting reached the back end %0d cycles after it was taken",
                    BANK, 8'(cycle_count - rec_stamp));
    end
  end

endmodule
