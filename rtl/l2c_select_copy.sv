// Register copy for a wide select. It stays a module of its own because synthesis
// keeps the hierarchy, so equal copies are not merged back into one flop.
module l2c_select_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk)
    q <= d;

endmodule
