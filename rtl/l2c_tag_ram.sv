// 128 x 64 tag or state storage with one read and one bit-masked write port
module l2c_tag_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_index,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_index,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_index),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_index),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
