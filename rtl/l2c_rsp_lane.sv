// One lane of response data bits with its own grant, skid flag, clock gates and last arbiter stage
module l2c_rsp_lane
  import l2c_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reset,
  input  logic                         scan_en,

  // arbiter terms, all but ret_valid, rsp_ready and rsp_valid settled early
  input  logic [BANKS-1:0]             ret_valid,
  input  logic                         rsp_ready,
  input  logic                         rsp_valid,
  input  logic [BANKS:0]               free,
  input  logic [BANKS:0][BANKS-1:0]    blocked_by,
  input  logic                         top_waiting,
  input  logic                         skid_early,
  input  logic [BANKS:0]               owed_pick_kept,
  input  logic [BANKS:0]               owed_pick_taken,
  output logic [BANKS:0]               grant_next,
  output logic                         skid_next,

  input  logic [BANKS-1:0][WIDTH-1:0]  ret_data,
  input  logic [WIDTH-1:0]             top_data,
  output logic [WIDTH-1:0]             rsp_data
);

  logic [BANKS:0]   grant;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] in_data;

  // last arbiter stage
  logic [BANKS:0] waiting_pick;
  logic           any_waiting;
  logic           bank_taken;
  logic [BANKS:0] owed_pick;

  always_comb begin
    for (int i = 0; i < BANKS; i++)
      waiting_pick[i] = ret_valid[i] && free[i] && (ret_valid & blocked_by[i]) == '0;
    waiting_pick[BANKS] = free[BANKS] && (ret_valid & blocked_by[BANKS]) == '0;
    any_waiting = top_waiting || (ret_valid & ~grant[BANKS-1:0]) != '0;
    bank_taken = (ret_valid & grant[BANKS-1:0]) != '0;
    owed_pick = bank_taken ? owed_pick_taken : owed_pick_kept;
    skid_next = !rsp_ready && (skid_early || rsp_valid && bank_taken);
    grant_next = skid_next ? '0 : waiting_pick | (any_waiting ? '0 : owed_pick);
  end

  always_ff @(posedge clk) begin
    if (reset)
      grant <= '0;
    else
      grant <= grant_next;
    if (!rst_n || reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_next;
  end

  always_comb begin
    in_data = grant[BANKS] ? top_data : '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b])
        in_data = in_data | ret_data[b];
    end
  end

  // The lane works out its own hold from rsp_ready, which comes late from the
  // port, so the port fans out to 17 gates and each of them to one lane's
  // data enables.
  logic hold;

  assign hold = rsp_valid && !rsp_ready;

  // same enables as the identifier registers, from this lane's own copies
  logic main_clk;
  logic skid_clk;

  l2c_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (reset || skid_valid || grant != '0),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  l2c_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (grant != '0),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (!hold)
      rsp_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
