// Unit testbench of the compressor against the model's cases
`timescale 1ps/1ps
module l2c_comp_tb;
  import l2c_pkg::*;

  localparam int CHUNKS = 16 / LANES;
  localparam int IMAGE_W = 8 * 74;
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  logic                  chunk_valid = 1'b0;
  logic                  chunk_first = 1'b0;
  logic                  chunk_last = 1'b0;
  logic [SLOT_W-1:0]     chunk_slot = '0;
  logic [64*LANES-1:0]   chunk_data = '0;
  logic                  hold;
  logic                  done;
  logic [SLOT_W-1:0]     done_slot;
  logic [3:0]            done_enc;
  logic [3:0]            done_message_enc;
  logic                  image_valid;
  logic [SLOT_W-1:0]     image_slot;
  logic [IMAGE_W-1:0]    image;
  logic                  image_release = 1'b0;

  l2c_comp dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .chunk_valid   (chunk_valid),
    .chunk_first   (chunk_first),
    .chunk_last    (chunk_last),
    .chunk_slot    (chunk_slot),
    .chunk_data    (chunk_data),
    .hold          (hold),
    .done          (done),
    .done_slot     (done_slot),
    .done_enc      (done_enc),
    .done_message_enc (done_message_enc),
    .image_valid   (image_valid),
    .image_slot    (image_slot),
    .image         (image),
    .image_release (image_release)
  );

  // cases
  logic [LINE_W-1:0] lines [$];
  logic [3:0]        expected_code [$];
  logic [LINE_W-1:0] expected_image [$];
  int                errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %s", message);
  endfunction

  function automatic bit data_line(input string text);
    return text.len() > 1 && text.substr(0, 1) != "//";
  endfunction

  task automatic read_cases(input string lines_file, input string expected_file);
    int                handle;
    string             text;
    logic [LINE_W-1:0] value;
    logic [LINE_W-1:0] code;
    logic [LINE_W-1:0] segments;

    handle = $fopen(lines_file, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", lines_file);
    while ($fgets(text, handle) != 0) begin
      if (data_line(text) && $sscanf(text, "%h", value) == 1)
        lines.push_back(value);
    end
    $fclose(handle);

    handle = $fopen(expected_file, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", expected_file);
    while ($fgets(text, handle) != 0) begin
      if (data_line(text) && $sscanf(text, "%h %h %h", code, segments, value) == 3) begin
        expected_code.push_back(code[3:0]);
        expected_image.push_back(value);
      end
    end
    $fclose(handle);

    if (lines.size() == 0 || lines.size() != expected_code.size())
      $fatal(1, "%0d lines against %0d expected results", lines.size(), expected_code.size());
  endtask

  // lines in flight, in order
  typedef struct {
    int                case_index;
    logic [SLOT_W-1:0] slot;
    longint            last_cycle;
  } flight_t;

  flight_t flight [$];
  longint  cycle = 0;
  int      checked = 0;
  int      hold_cycles = 0;
  int      latency_min = 1 << 30;
  int      latency_max = 0;
  int      release_mode = 0;
  int      images_seen = 0;
  int      release_wait = 0;
  longint  last_done_cycle = 0;
  logic    reset_edge = 1'b1;

  // Lines in flight are lost at a reset edge. The chunk input is held in
  // reset and takes the chunk of the first cycle after it.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edge <= rst;
    if (rst)
      flight.delete();
    if (rst && !hold)
      fail($sformatf("cycle %0d: chunk input not held in reset", cycle));
    if (reset_edge && !rst && (hold || !chunk_valid))
      fail($sformatf("cycle %0d: no chunk taken in the first cycle after reset", cycle));
  end

  // checks and the image consumer, in the middle of each cycle
  logic               previous_valid = 1'b0;
  logic               previous_release = 1'b0;
  logic [IMAGE_W-1:0] previous_image;
  logic [SLOT_W-1:0]  previous_slot;

  always @(negedge clk) begin
    if (reset_edge) begin
      if (done || image_valid)
        fail($sformatf("cycle %0d: done %b, image_valid %b after a reset edge", cycle, done, image_valid));
      previous_valid = 1'b0;
      image_release = 1'b0;
    end else begin
      if (hold)
        hold_cycles++;

      // the image stays until it is released
      if (previous_valid && !previous_release && (!image_valid || image != previous_image || image_slot != previous_slot))
        fail($sformatf("cycle %0d: image register changed before its release", cycle));

      if (done) begin
        if (flight.size() == 0) begin
          fail($sformatf("cycle %0d: done without a line", cycle));
        end else begin
          flight_t line;
          int      index;
          int      latency;
          line = flight.pop_front();
          index = line.case_index;
          latency = int'(cycle - line.last_cycle);
          checked++;
          last_done_cycle = cycle;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (done_message_enc != done_enc)
            fail($sformatf("case %0d: message code %0d, image code %0d", index, done_message_enc, done_enc));
          if (done_enc != expected_code[index] || done_slot != line.slot)
            fail($sformatf("case %0d: code %0d slot %0d, expected code %0d slot %0d", index, done_enc, done_slot,
                           expected_code[index], line.slot));
          if (expected_code[index] >= ENC_REP8) begin
            if (!image_valid || image_slot != line.slot || image != expected_image[index][IMAGE_W-1:0]
                || expected_image[index][LINE_W-1:IMAGE_W] != '0)
              fail($sformatf("case %0d: image_valid %b slot %0d image\n  %h\nexpected\n  %h", index, image_valid,
                             image_slot, image, expected_image[index][IMAGE_W-1:0]));
            images_seen++;
            case (release_mode)
              0: release_wait = 0;
              1: release_wait = $urandom_range(6);
              default: release_wait = images_seen % 5 == 0 ? $urandom_range(40, 20) : $urandom_range(2);
            endcase
          end else if (image_valid) begin
            fail($sformatf("case %0d: image_valid set with code %0d", index, done_enc));
          end
        end
      end

      if (image_valid && release_wait == 0) begin
        image_release = 1'b1;
      end else begin
        image_release = 1'b0;
        if (image_valid)
          release_wait--;
      end

      previous_valid = image_valid;
      previous_release = image_release;
      previous_image = image;
      previous_slot = image_slot;
    end
  end

  // chunk source
  task automatic idle_cycle();
    chunk_valid = 1'b0;
    chunk_first = 1'bx;
    chunk_last = 1'bx;
    chunk_data = 'x;
    @(negedge clk);
  endtask

  task automatic feed(input int index, input int idle_percent, input int stop_after);
    logic [SLOT_W-1:0] slot;
    slot = SLOT_W'($urandom_range(SLOTS - 1));
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      if (chunk == stop_after)
        return;
      while (idle_percent > 0 && $urandom_range(99) < idle_percent)
        idle_cycle();
      while (hold)
        idle_cycle();
      chunk_valid = 1'b1;
      chunk_first = chunk == 0;
      chunk_last = chunk == CHUNKS - 1;
      chunk_slot = slot;
      chunk_data = lines[index][64*LANES*chunk +: 64*LANES];
      if (chunk == CHUNKS - 1)
        flight.push_back('{case_index: index, slot: slot, last_cycle: cycle});
      @(negedge clk);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (flight.size() != 0 || image_valid) begin
      idle_cycle();
      waited++;
      if (waited > TIMEOUT)
        $fatal(1, "timeout with %0d lines in flight", flight.size());
    end
  endtask

  int order [$];

  initial begin
    string  lines_file;
    string  expected_file;
    int     seed;
    longint start;
    int     held;
    int     cut_line;

    if (!$value$plusargs("lines=%s", lines_file))
      lines_file = "tests/cases/bdi_lines.hex";
    if (!$value$plusargs("expected=%s", expected_file))
      expected_file = "tests/cases/bdi_expected.txt";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_cases(lines_file, expected_file);
    for (int index = 0; index < lines.size(); index++)
      order.push_back(index);

    // The step after each reset release lets hold settle before the feed reads it.
    repeat (4)
      idle_cycle();
    rst = 1'b0;
    #1;

    // lines back to back, every image consumed in the cycle in which it shows
    release_mode = 0;
    held = hold_cycles;
    start = cycle;
    foreach (order[position])
      feed(order[position], 0, CHUNKS);
    drain();
    $display("back to back: %0d lines in %0d cycles to the last done, %0d held cycles", order.size(),
             last_done_cycle - start, hold_cycles - held);
    if (LANES < 16 && last_done_cycle - start != order.size() * CHUNKS + 3)
      fail("back to back: not one line every 16/LANES cycles, with done 4 cycles after the last chunk");

    // idle cycles inside and between lines, images consumed after 0 to 6 cycles
    release_mode = 1;
    order.shuffle();
    foreach (order[position])
      feed(order[position], 30, CHUNKS);
    drain();

    // every fifth image held for 20 to 40 cycles
    release_mode = 2;
    order.shuffle();
    foreach (order[position])
      feed(order[position], 5, CHUNKS);
    drain();

    // reset in mid-traffic, with the next line in the first cycle after it
    release_mode = 1;
    order.shuffle();
    cut_line = order.size() / 2;
    foreach (order[position]) begin
      if (position == cut_line) begin
        feed(order[position], 0, CHUNKS / 2);
        rst = 1'b1;
        idle_cycle();
        idle_cycle();
        rst = 1'b0;
        #1;
      end else begin
        feed(order[position], 0, CHUNKS);
      end
    end
    drain();

    $display("l2c_comp_tb LANES=%0d: %0d lines checked, latency from the last chunk to done %0d to %0d cycles, %0d held cycles",
             LANES, checked, latency_min, latency_max, hold_cycles);
    if (checked < 3 * lines.size())
      fail($sformatf("only %0d lines checked", checked));
    if (errors != 0)
      $fatal(1, "l2c_comp_tb: %0d errors", errors);
    $display("PASS l2c_comp_tb");
    $finish;
  end

endmodule
