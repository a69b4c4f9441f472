// Crossbar miter

module crossbar_miter
  import saat_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         phase,
  input  logic                         op_valid,
  input  logic [1:0]                   op_mark,
  input  logic [BANKS-1:0][LANES-1:0]  op_bank_lanes,
  input  logic [LANES-1:0][1:0]        op_lane_rank,
  input  logic [LANES-1:0][ROW_BITS-1:0] op_lane_row,
  input  logic [IMPACT_BITS-1:0]       op_impact,
  input  logic [SCORE_BITS-1:0]        op_bound,
  input  logic [BANKS-1:0][2:0]        op_need,
  input  logic [7:0]                   cycle_count,
  input  logic                         op_check,
  input  logic [7:0]                   op_stamp
);

  logic                               accept_a;
  logic [BANKS-1:0]                   valid_a;
  logic [BANKS-1:0][1:0]              mark_a;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0] payload_a;
  logic [BANKS-1:0]                   check_a;
  logic [BANKS-1:0][7:0]              stamp_a;
  logic                               accept_b;
  logic [BANKS-1:0]                   valid_b;
  logic [BANKS-1:0][1:0]              mark_b;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0] payload_b;
  logic [BANKS-1:0]                   check_b;
  logic [BANKS-1:0][7:0]              stamp_b;

  bank_crossbar u_original (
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
    .op_accept     (accept_a),
    .issue_valid   (valid_a),
    .issue_mark    (mark_a),
    .issue_payload (payload_a),
    .cycle_count   (cycle_count),
    .op_check      (op_check),
    .op_stamp      (op_stamp),
    .issue_check   (check_a),
    .issue_stamp   (stamp_a)
  );

  bank_crossbar_variant u_variant (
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
    .op_accept     (accept_b),
    .issue_valid   (valid_b),
    .issue_mark    (mark_b),
    .issue_payload (payload_b),
    .cycle_count   (cycle_count),
    .op_check      (op_check),
    .op_stamp      (op_stamp),
    .issue_check   (check_b),
    .issue_stamp   (stamp_b)
  );

  // Start in reset
  // The slot registers have no reset and start apart in the two copies, so the outputs
  // are compared from the first cycle after the reset has emptied the queues.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (rst);
  end

  // Compare every output
  always_comb begin
    if (!first) begin
      assert (accept_a == accept_b);
      assert (valid_a == valid_b);
      assert (mark_a == mark_b);
      assert (payload_a == payload_b);
      assert (check_a == check_b);
      assert (stamp_a == stamp_b);
    end
  end

  // Make the comparison inductive
  // Both copies hold the same pointers and the same entries in every occupied slot.
  // Free slots may differ, which is what the variants change.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    always_comb begin
      if (!first) begin
        assert (u_original.gen_queue[b].count == u_variant.gen_queue[b].count);
        assert (u_original.gen_queue[b].read_ptr == u_variant.gen_queue[b].read_ptr);
        assert (u_original.gen_queue[b].write_ptr == u_variant.gen_queue[b].write_ptr);
        assert (u_original.gen_queue[b].count <= QUEUE_DEPTH);
        assert (3'(u_original.gen_queue[b].read_ptr + 3'(u_original.gen_queue[b].count))
                == u_original.gen_queue[b].write_ptr);
      end
    end

    for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : gen_slot
      logic occupied;
      assign occupied = 4'(3'(s - u_original.gen_queue[b].read_ptr)) < u_original.gen_queue[b].count;

      always_comb begin
        if (!first && occupied) begin
          assert (u_original.gen_queue[b].slot_mark[s] == u_variant.gen_queue[b].slot_mark[s]);
          assert (u_original.gen_queue[b].slot_payload[s] == u_variant.gen_queue[b].slot_payload[s]);
          assert (u_original.gen_queue[b].slot_check[s] == u_variant.gen_queue[b].slot_check[s]);
          assert (u_original.gen_queue[b].slot_stamp[s] == u_variant.gen_queue[b].slot_stamp[s]);
        end
      end
    end
  end

endmodule
