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

  // reset copies, one for each unit that takes the internal reset
  localparam int RESET_REQ_IN     = 0;
  localparam int RESET_CFG        = 1;
  localparam int RESET_MSHR       = 2;
  localparam int RESET_TAG_PIPE   = 3;
  localparam int RESET_BANK_STEER = 4;
  localparam int RESET_RSP_MERGE  = 5;
  localparam int RESET_FILL_IN    = 6;
  localparam int RESET_WB_OUT     = 7;
  localparam int RESET_COPIES     = 8;

  // reset and tag storage clearing
  logic [RESET_COPIES-1:0] reset;
  logic [BANKS-1:0]        bank_rst_n;
  logic                    clearing;
  logic [6:0]              clear_index;
  logic                    init_ready;

  l2c_init #(
    .COPIES (RESET_COPIES)
  ) u_init (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset       (reset),
    .bank_rst_n  (bank_rst_n),
    .clearing    (clearing),
    .clear_index (clear_index),
    .ready       (init_ready)
  );

  logic [8:0]          ram_write;
  logic [6:0]          ram_write_index;
  logic [8:0][63:0]    ram_write_data;
  logic [6:0]          ram_read_index;
  logic [8:0][63:0]    ram_read_data;

  // tag and state macros: way w in macros 2w and 2w+1, free map and LRU in the ninth

  l2c_tag_ram u_tag_ram0 (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_index   (ram_read_index),
    .read_data    (ram_read_data[0]),
    .write_enable (ram_write[0]),
    .write_index  (ram_write_index),
    .write_data   (ram_write_data[0]),
    .write_mask   ('1)
  );

  l2c_tag_ram u_tag_ram1 (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_index   (ram_read_index),
    .read_data    (ram_read_data[1]),
    .write_enable (ram_write[1]),
    .write_index  (ram_write_index),
    .write_data   (ram_write_data[1]),
    .write_mask   ('1)
  );

  l2c_tag_ram u_tag_ram2 (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_index   (ram_read_index),
    .read_data    (ram_read_data[2]),
    .write_enable (ram_write[2]),
    .write_index  (ram_write_index),
    .write_data   (ram_write_data[2]),
    .write_mask   ('1)
  );

  l2c_tag_ram u_tag_ram3 (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_index   (ram_read_index),
    .read_data    (ram_read_data[3]),
    .write_enable (ram_write[3]),
    .write_index  (ram_write_index),
    .write_data   (ram_write_data[3]),
    .write_mask   ('1)
  );

  l2c_tag_ram u_tag_ram4 (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_index   (ram_read_index),
    .read_data    (ram_read_data[4]),
    .write_enable (ram_write[4]),
    .write_index  (ram_write_index),
    .write_data   (ram_write_data[4]),
    .write_mask   ('1)
  );

  l2c_tag_ram u_tag_ram5 (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_index   (ram_read_index),
    .read_data    (ram_read_data[5]),
    .write_enable (ram_write[5]),
    .write_index  (ram_write_index),
    .write_data   (ram_write_data[5]),
    .write_mask   ('1)
  );

  l2c_tag_ram u_tag_ram6 (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_index   (ram_read_index),
    .read_data    (ram_read_data[6]),
    .write_enable (ram_write[6]),
    .write_index  (ram_write_index),
    .write_data   (ram_write_data[6]),
    .write_mask   ('1)
  );

  l2c_tag_ram u_tag_ram7 (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_index   (ram_read_index),
    .read_data    (ram_read_data[7]),
    .write_enable (ram_write[7]),
    .write_index  (ram_write_index),
    .write_data   (ram_write_data[7]),
    .write_mask   ('1)
  );

  l2c_tag_ram u_state_ram (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_index   (ram_read_index),
    .read_data    (ram_read_data[8]),
    .write_enable (ram_write[8]),
    .write_index  (ram_write_index),
    .write_data   (ram_write_data[8]),
    .write_mask   ('1)
  );

  // request input
  logic                 new_valid;
  logic                 new_write;
  logic [39:6]          new_addr;
  logic [ID_W-1:0]      new_id;
  logic [SLOT_W-1:0]    new_slot;
  logic [3:0]           new_dirty;
  logic [4:0]           table_free;
  logic [BANKS-1:0]     wdata_valid;
  logic [SLOT_W-1:0]    wdata_slot;
  logic                 wdata_half;
  logic [BEAT_W-1:0]    wdata_data;
  logic [MASK_W-1:0]    wdata_mask;
  logic [BANKS-1:0]     slot_release;
  logic [BANKS-1:0][SLOT_W-1:0] slot_release_slot;
  logic [BANKS-1:0]     slot_release_fill;
  logic [BANKS-1:0]     slot_store_release;
  logic [BANKS-1:0][SLOT_W-1:0] slot_store_release_slot;
  logic [BANKS-1:0][SLOTS-1:0]  slot_context_busy;
  logic                 write_sent;
  logic [BANKS-1:0]     offer_valid;
  logic [BANKS-1:0][SLOT_W-1:0] offer_slot;
  logic                 offer_take;
  logic [1:0]           offer_take_bank;
  logic                 cfg_write;
  logic [8:0]           cfg_offset;
  logic [63:0]          cfg_write_data;
  logic [63:0]          cfg_read_data;
  logic                 cfg_push;
  logic [ID_W-1:0]      cfg_id;
  logic [63:0]          cfg_data;
  logic [2:0]           cfg_free;

  l2c_req_in u_req_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset             (reset[RESET_REQ_IN]),
    .init_ready        (init_ready),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_op            (req_op),
    .req_addr          (req_addr),
    .req_mask          (req_mask),
    .req_data          (req_data),
    .req_id            (req_id),
    .new_valid         (new_valid),
    .new_write         (new_write),
    .new_addr          (new_addr),
    .new_id            (new_id),
    .new_slot          (new_slot),
    .new_dirty         (new_dirty),
    .table_free        (table_free),
    .wdata_valid       (wdata_valid),
    .wdata_slot        (wdata_slot),
    .wdata_half        (wdata_half),
    .wdata_data        (wdata_data),
    .wdata_mask        (wdata_mask),
    .offer_valid       (offer_valid),
    .offer_slot        (offer_slot),
    .offer_take        (offer_take),
    .offer_take_bank   (offer_take_bank),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .slot_release_fill (slot_release_fill),
    .slot_store_release (slot_store_release),
    .slot_store_release_slot (slot_store_release_slot),
    .slot_context_busy (slot_context_busy),
    .write_sent        (write_sent),
    .cfg_write         (cfg_write),
    .cfg_offset        (cfg_offset),
    .cfg_write_data    (cfg_write_data),
    .cfg_read_data     (cfg_read_data),
    .cfg_push          (cfg_push),
    .cfg_id            (cfg_id),
    .cfg_data          (cfg_data),
    .cfg_free          (cfg_free)
  );

  // configuration registers
  logic [39:7] raw_line;
  logic        raw;

  l2c_cfg u_cfg (
    .clk          (clk),
    .reset        (reset[RESET_CFG]),
    .scan_en      (scan_en),
    .write        (cfg_write),
    .write_offset (cfg_offset),
    .write_data   (cfg_write_data),
    .read_offset  (cfg_offset),
    .read_data    (cfg_read_data),
    .line         (raw_line),
    .raw          (raw)
  );

  // miss entries
  logic                       mshr_alloc;
  logic [39:7]                mshr_alloc_line;
  logic [1:0]                 mshr_alloc_way;
  logic [2:0]                 mshr_alloc_index;
  logic                       mshr_any_free;
  logic                       mshr_release;
  logic [2:0]                 mshr_release_index;
  logic [MSHRS-1:0]           mshr_busy;
  logic [39:7]                mshr_line [MSHRS];
  logic [1:0]                 mshr_way [MSHRS];

  l2c_mshr u_mshr (
    .clk           (clk),
    .rst_n         (!reset[RESET_MSHR]),
    .scan_en       (scan_en),
    .alloc         (mshr_alloc),
    .alloc_line    (mshr_alloc_line),
    .alloc_way     (mshr_alloc_way),
    .alloc_index   (mshr_alloc_index),
    .any_free      (mshr_any_free),
    .release_entry (mshr_release),
    .release_index (mshr_release_index),
    .busy          (mshr_busy),
    .line          (mshr_line),
    .way           (mshr_way)
  );

  // tag pipeline
  logic [BANKS-1:0]              msg_valid;
  logic [BANKS-1:0][1:0]         msg_kind;
  logic [BANKS-1:0][SLOT_W-1:0]  msg_slot;
  logic [BANKS-1:0][3:0]         msg_enc;
  logic [BANKS-1:0]              credit_ok;
  logic                          issue;
  logic [1:0]                    issue_bank;
  logic [2:0]                    issue_op;
  logic [4:0]                    issue_set;
  logic [4:0]                    issue_ptr;
  logic [3:0]                    issue_enc;
  logic [3:0]                    issue_dirty;
  logic                          issue_half;
  logic [ID_W-1:0]               issue_id;
  logic [39:7]                   issue_line;
  logic [SLOT_W-1:0]             issue_slot;
  logic                          issue_raw;
  logic [2:0]                    wbq_space;
  logic                          wbq_push;
  logic                          wbq_evict;
  logic [39:7]                   wbq_line;
  logic [1:0]                    wbq_bank;
  logic [2:0]                    wbq_beats;
  logic [2:0]                    wbq_mshr;
  logic [SLOT_W-1:0]             wbq_slot;
  logic                          wbq_raw;
  logic                          wbq_merge;
  logic                          write_push;
  logic [ID_W-1:0]               write_id;

  l2c_tag_pipe u_tag_pipe (
    .clk                (clk),
    .reset              (reset[RESET_TAG_PIPE]),
    .scan_en            (scan_en),
    .clearing           (clearing),
    .clear_index        (clear_index),
    .new_valid          (new_valid),
    .new_write          (new_write),
    .new_addr           (new_addr),
    .new_id             (new_id),
    .new_slot           (new_slot),
    .new_dirty          (new_dirty),
    .table_free         (table_free),
    .offer_valid        (offer_valid),
    .offer_slot         (offer_slot),
    .offer_take         (offer_take),
    .offer_take_bank    (offer_take_bank),
    .slot_release       (slot_release),
    .slot_release_slot  (slot_release_slot),
    .slot_release_fill  (slot_release_fill),
    .slot_store_release (slot_store_release),
    .slot_store_release_slot (slot_store_release_slot),
    .slot_context_busy  (slot_context_busy),
    .msg_valid          (msg_valid),
    .msg_kind           (msg_kind),
    .msg_slot           (msg_slot),
    .msg_enc            (msg_enc),
    .raw_line           (raw_line),
    .raw                (raw),
    .ram_read_index     (ram_read_index),
    .ram_read_data      (ram_read_data),
    .ram_write          (ram_write),
    .ram_write_index    (ram_write_index),
    .ram_write_data     (ram_write_data),
    .mshr_alloc         (mshr_alloc),
    .mshr_alloc_line    (mshr_alloc_line),
    .mshr_alloc_way     (mshr_alloc_way),
    .mshr_alloc_index   (mshr_alloc_index),
    .mshr_any_free      (mshr_any_free),
    .mshr_release       (mshr_release),
    .mshr_release_index (mshr_release_index),
    .mshr_busy          (mshr_busy),
    .mshr_line          (mshr_line),
    .mshr_way           (mshr_way),
    .credit_ok          (credit_ok),
    .cmd_issue          (issue),
    .cmd_bank           (issue_bank),
    .cmd_op             (issue_op),
    .cmd_set            (issue_set),
    .cmd_ptr            (issue_ptr),
    .cmd_enc            (issue_enc),
    .cmd_dirty          (issue_dirty),
    .cmd_half           (issue_half),
    .cmd_id             (issue_id),
    .cmd_line           (issue_line),
    .cmd_slot           (issue_slot),
    .cmd_raw            (issue_raw),
    .wbq_space          (wbq_space),
    .wbq_push           (wbq_push),
    .wbq_evict          (wbq_evict),
    .wbq_line           (wbq_line),
    .wbq_bank           (wbq_bank),
    .wbq_beats          (wbq_beats),
    .wbq_mshr           (wbq_mshr),
    .wbq_slot           (wbq_slot),
    .wbq_raw            (wbq_raw),
    .wbq_merge          (wbq_merge),
    .write_push         (write_push),
    .write_id           (write_id)
  );

  // bank commands
  logic [BANKS-1:0]     cmd_valid;
  logic [2:0]           cmd_op;
  logic [4:0]           cmd_set;
  logic [4:0]           cmd_ptr;
  logic [3:0]           cmd_enc;
  logic [3:0]           cmd_dirty;
  logic                 cmd_half;
  logic [ID_W-1:0]      cmd_id;
  logic [39:7]          cmd_line;
  logic [SLOT_W-1:0]    cmd_slot;
  logic                 cmd_raw;
  logic [BANKS-1:0]     cmd_credit;

  l2c_bank_steer u_bank_steer (
    .clk         (clk),
    .reset       (reset[RESET_BANK_STEER]),
    .scan_en     (scan_en),
    .issue       (issue),
    .issue_bank  (issue_bank),
    .issue_op    (issue_op),
    .issue_set   (issue_set),
    .issue_ptr   (issue_ptr),
    .issue_enc   (issue_enc),
    .issue_dirty (issue_dirty),
    .issue_half  (issue_half),
    .issue_id    (issue_id),
    .issue_line  (issue_line),
    .issue_slot  (issue_slot),
    .issue_raw   (issue_raw),
    .credit_ok   (credit_ok),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_set     (cmd_set),
    .cmd_ptr     (cmd_ptr),
    .cmd_enc     (cmd_enc),
    .cmd_dirty   (cmd_dirty),
    .cmd_half    (cmd_half),
    .cmd_id      (cmd_id),
    .cmd_line    (cmd_line),
    .cmd_slot    (cmd_slot),
    .cmd_raw     (cmd_raw),
    .cmd_credit  (cmd_credit)
  );

  // responses
  logic [BANKS-1:0]               read_sent;
  logic [BANKS-1:0]               ret_valid;
  logic [BANKS-1:0]               ret_ready;
  logic [BANKS-1:0][BEAT_W-1:0]   ret_data;
  logic [BANKS-1:0][ID_W-1:0]     ret_id;

  // a store-and-read returns a beat as a read does
  assign read_sent = cmd_op == CMD_READ || cmd_op == CMD_STORE_READ ? cmd_valid : '0;

  l2c_rsp_merge u_rsp_merge (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset             (reset[RESET_RSP_MERGE]),
    .scan_en           (scan_en),
    .read_sent         (read_sent),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_data          (ret_data),
    .ret_id            (ret_id),
    .cfg_push          (cfg_push),
    .cfg_id            (cfg_id),
    .cfg_data          (cfg_data),
    .cfg_free          (cfg_free),
    .write_push        (write_push),
    .write_id          (write_id),
    .write_sent        (write_sent),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_data          (rsp_data),
    .rsp_id            (rsp_id)
  );

  // fills, matched against the line reads sent
  logic                           mem_read_sent;
  logic [2:0]                     mem_read_mshr;
  logic [39:7]                    mem_read_line;
  logic [SLOT_W-1:0]              mem_read_slot;
  logic                           mem_read_raw;
  logic                           mem_read_merge;
  logic [BANKS-1:0]               bank_fill_valid;
  logic [BANKS-1:0][SLOT_W-1:0]   bank_fill_slot;
  logic [BANKS-1:0]               bank_fill_half;
  logic [BEAT_W-1:0]              bank_fill_data;
  logic [BANKS-1:0]               bank_fill_raw;
  logic [BANKS-1:0]               bank_fill_merge;
  logic [BANKS-1:0]               bank_fill_free;
  logic [BANKS-1:0][SLOT_W-1:0]   bank_fill_free_slot;

  l2c_fill_in u_fill_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset[RESET_FILL_IN]),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .read_sent       (mem_read_sent),
    .read_mshr       (mem_read_mshr),
    .read_line       (mem_read_line),
    .read_slot       (mem_read_slot),
    .read_raw        (mem_read_raw),
    .read_merge      (mem_read_merge),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_slot  (bank_fill_slot),
    .bank_fill_half  (bank_fill_half),
    .bank_fill_data  (bank_fill_data),
    .bank_fill_raw   (bank_fill_raw),
    .bank_fill_merge (bank_fill_merge)
  );

  // memory requests and writebacks
  logic [BANKS-1:0]               bank_wb_valid;
  logic [BANKS-1:0]               bank_wb_ready;
  logic [BANKS-1:0][39:6]         bank_wb_addr;
  logic [BANKS-1:0][1:0]          bank_wb_sector;
  logic [BANKS-1:0][BEAT_W-1:0]   bank_wb_data;

  l2c_wb_out u_wb_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (reset[RESET_WB_OUT]),
    .scan_en        (scan_en),
    .push           (wbq_push),
    .push_evict     (wbq_evict),
    .push_line      (wbq_line),
    .push_bank      (wbq_bank),
    .push_beats     (wbq_beats),
    .push_mshr      (wbq_mshr),
    .push_slot      (wbq_slot),
    .push_raw       (wbq_raw),
    .push_merge     (wbq_merge),
    .room           (wbq_space),
    .slot_store_release (slot_store_release),
    .slot_store_release_slot (slot_store_release_slot),
    .bank_fill_free (bank_fill_free),
    .bank_fill_free_slot (bank_fill_free_slot),
    .bank_wb_valid  (bank_wb_valid),
    .bank_wb_ready  (bank_wb_ready),
    .bank_wb_addr   (bank_wb_addr),
    .bank_wb_sector (bank_wb_sector),
    .bank_wb_data   (bank_wb_data),
    .wb_valid       (wb_valid),
    .wb_op          (wb_op),
    .wb_addr        (wb_addr),
    .wb_sector      (wb_sector),
    .wb_data        (wb_data),
    .wb_credit      (wb_credit),
    .read_sent      (mem_read_sent),
    .read_mshr      (mem_read_mshr),
    .read_line      (mem_read_line),
    .read_slot      (mem_read_slot),
    .read_raw       (mem_read_raw),
    .read_merge     (mem_read_merge)
  );

  // Banks. The size in a message follows from its encoding and is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][2:0] msg_size;
  /* verilator lint_on UNUSEDSIGNAL */

  l2c_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_op      (cmd_op),
    .cmd_set     (cmd_set),
    .cmd_ptr     (cmd_ptr),
    .cmd_enc     (cmd_enc),
    .cmd_dirty   (cmd_dirty),
    .cmd_half    (cmd_half),
    .cmd_id      (cmd_id),
    .cmd_line    (cmd_line),
    .cmd_slot    (cmd_slot),
    .cmd_raw     (cmd_raw),
    .cmd_credit  (cmd_credit[0]),
    .wdata_valid (wdata_valid[0]),
    .wdata_slot  (wdata_slot),
    .wdata_half  (wdata_half),
    .wdata_data  (wdata_data),
    .wdata_mask  (wdata_mask),
    .ret_valid   (ret_valid[0]),
    .ret_ready   (ret_ready[0]),
    .ret_data    (ret_data[0]),
    .ret_id      (ret_id[0]),
    .msg_valid   (msg_valid[0]),
    .msg_kind    (msg_kind[0]),
    .msg_slot    (msg_slot[0]),
    .msg_enc     (msg_enc[0]),
    .msg_size    (msg_size[0]),
    .fill_valid  (bank_fill_valid[0]),
    .fill_slot   (bank_fill_slot[0]),
    .fill_half   (bank_fill_half[0]),
    .fill_data   (bank_fill_data),
    .fill_raw    (bank_fill_raw[0]),
    .fill_merge  (bank_fill_merge[0]),
    .fill_free   (bank_fill_free[0]),
    .fill_free_slot (bank_fill_free_slot[0]),
    .wb_valid    (bank_wb_valid[0]),
    .wb_ready    (bank_wb_ready[0]),
    .wb_addr     (bank_wb_addr[0]),
    .wb_sector   (bank_wb_sector[0]),
    .wb_data     (bank_wb_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  l2c_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_op      (cmd_op),
    .cmd_set     (cmd_set),
    .cmd_ptr     (cmd_ptr),
    .cmd_enc     (cmd_enc),
    .cmd_dirty   (cmd_dirty),
    .cmd_half    (cmd_half),
    .cmd_id      (cmd_id),
    .cmd_line    (cmd_line),
    .cmd_slot    (cmd_slot),
    .cmd_raw     (cmd_raw),
    .cmd_credit  (cmd_credit[1]),
    .wdata_valid (wdata_valid[1]),
    .wdata_slot  (wdata_slot),
    .wdata_half  (wdata_half),
    .wdata_data  (wdata_data),
    .wdata_mask  (wdata_mask),
    .ret_valid   (ret_valid[1]),
    .ret_ready   (ret_ready[1]),
    .ret_data    (ret_data[1]),
    .ret_id      (ret_id[1]),
    .msg_valid   (msg_valid[1]),
    .msg_kind    (msg_kind[1]),
    .msg_slot    (msg_slot[1]),
    .msg_enc     (msg_enc[1]),
    .msg_size    (msg_size[1]),
    .fill_valid  (bank_fill_valid[1]),
    .fill_slot   (bank_fill_slot[1]),
    .fill_half   (bank_fill_half[1]),
    .fill_data   (bank_fill_data),
    .fill_raw    (bank_fill_raw[1]),
    .fill_merge  (bank_fill_merge[1]),
    .fill_free   (bank_fill_free[1]),
    .fill_free_slot (bank_fill_free_slot[1]),
    .wb_valid    (bank_wb_valid[1]),
    .wb_ready    (bank_wb_ready[1]),
    .wb_addr     (bank_wb_addr[1]),
    .wb_sector   (bank_wb_sector[1]),
    .wb_data     (bank_wb_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  l2c_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n[2]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_op      (cmd_op),
    .cmd_set     (cmd_set),
    .cmd_ptr     (cmd_ptr),
    .cmd_enc     (cmd_enc),
    .cmd_dirty   (cmd_dirty),
    .cmd_half    (cmd_half),
    .cmd_id      (cmd_id),
    .cmd_line    (cmd_line),
    .cmd_slot    (cmd_slot),
    .cmd_raw     (cmd_raw),
    .cmd_credit  (cmd_credit[2]),
    .wdata_valid (wdata_valid[2]),
    .wdata_slot  (wdata_slot),
    .wdata_half  (wdata_half),
    .wdata_data  (wdata_data),
    .wdata_mask  (wdata_mask),
    .ret_valid   (ret_valid[2]),
    .ret_ready   (ret_ready[2]),
    .ret_data    (ret_data[2]),
    .ret_id      (ret_id[2]),
    .msg_valid   (msg_valid[2]),
    .msg_kind    (msg_kind[2]),
    .msg_slot    (msg_slot[2]),
    .msg_enc     (msg_enc[2]),
    .msg_size    (msg_size[2]),
    .fill_valid  (bank_fill_valid[2]),
    .fill_slot   (bank_fill_slot[2]),
    .fill_half   (bank_fill_half[2]),
    .fill_data   (bank_fill_data),
    .fill_raw    (bank_fill_raw[2]),
    .fill_merge  (bank_fill_merge[2]),
    .fill_free   (bank_fill_free[2]),
    .fill_free_slot (bank_fill_free_slot[2]),
    .wb_valid    (bank_wb_valid[2]),
    .wb_ready    (bank_wb_ready[2]),
    .wb_addr     (bank_wb_addr[2]),
    .wb_sector   (bank_wb_sector[2]),
    .wb_data     (bank_wb_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  l2c_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n[3]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_op      (cmd_op),
    .cmd_set     (cmd_set),
    .cmd_ptr     (cmd_ptr),
    .cmd_enc     (cmd_enc),
    .cmd_dirty   (cmd_dirty),
    .cmd_half    (cmd_half),
    .cmd_id      (cmd_id),
    .cmd_line    (cmd_line),
    .cmd_slot    (cmd_slot),
    .cmd_raw     (cmd_raw),
    .cmd_credit  (cmd_credit[3]),
    .wdata_valid (wdata_valid[3]),
    .wdata_slot  (wdata_slot),
    .wdata_half  (wdata_half),
    .wdata_data  (wdata_data),
    .wdata_mask  (wdata_mask),
    .ret_valid   (ret_valid[3]),
    .ret_ready   (ret_ready[3]),
    .ret_data    (ret_data[3]),
    .ret_id      (ret_id[3]),
    .msg_valid   (msg_valid[3]),
    .msg_kind    (msg_kind[3]),
    .msg_slot    (msg_slot[3]),
    .msg_enc     (msg_enc[3]),
    .msg_size    (msg_size[3]),
    .fill_valid  (bank_fill_valid[3]),
    .fill_slot   (bank_fill_slot[3]),
    .fill_half   (bank_fill_half[3]),
    .fill_data   (bank_fill_data),
    .fill_raw    (bank_fill_raw[3]),
    .fill_merge  (bank_fill_merge[3]),
    .fill_free   (bank_fill_free[3]),
    .fill_free_slot (bank_fill_free_slot[3]),
    .wb_valid    (bank_wb_valid[3]),
    .wb_ready    (bank_wb_ready[3]),
    .wb_addr     (bank_wb_addr[3]),
    .wb_sector   (bank_wb_sector[3]),
    .wb_data     (bank_wb_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // Top chains are stitched after placement
  assign scan_out[39:32] = '0;

endmodule
