// Reset stretching and the clearing walk over the tag and state storage
module l2c_init
  import l2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        reset,
  output logic        bank_rst_n,
  output logic        clearing,
  output logic [6:0]  clear_index,
  output logic        ready
);

  // A reset of a single cycle still holds the slice in reset for five cycles,
  // so every unit and both bank register stages see it.
  logic [2:0] stretch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stretch <= 3'd4;
      reset <= 1'b1;
    end else begin
      if (stretch != 3'd0)
        stretch <= stretch - 3'd1;
      reset <= stretch != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    bank_rst_n <= !reset;
  end

  // one set per cycle, written with zeros by the tag pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_index <= '0;
      ready <= 1'b0;
    end else begin
      if (clearing)
        clear_index <= clear_index + 7'd1;
      if (clear_index == 7'(SETS - 1))
        clearing <= 1'b0;
      ready <= !clearing;
    end
  end

endmodule
