// Posting input

module posting_input
  import saat_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // Posting port
  input  logic                            post_valid,
  output logic                            post_ready,
  input  logic                            post_header,
  input  logic                            post_last,
  input  logic [3:0]                      post_keep,
  input  logic [63:0]                     post_data,

  // Query control
  input  logic                            qc_allow_start,
  input  logic                            qc_stop,
  input  logic [1:0]                      qc_rebuild_pass,
  output logic                            pi_open,
  output logic [7:0]                      pi_k,
  output logic                            pi_end,
  output logic [1:0]                      pi_end_reason,
  output logic [23:0]                     pi_postings,
  output logic                            pi_pass_done,

  // Counter events
  output logic [2:0]                      ev_postings,
  output logic                            ev_drop_beat,
  output logic [2:0]                      ev_drop_ids,
  output logic                            ev_stall,

  // Operation to the crossbar
  output logic                            op_valid,
  output logic [1:0]                      op_mark,
  output logic [BANKS-1:0][LANES-1:0]     op_bank_lanes,
  output logic [LANES-1:0][1:0]           op_lane_rank,
  output logic [LANES-1:0][ROW_BITS-1:0]  op_lane_row,
  output logic [IMPACT_BITS-1:0]          op_impact,
  output logic [SCORE_BITS-1:0]           op_bound,
  output logic [BANKS-1:0][2:0]           op_need,
  input  logic                            op_accept,

  // Latency stamps, read only by assertions
  input  logic [7:0]                      cycle_count,
  output logic                            op_check,
  output logic [7:0]                      op_stamp
);

  localparam int BEAT_BITS = 70;
  localparam int BUFFER_DEPTH = 3;
  localparam int REBUILD_DOCS = DOC_LIMIT < (1 << DOC_BITS) ? DOC_LIMIT : (1 << DOC_BITS);
  localparam int REBUILD_BEATS = REBUILD_DOCS / LANES;
  localparam int INDEX_BITS = $clog2(REBUILD_BEATS);
  localparam bit BANKS_POW2 = (BANKS & (BANKS - 1)) == 0;

  typedef enum logic [1:0] {
    CLOSED,
    OPEN,
    DROP
  } query_state_t;

  localparam logic [1:0] REASON_STREAM = 2'd0;
  localparam logic [1:0] REASON_BUDGET = 2'd1;
  localparam logic [1:0] REASON_BOUND = 2'd2;

  // Input buffer
  logic [BUFFER_DEPTH-1:0][BEAT_BITS-1:0] beat_store;
  logic [BUFFER_DEPTH-1:0]            beat_check;
  logic [BUFFER_DEPTH-1:0][7:0]       beat_stamp;
  logic [1:0]                         fifo_count;
  logic [1:0]                         fifo_count_next;
  logic [BUFFER_DEPTH-1:0]            fifo_wptr;
  logic [BUFFER_DEPTH-1:0]            fifo_rptr;
  logic [7:0]                         head_stamp;
  logic                               take;
  logic                               take_check;
  logic                               ready_next;
  logic                               ready_q;
  logic                               last_held;
  logic                               last_held_next;

  // Head beat fields
  logic                               head_valid;
  logic                               head_header;
  logic                               head_last;
  logic [3:0]                         head_keep;
  logic [63:0]                        head_data;
  logic                               head_check;
  logic                               head_first;

  // Registered query control
  logic                               allow_q;
  logic                               stop_q;
  logic [1:0]                         rebuild_q;
  logic [1:0]                         rebuild_prev;
  logic                               rebuild_start;

  // Query and marker state
  query_state_t                       state;
  query_state_t                       state_next;
  logic                               end_pending;
  logic                               end_pending_next;
  logic [1:0]                         end_reason;
  logic [1:0]                         end_reason_next;
  logic                               stop_pending;
  logic                               stop_pending_next;
  logic                               open_block;
  logic                               open_block_next;
  logic                               rebuild_active;
  logic                               rebuild_active_next;
  logic                               pass_pending;
  logic                               pass_pending_next;
  logic                               rebuild_hold;
  logic                               rebuild_hold_next;
  logic [INDEX_BITS-1:0]              rebuild_index;
  logic                               budget_on;
  logic [23:0]                        budget_remaining;
  logic [23:0]                        postings;
  logic                               budget_near;
  logic                               budget_wait;
  logic [24:0]                        postings_sum;

  // Stage decisions
  logic                               can_emit;
  logic                               pop;
  logic                               emit;
  logic [1:0]                         emit_mark;
  logic [1:0]                         emit_reason;
  logic                               emit_lanes;
  logic                               open_query;
  logic                               drop_beat;
  logic                               count_lanes;
  logic                               rebuild_step;
  logic                               end_enqueued;
  logic                               pass_enqueued;
  logic [1:0]                         op_reason;

  // Operation buffer
  logic [1:0][1:0]                    op_store_mark;
  logic [1:0][1:0]                    op_store_reason;
  logic [1:0][BANKS-1:0][LANES-1:0]   op_store_bank_lanes;
  logic [1:0][LANES-1:0][1:0]         op_store_lane_rank;
  logic [1:0][LANES-1:0][ROW_BITS-1:0] op_store_lane_row;
  logic [1:0][IMPACT_BITS-1:0]        op_store_impact;
  logic [1:0][SCORE_BITS-1:0]         op_store_bound;
  logic [1:0][BANKS-1:0][2:0]         op_store_need;
  logic [1:0]                         op_store_check;
  logic [1:0][7:0]                    op_store_stamp;
  logic [1:0]                         op_count;
  logic [1:0]                         op_count_next;
  logic                               op_wptr;
  logic                               op_rptr;

  // Lane decode
  logic [LANES-1:0][DOC_BITS-1:0]     lane_id;
  logic [IMPACT_BITS-1:0]             lane_impact;
  logic [LANES-1:0]                   id_ok;
  logic [LANES-1:0]                   scored;
  logic [LANES-1:0][2:0]              scored_before;
  logic [LANES-1:0]                   allowed;
  logic [LANES-1:0]                   lane_valid;
  logic [LANES-1:0][BANK_BITS-1:0]    lane_bank_index;
  logic [LANES-1:0][ROW_BITS-1:0]     lane_row;
  logic [BANKS-1:0][LANES-1:0]        bank_lanes;
  logic [LANES-1:0][1:0]              lane_rank;
  logic [BANKS-1:0][2:0]              lane_need;
  logic [BANKS-1:0][2:0]              emit_need;
  logic [2:0]                         taken;
  logic [2:0]                         id_drops;
  logic                               budget_hit;

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [DOC_BITS-1:0] id);
    if (BANKS_POW2) begin
      return id[BANK_BITS-1:0];
    end
    return BANK_BITS'(32'(id) % BANKS);
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(input logic [DOC_BITS-1:0] id);
    if (BANKS_POW2) begin
      return ROW_BITS'(id >> BANK_BITS);
    end
    return ROW_BITS'(32'(id) / BANKS);
  endfunction

  // Force the port low from the first cycle of reset, one edge before the flop clears
  assign post_ready = ready_q && !rst;

  // Flag a stalled offer from the ready flop, not from the output port
  assign ev_stall = post_valid && !ready_q;

  // Take a beat into the three-entry buffer
  // post_ready is registered and does not wait for this cycle's pop, so a third entry
  // keeps the full rate. The free entry is written in every cycle with post_ready high,
  // and the port's valid only moves the pointer.
  assign take = post_valid && post_ready;

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (ready_q && fifo_wptr[e]) begin
        beat_store[e] <= {post_header, post_last, post_keep, post_data};
        beat_stamp[e] <= cycle_count + 8'd1;
      end
    end
  end

  // Time a beat only while nothing ahead of it holds it up
  // A beat that enters behind a waiting beat, or waits at the head for a full operation
  // buffer, has met other postings and is not timed.
  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (ready_q && fifo_wptr[e]) begin
        beat_check[e] <= take_check;
      end else if (fifo_rptr[e] && head_valid && !pop && !can_emit) begin
        beat_check[e] <= 1'b0;
      end
    end
  end

  // Select the head with the one-hot read pointer
  always_comb begin
    {head_header, head_last, head_keep, head_data} = '0;
    head_check = 1'b0;
    head_stamp = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (fifo_rptr[e]) begin
        {head_header, head_last, head_keep, head_data} = beat_store[e];
        head_check = beat_check[e];
        head_stamp = beat_stamp[e];
      end
    end
  end

  assign head_valid = fifo_count != 2'd0;
  assign head_first = head_data[63];

  // Register the query control inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      allow_q <= 1'b0;
      stop_q <= 1'b0;
      rebuild_q <= 2'd0;
      rebuild_prev <= 2'd0;
    end else begin
      allow_q <= qc_allow_start;
      stop_q <= qc_stop;
      rebuild_q <= qc_rebuild_pass;
      rebuild_prev <= rebuild_q;
    end
  end

  assign rebuild_start = rebuild_q != 2'd0 && rebuild_q != rebuild_prev && !rebuild_active;

  // Select the lanes of the head beat or of the rebuild pass
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (rebuild_active) begin
        lane_id[j] = DOC_BITS'({rebuild_index, 2'(j)});
      end else begin
        lane_id[j] = head_data[j*DOC_BITS +: DOC_BITS];
      end
      id_ok[j] = 32'(lane_id[j]) < DOC_LIMIT;
      lane_bank_index[j] = bank_of(lane_id[j]);
      lane_row[j] = row_of(lane_id[j]);
    end
    lane_impact = rebuild_active ? '0 : head_data[63:56];
  end

  // Cut the lanes at the budget
  // Lanes are counted in order, and the lanes after the one that reaches the budget
  // are dropped.
  always_comb begin
    scored = head_keep & id_ok;
    for (int j = 0; j < LANES; j++) begin
      scored_before[j] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (i < j) begin
          scored_before[j] = scored_before[j] + 3'(scored[i]);
        end
      end
      allowed[j] = scored[j];
      if (budget_near && budget_remaining[3:2] == 2'd0) begin
        allowed[j] = scored[j] && scored_before[j] < budget_remaining[2:0];
      end
    end
    taken = 3'($countones(allowed));
    id_drops = 3'($countones(head_keep & ~id_ok));
    budget_hit = budget_near && budget_remaining[3:0] == 4'(taken);
  end

  // Order the lanes of each bank
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_valid[j] = rebuild_active || allowed[j];
      lane_rank[j] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (i < j && lane_valid[i] && lane_bank_index[i] == lane_bank_index[j]) begin
          lane_rank[j] = lane_rank[j] + 2'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_need
    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        bank_lanes[b][j] = lane_valid[j] && lane_bank_index[j] == BANK_BITS'(b);
      end
      lane_need[b] = 3'($countones(bank_lanes[b]));
    end
  end

  // Choose the operation of this cycle
  // Pending markers and the rebuild pass go first. A beat is popped only when its
  // operation can be emitted. The two-entry operation buffer keeps the crossbar's accept
  // out of these decisions.
  assign can_emit = op_count != 2'd2;

  always_comb begin
    pop = 1'b0;
    emit = 1'b0;
    emit_mark = MARK_NONE;
    emit_reason = REASON_STREAM;
    emit_lanes = 1'b0;
    open_query = 1'b0;
    drop_beat = 1'b0;
    count_lanes = 1'b0;
    rebuild_step = 1'b0;
    state_next = state;
    end_pending_next = end_pending;
    end_reason_next = end_reason;
    stop_pending_next = stop_pending || (stop_q && state == OPEN);
    rebuild_active_next = rebuild_active || rebuild_start;
    pass_pending_next = pass_pending;

    if (end_pending) begin
      if (can_emit) begin
        emit = 1'b1;
        emit_mark = MARK_END;
        emit_reason = end_reason;
        end_pending_next = 1'b0;
      end
    end else if (pass_pending) begin
      if (can_emit) begin
        emit = 1'b1;
        emit_mark = MARK_PASS;
        pass_pending_next = 1'b0;
      end
    end else if (rebuild_active) begin
      if (can_emit) begin
        emit = 1'b1;
        emit_lanes = 1'b1;
        rebuild_step = 1'b1;
        if (rebuild_index == INDEX_BITS'(REBUILD_BEATS - 1)) begin
          rebuild_active_next = 1'b0;
          pass_pending_next = 1'b1;
        end
      end
    end else if (stop_pending && state == OPEN) begin
      if (can_emit) begin
        emit = 1'b1;
        emit_mark = MARK_END;
        emit_reason = REASON_BOUND;
        state_next = DROP;
      end
    end else if (head_valid) begin
      case (state)
        CLOSED: begin
          if (head_header && head_first) begin
            if (allow_q && !open_block) begin
              pop = 1'b1;
              open_query = 1'b1;
              state_next = OPEN;
              if (head_last) begin
                end_pending_next = 1'b1;
                end_reason_next = REASON_STREAM;
                state_next = CLOSED;
              end
            end
          end else begin
            pop = 1'b1;
            drop_beat = 1'b1;
          end
        end
        OPEN: begin
          if (can_emit && !(budget_wait && !head_header)) begin
            pop = 1'b1;
            if (head_header) begin
              emit = 1'b1;
              emit_mark = MARK_CHECK;
              if (head_last) begin
                end_pending_next = 1'b1;
                end_reason_next = REASON_STREAM;
                state_next = CLOSED;
              end
            end else begin
              emit = 1'b1;
              emit_lanes = 1'b1;
              count_lanes = 1'b1;
              if (budget_hit) begin
                end_pending_next = 1'b1;
                end_reason_next = REASON_BUDGET;
                state_next = DROP;
                if (head_last) begin
                  state_next = CLOSED;
                end
              end else if (head_last) begin
                end_pending_next = 1'b1;
                end_reason_next = REASON_STREAM;
                state_next = CLOSED;
              end
            end
          end
        end
        default: begin
          pop = 1'b1;
          drop_beat = 1'b1;
          if (head_last) begin
            state_next = CLOSED;
          end
        end
      endcase
    end

    // A stop that finds the query already ended is dropped
    if (state_next != OPEN) begin
      stop_pending_next = 1'b0;
    end
  end

  assign end_enqueued = op_valid && op_accept && op_mark == MARK_END;
  assign pass_enqueued = op_valid && op_accept && op_mark == MARK_PASS;
  assign open_block_next = open_query || (open_block && allow_q);
  assign rebuild_hold_next = rebuild_start || (rebuild_hold && !pass_enqueued);

  // Hold the port while a query may not open, and during a rebuild pass
  // A beat with post_last closes the port until its query has ended and the next one may
  // open, so that the next first header is not taken early. The terms are registered, so
  // the port may take one beat after a state change and the buffer holds it.
  assign fifo_count_next = fifo_count + 2'(take) - 2'(pop);
  assign last_held_next = (last_held && !(pop && head_last)) || (take && post_last);
  assign ready_next = fifo_count + 2'(take) != 2'd3 && !rebuild_start && !rebuild_hold
                      && !last_held && !(take && post_last)
                      && (state != CLOSED || (allow_q && !open_block));

  // An uncontended beat finds the input buffer empty, or its last beat leaving
  assign take_check = !post_header && (fifo_count == 2'd0 || (fifo_count == 2'd1 && pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
      last_held <= 1'b0;
      fifo_wptr <= BUFFER_DEPTH'(1);
      fifo_rptr <= BUFFER_DEPTH'(1);
      ready_q <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      last_held <= last_held_next;
      if (take) begin
        fifo_wptr <= {fifo_wptr[BUFFER_DEPTH-2:0], fifo_wptr[BUFFER_DEPTH-1]};
      end
      if (pop) begin
        fifo_rptr <= {fifo_rptr[BUFFER_DEPTH-2:0], fifo_rptr[BUFFER_DEPTH-1]};
      end
      ready_q <= ready_next;
    end
  end

  // Update the query state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLOSED;
      end_pending <= 1'b0;
      end_reason <= REASON_STREAM;
      stop_pending <= 1'b0;
      open_block <= 1'b0;
      rebuild_active <= 1'b0;
      pass_pending <= 1'b0;
      rebuild_hold <= 1'b0;
    end else begin
      state <= state_next;
      end_pending <= end_pending_next;
      end_reason <= end_reason_next;
      stop_pending <= stop_pending_next;
      open_block <= open_block_next;
      rebuild_active <= rebuild_active_next;
      pass_pending <= pass_pending_next;
      rebuild_hold <= rebuild_hold_next;
    end
  end

  // Step the rebuild pass
  always_ff @(posedge clk) begin
    if (rebuild_start) begin
      rebuild_index <= '0;
    end else if (rebuild_step) begin
      rebuild_index <= rebuild_index + INDEX_BITS'(1);
    end
  end

  // Count the budget
  // The lanes of a beat are taken off a cycle later, from the event register. Near the
  // end of the budget the next posting beat waits for that cycle, so the cut always sees
  // the exact value.
  assign budget_near = budget_on && budget_remaining[23:4] == 20'd0;
  assign budget_wait = budget_near && ev_postings != 3'd0;

  always_ff @(posedge clk) begin
    if (open_query) begin
      budget_on <= head_data[47:24] != 24'd0;
      budget_remaining <= head_data[47:24];
    end else begin
      budget_remaining <= budget_remaining - 24'(ev_postings);
    end
  end

  // Count the postings a cycle later, from the event register
  assign postings_sum = {1'b0, postings} + 25'(ev_postings);

  always_ff @(posedge clk) begin
    if (open_query) begin
      postings <= '0;
    end else begin
      postings <= postings_sum[24] ? '1 : postings_sum[23:0];
    end
  end

  assign pi_postings = postings;

  // Write the operation buffer
  // As in the input buffer, the free entry is written whenever there is one, and only the
  // pointer waits for the decision.
  always_ff @(posedge clk) begin
    if (can_emit) begin
      op_store_mark[op_wptr] <= emit_mark;
      op_store_reason[op_wptr] <= emit_reason;
      op_store_bank_lanes[op_wptr] <= bank_lanes;
      op_store_lane_rank[op_wptr] <= lane_rank;
      op_store_lane_row[op_wptr] <= lane_row;
      op_store_impact[op_wptr] <= lane_impact;
      op_store_bound[op_wptr] <= head_data[SCORE_BITS-1:0];
      op_store_check[op_wptr] <= emit_lanes && !rebuild_active && head_check && op_count_next == 2'd1;
      op_store_stamp[op_wptr] <= head_stamp;
      op_store_need[op_wptr] <= emit_need;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      emit_need[b] = emit_lanes ? lane_need[b] : 3'd1;
    end
  end

  assign op_count_next = op_count + 2'(emit) - 2'(op_valid && op_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      op_count <= 2'd0;
      op_wptr <= 1'b0;
      op_rptr <= 1'b0;
    end else begin
      op_count <= op_count_next;
      op_wptr <= op_wptr ^ emit;
      op_rptr <= op_rptr ^ (op_valid && op_accept);
    end
  end

  // Present the oldest operation to the crossbar
  assign op_valid = op_count != 2'd0;
  assign op_mark = op_store_mark[op_rptr];
  assign op_reason = op_store_reason[op_rptr];
  assign op_bank_lanes = op_store_bank_lanes[op_rptr];
  assign op_lane_rank = op_store_lane_rank[op_rptr];
  assign op_lane_row = op_store_lane_row[op_rptr];
  assign op_impact = op_store_impact[op_rptr];
  assign op_bound = op_store_bound[op_rptr];
  assign op_need = op_store_need[op_rptr];
  assign op_check = op_store_check[op_rptr];
  assign op_stamp = op_store_stamp[op_rptr];

  // Report the query events
  always_ff @(posedge clk) begin
    if (rst) begin
      pi_open <= 1'b0;
      pi_end <= 1'b0;
      pi_pass_done <= 1'b0;
      ev_postings <= '0;
      ev_drop_beat <= 1'b0;
      ev_drop_ids <= '0;
    end else begin
      pi_open <= open_query;
      pi_end <= end_enqueued;
      pi_pass_done <= pass_enqueued;
      ev_postings <= count_lanes ? taken : 3'd0;
      ev_drop_beat <= drop_beat;
      ev_drop_ids <= count_lanes ? id_drops : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (open_query) begin
      pi_k <= head_data[55:48] == 8'd0 ? 8'd1 : (head_data[55:48] > 8'd128 ? 8'd128 : head_data[55:48]);
    end
    if (end_enqueued) begin
      pi_end_reason <= op_reason;
    end
  end

endmodule
