// Threshold unit

module threshold_unit
  import saat_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,

  // Query control
  input  logic                                       clear,
  input  logic [7:0]                                 k,
  input  logic [3:0]                                 shift,
  input  logic                                       check_req,
  input  logic                                       latch_req,
  input  logic [SCORE_BITS-1:0]                      check_bound,

  // Histogram counts
  input  logic [2**BUCKET_BITS-1:0][SCORE_BITS-1:0]  count,

  // Threshold
  output logic [BUCKET_BITS-1:0]                     t_adm,
  output logic [BUCKET_BITS-1:0]                     t_final,
  output logic                                       latched,
  output logic                                       check_end
);

  localparam int BUCKETS = 2 ** BUCKET_BITS;
  localparam int GROUPS = BUCKETS / 8;

  logic [7:0]                     k_q;

  // Count compare stage
  logic [BUCKETS:0]               reach;
  logic [BUCKETS-1:0]             top_edge;
  logic [BUCKETS-1:0]             below_next;
  logic [BUCKET_BITS-1:0]         t_next;
  logic [BUCKET_BITS-1:0]         t_live;
  logic [BUCKETS-1:0]             below_q;

  // Encoder stage
  logic [GROUPS-1:0]              group_any;
  logic [GROUPS-1:0][2:0]         group_top;
  logic [BUCKET_BITS-4:0]         group_sel;
  logic [BUCKET_BITS-1:0]         n_next;
  logic [BUCKET_BITS-1:0]         t_pair;
  logic [BUCKET_BITS-1:0]         n_pair;
  logic                           n_valid;

  // Bound stage
  logic [SCORE_BITS-1:0]          bound_floor;
  logic [SCORE_BITS-1:0]          bound_rest;
  logic                           bound_round;
  logic                           check_q;
  logic                           latch_q;
  logic                           floor_small;
  logic [BUCKET_BITS-1:0]         floor_bkt;
  logic                           ceil_small;
  logic [BUCKET_BITS-1:0]         ceil_bkt;

  // Decision stage
  logic [BUCKET_BITS-1:0]         gap;
  logic                           bound_end;
  logic                           check_hit;
  logic                           latch_now;
  logic                           latched_next;
  logic [BUCKET_BITS-1:0]         t_final_next;

  // Take k at query start
  always_ff @(posedge clk) begin
    if (clear) begin
      k_q <= k;
    end
  end

  // Compare every count with k
  // The counts never rise with the bucket, so reach is a run of ones from bucket 0 up
  // to t and its top edge is one-hot.
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      reach[b] = count[b] >= SCORE_BITS'(k_q);
    end
    reach[BUCKETS] = 1'b0;
  end

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      top_edge[b] = reach[b] && !reach[b+1];
    end
  end

  always_comb begin
    t_next = '0;
    for (int b = 0; b < BUCKETS; b++) begin
      if (top_edge[b]) begin
        t_next = t_next | BUCKET_BITS'(b);
      end
    end
  end

  // Mark the occupied buckets below t
  always_comb begin
    for (int b = 0; b < BUCKETS - 1; b++) begin
      below_next[b] = reach[b+1] && count[b] != count[b+1];
    end
    below_next[BUCKETS-1] = 1'b0;
  end

  always_ff @(posedge clk) begin
    t_live <= t_next;
    below_q <= below_next;
  end

  // Find the highest occupied bucket below t
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |below_q[8*g +: 8];
      group_top[g] = '0;
      for (int i = 0; i < 8; i++) begin
        if (below_q[8*g+i]) begin
          group_top[g] = 3'(i);
        end
      end
    end
  end

  always_comb begin
    group_sel = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_any[g]) begin
        group_sel = (BUCKET_BITS-3)'(g);
      end
    end
  end

  assign n_next = {group_sel, group_top[group_sel]};

  // Keep t beside the n of the same counts
  always_ff @(posedge clk) begin
    t_pair <= t_live;
    n_pair <= n_next;
    n_valid <= |group_any;
  end

  // Scale the bound to buckets
  // The check needs floor(bound / 2^shift) and its ceiling, and only whether each is
  // below 64 and its low six bits.
  always_comb begin
    bound_floor = check_bound >> shift;
    bound_rest = check_bound & ~(SCORE_BITS'('1) << shift);
    bound_round = bound_rest != '0;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      check_q <= 1'b0;
      latch_q <= 1'b0;
    end else begin
      check_q <= check_req;
      latch_q <= latch_req;
    end
  end

  always_ff @(posedge clk) begin
    floor_small <= bound_floor[SCORE_BITS-1:BUCKET_BITS] == '0;
    floor_bkt <= bound_floor[BUCKET_BITS-1:0];
    ceil_small <= bound_floor[SCORE_BITS-1:BUCKET_BITS] == '0 && !(bound_round && bound_floor[BUCKET_BITS-1:0] == '1);
    ceil_bkt <= bound_floor[BUCKET_BITS-1:0] + BUCKET_BITS'(bound_round);
  end

  // Decide the check
  // With n, the best score outside t and above is (n + 1) * 2^shift - 1 + bound, which
  // stays below t * 2^shift exactly when ceil(bound / 2^shift) <= t - n - 1. Without n
  // it is the bound itself, below t * 2^shift when floor(bound / 2^shift) < t.
  assign gap = t_pair - n_pair - BUCKET_BITS'(1);

  always_comb begin
    if (n_valid) begin
      bound_end = ceil_small && ceil_bkt <= gap;
    end else begin
      bound_end = floor_small && floor_bkt < t_pair;
    end
  end

  assign check_hit = check_q && t_pair != '0 && bound_end;
  assign latch_now = !latched && (check_hit || latch_q);
  assign latched_next = latched || latch_now;
  assign t_final_next = latch_now ? t_pair : t_final;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      latched <= 1'b0;
      check_end <= 1'b0;
    end else begin
      latched <= latched_next;
      check_end <= !latched && check_hit;
    end
  end

  always_ff @(posedge clk) begin
    t_final <= t_final_next;
  end

  // Admit against the t that the decision sees
  // Before the latch t_adm equals t_pair in every cycle, so the updates of the
  // cycle that latches t_pair are classified against the latched value; from
  // then on against the latched value.
  always_ff @(posedge clk) begin
    if (latched_next) begin
      t_adm <= t_final_next;
    end else begin
      t_adm <= t_live;
    end
  end

endmodule
