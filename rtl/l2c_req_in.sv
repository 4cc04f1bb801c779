// Request input stage: port register, write slots, write data, configuration packets
//
// An accepted request sits in the input register for exactly one cycle. A
// data request is handed to the tag pipeline, which either looks it up at
// once or parks it in its request table, and a write takes a slot of its bank
// and sends its beat to that slot in the same cycle. We keep the busy bits of
// every line buffer and offer each bank's next slot for a read miss to the
// tag pipeline, which takes it at E2. Configuration and reserved operations
// are carried out here and answered through the response merge. The ready
// register only rises when every resource that the next request could need
// is free even after the request now in the input register and one more
// accepted at the coming edge.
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
  output logic [SLOT_W-1:0]             new_slot,
  output logic [3:0]                    new_dirty,
  input  logic [4:0]                    table_free,

  // write data to the banks
  output logic [BANKS-1:0]              wdata_valid,
  output logic [SLOT_W-1:0]             wdata_slot,
  output logic                          wdata_half,
  output logic [BEAT_W-1:0]             wdata_data,
  output logic [MASK_W-1:0]             wdata_mask,

  // line buffers offered to read misses, and the take at E2
  output logic [BANKS-1:0]              offer_valid,
  output logic [BANKS-1:0][SLOT_W-1:0]  offer_slot,
  input  logic                          offer_take,
  input  logic [1:0]                    offer_take_bank,

  // slots handed back at their last message (a read miss's store done hands
  // its slot back to writes only), read miss slots handed back to read misses
  // at their store step, the slots whose context is still in use, and write
  // responses sent
  input  logic [BANKS-1:0]              slot_release,
  input  logic [BANKS-1:0][SLOT_W-1:0]  slot_release_slot,
  input  logic [BANKS-1:0]              slot_release_fill,
  input  logic [BANKS-1:0]              slot_store_release,
  input  logic [BANKS-1:0][SLOT_W-1:0]  slot_store_release_slot,
  input  logic [BANKS-1:0][SLOTS-1:0]   slot_context_busy,
  input  logic                          write_sent,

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

  // line buffers of every bank
  function automatic logic [SLOT_W-1:0] lowest_write_slot(input logic [SLOTS-1:0] busy);
    logic [SLOT_W-1:0] pick;
    pick = '0;
    for (int s = WRITE_SLOTS - 1; s >= 0; s--) begin
      if (!busy[s])
        pick = SLOT_W'(s);
    end
    lowest_write_slot = pick;
  endfunction

  function automatic logic [SLOT_W-1:0] highest_write_slot(input logic [SLOTS-1:0] busy);
    logic [SLOT_W-1:0] pick;
    pick = '0;
    for (int s = 0; s < WRITE_SLOTS; s++) begin
      if (!busy[s])
        pick = SLOT_W'(s);
    end
    highest_write_slot = pick;
  endfunction

  function automatic logic [2:0] write_slots_free(input logic [SLOTS-1:0] busy);
    logic [2:0] count;
    count = '0;
    for (int s = 0; s < WRITE_SLOTS; s++)
      count = count + 3'(!busy[s]);
    write_slots_free = count;
  endfunction

  // A slot is busy while a write or a read miss holds it. A read miss's slot
  // is storing from its store step to its store done, while the bank may
  // still read the image from it. Read misses can take a storing slot, since
  // their line read waits in the memory queue until the store done, but a
  // write beat would overwrite the image at once.
  logic [BANKS-1:0][SLOTS-1:0]   slot_busy;
  logic [BANKS-1:0][SLOTS-1:0]   slot_storing;
  logic [BANKS-1:0][SLOTS-1:0]   busy_kept;
  logic [BANKS-1:0][SLOTS-1:0]   busy_taken;
  logic [BANKS-1:0][SLOTS-1:0]   storing_kept;
  logic [BANKS-1:0][SLOTS-1:0]   write_held;
  logic [BANKS-1:0][2:0]         slot_free;
  logic [BANKS-1:0]              take_here;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      slot_free[b] = write_slots_free(slot_busy[b] | slot_storing[b]);
  end

  // Next busy state without and with the take of the bank's offer. The take
  // comes late from E2, so it only selects between the two.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      busy_kept[b] = slot_busy[b];
      storing_kept[b] = slot_storing[b];
      if (in_write && in_bank == 2'(b))
        busy_kept[b] = busy_kept[b] | SLOTS'(1) << wdata_slot;
      if (slot_release[b] && !slot_release_fill[b])
        busy_kept[b] = busy_kept[b] & ~(SLOTS'(1) << slot_release_slot[b]);
      if (slot_release[b] && slot_release_fill[b])
        storing_kept[b] = storing_kept[b] & ~(SLOTS'(1) << slot_release_slot[b]);
      if (slot_store_release[b]) begin
        busy_kept[b] = busy_kept[b] & ~(SLOTS'(1) << slot_store_release_slot[b]);
        storing_kept[b] = storing_kept[b] | SLOTS'(1) << slot_store_release_slot[b];
      end
      busy_taken[b] = busy_kept[b] | SLOTS'(1) << offer_slot[b];
      take_here[b] = offer_take && offer_take_bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        slot_busy[b] <= '0;
        slot_storing[b] <= '0;
      end else begin
        slot_busy[b] <= take_here[b] ? busy_taken[b] : busy_kept[b];
        slot_storing[b] <= storing_kept[b];
      end
    end
  end

  // The slot of an accepted write is picked from the next state, so the bank
  // pins leave a register. It never takes the slot offered to read misses: an
  // offer of a free slot leaves two others free, and a storing slot stays
  // held for writes in the cycle of its store done, in which a read miss can
  // still take it.
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      write_held[b] = busy_kept[b] | storing_kept[b] | slot_storing[b];
  end

  always_ff @(posedge data_clk) begin
    wdata_slot <= lowest_write_slot(write_held[req_addr[10:9]]);
  end

  // Offer for a read miss: slot 6 if it is neither busy nor its context in
  // use, else the highest such slot of 0 to 5. A storing slot is no write's
  // to take, so it can always be offered, and a free one only while two of
  // them stay free for writes. A write accepted at this edge takes a slot in
  // the offer's cycle, so it counts against the two, and req_ready then
  // needs to count only a free slot offered in the current cycle.
  function automatic logic [SLOT_W+1:0] pick_offer(input logic [SLOTS-1:0] busy, input logic [SLOTS-1:0] storing,
                                                   input logic [SLOTS-1:0] context_busy, input logic coming);
    logic [SLOTS-1:0]  held;
    logic [SLOT_W-1:0] high;
    logic              enough;
    held = busy | storing | context_busy;
    high = highest_write_slot(busy | context_busy);
    enough = write_slots_free(held) >= (coming ? 3'd3 : 3'd2);
    if (!busy[READ_SLOT])
      pick_offer = {1'b1, 1'b0, SLOT_W'(READ_SLOT)};
    else if (storing[high])
      pick_offer = {!busy[high] && !context_busy[high], 1'b0, high};
    else
      pick_offer = {enough, 1'b1, high};
  endfunction

  logic [BANKS-1:0] write_coming;
  logic [BANKS-1:0] offer_free;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      write_coming[b] = accept && req_op == OP_WRITE && req_addr[10:9] == 2'(b);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_offer
    logic              kept_valid;
    logic              kept_free;
    logic [SLOT_W-1:0] kept_slot;
    logic              taken_valid;
    logic              taken_free;
    logic [SLOT_W-1:0] taken_slot;

    always_comb begin
      {kept_valid, kept_free, kept_slot} = pick_offer(busy_kept[b], storing_kept[b], slot_context_busy[b], write_coming[b]);
      {taken_valid, taken_free, taken_slot} = pick_offer(busy_taken[b], storing_kept[b], slot_context_busy[b], write_coming[b]);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        offer_valid[b] <= 1'b0;
        offer_free[b] <= 1'b0;
        offer_slot[b] <= SLOT_W'(READ_SLOT);
      end else begin
        offer_valid[b] <= take_here[b] ? taken_valid : kept_valid;
        offer_free[b] <= take_here[b] ? taken_free : kept_free;
        offer_slot[b] <= take_here[b] ? taken_slot : kept_slot;
      end
    end
  end

  // to the tag pipeline
  always_comb begin
    new_valid = in_data_op;
    new_write = in_op == OP_WRITE;
    new_addr = in_addr[39:6];
    new_id = in_id;
    new_slot = wdata_slot;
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

  // A write's slot comes back at its write done or store done, and its
  // response can then still wait for rsp_ready, so the write queue of the
  // response merge bounds the writes that are accepted and not yet answered.
  localparam int WRITE_RESPONSES = BANKS * WRITE_SLOTS;

  logic [4:0] writes_open;

  always_ff @(posedge clk) begin
    if (!rst_n || reset)
      writes_open <= '0;
    else
      writes_open <= writes_open + 5'(next_write) - 5'(write_sent);
  end

  always_comb begin
    next_data_op = accept && (req_op == OP_READ || req_op == OP_WRITE);
    next_write = accept && req_op == OP_WRITE;
    next_cfg = accept && !next_data_op;
    next_bank = req_addr[10:9];
    room = 5'(table_free) >= 5'd1 + 5'(in_data_op) + 5'(next_data_op)
        && cfg_free >= 3'd1 + 3'(in_cfg) + 3'(next_cfg)
        && writes_open + 5'(next_write) < 5'(WRITE_RESPONSES);
    // The count needs no guard for a slot whose store done cleared its
    // storing bit at the last edge. The offer register loads from the same
    // next state as the storing bits, so a read miss that takes such a slot
    // in this cycle takes it as a free offer, and that offer is counted.
    for (int b = 0; b < BANKS; b++) begin
      if (slot_free[b] < 3'd1 + 3'(in_write && in_bank == 2'(b)) + 3'(next_write && next_bank == 2'(b))
                       + 3'(offer_valid[b] && offer_free[b]))
        room = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reset)
      ready_q <= 1'b0;
    else
      ready_q <= room && init_ready;
  end

`ifndef SYNTHESIS
  // a write's slot is neither busy, storing nor taken by a read miss
  always @(posedge clk) begin
    if (rst_n && !reset && in_write) begin
      if (slot_busy[in_bank][wdata_slot] || slot_storing[in_bank][wdata_slot])
        $error("l2c_req_in: write to bank %0d took slot %0d, which is held", in_bank, wdata_slot);
      if (take_here[in_bank] && offer_slot[in_bank] == wdata_slot)
        $error("l2c_req_in: write to bank %0d took slot %0d, which a read miss takes", in_bank, wdata_slot);
    end
  end
`endif

endmodule
