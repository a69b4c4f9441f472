// Ring register stage

module ring_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  input  logic         in_valid,
  input  logic [7:0]   in_tag,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [7:0]   out_tag,
  output logic [255:0] out_data
);

  logic valid;
  logic data_clk;

  // Register the valid flag
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  // Force the output low from the first cycle of reset, one edge before the flop clears
  assign out_valid = valid & ~rst;

  // Clock the beat registers only for a valid beat
  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_tag <= in_tag;
    out_data <= in_data;
  end

endmodule
