// Two-flop synchroniser

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Keep both stages, because two cells on the same signal would otherwise be merged
  (* keep *)
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
