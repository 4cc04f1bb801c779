// Self-checking testbench of the slice against its port contract
module l2c_tb;
  import l2c_pkg::*;
  import l2c_tb_pkg::*;

  localparam int KIND_PLAIN = 0;
  localparam int KIND_PROBE = 1;
  localparam int KIND_STEADY = 2;

  // read hit pipeline from the accepting edge, with one decompressor cycle more below 8 lanes
  localparam int HIT_CYCLES = LANES >= 8 ? 10 : 11;

  typedef struct {
    longint            seq;
    logic              half;
    logic [MASK_W-1:0] mask;
    beat_t             data;
  } write_t;

  typedef struct {
    logic [39:7] line;
    int          sector;
    longint      cycle;
  } wb_entry_t;

  // Expected contents of one line. current holds every accepted write,
  // committed holds the writes known to have taken effect, and writes keeps
  // the others in order.
  class line_record;
    line_t      current;
    line_t      committed;
    write_t     writes [$];
    logic [3:0] written_sectors;

    function new(input line_t data);
      current = data;
      committed = data;
      written_sectors = '0;
    endfunction
  endclass

  // clock and reset
  real  period_ns;
  logic clk = 0;
  logic rst_n = 0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1;
      #(period_ns - high_ns) clk = 0;
    end
  end

  // slice ports
  logic              req_valid = 0;
  logic              req_ready;
  logic [2:0]        req_op = '0;
  logic [39:0]       req_addr = '0;
  logic [MASK_W-1:0] req_mask = '0;
  beat_t             req_data = '0;
  logic [ID_W-1:0]   req_id = '0;
  logic              rsp_valid;
  logic              rsp_ready = 0;
  beat_t             rsp_data;
  logic [ID_W-1:0]   rsp_id;
  logic              fill_valid;
  logic [39:6]       fill_addr;
  beat_t             fill_data;
  logic              fill_credit;
  logic              wb_valid;
  logic              wb_op;
  logic [39:6]       wb_addr;
  logic [1:0]        wb_sector;
  beat_t             wb_data;
  logic              wb_credit;
  logic              scan_en = 0;
  logic [39:0]       scan_in = '0;
  logic [39:0]       scan_out;

  l2c_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_op      (req_op),
    .req_addr    (req_addr),
    .req_mask    (req_mask),
    .req_data    (req_data),
    .req_id      (req_id),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .rsp_id      (rsp_id),
    .fill_valid  (fill_valid),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_credit (fill_credit),
    .wb_valid    (wb_valid),
    .wb_op       (wb_op),
    .wb_addr     (wb_addr),
    .wb_sector   (wb_sector),
    .wb_data     (wb_data),
    .wb_credit   (wb_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // traffic knobs, changed by the tests
  int          latency_min = 8;
  int          latency_max = 40;
  int          credit_delay_max = 2;
  bit          credit_hold = 0;
  bit          out_of_order = 1;
  int          rsp_ready_percent = 100;
  int          offer_percent = 100;
  logic [63:0] seed = 64'd1;
  int          fabric_errors;

  l2c_fabric_model fabric (
    .clk              (clk),
    .rst_n            (rst_n),
    .fill_valid       (fill_valid),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit),
    .wb_valid         (wb_valid),
    .wb_op            (wb_op),
    .wb_addr          (wb_addr),
    .wb_sector        (wb_sector),
    .wb_data          (wb_data),
    .wb_credit        (wb_credit),
    .latency_min      (latency_min),
    .latency_max      (latency_max),
    .credit_delay_max (credit_delay_max),
    .credit_hold      (credit_hold),
    .out_of_order     (out_of_order),
    .errors           (fabric_errors)
  );

  // bench state
  string             test_name;
  random_source      source;
  longint            cycle = 0;
  longint            cycle_limit = 400000;
  longint            idle_deadline = 0;
  int                errors = 0;
  request_fifo       pending;
  request_t          offer;
  bit                offering = 0;
  request_t          outstanding [logic [ID_W-1:0]];
  line_record        lines [logic [39:7]];
  logic [63:0]       config_regs [512];
  logic [ID_W-1:0]   next_id = '0;
  longint            seq = 0;

  // reset and initialization
  bit                power_on = 1;
  bit                reset_prev = 1;
  int                reset_edges = 0;
  int                init_edges = 0;
  bit                ready_seen = 0;
  longint            first_ready_cycle = 0;
  longint            first_accept_cycle = 0;
  int                resets_seen = 0;
  int                offers_at_reset = 0;

  // response channel
  bit                rsp_held = 0;
  beat_t             held_data;
  logic [ID_W-1:0]   held_id;
  longint            last_progress = 0;

  // figures
  longint            worst_latency = 0;
  int                probes = 0;
  longint            steady_first = 0;
  longint            steady_last = 0;
  int                steady_count = 0;
  longint            steady_cycles [$];
  longint            accepted_count = 0;
  longint            answered_count = 0;
  longint            memory_reads = 0;
  longint            memory_writes = 0;
  longint            other_sector_differs = 0;
  longint            fill_beats = 0;

  // memory reads of each line and sector writes of each set since reset
  int                line_reads [logic [39:7]];
  int                set_writes [128];

  // line reads of each bank sent and not yet answered by a fill beat, and
  // the most seen at once since the last clear
  int                reads_in_memory [BANKS] = '{default: 0};
  int                most_in_memory [BANKS] = '{default: 0};

  // sector writes seen on wb, kept while a test asks for them
  bit                wb_log_enable = 0;
  wb_entry_t         wb_log [$];

  // responses in port order, kept while a test asks for them
  bit                response_log_enable = 0;
  request_t          response_log [$];

  // +trace=ADDR prints every event of that line
  logic [39:7]       trace_line = '1;
  bit                tracing = 0;

  function automatic void trace(input logic [39:7] line, input string text);
    if (tracing && line == trace_line)
      $display("TRACE cycle %0d: %s", cycle, text);
  endfunction

  // error reporting
  function automatic void stop_run();
    $display("BENCH FAIL: %0d errors (%0d in the fabric model), test %s, cycle %0d",
             errors + fabric_errors, fabric_errors, test_name, cycle);
    $finish;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors + fabric_errors >= 12)
      stop_run();
  endfunction

  function automatic string op_name(input logic [2:0] op);
    /*verilator no_inline_task*/
    case (op)
      OP_READ: return "read";
      OP_WRITE: return "write";
      OP_CFG_READ: return "config read";
      OP_CFG_WRITE: return "config write";
      default: return $sformatf("reserved op %0d", op);
    endcase
  endfunction

  function automatic string describe(input request_t r);
    /*verilator no_inline_task*/
    return $sformatf("%s id %h addr %h accepted at cycle %0d", op_name(r.op), r.id, r.addr, r.accepted);
  endfunction

  // configuration registers
  function automatic logic [63:0] writable_bits(input int index);
    /*verilator no_inline_task*/
    if (index == 0)
      return 64'h0000_0000_ffff_0001;
    if (index >= 32 && index < 64)
      return 64'h0000_00ff_ffff_ff80;
    return '0;
  endfunction

  function automatic void reset_config();
    foreach (config_regs[i])
      config_regs[i] = '0;
    config_regs[0] = 64'd1;
  endfunction

  // scoreboard
  function automatic line_record line_of(input logic [39:7] line);
    if (!lines.exists(line))
      lines[line] = new(fabric.read_line(line));
    return lines[line];
  endfunction

  function automatic void accept_request();
    request_t r;
    line_record record;
    write_t entry;
    int index;
    r = offer;
    seq++;
    r.seq = seq;
    r.accepted = cycle;
    r.expected = '0;
    index = int'(r.addr[11:3]);
    case (r.op)
      OP_READ: begin
        record = line_of(r.addr[39:7]);
        r.expected = half_of(record.current, r.addr[6]);
      end
      OP_WRITE: begin
        record = line_of(r.addr[39:7]);
        record.current = merge_beat(record.current, r.addr[6], r.mask, r.data);
        record.written_sectors |= sectors_of(r.addr[6], r.mask);
        entry.seq = r.seq;
        entry.half = r.addr[6];
        entry.mask = r.mask;
        entry.data = r.data;
        record.writes.push_back(entry);
      end
      OP_CFG_READ:
        r.expected[63:0] = config_regs[index];
      OP_CFG_WRITE:
        config_regs[index] = r.data[63:0] & writable_bits(index);
      default: ;
    endcase
    if (outstanding.exists(r.id))
      fail($sformatf("bench reused id %h", r.id));
    if (r.op == OP_READ || r.op == OP_WRITE)
      trace(r.addr[39:7], $sformatf("accepted %s mask %h data %h", describe(r), r.mask, r.data));
    outstanding[r.id] = r;
    offering = 0;
    accepted_count++;
    if (first_accept_cycle == 0) begin
      first_accept_cycle = cycle;
      $display("reset %0d: first request taken at cycle %0d", resets_seen, cycle);
    end
  endfunction

  function automatic void commit_write(input request_t r);
    line_record record;
    record = lines[r.addr[39:7]];
    while (record.writes.size() > 0 && record.writes[0].seq <= r.seq) begin
      record.committed = merge_beat(record.committed, record.writes[0].half,
                                    record.writes[0].mask, record.writes[0].data);
      void'(record.writes.pop_front());
    end
  endfunction

  function automatic void report_mismatch(input request_t r, input beat_t seen);
    int first;
    first = -1;
    for (int b = 0; b < 64; b++)
      if (first < 0 && seen[8*b +: 8] != r.expected[8*b +: 8])
        first = b;
    fail($sformatf("%s returned wrong data: first bad byte %0d, expected %h, got %h (bytes %0d to %0d)",
                   describe(r), first, r.expected[8*(first/8*8) +: 64], seen[8*(first/8*8) +: 64],
                   first / 8 * 8, first / 8 * 8 + 7));
  endfunction

  function automatic void take_response();
    request_t r;
    longint latency;
    if (!outstanding.exists(rsp_id)) begin
      fail($sformatf("response with id %h, which no outstanding request has", rsp_id));
      return;
    end
    r = outstanding[rsp_id];
    outstanding.delete(rsp_id);
    if (r.op == OP_READ || r.op == OP_WRITE)
      trace(r.addr[39:7], $sformatf("response to %s data %h", describe(r), rsp_data));
    if (rsp_data != r.expected)
      report_mismatch(r, rsp_data);
    if (r.op == OP_WRITE)
      commit_write(r);
    latency = cycle - r.accepted;
    if (r.kind == KIND_PROBE) begin
      probes++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > HIT_CYCLES)
        fail($sformatf("isolated read hit %s answered after %0d cycles, the read hit pipeline takes %0d",
                       describe(r), latency, HIT_CYCLES));
    end
    if (r.kind == KIND_STEADY) begin
      if (steady_count == 0)
        steady_first = cycle;
      steady_last = cycle;
      steady_count++;
      steady_cycles.push_back(cycle);
    end
    r.answered = cycle;
    if (response_log_enable)
      response_log.push_back(r);
    answered_count++;
    last_progress = cycle;
  endfunction

  // A written-back sector must be the line as it stood after a prefix of its
  // accepted writes, and that prefix must hold every write already answered.
  function automatic bit writeback_matches(input line_record record, input int sector, input logic [255:0] data);
    line_t image;
    image = record.committed;
    if (image[256*sector +: 256] == data)
      return 1;
    foreach (record.writes[w]) begin
      image = merge_beat(image, record.writes[w].half, record.writes[w].mask, record.writes[w].data);
      if (image[256*sector +: 256] == data)
        return 1;
    end
    return 0;
  endfunction

  function automatic void check_memory_request();
    logic [39:7] line;
    int sector;
    line_record record;
    logic [255:0] selected;
    logic [255:0] latest;
    int first;
    line = wb_addr[39:7];
    trace(line, $sformatf("memory %s addr %h sector %b data %h", wb_op ? "write" : "read", {wb_addr, 6'b0}, wb_sector, wb_data));
    if (wb_op == WB_READ) begin
      memory_reads++;
      reads_in_memory[wb_addr[10:9]]++;
      if (reads_in_memory[wb_addr[10:9]] > most_in_memory[wb_addr[10:9]])
        most_in_memory[wb_addr[10:9]] = reads_in_memory[wb_addr[10:9]];
      line_reads[line] = line_reads.exists(line) ? line_reads[line] + 1 : 1;
      if (!lines.exists(line))
        fail($sformatf("memory read of line %h, which no request has touched since reset", {line, 7'b0}));
      return;
    end
    memory_writes++;
    set_writes[wb_addr[15:9]]++;
    if (!$onehot(wb_sector))
      return;
    sector = 2 * int'(wb_addr[6]) + (wb_sector == 2'b10 ? 1 : 0);
    if (wb_log_enable) begin
      wb_entry_t entry;
      entry.line = line;
      entry.sector = sector;
      entry.cycle = cycle;
      wb_log.push_back(entry);
    end
    if (!lines.exists(line)) begin
      fail($sformatf("writeback of line %h, which no request has touched since reset", {line, 7'b0}));
      return;
    end
    record = lines[line];
    if (!record.written_sectors[sector])
      fail($sformatf("writeback of sector %0d of line %h, which no write has dirtied", sector, {line, 7'b0}));
    selected = wb_data[256*(sector % 2) +: 256];
    if (!writeback_matches(record, sector, selected)) begin
      latest = record.current[256*sector +: 256];
      first = 0;
      for (int b = 31; b >= 0; b--)
        if (latest[8*b +: 8] != selected[8*b +: 8])
          first = b;
      fail($sformatf("writeback of sector %0d of line %h carries data that the sector never held (bytes %0d to %0d of the sector are %h, latest %h)",
                     sector, {line, 7'b0}, first / 8 * 8, first / 8 * 8 + 7,
                     selected[64*(first/8) +: 64], latest[64*(first/8) +: 64]));
    end

    // the other sector of the beat is not written, so it is only counted
    if (!writeback_matches(record, sector ^ 1, wb_data[256*(1 - sector % 2) +: 256]))
      other_sector_differs++;
  endfunction

  function automatic logic [ID_W-1:0] fresh_id();
    do
      next_id++;
    while (outstanding.exists(next_id));
    return next_id;
  endfunction

  // port monitor, scoreboard and crossbar driver
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      if (req_ready)
        fail("req_ready high while rst_n is low");
      if (req_valid)
        offers_at_reset++;
      if (reset_prev && (!power_on || reset_edges >= 2))
        check_quiet("in reset");
      if (!reset_prev)
        resets_seen++;
      reset_edges++;
      reset_prev = 1;
      pending.items.delete();
      outstanding.delete();
      lines.delete();
      line_reads.delete();
      foreach (set_writes[i])
        set_writes[i] = 0;
      foreach (reads_in_memory[b])
        reads_in_memory[b] = 0;
      offering = 0;
      rsp_held = 0;
      init_edges = 0;
      ready_seen = 0;
      first_accept_cycle = 0;
      reset_config();
      req_valid <= 0;
      rsp_ready <= source.chance(rsp_ready_percent);
    end else begin
      if (reset_prev && (!power_on || reset_edges >= 2))
        check_quiet("at the first edge after reset");
      if (reset_prev)
        power_on = 0;
      reset_prev = 0;
      reset_edges = 0;

      // Initialization after reset. req_ready must first be seen high at
      // the 136th edge that samples rst_n high, and nothing can hold it low
      // then, since the slice is empty.
      if (!ready_seen) begin
        init_edges++;
        if (req_ready) begin
          ready_seen = 1;
          first_ready_cycle = cycle;
          $display("reset %0d: req_ready first high at the edge %0d after reset, cycle %0d", resets_seen, init_edges,
                   cycle);
          if (init_edges != 136)
            fail($sformatf("req_ready first high at the edge %0d after reset, expected 136", init_edges));
        end else if (init_edges == 136) begin
          fail("req_ready still low at the edge 136 after reset");
        end else if (init_edges > 1000) begin
          fail("req_ready still low 1000 cycles after reset");
          stop_run();
        end
      end

      // response channel
      if (rsp_held && (!rsp_valid || rsp_data != held_data || rsp_id != held_id))
        fail($sformatf("response id %h changed or dropped before rsp_ready", held_id));
      if (rsp_valid && rsp_ready)
        take_response();
      rsp_held = rsp_valid && !rsp_ready;
      held_data = rsp_data;
      held_id = rsp_id;

      if (fill_valid) begin
        fill_beats++;
        if (!fill_addr[6] && reads_in_memory[fill_addr[10:9]] > 0)
          reads_in_memory[fill_addr[10:9]]--;
        trace(fill_addr[39:7], $sformatf("fill half %0d data %h", fill_addr[6], fill_data));
      end

      // memory channel
      if (wb_valid)
        check_memory_request();

      // request channel
      if (req_valid && req_ready)
        accept_request();

      // next offer, held until accepted
      if (!offering && pending.items.size() > 0 && source.chance(offer_percent)) begin
        offer = pending.items.pop_front();
        offer.id = fresh_id();
        offering = 1;
      end
      req_valid <= offering;
      req_op <= offer.op;
      req_addr <= offer.addr;
      req_mask <= offer.mask;
      req_data <= offer.data;
      req_id <= offer.id;
      rsp_ready <= source.chance(rsp_ready_percent);

      // watchdogs
      if (outstanding.size() == 0)
        last_progress = cycle;
      else if (cycle - last_progress > 6000) begin
        fail($sformatf("no response for 6000 cycles with %0d requests outstanding", outstanding.size()));
        list_outstanding();
        stop_run();
      end
    end

    if (fabric_errors >= 12)
      stop_run();
    if (idle_deadline != 0 && cycle > idle_deadline) begin
      fail($sformatf("%0d requests still outstanding after the test waited for all", outstanding.size()));
      list_outstanding();
      stop_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run did not end within %0d cycles", cycle_limit));
      stop_run();
    end
  end

  // outputs driven at an edge where rst_n was low must be idle
  function automatic void check_quiet(input string when);
    if (rsp_valid)
      fail($sformatf("rsp_valid high %s", when));
    if (wb_valid)
      fail($sformatf("wb_valid high %s", when));
    if (fill_credit)
      fail($sformatf("fill_credit high %s", when));
  endfunction

  function automatic void list_outstanding();
    int shown;
    shown = 0;
    foreach (outstanding[id])
      if (shown < 8) begin
        $display("  outstanding: %s", describe(outstanding[id]));
        shown++;
      end
  endfunction

  // sequencing; the tests act at the falling edge
  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic throttle(input int depth);
    while (pending.items.size() >= depth)
      @(negedge clk);
  endtask

  // the monitor enforces the deadline
  task automatic wait_idle(input int limit = 30000);
    idle_deadline = cycle + limit;
    while (pending.items.size() > 0 || offering || outstanding.size() > 0)
      @(negedge clk);
    idle_deadline = 0;
  endtask

  task automatic wait_offered();
    while (pending.items.size() > 0 || offering)
      @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!ready_seen || !rst_n) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("req_ready never rose after reset");
        stop_run();
      end
    end
  endtask

  // Idle means no request outstanding and nothing left in the fabric, after
  // which every fill credit and memory request credit must be back.
  task automatic drain();
    int waited;
    wait_idle();
    settle(40);
    waited = 0;
    while (!fabric.idle()) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail("the fabric model still has reads or credits pending at the end");
        stop_run();
      end
    end
    settle(40);
    if (fabric.fill_credits != FILL_CREDITS)
      fail($sformatf("slice holds %0d fill credits when idle", FILL_CREDITS - fabric.fill_credits));
    if (fabric.slice_credits != WB_CREDITS)
      fail($sformatf("memory request credits at %0d when idle, expected %0d", fabric.slice_credits, WB_CREDITS));
    if (outstanding.size() > 0)
      fail("requests outstanding after the drain");
  endtask

  task automatic reset_slice(input int cycles);
    rst_n = 0;
    settle(cycles);
    rst_n = 1;
  endtask

  // reads of every line touched since reset, both halves
  task automatic read_back();
    logic [39:7] keys [$];
    foreach (lines[line])
      keys.push_back(line);
    foreach (keys[k]) begin
      throttle(8);
      pending.read({keys[k], 7'h00});
      pending.read({keys[k], 7'h40});
    end
    wait_idle();
  endtask

  // random traffic
  function automatic line_t current_line(input logic [39:7] line);
    if (lines.exists(line))
      return lines[line].current;
    return fabric.read_line(line);
  endfunction

  // one window over a line, a super-block, a whole tag or everything
  task automatic random_window(input int tags [$], input int sets [$]);
    logic [39:0] base;
    logic [63:0] mask;
    int window;
    window = source.below(16);
    base = source.data_addr(tags[source.below(tags.size())], sets[source.below(sets.size())], source.below(4), 0);
    case (source.below(5))
      0: mask = 64'h0000_00ff_ffff_ff80;
      1: mask = 64'h0000_00ff_ffff_fe00;
      2: mask = 64'h0000_00ff_ffff_0000;
      3: mask = 64'h0000_00ff_ffff_ff80 & source.next();
      default: mask = '0;
    endcase
    pending.config_write(256 + 16 * window, {24'b0, base[39:7], 7'b0});
    pending.config_write(264 + 16 * window, mask);
  endtask

  task automatic random_config(input int tags [$], input int sets [$]);
    logic [63:0] control;
    case (source.below(6))
      0: begin
        control = '0;
        control[0] = source.chance(70);
        control[31:16] = source.chance(50) ? 16'(source.next()) : 16'h0;
        pending.config_write(0, control | (source.next() & 64'hffff_ffff_0000_fffe));
      end
      1, 2: random_window(tags, sets);
      3: pending.config_read(0);
      4: pending.config_read(256 + 8 * source.below(32));
      default: pending.config_read(8 * source.below(512));
    endcase
  endtask

  // One process generates all random traffic, and the tests hand it their
  // settings. This keeps a single copy of the generator in the compiled bench.
  int                traffic_count;
  int                traffic_tags [$];
  int                traffic_sets [$];
  int                traffic_write_percent;
  int                traffic_config_percent;
  int                traffic_reset_at;
  int                traffic_reset_cycles;
  bit                traffic_busy = 0;

  // With reset_at set, rst_n falls at an edge where a request is offered,
  // after that many requests, and the traffic goes on after the reset.
  task automatic random_traffic(input int count, input int tags [$], input int sets [$],
                                input int write_percent, input int config_percent,
                                input int reset_at = -1, input int reset_cycles = 1);
    traffic_count = count;
    traffic_tags = tags;
    traffic_sets = sets;
    traffic_write_percent = write_percent;
    traffic_config_percent = config_percent;
    traffic_reset_at = reset_at;
    traffic_reset_cycles = reset_cycles;
    traffic_busy = 1;
    wait (!traffic_busy);
  endtask

  initial begin : traffic
    logic [39:0] addr;
    int pick;
    int offers_before;
    forever begin
      wait (traffic_busy);
      for (int n = 0; n < traffic_count; n++) begin
        throttle(4);
        if (n == traffic_reset_at) begin
          while (!req_valid)
            @(negedge clk);
          offers_before = offers_at_reset;
          reset_slice(traffic_reset_cycles);
          if (offers_at_reset == offers_before)
            fail("bench did not offer a request at the edge where reset fell");
        end
        pick = source.below(100);
        addr = source.data_addr(traffic_tags[source.below(traffic_tags.size())],
                                traffic_sets[source.below(traffic_sets.size())],
                                source.below(4), source.below(2));
        if (pick < traffic_config_percent)
          random_config(traffic_tags, traffic_sets);
        else if (pick < traffic_config_percent + 1)
          pending.reserved();
        else if (pick < traffic_config_percent + 1 + traffic_write_percent)
          pending.write(addr, source.write_mask(), source.write_data(addr[6], current_line(addr[39:7])));
        else
          pending.read(addr);
      end
      traffic_busy = 0;
    end
  end

  // address pools
  typedef int int_queue_t [$];

  function automatic int_queue_t span(input int first, input int count, input int step = 1);
    /*verilator no_inline_task*/
    int_queue_t list;
    for (int i = 0; i < count; i++)
      list.push_back(first + i * step);
    return list;
  endfunction

  // tests

  task automatic test_workload();
    int tags [$];
    int sets [$];
    logic [39:0] addr;

    // warm a working set of 32 sets, one super-block each, some lines written
    latency_min = 20;
    latency_max = 60;
    credit_delay_max = 1;
    for (int set = 0; set < 32; set++)
      for (int line = 0; line < 4; line++)
        for (int half = 0; half < 2; half++) begin
          throttle(8);
          addr = source.data_addr(24'h00a5c, set, line, half);
          if ((set + line) % 4 == 0)
            pending.write(addr, source.write_mask(), source.write_data(addr[6], current_line(addr[39:7])));
          else
            pending.read(addr);
        end
    wait_idle();

    // isolated hits, every bank and both halves
    for (int probe = 0; probe < 16; probe++) begin
      wait_idle();
      settle(6);
      pending.read(source.data_addr(24'h00a5c, probe * 5 % 32, probe % 4, probe / 8), KIND_PROBE);
    end
    wait_idle();
    settle(6);

    // steady hits, one per cycle, rotating over the banks
    for (int n = 0; n < 2400; n++) begin
      throttle(16);
      pending.read(source.data_addr(24'h00a5c, n % 32, (n / 32) % 4, (n / 128) % 2), KIND_STEADY);
    end
    wait_idle();

    // mixed traffic with misses and writebacks
    tags = span(24'h00a5c, 3, 24'h101);
    sets = span(0, 32);
    random_traffic(800, tags, sets, 30, 0);
    drain();

    $display("FIGURE hit_bytes_per_cycle %0.2f",
             64.0 * steady_count / real'(steady_last - steady_first + 1));
    $display("FIGURE hit_latency_cycles %0d", worst_latency);
    $display("FIGURE cycles %0d", cycle);
    if (steady_count < 2000)
      fail($sformatf("only %0d steady hit beats measured", steady_count));
    if (probes != 16)
      fail($sformatf("only %0d latency probes answered", probes));
  endtask

  task automatic test_random(input int shape);
    int tags [$];
    int sets [$];
    latency_min = 2;
    latency_max = 90;
    credit_delay_max = 6;
    out_of_order = 1;
    rsp_ready_percent = 85;
    offer_percent = 90;
    if (shape == 0) begin
      tags = span(24'h01234, 5, 24'h11);
      sets = span(3, 8, 9);
    end else begin
      tags = span(24'h7ff00, 9, 24'h3);
      sets = span(66, 2, 1);
    end
    random_traffic(shape == 0 ? 500 : 420, tags, sets, 40, 4);
    rsp_ready_percent = 100;
    offer_percent = 100;
    latency_min = 1;
    latency_max = 12;
    random_traffic(shape == 0 ? 500 : 420, tags, sets, 50, 2);
    wait_idle();
    read_back();
    drain();
  endtask

  // both halves of the lines that one pass of test_encodings stores
  task automatic read_pass(input int pass);
    for (int bank = 0; bank < 4; bank += 3)
      for (int e = 0; e < 9; e++)
        for (int half = 0; half < 2; half++) begin
          throttle(8);
          pending.read(source.data_addr(24'h0e000 + pass * 4 + e / 4, 40 + bank, e % 4, half));
          pending.read(source.data_addr(24'h0f000 + pass * 4 + e / 4, 48 + bank, e % 4, half));
        end
    wait_idle();
  endtask

  task automatic test_encodings();
    logic [3:0] encodings [9] = '{ENC_ZERO, ENC_REP8, ENC_B8D1, ENC_B8D2, ENC_B8D4, ENC_B4D1, ENC_B4D2, ENC_B2D1, ENC_RAW};
    line_t image;
    int set;
    int line;
    latency_min = 4;
    latency_max = 30;

    for (int pass = 0; pass < 3; pass++) begin
      // pass 1 stores everything uncompressed, pass 2 through a window
      if (pass == 1)
        pending.config_write(0, 64'h0);
      if (pass == 2) begin
        pending.config_write(256, {24'b0, 24'h0e008, 16'b0});
        pending.config_write(264, 64'h0000_00ff_fffe_0000);
        pending.config_write(272, {24'b0, 24'h0f008, 16'b0});
        pending.config_write(280, 64'h0000_00ff_ffff_0000);
        pending.config_write(0, 64'h0003_0001);
      end

      // each encoding in the first and last bank, written whole and read back as hits
      for (int bank = 0; bank < 4; bank += 3) begin
        set = 40 + bank;
        for (int e = 0; e < 9; e++) begin
          image = source.make_line(encodings[e]);
          line = e % 4;
          throttle(8);
          pending.write(source.data_addr(24'h0e000 + pass * 4 + e / 4, set, line, 0), '1, image[511:0]);
          pending.write(source.data_addr(24'h0e000 + pass * 4 + e / 4, set, line, 1), '1, image[1023:512]);
          pending.read(source.data_addr(24'h0e000 + pass * 4 + e / 4, set, line, 0));
          pending.read(source.data_addr(24'h0e000 + pass * 4 + e / 4, set, line, 1));
        end
      end
      wait_idle();

      // fills of each encoding from memory
      for (int bank = 0; bank < 4; bank += 3)
        for (int e = 0; e < 9; e++) begin
          logic [39:0] addr;
          addr = source.data_addr(24'h0f000 + pass * 4 + e / 4, 48 + bank, e % 4, 0);
          fabric.preset_line(addr[39:7], source.make_line(encodings[e]));
          throttle(8);
          pending.read(addr);
          pending.read(addr | 40'h40);
        end
      wait_idle();

      // evict both groups with clean super-blocks, then read everything again
      for (int other = 0; other < 6; other++) begin
        for (int bank = 0; bank < 4; bank += 3) begin
          pending.read(source.data_addr(24'h0d000 + 16 * pass + other, 40 + bank, other % 4, 0));
          pending.read(source.data_addr(24'h0d000 + 16 * pass + other, 48 + bank, other % 4, 0));
        end
        wait_idle();
      end
      read_pass(pass);

      // partial writes to the compressed lines, then another round of evictions
      if (pass == 0) begin
        for (int bank = 0; bank < 4; bank += 3)
          for (int e = 0; e < 9; e++) begin
            logic [39:0] addr;
            throttle(8);
            addr = source.data_addr(24'h0f000 + pass * 4 + e / 4, 48 + bank, e % 4, source.below(2));
            pending.write(addr, source.write_mask(), source.write_data(addr[6], current_line(addr[39:7])));
          end
        wait_idle();
        for (int other = 8; other < 14; other++) begin
          for (int bank = 0; bank < 4; bank += 3)
            pending.read(source.data_addr(24'h0d000 + 16 * pass + other, 48 + bank, other % 4, 1));
          wait_idle();
        end
        read_pass(pass);
      end
    end
    pending.config_write(0, 64'h1);
    drain();
  endtask

  // a write beat that keeps the line in the same number of segments
  function automatic void keeping_write(input logic [39:0] addr, output logic [MASK_W-1:0] mask, output beat_t data);
    line_t image;
    line_t merged;
    int word;
    image = lines[addr[39:7]].current;
    for (int attempt = 0; attempt < 100; attempt++) begin
      word = source.below(8);
      data = half_of(image, addr[6]);
      data[64*word +: 64] = data[64*word +: 64] + 64'(source.range(1, 40));
      mask = '0;
      mask[8*word +: 8] = 8'hff;
      merged = merge_beat(image, addr[6], mask, data);
      if (enc_segments(best_encoding(merged, 0)) == enc_segments(best_encoding(image, 0)) && merged != image)
        return;
    end
    fail("bench found no write that keeps the line's size");
  endfunction

  // sixteen lines of one set, each of a given encoding, read into the cache
  task automatic fill_set(input int tag, input int set, input logic [3:0] encoding, input int zero_line);
    logic [39:0] addr;
    for (int block = 0; block < 4; block++)
      for (int line = 0; line < 4; line++) begin
        addr = source.data_addr(tag + block, set, line, 0);
        fabric.preset_line(addr[39:7], (block * 4 + line == zero_line) ? '0 : source.make_line(encoding));
        throttle(8);
        pending.read(addr);
      end
    wait_idle();
  endtask

  // Half 1 of these lines holds small values, which every code takes as
  // immediates, so the code of the line follows half 0 alone.
  function automatic line_t shaped_line(input line_t image, input logic [3:0] encoding);
    line_t line;
    line_t candidate;
    for (int attempt = 0; attempt < 200; attempt++) begin
      candidate = source.candidate_line(encoding);
      line = image;
      line[511:0] = candidate[511:0];
      if (best_encoding(line, 0) == encoding)
        return line;
    end
    fail($sformatf("bench found no half 0 of code %0d", encoding));
    return line;
  endfunction

  // Rounds of an incompressible line and a compressed line written in place,
  // with read hits of the other set of bank 0 queued right behind, while the
  // crossbar takes few responses. The reads wait in E6 and hold E5, so the
  // first line's array write waits while the second line's compressor result
  // arrives. An incompressible line is written from its own buffer, which
  // leaves the compressor free to finish the next line meanwhile. A line that
  // shrank can grow again in a later round, which brings a store along.
  task automatic busy_array_case(input int sets [2]);
    logic [3:0] codes [3] = '{ENC_B8D2, ENC_B4D1, ENC_B8D1};
    logic [39:0] incompressible [2][$];
    logic [39:0] compressed [2][$];
    logic [39:0] addr;
    line_t immediates;
    line_t image;
    int side;

    foreach (sets[k])
      for (int n = 0; n < 12; n++) begin
        addr = source.data_addr(24'h5c000 + n / 4, sets[k], n % 4, 0);
        for (int w = 8; w < 16; w++)
          immediates[64*w +: 64] = source.small_value(1);
        fabric.preset_line(addr[39:7], shaped_line(immediates, n < 4 ? ENC_RAW : codes[n % 2]));
        if (n < 4)
          incompressible[k].push_back(addr);
        else
          compressed[k].push_back(addr);
        throttle(8);
        pending.read(addr);
      end
    wait_idle();

    rsp_ready_percent = 15;
    for (int round = 0; round < 16; round++) begin
      side = round / 4 % 2;
      addr = incompressible[side][round % 4];
      image = shaped_line(current_line(addr[39:7]), ENC_RAW);
      pending.write(addr, '1, image[511:0]);
      addr = compressed[side][(round + round / 8) % 8];
      image = shaped_line(current_line(addr[39:7]), codes[source.below(3)]);
      pending.write(addr, '1, image[511:0]);
      for (int n = 0; n < 4; n++)
        pending.read(compressed[1 - side][source.below(8)] | 40'(source.below(2)) << 6);
    end
    wait_idle();
    rsp_ready_percent = 100;

    foreach (sets[k])
      for (int n = 0; n < 12; n++) begin
        addr = n < 4 ? incompressible[k][n] : compressed[k][n - 4];
        throttle(8);
        pending.read(addr);
        pending.read(addr | 40'h40);
      end
    wait_idle();
  endtask

  task automatic test_partial();
    logic [39:0] addr;
    logic [MASK_W-1:0] mask;
    beat_t data;
    int tag;
    latency_min = 6;
    latency_max = 40;

    for (int bank = 0; bank < 4; bank += 2) begin
      tag = 24'h20000 + 16 * bank;

      // a full set: sixteen lines of two segments
      fill_set(tag, 20 + bank, ENC_B8D2, -1);

      // small changes that keep the size
      for (int n = 0; n < 4; n++) begin
        addr = source.data_addr(tag + n, 20 + bank, n, n % 2);
        keeping_write(addr, mask, data);
        pending.write(addr, mask, data);
        wait_idle();
        pending.read(addr);
      end
      wait_idle();

      // grow in the full set, with reads of the other lines queued right behind
      addr = source.data_addr(tag + 1, 20 + bank, 2, 0);
      pending.write(addr, '1, source.beat());
      for (int block = 0; block < 4; block++)
        for (int line = 0; line < 4; line++) begin
          pending.read(source.data_addr(tag + block, 20 + bank, line, 0));
          pending.read(source.data_addr(tag + block, 20 + bank, line, 1));
        end
      wait_idle();

      // shrink to a zero line, and from uncompressed to one segment
      pending.write(source.data_addr(tag + 2, 20 + bank, 1, 0), '1, '0);
      pending.write(source.data_addr(tag + 2, 20 + bank, 1, 1), '1, '0);
      pending.read(source.data_addr(tag + 2, 20 + bank, 1, 1));
      data = half_of(source.make_line(ENC_REP8), 0);
      pending.write(source.data_addr(tag + 1, 20 + bank, 2, 0), '1, data);
      pending.write(source.data_addr(tag + 1, 20 + bank, 2, 1), '1, data);
      pending.read(source.data_addr(tag + 1, 20 + bank, 2, 0));
      wait_idle();

      // grow a zero line to one, then three, then four segments, back to back
      addr = source.data_addr(tag + 2, 20 + bank, 1, 0);
      data = '0;
      data[7:0] = 8'h5;
      pending.write(addr, 64'h1, data);
      pending.write(addr, 64'hffff_ff00, {256'b0, 64'h1234_5678_9abc_def0 + 64'h1234_5678, 64'h1234_5678_9abc_def0 + 64'h1234,
                                  64'h1234_5678_9abc_def0, 64'h0});
      pending.write(addr | 40'h40, 64'hffff_0000_0000_0000, source.beat());
      pending.read(addr);
      pending.read(addr | 40'h40);
      wait_idle();

      // six lines of a nearly full set grow to four segments, all in flight at once
      fill_set(tag + 8, 24 + bank, ENC_B8D2, 5);
      pending.write(source.data_addr(tag + 8, 24 + bank, 0, 0), '1, source.beat());
      pending.write(source.data_addr(tag + 8, 24 + bank, 1, 1), '1, source.beat());
      pending.write(source.data_addr(tag + 9, 24 + bank, 0, 0), '1, source.beat());
      pending.write(source.data_addr(tag + 10, 24 + bank, 3, 1), '1, source.beat());
      pending.write(source.data_addr(tag + 11, 24 + bank, 1, 0), source.next(), source.beat());
      pending.write(source.data_addr(tag + 9, 24 + bank, 1, 0), '1, source.beat());
      for (int block = 0; block < 4; block++)
        for (int line = 0; line < 4; line++)
          pending.read(source.data_addr(tag + 8 + block, 24 + bank, line, source.below(2)));
      wait_idle();
    end

    // a code 3 line that grows to code 4 when word 3 is written, and
    // thirty-two 4-byte counters in code 6
    begin
      line_t example;
      line_t counters;
      logic [39:0] example_addr;
      logic [39:0] counters_addr;
      for (int w = 0; w < 14; w++)
        example[64*w +: 64] = 64'h0000_0040_0000_1000 + 64'(8 * w);
      example[64*14 +: 64] = 64'd5;
      example[64*15 +: 64] = -64'sd2;
      for (int e = 0; e < 32; e++)
        counters[32*e +: 32] = 32'h1234_5600 + 32'(e);
      if (best_encoding(example, 0) != ENC_B8D1 || best_encoding(counters, 0) != ENC_B4D1
          || best_encoding(merge_beat(example, 0, 64'hff00_0000, {256'b0, 64'h0000_0040_0000_2234, 192'b0}), 0) != ENC_B8D2)
        fail("bench encoder picks the wrong code for the example lines");
      example_addr = source.data_addr(24'h2f000, 28, 0, 0);
      counters_addr = source.data_addr(24'h2f000, 28, 1, 0);
      fabric.preset_line(example_addr[39:7], example);
      fabric.preset_line(counters_addr[39:7], counters);
      pending.read(example_addr);
      pending.read(counters_addr | 40'h40);
      pending.write(example_addr, 64'hff00_0000, {256'b0, 64'h0000_0040_0000_2234, 192'b0});
      pending.read(example_addr);
      pending.read(example_addr | 40'h40);
      pending.write(counters_addr | 40'h40, 64'h0f00, {416'b0, 32'h1234_5703, 64'b0});
      pending.read(counters_addr | 40'h40);
      wait_idle();
    end

    zero_space_case(span(29, 2));
    exact_fit_case(span(60, 4));
    signed_immediate_case(span(52, 4));
    zero_window_case(span(56, 2));
    busy_array_case('{32, 36});
    merge_burst_case(24'h5f000, 88, ENC_ZERO);
    merge_burst_case(24'h5f001, 89, ENC_B8D2);
    merge_burst_case(24'h5f002, 90, ENC_RAW);

    // the same sets under random partial writes
    begin
      int tags [$];
      int sets [$];
      tags = span(24'h20000, 12, 1);
      sets = span(20, 8);
      latency_min = 2;
      latency_max = 20;
      random_traffic(120, tags, sets, 60, 0);
    end
    wait_idle();
    read_back();
    drain();
  endtask

  task automatic test_conflict();
    int tags [$];
    int sets [$];
    logic [39:0] addr;
    logic [MASK_W-1:0] mask;

    // more misses in one set than it has ways, fills slower than the requests
    latency_min = 150;
    latency_max = 200;
    for (int block = 0; block < 6; block++)
      pending.read(source.data_addr(24'h30000 + block, 5, 0, 0));
    for (int block = 0; block < 6; block++)
      pending.read(source.data_addr(24'h30000 + block, 5, 1, 1));
    wait_idle();

    // the same with write misses, and with dirty ways in the set
    for (int block = 0; block < 6; block++)
      pending.write(source.data_addr(24'h30010 + block, 6, block % 4, 0), source.write_mask(), source.beat());
    wait_idle();
    for (int block = 0; block < 6; block++)
      pending.read(source.data_addr(24'h30020 + block, 6, 2, 1));
    for (int block = 0; block < 6; block++)
      pending.read(source.data_addr(24'h30010 + block, 6, block % 4, 0));
    wait_idle();

    // a fifth super-block while four are pinned by misses, in every bank
    latency_min = 120;
    latency_max = 120;
    for (int bank = 0; bank < 4; bank++)
      for (int block = 0; block < 5; block++)
        pending.read(source.data_addr(24'h30040 + block, 8 + bank, block % 4, block % 2));
    wait_idle();

    // read, write, read to one line during its miss
    latency_min = 100;
    latency_max = 140;
    for (int n = 0; n < 4; n++) begin
      addr = source.data_addr(24'h30080 + n, 9 + 4 * n, n, 0);
      mask = source.write_mask();
      if (n % 2 == 1)
        pending.write(addr, mask, source.beat());
      pending.read(addr);
      pending.write(addr, mask, source.beat());
      pending.read(addr);
      pending.write(addr | 40'h40, source.write_mask(), source.beat());
      pending.read(addr | 40'h40);
      pending.write(addr, source.write_mask(), source.beat());
      pending.read(addr);
      pending.read(source.data_addr(24'h30080 + n, 9 + 4 * n, (n + 1) % 4, 1));
      pending.write(source.data_addr(24'h30080 + n, 9 + 4 * n, (n + 2) % 4, 0), source.write_mask(), source.beat());
      pending.read(addr | 40'h40);
    end
    wait_idle();

    // back-to-back requests to one set, with fills and grants arriving close behind
    latency_min = 1;
    latency_max = 6;
    tags = span(24'h30100, 6, 1);
    sets = span(13, 1);
    random_traffic(110, tags, sets, 55, 0);
    sets = span(77, 1);
    rsp_ready_percent = 70;
    random_traffic(110, tags, sets, 55, 0);
    wait_idle();
    rsp_ready_percent = 100;
    miss_write_read_case();
    evict_during_return_case();
    read_back();
    drain();
  endtask

  // A read miss with a write and a read of the same line right behind it.
  // The miss returns the line from before the write and the second read
  // returns it with the write. The fabric answers after 0 to 5 cycles, so
  // the write meets the line at every step from the miss to the store of
  // its fill, and writes that keep, grow and shrink the line take turns.
  task automatic miss_write_read_case();
    logic [3:0] codes [4] = '{ENC_RAW, ENC_ZERO, ENC_B8D2, ENC_B8D1};
    logic [39:0] addr;
    logic [39:0] written;
    credit_delay_max = 0;
    out_of_order = 0;
    for (int round = 0; round < 24; round++) begin
      latency_min = round % 6;
      latency_max = round % 6;
      addr = source.data_addr(24'h31000 + round, 40 + round % 8, round % 4, source.below(2));
      fabric.preset_line(addr[39:7], source.make_line(codes[round % 4]));
      written = round % 2 == 0 ? addr : addr ^ 40'h40;
      pending.read(addr);
      case (round % 3)
        0: pending.write(written, '1, half_of(current_line(written[39:7]), written[6]));
        1: pending.write(written, source.write_mask(), source.beat());
        default: pending.write(written, '1, '0);
      endcase
      pending.read(written);
      pending.read(written ^ 40'h40);
      wait_idle();
    end
    out_of_order = 1;
    credit_delay_max = 2;
  endtask

  // A read miss whose line is evicted by the grant of the next fill in its
  // set while its data is still on the way out. In each set, line 0 of all
  // four super-blocks is a zero line at pointer 0, so every window search
  // starts at segment 0, and seven incompressible lines hold segments 4 to
  // 31. Line A then misses and is stored at 0 to 3, and line B misses right
  // behind it with no run left. Once A is unlocked, the first window is A's
  // own. B follows A by 0 to 15 cycles, one set each, and a later read of A
  // shows whether it was evicted.
  task automatic evict_during_return_case();
    logic [39:0] first [16];
    logic [39:0] line_a [16];
    logic [39:0] line_b [16];
    logic [39:0] addr;
    int evicted;
    string distances;
    latency_min = 2;
    latency_max = 2;
    credit_delay_max = 0;
    out_of_order = 0;

    // zero lines, then segments 0 to 3, then 4 to 31
    for (int k = 0; k < 16; k++)
      for (int block = 0; block < 4; block++) begin
        addr = source.data_addr(24'h32000 + block, 48 + k, 0, 0);
        fabric.preset_line(addr[39:7], '0);
        throttle(8);
        pending.read(addr);
      end
    wait_idle();
    for (int k = 0; k < 16; k++) begin
      first[k] = source.data_addr(24'h32000, 48 + k, 1, 0);
      line_a[k] = source.data_addr(24'h32001, 48 + k, 3, k % 2);
      line_b[k] = source.data_addr(24'h32002, 48 + k, 3, 0);
      fabric.preset_line(first[k][39:7], source.make_line(ENC_RAW));
      fabric.preset_line(line_a[k][39:7], source.make_line(ENC_RAW));
      fabric.preset_line(line_b[k][39:7], source.make_line(ENC_RAW));
      pending.read(first[k]);
    end
    wait_idle();
    for (int k = 0; k < 16; k++)
      for (int n = 1; n < 8; n++) begin
        addr = source.data_addr(24'h32000 + n / 2, 48 + k, 1 + n % 2, 1);
        fabric.preset_line(addr[39:7], source.make_line(ENC_RAW));
        throttle(8);
        pending.read(addr);
      end
    wait_idle();

    // the first line becomes a zero line and frees segments 0 to 3
    for (int k = 0; k < 16; k++) begin
      throttle(8);
      pending.write(first[k], '1, '0);
      pending.write(first[k] | 40'h40, '1, '0);
    end
    wait_idle();
    while (!fabric.idle())
      @(negedge clk);

    evicted = 0;
    distances = "";
    for (int k = 0; k < 16; k++) begin
      pending.read(line_a[k]);
      wait_offered();
      settle(k);
      pending.read(line_b[k]);
      wait_idle();
      pending.read(line_a[k]);
      pending.read(line_a[k] ^ 40'h40);
      wait_idle();
      if (line_reads[line_a[k][39:7]] == 2) begin
        evicted++;
        distances = {distances, $sformatf(" %0d", k)};
      end
    end
    $display("evicted by the next grant in its set: %0d of 16 read misses, B after A by%s cycles", evicted, distances);
    if (evicted == 0)
      fail("no read miss was evicted by the grant right behind it");
    out_of_order = 1;
    credit_delay_max = 2;
  endtask

  function automatic void check_dirty_log(input logic [39:7] line, input logic [3:0] dirty);
    string expected;
    string seen;
    expected = "";
    seen = "";
    for (int s = 0; s < 4; s++)
      if (dirty[s])
        expected = {expected, $sformatf(" %0d", s)};
    foreach (wb_log[w])
      if (wb_log[w].line == line)
        seen = {seen, $sformatf(" %0d", wb_log[w].sector)};
    if (seen != expected)
      fail($sformatf("eviction of line %h wrote sectors [%s ], expected exactly [%s ] in this order",
                     {line, 7'b0}, seen, expected));
  endfunction

  // A bank decompresses a beat in 8/LANES cycles, so the sector writes of one
  // eviction leave that far apart while the wb port has credits.
  function automatic void check_writeback_spacing(input logic [39:7] line);
    longint previous;
    longint gap;
    longint widest;
    string cycles;
    int beats;
    previous = -1;
    widest = 0;
    beats = 0;
    cycles = "";
    foreach (wb_log[w])
      if (wb_log[w].line == line) begin
        if (previous >= 0) begin
          gap = wb_log[w].cycle - previous;
          if (gap > widest)
            widest = gap;
        end
        previous = wb_log[w].cycle;
        cycles = {cycles, $sformatf(" %0d", wb_log[w].cycle)};
        beats++;
      end
    $display("writebacks: line %h, %0d sector writes at cycles%s", {line, 7'b0}, beats, cycles);
    $display("FIGURE wb_beat_cycles %0d", widest);
    if (beats < 2)
      fail($sformatf("eviction of line %h wrote %0d sectors, too few to time", {line, 7'b0}, beats));
    if (widest > 8 / LANES)
      fail($sformatf("eviction of line %h wrote its sectors up to %0d cycles apart, where a bank sends one every %0d",
                     {line, 7'b0}, widest, 8 / LANES));
  endfunction

  task automatic test_saturate();
    logic [39:0] addr;
    logic [39:0] block_addr;
    beat_t data;

    // more misses than MSHRs, back to back, over all banks
    latency_min = 200;
    latency_max = 260;
    for (int n = 0; n < 48; n++)
      pending.read(source.data_addr(24'h40000 + n / 16, n % 16, n % 4, n % 2));
    wait_idle();

    // write misses and hits that fill the write buffers of one bank
    latency_min = 60;
    latency_max = 120;
    for (int n = 0; n < 32; n++) begin
      addr = source.data_addr(24'h40000 + n % 5, 4 * (n % 4), (n / 4) % 4, n % 2);
      pending.write(addr, source.write_mask(), source.write_data(addr[6], current_line(addr[39:7])));
    end
    for (int n = 0; n < 24; n++) begin
      addr = source.data_addr(24'h40000 + n % 3, 4 * (n % 8), n % 4, 0);
      if (n % 3 == 0)
        pending.read(addr);
      else
        pending.write(addr, source.write_mask(), source.beat());
    end
    wait_idle();

    // writebacks with credits returned slowly while misses keep coming
    credit_delay_max = 40;
    latency_min = 20;
    latency_max = 80;
    for (int n = 0; n < 60; n++) begin
      addr = source.data_addr(24'h40100 + n % 10, 4 * (n % 3), n % 4, n % 2);
      pending.write(addr, source.write_mask(), source.beat());
    end
    wait_idle();
    credit_delay_max = 2;

    // eviction with partial dirty masks: each dirty sector once, in order, clean ones never
    latency_min = 10;
    latency_max = 30;
    wb_log.delete();
    wb_log_enable = 1;
    block_addr = source.data_addr(24'h41000, 70, 0, 0);
    data = source.beat();
    pending.write(block_addr, 64'h8, data);
    pending.write(block_addr | 40'h40, 64'h400, data);
    pending.write(block_addr | 40'h080 | 40'h40, 64'h100_0000_0000, data);
    pending.write(block_addr | 40'h100, '1, data);
    pending.write(block_addr | 40'h100 | 40'h40, '1, source.beat());
    pending.write(block_addr | 40'h180, '0, data);
    pending.write(block_addr | 40'h180 | 40'h40, '0, data);
    pending.read(block_addr | 40'h180);
    wait_idle();
    for (int other = 1; other <= 8; other++) begin
      pending.read(source.data_addr(24'h41000 + other, 70, 0, 0));
      pending.read(source.data_addr(24'h41000 + other, 70, 3, 1));
      wait_idle();
    end
    drain();
    check_dirty_log(block_addr[39:7], 4'b0101);
    check_dirty_log(block_addr[39:7] + 33'd1, 4'b1000);
    check_dirty_log(block_addr[39:7] + 33'd2, 4'b1111);
    check_writeback_spacing(block_addr[39:7] + 33'd2);
    check_dirty_log(block_addr[39:7] + 33'd3, 4'b0000);
    if (line_reads[block_addr[39:7] + 33'd3] != 1)
      fail($sformatf("line %h read from memory %0d times; a write with an empty mask must still allocate it",
                     {block_addr[39:7] + 33'd3, 7'b0}, line_reads[block_addr[39:7] + 33'd3]));
    wb_log_enable = 0;
    for (int line = 0; line < 4; line++) begin
      pending.read(block_addr | 40'(line << 7));
      pending.read(block_addr | 40'(line << 7) | 40'h40);
    end
    wait_idle();
    merge_evict_case(72, 76, '{100, 108});
    read_table_case();
    read_back();
    drain();
  endtask

  // With reads alone, req_ready may fall for the request table, which holds
  // every read miss until its line is read, but never for the line buffers.
  // The fabric holds every fill for 400 cycles while 40 read misses are
  // offered, first over the four banks, then all to bank 1, and the requests
  // outstanding are counted once the port has stopped. A port that stopped
  // for the buffers of one bank would stop earlier in the second phase. A
  // read miss never takes the last free slot of its bank, so the line reads
  // of one bank waiting in memory stay below SLOTS.
  task automatic read_table_case();
    int held [2];
    longint start;
    logic [39:0] addr;
    credit_delay_max = 1;
    out_of_order = 1;
    for (int phase = 0; phase < 2; phase++) begin
      wait_idle();
      while (!fabric.idle())
        @(negedge clk);
      latency_min = 400;
      latency_max = 400;
      foreach (most_in_memory[b])
        most_in_memory[b] = 0;
      for (int n = 0; n < 40; n++) begin
        if (phase == 0)
          addr = source.data_addr(24'h43000, n, 0, n % 2);
        else
          addr = source.data_addr(24'h43100, 4 * (n % 32) + 1, n / 32, n % 2);
        pending.read(addr);
      end
      start = cycle;
      settle(300);
      held[phase] = outstanding.size();
      if (req_ready)
        fail($sformatf("req_ready still high with %0d read misses outstanding and every fill held", held[phase]));
      latency_min = 2;
      latency_max = 8;
      wait_idle();
      if (phase == 1 && most_in_memory[1] > SLOTS - 1)
        fail($sformatf("bank 1 had %0d line reads in memory at once, so a read miss took the last of its %0d slots",
                       most_in_memory[1], SLOTS));
      $display("read misses outstanding when the port stopped: %0d in phase %0d, line reads in memory at most %0d %0d %0d %0d",
               held[phase], phase, most_in_memory[0], most_in_memory[1], most_in_memory[2], most_in_memory[3]);
    end
    if (held[1] < held[0])
      fail($sformatf("port stopped at %0d read misses in one bank and at %0d over four banks", held[1], held[0]));
  endtask

  // Evictions right behind a merge in one bank, while fill beats arrive. A
  // merge chunk waits in the merge register while a fill beat holds the line
  // buffers' path, and the eviction behind it then waits in E7 with its first
  // chunk while the second one is in E6. Each round queues read hits, a write
  // hit and a write miss in bank 0 behind a read miss of another set of the
  // bank, and the fabric answers that miss one cycle later than in the round
  // before, so its fill beats pass the merge at every distance. Every way of
  // the victim set holds one line with one dirty sector, as does the line of
  // each write miss, and each round must write back exactly one sector.
  task automatic merge_evict_case(input int victim_set, input int hit_set, input int fill_sets [2]);
    logic [39:0] hits [4];
    int writes_before;
    credit_delay_max = 0;
    out_of_order = 0;

    for (int line = 0; line < 4; line++) begin
      hits[line] = source.data_addr(24'h42000, hit_set, line, 0);
      pending.read(hits[line]);
    end
    for (int block = 0; block < 4; block++) begin
      pending.write(source.data_addr(24'h42100 + block, victim_set, 0, 0), 64'hff, source.beat());
      pending.read(source.data_addr(24'h42200 + block, fill_sets[0], 0, 0));
      pending.read(source.data_addr(24'h42200 + block, fill_sets[1], 0, 0));
    end
    wait_idle();

    writes_before = set_writes[victim_set];
    for (int round = 0; round < 16; round++) begin
      latency_min = 2 + round;
      latency_max = 2 + round;
      pending.read(source.data_addr(24'h42200 + round / 2 % 4, fill_sets[round % 2], 1 + round / 8, 0));
      for (int line = 1; line < 4; line++)
        pending.read(hits[line] | 40'(line % 2) << 6);
      pending.write(hits[0], '1, half_of(current_line(hits[0][39:7]), 0));
      pending.write(source.data_addr(24'h42104 + round, victim_set, 0, 0), 64'hff, source.beat());
      wait_idle();
      while (!fabric.idle())
        @(negedge clk);
    end
    if (set_writes[victim_set] - writes_before != 16)
      fail($sformatf("set %0d wrote back %0d sectors for 16 evictions of one dirty sector each",
                     victim_set, set_writes[victim_set] - writes_before));
    out_of_order = 1;
    credit_delay_max = 2;
  endtask

  task automatic test_config();
    int tags [$];
    int sets [$];
    logic [63:0] value;

    // reset values, then every register written and read back
    for (int offset = 0; offset < 4096; offset += (offset < 512 ? 8 : 504))
      pending.config_read(offset);
    wait_idle();
    for (int offset = 0; offset < 512; offset += 8) begin
      pending.config_write(offset, source.next());
      pending.config_read(offset);
    end
    pending.config_write(4088, source.next());
    pending.config_read(4088);
    pending.config_write(0, 64'hffff_ffff_ffff_ffff);
    pending.config_read(0);
    wait_idle();

    // writes and reads back to back on one register
    for (int n = 0; n < 16; n++) begin
      value = source.next();
      pending.config_read(256 + 8 * n);
      pending.config_write(256 + 8 * n, value);
      pending.config_read(256 + 8 * n);
      pending.config_write(256 + 8 * n, ~value);
      pending.config_read(256 + 8 * n);
    end
    wait_idle();

    // windows and compression enable changing under data traffic
    pending.config_write(0, 64'h1);
    latency_min = 2;
    latency_max = 50;
    tags = span(24'h50000, 4, 1);
    sets = span(30, 8, 1);
    for (int round = 0; round < 3; round++) begin
      random_traffic(150, tags, sets, 45, 12);
      pending.config_write(0, round % 2 == 0 ? 64'h0 : 64'hffff_0001);
      random_traffic(100, tags, sets, 45, 0);
    end
    for (int n = 0; n < 32; n++)
      pending.reserved();
    wait_idle();
    read_back();
    for (int offset = 0; offset < 512; offset += 8)
      pending.config_read(offset);
    wait_idle();

    // storage under each setting, seen through the capacity of a fresh set
    pending.config_write(0, 64'h1);
    capacity_case(100, 0);
    pending.config_write(256 + 16 * 5, {24'b0, 24'h58000, 7'd101, 9'b0});
    pending.config_write(264 + 16 * 5, 64'h0000_00ff_fffc_fe00);
    pending.config_write(0, 64'h1 | (64'h1 << 21));
    capacity_case(101, 1);
    capacity_case(102, 0);
    pending.config_write(256 + 16 * 5, {24'b0, 24'h58000, 7'd103, 9'b0});
    pending.config_write(256 + 16 * 6, {24'b0, 24'h58000, 7'd3, 9'b0});
    pending.config_write(264 + 16 * 6, 64'h0000_00ff_fffc_fe00);
    pending.config_write(0, 64'h1 | (64'h1 << 22));
    capacity_case(103, 0);
    pending.config_write(0, 64'h0);
    capacity_case(104, 1);
    pending.config_write(0, 64'h1);
    capacity_case(105, 0);

    // windows of one compared bit that the lines of the set miss
    single_bit_windows(44, '{16{15}});
    capacity_case(44, 0);
    single_bit_windows(49, '{9, 10, 11, 12, 13, 14, 18, 20, 22, 24, 26, 28, 31, 34, 37, 39});
    capacity_case(49, 0);
    pending.config_write(0, 64'h1);

    config_behind_writes(3);
    drain();
  endtask

  // Each window compares the single address bit bits[i], and its base holds
  // the opposite of that bit in the lines of the set, so no window matches.
  task automatic single_bit_windows(input int set, input int bits [16]);
    logic [39:0] line;
    line = source.data_addr(24'h58000, set, 0, 0);
    for (int window = 0; window < 16; window++) begin
      pending.config_write(256 + 16 * window, 64'(~line) & (64'd1 << bits[window]));
      pending.config_write(264 + 16 * window, 64'd1 << bits[window]);
    end
    pending.config_write(0, 64'hffff_0001);
  endtask

  // A configuration read arrives while twelve write responses wait at a
  // stalled port. The top answers both through one input of the response
  // merge and serves its configuration and write queues in turn, so the read
  // must not come out behind all twelve. The interface leaves response order
  // free, so this checks the merge's turn-taking rather than the contract.
  // Over three rounds the write queue of 24 wraps with entries waiting.
  task automatic config_behind_writes(input int rounds);
    logic [39:0] addr;
    int writes_ahead;
    int most_ahead;
    most_ahead = 0;
    latency_min = 4;
    latency_max = 20;
    for (int n = 0; n < 12; n++)
      pending.read(source.data_addr(24'h5a000, 112 + n, n % 4, 0));
    wait_idle();

    for (int round = 0; round < rounds; round++) begin
      rsp_ready_percent = 0;
      for (int n = 0; n < 12; n++) begin
        addr = source.data_addr(24'h5a000, 112 + n, n % 4, 0);
        pending.write(addr, source.write_mask(), source.write_data(addr[6], current_line(addr[39:7])));
      end
      while (pending.items.size() > 0 || offering)
        @(negedge clk);
      settle(200);
      pending.config_read(256 + 8 * source.below(32));
      settle(20);

      response_log.delete();
      response_log_enable = 1;
      rsp_ready_percent = 100;
      wait_idle();
      response_log_enable = 0;
      writes_ahead = 0;
      foreach (response_log[n]) begin
        if (response_log[n].op == OP_WRITE)
          writes_ahead++;
        else if (writes_ahead > 8)
          fail($sformatf("%s came out behind %0d write responses that were waiting with it",
                         describe(response_log[n]), writes_ahead));
        else if (writes_ahead > most_ahead)
          most_ahead = writes_ahead;
      end
    end
    $display("config reads came out behind at most %0d of twelve waiting write responses", most_ahead);

    for (int n = 0; n < 12; n++) begin
      pending.read(source.data_addr(24'h5a000, 112 + n, n % 4, 0));
      pending.read(source.data_addr(24'h5a000, 112 + n, n % 4, 1));
    end
    wait_idle();
  endtask

  // Sixteen zero lines of four super-blocks fit a set in no segments when
  // compressed and need 64 of its 32 when not, so only then are dirty ones
  // written back. The lines are zero in memory too, so that no write makes
  // a line grow on its way.
  task automatic capacity_case(input int set, input bit uncompressed);
    logic [39:0] addr;
    int writes_before;
    writes_before = set_writes[set];
    for (int block = 0; block < 4; block++)
      for (int line = 0; line < 4; line++) begin
        addr = source.data_addr(24'h58000 + block, set, line, 0);
        fabric.preset_line(addr[39:7], '0);
        pending.write(addr, '1, '0);
        pending.write(addr | 40'h40, '1, '0);
      end
    wait_idle();
    for (int block = 0; block < 4; block++)
      for (int line = 0; line < 4; line++) begin
        pending.read(source.data_addr(24'h58000 + block, set, line, 0));
        pending.read(source.data_addr(24'h58000 + block, set, line, 1));
      end
    wait_idle();
    if (uncompressed && set_writes[set] == writes_before)
      fail($sformatf("set %0d kept sixteen dirty lines that the configuration stores uncompressed", set));
    if (!uncompressed && set_writes[set] != writes_before)
      fail($sformatf("set %0d wrote back %0d sectors of sixteen zero lines that the configuration stores compressed",
                     set, set_writes[set] - writes_before));
  endtask

  // Eight incompressible lines fill a set exactly, and the eight zero lines
  // between them take no segments, so none of the sixteen dirty lines is
  // written back. The sets run side by side in their banks.
  task automatic zero_space_case(input int sets [$]);
    logic [39:0] addr;
    int writes_before [$];
    foreach (sets[k])
      writes_before.push_back(set_writes[sets[k]]);
    for (int n = 0; n < 16; n++)
      foreach (sets[k]) begin
        addr = source.data_addr(24'h59000 + n / 4, sets[k], n % 4, 0);
        fabric.preset_line(addr[39:7], '0);
        throttle(8);
        pending.write(addr, '1, n % 2 == 0 ? source.beat() : '0);
        pending.write(addr | 40'h40, '1, n % 2 == 0 ? source.beat() : '0);
      end
    wait_idle();
    for (int n = 0; n < 16; n++)
      foreach (sets[k]) begin
        throttle(8);
        pending.read(source.data_addr(24'h59000 + n / 4, sets[k], n % 4, 0));
        pending.read(source.data_addr(24'h59000 + n / 4, sets[k], n % 4, 1));
      end
    wait_idle();
    foreach (sets[k])
      if (set_writes[sets[k]] != writes_before[k])
        fail($sformatf("set %0d wrote back %0d sectors, although its eight zero lines need no segments",
                       sets[k], set_writes[sets[k]] - writes_before[k]));
  endtask

  // Fifteen lines of every compressed code, 32 segments in all, fill a fresh
  // set exactly. A line stored larger than its code evicts another, which
  // then comes from memory a second time on the reads that follow.
  task automatic exact_fit_case(input int sets [$]);
    logic [3:0] codes [15] = '{ENC_REP8, ENC_REP8, ENC_B8D1, ENC_B8D1, ENC_B8D2, ENC_B8D2, ENC_B8D2,
                               ENC_B4D1, ENC_B4D1, ENC_B8D4, ENC_B8D4, ENC_B4D2, ENC_B4D2, ENC_B2D1, ENC_B2D1};
    logic [39:0] addr;
    for (int n = 0; n < 15; n++)
      foreach (sets[k]) begin
        addr = source.data_addr(24'h5b000 + n / 4, sets[k], n % 4, n % 2);
        fabric.preset_line(addr[39:7], source.make_line(codes[n]));
        throttle(8);
        pending.read(addr);
      end
    wait_idle();
    for (int n = 0; n < 15; n++)
      foreach (sets[k]) begin
        throttle(8);
        pending.read(source.data_addr(24'h5b000 + n / 4, sets[k], n % 4, (n + 1) % 2));
      end
    wait_idle();
    for (int n = 0; n < 15; n++)
      foreach (sets[k]) begin
        addr = source.data_addr(24'h5b000 + n / 4, sets[k], n % 4, 0);
        if (line_reads[addr[39:7]] != 1)
          fail($sformatf("line %h of code %0d read from memory %0d times in a set that its lines fill exactly",
                         {addr[39:7], 7'b0}, codes[n], line_reads[addr[39:7]]));
      end
  endtask

  // Lines of every base-delta code, with immediates of one sign at every
  // element of every lane, fill a fresh set exactly. An immediate that the
  // compressor does not take as one leaves its line without a fitting code,
  // so the line is stored larger and evicts another, which then comes from
  // memory a second time.
  task automatic signed_immediate_case(input int sets [$]);
    logic [3:0] codes [7] = '{ENC_B8D1, ENC_B8D2, ENC_B8D4, ENC_B4D1, ENC_B4D2, ENC_B2D1, ENC_B8D2};
    logic [39:0] addr;
    for (int n = 0; n < 14; n++)
      foreach (sets[k]) begin
        addr = source.data_addr(24'h5d000 + n / 4, sets[k], n % 4, n % 2);
        fabric.preset_line(addr[39:7], source.signed_line(codes[n / 2], n % 2 == 1));
        throttle(8);
        pending.read(addr);
      end
    wait_idle();
    for (int n = 0; n < 14; n++)
      foreach (sets[k]) begin
        throttle(8);
        pending.read(source.data_addr(24'h5d000 + n / 4, sets[k], n % 4, (n + 1) % 2));
      end
    wait_idle();
    for (int n = 0; n < 14; n++)
      foreach (sets[k]) begin
        addr = source.data_addr(24'h5d000 + n / 4, sets[k], n % 4, 0);
        if (line_reads[addr[39:7]] != 1)
          fail($sformatf("line %h of code %0d with %s immediates read from memory %0d times in a set that its lines fill exactly",
                         {addr[39:7], 7'b0}, codes[n / 2], n % 2 == 1 ? "negative" : "positive",
                         line_reads[addr[39:7]]));
      end
  endtask

  // Eight incompressible lines fill a set, and lines 0 and 2 of each
  // super-block are zero lines, those of line 2 dirty. The dirty zero line of
  // the first super-block then grows to four segments. Every way's first line
  // is a zero line at pointer 0, so the window search starts at segment 0
  // whichever way the pseudo-LRU state points to, and the window there covers
  // exactly one clean line. The zero lines hold no segments, so none of them
  // is evicted. The incompressible lines are read last, since the evicted one
  // in turn evicts the grown line when it comes back.
  task automatic zero_window_case(input int sets [$]);
    logic [39:0] addr;
    beat_t data;
    int writes_before [$];
    int evicted;
    for (int block = 0; block < 4; block++)
      for (int line = 0; line < 4; line++)
        foreach (sets[k]) begin
          addr = source.data_addr(24'h5e000 + block, sets[k], line, 0);
          fabric.preset_line(addr[39:7], line % 2 == 0 ? '0 : source.make_line(ENC_RAW));
          throttle(8);
          if (line == 2) begin
            pending.write(addr, '1, '0);
            pending.write(addr | 40'h40, '1, '0);
          end else begin
            pending.read(addr);
          end
        end
    wait_idle();

    foreach (sets[k]) begin
      writes_before.push_back(set_writes[sets[k]]);
      addr = source.data_addr(24'h5e000, sets[k], 2, 0);
      data = source.beat();
      if (best_encoding(merge_beat('0, 0, '1, data), 0) != ENC_RAW)
        fail("bench drew a compressible beat for the growing zero line");
      pending.write(addr, '1, data);
    end
    wait_idle();
    foreach (sets[k])
      if (set_writes[sets[k]] != writes_before[k])
        fail($sformatf("set %0d wrote back %0d sectors when a zero line grew over a clean line",
                       sets[k], set_writes[sets[k]] - writes_before[k]));

    for (int odd = 0; odd < 2; odd++) begin
      foreach (sets[k])
        for (int block = 0; block < 4; block++)
          for (int line = odd; line < 4; line += 2) begin
            throttle(8);
            pending.read(source.data_addr(24'h5e000 + block, sets[k], line, 0));
            pending.read(source.data_addr(24'h5e000 + block, sets[k], line, 1));
          end
      wait_idle();
    end

    foreach (sets[k]) begin
      evicted = 0;
      for (int block = 0; block < 4; block++)
        for (int line = 0; line < 4; line++) begin
          addr = source.data_addr(24'h5e000 + block, sets[k], line, 0);
          if (line % 2 == 1 && line_reads[addr[39:7]] == 2)
            evicted++;
          else if (line_reads[addr[39:7]] != 1)
            fail($sformatf("line %h read from memory %0d times, where only the line at segments 0 to 3 leaves the set",
                           {addr[39:7], 7'b0}, line_reads[addr[39:7]]));
        end
      if (evicted != 1)
        fail($sformatf("set %0d evicted %0d incompressible lines for one window of four segments", sets[k], evicted));
    end
  endtask

  // Four write hits of one bank, accepted back to back, each keeping its
  // line as it is. The bank merges, compresses and writes them in place one
  // after the other, so their responses follow each other every 16/LANES
  // cycles.
  task automatic merge_burst_case(input int tag, input int set, input logic [3:0] encoding);
    logic [39:0] addr [4];
    longint gap;
    for (int n = 0; n < 4; n++) begin
      addr[n] = source.data_addr(tag, set, n, n % 2);
      fabric.preset_line(addr[n][39:7], source.make_line(encoding));
      pending.read(addr[n]);
    end
    wait_idle();

    response_log.delete();
    response_log_enable = 1;
    for (int n = 0; n < 4; n++)
      pending.write(addr[n], '1, half_of(current_line(addr[n][39:7]), addr[n][6]));
    wait_idle();
    response_log_enable = 0;
    for (int n = 1; n < response_log.size(); n++) begin
      gap = response_log[n].answered - response_log[n - 1].answered;
      if (gap > 16 / LANES)
        fail($sformatf("write hit %0d of a burst of code %0d answered %0d cycles after the one before, where a bank finishes a merge every %0d",
                       n, encoding, gap, 16 / LANES));
    end
  endtask

  // A miss that waits for an MSHR, a way or a line buffer must keep its place
  // on its line. Every MSHR, every way of the set, or every line buffer that
  // a read miss may take in the bank is held by misses whose fills are slow,
  // and then requests to one
  // line X arrive back to back. A later one that takes the freed MSHR or way
  // ahead of the waiting one, or passes it as a write miss, breaks the
  // acceptance order, and a read then returns X without the write before it,
  // or with the write after it. Each shape runs in every bank.
  task automatic test_waiting_miss();
    logic [39:0] hit_addr [4];
    logic [39:0] addr;
    int tag;
    latency_min = 40;
    latency_max = 40;
    credit_delay_max = 1;
    for (int bank = 0; bank < 4; bank++) begin
      hit_addr[bank] = source.data_addr(24'h78000, 96 + bank, 0, 0);
      pending.read(hit_addr[bank]);
    end
    wait_idle();

    for (int shape = 0; shape < 4; shape++)
      for (int bank = 0; bank < 4; bank++) begin
        tag = 24'h78100 + 16 * (4 * shape + bank);
        addr = source.data_addr(tag + 8, (shape == 2 ? 68 : 64) + bank, 1, 0);
        case (shape)
          // write and read of X while the MSHRs are full
          0: begin
            mshr_holders(tag);
            pending.read(hit_addr[bank]);
            pending.write(addr, '1, source.beat());
            pending.read(addr);
          end
          // read, write, read of X while the MSHRs are full
          1: begin
            mshr_holders(tag);
            pending.read(addr);
            pending.write(addr, source.write_mask() | 64'h1, source.beat());
            pending.read(addr);
            pending.read(addr | 40'h40);
          end
          // read, write, read of X while every way of its set is pinned
          2: begin
            way_holders(tag, 68 + bank);
            pending.read(hit_addr[bank]);
            pending.read(addr);
            pending.write(addr, '1, source.beat());
            pending.read(addr);
          end
          // Read, write, read of X while read misses hold every slot they
          // may take in the bank. The write is offered only once the read has
          // had time to find no slot and wait, so it meets the read parked
          // and not in flight. The write may take the bank's last slot.
          default: begin
            fill_holders(tag, bank);
            pending.read(addr);
            wait_offered();
            settle(12);
            pending.write(addr, '1, source.beat());
            pending.read(addr);
          end
        endcase
        held_miss_check(addr[39:7]);
        wait_idle();
      end
    window_waiter_case();
    ordered_waiter_case();
    store_credit_case();
    storing_write_case();
    stalled_store_case();
    image_back_case();
    drain();
  endtask

  // write misses spread over the banks, which hold every MSHR and no table entry
  task automatic mshr_holders(input int tag);
    for (int n = 0; n < MSHRS; n++)
      pending.write(source.data_addr(tag + n, 80 + n, n % 4, n % 2), '1, source.beat());
  endtask

  // Four super-blocks of one set, pinned by three write misses and a read
  // miss. The bank keeps free slots for the pair.
  task automatic way_holders(input int tag, input int set);
    for (int block = 0; block < 4; block++) begin
      if (block < 3)
        pending.write(source.data_addr(tag + block, set, block, 1), '1, source.beat());
      else
        pending.read(source.data_addr(tag + block, set, block, 1));
    end
  endtask

  // A read miss takes a slot only while two or more of its bank are free, so
  // SLOTS - 1 read misses, each in a set of its own, leave none for another.
  task automatic fill_holders(input int tag, input int bank);
    for (int n = 0; n < SLOTS - 1; n++)
      pending.read(source.data_addr(tag + n, 80 + 4 * n + bank, n, 0));
  endtask

  // The case is only reached if the line read of X waits for a fill of the
  // holders, so the first fill beat must come before it.
  task automatic held_miss_check(input logic [39:7] line);
    longint beats_before;
    int waited;
    beats_before = fill_beats;
    waited = 0;
    while (!line_reads.exists(line)) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("line %h never read from memory", {line, 7'b0}));
        return;
      end
    end
    if (fill_beats == beats_before)
      fail($sformatf("line %h read from memory before any held fill returned, so nothing waited",
                     {line, 7'b0}));
  endtask

  // A grant that finds no run and no window sleeps until an unlock in its
  // set. Set 104 of bank 0 is filled in this order, first fit from segment
  // 0, so that it has no free segment:
  //
  //   0-3 L0, 4-6 U0, 7-10 L1, 11-13 U1, 14-17 L2, 18-20 U2, 21-24 L3,
  //   25-27 U3, 28-31 L4
  //
  // The L lines are raw and the U lines take three segments. With the
  // crossbar stalled, eight read hits of another set of bank 0 stop the
  // bank's command queue, and write hits with empty masks behind them keep
  // L0 to L4 locked. A raw read miss of set 104 then finds every window of
  // four covering a locked line and waits until the crossbar takes
  // responses again and the first write unlocks its line. In our runs four
  // reads were too few to hold the writes back, and with twelve the read
  // miss found no command credit at its lookup, so eight sits between.
  task automatic window_waiter_case();
    logic [3:0] codes [9] = '{ENC_RAW, ENC_B8D4, ENC_RAW, ENC_B8D4, ENC_RAW, ENC_B8D4, ENC_RAW, ENC_B8D4, ENC_RAW};
    logic [39:0] layout [9];
    logic [39:0] fill;
    logic [39:0] other;
    latency_min = 4;
    latency_max = 8;
    credit_delay_max = 1;

    for (int k = 0; k < 9; k++) begin
      layout[k] = source.data_addr(24'h79000 + k / 4, 104, k % 4, 0);
      fabric.preset_line(layout[k][39:7], source.make_line(codes[k]));
      pending.read(layout[k]);
      wait_idle();
    end
    fill = source.data_addr(24'h79002, 104, 1, 0);
    fabric.preset_line(fill[39:7], source.make_line(ENC_RAW));
    other = source.data_addr(24'h79010, 108, 0, 0);
    pending.read(other);
    wait_idle();

    rsp_ready_percent = 0;
    for (int n = 0; n < 8; n++)
      pending.read(other | 40'(n % 2) << 6);
    for (int k = 0; k < 9; k += 2)
      pending.write(layout[k], '0, source.beat());
    pending.read(fill);
    wait_offered();
    settle(150);
    if (!line_reads.exists(fill[39:7]) || fabric.read_pending(fill[39:7]))
      fail($sformatf("line %h not read from memory and returned while the crossbar stalled", {fill[39:7], 7'b0}));

    rsp_ready_percent = 100;
    wait_idle();

    for (int k = 0; k < 9; k++) begin
      pending.read(layout[k]);
      pending.read(layout[k] | 40'h40);
    end
    pending.read(fill | 40'h40);
    wait_idle();
  endtask

  // Three reads of line X in bank 0 wait in order behind X's own read miss,
  // whose fill is held back for 300 cycles. Waiters cost no lookup slot, so
  // read hits to the four banks in turn must still stream at one beat a cycle
  // past them. The request table hands out its lowest free entry, so in round
  // k, k read misses of other lines hold entries 0 to k-1 while X and its
  // waiters arrive, and the waiters take entries k+1 to k+3.
  task automatic ordered_waiter_case();
    logic [39:0] hits [16];
    logic [39:0] holders [4];
    logic [39:0] line;
    real         rate;
    latency_min = 4;
    latency_max = 8;
    credit_delay_max = 1;
    for (int n = 0; n < 16; n++) begin
      hits[n] = source.data_addr(24'h7e000, 113 + n % 4, n / 4, 0);
      pending.read(hits[n]);
    end
    wait_idle();

    for (int round = 0; round < 5; round++) begin
      latency_min = 100;
      latency_max = 100;
      for (int n = 0; n < round; n++) begin
        holders[n] = source.data_addr(24'h7e100 + round, 117 + n, 0, 0);
        pending.read(holders[n]);
      end
      wait_offered();
      for (int n = 0; n < round; n++)
        while (!line_reads.exists(holders[n][39:7]))
          @(negedge clk);
      line = source.data_addr(24'h7e010 + round / 4, 112, round % 4, 0);
      timed_miss(line, 300, 0);
      latency_min = 4;
      latency_max = 8;
      pending.read(line);
      pending.read(line | 40'h40);
      pending.read(line);
      wait_offered();
      settle(130);

      steady_count = 0;
      for (int n = 0; n < 64; n++) begin
        throttle(16);
        pending.read(hits[n % 16] | 40'(n / 16 % 2) << 6, KIND_STEADY);
      end
      wait_offered();
      settle(40);
      rate = 64.0 * steady_count / real'(steady_last - steady_first + 1);
      $display("read hits past ordered waiters, round %0d: %0d beats at %0.2f bytes a cycle", round, steady_count,
               rate);
      if (steady_count != 64 || rate < 60.0)
        fail($sformatf("%0d read hits past three ordered waiters came back at %0.2f bytes a cycle in round %0d",
                       steady_count, rate, round));
      if (!fabric.read_pending(line[39:7]))
        fail($sformatf("line %h came back from memory before the read hits were done", {line[39:7], 7'b0}));
      wait_idle();
    end
  endtask

  // Read misses of bank 0 among read hits of that bank while the crossbar
  // takes a response in one cycle of ten. The bank's command queue drains
  // only as fast as its returns leave, so the hits use up its command
  // credits, and a fill size message, which takes the lookup ahead of them,
  // may find no credit for its store step.
  task automatic store_credit_case();
    logic [39:0] hit;
    logic [39:0] misses [$];
    latency_min = 6;
    latency_max = 30;
    credit_delay_max = 1;
    hit = source.data_addr(24'h79020, 112, 0, 0);
    pending.read(hit);
    wait_idle();

    rsp_ready_percent = 10;
    for (int n = 0; n < 32; n++) begin
      pending.read(hit | 40'(n % 2) << 6);
      if (n % 8 == 4) begin
        misses.push_back(source.data_addr(24'h79021 + n / 8, 116 + 4 * (n / 8), n % 4, 0));
        pending.read(misses[$]);
      end
    end
    wait_idle();
    rsp_ready_percent = 100;
    foreach (misses[k])
      pending.read(misses[k] | 40'h40);
    wait_idle();
  endtask

  // Write hits to every bank while the crossbar takes no response. The slice
  // holds the responses of at most BANKS * WRITE_SLOTS writes in its write
  // queue, and behind the queue the staging register and the port hold three
  // more, so it can take at most that many plus 3 before the port stops. Each
  // bank gets eight writes over two lines with random masks, so the read-back
  // checks that the writes of a line took effect in order.
  task automatic stalled_writes_case();
    logic [39:0] lines_of [BANKS][2];
    logic [39:0] addr;
    logic [ID_W-1:0] written [$];
    int accepted_ids [logic [ID_W-1:0]];
    longint accepted_before;
    int quiet;
    latency_min = 4;
    latency_max = 20;
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 2; k++) begin
        lines_of[b][k] = source.data_addr(24'h61000 + k, 8 * k + b, k, 0);
        pending.read(lines_of[b][k]);
      end
    wait_idle();

    rsp_ready_percent = 0;
    for (int n = 0; n < 8; n++)
      for (int b = 0; b < BANKS; b++) begin
        addr = lines_of[b][n % 2] | 40'((n / 2) % 2) << 6;
        pending.write(addr, source.write_mask() | 64'(1) << n, source.write_data(addr[6], current_line(addr[39:7])));
      end

    // the port has stopped when nothing is taken for 200 cycles
    quiet = 0;
    accepted_before = accepted_count;
    while (quiet < 200 && (pending.items.size() > 0 || offering)) begin
      @(negedge clk);
      quiet = accepted_count == accepted_before ? quiet + 1 : 0;
      accepted_before = accepted_count;
    end
    foreach (outstanding[id])
      written.push_back(id);
    if (written.size() > BANKS * WRITE_SLOTS + 3)
      fail($sformatf("%0d writes taken with the response port stalled, more than the %0d write slots and 3 response registers",
                     written.size(), BANKS * WRITE_SLOTS));
    if (pending.items.size() == 0 && !offering)
      fail("all 32 writes taken with the response port stalled");
    settle(40);

    response_log.delete();
    response_log_enable = 1;
    rsp_ready_percent = 100;
    wait_idle();
    response_log_enable = 0;
    foreach (written[n])
      accepted_ids[written[n]] = 0;
    foreach (response_log[n])
      if (accepted_ids.exists(response_log[n].id))
        accepted_ids[response_log[n].id]++;
    foreach (accepted_ids[id])
      if (accepted_ids[id] != 1)
        fail($sformatf("write id %h held at the stalled port answered %0d times", id, accepted_ids[id]));
    $display("stalled writes: %0d writes waiting at the stalled port, %0d responses after it", written.size(),
             response_log.size());

    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 2; k++) begin
        pending.read(lines_of[b][k]);
        pending.read(lines_of[b][k] | 40'h40);
      end
    wait_idle();
  endtask

  // Rounds that fill the write response queue while the crossbar takes no
  // response, and then release the port. A full queue holds 24 writes behind
  // the 3 response registers. Ahead of round r, writes answered at once bring
  // the writes since the first round to r modulo 24, so every round fills the
  // queue one entry further on than the last, and 24 rounds fill it with its
  // head at every entry, wherever it started. The 32 lines are incompressible
  // and every write keeps their size, so no write waits for a grant.
  task automatic full_write_queue_case();
    logic [39:0] lines_of [32];
    logic [39:0] addr;
    logic [MASK_W-1:0] mask;
    beat_t data;
    longint accepted_before;
    longint accepted_last;
    int writes;
    int ahead;
    int quiet;
    latency_min = 4;
    latency_max = 20;
    for (int n = 0; n < 32; n++) begin
      lines_of[n] = source.data_addr(24'h6e000, 12 + n % 8, n / 8, 0);
      fabric.preset_line(lines_of[n][39:7], source.make_line(ENC_RAW));
      pending.read(lines_of[n]);
    end
    wait_idle();

    writes = 0;
    for (int round = 0; round < 24; round++) begin
      // answered writes ahead of the round
      rsp_ready_percent = 100;
      ahead = ((round - writes) % 24 + 24) % 24;
      for (int n = 0; n < ahead; n++) begin
        addr = lines_of[(28 + n) % 32] | 40'(source.below(2)) << 6;
        keeping_write(addr, mask, data);
        pending.write(addr, mask, data);
        writes++;
      end
      wait_idle();

      // one write more than the port can take, to every bank in turn
      rsp_ready_percent = 0;
      for (int n = 0; n < 28; n++) begin
        addr = lines_of[n] | 40'(source.below(2)) << 6;
        keeping_write(addr, mask, data);
        pending.write(addr, mask, data);
        writes++;
      end

      // The port has stopped when nothing is taken for 100 cycles, which
      // leaves the last write taken ample time to retire into the queue. The
      // queue then stays full for 40 cycles more before the port is released.
      quiet = 0;
      accepted_before = accepted_count;
      accepted_last = accepted_count;
      while (quiet < 100 && (pending.items.size() > 0 || offering)) begin
        @(negedge clk);
        quiet = accepted_count == accepted_last ? quiet + 1 : 0;
        accepted_last = accepted_count;
      end
      if (accepted_count - accepted_before != BANKS * WRITE_SLOTS + 3)
        fail($sformatf("%0d writes taken with the response port stalled in round %0d, expected the %0d entries of the write queue and 3 response registers",
                       accepted_count - accepted_before, round, BANKS * WRITE_SLOTS));
      settle(40);

      rsp_ready_percent = 100;
      wait_idle();
    end
    $display("full write queue: 24 rounds, each one entry further on");

    foreach (lines_of[n]) begin
      pending.read(lines_of[n]);
      pending.read(lines_of[n] | 40'h40);
    end
    wait_idle();
  endtask

  task automatic test_backpressure();
    int tags [$];
    int sets [$];
    stalled_writes_case();
    rsp_ready_percent = 30;
    credit_delay_max = 40;
    latency_min = 1;
    latency_max = 300;
    out_of_order = 1;
    tags = span(24'h60000, 6, 1);
    sets = span(0, 12, 11);
    random_traffic(280, tags, sets, 45, 3);
    rsp_ready_percent = 5;
    random_traffic(80, tags, sets, 45, 3);
    rsp_ready_percent = 60;
    latency_min = 1;
    latency_max = 3;
    random_traffic(160, tags, sets, 45, 3);
    wait_idle();
    rsp_ready_percent = 50;
    read_back();
    full_write_queue_case();
    drain();
  endtask

  // Resets during traffic. The slice may lose what it held, so the scoreboard
  // starts again from the fabric's memory after each one.
  task automatic test_reset();
    int tags [$];
    int sets [$];
    tags = span(24'h70000, 5, 1);
    sets = span(0, 8, 5);
    latency_min = 2;
    latency_max = 60;
    credit_delay_max = 8;

    offer_percent = 100;
    for (int round = 0; round < 4; round++) begin
      rsp_ready_percent = round % 2 == 0 ? 100 : 40;
      // Traffic with a reset at an edge where a request is offered. The
      // requests queued during initialization go in at the first ready edge.
      random_traffic(170, tags, sets, 50, 3, 100 + 23 * round, round == 1 ? 1 : 1 + 3 * round);
      wait_idle();
      if (first_accept_cycle != first_ready_cycle)
        fail($sformatf("first request after reset taken at cycle %0d, req_ready first high at cycle %0d",
                       first_accept_cycle, first_ready_cycle));
      pending.config_read(0);
      random_traffic(60, tags, sets, 50, 3);
      wait_idle();
      if (round % 2 == 1)
        read_back();
    end

    // a reset while the slice is idle and a request is offered
    rsp_ready_percent = 100;
    pending.read(source.data_addr(tags[0], sets[0], 0, 0));
    while (!req_valid)
      @(negedge clk);
    reset_slice(1);
    pending.read(source.data_addr(tags[0], sets[0], 0, 0));
    wait_ready();
    wait_idle();

    // a reset while a response waits for rsp_ready
    rsp_ready_percent = 0;
    for (int n = 0; n < 6; n++)
      pending.read(source.data_addr(tags[n % 5], sets[n], n % 4, 1));
    while (!rsp_valid)
      @(negedge clk);
    settle(3);
    reset_slice(3);
    rsp_ready_percent = 100;
    wait_ready();
    wait_idle();

    // fills outstanding across a reset, with memory slower than reset and initialization
    latency_min = 400;
    latency_max = 450;
    credit_delay_max = 60;
    for (int n = 0; n < 12; n++)
      pending.read(source.data_addr(24'h71000 + n, n, n % 4, 0));
    for (int n = 0; n < 6; n++)
      pending.write(source.data_addr(24'h71100 + n, n, n % 4, 1), '1, source.beat());
    settle(60);
    reset_slice(2);
    latency_min = 2;
    latency_max = 30;
    credit_delay_max = 2;
    for (int n = 0; n < 12; n++)
      pending.read(source.data_addr(24'h71000 + n, n, n % 4, 0));
    wait_ready();
    for (int n = 0; n < 6; n++)
      pending.read(source.data_addr(24'h71100 + n, n, n % 4, 1));
    wait_idle();

    // a one-cycle reset in traffic
    random_traffic(240, tags, sets, 50, 0, 140, 1);
    wait_idle();
    if (first_accept_cycle != first_ready_cycle)
      fail($sformatf("first request after reset taken at cycle %0d, req_ready first high at cycle %0d",
                     first_accept_cycle, first_ready_cycle));
    read_back();
    drain();
    if (resets_seen != 8)
      fail($sformatf("bench saw %0d resets, expected 8", resets_seen));
  endtask

  // Cycles per line from the first to the last steady response of a phase
  function automatic real line_rate(input string kind, input logic [3:0] encoding, input int count);
    real rate;
    if (steady_count != count) begin
      fail($sformatf("%s of code %0d: %0d of %0d responses measured", kind, encoding, steady_count, count));
      return 0.0;
    end
    rate = real'(steady_last - steady_first) / real'(count - 1);
    $display("lines: %s of code %0d, %0d lines, responses at cycles %0d to %0d, %0.2f cycles per line",
             kind, encoding, count, steady_first, steady_last, rate);
    return rate;
  endfunction

  // The same over a long phase, leaving out the first and last responses
  // while the bank's buffers fill and drain
  function automatic real sustained_rate(input string kind, input logic [3:0] encoding, input int count,
                                         input int skip);
    real rate;
    longint first;
    longint last;
    if (steady_cycles.size() != count) begin
      fail($sformatf("sustained %s of code %0d: %0d of %0d responses measured", kind, encoding,
                     steady_cycles.size(), count));
      return 0.0;
    end
    first = steady_cycles[skip];
    last = steady_cycles[count - 1 - skip];
    rate = real'(last - first) / real'(count - 1 - 2 * skip);
    $display("lines: sustained %s of code %0d, %0d lines, responses at cycles %0d to %0d, steady from %0d to %0d over %0d lines, %0.2f cycles per line",
             kind, encoding, count, steady_cycles[0], steady_cycles[count - 1], first, last,
             count - 1 - 2 * skip, rate);
    return rate;
  endfunction

  task automatic start_phase();
    wait_idle();
    while (!fabric.idle())
      @(negedge clk);
    settle(4);
    steady_count = 0;
    steady_cycles.delete();
  endtask

  // both halves of each line, and no line fetched twice
  task automatic check_lines(input logic [39:0] addr [$], input logic [3:0] encoding);
    foreach (addr[n]) begin
      pending.read(addr[n]);
      pending.read(addr[n] ^ 40'h40);
    end
    wait_idle(8000);
    foreach (addr[n])
      if (line_reads[addr[n][39:7]] != 1)
        fail($sformatf("line %h of code %0d read from memory %0d times", {addr[n][39:7], 7'b0},
                       encoding, line_reads[addr[n][39:7]]));
  endtask

  // Lines 0 to 2 of one super-block in each of the 32 sets of bank 2, offered
  // back to back from an idle slice. Codes 0, 3, 4 and 5 run it, each in a
  // super-block of its own, and their 30 segments a set leave nothing to evict.
  task automatic sustained_fills(input logic [3:0] encoding, input int block, output real rate);
    logic [39:0] addr [$];
    for (int n = 0; n < 96; n++) begin
      addr.push_back(source.data_addr(24'h65000 + block, 4 * (n % 32) + 2, n / 32, n % 2));
      fabric.preset_line(addr[n][39:7], source.make_line(encoding));
    end
    start_phase();
    foreach (addr[n])
      pending.read(addr[n], KIND_STEADY);
    wait_idle(8000);
    rate = sustained_rate("fills", encoding, 96, 16);
    check_lines(addr, encoding);
  endtask

  // Line 0 of one super-block in 24 sets of a bank, then 120 full-mask writes
  // of their own data to the 24 lines in turn. Each code takes a super-block
  // in 24 of the 32 sets, shifted by 8 sets a code, so no set holds more than
  // three of them.
  task automatic sustained_writes(input logic [3:0] encoding, input int bank, input int block, output real rate);
    logic [39:0] addr [$];
    logic [39:0] target;
    for (int n = 0; n < 24; n++) begin
      addr.push_back(source.data_addr(24'h66000 + 16 * bank + block, 4 * ((n + 8 * block) % 32) + bank, 0, 0));
      fabric.preset_line(addr[n][39:7], source.make_line(encoding));
      pending.read(addr[n]);
    end
    start_phase();
    for (int n = 0; n < 120; n++) begin
      target = addr[n % 24] ^ ((n / 24) % 2 == 1 ? 40'h40 : 40'h0);
      pending.push(OP_WRITE, target, '1, half_of(current_line(target[39:7]), target[6]), KIND_STEADY);
    end
    wait_idle(8000);
    rate = sustained_rate("write hits", encoding, 120, 16);
    check_lines(addr, encoding);
  endtask

  // A line whose half 1 repeats one small value, which every code takes as
  // an immediate, so half 0 alone sets its code. With tail set, words 0 to 3
  // hold that value too, and a write of small values to words 4 to 7
  // shrinks the line.
  function automatic line_t split_line(input logic [3:0] encoding, input logic [63:0] value, input bit tail);
    line_t line;
    line_t candidate;
    for (int attempt = 0; attempt < 200; attempt++) begin
      candidate = encoding == ENC_REP8 ? {16{value}} : source.candidate_line(encoding);
      line = {{8{value}}, candidate[511:256], tail ? {4{value}} : candidate[255:0]};
      if (best_encoding(line, 0) == encoding)
        return line;
    end
    fail($sformatf("bench found no line of code %0d with half 1 at %h", encoding, value));
    return line;
  endfunction

  // A partial write to one half that keeps (0), shrinks (1) or grows (2)
  // the line. A shrinking write covers words 4 to 7 of a line made with tail
  // set. The bytes outside the mask are zero, so a chunk that the compressor
  // took from the buffer before its merge still looks compressible.
  function automatic void sized_write(input line_t image, input logic half, input int change,
                                      output logic [MASK_W-1:0] mask, output beat_t data);
    line_t merged;
    int old_size;
    int new_size;
    old_size = enc_segments(best_encoding(image, 0));
    for (int attempt = 0; attempt < 400; attempt++) begin
      mask = change == 1 ? {32'hffff_ffff, 32'(source.next())} : source.write_mask();
      data = half_of(image, half);
      for (int word = 0; word < 8; word++)
        case (change)
          0: data[64*word +: 64] = data[64*word +: 64] + 64'(source.range(1, 40));
          1: if (word >= 4)
               data[64*word +: 64] = source.small_value(1);
          default: data[64*word +: 64] = source.next();
        endcase
      for (int b = 0; b < MASK_W; b++)
        if (!mask[b])
          data[8*b +: 8] = 8'h00;
      merged = merge_beat(image, half, mask, data);
      new_size = enc_segments(best_encoding(merged, 0));
      if (merged != image && (change == 0 ? new_size == old_size : change == 1 ? new_size < old_size : new_size > old_size))
        return;
    end
    fail($sformatf("bench found no partial write of change %0d to a line of code %0d", change,
                   best_encoding(image, 0)));
  endfunction

  // Write hits to resident lines of bank 3, each paired with a read miss in
  // the same bank. Fill beats and images going back take the line buffers'
  // shared path ahead of a merge, so a merge can stop between two chunks
  // while the compressor follows it one chunk behind. A read miss offered
  // right behind its write has its fill beats take that path just as the
  // merge would write its third chunk. The others go one cycle ahead of the
  // write or two behind, and the pairs are spaced by 0 to 20 cycles, so the
  // fill beats and images of one pair also land on every chunk of later
  // merges.
  // Even pairs write half 0 whole and make each code in turn, and odd pairs
  // write part of a half and keep, shrink or grow the line.
  task automatic stalled_merges();
    logic [3:0] codes [9] = '{ENC_ZERO, ENC_REP8, ENC_B8D1, ENC_B8D2, ENC_B8D4, ENC_B4D1, ENC_B4D2, ENC_B2D1, ENC_RAW};
    logic [3:0] keep_codes [8] = '{ENC_REP8, ENC_B8D1, ENC_B8D2, ENC_B8D4, ENC_B4D1, ENC_B4D2, ENC_B2D1, ENC_RAW};
    logic [3:0] shrink_codes [6] = '{ENC_B8D2, ENC_B4D1, ENC_B8D4, ENC_B4D2, ENC_B2D1, ENC_RAW};
    logic [3:0] grow_codes [8] = '{ENC_ZERO, ENC_REP8, ENC_B8D1, ENC_B8D2, ENC_B4D1, ENC_B8D4, ENC_B4D2, ENC_B2D1};
    int offsets [8] = '{1, 1, 1, -1, 1, 1, 1, 2};
    int gaps [11] = '{0, 16, 4, 14, 8, 18, 2, 12, 10, 20, 6};
    logic [39:0] resident [64];
    logic [39:0] missing [64];
    logic [3:0] target [64];
    logic [63:0] value [64];
    logic [3:0] start_code;
    logic [39:0] addr;
    logic [MASK_W-1:0] mask;
    beat_t data;
    line_t image;
    int pair;
    int change;
    int offset;
    bit [8:0] merged_codes;
    bit [8:0] fill_codes;

    // lines 0 and 1 of a super-block in every set of bank 3 come in first
    for (int n = 0; n < 64; n++) begin
      pair = n / 2;
      change = pair % 3;
      resident[n] = source.data_addr(24'h67000, 4 * (n % 32) + 3, n / 32, 0);
      missing[n] = source.data_addr(24'h67000, 4 * (n % 32) + 3, 2 + n / 32, n % 2);
      fabric.preset_line(missing[n][39:7], source.make_line(codes[(n + n / 9) % 9]));
      target[n] = codes[pair % 9];
      if (n % 2 == 0)
        start_code = codes[(pair + 4 + pair / 9) % 9];
      else if (change == 0)
        start_code = keep_codes[pair / 3 % 8];
      else if (change == 1)
        start_code = shrink_codes[pair / 3 % 6];
      else
        start_code = grow_codes[pair / 3 % 8];
      do
        value[n] = source.small_value(1);
      while (value[n] == '0);
      if (start_code == ENC_ZERO || (n % 2 == 0 && target[n] == ENC_ZERO))
        value[n] = '0;
      fabric.preset_line(resident[n][39:7], split_line(start_code, value[n], n % 2 == 1 && change == 1));
      throttle(8);
      pending.read(resident[n]);
    end
    start_phase();

    // pairs
    merged_codes = '0;
    fill_codes = '0;
    for (int n = 0; n < 64; n++) begin
      pair = n / 2;
      change = pair % 3;
      if (n % 2 == 0) begin
        addr = resident[n];
        mask = '1;
        image = split_line(target[n], value[n], 0);
        data = image[511:0];
      end else begin
        addr = resident[n] | (pair % 4 == 3 && change != 1 ? 40'h40 : 40'h0);
        sized_write(current_line(addr[39:7]), addr[6], change, mask, data);
      end
      image = merge_beat(current_line(addr[39:7]), addr[6], mask, data);
      merged_codes[best_encoding(image, 0)] = 1'b1;
      fill_codes[best_encoding(current_line(missing[n][39:7]), 0)] = 1'b1;

      // the read miss one cycle ahead, one behind or two behind
      offset = offsets[n % 8];
      if (offset < 0)
        pending.read(missing[n]);
      pending.write(addr, mask, data);
      if (offset > 1)
        wait_offered();
      if (offset > 0)
        pending.read(missing[n]);
      wait_offered();
      settle(gaps[n % 11]);
    end
    wait_idle();
    if (merged_codes != '1 || fill_codes != '1)
      fail($sformatf("write hits among fills made lines of codes %b and filled codes %b, not all nine",
                     merged_codes, fill_codes));

    // read back, and no line fetched twice
    foreach (resident[n]) begin
      throttle(8);
      pending.read(resident[n]);
      pending.read(resident[n] ^ 40'h40);
      pending.read(missing[n]);
      pending.read(missing[n] ^ 40'h40);
    end
    wait_idle(8000);
    foreach (resident[n]) begin
      if (line_reads[resident[n][39:7]] != 1)
        fail($sformatf("line %h read from memory %0d times", {resident[n][39:7], 7'b0},
                       line_reads[resident[n][39:7]]));
      if (line_reads[missing[n][39:7]] != 1)
        fail($sformatf("line %h read from memory %0d times", {missing[n][39:7], 7'b0},
                       line_reads[missing[n][39:7]]));
    end
    $display("lines: 64 write hits among 64 fills in bank 3");
  endtask

  // Line rate of one bank for each encoding. In bank 1, sixteen lines come in
  // as back-to-back fills, then take back-to-back full-mask writes of their
  // own data, so no line changes size. The long phases follow in banks 2, 0
  // and 3, and a last phase mixes write hits and read misses in bank 3. The
  // fabric answers every line read at once, and no line is evicted, so only
  // the slice sets the pace.
  task automatic test_lines();
    logic [3:0] encodings [9] = '{ENC_ZERO, ENC_REP8, ENC_B8D1, ENC_B8D2, ENC_B8D4, ENC_B4D1, ENC_B4D2, ENC_B2D1, ENC_RAW};
    logic [3:0] fill_codes [4] = '{ENC_RAW, ENC_B8D1, ENC_B8D2, ENC_B8D4};
    logic [3:0] write_codes [7] = '{ENC_RAW, ENC_B8D1, ENC_B8D2, ENC_B8D4, ENC_B4D1, ENC_B4D2, ENC_B2D1};
    logic [39:0] addr [16];
    logic [39:0] target;
    real worst;
    real rate;
    worst = 0.0;
    latency_min = 0;
    latency_max = 0;
    credit_delay_max = 0;
    out_of_order = 0;

    for (int e = 0; e < 9; e++) begin
      // code 0 shares its four sets with the zero lines of code 1
      for (int n = 0; n < 16; n++) begin
        addr[n] = source.data_addr(24'h64000 + e, 4 * ((4 * e + n % 4) % 32) + 1, n / 4, n % 2);
        fabric.preset_line(addr[n][39:7], source.make_line(encodings[e]));
      end

      // fills
      steady_count = 0;
      for (int n = 0; n < 16; n++)
        pending.read(addr[n], KIND_STEADY);
      wait_idle(4000);
      rate = line_rate("fills", encodings[e], 16);
      if (rate > worst)
        worst = rate;

      // write hits over the same lines, the other half on the second round
      steady_count = 0;
      for (int n = 0; n < 24; n++) begin
        target = addr[n % 16] ^ (n < 16 ? 40'h0 : 40'h40);
        pending.push(OP_WRITE, target, '1, half_of(current_line(target[39:7]), target[6]), KIND_STEADY);
      end
      wait_idle(4000);
      rate = line_rate("write hits", encodings[e], 24);
      if (rate > worst)
        worst = rate;

      // read back, and no line fetched twice
      for (int n = 0; n < 16; n++) begin
        pending.read(addr[n]);
        pending.read(addr[n] ^ 40'h40);
      end
      wait_idle(4000);
      for (int n = 0; n < 16; n++)
        if (line_reads[addr[n][39:7]] != 1)
          fail($sformatf("line %h of code %0d read from memory %0d times", {addr[n][39:7], 7'b0},
                         encodings[e], line_reads[addr[n][39:7]]));
    end

    // sustained fills in bank 2
    foreach (fill_codes[k]) begin
      sustained_fills(fill_codes[k], k, rate);
      if (rate > worst)
        worst = rate;
    end

    // sustained write hits, codes 0, 3, 4 and 5 in bank 0 and codes 6 to 8 in bank 3
    foreach (write_codes[k]) begin
      sustained_writes(write_codes[k], k < 4 ? 0 : 3, k % 4, rate);
      if (rate > worst)
        worst = rate;
    end

    // write hits among fills in bank 3
    stalled_merges();

    if (memory_writes != 0)
      fail($sformatf("%0d sector writes to memory, where no line should have been evicted", memory_writes));
    drain();

    // a bank serves one line every 16/LANES cycles
    if (worst > 16.0 / LANES)
      fail($sformatf("the slowest phase took %0.2f cycles a line, where a bank serves one every %0d", worst,
                     16 / LANES));
    $display("FIGURE bank_line_lane_cycles %0.2f", worst * LANES);
  endtask

  // A read miss hands its slot to the next read miss of its bank at its store
  // step, and the next line read waits for the bank's report of the store.
  // Here the store-and-read of line A sits at the head of bank 0's command
  // queue behind read hits that the stalled crossbar keeps in the array
  // pipeline, and line B misses into the same slot while the fabric answers
  // at once. B's beats reach the slot seven cycles after the report, so a
  // report sent before the array write is certain lets them overwrite A's
  // image, and the read of A then returns B's bytes. Two passes put two to
  // nine hits ahead of the store.
  task automatic stalled_store_case();
    logic [3:0] codes [4] = '{ENC_B8D1, ENC_RAW, ENC_B4D2, ENC_REP8};
    logic [39:0] hit;
    logic [39:0] line_a [16];
    logic [39:0] line_b [16];
    latency_min = 0;
    latency_max = 0;
    credit_delay_max = 0;
    out_of_order = 0;
    hit = source.data_addr(24'h7a000, 0, 0, 0);
    pending.read(hit);
    wait_idle();

    for (int round = 0; round < 16; round++) begin
      line_a[round] = source.data_addr(24'h7a100 + round / 8, 4 * (1 + round % 8), round % 4, round % 2);
      line_b[round] = source.data_addr(24'h7a200 + round / 8, 4 * (9 + round % 8), round % 4, 0);
      fabric.preset_line(line_a[round][39:7], source.make_line(codes[round % 4]));
      fabric.preset_line(line_b[round][39:7], source.make_line(codes[(round + 1 + round / 8) % 4]));
      rsp_ready_percent = 0;
      for (int n = 0; n < 2 + round % 8; n++)
        pending.read(hit | 40'(n % 2) << 6);
      pending.read(line_a[round]);
      wait_offered();
      settle(40);
      pending.read(line_b[round]);
      wait_offered();
      settle(60);
      rsp_ready_percent = 100;
      wait_idle();
    end

    for (int round = 0; round < 16; round++) begin
      pending.read(line_a[round] ^ 40'h40);
      pending.read(line_b[round] ^ 40'h40);
    end
    wait_idle();
    for (int round = 0; round < 16; round++)
      if (line_reads[line_a[round][39:7]] != 1 || line_reads[line_b[round][39:7]] != 1)
        fail($sformatf("round %0d of the stalled store read its lines %0d and %0d times from memory", round,
                       line_reads[line_a[round][39:7]], line_reads[line_b[round][39:7]]));
    out_of_order = 1;
    credit_delay_max = 2;
  endtask

  // A fill sends its fill size in the pack cycle, while its image still goes
  // back to the slot, and fill beats of the same bank hold that write-back
  // off. Each round misses line A of bank 2, then four read misses and a
  // write miss of the bank one cycle later than in the round before, so that
  // their beats arrive at every distance from A's pack cycle. With four fill
  // credits the fabric sends at most four beats in a row, so the image is
  // back four cycles after the pack at the latest, and A's store takes seven
  // cycles or more to come back through the top. A store that went ahead of
  // the image would write A's raw beats under A's code.
  task automatic image_back_case();
    logic [3:0] codes [6] = '{ENC_B8D1, ENC_B8D2, ENC_B4D1, ENC_B8D4, ENC_B4D2, ENC_B2D1};
    logic [39:0] line_a [$];
    logic [39:0] others [$];
    logic [39:0] addr;
    latency_min = 2;
    latency_max = 2;
    credit_delay_max = 0;
    out_of_order = 0;

    for (int round = 0; round < 16; round++) begin
      addr = source.data_addr(24'h7b000 + round / 4, 4 * round + 2, round % 4, 0);
      fabric.preset_line(addr[39:7], source.make_line(codes[round % 6]));
      line_a.push_back(addr);
      pending.read(addr);
      wait_offered();
      settle(round);
      for (int n = 0; n < 5; n++) begin
        addr = source.data_addr(24'h7b100 + round / 4, 4 * (16 + 3 * n + round % 3) + 2, round % 4, n % 2);
        fabric.preset_line(addr[39:7], source.make_line(codes[(round + n + 1) % 6]));
        others.push_back(addr);
        if (n == 4)
          pending.write(addr, '1, source.beat());
        else
          pending.read(addr);
      end
      wait_idle();
    end

    foreach (line_a[k]) begin
      throttle(8);
      pending.read(line_a[k]);
      pending.read(line_a[k] ^ 40'h40);
    end
    foreach (others[k]) begin
      throttle(8);
      pending.read(others[k]);
      pending.read(others[k] ^ 40'h40);
    end
    wait_idle();
    out_of_order = 1;
    credit_delay_max = 2;
  endtask

  // a miss whose line read has left, with the fabric's delay set for it
  task automatic timed_miss(input logic [39:0] addr, input int latency, input bit write);
    latency_min = latency;
    latency_max = latency;
    if (write)
      pending.write(addr, '1, source.beat());
    else
      pending.read(addr);
    while (!line_reads.exists(addr[39:7]))
      @(negedge clk);
  endtask

  // A read miss can take a slot whose old line is still being stored in the
  // very cycle in which that slot's store done arrives, and a write accepted
  // at that edge must then pick another slot. In bank 1, four slow read
  // misses hold slots 6 to 3, a short read miss holds slot 2, and read miss
  // A takes slot 1. A write miss takes slot 0, and a second write miss takes
  // slot 2 once the short miss has left. When that write's store done
  // arrives, slot 2 is the bank's only free slot, and its context stays busy
  // for a few cycles, so the offer to read misses falls on slot 1 while A is
  // being stored. A read miss, a write hit that takes slot 0 and a second
  // write hit then arrive back to back, so that the read miss takes slot 1
  // at E2 in the cycle of A's store done and the second write hit is accepted
  // at that edge. Each round moves the second write miss and the three
  // requests one cycle later against A's store, over seven cycles. A write
  // that shares slot 1 with the read miss spoils one of the two, and the
  // read miss then gets a wrong line or no response at all.
  task automatic storing_write_case();
    logic [39:0] resident [2];
    logic [39:0] missed [9];
    logic [39:0] addr;
    int index;
    credit_delay_max = 0;
    out_of_order = 1;
    latency_min = 2;
    latency_max = 2;
    foreach (resident[k]) begin
      resident[k] = source.data_addr(24'h7d000, 4 * (28 + k) + 1, 0, 0);
      fabric.preset_line(resident[k][39:7], source.make_line(ENC_RAW));
      pending.read(resident[k]);
    end
    wait_idle();

    for (int round = 0; round < 7; round++) begin
      foreach (missed[n]) begin
        index = 9 * round + n;
        missed[n] = source.data_addr(24'h7d100 + index / 128, 4 * (index % 32) + 1, index / 32 % 4, 0);
        fabric.preset_line(missed[n][39:7], source.make_line(ENC_B8D2));
      end

      // slots 6 to 3, then 2, 1 and 0, then slot 2 again
      for (int n = 0; n < 4; n++)
        timed_miss(missed[n], 150, 0);
      timed_miss(missed[4], 0, 0);
      timed_miss(missed[5], 40, 0);
      timed_miss(missed[6], 10, 1);
      timed_miss(missed[7], 12 + round, 1);

      // the read miss and two write hits, back to back
      latency_min = 2;
      latency_max = 2;
      settle(34 + round);
      pending.read(missed[8]);
      pending.write(resident[0], '1, source.beat());
      pending.write(resident[1], '1, source.beat());
      wait_idle();

      foreach (missed[n]) begin
        pending.read(missed[n]);
        pending.read(missed[n] ^ 40'h40);
      end
      wait_idle();
    end

    foreach (resident[k]) begin
      pending.read(resident[k]);
      pending.read(resident[k] ^ 40'h40);
    end
    wait_idle();
    credit_delay_max = 2;
  endtask

  task automatic test_hand_over();
    storing_write_case();
    stalled_store_case();
    image_back_case();
    drain();
  endtask

  // run control
  initial begin : main
    logic [63:0] seed_arg;
    logic [39:0] trace_addr;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed_arg))
      seed = seed_arg;
    if ($value$plusargs("trace=%h", trace_addr)) begin
      trace_line = trace_addr[39:7];
      tracing = 1;
    end
    source = new(mix64(seed ^ 64'h12c5));
    fabric.reseed(seed);
    pending = new(source);
    reset_config();

    settle(1);
    rst_n = 0;
    settle(10);
    rst_n = 1;
    wait_ready();
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "random": test_random(0);
      "random_set": test_random(1);
      "encodings": test_encodings();
      "partial": test_partial();
      "conflict": test_conflict();
      "saturate": test_saturate();
      "config": test_config();
      "waiting_miss": test_waiting_miss();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "lines": test_lines();
      "hand_over": test_hand_over();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("requests %0d, responses %0d, memory reads %0d, memory writes %0d, cycles %0d",
             accepted_count, answered_count, memory_reads, memory_writes, cycle);
    if (other_sector_differs > 0)
      $display("note: %0d sector writes carried, in the unselected sector of wb_data, data that the line never held",
               other_sector_differs);
    if (errors + fabric_errors > 0)
      stop_run();
    else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
