// Ordered memory queue toward the fabric: line reads and eviction writebacks
//
// The tag pipeline pushes one entry for every line read and one placeholder
// for every dirty eviction, in lookup order. A placeholder names the bank and
// the number of sector writes that its evict command will produce, and the
// head of the queue takes exactly that many beats from that bank before
// anything behind it leaves, so a read of a line never overtakes the
// writeback of the same line. Every request spends one memory credit.
module l2c_wb_out
  import l2c_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reset,
  input  logic                          scan_en,

  // pushes from the tag pipeline
  input  logic                          push,
  input  logic                          push_evict,
  input  logic [39:7]                   push_line,
  input  logic [1:0]                    push_bank,
  input  logic [2:0]                    push_beats,
  input  logic [2:0]                    push_mshr,
  input  logic [SLOT_W-1:0]             push_slot,
  input  logic                          push_raw,
  input  logic                          push_merge,
  output logic [2:0]                    room,

  // read miss slots from their store step to their store in the bank
  input  logic [BANKS-1:0]              slot_store_release,
  input  logic [BANKS-1:0][SLOT_W-1:0]  slot_store_release_slot,
  input  logic [BANKS-1:0]              bank_fill_free,
  input  logic [BANKS-1:0][SLOT_W-1:0]  bank_fill_free_slot,

  // eviction beats from the banks
  input  logic [BANKS-1:0]              bank_wb_valid,
  output logic [BANKS-1:0]              bank_wb_ready,
  input  logic [BANKS-1:0][39:6]        bank_wb_addr,
  input  logic [BANKS-1:0][1:0]         bank_wb_sector,
  input  logic [BANKS-1:0][BEAT_W-1:0]  bank_wb_data,

  // slice port
  output logic                          wb_valid,
  output logic                          wb_op,
  output logic [39:6]                   wb_addr,
  output logic [1:0]                    wb_sector,
  output logic [BEAT_W-1:0]             wb_data,
  input  logic                          wb_credit,

  // line reads sent, for the fill unit's match table
  output logic                          read_sent,
  output logic [2:0]                    read_mshr,
  output logic [39:7]                   read_line,
  output logic [SLOT_W-1:0]             read_slot,
  output logic                          read_raw,
  output logic                          read_merge
);

  localparam int DEPTH = 8;
  localparam int FILL_W = 3 + SLOT_W + 2;

  logic                    entry_evict [DEPTH];
  logic [FILL_W-1:0]       entry_fill [DEPTH];
  logic [39:7]             entry_line [DEPTH];
  logic [1:0]              entry_bank [DEPTH];
  logic [2:0]              entry_beats [DEPTH];
  logic [2:0]              head_taken;
  logic [2:0]              head;
  logic [2:0]              tail;
  logic [3:0]              count;

  // The queue takes the internal reset one cycle late from a register of its
  // own, because the reset register stands at the far end of the slice. The
  // port's valid bit still clears at once, and the tag pipeline pushes
  // nothing while the clearing runs.
  logic queue_reset;

  always_ff @(posedge clk) begin
    queue_reset <= reset;
  end

  // credits
  logic       credit_in;
  logic [2:0] credits;

  always_ff @(posedge clk) begin
    if (queue_reset)
      credit_in <= 1'b0;
    else
      credit_in <= wb_credit;
  end

  // Pushes leave the tag pipeline from a register and are registered again
  // here, one register on each side of the bank rows.
  logic        stage_valid;
  logic        stage_evict;
  logic [39:7] stage_line;
  logic [1:0]  stage_bank;
  logic [2:0]  stage_beats;
  logic [FILL_W-1:0] stage_fill;

  always_ff @(posedge clk) begin
    if (queue_reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= push;
  end

  // The stage loads every cycle without a gate, because the push crosses the
  // slice too late for an enable. Every reader of the stage is qualified by
  // stage_valid.
  always_ff @(posedge clk) begin
    stage_evict <= push_evict;
    stage_line <= push_line;
    stage_bank <= push_bank;
    stage_beats <= push_beats;
    stage_fill <= {push_mshr, push_slot, push_raw, push_merge};
  end

  // The head entry's fields are registered, so the request registers and the
  // bank ready never wait on the entry mux. The next head is either the entry
  // behind the head or the head itself, and either can be the staged push.
  // The entry behind the head is picked by a one-hot register of its own,
  // because the decode of head fanned out to every entry bit across the band.
  logic        head_evict;
  logic [1:0]  head_bank;
  logic [39:7] head_line;
  logic [2:0]  head_beats;
  logic [FILL_W-1:0] head_fill;
  logic        head_valid;
  logic        send_read;
  logic        take_beat;
  logic        send;
  logic        pop;

  // A read miss can take a slot whose previous line the bank has not yet
  // stored, so its line read waits at the head until the bank reports that
  // store. The store only waits for commands that the bank had before it,
  // and their writebacks stand ahead of the read, so the wait always ends.
  // A write's store finds its slot clear and changes nothing.
  logic [BANKS*SLOTS-1:0] storing;
  logic [BANKS*SLOTS-1:0] storing_next;
  logic                   head_storing;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        storing_next[b * SLOTS + s] = storing[b * SLOTS + s];
        if (queue_reset || (bank_fill_free[b] && bank_fill_free_slot[b] == SLOT_W'(s)))
          storing_next[b * SLOTS + s] = 1'b0;
        else if (slot_store_release[b] && slot_store_release_slot[b] == SLOT_W'(s))
          storing_next[b * SLOTS + s] = 1'b1;
      end
    end
  end

  // Each bank's storing bits are a kept module of their own, so that the
  // slice placement can put them in the south band right under that bank's
  // fill pins. The clear from fill_free then has only the vertical leg to
  // cross in its cycle.
  for (genvar b = 0; b < BANKS; b++) begin : g_storing
    l2c_select_copy #(.WIDTH(SLOTS)) u_storing (
      .clk (clk),
      .d   (storing_next[b * SLOTS +: SLOTS]),
      .q   (storing[b * SLOTS +: SLOTS])
    );
  end

  always_comb begin
    head_storing = 1'b0;
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SLOTS; s++)
        if (head_line[10:9] == 2'(b) && head_fill[FILL_W-4 -: SLOT_W] == SLOT_W'(s))
          head_storing = storing[b * SLOTS + s];
  end

  always_comb begin
    head_valid = count != 4'd0;
    send_read = head_valid && !head_evict && credits != 3'd0 && !head_storing;
    take_beat = (bank_wb_valid & bank_wb_ready) != '0;
    send = send_read || take_beat;
    pop = send_read || (take_beat && head_beats == head_taken + 3'd1);
  end

  logic [DEPTH-1:0] after_hot;
  logic        after_tail;
  logic        after_staged;
  logic        stay_staged;
  logic        after_evict;
  logic [1:0]  after_bank;
  logic [39:7] after_line;
  logic [2:0]  after_beats;
  logic [FILL_W-1:0] after_fill;
  logic        stay_evict;
  logic [1:0]  stay_bank;
  logic [39:7] stay_line;
  logic [2:0]  stay_beats;
  logic [FILL_W-1:0] stay_fill;

  always_comb begin
    after_staged = stage_valid && after_tail;
    stay_staged = stage_valid && tail == head;
    after_evict = after_staged ? stage_evict : 1'b0;
    after_bank = after_staged ? stage_bank : '0;
    after_line = after_staged ? stage_line : '0;
    after_beats = after_staged ? stage_beats : '0;
    after_fill = after_staged ? stage_fill : '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (!after_staged && after_hot[i]) begin
        after_evict = after_evict | entry_evict[i];
        after_bank = after_bank | entry_bank[i];
        after_line = after_line | entry_line[i];
        after_beats = after_beats | entry_beats[i];
        after_fill = after_fill | entry_fill[i];
      end
    end
    stay_evict = stay_staged ? stage_evict : head_evict;
    stay_bank = stay_staged ? stage_bank : head_bank;
    stay_line = stay_staged ? stage_line : head_line;
    stay_beats = stay_staged ? stage_beats : head_beats;
    stay_fill = stay_staged ? stage_fill : head_fill;
  end

  // Room for zero, one or two more pushes, counting the staged push. It is
  // registered here at the south edge, so the lookup's room register takes it
  // straight from a register across the banks, one cycle old.
  logic [3:0] level;

  assign level = count + 4'(stage_valid);

  always_ff @(posedge clk) begin
    if (queue_reset)
      room <= 3'b000;
    else
      for (int k = 0; k < 3; k++)
        room[k] <= level < 4'(DEPTH - 1 - k);
  end

  // next state of the queue and the credits
  logic [2:0] credits_next;
  logic [2:0] head_next;
  logic [2:0] tail_next;
  logic [3:0] count_next;
  logic       next_evict;
  logic [1:0] next_bank;

  always_comb begin
    credits_next = queue_reset ? 3'(WB_CREDITS) : credits - 3'(send) + 3'(credit_in);
    head_next = queue_reset ? 3'd0 : head + 3'(pop);
    tail_next = queue_reset ? 3'd0 : tail + 3'(stage_valid);
    count_next = queue_reset ? 4'd0 : count + 4'(stage_valid) - 4'(pop);
    next_evict = pop ? after_evict : stay_evict;
    next_bank = pop ? after_bank : stay_bank;
  end

  // One-hot position behind the head, and whether the tail is there. The
  // position sits in a module of its own, so synthesis does not take it for a
  // state machine and recode it.
  logic [DEPTH-1:0] after_hot_next;
  logic             after_tail_next;

  always_comb begin
    after_hot_next = pop ? {after_hot[DEPTH-2:0], after_hot[DEPTH-1]} : after_hot;
    after_tail_next = tail_next == (pop ? head + 3'd2 : head + 3'd1);
    if (queue_reset) begin
      after_hot_next = DEPTH'(2);
      after_tail_next = 1'b0;
    end
  end

  l2c_select_copy #(.WIDTH(DEPTH)) u_after (
    .clk (clk),
    .d   (after_hot_next),
    .q   (after_hot)
  );

  always_ff @(posedge clk) begin
    after_tail <= after_tail_next;
  end

  always_ff @(posedge clk) begin
    credits <= credits_next;
    head <= head_next;
    tail <= tail_next;
    count <= count_next;
    head_evict <= next_evict;
    head_bank <= next_bank;
    head_line <= pop ? after_line : stay_line;
    head_beats <= pop ? after_beats : stay_beats;
    head_fill <= pop ? after_fill : stay_fill;
  end

  // The bank ready is registered from the next state of the head, so it
  // reaches the far banks from a register and equals the old decode. It is
  // low in the cycle after a beat that leaves the placeholder at the head,
  // so the sector writes of one line leave two cycles apart even when their
  // beats queued up behind a waiting line read. Two placeholders in a row
  // never hold the same line, since a line is read again between two
  // evictions.
  logic beat_follows;

  assign beat_follows = take_beat && !pop;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      bank_wb_ready[b] <= count_next != 4'd0 && next_evict && next_bank == 2'(b) && credits_next != 3'd0
                       && !beat_follows;
  end

  // beats already taken for the placeholder at the head
  always_ff @(posedge clk) begin
    if (queue_reset || pop)
      head_taken <= 3'd0;
    else if (take_beat)
      head_taken <= head_taken + 3'd1;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        evict_q;
    logic [39:7] line_q;
    logic [1:0]  bank_q;
    logic [2:0]  beats_q;
    logic [FILL_W-1:0] fill_q;

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid && tail == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      evict_q <= stage_evict;
      line_q <= stage_line;
      bank_q <= stage_bank;
      beats_q <= stage_beats;
      fill_q <= stage_fill;
    end

    assign entry_evict[i] = evict_q;
    assign entry_line[i] = line_q;
    assign entry_bank[i] = bank_q;
    assign entry_beats[i] = beats_q;
    assign entry_fill[i] = fill_q;
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n || reset)
      wb_valid <= 1'b0;
    else
      wb_valid <= send;
  end

  // The request registers load whenever a request can leave, a line read or
  // a beat from a bank that is ready, because the banks' wb_valid comes too
  // late for the gate. A load without a request leaves wb_valid low, and
  // every reader of these registers is qualified by it.
  logic data_clk;

  l2c_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (reset || send_read || bank_wb_ready != '0),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // The beat select is registered from the next head, with a copy for each
  // slice of 32 data bits, so no single register drives all 512 of them.
  localparam int SLICE_W = 32;
  localparam int DATA_SLICES = BEAT_W / SLICE_W;

  logic [BANKS-1:0]                   select_next;
  logic [DATA_SLICES-1:0][BANKS-1:0]  beat_select;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      select_next[b] = next_evict && next_bank == 2'(b);
  end

  for (genvar n = 0; n < DATA_SLICES; n++) begin : g_data_slice
    l2c_select_copy #(.WIDTH(BANKS)) u_select (
      .clk (clk),
      .d   (select_next),
      .q   (beat_select[n])
    );
  end

  // the request fields are cleared by reset, the data is not
  logic [FILL_W-1:0] port_fill;

  always_ff @(posedge data_clk) begin
    if (reset) begin
      wb_op <= WB_READ;
      wb_addr <= '0;
      wb_sector <= '0;
    end else begin
      wb_op <= head_evict ? WB_WRITE : WB_READ;
      wb_addr <= head_evict ? bank_wb_addr[head_bank] : {head_line, 1'b0};
      wb_sector <= head_evict ? bank_wb_sector[head_bank] : 2'b00;
    end
    port_fill <= head_fill;
    for (int n = 0; n < DATA_SLICES; n++)
      wb_data[n * SLICE_W +: SLICE_W] <= ({SLICE_W{beat_select[n][0]}} & bank_wb_data[0][n * SLICE_W +: SLICE_W])
                                       | ({SLICE_W{beat_select[n][1]}} & bank_wb_data[1][n * SLICE_W +: SLICE_W])
                                       | ({SLICE_W{beat_select[n][2]}} & bank_wb_data[2][n * SLICE_W +: SLICE_W])
                                       | ({SLICE_W{beat_select[n][3]}} & bank_wb_data[3][n * SLICE_W +: SLICE_W]);
  end

`ifndef SYNTHESIS
  // sector writes of one line two cycles apart at the port
  logic        last_write;
  logic [39:7] last_line;

  always @(posedge clk) begin
    last_write <= wb_valid && wb_op == WB_WRITE;
    last_line <= wb_addr[39:7];
    if (rst_n && !reset && last_write && wb_valid && wb_op == WB_WRITE && wb_addr[39:7] == last_line)
      $error("l2c_wb_out: sector writes of line %h in consecutive cycles", {last_line, 7'd0});
  end
`endif

  // A line read is entered in the fill unit's table from the port registers,
  // one edge after it leaves, which is before any fill can come back.
  always_comb begin
    read_sent = wb_valid && wb_op == WB_READ;
    read_line = wb_addr[39:7];
    {read_mshr, read_slot, read_raw, read_merge} = port_fill;
  end

endmodule
