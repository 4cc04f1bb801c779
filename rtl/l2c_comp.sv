// Base-delta-immediate compressor of a bank. The controller streams a line
// through it in chunks of LANES words, and one pass tests every code on every
// word: each lane checks the immediates of codes 3 to 8, subtracts each code's
// base and keeps the deltas and selection bits of all of them. Once the last
// chunk has passed and the image register is free, the pack chooses the code
// from the line's flags and loads its image from those captures, while the
// next line's first chunk is captured.
module l2c_comp
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  chunk_valid,
  input  logic                  chunk_first,
  input  logic                  chunk_last,
  input  logic [SLOT_W-1:0]     chunk_slot,
  input  logic [64*LANES-1:0]   chunk_data,
  output logic                  hold,

  output logic                  done,
  output logic [SLOT_W-1:0]     done_slot,
  output logic [3:0]            done_enc,
  output logic [3:0]            done_message_enc,
  output logic                  image_valid,
  output logic [SLOT_W-1:0]     image_slot,
  output logic [8*74-1:0]       image,
  input  logic                  image_release
);

  localparam int CHUNKS = 16 / LANES;
  localparam int CODES = 6;
  localparam int IMAGE_W = 8 * 74;

  // base and delta bytes of codes 3 to 8, indexed from 0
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

  // Low bytes of a difference, with Brent-Kung carries. Narrower deltas come
  // in zero-extended, and synthesis trims the bits above them.
  function automatic logic [31:0] difference(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [31:0] half_sum;
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    half_sum = minuend ^ ~subtrahend;
    carry_generate = minuend & ~subtrahend;
    carry_propagate = half_sum;

    // carry in of the two's complement
    carry_generate[0] = carry_generate[0] | carry_propagate[0];

    // up the tree
    for (int span = 1; span < 32; span = 2 * span) begin
      for (int position = 2 * span - 1; position < 32; position = position + 2 * span) begin
        carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - span]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position - span];
      end
    end

    // down the tree
    for (int span = 8; span > 0; span = span / 2) begin
      for (int position = 3 * span - 1; position < 32; position = position + 2 * span)
        carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - span]);
    end

    difference = half_sum ^ {carry_generate[30:0], 1'b1};
  endfunction

  // stage control
  logic c0_valid;
  logic c1_valid;
  logic pending;
  logic pack_image;
  logic take_chunk;
  logic advance1;
  logic advance2;
  logic line_end;
  logic pack;

  assign take_chunk = chunk_valid && !hold;
  assign advance1 = c0_valid && !hold;
  assign advance2 = c1_valid && !hold;
  assign pack = pending && !image_valid;

  // The hold comes from registers, since it drives the clock gates. It
  // predicts that the image register is still full in the next cycle, so a
  // release in a held cycle lets the pipeline move one cycle later. The
  // bank's reset is a register as well, and the compressor takes no chunk
  // while it is set.
  logic hold_q;

  assign hold = hold_q || rst;

  logic c0_valid_next;
  logic c1_valid_next;
  logic pending_next;
  logic image_valid_next;

  assign c0_valid_next = hold ? c0_valid : chunk_valid;
  assign c1_valid_next = hold ? c1_valid : c0_valid;
  assign pending_next = line_end || (pending && !pack);
  assign image_valid_next = (image_valid && !image_release) || pack_image;

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      pending <= 1'b0;
      image_valid <= 1'b0;
      hold_q <= 1'b0;
      done <= 1'b0;
    end else begin
      c0_valid <= c0_valid_next;
      c1_valid <= c1_valid_next;
      pending <= pending_next;
      image_valid <= image_valid_next;
      hold_q <= pending_next && image_valid_next && c1_valid_next;
      done <= pack;
    end
  end

  // chunk register behind the line buffer read port
  logic                c0_clk;
  logic                c0_first;
  logic                c0_last;
  logic [SLOT_W-1:0]   c0_slot;
  logic [1:0]          c0_part;
  logic [64*LANES-1:0] c0_data;
  logic [1:0]          next_part;

  always_ff @(posedge clk) begin
    if (take_chunk)
      next_part <= chunk_first ? 2'd1 : next_part + 2'd1;
  end

  l2c_clock_gate u_c0_gate (
    .clk       (clk),
    .enable    (take_chunk),
    .scan_en   (scan_en),
    .gated_clk (c0_clk)
  );

  always_ff @(posedge c0_clk) begin
    c0_first <= chunk_first;
    c0_last <= chunk_last;
    c0_slot <= chunk_slot;
    c0_part <= chunk_first ? 2'd0 : next_part;
    c0_data <= chunk_data;
  end

  // immediate stage register
  logic                c1_clk;
  logic                c1_first;
  logic                c1_last;
  logic [SLOT_W-1:0]   c1_slot;
  logic [1:0]          c1_part;
  logic [64*LANES-1:0] c1_data;
  logic                c1_zero;

  l2c_clock_gate u_c1_gate (
    .clk       (clk),
    .enable    (advance1),
    .scan_en   (scan_en),
    .gated_clk (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_first <= c0_first;
    c1_last <= c0_last;
    c1_slot <= c0_slot;
    c1_part <= c0_part;
    c1_data <= c0_data;
    c1_zero <= ~|c0_data;
  end

  assign line_end = advance2 && c1_last;

  // gated clocks of the base/fit stage: its line state, and the captures of each chunk
  logic state_clk;
  logic part_clk [CHUNKS];

  l2c_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (advance2),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  for (genvar part = 0; part < CHUNKS; part++) begin : g_part
    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance2 && c1_part == 2'(part)),
      .scan_en   (scan_en),
      .gated_clk (part_clk[part])
    );
  end

  // codes 3 to 8
  logic               line_fits [CODES];
  logic               code_fits [CODES];
  logic [IMAGE_W-1:0] code_image [CODES];

  for (genvar code = 0; code < CODES; code++) begin : g_code
    localparam int B = base_bytes(code);
    localparam int D = delta_bytes(code);
    localparam int EW = 8 * B;
    localparam int DW = 8 * D;
    localparam int ELEMENTS = 8 * LANES / B;
    localparam int LEVELS = $clog2(ELEMENTS);
    localparam int HEADER = B + 16 / B;

    // immediate check and the first element outside it
    logic [ELEMENTS-1:0] immediate;
    logic [ELEMENTS-1:0] outside_before;
    logic [EW-1:0]       candidate;
    logic                found;

    always_comb begin
      for (int element = 0; element < ELEMENTS; element++) begin
        logic [EW-DW:0] upper;
        upper = c0_data[EW*element + DW-1 +: EW-DW+1];
        immediate[element] = &upper || ~|upper;
      end
    end

    // The earlier misses are a prefix OR in log depth, so the candidate is
    // an AND-OR of one-hot terms rather than a chain of priority muxes.
    always_comb begin
      outside_before = ~immediate << 1;
      for (int level = 0; level < LEVELS; level++)
        outside_before = outside_before | (outside_before << (1 << level));
      candidate = '0;
      for (int element = 0; element < ELEMENTS; element++) begin
        if (!immediate[element] && !outside_before[element])
          candidate = candidate | c0_data[EW*element +: EW];
      end
      found = !(&immediate);
    end

    // The base of the chunk is chosen here, so the subtractors start from a
    // register. A base found in an earlier chunk of the line serves this one,
    // and that chunk is either in the next stage now or already past it.
    logic [ELEMENTS-1:0] c1_immediate;
    logic [EW-1:0]       c1_base;
    logic                c1_base_found;
    logic [EW-1:0]       base_q;
    logic                base_found_q;
    logic                found_before;
    logic [EW-1:0]       base_before;

    assign found_before = !c0_first && (c1_valid ? c1_base_found : base_found_q);
    assign base_before = c1_valid ? c1_base : base_q;

    always_ff @(posedge c1_clk) begin
      c1_immediate <= immediate;
      c1_base <= found_before ? base_before : candidate;
      c1_base_found <= found_before || found;
    end

    // The subtractor of each element forms only the low D bytes with carries.
    // The bits above them must all equal the delta's sign, and that is checked
    // without carries: with a clear sign each propagate bit must equal the
    // transmit bit below it, and with a set sign it must differ from the
    // generate bit below it.
    logic [ELEMENTS-1:0]    element_fits;
    logic [ELEMENTS*DW-1:0] deltas;

    for (genvar element = 0; element < ELEMENTS; element++) begin : g_element
      logic [EW-1:0]    value;
      logic [EW-DW-1:0] propagate;
      logic [EW-DW-1:0] generate_below;
      logic [EW-DW-1:0] transmit_below;
      logic [DW-1:0]    low;
      logic             upper_zero;
      logic             upper_ones;

      assign value = c1_data[EW*element +: EW];
      assign propagate = value[EW-1:DW] ^ ~c1_base[EW-1:DW];
      assign generate_below = value[EW-2:DW-1] & ~c1_base[EW-2:DW-1];
      assign transmit_below = value[EW-2:DW-1] | ~c1_base[EW-2:DW-1];
      assign low = DW'(difference(32'(value[DW-1:0]), 32'(c1_base[DW-1:0])));
      assign upper_zero = &(propagate ~^ transmit_below);
      assign upper_ones = &(propagate ^ generate_below);
      assign element_fits[element] = c1_immediate[element] || (low[DW-1] ? upper_ones : upper_zero);
      assign deltas[DW*element +: DW] = c1_immediate[element] ? value[DW-1:0] : low;
    end

    logic fit_q;

    assign line_fits[code] = (c1_first || fit_q) && &element_fits;

    always_ff @(posedge state_clk) begin
      base_q <= c1_base;
      base_found_q <= c1_base_found;
      fit_q <= line_fits[code];
    end

    assign code_fits[code] = fit_q;

    // captures of every chunk
    logic [ELEMENTS*DW-1:0] delta_q [CHUNKS];
    logic [ELEMENTS-1:0]    select_q [CHUNKS];

    for (genvar part = 0; part < CHUNKS; part++) begin : g_capture
      logic [ELEMENTS*DW-1:0] part_deltas;
      logic [ELEMENTS-1:0]    part_select;

      always_ff @(posedge part_clk[part]) begin
        part_deltas <= deltas;
        part_select <= ~c1_immediate;
      end

      assign delta_q[part] = part_deltas;
      assign select_q[part] = part_select;
    end

    // image: base, selection mask, deltas
    logic [IMAGE_W-1:0] image_bits;

    always_comb begin
      image_bits = '0;
      image_bits[EW-1:0] = base_q;
      for (int part = 0; part < CHUNKS; part++) begin
        image_bits[EW + ELEMENTS*part +: ELEMENTS] = select_q[part];
        image_bits[8*HEADER + ELEMENTS*DW*part +: ELEMENTS*DW] = delta_q[part];
      end
    end

    assign code_image[code] = image_bits;
  end

  // zero and repeated-word checks
  logic [63:0]       repeat_word;
  logic [63:0]       repeat_reference;
  logic              chunk_repeat;
  logic              zero_q;
  logic              repeat_q;
  logic              zero_line;
  logic              repeat_line;
  logic [SLOT_W-1:0] line_slot;

  assign repeat_reference = c1_first ? c1_data[63:0] : repeat_word;

  always_comb begin
    chunk_repeat = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (c1_data[64*lane +: 64] != repeat_reference)
        chunk_repeat = 1'b0;
    end
  end

  assign zero_line = (c1_first || zero_q) && c1_zero;
  assign repeat_line = (c1_first || repeat_q) && chunk_repeat;

  always_ff @(posedge state_clk) begin
    repeat_word <= repeat_reference;
    zero_q <= zero_line;
    repeat_q <= repeat_line;
    line_slot <= c1_slot;
  end

  // The code is chosen in the pack cycle from the line's registered flags.
  // They hold until then because the hold stops the last stage while a line
  // waits for the image register. A first chunk of the next line that moves in
  // the pack cycle loads them only at the edge that ends it.
  logic [3:0] choice;
  logic [6:0] choice_hot;

  // order of preference 1, 2, 3, 4, 6, 5, 7, 8, 0
  always_comb begin
    if (zero_q)
      choice = ENC_ZERO;
    else if (repeat_q)
      choice = ENC_REP8;
    else if (code_fits[0])
      choice = ENC_B8D1;
    else if (code_fits[1])
      choice = ENC_B8D2;
    else if (code_fits[3])
      choice = ENC_B4D1;
    else if (code_fits[2])
      choice = ENC_B8D4;
    else if (code_fits[4])
      choice = ENC_B4D2;
    else if (code_fits[5])
      choice = ENC_B2D1;
    else
      choice = ENC_RAW;
  end

  // image sources: bit 0 is code 2, bits 1 to 6 codes 3 to 8
  always_comb begin
    for (int source = 0; source < 7; source++)
      choice_hot[source] = choice == 4'(source + 2);
  end

  assign pack_image = pack && |choice_hot;

  // pack
  logic [IMAGE_W-1:0] image_source [7];
  logic [IMAGE_W-1:0] image_next;
  logic               image_clk;

  assign image_source[0] = {{(IMAGE_W-64){1'b0}}, repeat_word};

  for (genvar code = 0; code < CODES; code++) begin : g_source
    assign image_source[code + 1] = code_image[code];
  end

  always_comb begin
    image_next = '0;
    for (int source = 0; source < 7; source++) begin
      if (choice_hot[source])
        image_next = image_next | image_source[source];
    end
  end

  l2c_clock_gate u_image_gate (
    .clk       (clk),
    .enable    (pack_image),
    .scan_en   (scan_en),
    .gated_clk (image_clk)
  );

  always_ff @(posedge image_clk) begin
    image <= image_next;
    image_slot <= line_slot;
  end

  always_ff @(posedge clk) begin
    if (pack) begin
      done_enc <= choice;
      done_slot <= line_slot;
    end
  end

  // The message takes its code from a second copy of the choice, so that
  // the choice above drives only the image select and its own register. The
  // copy is built as an AND-OR of first-fit terms, and its flops are a kept
  // module that placement can put by the message queue.
  logic [7:0] first_fit;
  logic [3:0] message_choice;

  always_comb begin
    first_fit[0] = zero_q;
    first_fit[1] = !zero_q && repeat_q;
    first_fit[2] = !zero_q && !repeat_q && code_fits[0];
    first_fit[3] = !zero_q && !repeat_q && !code_fits[0] && code_fits[1];
    first_fit[4] = !zero_q && !repeat_q && !code_fits[0] && !code_fits[1] && code_fits[3];
    first_fit[5] = !zero_q && !repeat_q && !code_fits[0] && !code_fits[1] && !code_fits[3] && code_fits[2];
    first_fit[6] = !zero_q && !repeat_q && !code_fits[0] && !code_fits[1] && !code_fits[3] && !code_fits[2]
                && code_fits[4];
    first_fit[7] = !zero_q && !repeat_q && !code_fits[0] && !code_fits[1] && !code_fits[3] && !code_fits[2]
                && !code_fits[4] && code_fits[5];
    message_choice = ({4{first_fit[0]}} & ENC_ZERO)
                   | ({4{first_fit[1]}} & ENC_REP8)
                   | ({4{first_fit[2]}} & ENC_B8D1)
                   | ({4{first_fit[3]}} & ENC_B8D2)
                   | ({4{first_fit[4]}} & ENC_B4D1)
                   | ({4{first_fit[5]}} & ENC_B8D4)
                   | ({4{first_fit[6]}} & ENC_B4D2)
                   | ({4{first_fit[7]}} & ENC_B2D1);
  end

  l2c_select_copy #(.WIDTH(4)) u_message_enc (
    .clk (clk),
    .d   (pack ? message_choice : done_message_enc),
    .q   (done_message_enc)
  );

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && done && done_message_enc != done_enc)
      $error("l2c_comp: message code %0d differs from the image code %0d", done_message_enc, done_enc);
  end
`endif

endmodule
