// Tag pipeline: lookup, line locks, request table and replay, grants and evictions
//
// One operation per cycle is selected (bank messages, then woken requests,
// then new ones) and its set is read from the tag and state macros at E1. At
// E2 we compare, forward the last two set updates over the read data, and
// decide: a hit issues its bank command through the command register, a miss
// takes an MSHR (and a read miss a line buffer offered by the input stage),
// and a request that cannot go on parks in the request table until an event
// wakes it. A fill size or write grow message searches for its run at its own
// E2, and a found run costs one more cycle, the store step of a small
// sequencer. Window grants and whole-way replacements take more steps of that
// sequencer, which holds the lookup and writes one way per step. A read miss
// ends at the store step of its fill, whose store-and-read command returns
// the read's data.
module l2c_tag_pipe
  import l2c_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // clearing of the macros after reset
  input  logic                                  clearing,
  input  logic [6:0]                            clear_index,

  // new requests from the input stage
  input  logic                                  new_valid,
  input  logic                                  new_write,
  input  logic [39:6]                           new_addr,
  input  logic [ID_W-1:0]                       new_id,
  input  logic [SLOT_W-1:0]                     new_slot,
  input  logic [3:0]                            new_dirty,
  output logic [4:0]                            table_free,

  // line buffers: offers for read misses, releases
  input  logic [BANKS-1:0]                      offer_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]          offer_slot,
  output logic                                  offer_take,
  output logic [1:0]                            offer_take_bank,
  output logic [BANKS-1:0]                      slot_release,
  output logic [BANKS-1:0][SLOT_W-1:0]          slot_release_slot,
  output logic [BANKS-1:0]                      slot_release_fill,
  output logic [BANKS-1:0]                      slot_store_release,
  output logic [BANKS-1:0][SLOT_W-1:0]          slot_store_release_slot,
  output logic [BANKS-1:0][SLOTS-1:0]           slot_context_busy,

  // bank messages
  input  logic [BANKS-1:0]                      msg_valid,
  input  logic [BANKS-1:0][1:0]                 msg_kind,
  input  logic [BANKS-1:0][SLOT_W-1:0]          msg_slot,
  input  logic [BANKS-1:0][3:0]                 msg_enc,

  // storage choice of the line at E2
  output logic [39:7]                           raw_line,
  input  logic                                  raw,

  // tag and state macros
  output logic [6:0]                            ram_read_index,
  input  logic [8:0][63:0]                      ram_read_data,
  output logic [8:0]                            ram_write,
  output logic [6:0]                            ram_write_index,
  output logic [8:0][63:0]                      ram_write_data,

  // MSHRs
  output logic                                  mshr_alloc,
  output logic [39:7]                           mshr_alloc_line,
  output logic [1:0]                            mshr_alloc_way,
  input  logic [2:0]                            mshr_alloc_index,
  input  logic                                  mshr_any_free,
  output logic                                  mshr_release,
  output logic [2:0]                            mshr_release_index,
  input  logic [MSHRS-1:0]                      mshr_busy,
  input  logic [39:7]                           mshr_line [MSHRS],
  input  logic [1:0]                            mshr_way [MSHRS],

  // bank commands
  input  logic [BANKS-1:0]                      credit_ok,
  output logic                                  cmd_issue,
  output logic [1:0]                            cmd_bank,
  output logic [2:0]                            cmd_op,
  output logic [4:0]                            cmd_set,
  output logic [4:0]                            cmd_ptr,
  output logic [3:0]                            cmd_enc,
  output logic [3:0]                            cmd_dirty,
  output logic                                  cmd_half,
  output logic [ID_W-1:0]                       cmd_id,
  output logic [39:7]                           cmd_line,
  output logic [SLOT_W-1:0]                     cmd_slot,
  output logic                                  cmd_raw,

  // memory queue
  input  logic [2:0]                            wbq_space,
  output logic                                  wbq_push,
  output logic                                  wbq_evict,
  output logic [39:7]                           wbq_line,
  output logic [1:0]                            wbq_bank,
  output logic [2:0]                            wbq_beats,
  output logic [2:0]                            wbq_mshr,
  output logic [SLOT_W-1:0]                     wbq_slot,
  output logic                                  wbq_raw,
  output logic                                  wbq_merge,

  // write retirement
  output logic                                  write_push,
  output logic [ID_W-1:0]                       write_id
);

  localparam int ENTRIES = 8;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int WAY_W = 80;
  localparam int STATE_W = 35;
  localparam int OWNER_W = 6;
  localparam int CONTEXTS = 8 * BANKS;

  // request table states
  localparam logic [2:0] ST_QUEUED = 3'd0;
  localparam logic [2:0] ST_ORDER = 3'd1;
  localparam logic [2:0] ST_LOCK = 3'd2;
  localparam logic [2:0] ST_WAY = 3'd3;
  localparam logic [2:0] ST_MSHR = 3'd4;
  localparam logic [2:0] ST_SLOT = 3'd5;

  // sequencer states
  localparam logic [3:0] SQ_IDLE = 4'd0;
  localparam logic [3:0] SQ_FETCH = 4'd1;
  localparam logic [3:0] SQ_SCAN = 4'd3;
  localparam logic [3:0] SQ_WINDOW = 4'd4;
  localparam logic [3:0] SQ_VICTIM = 4'd5;
  localparam logic [3:0] SQ_EVICT = 4'd6;
  localparam logic [3:0] SQ_STORE = 4'd7;
  localparam logic [3:0] SQ_FINAL = 4'd8;

  // way layout
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [TAG_W-1:0] way_tag(input logic [WAY_W-1:0] way);
    way_tag = way[TAG_W-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic line_valid(input logic [WAY_W-1:0] way, input logic [1:0] l);
    line_valid = way[24 + 14 * l];
  endfunction

  function automatic logic [3:0] line_dirty(input logic [WAY_W-1:0] way, input logic [1:0] l);
    line_dirty = way[25 + 14 * l +: 4];
  endfunction

  function automatic logic [3:0] line_enc(input logic [WAY_W-1:0] way, input logic [1:0] l);
    line_enc = way[29 + 14 * l +: 4];
  endfunction

  function automatic logic [4:0] line_ptr(input logic [WAY_W-1:0] way, input logic [1:0] l);
    line_ptr = way[33 + 14 * l +: 5];
  endfunction

  function automatic logic [WAY_W-1:0] set_line(input logic [WAY_W-1:0] way, input logic [1:0] l,
                                                input logic valid, input logic [3:0] dirty,
                                                input logic [3:0] enc, input logic [4:0] ptr);
    logic [WAY_W-1:0] result;
    // One constant part-select per line, because Yosys writes out a variable
    // one as a select wider than its source, which Verilator reads as zeros.
    result = way;
    for (int n = 0; n < LINES_PER_WAY; n++) begin
      if (l == 2'(n))
        result[24 + 14 * n +: 14] = {ptr, enc, dirty, valid};
    end
    set_line = result;
  endfunction

  // tree pseudo-LRU: bit 0 picks the pair, bits 1 and 2 the way in each pair
  function automatic logic [2:0] plru_touch(input logic [2:0] plru, input logic [1:0] w);
    logic [2:0] result;
    result = plru;
    result[0] = !w[1];
    if (w[1])
      result[2] = !w[0];
    else
      result[1] = !w[0];
    plru_touch = result;
  endfunction

  function automatic logic [1:0] plru_pick(input logic [2:0] plru, input logic [3:0] allowed);
    logic upper;
    logic odd;
    upper = plru[0] ? (allowed[3:2] != 2'b00) : (allowed[1:0] == 2'b00);
    if (upper)
      odd = plru[2] ? allowed[3] : !allowed[2];
    else
      odd = plru[1] ? allowed[1] : !allowed[0];
    plru_pick = {upper, odd};
  endfunction

  function automatic logic [4:0] rotate_pick(input logic [31:0] request, input logic [4:0] last);
    logic [4:0] pick;
    logic       found;
    pick = 5'd0;
    found = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (!found && request[i] && 5'(i) > last) begin
        pick = 5'(i);
        found = 1'b1;
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (!found && request[i]) begin
        pick = 5'(i);
        found = 1'b1;
      end
    end
    rotate_pick = pick;
  endfunction

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] result;
    logic               found;
    result = '0;
    found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = request[i] && !found;
      found = found || request[i];
    end
    first_one = result;
  endfunction

  function automatic logic [ENTRY_W-1:0] hot_index(input logic [ENTRIES-1:0] hot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (hot[i])
        index = index | ENTRY_W'(i);
    end
    hot_index = index;
  endfunction

  // segments j of a run at ptr with keep <= j < size
  function automatic logic [SEGS-1:0] tail_mask(input logic [4:0] ptr, input logic [2:0] keep, input logic [2:0] size);
    logic [SEGS-1:0] first;
    logic [SEGS-1:0] mask;
    first = '0;
    first[ptr] = 1'b1;
    mask = '0;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) >= keep && 3'(j) < size)
        mask = mask | SEGS'({first, first} >> (SEGS - j));
    end
    tail_mask = mask;
  endfunction

  // Request table, contexts of the line buffers, pending messages

  logic [ENTRIES-1:0]                 rt_valid;
  logic                               rt_write [ENTRIES];
  logic [39:6]                        rt_addr [ENTRIES];
  logic [ID_W-1:0]                    rt_id [ENTRIES];
  logic [SLOT_W-1:0]                  rt_slot [ENTRIES];
  logic [3:0]                         rt_dirty [ENTRIES];
  logic [ENTRIES-1:0][ENTRIES-1:0]    rt_order;
  logic [ENTRIES-1:0][ENTRIES-1:0]    rt_older;
  logic [ENTRIES-1:0][2:0]            rt_state;
  logic [ENTRIES-1:0][OWNER_W-1:0]    rt_owner;
  logic [ENTRIES-1:0]                 rt_woken;
  logic [ENTRIES-1:0]                 rt_slot_wake;

  // An entry is never ordered behind itself nor younger than itself, so the
  // diagonals read as zero and their flops, which would hold zero once
  // loaded, drop out.
  logic [ENTRIES-1:0][ENTRIES-1:0]    order_rows;
  logic [ENTRIES-1:0][ENTRIES-1:0]    older_rows;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      order_rows[i] = rt_order[i] & ~(ENTRIES'(1) << i);
      older_rows[i] = rt_older[i] & ~(ENTRIES'(1) << i);
    end
  end

  // new requests not yet looked up, in acceptance order
  logic [ENTRIES-1:0][ENTRY_W-1:0]    fifo_entry;
  logic [ENTRY_W-1:0]                 fifo_head;
  logic [ENTRY_W-1:0]                 fifo_tail;
  logic [ENTRY_W:0]                   fifo_count;

  // Line buffer contexts at 8 * bank + slot. A slot holds a write (ws_*, slots
  // 0 to 5, ws_issued or ws_miss set) or else the fill of a read miss (fs_*).
  // A slot with a message always holds one of them.
  logic [39:7]                        ws_line [CONTEXTS];
  logic [ID_W-1:0]                    ws_id [CONTEXTS];
  logic [3:0]                         ws_dirty [CONTEXTS];
  logic [CONTEXTS-1:0]                ws_issued;
  logic [CONTEXTS-1:0]                ws_miss;
  logic [CONTEXTS-1:0][1:0]           ws_way;
  logic [CONTEXTS-1:0][2:0]           ws_mshr;
  logic [CONTEXTS-1:0][4:0]           ws_old_ptr;
  logic [CONTEXTS-1:0][2:0]           ws_old_size;
  logic [CONTEXTS-1:0]                fs_held;
  logic [CONTEXTS-1:0][1:0]           fs_way;
  logic [CONTEXTS-1:0][2:0]           fs_mshr;
  logic [CONTEXTS-1:0][4:0]           fs_set;
  logic [ENTRY_W-1:0]                 mshr_entry [MSHRS];

  // pending bank messages, one per slot at 8 * bank + slot, where a grant
  // without a window also sleeps
  logic [31:0]                        mq_pending;
  logic [31:0]                        mq_sleep;
  logic [1:0]                         mq_kind [32];
  logic [3:0]                         mq_enc [32];

  logic [ENTRY_W-1:0]                 alloc_entry;

  // slot and flags of a new miss, sent along with its line read
  logic [SLOT_W-1:0]                  mshr_alloc_slot;
  logic                               mshr_alloc_merge;
  logic                               mshr_alloc_raw;

  always_comb begin
    alloc_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!rt_valid[i])
        alloc_entry = ENTRY_W'(i);
    end
    table_free = '0;
    for (int i = 0; i < ENTRIES; i++)
      table_free = table_free + 5'(!rt_valid[i]);
  end

  // E1 register

  logic              e1_valid;
  logic              e1_message;
  logic [ENTRY_W-1:0] e1_entry;
  logic              e1_write;
  logic [39:6]       e1_addr;
  logic [ID_W-1:0]   e1_id;
  logic [SLOT_W-1:0] e1_slot;
  logic [3:0]        e1_dirty;
  logic [1:0]        e1_kind;
  logic [3:0]        e1_enc;
  logic [1:0]        e1_way;
  logic [SEGS-1:0]   e1_old_run;
  logic              e1_fill;
  logic              e1_slot_wake;

  logic              advance;
  logic              load_e1;
  logic              read_same_set;
  logic [BANKS-1:0]  e1_bank_hot;

  // sequencer registers
  logic [3:0]        sq_state;
  logic              sq_busy;
  logic [6:0]        sq_set;
  logic [15:0]       sq_locked;
  logic [1:0]        sq_target_way;
  logic [1:0]        sq_target_line;
  logic [3:0]        sq_enc;
  logic [3:0]        sq_dirty;
  logic [SLOT_W-1:0] sq_slot;
  logic [2:0]        sq_mshr;
  logic [SLOT_W-1:0] sq_fill_slot;
  logic              sq_read;
  logic [ENTRY_W-1:0] sq_entry;
  logic [2:0]        sq_read_mshr;
  logic              sq_raw;
  logic              sq_merge;
  logic [39:7]       sq_line;
  logic              sq_replace;
  logic [15:0]       sq_pending;
  logic [4:0]        sq_ptr;
  logic [1:0]        sq_scan;
  logic [SEGS-1:0]   sq_lockmap;
  logic [4:0]        sq_hint;
  logic              sq_start_grant;
  logic              sq_start_replace;
  logic [1:0]        sq_bank;
  logic              e1_grant;
  logic              store_go;
  logic              store_read_go;

  assign sq_busy = sq_state != SQ_IDLE;

  logic              wbq_room;

  // Selection: bank messages, woken requests, queued new requests, the input stage

  logic [31:0]       message_ready;
  logic [31:0]       message_left;
  logic              message_found;
  logic [4:0]        message_pick;
  logic [4:0]        message_last;
  logic [2:0]        message_slot;
  logic              pay_valid;
  logic              pay_load;
  logic [39:7]       pay_line;
  logic [SLOT_W-1:0] pay_slot;
  logic              pay_fill;
  logic [1:0]        pay_way;
  logic [1:0]        pay_kind;
  logic [3:0]        pay_enc;
  logic [4:0]        pay_old_ptr;
  logic [2:0]        pay_old_size;
  logic [ENTRY_W-1:0] woken_pick;
  logic [ENTRIES-1:0] woken_hot;
  logic [ENTRIES-1:0] woken_high;
  logic [ENTRIES-1:0] woken_after;
  logic [ENTRY_W-1:0] fifo_pick;
  logic [ENTRIES-1:0] fifo_hot;
  logic [ENTRIES-1:0] alloc_hot;
  logic [ENTRIES-1:0] entry_hot;
  logic              entry_write;
  logic [39:6]       entry_addr;
  logic [ID_W-1:0]   entry_id;
  logic [SLOT_W-1:0] entry_slot;
  logic [3:0]        entry_dirty;
  logic              entry_slot_wake;

  logic              cand_message;
  logic              cand_woken;
  logic              cand_fifo;
  logic              cand_new;
  logic [CONTEXTS-1:0] context_busy;
  logic [BANKS-1:0]  fill_release;
  logic [SLOT_W-1:0] fill_release_slot;
  logic              context_release;
  logic [1:0]        context_release_bank;
  logic              head_held;
  logic              new_held;
  logic              take_message;
  logic              take_woken;
  logic              take_fifo;
  logic              take_new;
  logic              cand_any;
  logic              sel_valid;
  logic [ENTRY_W-1:0] sel_entry;
  logic              sel_write;
  logic [39:6]       sel_addr;
  logic [ID_W-1:0]   sel_id;
  logic [SLOT_W-1:0] sel_slot;
  logic [3:0]        sel_dirty;
  logic [6:0]        hold_index;
  logic [6:0]        next_index;

  // A write stays out of E1 while its slot's context still belongs to the
  // write before it, whose last message has arrived but not yet passed.
  always_comb begin
    new_held = new_write && context_busy[{new_addr[10:9], new_slot}];
    head_held = rt_write[fifo_pick] && context_busy[{rt_addr[fifo_pick][10:9], rt_slot[fifo_pick]}];
  end

  always_comb begin
    message_ready = mq_pending & ~mq_sleep;
    message_slot = message_pick[2:0];
    // The woken pick is one-hot, with the entries after the last pick held
    // in a register, so the table fields are selected by an AND-OR and not
    // behind an encoded index.
    woken_high = rt_woken & woken_after;
    woken_hot = first_one(woken_high != '0 ? woken_high : rt_woken);
    woken_pick = hot_index(woken_hot);
    fifo_pick = fifo_entry[fifo_head];
    fifo_hot = ENTRIES'(1) << fifo_pick;
    alloc_hot = ENTRIES'(1) << alloc_entry;

    // The candidate is chosen without waiting for E1 to move, which only
    // gates the final choice of the read index and the removal from its source.
    cand_message = pay_valid;
    cand_woken = !cand_message && rt_woken != '0;
    cand_fifo = !cand_message && !cand_woken && fifo_count != '0 && !head_held;
    cand_new = !cand_message && !cand_woken && fifo_count == '0 && new_valid && !new_held;
    take_message = load_e1 && cand_message;
    take_woken = load_e1 && cand_woken;
    take_fifo = load_e1 && cand_fifo;
    take_new = load_e1 && cand_new;
    cand_any = cand_message || cand_woken || cand_fifo || cand_new;
    sel_valid = load_e1 && cand_any;

    sel_entry = cand_woken ? woken_pick : cand_fifo ? fifo_pick : alloc_entry;
    entry_hot = cand_woken ? woken_hot : cand_fifo ? fifo_hot : alloc_hot;
    entry_write = 1'b0;
    entry_addr = '0;
    entry_id = '0;
    entry_slot = '0;
    entry_dirty = '0;
    entry_slot_wake = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_write = entry_write | (entry_hot[i] & rt_write[i]);
      entry_addr = entry_addr | ({34{entry_hot[i]}} & rt_addr[i]);
      entry_id = entry_id | ({ID_W{entry_hot[i]}} & rt_id[i]);
      entry_slot = entry_slot | ({SLOT_W{entry_hot[i]}} & rt_slot[i]);
      entry_dirty = entry_dirty | ({4{entry_hot[i]}} & rt_dirty[i]);
      entry_slot_wake = entry_slot_wake | (entry_hot[i] & rt_slot_wake[i]);
    end
    if (cand_new) begin
      sel_write = new_write;
      sel_addr = new_addr;
      sel_id = new_id;
      sel_slot = new_slot;
      sel_dirty = new_dirty;
    end else begin
      sel_write = entry_write;
      sel_addr = entry_addr;
      sel_id = entry_id;
      sel_slot = entry_slot;
      sel_dirty = entry_dirty;
    end
    if (cand_message) begin
      sel_addr = {pay_line, 1'b0};
      sel_slot = pay_slot;
      sel_write = 1'b0;
    end

    // load_e1 is the late input, so it makes the last choice. A grant message
    // at E2 reads its own set again for its store step, and a store that
    // goes reads for the next E1 operation, so no re-read follows it.
    if (sq_busy && !store_go) begin
      hold_index = sq_set;
      next_index = sq_set;
    end else if (!sq_busy && e1_valid && e1_message && e1_grant) begin
      hold_index = e1_addr[15:9];
      next_index = e1_addr[15:9];
    end else begin
      hold_index = e1_addr[15:9];
      next_index = cand_any ? sel_addr[15:9] : e1_addr[15:9];
    end
    ram_read_index = load_e1 ? next_index : hold_index;
  end

  // Whether the set read at this edge is the set of the next E1 content is
  // decided here, so that the E2 advance does not wait on a set compare.
  always_ff @(posedge clk) begin
    read_same_set <= ram_read_index == (load_e1 && sel_valid ? sel_addr[15:9] : e1_addr[15:9]);
  end

  // The message arbiter runs two cycles ahead. Its pick is registered, and the
  // picked message's line, way and code are registered again in the payload
  // register, so the read index never waits on the wide slot muxes. A message
  // leaves the pending set when it enters the payload register.
  always_comb begin
    pay_load = message_found && (!pay_valid || take_message);
    message_left = message_ready;
    if (pay_load)
      message_left[message_pick] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      e1_valid <= 1'b0;
      message_last <= 5'd31;
      message_found <= 1'b0;
      message_pick <= 5'd0;
      pay_valid <= 1'b0;
      woken_after <= '0;
    end else begin
      if (load_e1)
        e1_valid <= sel_valid;
      if (pay_load)
        message_last <= message_pick;
      message_found <= message_left != '0;
      message_pick <= rotate_pick(message_left, pay_load ? message_pick : message_last);
      if (pay_load)
        pay_valid <= 1'b1;
      else if (take_message)
        pay_valid <= 1'b0;
      if (take_woken)
        for (int i = 0; i < ENTRIES; i++)
          woken_after[i] <= ENTRY_W'(i) > woken_pick;
    end
  end

  logic pay_clk;

  l2c_clock_gate u_pay_gate (
    .clk       (clk),
    .enable    (pay_load),
    .scan_en   (scan_en),
    .gated_clk (pay_clk)
  );

  // The picked slot's fields are selected by a decoded pick and an AND-OR,
  // which maps to far fewer cells than a select tree on the encoded pick.
  logic [31:0]       pick_hot;
  logic              pick_fill;
  logic [39:7]       pick_line;
  logic [1:0]        pick_write_way;
  logic [1:0]        pick_fill_way;
  logic [2:0]        pick_mshr;
  logic [1:0]        pick_kind;
  logic [3:0]        pick_enc;
  logic [4:0]        pick_old_ptr;
  logic [2:0]        pick_old_size;
  logic [MSHRS-1:0]  pick_mshr_hot;
  logic [39:7]       pick_mshr_line;

  always_comb begin
    pick_hot = 32'(1) << message_pick;
    pick_fill = 1'b0;
    pick_line = '0;
    pick_write_way = '0;
    pick_fill_way = '0;
    pick_mshr = '0;
    pick_kind = '0;
    pick_enc = '0;
    pick_old_ptr = '0;
    pick_old_size = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      pick_fill = pick_fill | (pick_hot[i] & fs_held[i]);
      pick_line = pick_line | ({33{pick_hot[i]}} & ws_line[i]);
      pick_write_way = pick_write_way | ({2{pick_hot[i]}} & ws_way[i]);
      pick_fill_way = pick_fill_way | ({2{pick_hot[i]}} & fs_way[i]);
      pick_mshr = pick_mshr | ({3{pick_hot[i]}} & fs_mshr[i]);
      pick_kind = pick_kind | ({2{pick_hot[i]}} & mq_kind[i]);
      pick_enc = pick_enc | ({4{pick_hot[i]}} & mq_enc[i]);
      pick_old_ptr = pick_old_ptr | ({5{pick_hot[i]}} & ws_old_ptr[i]);
      pick_old_size = pick_old_size | ({3{pick_hot[i]}} & ws_old_size[i]);
    end
    pick_mshr_hot = MSHRS'(1) << pick_mshr;
    pick_mshr_line = '0;
    for (int m = 0; m < MSHRS; m++)
      pick_mshr_line = pick_mshr_line | ({33{pick_mshr_hot[m]}} & mshr_line[m]);
  end

  always_ff @(posedge pay_clk) begin
    pay_line <= pick_fill ? pick_mshr_line : pick_line;
    pay_slot <= message_slot;
    pay_fill <= pick_fill;
    pay_way <= pick_fill ? pick_fill_way : pick_write_way;
    pay_kind <= pick_kind;
    pay_enc <= pick_enc;
    pay_old_ptr <= pick_old_ptr;
    pay_old_size <= pick_fill ? 3'd0 : pick_old_size;
  end

  logic e1_clk;

  l2c_clock_gate u_e1_gate (
    .clk       (clk),
    .enable    (load_e1 && sel_valid),
    .scan_en   (scan_en),
    .gated_clk (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_message <= cand_message;
    e1_entry <= sel_entry;
    e1_write <= sel_write;
    e1_addr <= sel_addr;
    e1_bank_hot <= BANKS'(1) << sel_addr[10:9];
    e1_id <= sel_id;
    e1_slot <= sel_slot;
    e1_dirty <= sel_dirty;
    e1_kind <= pay_kind;
    e1_enc <= pay_enc;
    e1_way <= pay_way;
    e1_old_run <= tail_mask(pay_old_ptr, 3'd0, pay_kind == MSG_WRITE_GROW ? pay_old_size : 3'd0);
    e1_fill <= cand_message && pay_fill;
    e1_slot_wake <= !cand_message && !cand_new && entry_slot_wake;
  end

  // Each far unit gets its own copy of the E1 line, clocked through its own
  // gate, so synthesis keeps the copies apart from e1_addr and from each other.
  localparam int COPIES = 4;
  localparam int COPY_CMD = 0;
  localparam int COPY_WBQ = 1;
  localparam int COPY_MSHR = 2;
  localparam int COPY_RAW = 3;

  logic [39:7] e1_line_copy [COPIES];
  logic        e1_took;

  always_ff @(posedge clk) begin
    if (reset)
      e1_took <= 1'b0;
    else
      e1_took <= sel_valid;
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_e1_copy
    if (c == COPY_CMD || c == COPY_WBQ) begin : g_direct
      logic        copy_clk;
      logic [39:7] line_q;

      l2c_clock_gate u_gate (
        .clk       (clk),
        .enable    (load_e1 && sel_valid),
        .scan_en   (scan_en),
        .gated_clk (copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        line_q <= sel_addr[39:7];
      end

      assign e1_line_copy[c] = line_q;
    end else begin : g_split
      // The window match and the MSHRs have time to spare behind the copy, so
      // these two copies avoid the late E1 enable. next_q takes every
      // candidate, e1_took records whether E1 took it, and hold_q keeps the
      // line while E1 stays. Their gates run from cand_any and e1_took, both
      // early, and only the one-bit e1_took waits for the E1 decision.
      logic        next_clk;
      logic        hold_clk;
      logic [39:7] next_q;
      logic [39:7] hold_q;

      l2c_clock_gate u_next_gate (
        .clk       (clk),
        .enable    (cand_any),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
      );

      always_ff @(posedge next_clk) begin
        next_q <= sel_addr[39:7];
      end

      l2c_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (e1_took),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        hold_q <= next_q;
      end

      assign e1_line_copy[c] = e1_took ? next_q : hold_q;
    end
  end

  // E2: forwarding over the read data

  logic               u1_valid;
  logic [6:0]         u1_set;
  logic [3:0]         u1_way_hot;
  logic [WAY_W-1:0]   u1_way;
  logic               u1_state_write;
  logic [STATE_W-1:0] u1_state;
  logic [WAY_W-1:0]   u2_way;
  logic [STATE_W-1:0] u2_state;

  logic [6:0]            e1_set;
  logic [1:0]            e1_bank;
  logic [1:0]            e1_line;
  logic [3:0][WAY_W-1:0] ram_way;
  logic [3:0][WAY_W-1:0] cur_way;
  logic [STATE_W-1:0]    cur_state;
  logic [3:0]            u1_way_here;
  logic                  u1_state_here;
  logic [3:0]            u2_way_here;
  logic                  u2_state_here;
  logic [3:0]            from_u1;
  logic [3:0]            from_u2;

  always_comb begin
    e1_set = e1_addr[15:9];
    e1_bank = e1_addr[10:9];
    e1_line = e1_addr[8:7];
    for (int w = 0; w < WAYS; w++) begin
      ram_way[w] = {(WAY_W - 64)'(ram_read_data[2 * w + 1]), ram_read_data[2 * w]};
      from_u1[w] = u1_way_here[w];
      from_u2[w] = !from_u1[w] && u2_way_here[w];
      if (from_u1[w])
        cur_way[w] = u1_way;
      else if (from_u2[w])
        cur_way[w] = u2_way;
      else
        cur_way[w] = ram_way[w];
    end
    if (u1_state_here)
      cur_state = u1_state;
    else if (u2_state_here)
      cur_state = u2_state;
    else
      cur_state = ram_read_data[8][STATE_W-1:0];
  end

  // What the hit decision needs of a way is worked out for each source before
  // the forwarding select, so that it does not wait for the select to reach
  // every bit of the ways.
  function automatic logic [2:0] way_facts(input logic [WAY_W-1:0] way, input logic [TAG_W-1:0] tag,
                                           input logic [1:0] l);
    logic any;
    any = 1'b0;
    for (int n = 0; n < LINES_PER_WAY; n++)
      any = any | line_valid(way, 2'(n));
    way_facts = {any, way_tag(way) == tag, line_valid(way, l)};
  endfunction

  logic [2:0]       u1_facts;
  logic [2:0]       u2_facts;
  logic [3:0][2:0]  cur_facts;

  always_comb begin
    u1_facts = way_facts(u1_way, e1_addr[39:16], e1_line);
    u2_facts = way_facts(u2_way, e1_addr[39:16], e1_line);
    for (int w = 0; w < WAYS; w++) begin
      if (from_u1[w])
        cur_facts[w] = u1_facts;
      else if (from_u2[w])
        cur_facts[w] = u2_facts;
      else
        cur_facts[w] = way_facts(ram_way[w], e1_addr[39:16], e1_line);
    end
  end

  // Line and set matches against the MSHRs are compared on the address
  // entering E1, so the E2 decision starts from registers. An MSHR written at
  // the last edge took the line of the request just ahead, so its match is the
  // registered compare of the two addresses. A free MSHR loads at every edge,
  // and its match is masked by its busy bit.
  logic              e1_load;
  logic              context_load;
  logic [MSHRS-1:0]  mshr_written;
  logic [MSHRS-1:0]  mshr_line_early;
  logic [MSHRS-1:0]  mshr_set_early;
  logic [MSHRS-1:0]  mshr_line_match;
  logic [MSHRS-1:0]  mshr_set_match;
  logic              ahead_line_same;
  logic              ahead_set_same;

  always_comb begin
    e1_load = load_e1 && sel_valid;
    for (int m = 0; m < MSHRS; m++) begin
      mshr_line_match[m] = mshr_written[m] ? ahead_line_same : mshr_line_early[m];
      mshr_set_match[m] = mshr_written[m] ? ahead_set_same : mshr_set_early[m];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      mshr_written <= '0;
    else
      for (int m = 0; m < MSHRS; m++)
        mshr_written[m] <= mshr_alloc && mshr_alloc_index == 3'(m);
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHRS; m++) begin
      mshr_line_early[m] <= e1_load ? mshr_line[m] == sel_addr[39:7] : mshr_line_match[m];
      mshr_set_early[m] <= e1_load ? mshr_line[m][15:9] == sel_addr[15:9] : mshr_set_match[m];
    end
    ahead_line_same <= !e1_load || sel_addr[39:7] == e1_addr[39:7];
    ahead_set_same <= !e1_load || sel_addr[15:9] == e1_addr[15:9];
  end

  // The write slots are compared at E2, from the E1 address and the six
  // contexts of its bank, since a write slot's line always carries its own
  // bank. Only the write at E1 loads a context, and its own slot is not
  // issued, so the compare sees every context as a compare at E1 would.
  logic [39:7]                  bank_line [WRITE_SLOTS];
  logic [WRITE_SLOTS-1:0][1:0]  bank_way;
  logic [WRITE_SLOTS-1:0]       bank_issued;
  logic [WRITE_SLOTS-1:0]       slot_line_match;
  logic [WRITE_SLOTS-1:0]       slot_set_match;

  always_comb begin
    for (int s = 0; s < WRITE_SLOTS; s++) begin
      bank_line[s] = '0;
      bank_way[s] = '0;
      bank_issued[s] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        bank_line[s] = bank_line[s] | ({33{e1_bank_hot[b]}} & ws_line[8 * b + s]);
        bank_way[s] = bank_way[s] | ({2{e1_bank_hot[b]}} & ws_way[8 * b + s]);
        bank_issued[s] = bank_issued[s] | (e1_bank_hot[b] & ws_issued[8 * b + s]);
      end
      slot_set_match[s] = bank_line[s][15:11] == e1_addr[15:11];
      slot_line_match[s] = slot_set_match[s] && {bank_line[s][39:16], bank_line[s][8:7]} == {e1_addr[39:16], e1_addr[8:7]};
    end
  end

  // locks and pinned ways of the set
  logic              locked;
  logic [OWNER_W-1:0] lock_owner;
  logic [3:0]        pinned;
  logic [15:0]       locked_lines;

  always_comb begin
    locked = 1'b0;
    lock_owner = '0;
    pinned = '0;
    locked_lines = '0;
    for (int m = 0; m < MSHRS; m++) begin
      if (mshr_busy[m] && mshr_line_match[m]) begin
        locked = 1'b1;
        lock_owner = OWNER_W'(m);
      end
      if (mshr_busy[m] && mshr_set_match[m]) begin
        pinned[mshr_way[m]] = 1'b1;
        locked_lines[{mshr_way[m], mshr_line[m][8:7]}] = 1'b1;
      end
    end
    for (int s = 0; s < WRITE_SLOTS; s++) begin
      if (bank_issued[s] && slot_line_match[s]) begin
        locked = 1'b1;
        lock_owner = {1'b1, e1_bank, 3'(s)};
      end
      if (bank_issued[s] && slot_set_match[s]) begin
        pinned[bank_way[s]] = 1'b1;
        locked_lines[{bank_way[s], bank_line[s][8:7]}] = 1'b1;
      end
    end
  end

  // E2: the decision

  logic [3:0]   present;
  logic [3:0]   tag_hit;
  logic         block_hit;
  logic [1:0]   hit_way;
  logic         line_hit;
  logic [3:0]   hit_enc;
  logic [4:0]   hit_ptr;
  logic         order_wait;
  logic         fill_free;
  logic [SLOT_W-1:0] fill_slot_index;
  logic         victim_found;
  logic         victim_empty;
  logic [1:0]   victim_way;
  logic [3:0]   empty;
  logic [3:0]   hit_hot;
  logic [3:0][3:0] way_enc;
  logic [3:0][4:0] way_ptr;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      present[w] = pinned[w] | cur_facts[w][2];
      tag_hit[w] = present[w] && cur_facts[w][1];
    end
    block_hit = tag_hit != '0;
    hit_way = 2'd0;
    line_hit = 1'b0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (tag_hit[w]) begin
        hit_way = 2'(w);
        line_hit = cur_facts[w][0];
      end
    end

    // The code and pointer of the line are taken from every way while the
    // tags compare, and the first hit picks one by an AND-OR. They are read
    // only with a hit.
    hit_hot = '0;
    hit_enc = '0;
    hit_ptr = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_enc[w] = line_enc(cur_way[w], e1_line);
      way_ptr[w] = line_ptr(cur_way[w], e1_line);
      hit_hot[w] = tag_hit[w] && (tag_hit & ((4'd1 << w) - 4'd1)) == '0;
      hit_enc = hit_enc | ({4{hit_hot[w]}} & way_enc[w]);
      hit_ptr = hit_ptr | ({5{hit_hot[w]}} & way_ptr[w]);
    end

    order_wait = order_rows[e1_entry] != '0;
    fill_free = 1'b0;
    fill_slot_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      fill_free = fill_free | (e1_bank_hot[b] & offer_valid[b]);
      fill_slot_index = fill_slot_index | ({SLOT_W{e1_bank_hot[b]}} & offer_slot[b]);
    end

    empty = ~present;
    victim_empty = empty != '0;
    victim_found = victim_empty || pinned != 4'b1111;
    victim_way = plru_pick(cur_state[34:32], ~pinned);
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (empty[w])
        victim_way = 2'(w);
    end
  end

  // outcomes of a request
  logic         request_step;
  logic         out_order;
  logic         out_lock;
  logic         out_read_hit;
  logic         out_write_hit;
  logic         out_miss;
  logic         out_replace;
  logic         out_wait_mshr;
  logic         out_wait_slot;
  logic         out_wait_way;
  logic         proceed;
  logic [1:0]   miss_way;

  always_comb begin
    request_step = advance && !e1_message;
    proceed = request_step && !order_wait && !locked;
    out_order = request_step && order_wait;
    out_lock = request_step && !order_wait && locked;
    out_read_hit = proceed && line_hit && !e1_write;
    out_write_hit = proceed && line_hit && e1_write;
    out_wait_mshr = proceed && !line_hit && !mshr_any_free;
    out_wait_slot = proceed && !line_hit && mshr_any_free && !e1_write && !fill_free;
    out_wait_way = proceed && !line_hit && mshr_any_free && (e1_write || fill_free)
                && !block_hit && !victim_found;
    out_miss = proceed && !line_hit && mshr_any_free && (e1_write || fill_free)
            && (block_hit || victim_found);
    out_replace = out_miss && !block_hit && !victim_empty;
    miss_way = block_hit ? hit_way : victim_way;
  end

  // outcomes of a message
  logic         message_step;
  logic         out_fill_size;
  logic         out_write_done;
  logic         out_write_grow;
  logic         out_store_done;
  logic         write_slot_message;
  logic [4:0]   message_write;
  logic [3:0]   message_dirty;
  logic         message_miss;
  logic [2:0]   message_mshr;
  logic [31:0]  message_hot;
  logic [3:0]   slot_dirty;
  logic         slot_miss;
  logic [2:0]   slot_mshr;
  logic [ID_W-1:0] slot_id;
  logic [2:0]   fill_mshr;

  // the E1 slot's contexts, selected by AND-OR on its decoded index
  always_comb begin
    message_hot = 32'(1) << {e1_bank, e1_slot};
    slot_dirty = '0;
    slot_miss = 1'b0;
    slot_mshr = '0;
    slot_id = '0;
    fill_mshr = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      slot_dirty = slot_dirty | ({4{message_hot[i]}} & ws_dirty[i]);
      slot_miss = slot_miss | (message_hot[i] & ws_miss[i]);
      slot_mshr = slot_mshr | ({3{message_hot[i]}} & ws_mshr[i]);
      slot_id = slot_id | ({ID_W{message_hot[i]}} & ws_id[i]);
      fill_mshr = fill_mshr | ({3{message_hot[i]}} & fs_mshr[i]);
    end
  end

  always_comb begin
    message_step = advance && e1_message;
    out_fill_size = message_step && e1_kind == MSG_FILL_SIZE;
    out_write_done = message_step && e1_kind == MSG_WRITE_DONE;
    out_write_grow = message_step && e1_kind == MSG_WRITE_GROW;
    out_store_done = message_step && e1_kind == MSG_STORE_DONE;
    write_slot_message = !e1_fill;
    message_write = {e1_bank, e1_slot};
    message_dirty = write_slot_message ? slot_dirty : 4'd0;
    message_miss = write_slot_message && slot_miss;
    message_mshr = write_slot_message ? slot_mshr : fill_mshr;
  end

  // update of one way and the state word
  logic                  upd_way_write;
  logic [1:0]            upd_way_index;
  logic                  upd_state_write;
  logic [STATE_W-1:0]    upd_state;
  logic [3:0]            old_enc;
  logic [4:0]            old_ptr;
  logic [3:0]            old_dirty;

  always_comb begin
    upd_way_write = 1'b0;
    upd_way_index = e1_way;
    upd_state_write = 1'b0;
    upd_state = cur_state;
    old_enc = line_enc(cur_way[e1_way], e1_line);
    old_ptr = line_ptr(cur_way[e1_way], e1_line);
    old_dirty = line_dirty(cur_way[e1_way], e1_line);

    if (out_read_hit || out_write_hit || (out_miss && block_hit)) begin
      upd_state[34:32] = plru_touch(cur_state[34:32], hit_way);
      upd_state_write = 1'b1;
    end

    // a miss that takes an empty way only writes the new tag
    if (out_miss && !block_hit && victim_empty) begin
      upd_way_write = 1'b1;
      upd_way_index = victim_way;
      upd_state[34:32] = plru_touch(cur_state[34:32], victim_way);
      upd_state_write = 1'b1;
    end

    // A growing line gives its segments back before the search, and keeps
    // none while it waits for a run, so that it never blocks a window.
    if (out_write_grow) begin
      upd_way_write = 1'b1;
      upd_state[31:0] = cur_state[31:0] & ~tail_mask(old_ptr, 3'd0, enc_segments(old_enc));
      upd_state_write = 1'b1;
    end

    // a write that fits frees the tail of its old run
    if (out_write_done) begin
      upd_way_write = 1'b1;
      upd_state[31:0] = cur_state[31:0] & ~tail_mask(old_ptr, enc_segments(e1_enc), enc_segments(old_enc));
      upd_state_write = 1'b1;
    end
  end

  // Sequencer: grants and whole-way replacement, one way written per step
  //
  // The sequencer keeps no copy of the set. While it is busy the macros are
  // read at its own set every cycle, so each step sees the steps before it
  // through the same forwarding as E2. A grant's set was read in its
  // message's E2 cycle, and a replacement's first cycle only fetches the set.


  assign sq_start_grant = out_fill_size || out_write_grow;
  assign sq_start_replace = out_replace;
  assign sq_bank = sq_set[1:0];

  // The sequencer registers load whenever E1 holds a request or a grant
  // message and the sequencer is idle, which covers every start and needs
  // no decision of E2. They are read only while the sequencer is busy, and
  // it is busy from the start until its last step, so the extra loads are
  // never seen. A start from a message is always a grant and one from a
  // request a replacement, so the message bit stands in for the start.
  logic sq_clk;
  logic sq_load;

  always_comb begin
    e1_grant = e1_kind == MSG_FILL_SIZE || e1_kind == MSG_WRITE_GROW;
    sq_load = e1_valid && !sq_busy && (!e1_message || e1_grant);
  end

  l2c_clock_gate u_sq_gate (
    .clk       (clk),
    .enable    (sq_load),
    .scan_en   (scan_en),
    .gated_clk (sq_clk)
  );

  always_ff @(posedge sq_clk) begin
    sq_set <= e1_set;
    sq_locked <= locked_lines;
    sq_target_way <= e1_message ? e1_way : miss_way;
    sq_target_line <= e1_line;
    sq_enc <= e1_enc;
    sq_dirty <= e1_message && e1_kind == MSG_WRITE_GROW ? (old_dirty | message_dirty) : message_dirty;
    sq_slot <= e1_slot;
    sq_line <= e1_addr[39:7];
    sq_mshr <= mshr_alloc_index;
    sq_fill_slot <= mshr_alloc_slot;
    sq_raw <= mshr_alloc_raw;
    sq_merge <= mshr_alloc_merge;
    sq_replace <= !e1_message;
    sq_read <= e1_message && e1_fill;
    sq_entry <= mshr_entry[fill_mshr];
    sq_read_mshr <= fill_mshr;
  end

  // lines of the set
  logic [15:0]            line_valids;
  logic [15:0][4:0]       line_ptrs;
  logic [15:0][2:0]       line_sizes;
  logic [2:0]             need;
  logic [2:0]             run_need;
  logic [SEGS-1:0]        run_used;
  logic [1:0]             hint_way;
  logic [4:0]             hint_ptr;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int l = 0; l < LINES_PER_WAY; l++) begin
        line_valids[4 * w + l] = line_valid(cur_way[w], 2'(l));
        line_ptrs[4 * w + l] = line_ptr(cur_way[w], 2'(l));
        line_sizes[4 * w + l] = enc_segments(line_enc(cur_way[w], 2'(l)));
      end
    end
    need = enc_segments(sq_enc);
    run_need = enc_segments(e1_enc);
    // A growing line's old run counts as free, as the E2 update frees it.
    run_used = cur_state[31:0] & ~e1_old_run;
    hint_way = plru_pick(cur_state[34:32], 4'b1111);
    hint_ptr = 5'd0;
    for (int l = LINES_PER_WAY - 1; l >= 0; l--) begin
      if (line_valids[4 * hint_way + l] && !sq_locked[4 * hint_way + l])
        hint_ptr = line_ptrs[4 * hint_way + l];
    end
  end

  // allocator
  logic                   run_found;
  logic [4:0]             run_ptr;
  logic                   window_found;
  logic [4:0]             window_ptr;
  logic [15:0]            victims;

  l2c_seg_alloc u_seg_alloc (
    .run_need     (run_need),
    .used         (run_used),
    .run_found    (run_found),
    .run_ptr      (run_ptr),
    .need         (need),
    .locked_segs  (sq_lockmap),
    .hint_ptr     (sq_hint),
    .window_found (window_found),
    .window_ptr   (window_ptr),
    .chosen_ptr   (sq_ptr),
    .line_valid   (line_valids),
    .line_locked  (sq_locked),
    .line_ptr     (line_ptrs),
    .line_size    (line_sizes),
    .victims      (victims)
  );

  // segments of the locked lines of one way per scan step
  logic [SEGS-1:0] scan_segs;

  always_comb begin
    scan_segs = '0;
    for (int l = 0; l < LINES_PER_WAY; l++) begin
      if (line_valids[4 * sq_scan + l] && sq_locked[4 * sq_scan + l])
        scan_segs = scan_segs | tail_mask(line_ptrs[4 * sq_scan + l], 3'd0, line_sizes[4 * sq_scan + l]);
    end
  end

  // one victim per evict step, clean ones dropped without a command
  logic [3:0]         victim_pick;
  logic [1:0]         victim_way_index;
  logic [3:0]         victim_dirty;
  logic [15:0]        victim_left;
  logic               evict_step;
  logic               evict_go;
  logic               read_go;

  always_comb begin
    victim_pick = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (sq_pending[i])
        victim_pick = 4'(i);
    end
    victim_way_index = victim_pick[3:2];
    victim_dirty = line_dirty(cur_way[victim_way_index], victim_pick[1:0]);
    victim_left = sq_pending & ~(16'd1 << victim_pick);
    evict_step = sq_state == SQ_EVICT && sq_pending != '0 && (victim_dirty == 4'd0 || (credit_ok[sq_bank] && wbq_room));
    evict_go = evict_step && victim_dirty != 4'd0;
    store_go = sq_state == SQ_STORE && credit_ok[sq_bank];
    read_go = sq_state == SQ_FINAL && wbq_room;
  end

  // the sequencer's update of the set
  logic               sq_update;
  logic [1:0]         sq_update_way;
  logic [STATE_W-1:0] sq_update_state;
  logic               sq_sleep;
  logic [4:0]         step_ptr;
  logic [2:0]         step_size;
  logic [SEGS-1:0]    step_segs;

  always_comb begin
    step_ptr = sq_state == SQ_EVICT ? line_ptrs[victim_pick] : sq_ptr;
    step_size = sq_state == SQ_EVICT ? line_sizes[victim_pick] : need;
    step_segs = tail_mask(step_ptr, 3'd0, step_size);
    sq_update = evict_step || store_go || read_go;
    sq_update_way = sq_target_way;
    sq_update_state = {sq_read ? plru_touch(cur_state[34:32], sq_target_way) : cur_state[34:32],
                       cur_state[31:0] | step_segs};
    if (sq_state == SQ_EVICT) begin
      sq_update_way = victim_way_index;
      sq_update_state = {cur_state[34:32], cur_state[31:0] & ~step_segs};
    end
    if (sq_state == SQ_FINAL) begin
      sq_update_state = {plru_touch(cur_state[34:32], sq_target_way), cur_state[31:0]};
    end
    sq_sleep = sq_state == SQ_WINDOW && !window_found;
  end

  // A read miss's slot goes back to read misses as the sequencer enters its
  // store step. No lookup, and so no take of the slot, comes before the
  // store step has sent the store, and from there the store needs nothing
  // but a command credit.
  logic              store_read_next;
  logic [1:0]        store_read_bank;
  logic [SLOT_W-1:0] store_read_slot;

  always_comb begin
    store_read_next = 1'b0;
    store_read_bank = sq_bank;
    store_read_slot = sq_slot;
    if (sq_state == SQ_IDLE && sq_start_grant && run_found && e1_message && e1_fill) begin
      store_read_next = 1'b1;
      store_read_bank = e1_bank;
      store_read_slot = e1_slot;
    end
    if (sq_state == SQ_EVICT && (sq_pending == '0 || (evict_step && victim_left == '0)) && !sq_replace && sq_read)
      store_read_next = 1'b1;
  end

  // The way that an update edits is chosen from registers: the E2 operation's
  // way, or the sequencer's victim or target. The forwarded set then passes
  // one way select, shared by the E2 and the sequencer updates. An edit is
  // written only with its update, so a grow is told by its kind alone.
  logic [1:0]       edit_way_index;
  logic [1:0]       edit_line;
  logic             edit_valid;
  logic [3:0]       edit_dirty;
  logic [3:0]       edit_enc;
  logic [4:0]       edit_ptr;
  logic             edit_tag_only;
  logic [WAY_W-1:0] edit_way;
  logic [WAY_W-1:0] u1_way_next;

  always_comb begin
    if (!sq_busy) begin
      edit_way_index = e1_way;
      edit_line = e1_line;
      edit_valid = 1'b1;
      edit_dirty = e1_message && e1_kind == MSG_WRITE_GROW ? old_dirty : old_dirty | message_dirty;
      edit_enc = e1_message && e1_kind == MSG_WRITE_GROW ? ENC_ZERO : e1_enc;
      edit_ptr = old_ptr;
      edit_tag_only = out_miss && !block_hit && victim_empty;
    end else if (sq_state == SQ_EVICT) begin
      edit_way_index = victim_way_index;
      edit_line = victim_pick[1:0];
      edit_valid = 1'b0;
      edit_dirty = 4'd0;
      edit_enc = 4'd0;
      edit_ptr = 5'd0;
      edit_tag_only = 1'b0;
    end else begin
      edit_way_index = sq_target_way;
      edit_line = sq_target_line;
      edit_valid = 1'b1;
      edit_dirty = sq_dirty;
      edit_enc = sq_enc;
      edit_ptr = sq_ptr;
      edit_tag_only = sq_state == SQ_FINAL;
    end
    edit_way = cur_way[edit_way_index];
    if (edit_tag_only)
      u1_way_next = {{(WAY_W - TAG_W){1'b0}}, sq_busy ? sq_line[39:16] : e1_addr[39:16]};
    else
      u1_way_next = set_line(edit_way, edit_line, edit_valid, edit_dirty, edit_enc, edit_ptr);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sq_state <= SQ_IDLE;
    end else begin
      case (sq_state)
        SQ_IDLE: begin
          if (sq_start_grant)
            sq_state <= run_found ? SQ_STORE : SQ_SCAN;
          if (sq_start_replace)
            sq_state <= SQ_FETCH;
        end
        SQ_FETCH:
          sq_state <= SQ_VICTIM;
        SQ_SCAN: begin
          if (sq_scan == 2'd3)
            sq_state <= SQ_WINDOW;
        end
        SQ_WINDOW:
          sq_state <= window_found ? SQ_VICTIM : SQ_IDLE;
        // The victim step does not wait for the victim search to be reduced,
        // so an empty victim set leaves from the evict step without a command.
        SQ_VICTIM:
          sq_state <= SQ_EVICT;
        SQ_EVICT: begin
          if (sq_pending == '0 || (evict_step && victim_left == '0))
            sq_state <= sq_replace ? SQ_FINAL : SQ_STORE;
        end
        SQ_STORE: begin
          if (store_go)
            sq_state <= SQ_IDLE;
        end
        SQ_FINAL: begin
          if (read_go)
            sq_state <= SQ_IDLE;
        end
        default:
          sq_state <= SQ_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    // the run of a grant at E2, loaded in every idle cycle
    if (sq_state == SQ_IDLE) begin
      sq_ptr <= run_ptr;
      sq_scan <= 2'd0;
      sq_lockmap <= '0;
    end
    // The set cannot change while the sequencer scans, so the window search
    // starts from a hint registered here rather than from the forwarded set.
    if (sq_state == SQ_SCAN) begin
      sq_scan <= sq_scan + 2'd1;
      sq_lockmap <= sq_lockmap | scan_segs;
      sq_hint <= hint_ptr;
    end
    if (sq_state == SQ_WINDOW)
      sq_ptr <= window_ptr;
    if (sq_state == SQ_VICTIM)
      sq_pending <= sq_replace ? (line_valids & (16'hf << (4 * sq_target_way))) : victims;
    if (evict_step)
      sq_pending <= victim_left;
  end

  // Set updates, forwarded for two cycles and written to the macros

  always_ff @(posedge clk) begin
    if (reset)
      u1_valid <= 1'b0;
    else
      u1_valid <= sq_update || (advance && (upd_way_write || upd_state_write));
  end

  // Whether each update register will forward to the set read at this edge
  // is registered with the read, from the update's next state, so that
  // forwarding starts from flags instead of a set compare.
  logic [3:0] u1_hot_next;
  logic       u1_state_next;
  logic       u1_same_next;

  always_comb begin
    if (sq_update) begin
      u1_hot_next = 4'(1) << sq_update_way;
      u1_state_next = 1'b1;
      u1_same_next = ram_read_index == sq_set;
    end else begin
      u1_hot_next = upd_way_write ? 4'(1) << upd_way_index : 4'd0;
      u1_state_next = upd_state_write;
      u1_same_next = ram_read_index == e1_set;
    end
  end

  // zeros are loaded during reset and clearing, and the clearing writes them
  always_ff @(posedge clk) begin
    if (reset || clearing) begin
      u1_set <= '0;
      u1_way_hot <= '0;
      u1_way <= '0;
      u1_state_write <= 1'b0;
      u1_state <= '0;
    end else if (sq_update) begin
      u1_set <= sq_set;
      u1_way_hot <= u1_hot_next;
      u1_way <= u1_way_next;
      u1_state_write <= 1'b1;
      u1_state <= sq_update_state;
    end else begin
      u1_set <= e1_set;
      u1_way_hot <= u1_hot_next;
      u1_way <= u1_way_next;
      u1_state_write <= upd_state_write;
      u1_state <= upd_state;
    end
    u2_way <= u1_way;
    u2_state <= u1_state;
  end

  // forwarding flags
  always_ff @(posedge clk) begin
    if (reset || clearing) begin
      u1_way_here <= '0;
      u1_state_here <= 1'b0;
    end else begin
      u1_way_here <= u1_same_next && (sq_update || advance) ? u1_hot_next : 4'd0;
      u1_state_here <= u1_same_next && (sq_update || advance) && u1_state_next;
    end
    for (int w = 0; w < WAYS; w++)
      u2_way_here[w] <= !reset && u1_valid && u1_way_hot[w] && ram_read_index == u1_set;
    u2_state_here <= !reset && u1_valid && u1_state_write && ram_read_index == u1_set;
  end

  always_comb begin
    ram_write_index = clearing ? clear_index : u1_set;
    for (int w = 0; w < WAYS; w++) begin
      ram_write[2 * w] = clearing || (u1_valid && u1_way_hot[w]);
      ram_write[2 * w + 1] = ram_write[2 * w];
      ram_write_data[2 * w] = u1_way[63:0];
      ram_write_data[2 * w + 1] = {{(128 - WAY_W){1'b0}}, u1_way[WAY_W-1:64]};
    end
    ram_write[8] = clearing || (u1_valid && u1_state_write);
    ram_write_data[8] = {{(64 - STATE_W){1'b0}}, u1_state};
  end

  // Commands, memory queue, MSHRs, retirement

  logic              queue_push;
  logic              queue_evict;
  logic [39:7]       queue_line;
  logic [1:0]        queue_bank;
  logic [2:0]        queue_beats;
  logic [2:0]        queue_mshr;
  logic [SLOT_W-1:0] queue_slot;
  logic              queue_raw;
  logic              queue_merge;

  always_comb begin
    advance = e1_valid && !sq_busy && read_same_set && (e1_message || ((credit_ok & e1_bank_hot) != '0 && wbq_room));
    load_e1 = !e1_valid || advance;
    raw_line = e1_line_copy[COPY_RAW];

    cmd_issue = out_read_hit || out_write_hit || evict_go || store_go;
    cmd_bank = sq_busy ? sq_bank : e1_bank;
    cmd_set = sq_busy ? sq_set[6:2] : e1_set[6:2];
    cmd_op = CMD_READ;
    cmd_ptr = hit_ptr;
    cmd_enc = hit_enc;
    cmd_dirty = 4'd0;
    cmd_half = e1_addr[6];
    cmd_id = e1_id;
    cmd_line = e1_line_copy[COPY_CMD];
    cmd_slot = e1_slot;
    cmd_raw = raw;
    if (out_write_hit)
      cmd_op = CMD_WRITE;
    if (sq_state == SQ_EVICT) begin
      cmd_op = CMD_EVICT;
      cmd_ptr = line_ptrs[victim_pick];
      cmd_enc = line_enc(edit_way, victim_pick[1:0]);
      cmd_dirty = victim_dirty;
      cmd_line = {way_tag(edit_way), sq_set, victim_pick[1:0]};
    end
    if (sq_state == SQ_STORE) begin
      cmd_op = sq_read ? CMD_STORE_READ : CMD_STORE;
      cmd_ptr = sq_ptr;
      cmd_enc = sq_enc;
      cmd_line = sq_line;
      cmd_slot = sq_slot;
      cmd_id = rt_id[sq_entry];
      cmd_half = rt_addr[sq_entry][6];
    end

    mshr_alloc = out_miss;
    mshr_alloc_line = e1_line_copy[COPY_MSHR];
    mshr_alloc_way = miss_way;
    mshr_alloc_slot = e1_write ? e1_slot : fill_slot_index;
    mshr_alloc_merge = e1_write;
    mshr_alloc_raw = raw;
    offer_take = out_miss && !e1_write;
    offer_take_bank = e1_bank;

    // a read miss's MSHR goes at its store step, a write miss's at store done
    store_read_go = store_go && sq_read;
    mshr_release = (out_store_done && message_miss) || store_read_go;
    mshr_release_index = store_read_go ? sq_read_mshr : message_mshr;

    queue_push = (out_miss && !out_replace) || evict_go || read_go;
    queue_evict = evict_go;
    queue_line = sq_busy ? sq_line : e1_line_copy[COPY_WBQ];
    queue_bank = sq_bank;
    queue_beats = 3'(victim_dirty[0]) + 3'(victim_dirty[1]) + 3'(victim_dirty[2]) + 3'(victim_dirty[3]);
    queue_mshr = sq_busy ? sq_mshr : mshr_alloc_index;
    queue_slot = sq_busy ? sq_fill_slot : mshr_alloc_slot;
    queue_raw = sq_busy ? sq_raw : mshr_alloc_raw;
    queue_merge = sq_busy ? sq_merge : mshr_alloc_merge;

    write_push = out_write_done || (out_store_done && write_slot_message);
    write_id = slot_id;
  end

  // The memory queue stands at the far edge of the slice, so its pushes leave
  // from a register here. The queue's room flags come one cycle old from its
  // own register, so the two pushes since then are counted against them, and
  // one entry stays spare for the push of this cycle. A pop in that cycle is
  // missed, which only makes the room look smaller. The flags cross the
  // slice and arrive late, so the count of recent pushes is decoded ahead
  // and each flag passes only one AND-OR.
  logic       wbq_push_late;
  logic [2:0] room_pick;

  always_comb begin
    room_pick[0] = !reset && !wbq_push && !wbq_push_late;
    room_pick[1] = !reset && (wbq_push != wbq_push_late);
    room_pick[2] = !reset && wbq_push && wbq_push_late;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wbq_push <= 1'b0;
      wbq_push_late <= 1'b0;
    end else begin
      wbq_push <= queue_push;
      wbq_push_late <= wbq_push;
    end
    wbq_room <= (room_pick[0] && wbq_space[0]) || (room_pick[1] && wbq_space[1])
             || (room_pick[2] && wbq_space[2]);
  end

  // The queue reads these fields only in the cycle after a push, so they
  // may load whenever a push is possible at all, that is while E1 holds an
  // operation or the sequencer runs.
  logic queue_clk;

  l2c_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (e1_valid || sq_busy),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    wbq_evict <= queue_evict;
    wbq_line <= queue_line;
    wbq_bank <= queue_bank;
    wbq_beats <= queue_beats;
    wbq_mshr <= queue_mshr;
    wbq_slot <= queue_slot;
    wbq_raw <= queue_raw;
    wbq_merge <= queue_merge;
  end

  // Wake events

  logic               wake_owner_valid;
  logic [OWNER_W-1:0] wake_owner;
  logic               wake_set_valid;
  logic [6:0]         wake_set;
  logic               wake_mshr;
  logic               pass_valid;
  logic               pass_locks;
  logic [ENTRY_W-1:0] pass_entry;
  logic [OWNER_W-1:0] pass_owner;
  logic [ENTRIES-1:0] pass_mask;

  always_comb begin
    // A read miss's store step unlocks its line as a store done does, from
    // the sequencer while E2 is held.
    wake_owner_valid = out_write_done || out_store_done || store_read_go;
    if (store_read_go)
      wake_owner = OWNER_W'(sq_read_mshr);
    else if (mshr_release)
      wake_owner = OWNER_W'(message_mshr);
    else
      wake_owner = {1'b1, message_write};
    wake_set_valid = out_write_done || out_store_done || out_write_grow || store_read_go;
    wake_set = sq_busy ? sq_set : e1_set;
    wake_mshr = mshr_release;

    // A request leaves the table once it has passed the lookup for good, and
    // a read miss at the store step of its fill.
    pass_valid = out_read_hit || out_write_hit || (out_miss && e1_write) || store_read_go;
    pass_locks = out_write_hit || out_miss;
    pass_entry = store_read_go ? sq_entry : e1_entry;
    pass_owner = out_miss ? OWNER_W'(mshr_alloc_index) : {1'b1, e1_bank, e1_slot};
    pass_mask = pass_valid ? (ENTRIES'(1) << pass_entry) : '0;
  end

  // Slot waiters. Each slot release of a bank wakes its oldest slot waiter,
  // and a woken waiter that takes no slot and does not wait for one again
  // passes the wake on to the next. When two of these come in one cycle, every
  // slot waiter of the bank is woken. The offer that a request sees at E2 is
  // a cycle old, so one that decides to wait in the cycle of a release is
  // woken at once. A pass leaves from a register, so that the E2 outcome does
  // not reach the age compare in front of rt_woken.
  logic [BANKS-1:0]               release_write;
  logic [BANKS-1:0]               slot_pass;
  logic [BANKS-1:0]               slot_pass_late;
  logic [BANKS-1:0]               wake_one;
  logic [BANKS-1:0]               wake_all;
  logic [BANKS-1:0][ENTRIES-1:0]  slot_waiters;
  logic [ENTRIES-1:0]             wake_slot;
  logic                           slot_retry;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      release_write[b] = context_release && context_release_bank == 2'(b);
      slot_pass[b] = request_step && e1_slot_wake && e1_bank == 2'(b) && !offer_take && !out_wait_slot;
      wake_one[b] = 2'(release_write[b]) + 2'(fill_release[b]) + 2'(slot_pass_late[b]) == 2'd1;
      wake_all[b] = 2'(release_write[b]) + 2'(fill_release[b]) + 2'(slot_pass_late[b]) >= 2'd2;
      slot_waiters[b] = '0;
      for (int i = 0; i < ENTRIES; i++)
        if (rt_valid[i] && rt_state[i] == ST_SLOT && rt_addr[i][10:9] == 2'(b))
          slot_waiters[b] = slot_waiters[b] | ENTRIES'(1) << i;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      wake_slot[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (slot_waiters[b][i])
          wake_slot[i] = wake_all[b] || (wake_one[b] && (older_rows[i] & slot_waiters[b]) == '0);
      end
    end
    slot_retry = out_wait_slot && (release_write[e1_bank] || fill_release[e1_bank]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      slot_pass_late <= '0;
    else
      slot_pass_late <= slot_pass;
  end

  // Request table

  logic [ENTRIES-1:0] new_order;
  logic [ENTRIES-1:0] order_last;
  logic [ENTRIES-1:0] wake;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      new_order[i] = rt_valid[i] && rt_addr[i][39:7] == new_addr[39:7] && !pass_mask[i];
      order_last[i] = pass_valid && rt_state[i] == ST_ORDER && order_rows[i] == ENTRIES'(1) << pass_entry;
      // the read miss that passes at its store step is itself locked on the MSHR it frees
      wake[i] = rt_valid[i] && !pass_mask[i]
             && ((rt_state[i] == ST_LOCK && wake_owner_valid && rt_owner[i] == wake_owner)
              || (rt_state[i] == ST_WAY && wake_set_valid && rt_addr[i][15:9] == wake_set)
              || (rt_state[i] == ST_MSHR && wake_mshr)
              || wake_slot[i]
              || (order_last[i] && !pass_locks)
              || (slot_retry && e1_entry == ENTRY_W'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rt_valid <= '0;
      rt_woken <= '0;
      rt_slot_wake <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (new_valid && !take_new)
        fifo_tail <= fifo_tail + 1'b1;
      if (take_fifo)
        fifo_head <= fifo_head + 1'b1;
      fifo_count <= fifo_count + (ENTRY_W + 1)'(new_valid && !take_new) - (ENTRY_W + 1)'(take_fifo);

      for (int i = 0; i < ENTRIES; i++) begin
        if (wake[i])
          rt_woken[i] <= 1'b1;
        if (take_woken && woken_hot[i])
          rt_woken[i] <= 1'b0;
        if (request_step && e1_entry == ENTRY_W'(i))
          rt_slot_wake[i] <= 1'b0;
        if (wake_slot[i] || (slot_retry && e1_entry == ENTRY_W'(i)))
          rt_slot_wake[i] <= 1'b1;
        if (pass_mask[i])
          rt_valid[i] <= 1'b0;
        if (new_valid && alloc_entry == ENTRY_W'(i)) begin
          rt_valid[i] <= 1'b1;
          rt_woken[i] <= 1'b0;
          rt_slot_wake[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_valid && !take_new)
      fifo_entry[fifo_tail] <= alloc_entry;

    for (int i = 0; i < ENTRIES; i++) begin
      // the column of a request that has passed is cleared everywhere
      rt_order[i] <= rt_order[i] & ~pass_mask;
      rt_older[i] <= rt_older[i] & ~pass_mask;

      if (wake[i])
        rt_state[i] <= ST_QUEUED;
      if (order_last[i] && pass_locks) begin
        rt_state[i] <= ST_LOCK;
        rt_owner[i] <= pass_owner;
      end

      // The request at E2 decides to wait against tables that already hold every
  // earlier event, and every later event finds it waiting, so no wake is lost.
      if (request_step && e1_entry == ENTRY_W'(i)) begin
        if (out_order)
          rt_state[i] <= ST_ORDER;
        if (out_lock) begin
          rt_state[i] <= ST_LOCK;
          rt_owner[i] <= lock_owner;
        end
        if (out_miss && !e1_write) begin
          rt_state[i] <= ST_LOCK;
          rt_owner[i] <= OWNER_W'(mshr_alloc_index);
        end
        if (out_wait_mshr)
          rt_state[i] <= ST_MSHR;
        if (out_wait_slot && !slot_retry)
          rt_state[i] <= ST_SLOT;
        if (out_wait_way)
          rt_state[i] <= ST_WAY;
      end

      if (new_valid && alloc_entry == ENTRY_W'(i)) begin
        rt_order[i] <= new_order;
        rt_older[i] <= rt_valid & ~pass_mask;
        rt_state[i] <= ST_QUEUED;
      end
    end
  end

  // fields written once when a request enters the table
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (new_valid && alloc_entry == ENTRY_W'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic            write_q;
    logic [39:6]     addr_q;
    logic [ID_W-1:0] id_q;
    logic [SLOT_W-1:0] slot_q;
    logic [3:0]      dirty_q;

    always_ff @(posedge entry_clk) begin
      write_q <= new_write;
      addr_q <= new_addr;
      id_q <= new_id;
      slot_q <= new_slot;
      dirty_q <= new_dirty;
    end

    assign rt_write[i] = write_q;
    assign rt_addr[i] = addr_q;
    assign rt_id[i] = id_q;
    assign rt_slot[i] = slot_q;
    assign rt_dirty[i] = dirty_q;
  end

  // Line buffer contexts

  // A write's line, ID and dirty sectors enter its slot's context from the
  // E1 registers while the write is at E1. It got there only once the context
  // was free, so the message of the write before it has read them. Its way
  // and MSHR load at the same edges, and the last load is the one at its hit
  // or miss, because the write leaves E1 there. A hit's way is its miss way.
  assign context_load = e1_valid && !e1_message && e1_write;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_write_slot
    if (i % 8 < WRITE_SLOTS) begin : g_used
      logic slot_clk;

      l2c_clock_gate u_gate (
        .clk       (clk),
        .enable    (context_load && {e1_bank, e1_slot} == 5'(i)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      logic [39:11]    line_q;
      logic [8:7]      offset_q;
      logic [ID_W-1:0] id_q;
      logic [3:0]      dirty_q;
      logic [1:0]      way_q;
      logic [2:0]      mshr_q;

      always_ff @(posedge slot_clk) begin
        line_q <= e1_addr[39:11];
        offset_q <= e1_addr[8:7];
        id_q <= e1_id;
        dirty_q <= e1_dirty;
        way_q <= miss_way;
        mshr_q <= mshr_alloc_index;
      end

      // Only a write of this bank loads the context, so the bank bits of the
      // line are those of the context and are not stored.
      assign ws_line[i] = {line_q, 2'(i / 8), offset_q};
      assign ws_id[i] = id_q;
      assign ws_dirty[i] = dirty_q;
      assign ws_way[i] = way_q;
      assign ws_mshr[i] = mshr_q;
    end else begin : g_unused
      assign ws_line[i] = '0;
      assign ws_id[i] = '0;
      assign ws_dirty[i] = '0;
      assign ws_way[i] = '0;
      assign ws_mshr[i] = '0;
    end
  end

  // Slot 7 of a bank does not exist, and slot 6 never holds a write, so
  // their contexts are written by no one and drop out in synthesis.
  logic [4:0] take_index;

  assign take_index = {e1_bank, fill_slot_index};

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (reset || i % 8 >= WRITE_SLOTS) begin
        ws_issued[i] <= 1'b0;
        ws_miss[i] <= 1'b0;
      end else if (message_write == 5'(i)) begin
        if (out_write_hit)
          ws_issued[i] <= 1'b1;
        if (out_miss && e1_write)
          ws_miss[i] <= 1'b1;
        if (out_write_done || (out_store_done && write_slot_message && !message_miss))
          ws_issued[i] <= 1'b0;
        if (out_store_done && message_miss)
          ws_miss[i] <= 1'b0;
      end
    end
  end

  assign fs_held = ~(ws_issued | ws_miss);

  // A write hit's line stays locked until its write done or write grow, so
  // its run is kept here for the grow's search. The grow clears the size,
  // because it frees the run at once and its replay after a window wait
  // must not free it again. Only the grow's message payload reads the run,
  // many cycles after the hit, so the run is written a cycle after E2 from a
  // register, and the E2 outcome does not reach every slot's enable.
  logic       old_run_load;
  logic [4:0] old_run_index;
  logic [4:0] old_run_ptr;
  logic [3:0] old_run_enc;

  always_ff @(posedge clk) begin
    if (reset)
      old_run_load <= 1'b0;
    else
      old_run_load <= out_write_hit || out_write_grow;
    old_run_index <= message_write;
    old_run_ptr <= hit_ptr;
    old_run_enc <= out_write_hit ? hit_enc : ENC_ZERO;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (i % 8 < WRITE_SLOTS && old_run_load && old_run_index == 5'(i)) begin
        ws_old_ptr[i] <= old_run_ptr;
        ws_old_size[i] <= enc_segments(old_run_enc);
      end
      if (i % 8 < SLOTS && offer_take && take_index == 5'(i)) begin
        fs_way[i] <= miss_way;
        fs_mshr[i] <= mshr_alloc_index;
        fs_set[i] <= e1_set[6:2];
      end
    end
  end

  // request table entry of a read miss, by MSHR
  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHRS; m++) begin
      if (offer_take && mshr_alloc_index == 3'(m))
        mshr_entry[m] <= e1_entry;
    end
  end

  // Messages

  logic [4:0]       slot_set [CONTEXTS];
  logic [BANKS-1:0] fill_done;
  logic [BANKS-1:0] write_done;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++)
      slot_set[i] = fs_held[i] ? fs_set[i] : ws_line[i][15:11];
    for (int b = 0; b < BANKS; b++) begin
      fill_done[b] = msg_valid[b] && msg_kind[b] == MSG_STORE_DONE && fs_held[8 * b + 32'(msg_slot[b])];
      write_done[b] = msg_valid[b] && (msg_kind[b] == MSG_STORE_DONE || msg_kind[b] == MSG_WRITE_DONE)
                   && !fill_done[b];
    end
  end

  // A write's slot goes back to the input stage from these registers in the
  // cycle after its write done or store done arrives, and that message goes
  // on to its lookup. Until that lookup the write's context stays busy, which
  // keeps the slot from read misses and its next write out of E1. A read
  // miss's slot goes back to read misses as its store step begins, and its
  // store done, which takes no lookup, hands it back to writes and lets the
  // memory queue send the next line read into it.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_release <= '0;
      slot_release <= '0;
      slot_release_fill <= '0;
      context_release <= 1'b0;
      context_busy <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        fill_release[b] <= store_read_next && store_read_bank == 2'(b);
      slot_release <= fill_done | write_done;
      slot_release_fill <= fill_done;
      context_release <= write_push;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (write_done[i / 8] && msg_slot[i / 8] == SLOT_W'(i % 8))
          context_busy[i] <= 1'b1;
        else if (write_push && message_write == 5'(i))
          context_busy[i] <= 1'b0;
      end
    end
    fill_release_slot <= store_read_slot;
    slot_release_slot <= msg_slot;
    context_release_bank <= e1_bank;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      slot_context_busy[b] = context_busy[8 * b +: SLOTS];
    slot_store_release = fill_release;
    for (int b = 0; b < BANKS; b++)
      slot_store_release_slot[b] = fill_release_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mq_pending <= '0;
      mq_sleep <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (msg_valid[b] && !fill_done[b]) begin
          mq_pending[8 * b + 32'(msg_slot[b])] <= 1'b1;
          mq_sleep[8 * b + 32'(msg_slot[b])] <= 1'b0;
        end
        for (int s = 0; s < SLOTS; s++) begin
          if (mq_sleep[8 * b + s] && wake_set_valid && wake_set[1:0] == 2'(b) && slot_set[8 * b + s] == wake_set[6:2])
            mq_sleep[8 * b + s] <= 1'b0;
        end
      end
      if (pay_load)
        mq_pending[message_pick] <= 1'b0;
      if (sq_sleep) begin
        mq_pending[{sq_bank, sq_slot}] <= 1'b1;
        mq_sleep[{sq_bank, sq_slot}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (msg_valid[b]) begin
        mq_kind[8 * b + 32'(msg_slot[b])] <= msg_kind[b];
        mq_enc[8 * b + 32'(msg_slot[b])] <= msg_enc[b];
      end
    end
  end

endmodule
