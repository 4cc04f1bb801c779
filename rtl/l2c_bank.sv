// Data bank partition: 32 sets of 32 segments, compressor and decompressor
module l2c_bank
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // command, from the tag pipeline
  input  logic                 cmd_valid,
  input  logic [2:0]           cmd_op,
  input  logic [4:0]           cmd_set,
  input  logic [4:0]           cmd_ptr,
  input  logic [3:0]           cmd_enc,
  input  logic [3:0]           cmd_dirty,
  input  logic                 cmd_half,
  input  logic [ID_W-1:0]      cmd_id,
  input  logic [39:7]          cmd_line,
  input  logic [SLOT_W-1:0]    cmd_slot,
  input  logic                 cmd_raw,
  output logic                 cmd_credit,

  // write data, from the request input stage
  input  logic                 wdata_valid,
  input  logic [SLOT_W-1:0]    wdata_slot,
  input  logic                 wdata_half,
  input  logic [BEAT_W-1:0]    wdata_data,
  input  logic [MASK_W-1:0]    wdata_mask,

  // read return
  output logic                 ret_valid,
  input  logic                 ret_ready,
  output logic [BEAT_W-1:0]    ret_data,
  output logic [ID_W-1:0]      ret_id,

  // messages to the top
  output logic                 msg_valid,
  output logic [1:0]           msg_kind,
  output logic [SLOT_W-1:0]    msg_slot,
  output logic [3:0]           msg_enc,
  output logic [2:0]           msg_size,

  // fill beats
  input  logic                 fill_valid,
  input  logic [SLOT_W-1:0]    fill_slot,
  input  logic                 fill_half,
  input  logic [BEAT_W-1:0]    fill_data,
  input  logic                 fill_raw,
  input  logic                 fill_merge,

  // writeback beats of evictions
  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic [39:6]          wb_addr,
  output logic [1:0]           wb_sector,
  output logic [BEAT_W-1:0]    wb_data,

  // scan
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

endmodule
