// Command queue and sequencing of a bank. Reads and evictions go from the
// queue head into the array pipeline, one per cycle, and wait only for the
// return and writeback registers. Writes, stores and fill compressions share
// one line engine around the compressor, which takes the queue and the fills
// in turn. While a write or a store runs, the queue behind it waits.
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

  // array access
  output logic                  ram_access,
  output logic                  ram_write,
  output logic [4:0]            ram_set,
  output logic [4:0]            ram_ptr,
  output logic [2:0]            ram_size,
  output logic                  array_load,
  output logic                  line_load,
  output logic                  rotate_write_state,
  output logic                  rotate_read_busy,
  output logic [1:0]            rotate_write_amount,
  output logic [1:0]            rotate_read_amount,

  // decompressor
  output logic [3:0]            line_enc_next,
  output logic [3:0]            decomp_chunk_next,
  output logic                  decomp_half,
  output logic                  decomp_hold,

  // line buffers
  output logic                  merge_valid,
  output logic [SLOT_W-1:0]     merge_slot,
  output logic [3:0]            merge_chunk,
  input  logic                  merge_grant,
  input  logic                  merge_busy,
  input  logic                  fill_done,
  input  logic [SLOT_W-1:0]     fill_done_slot,
  input  logic                  fill_done_raw,
  output logic [SLOT_W-1:0]     read_slot,

  // compressor
  output logic                  comp_start,
  output logic                  comp_encode,
  output logic                  comp_raw,
  output logic [3:0]            comp_enc,
  input  logic                  comp_done,
  input  logic [3:0]            comp_chosen,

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

  typedef struct packed {
    logic [2:0]        op;
    logic [4:0]        set;
    logic [4:0]        ptr;
    logic [3:0]        enc;
    logic [3:0]        dirty;
    logic              half;
    logic [ID_W-1:0]   id;
    logic [39:7]       line;
    logic [SLOT_W-1:0] slot;
    logic              raw;
  } command_t;

  typedef enum logic [1:0] {
    KIND_READ,
    KIND_EVICT,
    KIND_WRITE
  } kind_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_MERGE,
    ENGINE_SETTLE,
    ENGINE_CHOOSE,
    ENGINE_ENCODE,
    ENGINE_RAM_WRITE
  } engine_state_t;

  typedef enum logic [1:0] {
    JOB_FILL,
    JOB_WRITE,
    JOB_STORE
  } job_t;

  // command input register
  logic     in_valid;
  command_t in_cmd;
  logic     in_hold;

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
      in_cmd.id <= cmd_id;
      in_cmd.line <= cmd_line;
      in_cmd.slot <= cmd_slot;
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

  // line engine state
  engine_state_t     engine_state;
  job_t              job;
  logic [SLOT_W-1:0] job_slot;
  logic [4:0]        job_set;
  logic [4:0]        job_ptr;
  logic [2:0]        job_old_size;
  logic              job_raw;
  logic [3:0]        job_enc;
  logic              engine_idle;
  logic              queue_blocked;

  assign engine_idle = engine_state == ENGINE_IDLE;
  assign queue_blocked = !engine_idle && job != JOB_FILL;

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
  logic [ID_W-1:0]   e4_id;
  logic [ID_W-1:0]   e5_id;
  logic [ID_W-1:0]   e6_id;
  logic [3:0]        e4_dirty;
  logic [3:0]        e5_dirty;
  logic [39:7]       e4_line;
  logic [39:7]       e5_line;
  logic [39:7]       e6_line;
  logic [SLOT_W-1:0] e4_slot;
  logic [SLOT_W-1:0] e5_slot;
  logic [SLOT_W-1:0] e6_slot;
  logic [3:0]        e6_dirty_left;
  logic [3:0]        e6_step;

  logic e6_finish;
  logic e6_accept;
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

  // issue from the queue head
  logic head_read;
  logic head_evict;
  logic head_write;
  logic head_store;
  logic issue_read;
  logic issue_evict;
  logic drop;
  logic wants_engine;
  logic queue_go;
  logic fill_go;
  logic fill_turn;
  logic [SLOTS-1:0] fill_pending;
  logic [SLOTS-1:0] fill_raw;
  logic [SLOT_W-1:0] fill_pick;
  logic [SLOT_W-1:0] fill_last;

  assign head_read = head.op == CMD_READ;
  assign head_evict = head.op == CMD_EVICT && head.dirty != 4'd0;
  assign head_write = head.op == CMD_WRITE;
  assign head_store = head.op == CMD_STORE;

  assign issue_read = head_valid && !queue_blocked && head_read && ram_free;
  assign issue_evict = head_valid && !queue_blocked && head_evict && ram_free;
  assign drop = head_valid && !queue_blocked && !head_read && !head_evict && !head_write && !head_store;
  assign wants_engine = head_valid && !queue_blocked && (head_write || head_store);
  assign queue_go = wants_engine && engine_idle && (head_store || ram_free) && (fill_pending == '0 || !fill_turn);
  assign fill_go = engine_idle && fill_pending != '0 && !queue_go && (fill_turn || !wants_engine);
  assign pop = issue_read || issue_evict || drop || queue_go;

  // fills wait in slot order starting after the last one served
  always_comb begin
    logic found;
    found = 1'b0;
    fill_pick = '0;
    for (int offset = 1; offset <= SLOTS; offset++) begin
      logic [SLOT_W-1:0] slot;
      slot = SLOT_W'((int'(fill_last) + offset) % SLOTS);
      if (!found && fill_pending[slot]) begin
        found = 1'b1;
        fill_pick = slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= '0;
      fill_turn <= 1'b0;
      fill_last <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (fill_done && fill_done_slot == SLOT_W'(slot))
          fill_pending[slot] <= 1'b1;
        else if (fill_go && fill_pick == SLOT_W'(slot))
          fill_pending[slot] <= 1'b0;
      end
      if (fill_go) begin
        fill_turn <= 1'b0;
        fill_last <= fill_pick;
      end else if (queue_go) begin
        fill_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (fill_done && fill_done_slot == SLOT_W'(slot))
        fill_raw[slot] <= fill_done_raw;
    end
  end

  // array access
  logic read_access;
  logic write_access;

  assign read_access = issue_read || issue_evict || (queue_go && head_write);
  // Reads and writes use one rotation, so a write waits until no read is left
  // in E4 or E5. The condition comes from registers only, because it selects
  // the source of the whole 1,024-bit rotation.
  assign write_access = engine_state == ENGINE_RAM_WRITE && !e4_valid && !e5_valid;
  assign ram_access = read_access || write_access;
  assign ram_write = write_access;
  assign ram_set = write_access ? job_set : head.set;
  assign ram_ptr = write_access ? job_ptr : head.ptr;
  assign ram_size = write_access ? enc_segments(job_enc) : enc_segments(head.enc);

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
      e4_id <= head.id;
      e4_dirty <= head.dirty;
      e4_line <= head.line;
      e4_slot <= head.slot;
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
      e5_id <= e4_id;
      e5_dirty <= e4_dirty;
      e5_line <= e4_line;
      e5_slot <= e4_slot;
    end
  end

  assign array_load = e5_load;
  assign line_load = e5_move;
  assign rotate_write_state = engine_state == ENGINE_RAM_WRITE;
  assign rotate_read_busy = e4_valid || e5_valid;
  assign rotate_write_amount = 2'd0 - job_ptr[1:0];
  assign rotate_read_amount = e5_ptr;

  // decompression at the line register
  logic [1:0] sector;
  logic       last_sector;
  logic       half_sel;
  logic       step_last_half;
  logic       step_last_line;
  logic       finish_read;
  logic       finish_evict;
  logic       finish_write;
  logic       merge_done;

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

  assign ret_push = e6_valid && e6_kind == KIND_READ && step_last_half && !ret_full;
  assign ret_push_id = e6_id;
  assign wb_push = e6_valid && e6_kind == KIND_EVICT && step_last_half && !wb_busy;
  assign wb_push_addr = {e6_line, sector[1]};
  assign wb_push_sector = sector[0] ? 2'b10 : 2'b01;
  assign merge_valid = e6_valid && e6_kind == KIND_WRITE;
  assign merge_slot = e6_slot;
  assign merge_chunk = e6_step;

  assign finish_read = ret_push;
  assign finish_evict = wb_push && last_sector;
  assign finish_write = merge_valid && merge_grant && step_last_line;
  assign merge_done = finish_write;
  assign e6_finish = finish_read || finish_evict || finish_write;

  assign decomp_half = half_sel;
  assign decomp_hold = e6_valid && e6_kind != KIND_WRITE && !step_last_half;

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
      e6_id <= e5_id;
      e6_line <= e5_line;
      e6_slot <= e5_slot;
    end
  end

  // step and dirty sectors of the next cycle
  logic [3:0] step_next;
  logic [3:0] dirty_next;
  kind_t      kind_next;
  logic       half_next;

  always_comb begin
    step_next = e6_step;
    dirty_next = e6_dirty_left;
    if (e5_move) begin
      step_next = '0;
      dirty_next = e5_dirty;
    end else if (e6_valid) begin
      case (e6_kind)
        KIND_WRITE: begin
          if (merge_grant)
            step_next = e6_step + 4'd1;
        end
        KIND_EVICT: begin
          if (!step_last_half) begin
            step_next = e6_step + 4'd1;
          end else if (wb_push) begin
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

  // line engine
  logic [2:0] chosen_size;
  logic       message;
  logic [1:0] message_kind;
  logic [3:0] message_enc;

  assign chosen_size = enc_segments(comp_chosen);

  always_comb begin
    comp_start = 1'b0;
    comp_encode = 1'b0;
    comp_raw = 1'b0;
    comp_enc = head.enc;
    message = 1'b0;
    message_kind = MSG_FILL_SIZE;
    message_enc = comp_chosen;
    if (fill_go) begin
      comp_start = 1'b1;
      comp_raw = fill_raw[fill_pick];
    end
    if (queue_go && head_store && enc_segments(head.enc) != 3'd0) begin
      comp_start = 1'b1;
      comp_encode = 1'b1;
    end
    if (queue_go && head_store && enc_segments(head.enc) == 3'd0) begin
      message = 1'b1;
      message_kind = MSG_STORE_DONE;
      message_enc = head.enc;
    end
    case (engine_state)
      ENGINE_SETTLE: begin
        if (!merge_busy) begin
          comp_start = 1'b1;
          comp_raw = job_raw;
        end
      end
      ENGINE_CHOOSE: begin
        if (comp_done) begin
          if (job == JOB_FILL) begin
            message = 1'b1;
            message_kind = MSG_FILL_SIZE;
          end else if (chosen_size > job_old_size) begin
            message = 1'b1;
            message_kind = MSG_WRITE_GROW;
          end else if (chosen_size == 3'd0) begin
            message = 1'b1;
            message_kind = MSG_WRITE_DONE;
          end else begin
            comp_start = 1'b1;
            comp_encode = 1'b1;
            comp_enc = comp_chosen;
          end
        end
      end
      ENGINE_RAM_WRITE: begin
        if (write_access) begin
          message = 1'b1;
          message_kind = job == JOB_STORE ? MSG_STORE_DONE : MSG_WRITE_DONE;
          message_enc = job_enc;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (fill_go)
            engine_state <= ENGINE_CHOOSE;
          else if (queue_go && head_write)
            engine_state <= ENGINE_MERGE;
          else if (queue_go && enc_segments(head.enc) != 3'd0)
            engine_state <= ENGINE_ENCODE;
        end
        ENGINE_MERGE: begin
          if (merge_done)
            engine_state <= ENGINE_SETTLE;
        end
        ENGINE_SETTLE: begin
          if (!merge_busy)
            engine_state <= ENGINE_CHOOSE;
        end
        ENGINE_CHOOSE: begin
          if (comp_done && comp_start)
            engine_state <= ENGINE_ENCODE;
          else if (comp_done)
            engine_state <= ENGINE_IDLE;
        end
        ENGINE_ENCODE: begin
          if (comp_done)
            engine_state <= ENGINE_RAM_WRITE;
        end
        ENGINE_RAM_WRITE: begin
          if (write_access)
            engine_state <= ENGINE_IDLE;
        end
        default: engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_go) begin
      job <= JOB_FILL;
      job_slot <= fill_pick;
    end else if (queue_go) begin
      if (head_write)
        job <= JOB_WRITE;
      else
        job <= JOB_STORE;
      job_slot <= head.slot;
      job_set <= head.set;
      job_ptr <= head.ptr;
      job_old_size <= enc_segments(head.enc);
      job_raw <= head.raw;
      job_enc <= head.enc;
    end else if (engine_state == ENGINE_CHOOSE && comp_done) begin
      job_enc <= comp_chosen;
    end
  end

  assign read_slot = job_slot;

  // messages
  always_ff @(posedge clk) begin
    if (rst)
      msg_valid <= 1'b0;
    else
      msg_valid <= message;
  end

  always_ff @(posedge clk) begin
    if (message) begin
      msg_kind <= message_kind;
      msg_slot <= queue_go ? head.slot : job_slot;
      msg_enc <= message_enc;
      msg_size <= enc_segments(message_enc);
    end
  end

endmodule
