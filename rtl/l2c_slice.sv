// Compressed L2 cache slice: tags and miss handling above four data banks
module l2c_slice
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // crossbar request
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [2:0]           req_op,
  input  logic [39:0]          req_addr,
  input  logic [MASK_W-1:0]    req_mask,
  input  logic [BEAT_W-1:0]    req_data,
  input  logic [ID_W-1:0]      req_id,

  // crossbar response
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [BEAT_W-1:0]    rsp_data,
  output logic [ID_W-1:0]      rsp_id,

  // memory fabric fill
  input  logic                 fill_valid,
  input  logic [39:6]          fill_addr,
  input  logic [BEAT_W-1:0]    fill_data,
  output logic                 fill_credit,

  // memory fabric read and writeback
  output logic                 wb_valid,
  output logic                 wb_op,
  output logic [39:6]          wb_addr,
  output logic [1:0]           wb_sector,
  output logic [BEAT_W-1:0]    wb_data,
  input  logic                 wb_credit,

  // scan
  input  logic                 scan_en,
  input  logic [39:0]          scan_in,
  output logic [39:0]          scan_out
);

endmodule
