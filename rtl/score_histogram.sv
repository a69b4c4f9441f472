// Score histogram

module score_histogram
  import saat_pkg::*;
(
  input  logic                                       clk,

  // Query control
  input  logic                                       clear,

  // Update records
  input  logic [BANKS-1:0]                           rec_valid,
  input  logic [BANKS-1:0]                           rec_first,
  input  logic [BANKS-1:0][BUCKET_BITS-1:0]          rec_old_bkt,
  input  logic [BANKS-1:0][BUCKET_BITS-1:0]          rec_new_bkt,

  // Documents at or above each bucket
  output logic [2**BUCKET_BITS-1:0][SCORE_BITS-1:0]  count
);

  localparam int BUCKETS = 2 ** BUCKET_BITS;
  localparam int STEP_BITS = $clog2(SLOTS + 1);

  logic [BANKS-1:0]                   reach_new [BUCKETS];
  logic [BANKS-1:0]                   reach_old [BUCKETS];
  logic [SLOTS-1:0]                   span [BUCKETS];
  logic [STEP_BITS-1:0]               step [BUCKETS];
  logic [STEP_BITS-1:0]               step_q [BUCKETS];

  // Decode the old and new buckets of every bank
  // A first score has no old bucket, so its span starts at bucket 0.
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      for (int i = 0; i < BANKS; i++) begin
        reach_new[b][i] = rec_new_bkt[i] >= BUCKET_BITS'(b);
        reach_old[b][i] = rec_old_bkt[i] >= BUCKET_BITS'(b) && !rec_first[i];
      end
    end
  end

  // Mark the buckets in (old, new] of each slot
  // Banks 2j and 2j+1 deliver postings on opposite phases, so at most one is valid.
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      for (int j = 0; j < SLOTS; j++) begin
        span[b][j] = (rec_valid[2*j] && reach_new[b][2*j] && !reach_old[b][2*j]) || (rec_valid[2*j+1] && reach_new[b][2*j+1] && !reach_old[b][2*j+1]);
      end
    end
  end

  // Count the moves for each bucket
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      step[b] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        step[b] = step[b] + STEP_BITS'(span[b][j]);
      end
    end
  end

  // Apply the moves a cycle later
  // The decode and the 15-bit add do not fit in one cycle together. Markers take a
  // record slot of their own, so the counts still hold every earlier posting by the
  // cycle after the last marker of an event arrives.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      step_q[b] <= step[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (clear) begin
        count[b] <= '0;
      end else begin
        count[b] <= count[b] + SCORE_BITS'(step_q[b]);
      end
    end
  end

endmodule
