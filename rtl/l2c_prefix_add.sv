// Kogge-Stone adder of a decompressor lane. A plain + came out of synthesis as
// a long carry chain, and flattened into the lane ABC mapped the prefix tree
// 23 cells deep, so the adder keeps a module of its own.
(* keep_hierarchy *)
module l2c_prefix_add (
  input  logic [66:0] a,
  input  logic [66:0] b,
  output logic [66:0] sum
);

  // the loop is kept in a function, where Icarus takes its doubling step
  function automatic logic [66:0] prefix_add(input logic [66:0] addend_a, input logic [66:0] addend_b);
    logic [66:0] half_sum;
    logic [66:0] carry_generate;
    logic [66:0] carry_propagate;
    half_sum = addend_a ^ addend_b;
    carry_generate = addend_a & addend_b;
    carry_propagate = half_sum;
    for (int distance = 1; distance < 67; distance = distance * 2) begin
      carry_generate = carry_generate | (carry_propagate & (carry_generate << distance));
      carry_propagate = carry_propagate & (carry_propagate << distance);
    end
    prefix_add = half_sum ^ {carry_generate[65:0], 1'b0};
  endfunction

  assign sum = prefix_add(a, b);

endmodule
