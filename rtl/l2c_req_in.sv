// Request input stage: port register, write slots, write data, configuration packets
//
// An accepted request sits in the input register for exactly one cycle. A
// data request is handed to the tag pipeline, which either looks it up at
// once or parks it in its request table, and a write takes a slot of its bank
// and sends its beat to that slot in the same cycle. Configuration and
// reserved operations are carried out here and answered through the response
// merge. The ready register only rises when every resource that the next
// request could need is free even after the request now in the input
// register and one more accepted at the coming edge.
module l2c_req_in
  import l2c_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reset,
  input  logic                          init_ready,
  input  logic                          scan_en,

  // slice port
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [2:0]                    req_op,
  // bits 2 to 0 address nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]                   req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [MASK_W-1:0]             req_mask,
  input  logic [BEAT_W-1:0]             req_data,
  input  logic [ID_W-1:0]               req_id,

  // data requests to the tag pipeline
  output logic                          new_valid,
  output logic                          new_write,
  output logic [39:6]                   new_addr,
  output logic [ID_W-1:0]               new_id,
  output logic [1:0]                    new_slot,
  output logic [3:0]                    new_dirty,
  input  logic [4:0]                    table_free,

  // write data to the banks
  output logic [BANKS-1:0]              wdata_valid,
  output logic [SLOT_W-1:0]             wdata_slot,
  output logic                          wdata_half,
  output logic [BEAT_W-1:0]             wdata_data,
  output logic [MASK_W-1:0]             wdata_mask,

  // write slots handed back after retirement
  input  logic                          slot_release,
  input  logic [1:0]                    slot_release_bank,
  input  logic [1:0]                    slot_release_slot,

  // configuration registers
  output logic                          cfg_write,
  output logic [8:0]                    cfg_offset,
  output logic [63:0]                   cfg_write_data,
  input  logic [63:0]                   cfg_read_data,

  // configuration and reserved responses
  output logic                          cfg_push,
  output logic [ID_W-1:0]               cfg_id,
  output logic [63:0]                   cfg_data,
  input  logic [2:0]                    cfg_free
);

  logic ready_q;
  logic accept;

  assign req_ready = ready_q && rst_n;
  assign accept = req_valid && req_ready;

  // input register
  logic              in_valid;
  logic [2:0]        in_op;
  logic [39:3]       in_addr;
  logic [ID_W-1:0]   in_id;

  always_ff @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  logic data_clk;

  l2c_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_op <= req_op;
    in_addr <= req_addr[39:3];
    in_id <= req_id;
    wdata_data <= req_data;
    wdata_mask <= req_mask;
  end

  // operation classes
  logic       in_data_op;
  logic       in_write;
  logic [1:0] in_bank;
  logic       in_cfg;

  always_comb begin
    in_data_op = in_valid && (in_op == OP_READ || in_op == OP_WRITE);
    in_write = in_valid && in_op == OP_WRITE;
    in_cfg = in_valid && !in_data_op;
    in_bank = in_addr[10:9];
  end

  // write slots of every bank
  logic [BANKS*WRITE_SLOTS-1:0]      slot_busy;
  logic [BANKS*WRITE_SLOTS-1:0]      slot_busy_next;
  logic [BANKS-1:0][1:0]             slot_next;
  logic [BANKS-1:0][1:0]             slot_after;
  logic [BANKS-1:0][2:0]             slot_free;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_next[b] = 2'd0;
      slot_free[b] = 3'd0;
      for (int s = WRITE_SLOTS - 1; s >= 0; s--) begin
        if (!slot_busy[WRITE_SLOTS * b + s])
          slot_next[b] = 2'(s);
      end
      for (int s = 0; s < WRITE_SLOTS; s++)
        slot_free[b] = slot_free[b] + 3'(!slot_busy[WRITE_SLOTS * b + s]);
    end
  end

  always_comb begin
    slot_busy_next = slot_busy;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < WRITE_SLOTS; s++) begin
        if (in_write && in_bank == 2'(b) && slot_next[b] == 2'(s))
          slot_busy_next[WRITE_SLOTS * b + s] = 1'b1;
        else if (slot_release && slot_release_bank == 2'(b) && slot_release_slot == 2'(s))
          slot_busy_next[WRITE_SLOTS * b + s] = 1'b0;
      end
    end
    if (reset)
      slot_busy_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      slot_after[b] = 2'd0;
      for (int s = WRITE_SLOTS - 1; s >= 0; s--) begin
        if (!slot_busy_next[WRITE_SLOTS * b + s])
          slot_after[b] = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_busy <= slot_busy_next;
  end

  // The slot of an accepted write is picked from the next busy state, so the
  // bank pins leave a register.
  always_ff @(posedge data_clk) begin
    wdata_slot <= SLOT_W'(slot_after[req_addr[10:9]]);
  end

  // to the tag pipeline
  always_comb begin
    new_valid = in_data_op;
    new_write = in_op == OP_WRITE;
    new_addr = in_addr[39:6];
    new_id = in_id;
    new_slot = wdata_slot[1:0];
    new_dirty = in_addr[6] ? {|wdata_mask[63:32], |wdata_mask[31:0], 2'b00}
                           : {2'b00, |wdata_mask[63:32], |wdata_mask[31:0]};
  end

  // write data
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      wdata_valid[b] = in_write && in_bank == 2'(b);
    wdata_half = in_addr[6];
  end

  // configuration and reserved operations
  always_comb begin
    cfg_write = in_valid && in_op == OP_CFG_WRITE;
    cfg_offset = in_addr[11:3];
    cfg_write_data = wdata_data[63:0];
    cfg_push = in_cfg;
    cfg_id = in_id;
    cfg_data = in_op == OP_CFG_READ ? cfg_read_data : 64'd0;
  end

  // ready for the edge after next
  logic       next_data_op;
  logic       next_write;
  logic       next_cfg;
  logic [1:0] next_bank;
  logic       room;

  always_comb begin
    next_data_op = accept && (req_op == OP_READ || req_op == OP_WRITE);
    next_write = accept && req_op == OP_WRITE;
    next_cfg = accept && !next_data_op;
    next_bank = req_addr[10:9];
    room = 5'(table_free) >= 5'd1 + 5'(in_data_op) + 5'(next_data_op)
        && cfg_free >= 3'd1 + 3'(in_cfg) + 3'(next_cfg);
    for (int b = 0; b < BANKS; b++) begin
      if (slot_free[b] < 3'd1 + 3'(in_write && in_bank == 2'(b)) + 3'(next_write && next_bank == 2'(b)))
        room = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reset)
      ready_q <= 1'b0;
    else
      ready_q <= room && init_ready;
  end

endmodule
