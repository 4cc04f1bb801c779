// Four-state reset check of the slice in Icarus Verilog
`timescale 1ps/1ps
module l2c_xcheck_tb;
  import l2c_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;

  // The bank outputs clear at the fourth edge of reset, behind the internal
  // reset, bank_rst_n and the bank's own reset register.
  localparam int BANK_FIRST_EDGE = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  // Control inputs are idle and every payload input is unknown, so nothing
  // that a valid does not qualify can reach a control output.
  logic              req_ready;
  logic              rsp_valid;
  logic [BEAT_W-1:0] rsp_data;
  logic [ID_W-1:0]   rsp_id;
  logic              fill_credit;
  logic              wb_valid;
  logic              wb_op;
  logic [39:6]       wb_addr;
  logic [1:0]        wb_sector;
  logic [BEAT_W-1:0] wb_data;
  logic [39:0]       scan_out;

  l2c_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (1'b0),
    .req_ready   (req_ready),
    .req_op      (3'bx),
    .req_addr    (40'bx),
    .req_mask    ({MASK_W{1'bx}}),
    .req_data    ({BEAT_W{1'bx}}),
    .req_id      ({ID_W{1'bx}}),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (1'b1),
    .rsp_data    (rsp_data),
    .rsp_id      (rsp_id),
    .fill_valid  (1'b0),
    .fill_addr   (34'bx),
    .fill_data   ({BEAT_W{1'bx}}),
    .fill_credit (fill_credit),
    .wb_valid    (wb_valid),
    .wb_op       (wb_op),
    .wb_addr     (wb_addr),
    .wb_sector   (wb_sector),
    .wb_data     (wb_data),
    .wb_credit   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (40'bx),
    .scan_out    (scan_out)
  );

  int    edge_count = 0;
  int    checked = 0;
  int    unknown = 0;
  bit    ready_seen = 0;
  string phase = "reset";

  function automatic void sample(input string name, input bit is_unknown);
    checked++;
    if (is_unknown) begin
      unknown++;
      if (unknown <= 20)
        $display("XCHECK unknown: %s at edge %0d (%s)", name, edge_count, phase);
    end
  endfunction

  // Ports that a consumer samples without a valid: the ready, valid and
  // credit outputs, and scan_out. Data, ID and address outputs are sampled
  // only with their valid.
  `define SLICE_CHECK(signal) sample(`"signal`", $isunknown(signal))
  `define BANK_CHECK(bank, signal) sample(`"bank.signal`", $isunknown(dut.bank.signal))
  `define BANK_CHECKS(bank) \
    `BANK_CHECK(bank, cmd_credit); \
    `BANK_CHECK(bank, ret_valid); \
    `BANK_CHECK(bank, msg_valid); \
    `BANK_CHECK(bank, wb_valid); \
    `BANK_CHECK(bank, scan_out)

  // Values are taken at the edge, as the receiving register takes them. The
  // first edge that samples rst_n low is where reset acts.
  always @(posedge clk) begin
    edge_count++;
    if (edge_count >= 2) begin
      `SLICE_CHECK(req_ready);
      `SLICE_CHECK(rsp_valid);
      `SLICE_CHECK(fill_credit);
      `SLICE_CHECK(wb_valid);
      `SLICE_CHECK(scan_out);
    end
    if (edge_count >= BANK_FIRST_EDGE) begin
      `BANK_CHECKS(u_bank0);
      `BANK_CHECKS(u_bank1);
      `BANK_CHECKS(u_bank2);
      `BANK_CHECKS(u_bank3);
    end
    if (rst_n && req_ready === 1'b1)
      ready_seen = 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    phase = "idle";
    repeat (IDLE_CYCLES) @(negedge clk);

    // A slice stuck in initialization would pass with every output low.
    if (!ready_seen) begin
      $display("XCHECK FAIL: req_ready never rose in %0d idle cycles", IDLE_CYCLES);
      $finish;
    end
    if (unknown > 0)
      $display("XCHECK FAIL: %0d of %0d samples unknown", unknown, checked);
    else
      $display("XCHECK PASS: %0d samples at %0d edges, none unknown", checked, edge_count);
    $finish;
  end

endmodule
