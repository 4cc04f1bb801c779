// Four segment columns of two data macros each, with their row addresses and
// the read data registers that sit beside the macros.
module l2c_seg_array
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // access at the next edge
  input  logic                  access,
  input  logic                  write,
  input  logic [4:0]            set,
  input  logic [4:0]            ptr,
  input  logic [2:0]            size,
  input  logic [SEG_W-1:0]      write_column [4],

  // read data register
  input  logic                  load,
  output logic [SEG_W-1:0]      read_column [4]
);

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [1:0]   index;
    logic [2:0]   segment_row;
    logic [7:0]   row;
    logic         enable;
    logic         read_q;
    logic         data_clk;
    logic [127:0] low_data;
    logic [127:0] high_data;
    logic [127:0] low_q;
    logic [127:0] high_q;

    // segment j of the line lands in column (ptr + j) mod 4
    assign index = 2'(column) - ptr[1:0];
    assign segment_row = 3'((ptr + {3'd0, index}) >> 2);
    assign row = {set, segment_row};
    assign enable = access && {1'b0, index} < size;

    l2c_data_ram u_low (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .row        (row),
      .write_data (write_column[column][127:0]),
      .read_data  (low_data)
    );

    l2c_data_ram u_high (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .row        (row),
      .write_data (write_column[column][255:128]),
      .read_data  (high_data)
    );

    always_ff @(posedge clk) begin
      if (rst)
        read_q <= 1'b0;
      else if (access)
        read_q <= enable && !write;
    end

    // the macro output is registered before any logic
    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (load && read_q),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      low_q <= low_data;
      high_q <= high_data;
    end

    assign read_column[column] = {high_q, low_q};
  end

endmodule
