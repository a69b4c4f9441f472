// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic rst_sync;

  // Sample the port on the domain clock
  (* keep *)
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst_sync <= meta;
  end

  // Bypass the flops in test mode so that scan controls the reset
  assign rst = test_mode ? ~rst_n : rst_sync;

endmodule
