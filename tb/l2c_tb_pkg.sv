// Random stimulus, line images of each encoding and a reference encoder for the slice bench
package l2c_tb_pkg;
  import l2c_pkg::*;

  typedef logic [LINE_W-1:0] line_t;
  typedef logic [BEAT_W-1:0] beat_t;

  // Functions are copied into every caller when the bench is compiled, and
  // the test processes would then take minutes to build. Functions that touch
  // only their arguments or their object are marked no_inline_task to avoid it.

  // splitmix64, so every run repeats from its seed whatever the simulator
  function automatic logic [63:0] mix64(input logic [63:0] value);
    /*verilator no_inline_task*/
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // line and beat access
  function automatic beat_t half_of(input line_t line, input logic half);
    /*verilator no_inline_task*/
    return half ? line[LINE_W-1:BEAT_W] : line[BEAT_W-1:0];
  endfunction

  function automatic line_t merge_beat(input line_t line, input logic half,
                                       input logic [MASK_W-1:0] mask, input beat_t data);
    /*verilator no_inline_task*/
    line_t merged;
    merged = line;
    for (int b = 0; b < MASK_W; b++)
      if (mask[b])
        merged[512*half + 8*b +: 8] = data[8*b +: 8];
    return merged;
  endfunction

  function automatic logic [3:0] sectors_of(input logic half, input logic [MASK_W-1:0] mask);
    /*verilator no_inline_task*/
    logic [3:0] sectors;
    sectors = '0;
    sectors[2*half] = |mask[31:0];
    sectors[2*half+1] = |mask[63:32];
    return sectors;
  endfunction

  // reference encoder
  function automatic logic [63:0] element(input line_t line, input int size, input int index);
    /*verilator no_inline_task*/
    logic [63:0] value;
    value = '0;
    for (int k = 0; k < size; k++)
      value[8*k +: 8] = line[8*(size*index+k) +: 8];
    return value;
  endfunction

  function automatic logic [63:0] size_mask(input int size);
    /*verilator no_inline_task*/
    return (size >= 8) ? '1 : ((64'd1 << (8*size)) - 64'd1);
  endfunction

  // true when value, taken modulo 2^(8*base_bytes), is the sign extension of its low delta_bytes
  function automatic bit fits_immediate(input logic [63:0] value, input int base_bytes, input int delta_bytes);
    /*verilator no_inline_task*/
    logic [63:0] low_mask;
    logic [63:0] extended;
    low_mask = size_mask(delta_bytes);
    extended = value & low_mask;
    if (value[8*delta_bytes-1])
      extended = extended | ~low_mask;
    return ((extended ^ value) & size_mask(base_bytes)) == '0;
  endfunction

  function automatic bit fits(input line_t line, input int base_bytes, input int delta_bytes);
    /*verilator no_inline_task*/
    logic [63:0] base;
    logic [63:0] value;
    bit have_base;
    base = '0;
    have_base = 0;
    for (int e = 0; e < 128 / base_bytes; e++) begin
      value = element(line, base_bytes, e);
      if (!fits_immediate(value, base_bytes, delta_bytes)) begin
        if (!have_base) begin
          base = value;
          have_base = 1;
        end
        if (!fits_immediate(value - base, base_bytes, delta_bytes))
          return 0;
      end
    end
    return 1;
  endfunction

  function automatic logic [3:0] best_encoding(input line_t line, input bit raw);
    /*verilator no_inline_task*/
    bit repeated;
    if (raw)
      return ENC_RAW;
    if (line == '0)
      return ENC_ZERO;
    repeated = 1;
    for (int e = 1; e < 16; e++)
      if (line[64*e +: 64] != line[63:0])
        repeated = 0;
    if (repeated)
      return ENC_REP8;
    if (fits(line, 8, 1))
      return ENC_B8D1;
    if (fits(line, 8, 2))
      return ENC_B8D2;
    if (fits(line, 4, 1))
      return ENC_B4D1;
    if (fits(line, 8, 4))
      return ENC_B8D4;
    if (fits(line, 4, 2))
      return ENC_B4D2;
    if (fits(line, 2, 1))
      return ENC_B2D1;
    return ENC_RAW;
  endfunction

  class random_source;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed;
    endfunction

    function logic [63:0] next();
      /*verilator no_inline_task*/
      state = state + 64'h9e3779b97f4a7c15;
      return mix64(state);
    endfunction

    function int below(input int limit);
      /*verilator no_inline_task*/
      logic [63:0] value;
      value = next();
      return int'(value[62:32] % limit);
    endfunction

    function int range(input int low, input int high);
      /*verilator no_inline_task*/
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      /*verilator no_inline_task*/
      return below(100) < percent;
    endfunction

    function beat_t beat();
      /*verilator no_inline_task*/
      beat_t value;
      for (int word = 0; word < BEAT_W / 64; word++)
        value[64*word +: 64] = next();
      return value;
    endfunction

    function logic [63:0] small_value(input int delta_bytes);
      /*verilator no_inline_task*/
      logic [63:0] value;
      value = next() & size_mask(delta_bytes);
      if (value[8*delta_bytes-1])
        value = value | ~size_mask(delta_bytes);
      return value;
    endfunction

    function line_t candidate_line(input logic [3:0] encoding);
      /*verilator no_inline_task*/
      line_t line;
      logic [63:0] base;
      int base_bytes;
      int delta_bytes;
      logic [63:0] value;
      line = '0;
      base_bytes = 8;
      delta_bytes = 8;
      case (encoding)
        ENC_ZERO: return '0;
        ENC_REP8: begin
          base = next() | 64'h1;
          for (int e = 0; e < 16; e++)
            line[64*e +: 64] = base;
          return line;
        end
        ENC_B8D1: delta_bytes = 1;
        ENC_B8D2: delta_bytes = 2;
        ENC_B8D4: delta_bytes = 4;
        ENC_B4D1: begin
          base_bytes = 4;
          delta_bytes = 1;
        end
        ENC_B4D2: begin
          base_bytes = 4;
          delta_bytes = 2;
        end
        ENC_B2D1: begin
          base_bytes = 2;
          delta_bytes = 1;
        end
        default: begin
          for (int e = 0; e < 16; e++)
            line[64*e +: 64] = next();
          return line;
        end
      endcase

      // a quarter of the elements are immediates, the rest deltas from one base
      base = next();
      for (int e = 0; e < 128 / base_bytes; e++) begin
        if (chance(25))
          value = small_value(delta_bytes);
        else
          value = base + small_value(delta_bytes);
        for (int k = 0; k < base_bytes; k++)
          line[8*(base_bytes*e+k) +: 8] = value[8*k +: 8];
      end
      return line;
    endfunction

    // A line of a base-delta code whose immediates all have one sign and
    // never fit the base. Element k of a chunk is an immediate in chunk
    // k mod CHUNKS, so every element of every lane meets one.
    function line_t signed_line(input logic [3:0] encoding, input bit negative);
      /*verilator no_inline_task*/
      line_t line;
      int base_bytes;
      int delta_bytes;
      int per_chunk;
      int chunks;
      logic [63:0] base;
      logic [63:0] value;
      logic [63:0] span;
      case (encoding)
        ENC_B8D1: {base_bytes, delta_bytes} = {32'd8, 32'd1};
        ENC_B8D2: {base_bytes, delta_bytes} = {32'd8, 32'd2};
        ENC_B8D4: {base_bytes, delta_bytes} = {32'd8, 32'd4};
        ENC_B4D1: {base_bytes, delta_bytes} = {32'd4, 32'd1};
        ENC_B4D2: {base_bytes, delta_bytes} = {32'd4, 32'd2};
        default: {base_bytes, delta_bytes} = {32'd2, 32'd1};
      endcase
      per_chunk = 8 * LANES / base_bytes;
      chunks = 16 / LANES;
      span = 64'd1 << (8 * delta_bytes - 1);
      for (int attempt = 0; attempt < 200; attempt++) begin
        // the base sits between a quarter and a half of the element range
        base = next() & size_mask(base_bytes);
        base[8*base_bytes-1] = 1'b0;
        base[8*base_bytes-2] = 1'b1;
        for (int e = 0; e < 128 / base_bytes; e++) begin
          if ((e % per_chunk) % chunks == e / per_chunk)
            value = negative ? -(64'd1 + next() % span) : next() % span;
          else
            value = base + small_value(delta_bytes);
          for (int k = 0; k < base_bytes; k++)
            line[8*(base_bytes*e+k) +: 8] = value[8*k +: 8];
        end
        if (best_encoding(line, 0) == encoding)
          return line;
      end
      $display("BENCH FAIL: no line of encoding %0d with signed immediates after 200 draws", encoding);
      $finish;
      return line;
    endfunction

    // Candidates are drawn until the reference encoder agrees, so a test that
    // asks for an encoding really stores that one when compression is on.
    function line_t make_line(input logic [3:0] encoding);
      /*verilator no_inline_task*/
      line_t line;
      for (int attempt = 0; attempt < 200; attempt++) begin
        line = candidate_line(encoding);
        if (best_encoding(line, 0) == encoding)
          return line;
      end
      $display("BENCH FAIL: no line of encoding %0d after 200 draws", encoding);
      $finish;
      return line;
    endfunction

    // request fields; address bits 5 to 0 of data operations are junk on purpose
    function logic [39:0] data_addr(input int tag, input int set, input int line, input int half);
      /*verilator no_inline_task*/
      logic [39:0] addr;
      addr[39:16] = 24'(tag);
      addr[15:9] = 7'(set);
      addr[8:7] = 2'(line);
      addr[6] = 1'(half);
      addr[5:0] = 6'(below(64));
      return addr;
    endfunction

    function logic [39:0] config_addr(input int offset);
      /*verilator no_inline_task*/
      logic [39:0] addr;
      addr = 40'(next()) & 40'hff_ffff_f000;
      addr[11:3] = 9'(offset >> 3);
      addr[2:0] = 3'(below(8));
      return addr;
    endfunction

    function logic [MASK_W-1:0] write_mask();
      /*verilator no_inline_task*/
      logic [MASK_W-1:0] mask;
      int first;
      int length;
      case (below(20))
        0, 1, 2, 3, 4, 5, 6: mask = '1;
        7: mask = '0;
        8, 9, 10, 11: mask = next();
        12, 13, 14: mask = chance(50) ? 64'h0000_0000_ffff_ffff : 64'hffff_ffff_0000_0000;
        15, 16: begin
          mask = '0;
          repeat (range(1, 4))
            mask[below(64)] = 1'b1;
        end
        default: begin
          first = below(64);
          length = range(1, 64 - first);
          mask = '0;
          for (int b = first; b < first + length; b++)
            mask[b] = 1'b1;
        end
      endcase
      return mask;
    endfunction

    function logic [3:0] encoding();
      /*verilator no_inline_task*/
      case (below(9))
        0: return ENC_ZERO;
        1: return ENC_REP8;
        2: return ENC_B8D1;
        3: return ENC_B8D2;
        4: return ENC_B8D4;
        5: return ENC_B4D1;
        6: return ENC_B4D2;
        7: return ENC_B2D1;
        default: return ENC_RAW;
      endcase
    endfunction

    // random data, zeros, a compressible line, or the line with one byte changed
    function beat_t write_data(input logic half, input line_t image);
      /*verilator no_inline_task*/
      beat_t data;
      int b;
      case (below(4))
        0: data = beat();
        1: data = '0;
        2: data = half_of(make_line(encoding()), half);
        default: begin
          data = half_of(image, half);
          b = below(64);
          data[8*b +: 8] = data[8*b +: 8] + 8'(range(1, 9));
        end
      endcase
      return data;
    endfunction

    // memory contents before any writeback, a mix of encodings fixed by the line address
    function line_t memory_pattern(input logic [39:7] line_address);
      /*verilator no_inline_task*/
      logic [3:0] chosen;
      state = mix64({31'h5a17, line_address});
      case (below(16))
        0, 1: chosen = ENC_ZERO;
        2: chosen = ENC_REP8;
        3, 4: chosen = ENC_B8D1;
        5: chosen = ENC_B8D2;
        6: chosen = ENC_B4D1;
        7: chosen = ENC_B8D4;
        8: chosen = ENC_B4D2;
        9: chosen = ENC_B2D1;
        default: chosen = ENC_RAW;
      endcase
      return make_line(chosen);
    endfunction
  endclass

  // requests waiting to be offered to the slice
  typedef struct {
    logic [2:0]        op;
    logic [39:0]       addr;
    logic [MASK_W-1:0] mask;
    beat_t             data;
    logic [ID_W-1:0]   id;
    beat_t             expected;
    longint            accepted;
    longint            answered;
    longint            seq;
    int                kind;
  } request_t;

  class request_fifo;
    request_t items [$];
    random_source source;

    function new(input random_source stimulus);
      source = stimulus;
    endfunction

    function void push(input logic [2:0] op, input logic [39:0] addr, input logic [MASK_W-1:0] mask,
                       input beat_t data, input int kind);
      /*verilator no_inline_task*/
      request_t r;
      r.op = op;
      r.addr = addr;
      r.mask = mask;
      r.data = data;
      r.id = '0;
      r.expected = '0;
      r.accepted = 0;
      r.answered = 0;
      r.seq = 0;
      r.kind = kind;
      items.push_back(r);
    endfunction

    // fields that an operation ignores carry random values
    function void read(input logic [39:0] addr, input int kind = 0);
      /*verilator no_inline_task*/
      push(OP_READ, addr, source.next(), source.beat(), kind);
    endfunction

    function void write(input logic [39:0] addr, input logic [MASK_W-1:0] mask, input beat_t data);
      /*verilator no_inline_task*/
      push(OP_WRITE, addr, mask, data, 0);
    endfunction

    function void config_read(input int offset);
      /*verilator no_inline_task*/
      push(OP_CFG_READ, source.config_addr(offset), source.next(), source.beat(), 0);
    endfunction

    function void config_write(input int offset, input logic [63:0] value);
      /*verilator no_inline_task*/
      beat_t data;
      data = source.beat();
      data[63:0] = value;
      push(OP_CFG_WRITE, source.config_addr(offset), source.next(), data, 0);
    endfunction

    function void reserved();
      /*verilator no_inline_task*/
      push(3'(source.range(4, 7)), source.next(), source.next(), source.beat(), 0);
    endfunction
  endclass

endpackage
