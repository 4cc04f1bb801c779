// Segment rotation between the columns and line order, used both by reads into
// the line register in front of the decompressor and by writes to the array
module l2c_seg_rotate
  import l2c_pkg::*;
(
  input  logic [SEG_W/16-1:0]   write_state,
  input  logic [SEG_W/16-1:0]   read_busy,
  input  logic [SEG_W/16-1:0][1:0] write_amount,
  input  logic [SEG_W/16-1:0][1:0] read_amount,

  // read side
  input  logic [SEG_W-1:0]      read_column [4],
  output logic [LINE_W-1:0]     line,

  // write side: the image register or the line buffer
  input  logic [SEG_W/16-1:0]   write_image,
  input  logic [LINE_W-1:0]     image,
  input  logic [LINE_W-1:0]     store_data,
  output logic [SEG_W-1:0]      write_column [4]
);

  localparam int GROUP_W = 16;

  // Output j takes input (j + amount) mod 4, so segment j of a read comes
  // from column (ptr + j) and column c of a write takes segment (c - ptr).
  // Every 16 bits of the segments decode the select again in an instance of
  // their own, so that no select net drives more than 64 muxes.
  for (genvar group = 0; group < SEG_W / GROUP_W; group++) begin : g_group
    logic                write;
    logic [1:0]          amount;
    logic [GROUP_W-1:0]  source [4];
    logic [GROUP_W-1:0]  half_turn [4];
    logic [GROUP_W-1:0]  rotated [4];

    l2c_rotate_select u_select (
      .write_state  (write_state[group]),
      .read_busy    (read_busy[group]),
      .write_amount (write_amount[group]),
      .read_amount  (read_amount[group]),
      .write        (write),
      .amount       (amount)
    );

    for (genvar index = 0; index < 4; index++) begin : g_source
      assign source[index] = !write ? read_column[index][GROUP_W*group +: GROUP_W]
                           : write_image[group] ? image[SEG_W*index + GROUP_W*group +: GROUP_W]
                           : store_data[SEG_W*index + GROUP_W*group +: GROUP_W];
    end

    // two steps of two segments and of one
    for (genvar index = 0; index < 4; index++) begin : g_rotate
      assign half_turn[index] = amount[1] ? source[(index + 2) % 4] : source[index];
      assign rotated[index] = amount[0] ? half_turn[(index + 1) % 4] : half_turn[index];
      assign write_column[index][GROUP_W*group +: GROUP_W] = rotated[index];
      assign line[SEG_W*index + GROUP_W*group +: GROUP_W] = rotated[index];
    end
  end

endmodule
