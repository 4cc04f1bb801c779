// Fill beats from the fabric: port registers, read match, steering to the banks, fill credits
//
// The unit keeps a table of the line reads that have left the memory queue,
// one entry per MSHR, with the fill slot and flags that the MSHR was given.
// Each beat is matched against it by line address, and the second beat of a
// line frees its entry. Every bank fill input leaves from a register of its own bank.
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

  // line reads sent by the memory queue
  input  logic                          read_sent,
  input  logic [2:0]                    read_mshr,
  input  logic [39:7]                   read_line,
  input  logic [SLOT_W-1:0]             read_slot,
  input  logic                          read_raw,
  input  logic                          read_merge,

  // bank fill ports
  output logic [BANKS-1:0]              bank_fill_valid,
  output logic [BANKS-1:0][SLOT_W-1:0]  bank_fill_slot,
  output logic [BANKS-1:0]              bank_fill_half,
  output logic [BEAT_W-1:0]             bank_fill_data,
  output logic [BANKS-1:0]              bank_fill_raw,
  output logic [BANKS-1:0]              bank_fill_merge
);

  // Only fill_credit clears on rst_n itself. A beat caught at the edge where
  // rst_n falls is dropped by the internal reset one edge later, before it
  // reaches a bank or returns a credit.
  logic              port_valid;
  logic [39:6]       port_addr;
  logic [BEAT_W-1:0] port_data;

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= fill_valid;
  end

  // The port registers load whenever a fill can be on its way: while a line
  // read is in the table or being entered. fill_valid comes from the south
  // edge too late for the gate, and every reader of the port registers is
  // qualified by port_valid. A beat with nothing in the table then finds no
  // entry, as before, and is dropped with its credit.
  logic [MSHRS-1:0]  entry_valid;
  logic              port_clk;

  l2c_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (read_sent || entry_valid != '0),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_addr <= fill_addr;
    port_data <= fill_data;
  end

  // outstanding reads
  logic [MSHRS-1:0]  entry_hit;
  logic [39:7]       entry_line [MSHRS];
  logic [SLOT_W-1:0] entry_slot [MSHRS];
  logic              entry_raw [MSHRS];
  logic              entry_merge [MSHRS];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int m = 0; m < MSHRS; m++) begin
        if (read_sent && read_mshr == 3'(m))
          entry_valid[m] <= 1'b1;
        else if (port_valid && port_addr[6] && entry_hit[m])
          entry_valid[m] <= 1'b0;
      end
    end
  end

  for (genvar m = 0; m < MSHRS; m++) begin : g_entry
    logic              entry_clk;
    logic [39:7]       line_q;
    logic [SLOT_W-1:0] slot_q;
    logic              raw_q;
    logic              merge_q;

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_sent && read_mshr == 3'(m)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= read_line;
      slot_q <= read_slot;
      raw_q <= read_raw;
      merge_q <= read_merge;
    end

    assign entry_line[m] = line_q;
    assign entry_slot[m] = slot_q;
    assign entry_raw[m] = raw_q;
    assign entry_merge[m] = merge_q;
  end

  // match
  logic              match;
  logic [SLOT_W-1:0] match_slot;
  logic              match_raw;
  logic              match_merge;

  always_comb begin
    match = 1'b0;
    match_slot = '0;
    match_raw = 1'b0;
    match_merge = 1'b0;
    for (int m = 0; m < MSHRS; m++) begin
      entry_hit[m] = entry_valid[m] && entry_line[m] == port_addr[39:7];
      if (entry_hit[m]) begin
        match = 1'b1;
        match_slot = entry_slot[m];
        match_raw = entry_raw[m];
        match_merge = entry_merge[m];
      end
    end
  end

  // beat registers
  logic beat_valid;

  always_ff @(posedge clk) begin
    if (reset)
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

  always_ff @(posedge data_clk) begin
    bank_fill_data <= port_data;
  end

  // Each bank has its own copy of the beat's control, placed near its pins.
  // The copies are kept apart by their own clock gates.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_clk;

    always_ff @(posedge clk) begin
      if (reset)
        bank_fill_valid[b] <= 1'b0;
      else
        bank_fill_valid[b] <= port_valid && match && port_addr[10:9] == 2'(b);
    end

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (port_valid),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_fill_slot[b] <= match_slot;
      bank_fill_half[b] <= port_addr[6];
      bank_fill_raw[b] <= match_raw;
      bank_fill_merge[b] <= match_merge;
    end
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
