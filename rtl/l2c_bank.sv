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
  output logic                 fill_free,
  output logic [SLOT_W-1:0]    fill_free_slot,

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

  // A merge takes two array accesses, so only four lanes leave the array room
  // for one line every 16/LANES cycles beside the reads.
  if (LANES != 4) begin : lanes_check
    $error("l2c_bank: LANES is %0d, and the bank is built only with 4", LANES);
  end

  // reset
  logic rst;

  always_ff @(posedge clk)
    rst <= !rst_n;

  // The chains are stitched after placement, so the RTL ties scan_out low and
  // leaves scan_in open.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] unused_scan;
  assign unused_scan = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // control
  logic                  ram_access;
  logic                  ram_write;
  logic [4:0]            ram_set;
  logic [4:0]            ram_ptr;
  logic [2:0]            ram_size;
  logic                  array_load;
  logic                  line_load;
  logic [SEG_W/16-1:0]   rotate_write_state;
  logic [SEG_W/16-1:0]   rotate_read_busy;
  logic [SEG_W/16-1:0][1:0] rotate_write_amount;
  logic [SEG_W/16-1:0][1:0] rotate_read_amount;
  logic [SEG_W/16-1:0]   rotate_write_image;
  logic [SLOTS-1:0]      store_select_next;
  logic [3:0]            line_enc_next;
  logic [3:0]            decomp_chunk_next;
  logic                  decomp_operand_load;
  logic                  decomp_half;
  logic                  decomp_hold;
  logic                  merge_valid;
  logic [SLOT_W-1:0]     merge_slot;
  logic [3:0]            merge_chunk;
  logic                  merge_grant;
  logic                  merge_last;
  logic [SLOT_W-1:0]     merge_last_slot;
  logic                  merge_written;
  logic [3:0]            merge_written_chunk;
  logic                  fill_written;
  logic                  fill_written_half;
  logic                  fill_done;
  logic [SLOT_W-1:0]     fill_done_slot;
  logic                  fill_done_raw;
  logic [SLOTS-1:0]      swap;
  logic                  image_write;
  logic                  image_grant;
  logic [SLOT_W-1:0]     read_slot_next;
  logic [3:0]            read_chunk_next;
  logic                  chunk_valid;
  logic                  chunk_first;
  logic                  chunk_last;
  logic [SLOT_W-1:0]     chunk_slot;
  logic                  comp_hold;
  logic                  comp_done;
  logic [SLOT_W-1:0]     comp_done_slot;
  logic [3:0]            comp_done_enc;
  logic [3:0]            comp_message_enc;
  logic [SLOT_W-1:0]     image_slot;
  logic                  image_release;
  logic                  ret_push;
  logic [ID_W-1:0]       ret_push_id;
  logic                  ret_full;
  logic                  wb_push;
  logic [39:6]           wb_push_addr;
  logic [1:0]            wb_push_sector;
  logic                  wb_busy;

  l2c_bank_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_set        (cmd_set),
    .cmd_ptr        (cmd_ptr),
    .cmd_enc        (cmd_enc),
    .cmd_dirty      (cmd_dirty),
    .cmd_half       (cmd_half),
    .cmd_id         (cmd_id),
    .cmd_line       (cmd_line),
    .cmd_slot       (cmd_slot),
    .cmd_raw        (cmd_raw),
    .cmd_credit     (cmd_credit),
    .msg_valid      (msg_valid),
    .msg_kind       (msg_kind),
    .msg_slot       (msg_slot),
    .msg_enc        (msg_enc),
    .msg_size       (msg_size),
    .fill_free      (fill_free),
    .fill_free_slot (fill_free_slot),
    .ram_access     (ram_access),
    .ram_write      (ram_write),
    .ram_set        (ram_set),
    .ram_ptr        (ram_ptr),
    .ram_size       (ram_size),
    .array_load     (array_load),
    .line_load      (line_load),
    .rotate_write_state  (rotate_write_state),
    .rotate_read_busy    (rotate_read_busy),
    .rotate_write_amount (rotate_write_amount),
    .rotate_read_amount  (rotate_read_amount),
    .rotate_write_image  (rotate_write_image),
    .store_select_next (store_select_next),
    .line_enc_next     (line_enc_next),
    .decomp_chunk_next (decomp_chunk_next),
    .decomp_operand_load (decomp_operand_load),
    .decomp_half    (decomp_half),
    .decomp_hold    (decomp_hold),
    .merge_valid    (merge_valid),
    .merge_slot     (merge_slot),
    .merge_chunk    (merge_chunk),
    .merge_grant    (merge_grant),
    .merge_last     (merge_last),
    .merge_last_slot (merge_last_slot),
    .merge_written  (merge_written),
    .merge_written_chunk (merge_written_chunk),
    .fill_written   (fill_written),
    .fill_written_half (fill_written_half),
    .fill_done      (fill_done),
    .fill_done_slot (fill_done_slot),
    .fill_done_raw  (fill_done_raw),
    .swap           (swap),
    .image_write    (image_write),
    .image_grant    (image_grant),
    .read_slot_next  (read_slot_next),
    .read_chunk_next (read_chunk_next),
    .chunk_valid    (chunk_valid),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .chunk_slot     (chunk_slot),
    .comp_hold      (comp_hold),
    .comp_done      (comp_done),
    .comp_done_slot (comp_done_slot),
    .comp_done_enc  (comp_done_enc),
    .comp_message_enc (comp_message_enc),
    .image_slot     (image_slot),
    .image_release  (image_release),
    .ret_push       (ret_push),
    .ret_push_id    (ret_push_id),
    .ret_full       (ret_full),
    .wb_push        (wb_push),
    .wb_push_addr   (wb_push_addr),
    .wb_push_sector (wb_push_sector),
    .wb_busy        (wb_busy)
  );

  // segment columns and rotation
  logic [SEG_W-1:0]      write_column [4];
  logic [SEG_W-1:0]      read_column [4];
  logic [LINE_W-1:0]     line;
  logic [LINE_W-1:0]     store_data;
  logic [8*74-1:0]       image;

  // the controller tracks the image register's owner itself
  // verilator lint_off UNUSEDSIGNAL
  logic                  image_valid;
  // verilator lint_on UNUSEDSIGNAL

  // An in-place write of codes 2 to 8 comes from the image register, and
  // every other array write from its line buffer. The rotation's groups make
  // this select, each with its own copy of the write register's image bit.
  logic [LINE_W-1:0] image_line;

  assign image_line = {{(LINE_W-8*74){1'b0}}, image};

  l2c_seg_array u_array (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .access       (ram_access),
    .write        (ram_write),
    .set          (ram_set),
    .ptr          (ram_ptr),
    .size         (ram_size),
    .write_column (write_column),
    .load         (array_load),
    .read_column  (read_column)
  );

  l2c_seg_rotate u_rotate (
    .write_state  (rotate_write_state),
    .read_busy    (rotate_read_busy),
    .write_amount (rotate_write_amount),
    .read_amount  (rotate_read_amount),
    .read_column  (read_column),
    .line         (line),
    .write_image  (rotate_write_image),
    .image        (image_line),
    .store_data   (store_data),
    .write_column (write_column)
  );

  // decompressor and outputs
  logic [64*LANES-1:0]   decomp_held;

  l2c_decomp u_decomp (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .line           (line),
    .line_load      (line_load),
    .line_enc_next  (line_enc_next),
    .chunk_next     (decomp_chunk_next),
    .operand_load   (decomp_operand_load),
    .half           (decomp_half),
    .hold_load      (decomp_hold),
    .held           (decomp_held),
    .ret_push       (ret_push),
    .ret_push_id    (ret_push_id),
    .ret_full       (ret_full),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_data       (ret_data),
    .ret_id         (ret_id),
    .wb_push        (wb_push),
    .wb_push_addr   (wb_push_addr),
    .wb_push_sector (wb_push_sector),
    .wb_busy        (wb_busy),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_addr        (wb_addr),
    .wb_sector      (wb_sector),
    .wb_data        (wb_data)
  );

  // line buffers and compressor
  logic [64*LANES-1:0]   slot_chunk;

  l2c_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .wdata_valid     (wdata_valid),
    .wdata_slot      (wdata_slot),
    .wdata_half      (wdata_half),
    .wdata_data      (wdata_data),
    .wdata_mask      (wdata_mask),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_half       (fill_half),
    .fill_data       (fill_data),
    .fill_raw        (fill_raw),
    .fill_merge      (fill_merge),
    .fill_done       (fill_done),
    .fill_done_slot  (fill_done_slot),
    .fill_done_raw   (fill_done_raw),
    .merge_valid     (merge_valid),
    .merge_slot      (merge_slot),
    .merge_chunk     (merge_chunk),
    .merge_words     (decomp_held),
    .merge_grant     (merge_grant),
    .merge_last      (merge_last),
    .merge_last_slot (merge_last_slot),
    .merge_written   (merge_written),
    .merge_written_chunk (merge_written_chunk),
    .fill_written    (fill_written),
    .fill_written_half (fill_written_half),
    .image_write     (image_write),
    .image_slot      (image_slot),
    .image           (image),
    .image_grant     (image_grant),
    .read_slot_next  (read_slot_next),
    .read_chunk_next (read_chunk_next),
    .read_data       (slot_chunk),
    .store_select_next (store_select_next),
    .store_data      (store_data),
    .swap            (swap)
  );

  l2c_comp u_comp (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .chunk_valid   (chunk_valid),
    .chunk_first   (chunk_first),
    .chunk_last    (chunk_last),
    .chunk_slot    (chunk_slot),
    .chunk_data    (slot_chunk),
    .hold          (comp_hold),
    .done          (comp_done),
    .done_slot     (comp_done_slot),
    .done_enc      (comp_done_enc),
    .done_message_enc (comp_message_enc),
    .image_valid   (image_valid),
    .image_slot    (image_slot),
    .image         (image),
    .image_release (image_release)
  );

endmodule
