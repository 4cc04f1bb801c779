// Rotation select. A write takes the rotation in a cycle that no read needs.
(* keep_hierarchy *)
module l2c_rotate_select (
  input  logic       write_state,
  input  logic       read_busy,
  input  logic [1:0] write_amount,
  input  logic [1:0] read_amount,
  output logic       write,
  output logic [1:0] amount
);

  assign write = write_state && !read_busy;
  assign amount = write ? write_amount : read_amount;

endmodule
