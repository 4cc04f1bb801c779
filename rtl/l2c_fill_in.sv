// Fill beats from the fabric: port registers, steering to the banks, fill credits
module l2c_fill_in
  import l2c_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reset,
  input  logic                          scan_en,

  // slice port
  input  logic                          fill_valid,
  input  logic [39:6]                   fill_addr,
  input  logic [BEAT_W-1:0]             fill_data,
  output logic                          fill_credit,

  // MSHR match
  output logic [39:7]                   match_line,
  input  logic                          match,
  input  logic [SLOT_W-1:0]             match_slot,
  input  logic                          match_raw,
  input  logic                          match_merge,

  // bank fill ports
  output logic [BANKS-1:0]              bank_fill_valid,
  output logic [SLOT_W-1:0]             bank_fill_slot,
  output logic                          bank_fill_half,
  output logic [BEAT_W-1:0]             bank_fill_data,
  output logic                          bank_fill_raw,
  output logic                          bank_fill_merge
);

  // port register
  logic              port_valid;
  logic [39:6]       port_addr;
  logic [BEAT_W-1:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n || reset)
      port_valid <= 1'b0;
    else
      port_valid <= fill_valid;
  end

  logic port_clk;

  l2c_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_addr <= fill_addr;
    port_data <= fill_data;
  end

  // beat register
  logic        beat_valid;
  logic [10:9] beat_bank;
  logic        beat_half;
  logic        beat_match;

  always_ff @(posedge clk) begin
    if (!rst_n || reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= port_valid;
  end

  logic data_clk;

  l2c_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (port_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // The MSHRs sit beside the tag pipeline, far from this port, so the address
  // is matched from the port register, with a whole cycle to get there and
  // back, and every bank fill input leaves from the beat register. An MSHR
  // cannot change between these edges for a line whose read is outstanding.
  assign match_line = port_addr[39:7];

  always_ff @(posedge data_clk) begin
    beat_bank <= port_addr[10:9];
    beat_half <= port_addr[6];
    beat_match <= match;
    bank_fill_slot <= match_slot;
    bank_fill_raw <= match_raw;
    bank_fill_merge <= match_merge;
    bank_fill_data <= port_data;
  end

  // steering
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_fill_valid[b] = beat_valid && beat_match && beat_bank == 2'(b);
    bank_fill_half = beat_half;
  end

  // One credit goes back for every beat passed on. A beat without a miss
  // entry cannot occur, because the fabric drops fills across a reset, and is
  // dropped here with its credit returned.
  always_ff @(posedge clk) begin
    if (!rst_n || reset)
      fill_credit <= 1'b0;
    else
      fill_credit <= beat_valid;
  end

endmodule
