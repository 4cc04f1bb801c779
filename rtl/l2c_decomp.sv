// Decompressor of a bank with the return and writeback registers that it
// fills. Each cycle it rebuilds LANES words of the line from the image in line
// order: every lane picks its deltas, mask bits and base for the stored code
// and adds them in one adder split at element boundaries. Below eight lanes
// the first chunks of a half wait in a hold register. The return port has a
// skid register, so the pipeline behind it decides from its own registers and
// only the output stage looks at ret_ready.
module l2c_decomp
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [LINE_W-1:0]     image,
  input  logic [3:0]            enc,
  input  logic [3:0]            chunk,
  input  logic                  half,
  input  logic                  hold_load,

  output logic [64*LANES-1:0]   words,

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

  logic [BEAT_W-1:0] half_words;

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

  // element size of the stored code
  logic [3:0] element_bytes;

  always_comb begin
    case (enc)
      ENC_B4D1: element_bytes = 4'd4;
      ENC_B4D2: element_bytes = 4'd4;
      ENC_B2D1: element_bytes = 4'd2;
      default: element_bytes = 4'd8;
    endcase
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] code_delta [CODES];
    logic [63:0] code_base [CODES];
    logic [63:0] addend_delta;
    logic [63:0] addend_base;

    // operands of every code for this lane's word
    for (genvar code = 0; code < CODES; code++) begin : g_code
      localparam int B = base_bytes(code);
      localparam int D = delta_bytes(code);
      localparam int EW = 8 * B;
      localparam int PER_WORD = 8 / B;
      localparam int ELEMENTS = 128 / B;
      localparam int HEADER = B + ELEMENTS / 8;

      always_comb begin
        code_delta[code] = '0;
        code_base[code] = '0;
        for (int part = 0; part < CHUNKS; part++) begin
          for (int k = 0; k < PER_WORD; k++) begin
            logic [8*D-1:0] delta;
            logic [EW-1:0]  extended;
            logic           selected;
            delta = image[8*HEADER + 8*D*((part*LANES + lane) * PER_WORD + k) +: 8*D];
            extended = {{(EW-8*D){delta[8*D-1]}}, delta};
            selected = image[8*B + (part*LANES + lane) * PER_WORD + k];
            if (chunk == 4'(part)) begin
              code_delta[code][EW*k +: EW] = extended;
              if (selected)
                code_base[code][EW*k +: EW] = image[EW-1:0];
            end
          end
        end
      end
    end

    always_comb begin
      addend_delta = '0;
      addend_base = '0;
      case (enc)
        ENC_ZERO: addend_delta = '0;
        ENC_REP8: addend_delta = image[63:0];
        ENC_B8D1: begin
          addend_delta = code_delta[0];
          addend_base = code_base[0];
        end
        ENC_B8D2: begin
          addend_delta = code_delta[1];
          addend_base = code_base[1];
        end
        ENC_B8D4: begin
          addend_delta = code_delta[2];
          addend_base = code_base[2];
        end
        ENC_B4D1: begin
          addend_delta = code_delta[3];
          addend_base = code_base[3];
        end
        ENC_B4D2: begin
          addend_delta = code_delta[4];
          addend_base = code_base[4];
        end
        ENC_B2D1: begin
          addend_delta = code_delta[5];
          addend_base = code_base[5];
        end
        default: begin
          for (int part = 0; part < CHUNKS; part++) begin
            if (chunk == 4'(part))
              addend_delta = image[64*(part*LANES + lane) +: 64];
          end
        end
      endcase
    end

    // One adder for the lane. A spacer bit between 16-bit parts passes the
    // carry (1 + 0) or stops it (0 + 0) at element boundaries, so the carry
    // chain stays a single adder.
    logic        pass16;
    logic        pass32;
    logic [66:0] spaced_delta;
    logic [66:0] spaced_base;
    // verilator lint_off UNUSEDSIGNAL
    logic [66:0] spaced_sum;
    // verilator lint_on UNUSEDSIGNAL

    assign pass16 = element_bytes != 4'd2;
    assign pass32 = element_bytes == 4'd8;
    assign spaced_delta = {addend_delta[63:48], pass16, addend_delta[47:32], pass32, addend_delta[31:16], pass16, addend_delta[15:0]};
    assign spaced_base = {addend_base[63:48], 1'b0, addend_base[47:32], 1'b0, addend_base[31:16], 1'b0, addend_base[15:0]};
    assign spaced_sum = spaced_delta + spaced_base;

    assign words[64*lane +: 64] = {spaced_sum[66:51], spaced_sum[49:34], spaced_sum[32:17], spaced_sum[15:0]};
  end

  // half assembly
  if (LANES >= 16) begin : g_wide
    assign half_words = half ? words[BEAT_W +: BEAT_W] : words[0 +: BEAT_W];

    // no hold register at this width
    // verilator lint_off UNUSEDSIGNAL
    logic unused;
    assign unused = hold_load;
    // verilator lint_on UNUSEDSIGNAL
  end else if (LANES == 8) begin : g_half
    assign half_words = words;

    // no hold register at this width
    // verilator lint_off UNUSEDSIGNAL
    logic unused;
    assign unused = hold_load ^ half;
    // verilator lint_on UNUSEDSIGNAL
  end else begin : g_narrow
    localparam int HELD = BEAT_W - 64 * LANES;

    logic [HELD-1:0] hold_q;
    logic            hold_clk;

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (hold_load),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    // the earlier chunks of a half shift down as each one arrives
    if (HELD > 64 * LANES) begin : g_shift
      always_ff @(posedge hold_clk)
        hold_q <= {words, hold_q[HELD-1:64*LANES]};
    end else begin : g_single
      always_ff @(posedge hold_clk)
        hold_q <= words;
    end

    assign half_words = {words, hold_q};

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
