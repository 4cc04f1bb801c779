// Mainsheet-L2C shared constants and encodings
package l2c_pkg;

  // datapath width of the compressor and decompressor, in 8-byte lanes
  localparam int LANES = 4;

  // address fields
  localparam int ADDR_W = 40;
  localparam int ID_W = 12;
  localparam int TAG_W = 24;
  localparam int BEAT_W = 512;
  localparam int MASK_W = 64;
  localparam int LINE_W = 1024;
  localparam int SEG_W = 256;

  // geometry
  localparam int BANKS = 4;
  localparam int SETS = 128;
  localparam int SETS_PER_BANK = 32;
  localparam int WAYS = 4;
  localparam int LINES_PER_WAY = 4;
  localparam int SEGS = 32;
  localparam int MSHRS = 8;

  localparam int SLOTS = 7;          // line buffers of a bank
  localparam int SLOT_W = 3;
  localparam int WRITE_SLOTS = 6;    // slots 0 to 5 take writes and read misses
  localparam int READ_SLOT = 6;      // slot 6 takes read misses only

  // bank command queue depth, returned to the top as credits
  localparam int CMD_DEPTH = 8;

  // credits of the slice ports
  localparam int FILL_CREDITS = 4;
  localparam int WB_CREDITS = 4;

  // request opcodes (req_op)
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_CFG_READ = 3'd2;
  localparam logic [2:0] OP_CFG_WRITE = 3'd3;

  // memory opcodes (wb_op)
  localparam logic WB_READ = 1'b0;
  localparam logic WB_WRITE = 1'b1;

  // bank commands (cmd_op)
  localparam logic [2:0] CMD_READ = 3'd0;
  localparam logic [2:0] CMD_WRITE = 3'd1;
  localparam logic [2:0] CMD_STORE = 3'd2;
  localparam logic [2:0] CMD_EVICT = 3'd3;
  localparam logic [2:0] CMD_STORE_READ = 3'd4;

  // bank messages (msg_kind)
  localparam logic [1:0] MSG_FILL_SIZE = 2'd0;
  localparam logic [1:0] MSG_WRITE_DONE = 2'd1;
  localparam logic [1:0] MSG_WRITE_GROW = 2'd2;
  localparam logic [1:0] MSG_STORE_DONE = 2'd3;

  // line encodings
  localparam logic [3:0] ENC_RAW = 4'd0;
  localparam logic [3:0] ENC_ZERO = 4'd1;
  localparam logic [3:0] ENC_REP8 = 4'd2;
  localparam logic [3:0] ENC_B8D1 = 4'd3;
  localparam logic [3:0] ENC_B8D2 = 4'd4;
  localparam logic [3:0] ENC_B8D4 = 4'd5;
  localparam logic [3:0] ENC_B4D1 = 4'd6;
  localparam logic [3:0] ENC_B4D2 = 4'd7;
  localparam logic [3:0] ENC_B2D1 = 4'd8;

  // segments held by a line of each encoding; codes 9 to 15 are never written
  function automatic logic [2:0] enc_segments(input logic [3:0] enc);
    case (enc)
      ENC_ZERO: enc_segments = 3'd0;
      ENC_REP8: enc_segments = 3'd1;
      ENC_B8D1: enc_segments = 3'd1;
      ENC_B8D2: enc_segments = 3'd2;
      ENC_B4D1: enc_segments = 3'd2;
      ENC_B8D4: enc_segments = 3'd3;
      ENC_B4D2: enc_segments = 3'd3;
      ENC_B2D1: enc_segments = 3'd3;
      default: enc_segments = 3'd4;
    endcase
  endfunction

endpackage
