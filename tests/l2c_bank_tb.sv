// Unit testbench of the bank's store-and-read command
`timescale 1ps/1ps
module l2c_bank_tb;
  import l2c_pkg::*;

  localparam int TIMEOUT = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  logic                 cmd_valid = 1'b0;
  logic [2:0]           cmd_op = '0;
  logic [4:0]           cmd_set = '0;
  logic [4:0]           cmd_ptr = '0;
  logic [3:0]           cmd_enc = '0;
  logic [3:0]           cmd_dirty = '0;
  logic                 cmd_half = 1'b0;
  logic [ID_W-1:0]      cmd_id = '0;
  logic [39:7]          cmd_line = '0;
  logic [SLOT_W-1:0]    cmd_slot = '0;
  logic                 cmd_raw = 1'b0;
  logic                 cmd_credit;
  logic                 wdata_valid = 1'b0;
  logic [SLOT_W-1:0]    wdata_slot = '0;
  logic                 wdata_half = 1'b0;
  logic [BEAT_W-1:0]    wdata_data = '0;
  logic [MASK_W-1:0]    wdata_mask = '0;
  logic                 ret_valid;
  logic [BEAT_W-1:0]    ret_data;
  logic [ID_W-1:0]      ret_id;
  logic                 msg_valid;
  logic [1:0]           msg_kind;
  logic [SLOT_W-1:0]    msg_slot;
  logic [3:0]           msg_enc;
  logic [2:0]           msg_size;
  logic                 fill_valid = 1'b0;
  logic [SLOT_W-1:0]    fill_slot = '0;
  logic                 fill_half = 1'b0;
  logic [BEAT_W-1:0]    fill_data = '0;
  logic                 fill_raw = 1'b0;
  logic                 fill_merge = 1'b0;
  logic                 wb_valid;
  logic [39:6]          wb_addr;
  logic [1:0]           wb_sector;
  logic [BEAT_W-1:0]    wb_data;
  logic [7:0]           scan_out;

  l2c_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .cmd_credit  (cmd_credit),
    .wdata_valid (wdata_valid),
    .wdata_slot  (wdata_slot),
    .wdata_half  (wdata_half),
    .wdata_data  (wdata_data),
    .wdata_mask  (wdata_mask),
    .ret_valid   (ret_valid),
    .ret_ready   (1'b1),
    .ret_data    (ret_data),
    .ret_id      (ret_id),
    .msg_valid   (msg_valid),
    .msg_kind    (msg_kind),
    .msg_slot    (msg_slot),
    .msg_enc     (msg_enc),
    .msg_size    (msg_size),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_half   (fill_half),
    .fill_data   (fill_data),
    .fill_raw    (fill_raw),
    .fill_merge  (fill_merge),
    .fill_free   (),
    .fill_free_slot (),
    .wb_valid    (wb_valid),
    .wb_ready    (1'b1),
    .wb_addr     (wb_addr),
    .wb_sector   (wb_sector),
    .wb_data     (wb_data),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // outputs seen at each edge
  typedef struct {
    logic [1:0]        kind;
    logic [SLOT_W-1:0] slot;
    logic [3:0]        enc;
  } message_t;

  typedef struct {
    logic [ID_W-1:0]   id;
    logic [BEAT_W-1:0] data;
    longint            cycle;
  } beat_t;

  message_t messages [$];
  beat_t    returns [$];
  longint   cycle = 0;
  int       errors = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && msg_valid) begin
      if (msg_size != enc_segments(msg_enc))
        fail($sformatf("message of slot %0d: size %0d for code %0d", msg_slot, msg_size, msg_enc));
      messages.push_back('{msg_kind, msg_slot, msg_enc});
    end
    if (rst_n && ret_valid)
      returns.push_back('{ret_id, ret_data, cycle});
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %s", message);
  endfunction

  // lines of several codes
  function automatic logic [LINE_W-1:0] make_line(input int kind, input int seed);
    logic [LINE_W-1:0] line;
    line = '0;
    for (int word = 0; word < 16; word++) begin
      case (kind)
        0: line[64*word +: 64] = {$urandom(seed * 32 + word), $urandom(seed * 32 + word + 16)};
        1: line[64*word +: 64] = 64'd0;
        2: line[64*word +: 64] = 64'h0123_4567_89ab_cdef + 64'(seed);
        default: line[64*word +: 64] = 64'h7700_0000_1000 + 64'(seed) + 64'(3 * word);
      endcase
    end
    return line;
  endfunction

  task automatic step();
    @(negedge clk);
  endtask

  task automatic send_command(input logic [2:0] op, input int set, input int ptr, input logic [3:0] enc,
                              input int slot, input int id, input bit half);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_set = 5'(set);
    cmd_ptr = 5'(ptr);
    cmd_enc = enc;
    cmd_dirty = '0;
    cmd_half = half;
    cmd_id = ID_W'(id);
    cmd_line = 33'(set * 1000 + ptr);
    cmd_slot = SLOT_W'(slot);
    step();
    cmd_valid = 1'b0;
  endtask

  // a write beat that leaves the slot's swap bit set, as an earlier write would
  task automatic old_write(input int slot);
    wdata_valid = 1'b1;
    wdata_slot = SLOT_W'(slot);
    wdata_half = 1'b1;
    wdata_data = {16{32'hdead_beef}};
    wdata_mask = '1;
    step();
    wdata_valid = 1'b0;
  endtask

  task automatic fill(input int slot, input logic [LINE_W-1:0] line, input bit raw, input int gap = 0);
    for (int half = 0; half < 2; half++) begin
      if (half == 1 && gap > 0) begin
        fill_valid = 1'b0;
        repeat (gap) step();
      end
      fill_valid = 1'b1;
      fill_slot = SLOT_W'(slot);
      fill_half = 1'(half);
      fill_data = line[BEAT_W*half +: BEAT_W];
      fill_raw = raw;
      fill_merge = 1'b0;
      step();
    end
    fill_valid = 1'b0;
  endtask

  task automatic wait_message(input logic [1:0] kind, input int slot, output logic [3:0] enc);
    int waited = 0;
    while (waited < TIMEOUT) begin
      foreach (messages[n]) begin
        if (messages[n].kind == kind && messages[n].slot == SLOT_W'(slot)) begin
          enc = messages[n].enc;
          messages.delete(n);
          return;
        end
      end
      step();
      waited++;
    end
    fail($sformatf("no message of kind %0d for slot %0d", kind, slot));
    enc = ENC_RAW;
  endtask

  task automatic wait_return(input int id, input logic [BEAT_W-1:0] data, output longint at);
    int waited = 0;
    at = 0;
    while (returns.size() == 0 && waited < TIMEOUT) begin
      step();
      waited++;
    end
    if (returns.size() == 0) begin
      fail($sformatf("no return for ID %0d", id));
      return;
    end
    if (returns[0].id != ID_W'(id))
      fail($sformatf("return with ID %0d where %0d was next", returns[0].id, id));
    else if (returns[0].data !== data)
      fail($sformatf("return of ID %0d: data %h, expected %h", id, returns[0].data, data));
    at = returns[0].cycle;
    void'(returns.pop_front());
  endtask

  // A fill lands in the slot, and store and read puts it at set and pointer
  // and returns one half, with a plain read of the other half queued right
  // behind it. Both halves must come back in order, and store done once.
  // With a gap, the second fill beat comes that many cycles after the first,
  // and the compressor's feed must wait for it at chunk 4.
  task automatic store_read_case(input int slot, input int kind, input bit raw, input int set, input int ptr,
                                 input bit half, input int id, input bit reuse, input int gap = 0);
    logic [LINE_W-1:0] line;
    logic [3:0]        enc;
    logic [3:0]        done_enc;
    longint            at;
    line = make_line(kind, id);
    if (reuse)
      old_write(slot);
    fill(slot, line, raw, gap);
    wait_message(MSG_FILL_SIZE, slot, enc);
    send_command(CMD_STORE_READ, set, ptr, enc, slot, id, half);
    send_command(CMD_READ, set, ptr, enc, 0, id + 1, !half);
    wait_message(MSG_STORE_DONE, slot, done_enc);
    if (done_enc != enc)
      fail($sformatf("store done of slot %0d with code %0d, stored %0d", slot, done_enc, enc));
    wait_return(id, line[BEAT_W*half +: BEAT_W], at);
    wait_return(id + 1, line[BEAT_W*(!half) +: BEAT_W], at);
    if (reuse)
      $display("slot %0d code %0d set %0d pointer %0d half %0d, after a write", slot, enc, set, ptr, half);
    else if (gap > 0)
      $display("slot %0d code %0d set %0d pointer %0d half %0d, second beat %0d cycles late", slot, enc, set, ptr,
               half, gap);
    else
      $display("slot %0d code %0d set %0d pointer %0d half %0d", slot, enc, set, ptr, half);
  endtask

  // cycles from the first command to the return, for store and read against
  // a store with a read right behind it
  task automatic cost_case(input int kind, output longint joined, output longint split);
    logic [LINE_W-1:0] line;
    logic [3:0]        enc;
    longint            start;
    longint            at;
    line = make_line(kind, 40 + kind);
    fill(6, line, 1'b0);
    wait_message(MSG_FILL_SIZE, 6, enc);
    repeat (4) step();
    start = cycle;
    send_command(CMD_STORE_READ, 20 + kind, 8, enc, 6, 100, 1'b0);
    wait_return(100, line[0 +: BEAT_W], at);
    joined = at - start;
    wait_message(MSG_STORE_DONE, 6, enc);

    fill(6, line, 1'b0);
    wait_message(MSG_FILL_SIZE, 6, enc);
    repeat (4) step();
    start = cycle;
    send_command(CMD_STORE, 24 + kind, 8, enc, 6, 0, 1'b0);
    send_command(CMD_READ, 24 + kind, 8, enc, 0, 101, 1'b0);
    wait_return(101, line[0 +: BEAT_W], at);
    split = at - start;
    wait_message(MSG_STORE_DONE, 6, enc);
    $display("kind %0d code %0d: store and read %0d cycles to its return, store then read %0d", kind, enc, joined,
             split);
    if (joined > split)
      fail($sformatf("store and read took %0d cycles, a store then a read %0d", joined, split));
  endtask

  int credits = 0;

  always @(posedge clk)
    if (rst_n && cmd_credit)
      credits++;

  initial begin
    longint joined;
    longint split;
    int     id;
    repeat (4) step();
    rst_n = 1'b1;
    repeat (4) step();

    id = 1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int kind = 0; kind < 4; kind++) begin
        store_read_case(slot, kind, kind == 0 && slot % 2 == 0, 4 * slot + kind, (7 * slot + 9 * kind) % 32,
                        1'((slot + kind) % 2), id, slot < READ_SLOT && kind % 2 == 1);
        id += 2;
      end
    end

    // fills whose second beat comes late, over the line of another code
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int kind = 2; kind < 4; kind++) begin
        store_read_case(slot, kind, 1'b0, 28 + slot % 4, (5 * slot + 11 * kind) % 32, 1'(kind % 2), id, 1'b0,
                        4 + 2 * kind);
        id += 2;
      end
    end

    for (int kind = 0; kind < 4; kind++)
      cost_case(kind, joined, split);

    repeat (20) step();
    if (messages.size() != 0)
      fail($sformatf("%0d messages left over, the first of kind %0d for slot %0d", messages.size(),
                     messages[0].kind, messages[0].slot));
    if (returns.size() != 0)
      fail($sformatf("%0d returns left over", returns.size()));
    if (credits != SLOTS * 6 * 2 + 4 * 3)
      fail($sformatf("%0d command credits for %0d commands", credits, SLOTS * 6 * 2 + 4 * 3));
    if (errors == 0)
      $display("PASS store and read: %0d lines in %0d slots, %0d cycles", SLOTS * 6 + 8, SLOTS, cycle);
    else
      $display("FAIL store and read: %0d errors", errors);
    $finish;
  end

  initial begin
    #(943 * 200000);
    $display("FAIL store and read: time-out");
    $finish;
  end

endmodule
