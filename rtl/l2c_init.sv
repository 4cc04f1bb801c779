// Reset stretching and the clearing walk over the tag and state storage
module l2c_init
  import l2c_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  output logic [COPIES-1:0]  reset,
  output logic [BANKS-1:0]   bank_rst_n,
  output logic               clearing,
  output logic [6:0]         clear_index,
  output logic               ready
);

  // A reset of a single cycle still holds the slice in reset for five cycles,
  // so every unit and both bank register stages see it.
  logic [2:0] stretch;
  logic       init_reset;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stretch <= 3'd4;
    else if (stretch != 3'd0)
      stretch <= stretch - 3'd1;
  end

  // Copies of the internal reset, one for each unit and bank, so that the
  // placer can put each one beside its loads instead of driving a single net
  // across the slice. All copies take the same value at the same edge. The
  // keep attribute stops synthesis from merging equal flops back into one.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      init_reset <= 1'b1;
    else
      init_reset <= stretch != 3'd0;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        reset[copy] <= 1'b1;
      else
        reset[copy] <= stretch != 3'd0;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk)
      bank_rst_n[bank] <= !init_reset;
  end

  // one set per cycle, written with zeros by the tag pipeline
  always_ff @(posedge clk) begin
    if (init_reset) begin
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
