// Command queue and line pipeline of a bank. Reads, evictions and writes go
// from the queue head into the array pipeline in order, and a store and read
// stays at the head after its store to go on as a read. E6 passes the line
// to the decompressor's adders one chunk a cycle, and from E7 a read returns
// its beat, an eviction sends its sectors and a write merges the old line
// into its slot. Merged and filled slots then wait in turn for one
// compressor pass, whose result goes back to its buffer, into the array in
// place, or straight to a message. Array writes of merges and stores take the
// rotation in cycles that no read needs, and every message waits in a queue
// of one entry per slot for the single message register.
module l2c_bank_ctrl
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_n,

  // command port
  input  logic                  cmd_valid,
  input  logic [2:0]            cmd_op,
  input  logic [4:0]            cmd_set,
  input  logic [4:0]            cmd_ptr,
  input  logic [3:0]            cmd_enc,
  input  logic [3:0]            cmd_dirty,
  input  logic                  cmd_half,
  input  logic [ID_W-1:0]       cmd_id,
  input  logic [39:7]           cmd_line,
  input  logic [SLOT_W-1:0]     cmd_slot,
  input  logic                  cmd_raw,
  output logic                  cmd_credit,

  // messages
  output logic                  msg_valid,
  output logic [1:0]            msg_kind,
  output logic [SLOT_W-1:0]     msg_slot,
  output logic [3:0]            msg_enc,
  output logic [2:0]            msg_size,

  // a stored slot, toward the memory queue
  output logic                  fill_free,
  output logic [SLOT_W-1:0]     fill_free_slot,

  // array access
  output logic                  ram_access,
  output logic                  ram_write,
  output logic [4:0]            ram_set,
  output logic [4:0]            ram_ptr,
  output logic [2:0]            ram_size,
  output logic                  array_load,
  output logic                  line_load,
  output logic [SEG_W/16-1:0]   rotate_write_state,
  output logic [SEG_W/16-1:0]   rotate_read_busy,
  output logic [SEG_W/16-1:0][1:0] rotate_write_amount,
  output logic [SEG_W/16-1:0][1:0] rotate_read_amount,
  output logic [SEG_W/16-1:0]   rotate_write_image,
  output logic [SLOTS-1:0]      store_select_next,

  // decompressor
  output logic [3:0]            line_enc_next,
  output logic [3:0]            decomp_chunk_next,
  output logic                  decomp_operand_load,
  output logic                  decomp_half,
  output logic                  decomp_hold,

  // line buffers
  output logic                  merge_valid,
  output logic [SLOT_W-1:0]     merge_slot,
  output logic [3:0]            merge_chunk,
  input  logic                  merge_grant,
  input  logic                  merge_last,
  input  logic [SLOT_W-1:0]     merge_last_slot,
  input  logic                  merge_written,
  input  logic [3:0]            merge_written_chunk,
  input  logic                  fill_written,
  input  logic                  fill_written_half,
  input  logic                  fill_done,
  input  logic [SLOT_W-1:0]     fill_done_slot,
  input  logic                  fill_done_raw,
  input  logic [SLOTS-1:0]      swap,
  output logic                  image_write,
  input  logic                  image_grant,
  output logic [SLOT_W-1:0]     read_slot_next,
  output logic [3:0]            read_chunk_next,

  // compressor
  output logic                  chunk_valid,
  output logic                  chunk_first,
  output logic                  chunk_last,
  output logic [SLOT_W-1:0]     chunk_slot,
  input  logic                  comp_hold,
  input  logic                  comp_done,
  input  logic [SLOT_W-1:0]     comp_done_slot,
  input  logic [3:0]            comp_done_enc,
  input  logic [3:0]            comp_message_enc,
  input  logic [SLOT_W-1:0]     image_slot,
  output logic                  image_release,

  // outputs
  output logic                  ret_push,
  output logic [ID_W-1:0]       ret_push_id,
  input  logic                  ret_full,
  output logic                  wb_push,
  output logic [39:6]           wb_push_addr,
  output logic [1:0]            wb_push_sector,
  input  logic                  wb_busy
);

  localparam int CHUNKS = 16 / LANES;
  localparam int HALF_CHUNKS = LANES >= 8 ? 1 : 8 / LANES;
  localparam int QUEUE = CMD_DEPTH - 1;
  localparam int LABEL_SLOT = 7 + ID_W;

  typedef struct packed {
    logic [2:0]        op;
    logic [4:0]        set;
    logic [4:0]        ptr;
    logic [3:0]        enc;
    logic [3:0]        dirty;
    logic              half;
    logic [39:7]       label;
    logic              raw;
  } command_t;

  typedef enum logic [1:0] {
    KIND_READ,
    KIND_EVICT,
    KIND_WRITE
  } kind_t;

  // command input register
  logic     in_valid;
  command_t in_cmd;
  logic     in_hold;

  // A command needs its request ID (read), its line address (evict), its
  // slot (write, store) or the slot and the ID (store and read), so they share
  // one field from here on, the slot above the ID.
  logic [39:7] cmd_label;

  always_comb begin
    cmd_label = cmd_line;
    if (cmd_op == CMD_READ || cmd_op == CMD_STORE_READ)
      cmd_label[7 +: ID_W] = cmd_id;
    if (cmd_op != CMD_READ && cmd_op != CMD_EVICT)
      cmd_label[LABEL_SLOT +: SLOT_W] = cmd_slot;
  end

  // the port reset clears the input register directly, so a command in the
  // first cycle after reset is kept while the registered reset still runs
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else if (!in_hold)
      in_valid <= cmd_valid;
  end

  always_ff @(posedge clk) begin
    if (!in_hold) begin
      in_cmd.op <= cmd_op;
      in_cmd.set <= cmd_set;
      in_cmd.ptr <= cmd_ptr;
      in_cmd.enc <= cmd_enc;
      in_cmd.dirty <= cmd_dirty;
      in_cmd.half <= cmd_half;
      in_cmd.label <= cmd_label;
      in_cmd.raw <= cmd_raw;
    end
  end

  // command queue behind the input register. A read goes straight on from the
  // input register when the queue is empty.
  command_t   queue [QUEUE];
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [2:0] queue_count;
  logic       queue_empty;
  logic       head_valid;
  command_t   head;
  logic       pop;
  logic       in_taken;
  logic       in_enqueue;

  assign queue_empty = queue_count == 3'd0;
  assign head_valid = !queue_empty || in_valid;
  assign head = queue_empty ? in_cmd : queue[queue_read];
  assign in_taken = pop && queue_empty;
  assign in_enqueue = in_valid && !in_taken && (queue_count != 3'(QUEUE) || pop);
  assign in_hold = in_valid && !in_taken && !in_enqueue;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (pop && !queue_empty)
        queue_read <= queue_read == 3'(QUEUE - 1) ? 3'd0 : queue_read + 3'd1;
      if (in_enqueue)
        queue_write <= queue_write == 3'(QUEUE - 1) ? 3'd0 : queue_write + 3'd1;
      queue_count <= queue_count + {2'd0, in_enqueue} - {2'd0, pop && !queue_empty};
    end
  end

  always_ff @(posedge clk) begin
    if (in_enqueue)
      queue[queue_write] <= in_cmd;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cmd_credit <= 1'b0;
    else
      cmd_credit <= pop;
  end

  // array pipeline
  logic   e4_valid;
  logic   e5_valid;
  logic   e6_valid;
  kind_t  e4_kind;
  kind_t  e5_kind;
  kind_t  e6_kind;
  logic [3:0]        e4_enc;
  logic [3:0]        e5_enc;
  logic [1:0]        e4_ptr;
  logic [1:0]        e5_ptr;
  logic              e4_half;
  logic              e5_half;
  logic              e6_half;
  logic [3:0]        e4_dirty;
  logic [3:0]        e5_dirty;
  logic [39:7]       e4_label;
  logic [39:7]       e5_label;
  logic [39:7]       e6_label;
  logic [3:0]        e6_dirty_left;
  logic [3:0]        e6_step;
  logic              e6_hold;
  logic              read_busy_q;

  logic e6_finish;
  logic e6_accept;
  logic e6_issue;
  logic e5_move;
  logic e5_accept;
  logic e5_load;
  logic ram_free;

  // Read data wait at the macro outputs while the array register is full. The
  // macro holds rd_out while ce_in is low, and no access starts until the
  // waiting data have moved on.
  assign e6_accept = !e6_valid || e6_finish;
  assign e5_move = e5_valid && e6_accept;
  assign e5_accept = !e5_valid || e5_move;
  assign e5_load = e4_valid && e5_accept;
  assign ram_free = !e4_valid || e5_load;

  // array writes of merges in place and of stores
  logic                  write_valid;
  logic                  write_go;
  logic                  write_take;
  logic                  write_store;
  logic                  write_told;
  logic                  store_early;
  logic [SLOT_W-1:0]     write_slot;
  logic [4:0]            write_set;
  logic [4:0]            write_ptr;
  logic [2:0]            write_size;
  logic [3:0]            write_enc;
  logic [1:0]            write_amount;
  logic                  write_image;
  logic [READ_SLOT-1:0]  place_pending;
  logic                  place_any;
  logic [SLOT_W-1:0]     place_pick;

  // write slot records, taken as the write command issues
  logic [4:0] slot_set [READ_SLOT];
  logic [4:0] slot_ptr [READ_SLOT];
  logic [2:0] slot_old_size [READ_SLOT];
  logic       slot_raw [READ_SLOT];

  // A slot's next compressor pass is a fill's from its last fill beat and a
  // merge's from its write command. The read slot takes fills only.
  logic [SLOTS-1:0]     slot_fill;
  logic [READ_SLOT-1:0] slot_fill_q;

  // in-place writes waiting for the write register
  logic       place_image [READ_SLOT];
  logic [3:0] place_enc [READ_SLOT];

  // issue from the queue head
  logic [SLOT_W-1:0] head_slot;
  logic head_read;
  logic head_evict;
  logic head_write;
  logic head_store;
  logic head_go;
  logic issue_read;
  logic issue_evict;
  logic issue_write;
  logic store_empty;
  logic store_take;
  logic drop;
  logic read_access;

  // image of the head's slot not yet back in its buffer
  logic image_behind;

  // A store and read stays at the head after its store, as a read.
  logic head_store_read;
  logic head_stored;

  assign head_slot = head.label[LABEL_SLOT +: SLOT_W];
  assign head_store_read = head.op == CMD_STORE_READ;
  assign head_read = head.op == CMD_READ || (head_store_read && head_stored);
  assign head_evict = head.op == CMD_EVICT && head.dirty != 4'd0;
  assign head_write = head.op == CMD_WRITE;
  assign head_store = head.op == CMD_STORE || (head_store_read && !head_stored);

  // A pending array write holds the queue and goes first. The in-place write
  // of a merge can therefore follow commands that left the queue after its
  // write command. Nothing behind it can touch the line, because the top keeps
  // it locked until write done, frees its tail segments only then, and grants
  // no store into a locked line's segments.
  assign head_go = head_valid && !write_valid && !place_any;
  assign issue_read = head_go && head_read && ram_free;
  assign issue_evict = head_go && head_evict && ram_free;
  assign issue_write = head_go && head_write && ram_free;
  assign store_empty = head_go && head_store && enc_segments(head.enc) == 3'd0;
  assign store_take = head_go && head_store && enc_segments(head.enc) != 3'd0 && !image_behind;
  assign drop = head_go && !head_read && !head_evict && !head_write && !head_store;
  assign pop = issue_read || issue_evict || issue_write || ((store_empty || store_take) && !head_store_read) || drop;
  assign read_access = issue_read || issue_evict || issue_write;

  always_ff @(posedge clk) begin
    if (rst || pop)
      head_stored <= 1'b0;
    else if (store_empty || store_take)
      head_stored <= 1'b1;
  end

  // array access
  assign ram_access = read_access || write_go;
  assign ram_write = write_go;
  assign ram_set = write_go ? write_set : head.set;
  assign ram_ptr = write_go ? write_ptr : head.ptr;
  assign ram_size = write_go ? write_size : enc_segments(head.enc);

  always_ff @(posedge clk) begin
    if (rst)
      e4_valid <= 1'b0;
    else if (read_access)
      e4_valid <= 1'b1;
    else if (e5_load)
      e4_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_access) begin
      if (head_read)
        e4_kind <= KIND_READ;
      else if (head_evict)
        e4_kind <= KIND_EVICT;
      else
        e4_kind <= KIND_WRITE;
      e4_enc <= head.enc;
      e4_ptr <= head.ptr[1:0];
      e4_half <= head.half;
      e4_dirty <= head.dirty;
      e4_label <= head.label;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      e5_valid <= 1'b0;
    else if (e5_load)
      e5_valid <= 1'b1;
    else if (e5_move)
      e5_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (e5_load) begin
      e5_kind <= e4_kind;
      e5_enc <= e4_enc;
      e5_ptr <= e4_ptr;
      e5_half <= e4_half;
      e5_dirty <= e4_dirty;
      e5_label <= e4_label;
    end
  end

  // The rotation serves a write when no read moves from E5 to E6 and no read
  // data wait at the macro outputs behind a full E5. A read arriving in E4
  // may still move into an empty E5 at the write's edge, since the array
  // register samples the macro before the write changes its output.
  assign write_go = write_valid && !read_busy_q;
  assign array_load = e5_load;
  assign line_load = e5_move;

  // chunk selection at the line register
  logic [1:0] sector;
  logic       last_sector;
  logic       half_sel;
  logic       step_last_half;
  logic       step_last_line;
  logic       finish_read;
  logic       finish_evict;
  logic       finish_write;

  always_comb begin
    sector = 2'd3;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if (e6_dirty_left[bit_index])
        sector = 2'(bit_index);
    end
  end

  assign last_sector = (e6_dirty_left & (e6_dirty_left - 4'd1)) == 4'd0;
  assign half_sel = e6_kind == KIND_EVICT ? sector[1] : e6_half;
  assign step_last_half = e6_step == 4'(HALF_CHUNKS - 1);
  assign step_last_line = e6_step == 4'(CHUNKS - 1);

  // adder stage
  logic              e7_valid;
  kind_t             e7_kind;
  logic              e7_last;
  logic [3:0]        e7_step;
  logic              e7_half;
  logic [1:0]        e7_sector;
  logic [39:7]       e7_label;
  logic              e7_move;
  logic              e7_accept;

  // A chunk waits in E7 until its register has room, and E6 passes no chunk
  // to E7 meanwhile. The hold register takes a half's first chunk and every
  // merge chunk, and it is free while merge_grant is high.
  assign decomp_hold = e7_valid && (e7_kind == KIND_WRITE || !e7_last) && merge_grant;
  assign ret_push = e7_valid && e7_kind == KIND_READ && e7_last && !ret_full;
  assign ret_push_id = e7_label[7 +: ID_W];
  assign wb_push = e7_valid && e7_kind == KIND_EVICT && e7_last && !wb_busy;
  assign wb_push_addr = {e7_label, e7_sector[1]};
  assign wb_push_sector = e7_sector[0] ? 2'b10 : 2'b01;
  assign merge_valid = e7_valid && e7_kind == KIND_WRITE;
  assign merge_slot = e7_label[LABEL_SLOT +: SLOT_W];
  assign merge_chunk = e7_step;

  assign e7_move = ret_push || wb_push || decomp_hold;
  assign e7_accept = !e7_valid || e7_move;
  assign e6_issue = e6_valid && e7_accept;

  assign finish_read = e6_issue && e6_kind == KIND_READ && step_last_half;
  assign finish_evict = e6_issue && e6_kind == KIND_EVICT && step_last_half && last_sector;
  assign finish_write = e6_issue && e6_kind == KIND_WRITE && step_last_line;
  assign e6_finish = finish_read || finish_evict || finish_write;

  assign decomp_operand_load = e6_issue;
  assign decomp_half = e7_half;

  always_ff @(posedge clk) begin
    if (rst)
      e6_valid <= 1'b0;
    else if (e5_move)
      e6_valid <= 1'b1;
    else if (e6_finish)
      e6_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (e5_move) begin
      e6_kind <= e5_kind;
      e6_half <= e5_half;
      e6_label <= e5_label;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      e7_valid <= 1'b0;
    else if (e6_issue)
      e7_valid <= 1'b1;
    else if (e7_move)
      e7_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (e6_issue) begin
      e7_kind <= e6_kind;
      e7_last <= step_last_half;
      e7_step <= e6_step;
      e7_half <= half_sel;
      e7_sector <= sector;
      e7_label <= e6_label;
    end
  end

  // step and dirty sectors of the next cycle
  logic [3:0] step_next;
  logic [3:0] dirty_next;
  kind_t      kind_next;
  logic       half_next;
  logic       valid_next;
  logic       end_next;

  always_comb begin
    step_next = e6_step;
    dirty_next = e6_dirty_left;
    if (e5_move) begin
      step_next = '0;
      dirty_next = e5_dirty;
    end else if (e6_issue) begin
      case (e6_kind)
        KIND_WRITE: begin
          step_next = e6_step + 4'd1;
        end
        KIND_EVICT: begin
          if (!step_last_half) begin
            step_next = e6_step + 4'd1;
          end else begin
            step_next = '0;
            dirty_next[sector] = 1'b0;
          end
        end
        default: begin
          if (!step_last_half)
            step_next = e6_step + 4'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    e6_step <= step_next;
    e6_dirty_left <= dirty_next;
  end

  // The decompressor takes the chunk and the code of the line at the rotation
  // from its own registers, loaded from these next-cycle values, so no select
  // logic sits in front of its wide muxes.
  always_comb begin
    kind_next = e6_kind;
    if (e5_move)
      kind_next = e5_kind;
  end

  assign line_enc_next = e5_load ? e4_enc : e5_enc;

  // an eviction's next beat is in half 1 once sectors 0 and 1 are done
  assign half_next = kind_next == KIND_EVICT ? dirty_next[1:0] == 2'b00 : (e5_move ? e5_half : e6_half);

  always_comb begin
    if (kind_next == KIND_WRITE)
      decomp_chunk_next = step_next;
    else if (LANES >= 16)
      decomp_chunk_next = 4'd0;
    else
      decomp_chunk_next = 4'(HALF_CHUNKS) * {3'd0, half_next} + step_next;
  end

  // E6 in the next cycle can't end there: a merge short of its last chunk, or
  // a read or eviction short of its last beat
  assign valid_next = e5_move || (e6_valid && !e6_finish);

  always_comb begin
    if (kind_next == KIND_WRITE)
      end_next = step_next == 4'(CHUNKS - 1);
    else
      end_next = step_next == 4'(HALF_CHUNKS - 1) && (kind_next != KIND_EVICT || (dirty_next & (dirty_next - 4'd1)) == 4'd0);
  end

  always_ff @(posedge clk) begin
    if (rst)
      e6_hold <= 1'b0;
    else
      e6_hold <= valid_next && !end_next;
  end

  // The rotation's read claim, e5_valid && (e4_valid || !e6_hold), is
  // registered from the next-cycle values of those three. As a gate behind
  // them it drove every rotation select and was the bank's worst path.
  logic e4_valid_next;
  logic e5_valid_next;

  assign e4_valid_next = read_access || (e4_valid && !e5_load);
  assign e5_valid_next = e5_load || (e5_valid && !e5_move);

  logic read_busy_next;

  assign read_busy_next = e5_valid_next && (e4_valid_next || !(valid_next && !end_next));

  always_ff @(posedge clk) begin
    if (rst)
      read_busy_q <= 1'b0;
    else
      read_busy_q <= read_busy_next;
  end

  // write slot records
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < READ_SLOT; slot++) begin
      if (issue_write && head_slot == SLOT_W'(slot)) begin
        slot_set[slot] <= head.set;
        slot_ptr[slot] <= head.ptr;
        slot_old_size[slot] <= enc_segments(head.enc);
        slot_raw[slot] <= head.raw;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < READ_SLOT; slot++) begin
      if (fill_done && fill_done_slot == SLOT_W'(slot))
        slot_fill_q[slot] <= 1'b1;
      else if (issue_write && head_slot == SLOT_W'(slot))
        slot_fill_q[slot] <= 1'b0;
    end
  end

  assign slot_fill = {{(SLOTS - READ_SLOT){1'b1}}, slot_fill_q};

  // lines ready for the compressor, in the order they became ready
  logic              ready_fill;
  logic              ready_merge;
  logic              merge_raw;
  logic [2:0]        merge_old_size;
  logic [SLOT_W-1:0] ready_slot [SLOTS];
  logic [2:0]        ready_read;
  logic [2:0]        ready_write;
  logic [2:0]        ready_count;
  logic              ready_new;
  logic [SLOT_W-1:0] ready_new_slot;
  logic              ready_take;
  logic              ready_pop;
  logic              ready_bypass;
  logic              ready_push;

  assign merge_raw = slot_raw[merge_last_slot];
  assign merge_old_size = slot_old_size[merge_last_slot];
  assign ready_fill = fill_written && !fill_written_half && !fill_done_raw;
  assign ready_merge = merge_written && merge_written_chunk == 4'd0 && !merge_raw;

  // A line is ready once its first beat or chunk is in its buffer. A fill
  // beat holds the merge path, so a fill and a merge never become ready in
  // the same cycle. A line goes straight to an idle feed.
  assign ready_new = ready_fill || ready_merge;
  assign ready_new_slot = fill_written ? fill_done_slot : merge_last_slot;
  assign ready_bypass = ready_take && ready_count == 3'd0 && ready_new;
  assign ready_push = ready_new && !ready_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_read <= '0;
      ready_write <= '0;
      ready_count <= '0;
    end else begin
      if (ready_pop)
        ready_read <= ready_read == 3'(SLOTS - 1) ? 3'd0 : ready_read + 3'd1;
      if (ready_push)
        ready_write <= ready_write == 3'(SLOTS - 1) ? 3'd0 : ready_write + 3'd1;
      ready_count <= ready_count + {2'd0, ready_push} - {2'd0, ready_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (ready_push)
      ready_slot[ready_write] <= ready_new_slot;
  end

  // Compressor feed. The next line starts right behind the last chunk, and
  // the compressor registers each chunk, so it comes straight from the read
  // port of the line buffers. That port's select registers sit in the line
  // buffers and load from the feed's next slot and chunk.
  logic              feed_valid;
  logic [SLOT_W-1:0] feed_slot;
  logic [3:0]        feed_chunk;
  logic [SLOT_W-1:0] feed_slot_next;
  logic [3:0]        feed_chunk_next;
  logic              feed_end;

  // The feed runs behind the line that is still being written, so it waits
  // for a chunk of that line that its merge or second fill beat has not yet
  // put into the buffer. These registers name that line and its next chunk.
  logic              fill_open;
  logic [SLOT_W-1:0] fill_open_slot;
  logic              merge_open;
  logic [SLOT_W-1:0] merge_open_slot;
  logic [3:0]        merge_open_chunk;
  logic              feed_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_open <= 1'b0;
      merge_open <= 1'b0;
    end else begin
      if (fill_written)
        fill_open <= !fill_written_half;
      if (merge_written)
        merge_open <= merge_written_chunk != 4'(CHUNKS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_written)
      fill_open_slot <= fill_done_slot;
    if (merge_written) begin
      merge_open_slot <= merge_last_slot;
      merge_open_chunk <= merge_written_chunk + 4'd1;
    end
  end

  assign feed_wait = (fill_open && feed_slot == fill_open_slot && feed_chunk >= 4'(HALF_CHUNKS))
                  || (merge_open && feed_slot == merge_open_slot && feed_chunk >= merge_open_chunk);
  assign chunk_valid = feed_valid && !comp_hold && !feed_wait;
  assign chunk_first = feed_chunk == 4'd0;
  assign chunk_last = feed_chunk == 4'(CHUNKS - 1);
  assign chunk_slot = feed_slot;
  assign feed_end = chunk_valid && chunk_last;
  assign ready_take = !feed_valid || feed_end;
  assign ready_pop = ready_take && ready_count != 3'd0;
  assign read_slot_next = feed_slot_next;
  assign read_chunk_next = feed_chunk_next;

  always_ff @(posedge clk) begin
    if (rst)
      feed_valid <= 1'b0;
    else if (ready_pop || ready_bypass)
      feed_valid <= 1'b1;
    else if (feed_end)
      feed_valid <= 1'b0;
  end

  always_comb begin
    feed_slot_next = feed_slot;
    feed_chunk_next = feed_chunk;
    if (ready_pop) begin
      feed_slot_next = ready_slot[ready_read];
      feed_chunk_next = '0;
    end else if (ready_bypass) begin
      feed_slot_next = ready_new_slot;
      feed_chunk_next = '0;
    end else if (chunk_valid) begin
      feed_chunk_next = feed_chunk + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    feed_slot <= feed_slot_next;
    feed_chunk <= feed_chunk_next;
  end

  // compressor results
  logic       done_fill;
  logic       done_image;
  logic [2:0] done_size;
  logic [2:0] done_old_size;
  logic       done_message;
  logic [1:0] done_kind;
  logic       done_back;
  logic       done_place;
  logic       back_valid;

  assign done_fill = slot_fill[comp_done_slot];
  assign done_image = comp_done_enc >= ENC_REP8 && comp_done_enc <= ENC_B2D1;
  assign done_size = enc_segments(comp_done_enc);
  assign done_old_size = slot_old_size[comp_done_slot];

  // A fill or a growing merge sends its message in the pack cycle, while its
  // image still goes back to its buffer. The store comes back through the top
  // and the command queue many cycles later, and it is held at the queue head
  // while its slot's image has not yet been written back. A merge that keeps
  // or shrinks its size is written in place, and a zero line writes nothing.
  always_comb begin
    done_message = 1'b0;
    done_kind = MSG_FILL_SIZE;
    done_back = 1'b0;
    done_place = 1'b0;
    if (comp_done) begin
      if (done_fill) begin
        done_kind = MSG_FILL_SIZE;
        done_back = done_image;
        done_message = 1'b1;
      end else if (done_size == 3'd0) begin
        done_kind = MSG_WRITE_DONE;
        done_message = 1'b1;
      end else if (done_size > done_old_size) begin
        done_kind = MSG_WRITE_GROW;
        done_back = done_image;
        done_message = 1'b1;
      end else begin
        done_place = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      back_valid <= 1'b0;
    else if (done_back)
      back_valid <= 1'b1;
    else if (image_grant)
      back_valid <= 1'b0;
  end

  // Only a store of codes 2 to 8 has an image to wait for. A store of no
  // segments (code 1) writes nothing, so it posts store done as it is taken
  // at the queue head, and a raw store reads the fill beats themselves.
  assign image_write = back_valid;
  assign image_behind = back_valid && image_slot == head_slot && head.enc >= ENC_REP8 && head.enc <= ENC_B2D1;
  assign image_release = image_grant || (write_go && write_image);

  // merges waiting to be written in place; a raw merge skips the compressor
  logic place_raw;
  logic place_direct;

  assign place_raw = merge_last && merge_raw && merge_old_size == 3'd4;

  // with nothing else waiting, a result goes straight to the write register
  assign place_direct = done_place && write_take && !place_any && !store_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_pending <= '0;
    end else begin
      for (int slot = 0; slot < READ_SLOT; slot++) begin
        if ((done_place && !place_direct && comp_done_slot == SLOT_W'(slot)) || (place_raw && merge_last_slot == SLOT_W'(slot)))
          place_pending[slot] <= 1'b1;
        else if (write_take && place_any && place_pick == SLOT_W'(slot))
          place_pending[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < READ_SLOT; slot++) begin
      if (done_place && comp_done_slot == SLOT_W'(slot)) begin
        place_image[slot] <= done_image;
        place_enc[slot] <= comp_done_enc;
      end else if (place_raw && merge_last_slot == SLOT_W'(slot)) begin
        place_image[slot] <= 1'b0;
        place_enc[slot] <= ENC_RAW;
      end
    end
  end

  assign place_any = place_pending != '0;

  always_comb begin
    place_pick = '0;
    for (int slot = READ_SLOT - 1; slot >= 0; slot--) begin
      if (place_pending[slot])
        place_pick = SLOT_W'(slot);
    end
  end

  // Array write register. Merges in place go before a store at the head, but
  // a store that holds the register is written before any merge that became
  // pending after it, so an early store done stays within its two cycles.
  assign write_take = !write_valid || write_go;

  // A store whose array write is certain within two cycles sends store done
  // as it takes the write register: either no read claims the rotation in the
  // next cycle, or the only read ahead is in E4 and moves on through the
  // empty E5 and E6. The top hands the slot to a new line no sooner than
  // that message arrives, and the line's first beat reaches the buffer at
  // least five cycles later.
  assign store_early = store_take && (!read_busy_next || (!e5_valid && !e6_valid));

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else if (write_take)
      write_valid <= place_any || store_take || place_direct;
  end

`ifndef SYNTHESIS
  // a store told early is written in the cycle after its take or the next
  logic told_waited;

  always @(posedge clk) begin
    if (rst || !(write_valid && write_store && write_told))
      told_waited <= 1'b0;
    else
      told_waited <= !write_go;
    if (!rst && told_waited && write_valid && write_store && write_told && !write_go)
      $error("l2c_bank_ctrl: store of slot %0d told early is not written within two cycles", write_slot);
  end
`endif

  always_ff @(posedge clk) begin
    if (write_take && place_any) begin
      write_store <= 1'b0;
      write_slot <= place_pick;
      write_set <= slot_set[place_pick];
      write_ptr <= slot_ptr[place_pick];
      write_size <= enc_segments(place_enc[place_pick]);
      write_enc <= place_enc[place_pick];
      write_image <= place_image[place_pick];
      write_amount <= 2'd0 - slot_ptr[place_pick][1:0] + (!place_image[place_pick] && swap[place_pick] ? 2'd2 : 2'd0);
    end else if (place_direct) begin
      write_store <= 1'b0;
      write_slot <= comp_done_slot;
      write_set <= slot_set[comp_done_slot];
      write_ptr <= slot_ptr[comp_done_slot];
      write_size <= done_size;
      write_enc <= comp_done_enc;
      write_image <= done_image;
      write_amount <= 2'd0 - slot_ptr[comp_done_slot][1:0] + (!done_image && swap[comp_done_slot] ? 2'd2 : 2'd0);
    end else if (store_take) begin
      write_store <= 1'b1;
      write_told <= store_early;
      write_slot <= head_slot;
      write_set <= head.set;
      write_ptr <= head.ptr;
      write_size <= enc_segments(head.enc);
      write_enc <= head.enc;
      write_image <= 1'b0;
      write_amount <= 2'd0 - head.ptr[1:0] + (swap[head_slot] ? 2'd2 : 2'd0);
    end
  end

  // Each group of the rotation takes its select inputs from copies of its
  // own, loaded with the registers that they copy, so that placement can put
  // them beside that group's select. From one register each, the selects'
  // inputs spread over the whole bank and held its worst paths.
  logic       write_amount_load;
  logic [1:0] write_amount_next;

  always_comb begin
    write_amount_load = 1'b1;
    write_amount_next = 2'd0 - head.ptr[1:0] + (swap[head_slot] ? 2'd2 : 2'd0);
    if (write_take && place_any)
      write_amount_next = 2'd0 - slot_ptr[place_pick][1:0] + (!place_image[place_pick] && swap[place_pick] ? 2'd2 : 2'd0);
    else if (place_direct)
      write_amount_next = 2'd0 - slot_ptr[comp_done_slot][1:0] + (!done_image && swap[comp_done_slot] ? 2'd2 : 2'd0);
    else if (!store_take)
      write_amount_load = 1'b0;
  end

  // Next values of the copied registers, each computed once. The copies are
  // kept modules: flops with equal inputs in a flat netlist are merged back
  // into one, which undid copies written as plain registers.
  logic       rotate_busy_d;
  logic       rotate_write_d;
  logic [1:0] rotate_write_amount_d;
  logic [1:0] rotate_read_amount_d;
  logic       write_image_next;
  logic       rotate_write_image_d;

  always_comb begin
    write_image_next = 1'b0;
    if (write_take && place_any)
      write_image_next = place_image[place_pick];
    else if (place_direct)
      write_image_next = done_image;
  end

  assign rotate_busy_d = !rst && read_busy_next;
  assign rotate_write_d = !rst && (write_take ? (place_any || store_take || place_direct) : write_valid);
  assign rotate_write_amount_d = write_amount_load ? write_amount_next : write_amount;
  assign rotate_read_amount_d = e5_load ? e4_ptr : e5_ptr[1:0];
  assign rotate_write_image_d = write_amount_load ? write_image_next : write_image;

  for (genvar group = 0; group < SEG_W / 16; group++) begin : g_rotate_copy
    logic [6:0] copy_q;

    l2c_select_copy #(.WIDTH(7)) u_copy (
      .clk (clk),
      .d   ({rotate_write_image_d, rotate_busy_d, rotate_write_d, rotate_write_amount_d, rotate_read_amount_d}),
      .q   (copy_q)
    );

    assign rotate_write_image[group] = copy_q[6];
    assign rotate_read_busy[group] = copy_q[5];
    assign rotate_write_state[group] = copy_q[4];
    assign rotate_write_amount[group] = copy_q[3:2];
    assign rotate_read_amount[group] = copy_q[1:0];
  end

  // The line buffers keep a copy of the store select for every word of their
  // store read port, loaded from the same next-cycle value as this register.
  logic [SLOTS-1:0] store_select;

  always_comb begin
    store_select_next = store_select;
    if (write_take && place_any)
      store_select_next = place_image[place_pick] ? '0 : SLOTS'(1) << place_pick;
    else if (place_direct)
      store_select_next = done_image ? '0 : SLOTS'(1) << comp_done_slot;
    else if (store_take)
      store_select_next = SLOTS'(1) << head_slot;
  end

  always_ff @(posedge clk)
    store_select <= store_select_next;

  // message queue, one entry for each slot
  logic [SLOTS-1:0]  post;
  logic [1:0]        post_kind [SLOTS];
  logic [3:0]        post_enc [SLOTS];
  logic [SLOTS-1:0]  waiting;
  logic [1:0]        waiting_kind [SLOTS];
  logic [3:0]        waiting_enc [SLOTS];
  logic [SLOTS-1:0]  offer;
  logic [SLOT_W-1:0] offer_pick;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      post[slot] = 1'b0;
      post_kind[slot] = MSG_FILL_SIZE;
      post_enc[slot] = ENC_RAW;
      if (fill_done && fill_done_raw && fill_done_slot == SLOT_W'(slot)) begin
        post[slot] = 1'b1;
      end
      if (merge_last && merge_raw && merge_old_size != 3'd4 && merge_last_slot == SLOT_W'(slot)) begin
        post[slot] = 1'b1;
        post_kind[slot] = MSG_WRITE_GROW;
      end
      if (done_message && comp_done_slot == SLOT_W'(slot)) begin
        post[slot] = 1'b1;
        post_kind[slot] = done_kind;
        post_enc[slot] = comp_message_enc;
      end
      if (write_go && !write_store && write_slot == SLOT_W'(slot)) begin
        post[slot] = 1'b1;
        post_kind[slot] = MSG_WRITE_DONE;
        post_enc[slot] = write_enc;
      end
    end
  end

  // Store dones wait in a bit of their own for each slot, beside the slot's
  // entry, because a read miss's slot can get its next line's fill size while
  // the old line's store done still waits. At most one store done is posted
  // in a cycle, since each needs the write register or the queue head.
  logic              done_post;
  logic [SLOT_W-1:0] done_post_slot;
  logic [3:0]        done_post_enc;
  logic [SLOTS-1:0]  done_post_hot;
  logic [SLOTS-1:0]  done_held;
  logic [3:0]        done_held_enc [SLOTS];
  logic [SLOTS-1:0]  done_ready;
  logic [SLOT_W-1:0] done_turn;
  logic [SLOT_W-1:0] done_pick;
  logic [3:0]        done_pick_enc;
  logic              send_done;
  logic              send_other;

  assign done_post = store_early || store_empty || (write_go && write_store && !write_told);
  assign done_post_slot = write_go && write_store ? write_slot : head_slot;
  assign done_post_enc = write_go && write_store ? write_enc : head.enc;
  assign done_post_hot = done_post ? SLOTS'(1) << done_post_slot : '0;
  assign done_ready = done_held | done_post_hot;
  assign offer = waiting | post;

  // Store done goes after every other message, because the top only hands
  // the slot back to writes with it, while a fill size or a write message
  // starts the top's next step. A slot's other message waits behind its own
  // store done, and as soon as one does, store dones go first until it
  // leaves. Store dones take turns from done_turn, so a waiting one is passed
  // by at most one store done of each other slot.
  logic [SLOTS-1:0] offer_first;
  logic [SLOTS-1:0] offer_behind;
  logic [SLOTS-1:0] done_after_turn;

  always_comb begin
    offer_first = offer & ~done_ready;
    offer_behind = offer & done_ready;
    send_done = done_ready != '0 && (offer_behind != '0 || offer_first == '0);
    send_other = !send_done && offer_first != '0;

    offer_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (offer_first[slot])
        offer_pick = SLOT_W'(slot);
    end

    for (int slot = 0; slot < SLOTS; slot++)
      done_after_turn[slot] = done_ready[slot] && SLOT_W'(slot) >= done_turn;
    done_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (done_ready[slot])
        done_pick = SLOT_W'(slot);
    end
    if (done_after_turn != '0) begin
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (done_after_turn[slot])
          done_pick = SLOT_W'(slot);
      end
    end
    done_pick_enc = done_held[done_pick] ? done_held_enc[done_pick] : done_post_enc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      done_held <= '0;
      done_turn <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        waiting[slot] <= offer[slot] && !(send_other && offer_pick == SLOT_W'(slot));
        done_held[slot] <= done_ready[slot] && !(send_done && done_pick == SLOT_W'(slot));
      end
      if (send_done)
        done_turn <= done_pick + SLOT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (post[slot]) begin
        waiting_kind[slot] <= post_kind[slot];
        waiting_enc[slot] <= post_enc[slot];
      end
      if (done_post_hot[slot])
        done_held_enc[slot] <= done_post_enc;
    end
  end

`ifndef SYNTHESIS
  // a post must find its entry empty
  always @(posedge clk) begin
    if (!rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (post[slot] && waiting[slot])
          $error("l2c_bank_ctrl: message of slot %0d posted while the slot's last message still waits", slot);
        if (done_post_hot[slot] && done_held[slot])
          $error("l2c_bank_ctrl: store done of slot %0d posted while its last store done still waits", slot);
      end
    end
  end
`endif

  // message register
  always_ff @(posedge clk) begin
    if (rst)
      msg_valid <= 1'b0;
    else
      msg_valid <= send_done || send_other;
  end

  always_ff @(posedge clk) begin
    if (send_done) begin
      msg_slot <= done_pick;
      msg_kind <= MSG_STORE_DONE;
      msg_enc <= done_pick_enc;
      msg_size <= enc_segments(done_pick_enc);
    end else if (send_other) begin
      msg_slot <= offer_pick;
      msg_kind <= waiting[offer_pick] ? waiting_kind[offer_pick] : post_kind[offer_pick];
      msg_enc <= waiting[offer_pick] ? waiting_enc[offer_pick] : post_enc[offer_pick];
      msg_size <= enc_segments(waiting[offer_pick] ? waiting_enc[offer_pick] : post_enc[offer_pick]);
    end
  end

  // A stored slot is announced on a register of its own beside the fill
  // pins, in the cycle after its store done's post. The memory queue sends
  // the next line read into the slot from it, and it waits for no other
  // message. The four flops are a kept module, so that synthesis does not
  // merge them into other registers and placement can put them at the pins.
  l2c_select_copy #(.WIDTH(1 + SLOT_W)) u_fill_free (
    .clk (clk),
    .d   ({!rst && done_post, done_post_slot}),
    .q   ({fill_free, fill_free_slot})
  );

endmodule
