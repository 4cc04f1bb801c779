// Flop mapping for ASAP7. DFFHQN stores the inverse of D and drives it on QN, so we put the
// inverter in front of D, where ABC folds it into the logic that drives D, instead of behind
// QN, where it stays as a cell of its own on every flop output.
module $_DFF_P_ (input D, input C, output Q);
  wire d_inverted;

  \$_NOT_ d_inverter (.A(D), .Y(d_inverted));

  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(d_inverted), .CLK(C), .QN(Q));
endmodule
