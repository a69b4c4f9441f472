// Result drain

module result_drain
  import saat_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,

  // Drain context, taken at start
  input  logic                                       start,
  input  logic [2**BUCKET_BITS-1:0][9:0]             list_count,
  input  logic [2**BUCKET_BITS-1:0][5:0]             list_first,
  input  logic [BUCKET_BITS-1:0]                     final_t,
  input  logic [3:0]                                 shift,
  input  logic [TAG_BITS-1:0]                        tag,
  input  logic [1:0]                                 reason,
  input  logic [23:0]                                postings,
  input  logic                                       rebuilt,
  input  logic                                       overflow,
  input  logic [BUCKET_BITS-1:0]                     overflow_bkt,
  output logic                                       busy,
  output logic                                       active,

  // List read port
  output logic                                       read,
  output logic [5:0]                                 read_addr,
  output logic                                       read_stall,
  input  logic [255:0]                               read_data,

  // Result port
  output logic                                       result_valid,
  input  logic                                       result_ready,
  output logic                                       result_last,
  output logic [63:0]                                result_data
);

  localparam int BUCKETS = 2 ** BUCKET_BITS;
  localparam int WORD_ENTRIES = 8;
  localparam int DATA_BITS = DOC_BITS + SCORE_BITS;

  typedef enum logic [1:0] {
    IDLE,
    FIND,
    RUN,
    TRAILER
  } drain_state_t;

  // Context
  logic [BUCKETS-1:0][9:0]            ctx_count;
  logic [BUCKETS-1:0]                 ctx_used;
  logic [BUCKETS-1:0][5:0]            ctx_first;
  logic [BUCKET_BITS-1:0]             ctx_t;
  logic [3:0]                         ctx_shift;
  logic [TAG_BITS-1:0]                ctx_tag;
  logic [1:0]                         ctx_reason;
  logic [23:0]                        ctx_postings;
  logic                               ctx_rebuilt;
  logic                               ctx_overflow;
  logic [BUCKET_BITS-1:0]             ctx_lost;

  // Bucket pass
  drain_state_t                       state;
  logic [1:0]                         find_wait;
  logic [BUCKET_BITS:0]               bucket;
  logic [BUCKETS-1:0]                 below;
  logic [BUCKETS/8-1:0]               below_any;
  logic [BUCKETS/8-1:0][2:0]          below_top;
  logic [BUCKET_BITS-4:0]             below_group;
  logic [BUCKET_BITS-1:0]             next_bucket;
  logic                               next_valid;
  logic [9:0]                         next_count;
  logic [5:0]                         next_first;
  logic [20:0]                        low_wide;
  logic [SCORE_BITS-1:0]              mask_low;
  logic [SCORE_BITS-1:0]              match_base;
  logic [SCORE_BITS-1:0]              match_equal;
  logic [SCORE_BITS-1:0]              match_over;
  logic                               match_any;
  logic                               advance;
  logic [9:0]                         remaining;
  logic [9:0]                         sent;
  logic [5:0]                         next_word;
  logic                               words_done;

  // Read pipeline
  logic                               read_q;
  logic                               land_q;
  logic                               held_q;
  logic                               word_valid;
  logic [WORD_ENTRIES-1:0]            word_match;
  logic                               consume;
  logic                               load;
  logic                               bucket_done;

  // Entry hold register
  logic [WORD_ENTRIES-1:0]            hold_mask;
  logic [WORD_ENTRIES-1:0][DATA_BITS-1:0] hold_data;
  logic [WORD_ENTRIES-1:0]            pick;
  logic [DATA_BITS-1:0]               pick_data;
  logic [WORD_ENTRIES-1:0]            hold_after;
  logic [WORD_ENTRIES-1:0]            hold_next;
  logic                               hold_empty;
  logic                               hold_one;
  logic                               hold_free;
  logic                               last_one;

  // Output register and skid
  logic                               out_valid;
  logic                               skid_valid;
  logic [64:0]                        out_beat;
  logic [64:0]                        skid_beat;
  logic                               out_room;
  logic                               push;
  logic                               send;
  logic                               trailer;
  logic [64:0]                        push_beat;
  logic [64:0]                        out_if_taken;
  logic [64:0]                        out_if_held;
  logic                               taken;

  // Take the context at start
  always_ff @(posedge clk) begin
    if (start) begin
      ctx_count <= list_count;
      for (int b = 0; b < BUCKETS; b++) begin
        ctx_used[b] <= list_count[b] != '0;
      end
      ctx_first <= list_first;
      ctx_t <= final_t;
      ctx_shift <= shift;
      ctx_tag <= tag;
      ctx_reason <= reason;
      ctx_postings <= postings;
      ctx_rebuilt <= rebuilt;
      ctx_overflow <= overflow;
      ctx_lost <= overflow ? overflow_bkt : '0;
    end
  end

  // Find the next bucket below the current one that has entries
  // This runs beside the current bucket and is ready two cycles after each change, well
  // before the bucket can finish, so the drain moves to the next bucket without a lookup
  // cycle and skips empty buckets at no cost.
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      below[b] = ctx_used[b] && (BUCKET_BITS+1)'(b) < bucket && BUCKET_BITS'(b) >= ctx_t;
    end
  end

  // Encode the highest one in groups of eight, then pick the highest group
  always_comb begin
    for (int g = 0; g < BUCKETS / 8; g++) begin
      below_any[g] = |below[8*g +: 8];
      below_top[g] = '0;
      for (int i = 0; i < 8; i++) begin
        if (below[8*g+i]) begin
          below_top[g] = 3'(i);
        end
      end
    end
    below_group = '0;
    for (int g = 0; g < BUCKETS / 8; g++) begin
      if (below_any[g]) begin
        below_group = (BUCKET_BITS-3)'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    next_valid <= below_any != '0;
    next_bucket <= {below_group, below_top[below_group]};
  end

  always_ff @(posedge clk) begin
    next_count <= ctx_count[next_bucket];
    next_first <= ctx_first[next_bucket];
  end

  // Run the buckets from 63 down to the final t
  // After start the search takes two cycles to reach the count and first word.
  assign advance = (state == FIND && find_wait == '0) || (state == RUN && bucket_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      find_wait <= '0;
    end else begin
      if (find_wait != '0) begin
        find_wait <= find_wait - 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            find_wait <= 2'd2;
            state <= FIND;
          end
        end
        FIND, RUN: begin
          if (advance && next_valid) begin
            state <= RUN;
          end else if (advance) begin
            state <= TRAILER;
          end
        end
        TRAILER: begin
          if (out_room) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the next bucket, its count and its score pattern
  // A score is in bucket b below 63 when its bits from shift up equal those of
  // b << shift. Bucket 63 also takes every score with a bit set above shift + 5. A base
  // above the score range matches nothing.
  always_comb begin
    low_wide = 21'(next_bucket) << ctx_shift;
    mask_low = SCORE_BITS'('1) << ctx_shift;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bucket <= (BUCKET_BITS+1)'(BUCKETS);
    end else if (advance) begin
      bucket <= {1'b0, next_bucket};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      last_one <= next_count == 10'd1;
    end else if (send) begin
      last_one <= remaining == 10'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      remaining <= next_count;
      match_base <= low_wide[SCORE_BITS-1:0];
      match_any <= low_wide[20:SCORE_BITS] == '0;
      if (next_bucket == '1) begin
        match_equal <= mask_low & ~(mask_low << BUCKET_BITS);
        match_over <= mask_low << BUCKET_BITS;
      end else begin
        match_equal <= mask_low;
        match_over <= '0;
      end
    end else if (send) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sent <= '0;
    end else if (send) begin
      sent <= sent + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      next_word <= next_first + 1'b1;
      words_done <= next_first == '1;
    end else if (read && !(read_q && read_stall)) begin
      next_word <= next_word + 1'b1;
      words_done <= next_word == '1;
    end
  end

  // Match the landed word against the bucket
  always_comb begin
    for (int e = 0; e < WORD_ENTRIES; e++) begin
      word_match[e] = read_data[32*e+31] && match_any && (((read_data[32*e+14 +: SCORE_BITS] ^ match_base) & match_equal) == '0 || (read_data[32*e+14 +: SCORE_BITS] & match_over) != '0);
    end
  end

  assign word_valid = land_q || held_q;

  // Send the lowest held entry
  always_comb begin
    pick = '0;
    pick_data = '0;
    for (int e = WORD_ENTRIES - 1; e >= 0; e--) begin
      if (hold_mask[e]) begin
        pick = WORD_ENTRIES'(1) << e;
        pick_data = hold_data[e];
      end
    end
  end

  // The empty, single-entry and last-entry flags are kept in flops, so that the load
  // enable of the 232 data flops is two gates deep.
  assign send = state == RUN && !hold_empty && out_room;
  assign bucket_done = send && last_one;
  assign hold_after = send ? hold_mask & ~pick : hold_mask;
  assign hold_free = hold_empty || (send && hold_one);

  // Take the landed word when the hold register frees up
  // The data is loaded whenever the register frees up, with or without a match, so that
  // only the eight mask bits wait for the compare. A word without a match is dropped at
  // once, so a run of empty words costs one cycle each.
  assign load = word_valid && !bucket_done && hold_free;
  assign consume = load || (word_valid && !bucket_done && word_match == '0);

  always_comb begin
    if (bucket_done) begin
      hold_next = '0;
    end else if (load) begin
      hold_next = word_match;
    end else begin
      hold_next = hold_after;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_mask <= '0;
      hold_empty <= 1'b1;
      hold_one <= 1'b0;
    end else begin
      hold_mask <= hold_next;
      hold_empty <= hold_next == '0;
      hold_one <= hold_next != '0 && (hold_next & (hold_next - 1'b1)) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int e = 0; e < WORD_ENTRIES; e++) begin
        hold_data[e] <= read_data[32*e +: DATA_BITS];
      end
    end
  end

  // Hold the landed word while it waits for the hold register
  // The macro output keeps its word while no read is performed, so a waiting word stalls
  // the pending read at the macro enable instead of being overwritten.
  assign read_stall = word_valid && !consume && !bucket_done;

  always_comb begin
    if (advance) begin
      read = next_valid;
      read_addr = next_first;
    end else begin
      read = state == RUN && !words_done;
      read_addr = next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      land_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      read_q <= read || (read_q && read_stall);
      land_q <= read_q && !read_stall && !bucket_done;
      held_q <= read_stall;
    end
  end

  // Queue the result beats
  // The port register has one skid register behind it, so the drain sees a registered
  // room flag. Both next values of the port register are formed before result_ready
  // arrives, which then only drives the last select.
  assign trailer = state == TRAILER && out_room;
  assign push = send || trailer;
  assign out_room = !skid_valid;

  always_comb begin
    if (trailer) begin
      push_beat = {1'b1, ctx_tag, 6'd0, ctx_rebuilt, ctx_lost, ctx_overflow, ctx_reason, sent, ctx_t, ctx_postings};
    end else begin
      push_beat = {1'b0, 16'd0, ctx_tag, 2'd0, bucket[BUCKET_BITS-1:0], 1'b0, pick_data[DATA_BITS-1:DOC_BITS], 2'd0, pick_data[DOC_BITS-1:0]};
    end
  end

  always_comb begin
    out_if_taken = skid_valid ? skid_beat : push_beat;
    out_if_held = out_valid ? out_beat : push_beat;
  end

  assign taken = out_valid && result_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (taken) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_valid || push;
      skid_valid <= skid_valid || (out_valid && push);
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      out_beat <= out_if_taken;
    end else begin
      out_beat <= out_if_held;
    end
    if (push && out_valid && !(taken && !skid_valid)) begin
      skid_beat <= push_beat;
    end
  end

  // Drop the valid in the first cycle of a reset
  // The port register clears only at the next edge, and no beat may be offered while the core is in reset.
  assign result_valid = out_valid && !rst;
  assign result_last = out_beat[64];
  assign result_data = out_beat[63:0];

  // Report progress
  // The drain counts as finished once its trailer has left the port register, so the
  // next query cannot open while a trailer of the list it will fill is still held.
  assign busy = state != IDLE || out_valid;
  assign active = busy;

  // Check the list against its counts
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy))
        else $error("result drain: start while a drain runs");
      assert (!(state == RUN && words_done && !read_q && !word_valid && hold_mask == '0))
        else $error("result drain: bucket %0d has fewer entries than its count", bucket);
    end
  end

endmodule
