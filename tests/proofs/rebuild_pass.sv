// Rebuild pass against the crossbar

module rebuild_pass
  import saat_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         post_valid,
  input  logic         post_header,
  input  logic         post_last,
  input  logic [3:0]   post_keep,
  input  logic [63:0]  post_data,
  input  logic         qc_allow_start,
  input  logic         qc_stop,
  input  logic [1:0]   qc_rebuild_pass,
  input  logic [7:0]   cycle_count
);

  logic                                post_ready;
  logic                                pi_open;
  logic [7:0]                          pi_k;
  logic                                pi_end;
  logic [1:0]                          pi_end_reason;
  logic [23:0]                         pi_postings;
  logic                                pi_pass_done;
  logic [2:0]                          ev_postings;
  logic                                ev_drop_beat;
  logic [2:0]                          ev_drop_ids;
  logic                                op_valid;
  logic [1:0]                          op_mark;
  logic [BANKS-1:0][LANES-1:0]         op_bank_lanes;
  logic [LANES-1:0][1:0]               op_lane_rank;
  logic [LANES-1:0][ROW_BITS-1:0]      op_lane_row;
  logic [IMPACT_BITS-1:0]              op_impact;
  logic [SCORE_BITS-1:0]               op_bound;
  logic [BANKS-1:0][2:0]               op_need;
  logic                                op_accept;
  logic                                op_check;
  logic [7:0]                          op_stamp;
  logic [BANKS-1:0]                    issue_valid;
  logic [BANKS-1:0][1:0]               issue_mark;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0]  issue_payload;
  logic [BANKS-1:0]                    issue_check;
  logic [BANKS-1:0][7:0]               issue_stamp;
  logic                                phase;

  // Bank phase as in the slice
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  posting_input u_input (
    .clk             (clk),
    .rst             (rst),
    .post_valid      (post_valid),
    .post_ready      (post_ready),
    .post_header     (post_header),
    .post_last       (post_last),
    .post_keep       (post_keep),
    .post_data       (post_data),
    .qc_allow_start  (qc_allow_start),
    .qc_stop         (qc_stop),
    .qc_rebuild_pass (qc_rebuild_pass),
    .pi_open         (pi_open),
    .pi_k            (pi_k),
    .pi_end          (pi_end),
    .pi_end_reason   (pi_end_reason),
    .pi_postings     (pi_postings),
    .pi_pass_done    (pi_pass_done),
    .ev_postings     (ev_postings),
    .ev_drop_beat    (ev_drop_beat),
    .ev_drop_ids     (ev_drop_ids),
    .op_valid        (op_valid),
    .op_mark         (op_mark),
    .op_bank_lanes   (op_bank_lanes),
    .op_lane_rank    (op_lane_rank),
    .op_lane_row     (op_lane_row),
    .op_impact       (op_impact),
    .op_bound        (op_bound),
    .op_need         (op_need),
    .op_accept       (op_accept),
    .cycle_count     (cycle_count),
    .op_check        (op_check),
    .op_stamp        (op_stamp)
  );

  bank_crossbar u_crossbar (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .op_valid      (op_valid),
    .op_mark       (op_mark),
    .op_bank_lanes (op_bank_lanes),
    .op_lane_rank  (op_lane_rank),
    .op_lane_row   (op_lane_row),
    .op_impact     (op_impact),
    .op_bound      (op_bound),
    .op_need       (op_need),
    .op_accept     (op_accept),
    .issue_valid   (issue_valid),
    .issue_mark    (issue_mark),
    .issue_payload (issue_payload),
    .cycle_count   (cycle_count),
    .op_check      (op_check),
    .op_stamp      (op_stamp),
    .issue_check   (issue_check),
    .issue_stamp   (issue_stamp)
  );

  // Start in reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (rst);
  end

  // Queues and operation buffer at the start of a pass
  logic [BANKS-1:0] queue_empty;

  for (genvar b = 0; b < BANKS; b++) begin : gen_empty
    assign queue_empty[b] = u_crossbar.gen_queue[b].count == '0;
  end

  logic start_clear;
  assign start_clear = &queue_empty && u_input.op_count == 2'd0;

  // Take the start of a pass as rebuild_check proves it, outside reset
  always_comb begin
    if (!first && !rst && u_input.rebuild_start) assume (start_clear);
  end

  // Check the condition that the mutant acts on
  // In a reset cycle the reset overrides pass_pending, so the mutant has no effect there.
  always_comb begin
    if (!first && !rst) begin
      assert (!(u_input.rebuild_active && !u_input.end_pending && !u_input.pass_pending
                && u_input.op_count == 2'd2));
    end
  end

endmodule
