// Response merge: four bank returns and the top's own responses onto the response port
//
// The top's responses (write retirements, configuration and reserved
// operations) wait in two small queues and are staged in a register, so all
// five inputs come from registers. A round-robin arbiter picks one input per
// cycle for the next cycle while the skid register stays empty, and the beat
// taken moves into the response register, or into the skid register when the
// crossbar is stalling.
module l2c_rsp_merge
  import l2c_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reset,
  input  logic                          scan_en,

  // read commands sent, and bank returns
  input  logic [BANKS-1:0]              read_sent,
  input  logic [BANKS-1:0]              ret_valid,
  output logic [BANKS-1:0]              ret_ready,
  input  logic [BANKS-1:0][BEAT_W-1:0]  ret_data,
  input  logic [BANKS-1:0][ID_W-1:0]    ret_id,

  // configuration and reserved responses
  input  logic                          cfg_push,
  input  logic [ID_W-1:0]               cfg_id,
  input  logic [63:0]                   cfg_data,
  output logic [2:0]                    cfg_free,

  // write retirements
  input  logic                          write_push,
  input  logic [ID_W-1:0]               write_id,
  output logic                          write_sent,

  // slice port
  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic [BEAT_W-1:0]             rsp_data,
  output logic [ID_W-1:0]               rsp_id
);

  localparam int CFG_DEPTH = 2;
  localparam int WRITE_DEPTH = BANKS * WRITE_SLOTS;
  localparam int WRITE_PTR_W = $clog2(WRITE_DEPTH);

  // configuration queue
  logic [ID_W-1:0] cfg_entry_id [CFG_DEPTH];
  logic [63:0]     cfg_entry_data [CFG_DEPTH];
  logic            cfg_head;
  logic            cfg_tail;
  logic [1:0]      cfg_count;
  logic            cfg_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_head <= '0;
      cfg_tail <= '0;
      cfg_count <= '0;
    end else begin
      if (cfg_push)
        cfg_tail <= !cfg_tail;
      if (cfg_pop)
        cfg_head <= !cfg_head;
      cfg_count <= cfg_count + 2'(cfg_push) - 2'(cfg_pop);
    end
  end

  for (genvar i = 0; i < CFG_DEPTH; i++) begin : g_cfg_entry
    logic            entry_clk;
    logic [ID_W-1:0] id_q;
    logic [63:0]     data_q;

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (cfg_push && cfg_tail == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id_q <= cfg_id;
      data_q <= cfg_data;
    end

    assign cfg_entry_id[i] = id_q;
    assign cfg_entry_data[i] = data_q;
  end

  // write retirement queue, one entry per write slot of the slice
  logic [ID_W-1:0] write_entry_id [WRITE_DEPTH];
  logic [WRITE_PTR_W-1:0] write_head;
  logic [WRITE_PTR_W-1:0] write_tail;
  logic [WRITE_PTR_W:0]   write_count;
  logic                   write_pop;

  function automatic logic [WRITE_PTR_W-1:0] write_step(input logic [WRITE_PTR_W-1:0] ptr);
    write_step = ptr == WRITE_PTR_W'(WRITE_DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
    end else begin
      if (write_push)
        write_tail <= write_step(write_tail);
      if (write_pop)
        write_head <= write_step(write_head);
      write_count <= write_count + (WRITE_PTR_W + 1)'(write_push) - (WRITE_PTR_W + 1)'(write_pop);
    end
  end

  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : g_write_entry
    logic            entry_clk;
    logic [ID_W-1:0] id_q;

    // The tag pipeline's push arrives too late for a gate enable, so the entry
    // at the tail loads every cycle unless the queue is full. A push never
    // finds the queue full, because the input stage accepts no more writes
    // than the queue holds until their responses have left it.
    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_tail == WRITE_PTR_W'(i) && write_count != (WRITE_PTR_W + 1)'(WRITE_DEPTH)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      id_q <= write_id;

    assign write_entry_id[i] = id_q;
  end

  // staging register of the top's responses
  logic              top_valid;
  logic [ID_W-1:0]   top_id;
  logic [63:0]       top_data;
  logic              top_taken;
  logic              top_load;
  logic              prefer_cfg;

  always_comb begin
    top_load = !top_valid || top_taken;
    cfg_pop = top_load && cfg_count != 2'd0 && (prefer_cfg || write_count == '0);
    write_pop = top_load && write_count != '0 && !cfg_pop;
    write_sent = write_pop;
    cfg_free = 3'(CFG_DEPTH) - 3'(cfg_count);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      top_valid <= 1'b0;
      prefer_cfg <= 1'b0;
    end else begin
      if (top_load)
        top_valid <= cfg_pop || write_pop;
      if (cfg_pop || write_pop)
        prefer_cfg <= !cfg_pop;
    end
  end

  logic top_clk;

  l2c_clock_gate u_top_gate (
    .clk       (clk),
    .enable    (cfg_pop || write_pop),
    .scan_en   (scan_en),
    .gated_clk (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_id <= cfg_pop ? cfg_entry_id[cfg_head] : write_entry_id[write_head];
    top_data <= cfg_pop ? cfg_entry_data[cfg_head] : 64'd0;
  end

  // Round-robin among the four banks and the top. The grant is registered and
  // drives ret_ready directly, because a bank's ret_valid arrives too late in
  // the cycle to reach another bank's input through an arbiter. We grant only
  // when the skid register will be empty, so a granted beat always has room.
  // With no input waiting, a bank that still owes read returns is granted
  // ahead of its next beat, so an uncontended hit loses no cycle here.
  localparam int INPUTS = BANKS + 1;

  logic [BANKS-1:0][4:0] reads;
  logic [BANKS-1:0][4:0] reads_sent;
  logic [BANKS-1:0][4:0] reads_next;
  logic [BANKS-1:0]      owed_kept;
  logic [BANKS-1:0]      owed_taken;
  logic [BANKS-1:0]      owed;
  logic [INPUTS-1:0]     grant;

  // Both outcomes of a granted return are counted ahead, so ret_valid only
  // picks one.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      reads_sent[b] = reads[b] + 5'(read_sent[b]);
      owed_kept[b] = reads_sent[b] != 5'd0;
      owed_taken[b] = reads_sent[b] != 5'd1;
      owed[b] = ret_valid[b] && grant[b] ? owed_taken[b] : owed_kept[b];
      reads_next[b] = reads_sent[b] - 5'(ret_valid[b] && grant[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      reads <= '0;
    else
      reads <= reads_next;
  end

  logic [INPUTS-1:0] request;
  logic [INPUTS-1:0] grant_next;
  logic [INPUTS-1:0] take;
  logic [INPUTS-1:0] waiting;
  logic [INPUTS-1:0] last;
  logic              skid_valid;
  logic              skid_next;

  always_comb begin
    request = {top_valid, ret_valid};
    take = grant & request;
    waiting = request & ~grant;
    top_taken = take[BANKS];
  end

  assign grant_next = skid_next ? '0 : waiting != '0 ? round_robin(waiting, last) : round_robin({1'b0, owed}, last);

  function automatic logic [INPUTS-1:0] round_robin(input logic [INPUTS-1:0] req, input logic [INPUTS-1:0] prev);
    logic [INPUTS-1:0] pick;
    logic              found;
    pick = '0;
    found = 1'b0;
    // first requester above the previous winner, then from the bottom
    for (int i = 0; i < INPUTS; i++) begin
      if (!found && req[i] && (prev & ((INPUTS'(1) << i) - INPUTS'(1))) != '0) begin
        pick[i] = 1'b1;
        found = 1'b1;
      end
    end
    for (int i = 0; i < INPUTS; i++) begin
      if (!found && req[i]) begin
        pick[i] = 1'b1;
        found = 1'b1;
      end
    end
    round_robin = pick;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      last <= INPUTS'(1) << (INPUTS - 1);
    end else begin
      grant <= grant_next;
      if (grant_next != '0)
        last <= grant_next;
    end
  end

  // ret_ready has its own copy of the grant, placed near the bank pins while
  // the grant drives the beat mux. It is a plain register, since its enable
  // would sit behind the arbiter and ret_valid.
  logic [BANKS-1:0] ready_copy;

  l2c_select_copy #(.WIDTH(BANKS)) u_ready_copy (
    .clk (clk),
    .d   (reset ? '0 : grant_next[BANKS-1:0]),
    .q   (ready_copy)
  );

  assign ret_ready = ready_copy;

  // winner's identifier
  logic [ID_W-1:0]   in_id;
  logic              in_valid;

  always_comb begin
    in_valid = take != '0;
    in_id = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b])
        in_id = in_id | ret_id[b];
    end
    if (grant[BANKS])
      in_id = in_id | top_id;
  end

  // response and skid registers
  logic              load_main;
  logic              load_skid;
  logic              main_from_skid;
  logic              hold;
  logic [ID_W-1:0]   skid_id;

  always_comb begin
    main_from_skid = skid_valid && rsp_ready;
    load_main = main_from_skid || (in_valid && (!rsp_valid || rsp_ready));
    load_skid = in_valid && rsp_valid && !rsp_ready;
    skid_next = load_skid || (skid_valid && !main_from_skid);
    hold = rsp_valid && !rsp_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load_main)
        rsp_valid <= 1'b1;
      else if (rsp_ready)
        rsp_valid <= 1'b0;
      if (load_skid)
        skid_valid <= 1'b1;
      else if (main_from_skid)
        skid_valid <= 1'b0;
    end
  end

  // The gates open on the grant and the skid flag alone, because ret_valid
  // comes too late for an enable. The response register then keeps its beat
  // only while the crossbar stalls. Any other extra load takes a beat that
  // nobody sent while rsp_valid falls or stays low, and the skid register
  // loads only while it is empty, since no beat is granted while it is full.
  logic main_clk;
  logic skid_clk;

  l2c_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (reset || skid_valid || grant != '0),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  l2c_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (grant != '0),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // The data select is the skid flag alone, not rsp_ready, because no beat is
  // granted while the skid register is full and the register does not load
  // then unless rsp_ready is high.
  always_ff @(posedge main_clk) begin
    if (reset)
      rsp_id <= '0;
    else if (!hold)
      rsp_id <= skid_valid ? skid_id : in_id;
  end

  always_ff @(posedge skid_clk) begin
    skid_id <= in_id;
  end

  // Data lanes. The grant fans out to every data bit, so each lane of 32 bits
  // keeps its own copy of the grant and of the skid flag beside its registers
  // and clock gates.
  localparam int LANE_W = 32;
  localparam int DATA_LANES = BEAT_W / LANE_W;

  logic [BEAT_W-1:0] top_beat;

  assign top_beat = BEAT_W'(top_data);

  for (genvar n = 0; n < DATA_LANES; n++) begin : g_lane
    logic [BANKS-1:0][LANE_W-1:0] lane_ret;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign lane_ret[b] = ret_data[b][n * LANE_W +: LANE_W];
    end

    l2c_rsp_lane #(.WIDTH(LANE_W)) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .reset      (reset),
      .scan_en    (scan_en),
      .grant_next (grant_next),
      .skid_next  (skid_next),
      .hold       (hold),
      .ret_data   (lane_ret),
      .top_data   (top_beat[n * LANE_W +: LANE_W]),
      .rsp_data   (rsp_data[n * LANE_W +: LANE_W])
    );
  end

endmodule
