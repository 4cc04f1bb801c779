// Bank command register and command queue credits
//
// The tag pipeline issues at most one command per cycle. It is registered
// once here and the register drives the command ports of all four banks, with
// a valid bit per bank, so the bank's own input register is the next stage.
module l2c_bank_steer
  import l2c_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // from the tag pipeline
  input  logic                          issue,
  input  logic [1:0]                    issue_bank,
  input  logic [2:0]                    issue_op,
  input  logic [4:0]                    issue_set,
  input  logic [4:0]                    issue_ptr,
  input  logic [3:0]                    issue_enc,
  input  logic [3:0]                    issue_dirty,
  input  logic                          issue_half,
  input  logic [ID_W-1:0]               issue_id,
  input  logic [39:7]                   issue_line,
  input  logic [SLOT_W-1:0]             issue_slot,
  input  logic                          issue_raw,
  output logic [BANKS-1:0]              credit_ok,

  // bank command ports
  output logic [BANKS-1:0]              cmd_valid,
  output logic [2:0]                    cmd_op,
  output logic [4:0]                    cmd_set,
  output logic [4:0]                    cmd_ptr,
  output logic [3:0]                    cmd_enc,
  output logic [3:0]                    cmd_dirty,
  output logic                          cmd_half,
  output logic [ID_W-1:0]               cmd_id,
  output logic [39:7]                   cmd_line,
  output logic [SLOT_W-1:0]             cmd_slot,
  output logic                          cmd_raw,
  input  logic [BANKS-1:0]              cmd_credit
);

  logic [BANKS-1:0][3:0] credits;
  logic [BANKS-1:0][3:0] credits_kept;
  logic [BANKS-1:0][3:0] credits_spent;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credits_kept[b] = credits[b] + 4'(cmd_credit[b]);
      credits_spent[b] = credits_kept[b] - 4'd1;
    end
  end

  // credit_ok is registered from the next count, with the issue choosing
  // between the two precomputed outcomes at the end.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= {BANKS{4'(CMD_DEPTH)}};
      credit_ok <= '1;
      cmd_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        cmd_valid[b] <= issue && issue_bank == 2'(b);
        if (issue && issue_bank == 2'(b)) begin
          credits[b] <= credits_spent[b];
          credit_ok[b] <= credits_spent[b] != 4'd0;
        end else begin
          credits[b] <= credits_kept[b];
          credit_ok[b] <= credits_kept[b] != 4'd0;
        end
      end
    end
  end

  // A command needs a credit of its bank, so the gate runs from the credit
  // flags here instead of the issue decision. The banks read the command
  // only with its valid bit, so the loads without a command are never seen.
  logic command_clk;

  l2c_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (credit_ok != '0),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_op <= issue_op;
    cmd_set <= issue_set;
    cmd_ptr <= issue_ptr;
    cmd_enc <= issue_enc;
    cmd_dirty <= issue_dirty;
    cmd_half <= issue_half;
    cmd_id <= issue_id;
    cmd_line <= issue_line;
    cmd_slot <= issue_slot;
    cmd_raw <= issue_raw;
  end

endmodule
