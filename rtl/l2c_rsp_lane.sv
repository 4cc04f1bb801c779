// One lane of response data bits with its own grant, skid flag and clock gates
module l2c_rsp_lane
  import l2c_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [BANKS:0]               grant_next,
  input  logic                         skid_next,
  input  logic                         hold,
  input  logic [BANKS-1:0][WIDTH-1:0]  ret_data,
  input  logic [WIDTH-1:0]             top_data,
  output logic [WIDTH-1:0]             rsp_data
);

  logic [BANKS:0]   grant;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] in_data;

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
