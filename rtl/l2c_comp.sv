// Base-delta-immediate compressor of a bank. A pass streams one line buffer
// through LANES words per cycle and tests one code: the chunk register, then
// the immediate check, which also finds the first element that needs the base,
// then the base check in one subtractor per lane, and the fit register that
// the code sequencing reads. We test codes one pass at a time in an order that
// uses the nesting of the codes, so any line needs at most four passes. An
// encode pass keeps the deltas of one code, and the image is packed from them.
module l2c_comp
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic                  encode,
  input  logic                  raw,
  input  logic [3:0]            encode_enc,

  output logic [3:0]            chunk,
  input  logic [64*LANES-1:0]   chunk_data,

  output logic                  done,
  output logic [3:0]            chosen_enc,
  output logic [LINE_W-1:0]     image
);

  localparam int CHUNKS = 16 / LANES;
  localparam int CODES = 6;

  // Kogge-Stone adder. A plain + came out of synthesis as a long carry chain,
  // so the carries are written out as a parallel prefix.
  function automatic logic [66:0] prefix_add(input logic [66:0] a, input logic [66:0] b, input logic carry_in);
    logic [66:0] half_sum;
    logic [66:0] carry_generate;
    logic [66:0] carry_propagate;
    half_sum = a ^ b;
    carry_generate = (a & b) | {66'd0, half_sum[0] & carry_in};
    carry_propagate = half_sum;
    for (int distance = 1; distance < 67; distance = distance * 2) begin
      carry_generate = carry_generate | (carry_propagate & (carry_generate << distance));
      carry_propagate = carry_propagate & (carry_propagate << distance);
    end
    prefix_add = half_sum ^ {carry_generate[65:0], carry_in};
  endfunction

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

  // code under test, as 3 to 8 or 0 for a raw capture
  logic [3:0] code_q;
  logic       encode_q;
  logic [3:0] fallback_q;
  logic       feeding;
  logic [3:0] feed_count;
  logic       launch;
  logic [3:0] launch_code;

  // code under test, decoded one-hot for the wide selects
  logic [3:0]       select_code;
  logic [CODES+1:0] select_next;
  logic             element4;
  logic             element2;

  assign select_code = launch ? launch_code : code_q;

  always_comb begin
    for (int code = 0; code < CODES; code++)
      select_next[code] = select_code == 4'(code + 3);
    select_next[CODES] = select_code == ENC_B4D1 || select_code == ENC_B4D2;
    select_next[CODES+1] = select_code == ENC_B2D1;
  end

  // The candidate and base selects and each lane get copies of their own,
  // to keep the fanout off the subtractor path.
  l2c_select_copy #(.WIDTH(2)) u_select (
    .clk (clk),
    .d   (select_next[CODES+1:CODES]),
    .q   ({element2, element4})
  );

  logic [CODES-1:0] lane_code_hot [LANES];
  logic             lane_element4 [LANES];
  logic             lane_element2 [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    l2c_select_copy #(.WIDTH(CODES+2)) u_select (
      .clk (clk),
      .d   (select_next),
      .q   ({lane_element2[lane], lane_element4[lane], lane_code_hot[lane]})
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feeding <= 1'b0;
      feed_count <= '0;
    end else if (launch) begin
      feeding <= 1'b1;
      feed_count <= '0;
    end else if (feeding) begin
      feeding <= feed_count != 4'(CHUNKS - 1);
      feed_count <= feed_count + 4'd1;
    end
  end

  assign chunk = feed_count;

  // chunk register behind the line buffer read port
  logic                  c0_valid;
  logic                  c0_first;
  logic                  c0_last;
  logic [3:0]            c0_index;
  logic [64*LANES-1:0]   c0_data;

  always_ff @(posedge clk) begin
    if (rst)
      c0_valid <= 1'b0;
    else
      c0_valid <= feeding;
  end

  always_ff @(posedge clk) begin
    if (feeding) begin
      c0_first <= feed_count == 4'd0;
      c0_last <= feed_count == 4'(CHUNKS - 1);
      c0_index <= feed_count;
      c0_data <= chunk_data;
    end
  end

  // zero and repeated-word checks
  logic [63:0] repeat_word;
  logic [63:0] repeat_ref;
  logic        chunk_zero;
  logic        chunk_repeat;

  assign repeat_ref = c0_first ? c0_data[63:0] : repeat_word;

  always_ff @(posedge clk) begin
    if (c0_valid && c0_first)
      repeat_word <= c0_data[63:0];
  end

  always_comb begin
    chunk_zero = 1'b1;
    chunk_repeat = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (c0_data[64*lane +: 64] != 64'd0)
        chunk_zero = 1'b0;
      if (c0_data[64*lane +: 64] != repeat_ref)
        chunk_repeat = 1'b0;
    end
  end

  // immediate check of each element, up to four per lane
  logic [LANES-1:0][3:0] lane_imm;
  logic       lane_miss [LANES];
  logic [1:0] lane_first [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_imm
    logic [3:0] code_imm [CODES];

    for (genvar code = 0; code < CODES; code++) begin : g_code
      localparam int B = base_bytes(code);
      localparam int D = delta_bytes(code);
      localparam int EW = 8 * B;

      always_comb begin
        code_imm[code] = 4'b1111;
        for (int k = 0; k < 8 / B; k++) begin
          logic [EW-8*D:0] upper;
          upper = c0_data[64*lane + EW*k + 8*D-1 +: EW-8*D+1];
          code_imm[code][k] = &upper || ~|upper;
        end
      end
    end

    always_comb begin
      lane_imm[lane] = 4'b1111;
      for (int code = 0; code < CODES; code++) begin
        if (lane_code_hot[lane][code])
          lane_imm[lane] = code_imm[code];
      end
      lane_first[lane] = 2'd3;
      for (int k = 3; k >= 0; k--) begin
        if (!lane_imm[lane][k])
          lane_first[lane] = 2'(k);
      end
    end

    assign lane_miss[lane] = lane_imm[lane] != 4'b1111;
  end

  // first element outside the immediate, found by lane and then within it
  logic [63:0] candidate_word;
  logic [1:0]  candidate_index;
  logic        candidate_found;
  logic [63:0] candidate;

  always_comb begin
    logic seen;
    seen = 1'b0;
    candidate_word = '0;
    candidate_index = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_miss[lane] && !seen) begin
        candidate_word = c0_data[64*lane +: 64];
        candidate_index = lane_first[lane];
      end
      seen = seen || lane_miss[lane];
    end
    candidate_found = seen;
    if (element4)
      candidate = {32'd0, candidate_index[0] ? candidate_word[63:32] : candidate_word[31:0]};
    else if (element2)
      candidate = {48'd0, candidate_word[16*candidate_index +: 16]};
    else
      candidate = candidate_word;
  end

  // immediate stage register
  logic                  c1_valid;
  logic                  c1_last;
  logic [3:0]            c1_index;
  logic [64*LANES-1:0]   c1_data;
  logic                  c1_zero;
  logic                  c1_repeat;
  logic [LANES-1:0][3:0] c1_imm;
  logic [63:0]           c1_candidate;
  logic                  c1_found;

  always_ff @(posedge clk) begin
    if (rst)
      c1_valid <= 1'b0;
    else
      c1_valid <= c0_valid;
  end

  always_ff @(posedge clk) begin
    if (c0_valid) begin
      c1_last <= c0_last;
      c1_index <= c0_index;
      c1_data <= c0_data;
      c1_zero <= chunk_zero;
      c1_repeat <= chunk_repeat;
      c1_imm <= lane_imm;
      c1_candidate <= candidate;
      c1_found <= candidate_found;
    end
  end

  // base check; a base found in this chunk serves the elements after it
  logic [63:0] base_q;
  logic        base_found_q;
  logic [63:0] base_now;
  logic [63:0] base_wide;

  assign base_now = (base_found_q || !c1_found) ? base_q : c1_candidate;

  always_comb begin
    if (element4)
      base_wide = {2{base_now[31:0]}};
    else if (element2)
      base_wide = {4{base_now[15:0]}};
    else
      base_wide = base_now;
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      base_q <= '0;
      base_found_q <= 1'b0;
    end else if (c1_valid && !base_found_q && c1_found) begin
      base_q <= c1_candidate;
      base_found_q <= 1'b1;
    end
  end

  logic [LANES-1:0] lane_fit;
  logic [63:0]      capture [LANES];
  logic [3:0]       capture_select [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_base
    logic [63:0] element_word;
    logic [63:0] diff;
    logic [3:0]  code_fit [CODES];
    logic [31:0] code_delta [CODES];
    logic        cut16;
    logic        cut32;

    assign element_word = c1_data[64*lane +: 64];

    // One subtractor for the lane, as element + ~base + 1. A spacer bit
    // between 16-bit parts passes the carry (1 + 0) or forces the +1 of a new
    // element (1 + 1) at element boundaries.
    logic [66:0] spaced_element;
    logic [66:0] spaced_base;
    // verilator lint_off UNUSEDSIGNAL
    logic [66:0] spaced_diff;
    // verilator lint_on UNUSEDSIGNAL

    assign cut16 = lane_element2[lane];
    assign cut32 = lane_element4[lane] || lane_element2[lane];
    assign spaced_element = {element_word[63:48], 1'b1, element_word[47:32], 1'b1, element_word[31:16], 1'b1, element_word[15:0]};
    assign spaced_base = {~base_wide[63:48], cut16, ~base_wide[47:32], cut32, ~base_wide[31:16], cut16, ~base_wide[15:0]};
    assign spaced_diff = prefix_add(spaced_element, spaced_base, 1'b1);
    assign diff = {spaced_diff[66:51], spaced_diff[49:34], spaced_diff[32:17], spaced_diff[15:0]};

    // an element that fits the immediate keeps its own low bytes
    logic [63:0] delta_source;

    for (genvar unit = 0; unit < 4; unit++) begin : g_unit
      logic unit_imm;

      always_comb begin
        if (lane_element2[lane])
          unit_imm = c1_imm[lane][unit];
        else if (lane_element4[lane])
          unit_imm = c1_imm[lane][unit / 2];
        else
          unit_imm = c1_imm[lane][0];
      end

      assign delta_source[16*unit +: 16] = unit_imm ? element_word[16*unit +: 16] : diff[16*unit +: 16];
    end

    for (genvar code = 0; code < CODES; code++) begin : g_code
      localparam int B = base_bytes(code);
      localparam int D = delta_bytes(code);
      localparam int EW = 8 * B;

      always_comb begin
        code_fit[code] = 4'b1111;
        code_delta[code] = '0;
        for (int k = 0; k < 8 / B; k++) begin
          logic [EW-8*D:0] upper;
          upper = diff[EW*k + 8*D-1 +: EW-8*D+1];
          code_fit[code][k] = &upper || ~|upper;
          code_delta[code][8*D*k +: 8*D] = delta_source[EW*k +: 8*D];
        end
      end
    end

    always_comb begin
      lane_fit[lane] = 1'b1;
      capture[lane] = element_word;
      capture_select[lane] = ~c1_imm[lane];
      for (int code = 0; code < CODES; code++) begin
        if (lane_code_hot[lane][code]) begin
          lane_fit[lane] = &(code_fit[code] | c1_imm[lane]);
          capture[lane] = {32'd0, code_delta[code]};
        end
      end
    end
  end

  // fit register and accumulation
  logic c2_valid;
  logic c2_last;
  logic c2_fit;
  logic c2_zero;
  logic c2_repeat;
  logic fit_acc;
  logic zero_acc;
  logic repeat_acc;
  logic fit_final;
  logic zero_final;
  logic repeat_final;
  logic pass_end;
  logic first_pass;

  always_ff @(posedge clk) begin
    if (rst)
      c2_valid <= 1'b0;
    else
      c2_valid <= c1_valid;
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_last <= c1_last;
      c2_fit <= &lane_fit;
      c2_zero <= c1_zero;
      c2_repeat <= c1_repeat;
    end
  end

  assign fit_final = fit_acc && c2_fit;
  assign zero_final = zero_acc && c2_zero;
  assign repeat_final = repeat_acc && c2_repeat;
  assign pass_end = c2_valid && c2_last;

  always_ff @(posedge clk) begin
    if (launch) begin
      fit_acc <= 1'b1;
      zero_acc <= 1'b1;
      repeat_acc <= 1'b1;
    end else if (c2_valid) begin
      fit_acc <= fit_final;
      zero_acc <= zero_final;
      repeat_acc <= repeat_final;
    end
  end

  // We try code 3 first and then 5. If 5 fits we try 4 and then 6, and if
  // not we try 7 and then 6 or 8. A code with wider deltas fits whenever a
  // narrower one with the same base size does, so this keeps the preference
  // 3, 4, 6, 5, 7, 8.
  logic       finish;
  logic [3:0] finish_enc;

  always_comb begin
    launch = 1'b0;
    launch_code = code_q;
    finish = 1'b0;
    finish_enc = code_q;
    if (start) begin
      if (encode) begin
        launch = 1'b1;
        launch_code = encode_enc;
        if (encode_enc > ENC_B2D1 || encode_enc == ENC_ZERO)
          launch_code = ENC_RAW;
      end else if (raw) begin
        finish = 1'b1;
        finish_enc = ENC_RAW;
      end else begin
        launch = 1'b1;
        launch_code = ENC_B8D1;
      end
    end else if (pass_end && encode_q) begin
      finish = 1'b1;
    end else if (pass_end && first_pass && zero_final) begin
      finish = 1'b1;
      finish_enc = ENC_ZERO;
    end else if (pass_end && first_pass && repeat_final) begin
      finish = 1'b1;
      finish_enc = ENC_REP8;
    end else if (pass_end) begin
      case (code_q)
        ENC_B8D1: begin
          finish = fit_final;
          launch = !fit_final;
          launch_code = ENC_B8D4;
        end
        ENC_B8D4: begin
          launch = 1'b1;
          launch_code = fit_final ? ENC_B8D2 : ENC_B4D2;
        end
        ENC_B8D2: begin
          finish = fit_final;
          launch = !fit_final;
          launch_code = ENC_B4D1;
        end
        ENC_B4D1: begin
          finish = 1'b1;
          finish_enc = fit_final ? ENC_B4D1 : fallback_q;
        end
        ENC_B4D2: begin
          launch = 1'b1;
          launch_code = fit_final ? ENC_B4D1 : ENC_B2D1;
        end
        default: begin
          finish = 1'b1;
          finish_enc = fit_final ? ENC_B2D1 : ENC_RAW;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (launch)
      code_q <= launch_code;
  end

  always_ff @(posedge clk) begin
    if (start)
      encode_q <= encode;
  end

  always_ff @(posedge clk) begin
    if (start)
      first_pass <= 1'b1;
    else if (pass_end)
      first_pass <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pass_end && code_q == ENC_B8D4 && fit_final)
      fallback_q <= ENC_B8D4;
    else if (pass_end && code_q == ENC_B4D2 && fit_final)
      fallback_q <= ENC_B4D2;
  end

  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= finish;
  end

  always_ff @(posedge clk) begin
    if (finish)
      chosen_enc <= finish_enc;
  end

  // The image select gets registers of its own, loaded as the encode pass
  // ends, so the 1,024-bit image mux does not load the selects of the lanes.
  logic [CODES-1:0] image_code;
  logic             image_repeat;
  logic             image_raw;

  always_ff @(posedge clk) begin
    if (pass_end && encode_q) begin
      for (int code = 0; code < CODES; code++)
        image_code[code] <= code_q == 4'(code + 3);
      image_repeat <= code_q == ENC_REP8;
      image_raw <= code_q == ENC_RAW;
    end
  end

  // deltas of the encoded code, one word of the line per lane
  logic [63:0] packed_word [16];
  logic [3:0]  packed_select [16];

  for (genvar part = 0; part < CHUNKS; part++) begin : g_capture
    logic        part_clk;
    logic [63:0] word_q [LANES];
    logic [3:0]  select_q [LANES];

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (c1_valid && encode_q && c1_index == 4'(part)),
      .scan_en   (scan_en),
      .gated_clk (part_clk)
    );

    always_ff @(posedge part_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        word_q[lane] <= capture[lane];
        select_q[lane] <= capture_select[lane];
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign packed_word[part*LANES + lane] = word_q[lane];
      assign packed_select[part*LANES + lane] = select_q[lane];
    end
  end

  // image of the encoded code
  logic [LINE_W-1:0] code_image [CODES];

  for (genvar code = 0; code < CODES; code++) begin : g_pack
    localparam int B = base_bytes(code);
    localparam int D = delta_bytes(code);
    localparam int PER_WORD = 8 / B;
    localparam int ELEMENTS = 128 / B;
    localparam int HEADER = B + ELEMENTS / 8;
    localparam int W = PER_WORD * D;

    always_comb begin
      code_image[code] = '0;
      code_image[code][8*B-1:0] = base_q[8*B-1:0];
      for (int e = 0; e < ELEMENTS; e++)
        code_image[code][8*B + e] = packed_select[e / PER_WORD][e % PER_WORD];
      for (int word = 0; word < 16; word++)
        code_image[code][8*HEADER + 8*W*word +: 8*W] = packed_word[word][8*W-1:0];
    end
  end

  always_comb begin
    image = '0;
    if (image_repeat)
      image[63:0] = packed_word[0];
    for (int code = 0; code < CODES; code++) begin
      if (image_code[code])
        image = image | code_image[code];
    end
    if (image_raw) begin
      for (int word = 0; word < 16; word++)
        image[64*word +: 64] = packed_word[word];
    end
  end

endmodule
