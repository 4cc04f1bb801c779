// Register copy for a wide select. The module keeps its hierarchy through a flat
// synthesis, so equal copies are not merged back into one flop.
(* keep_hierarchy *)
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
