// Decompressor of a bank, from the line register to the return and writeback
// registers. The line register takes the rotated image already unpacked for
// its code, each word as sign-extended deltas with one base select for each
// 16-bit unit. Every lane selects its word of the current chunk into an
// operand register, and in the next cycle it adds the base in one adder split
// at element boundaries. The hold register keeps the first chunk of a half or
// a merge chunk, and a skid register behind the return port leaves ret_ready
// to the output stage alone.
module l2c_decomp
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [LINE_W-1:0]     line,
  input  logic                  line_load,
  input  logic [3:0]            line_enc_next,
  input  logic [3:0]            chunk_next,
  input  logic                  operand_load,
  input  logic                  half,
  input  logic                  hold_load,

  output logic [64*LANES-1:0]   held,

  // return
  input  logic                  ret_push,
  input  logic [ID_W-1:0]       ret_push_id,
  output logic                  ret_full,
  output logic                  ret_valid,
  input  logic                  ret_ready,
  output logic [BEAT_W-1:0]     ret_data,
  output logic [ID_W-1:0]       ret_id,

  // writeback
  input  logic                  wb_push,
  input  logic [39:6]           wb_push_addr,
  input  logic [1:0]            wb_push_sector,
  output logic                  wb_busy,
  output logic                  wb_valid,
  input  logic                  wb_ready,
  output logic [39:6]           wb_addr,
  output logic [1:0]            wb_sector,
  output logic [BEAT_W-1:0]     wb_data
);

  logic [BEAT_W-1:0]   half_words;
  logic [64*LANES-1:0] words;

  localparam int CHUNKS = 16 / LANES;
  localparam int CODES = 6;

  // element and delta sizes in bytes of codes 3 to 8, indexed from 0
  function automatic int base_bytes(input int code);
    base_bytes = code < 3 ? 8 : (code < 5 ? 4 : 2);
  endfunction

  function automatic int delta_bytes(input int code);
    case (code)
      1: delta_bytes = 2;
      2: delta_bytes = 4;
      4: delta_bytes = 2;
      default: delta_bytes = 1;
    endcase
  endfunction

  // encoding of the line at the rotation output, one-hot
  logic [CODES-1:0] load_code;
  logic             load_repeat;
  logic             load_raw;

  always_ff @(posedge clk) begin
    for (int code = 0; code < CODES; code++)
      load_code[code] <= line_enc_next == 4'(code + 3);
    load_repeat <= line_enc_next == ENC_REP8;
    load_raw <= line_enc_next == ENC_RAW || line_enc_next > ENC_B2D1;
  end

  // unpacked line; a zero line has no source bit set and unpacks to zero
  logic [63:0] flat_delta [16];
  logic [3:0]  flat_select [16];
  logic [63:0] flat_base;
  logic        flat_element4;
  logic        flat_element2;

  for (genvar word = 0; word < 16; word++) begin : g_unpack
    logic [63:0] code_delta [CODES];
    logic [3:0]  code_select [CODES];

    for (genvar code = 0; code < CODES; code++) begin : g_code
      localparam int B = base_bytes(code);
      localparam int D = delta_bytes(code);
      localparam int EW = 8 * B;
      localparam int PER_WORD = 8 / B;
      localparam int ELEMENTS = 128 / B;
      localparam int HEADER = B + ELEMENTS / 8;

      always_comb begin
        code_delta[code] = '0;
        code_select[code] = '0;
        for (int k = 0; k < PER_WORD; k++) begin
          logic [8*D-1:0] delta;
          delta = line[8*HEADER + 8*D*(word * PER_WORD + k) +: 8*D];
          code_delta[code][EW*k +: EW] = {{(EW-8*D){delta[8*D-1]}}, delta};
          for (int unit = 0; unit < B / 2; unit++)
            code_select[code][k * B / 2 + unit] = line[8*B + word * PER_WORD + k];
        end
      end
    end

    always_comb begin
      flat_delta[word] = '0;
      flat_select[word] = '0;
      if (load_repeat)
        flat_delta[word] = line[63:0];
      if (load_raw)
        flat_delta[word] = line[64*word +: 64];
      for (int code = 0; code < CODES; code++) begin
        if (load_code[code]) begin
          flat_delta[word] = flat_delta[word] | code_delta[code];
          flat_select[word] = flat_select[word] | code_select[code];
        end
      end
    end
  end

  always_comb begin
    flat_base = '0;
    for (int code = 0; code < CODES; code++) begin
      if (load_code[code]) begin
        case (base_bytes(code))
          2: flat_base = flat_base | {4{line[15:0]}};
          4: flat_base = flat_base | {2{line[31:0]}};
          default: flat_base = flat_base | line[63:0];
        endcase
      end
    end
  end

  assign flat_element4 = load_code[3] || load_code[4];
  assign flat_element2 = load_code[5];

  // line register
  logic [63:0] delta_q [16];
  logic [3:0]  select_q [16];
  logic [63:0] base_q;
  logic        element4_q;
  logic        element2_q;
  logic        line_clk;

  l2c_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_load),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int word = 0; word < 16; word++) begin
      delta_q[word] <= flat_delta[word];
      select_q[word] <= flat_select[word];
    end
    base_q <= flat_base;
    element4_q <= flat_element4;
    element2_q <= flat_element2;
  end

  // chunk under selection, one-hot
  logic [CHUNKS-1:0] chunk_hot;

  always_comb begin
    for (int part = 0; part < CHUNKS; part++)
      chunk_hot[part] = chunk_next == 4'(part);
  end

  // The line register can load the next line at the edge at which the operand
  // registers take the old line's last chunk, so the base and the element size
  // are registered with the operands.
  logic        operand_clk;
  logic [63:0] operand_base;
  logic        operand_pass16;
  logic        operand_pass32;

  l2c_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_base <= base_q;
    operand_pass16 <= !element2_q;
    operand_pass32 <= !(element4_q || element2_q);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [CHUNKS-1:0] lane_chunk;
    logic [63:0]       lane_delta;
    logic [3:0]        lane_select;
    logic [63:0]       operand_delta;
    logic [3:0]        operand_select;
    logic [63:0]       addend_base;

    // The select path ends at the operand register, so one copy of the chunk
    // register for each lane is enough.
    l2c_select_copy #(.WIDTH(CHUNKS)) u_chunk (
      .clk (clk),
      .d   (chunk_hot),
      .q   (lane_chunk)
    );

    always_comb begin
      lane_delta = '0;
      lane_select = '0;
      for (int part = 0; part < CHUNKS; part++) begin
        if (lane_chunk[part]) begin
          lane_delta = lane_delta | delta_q[part*LANES + lane];
          lane_select = lane_select | select_q[part*LANES + lane];
        end
      end
    end

    always_ff @(posedge operand_clk) begin
      operand_delta <= lane_delta;
      operand_select <= lane_select;
    end

    for (genvar unit = 0; unit < 4; unit++) begin : g_unit
      assign addend_base[16*unit +: 16] = operand_select[unit] ? operand_base[16*unit +: 16] : 16'd0;
    end

    // One adder for the lane. A spacer bit between 16-bit parts passes the
    // carry (1 + 0) or stops it (0 + 0) at element boundaries, so the carry
    // chain stays a single adder.
    logic [66:0] spaced_delta;
    logic [66:0] spaced_base;
    // verilator lint_off UNUSEDSIGNAL
    logic [66:0] spaced_sum;
    // verilator lint_on UNUSEDSIGNAL

    assign spaced_delta = {operand_delta[63:48], operand_pass16, operand_delta[47:32], operand_pass32, operand_delta[31:16], operand_pass16, operand_delta[15:0]};
    assign spaced_base = {addend_base[63:48], 1'b0, addend_base[47:32], 1'b0, addend_base[31:16], 1'b0, addend_base[15:0]};
    l2c_prefix_add u_adder (
      .a   (spaced_delta),
      .b   (spaced_base),
      .sum (spaced_sum)
    );

    assign words[64*lane +: 64] = {spaced_sum[66:51], spaced_sum[49:34], spaced_sum[32:17], spaced_sum[15:0]};
  end

  // Hold register, one chunk. It keeps the first chunk of a half for the
  // return and writeback registers, and it is the merge register of the line
  // buffers, which read a merge chunk from it in the cycle after it loads.
  logic [64*LANES-1:0] hold_q;
  logic                hold_clk;

  l2c_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_q <= words;

  assign held = hold_q;

  // half assembly
  if (LANES >= 16) begin : g_wide
    assign half_words = half ? words[BEAT_W +: BEAT_W] : words[0 +: BEAT_W];
  end else begin : g_chunked
    if (LANES == 8) begin : g_half
      assign half_words = words;
    end else begin : g_narrow
      assign half_words = {words, hold_q};
    end

    // the half is already in the chunk index at this width
    // verilator lint_off UNUSEDSIGNAL
    logic unused;
    assign unused = half;
    // verilator lint_on UNUSEDSIGNAL
  end

  // return and skid
  logic                  skid_valid;
  logic [BEAT_W-1:0]     skid_data;
  logic [ID_W-1:0]       skid_id;
  logic                  ret_free;
  logic                  ret_load;
  logic                  skid_load;
  logic                  ret_clk;
  logic                  skid_clk;

  assign ret_free = !ret_valid || ret_ready;
  assign ret_load = ret_free && (skid_valid || ret_push);
  assign skid_load = ret_push && !ret_free;
  assign ret_full = skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (ret_free)
        ret_valid <= skid_valid || ret_push;
      if (ret_free)
        skid_valid <= 1'b0;
      else if (ret_push)
        skid_valid <= 1'b1;
    end
  end

  l2c_clock_gate u_ret_gate (
    .clk       (clk),
    .enable    (ret_load),
    .scan_en   (scan_en),
    .gated_clk (ret_clk)
  );

  l2c_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_data <= skid_valid ? skid_data : half_words;
    ret_id <= skid_valid ? skid_id : ret_push_id;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= half_words;
    skid_id <= ret_push_id;
  end

  // writeback
  logic wb_clk;

  assign wb_busy = wb_valid;

  always_ff @(posedge clk) begin
    if (rst)
      wb_valid <= 1'b0;
    else if (wb_push)
      wb_valid <= 1'b1;
    else if (wb_ready)
      wb_valid <= 1'b0;
  end

  l2c_clock_gate u_wb_gate (
    .clk       (clk),
    .enable    (wb_push),
    .scan_en   (scan_en),
    .gated_clk (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_addr <= wb_push_addr;
    wb_sector <= wb_push_sector;
    wb_data <= half_words;
  end

endmodule
