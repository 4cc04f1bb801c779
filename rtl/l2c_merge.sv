// Six line buffers of a bank and the byte masks of the four write slots.
// Write beats land in the low half of their slot, and fill beats and the old
// line under a write share a second path, on which a fill beat goes first and
// the merge waits in its register. Each byte of a write slot has its own clock
// gate, which keeps the masked bytes when a fill or the old line is merged
// under them.
module l2c_merge
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // write beats
  input  logic                  wdata_valid,
  input  logic [SLOT_W-1:0]     wdata_slot,
  input  logic                  wdata_half,
  input  logic [BEAT_W-1:0]     wdata_data,
  input  logic [MASK_W-1:0]     wdata_mask,

  // fill beats
  input  logic                  fill_valid,
  input  logic [SLOT_W-1:0]     fill_slot,
  input  logic                  fill_half,
  input  logic [BEAT_W-1:0]     fill_data,
  input  logic                  fill_raw,
  input  logic                  fill_merge,

  output logic                  fill_done,
  output logic [SLOT_W-1:0]     fill_done_slot,
  output logic                  fill_done_raw,

  // old line merged under a write
  input  logic                  merge_valid,
  input  logic [SLOT_W-1:0]     merge_slot,
  input  logic [3:0]            merge_chunk,
  input  logic [64*LANES-1:0]   merge_words,
  output logic                  merge_grant,
  output logic                  merge_busy,

  // compressor read
  input  logic [SLOT_W-1:0]     read_slot,
  input  logic [3:0]            read_chunk,
  output logic [64*LANES-1:0]   read_data
);

  localparam int CHUNKS = 16 / LANES;
  localparam int CHUNK_BYTES = 8 * LANES;

  // input registers
  logic                  wdata_q_valid;
  logic [SLOT_W-1:0]     wdata_q_slot;
  logic                  wdata_q_half;
  logic [BEAT_W-1:0]     wdata_q_data;
  logic [MASK_W-1:0]     wdata_q_mask;
  logic                  fill_q_valid;
  logic [SLOT_W-1:0]     fill_q_slot;
  logic                  fill_q_half;
  logic [BEAT_W-1:0]     fill_q_data;
  logic                  fill_q_raw;
  logic                  fill_q_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdata_q_valid <= 1'b0;
      fill_q_valid <= 1'b0;
    end else begin
      wdata_q_valid <= wdata_valid;
      fill_q_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    wdata_q_slot <= wdata_slot;
    wdata_q_half <= wdata_half;
    fill_q_slot <= fill_slot;
    fill_q_half <= fill_half;
    fill_q_raw <= fill_raw;
    fill_q_merge <= fill_merge;
  end

  logic wdata_clk;
  logic fill_clk;

  l2c_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (wdata_valid),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  l2c_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q_data <= wdata_data;
    wdata_q_mask <= wdata_mask;
  end

  always_ff @(posedge fill_clk)
    fill_q_data <= fill_data;

  assign fill_done = fill_q_valid && fill_q_half;
  assign fill_done_slot = fill_q_slot;
  assign fill_done_raw = fill_q_raw;

  // fills and merges into the write slots
  logic merge_write;
  logic fill_to_write_slot;

  assign fill_to_write_slot = fill_q_valid && fill_q_slot < SLOT_W'(WRITE_SLOTS);

  // The old line's chunks come straight from the decompressor's adders, so
  // they are registered here before they fan out to the slot bytes.
  logic                  merge_q_valid;
  logic [SLOT_W-1:0]     merge_q_slot;
  logic [3:0]            merge_q_chunk;
  logic [64*LANES-1:0]   merge_q_words;
  logic                  merge_clk;

  assign merge_write = merge_q_valid && !fill_to_write_slot;
  assign merge_grant = !merge_q_valid || merge_write;
  assign merge_busy = merge_q_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_q_valid <= 1'b0;
    else if (merge_grant)
      merge_q_valid <= merge_valid;
  end

  l2c_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_valid && merge_grant),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_q_slot <= merge_slot;
    merge_q_chunk <= merge_chunk;
    merge_q_words <= merge_words;
  end

  // A write beat always lands in the low physical half of its slot, and the
  // swap bit records which half of the line that is. Only the low half then
  // needs a second data source and a mask, and fills, merges and reads
  // translate their half through the swap bit.
  logic [WRITE_SLOTS-1:0] swap;
  logic [MASK_W-1:0]      slot_mask [WRITE_SLOTS];

  for (genvar slot = 0; slot < WRITE_SLOTS; slot++) begin : g_mask
    logic              mask_clk;
    logic [MASK_W-1:0] mask_q;
    logic              swap_q;

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (wdata_q_valid && wdata_q_slot == SLOT_W'(slot)),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask_q <= wdata_q_mask;
      swap_q <= wdata_q_half;
    end

    assign slot_mask[slot] = mask_q;
    assign swap[slot] = swap_q;
  end

  // data of fills and merges, by physical byte
  logic [LINE_W-1:0] line_bus;
  logic              merge_swap;

  assign merge_swap = swap[merge_q_slot[1:0]];

  for (genvar byte_index = 0; byte_index < 2 * MASK_W; byte_index++) begin : g_line_bus
    localparam int SWAPPED = byte_index ^ MASK_W;

    always_comb begin
      if (fill_to_write_slot)
        line_bus[8*byte_index +: 8] = fill_q_data[8*(byte_index % MASK_W) +: 8];
      else if (merge_swap)
        line_bus[8*byte_index +: 8] = merge_q_words[8*(SWAPPED % CHUNK_BYTES) +: 8];
      else
        line_bus[8*byte_index +: 8] = merge_q_words[8*(byte_index % CHUNK_BYTES) +: 8];
    end
  end

  // write slots
  logic [LINE_W-1:0] slot_data [SLOTS];

  for (genvar slot = 0; slot < WRITE_SLOTS; slot++) begin : g_write_slot
    logic wdata_hit;
    logic fill_hit;
    logic merge_hit;

    assign wdata_hit = wdata_q_valid && wdata_q_slot == SLOT_W'(slot);
    assign fill_hit = fill_q_valid && fill_q_slot == SLOT_W'(slot);
    assign merge_hit = merge_write && merge_q_slot == SLOT_W'(slot);

    for (genvar byte_index = 0; byte_index < 2 * MASK_W; byte_index++) begin : g_byte
      localparam int SWAPPED = byte_index ^ MASK_W;

      logic       keep;
      logic       logical_half;
      logic [3:0] logical_chunk;
      logic       byte_enable;
      logic       byte_clk;
      logic [7:0] byte_data;
      logic [7:0] byte_q;

      if (byte_index < MASK_W) begin : g_low
        assign keep = slot_mask[slot][byte_index];
        assign byte_data = wdata_hit ? wdata_q_data[8*byte_index +: 8] : line_bus[8*byte_index +: 8];
      end else begin : g_high
        assign keep = 1'b0;
        assign byte_data = line_bus[8*byte_index +: 8];
      end

      assign logical_half = swap[slot] ^ 1'(byte_index / MASK_W);
      assign logical_chunk = swap[slot] ? 4'(SWAPPED / CHUNK_BYTES) : 4'(byte_index / CHUNK_BYTES);

      always_comb begin
        byte_enable = 1'b0;
        if (fill_hit && fill_q_half == logical_half)
          byte_enable = !(fill_q_merge && keep);
        if (merge_hit && merge_q_chunk == logical_chunk)
          byte_enable = !keep;
        if (wdata_hit && byte_index < MASK_W)
          byte_enable = 1'b1;
      end

      l2c_clock_gate u_gate (
        .clk       (clk),
        .enable    (byte_enable),
        .scan_en   (scan_en),
        .gated_clk (byte_clk)
      );

      always_ff @(posedge byte_clk)
        byte_q <= byte_data;

      assign slot_data[slot][8*byte_index +: 8] = byte_q;
    end
  end

  // fill buffers take whole halves, so one gate serves each half
  for (genvar slot = WRITE_SLOTS; slot < SLOTS; slot++) begin : g_fill_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic              half_clk;
      logic [BEAT_W-1:0] half_q;

      l2c_clock_gate u_gate (
        .clk       (clk),
        .enable    (fill_q_valid && fill_q_slot == SLOT_W'(slot) && fill_q_half == 1'(half)),
        .scan_en   (scan_en),
        .gated_clk (half_clk)
      );

      always_ff @(posedge half_clk)
        half_q <= fill_q_data;

      assign slot_data[slot][BEAT_W*half +: BEAT_W] = half_q;
    end
  end

  // compressor read port, with the swap of a write slot folded into its
  // chunk select
  logic [CHUNKS-1:0] part_select [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_select
    for (genvar part = 0; part < CHUNKS; part++) begin : g_part
      if (slot < WRITE_SLOTS && CHUNKS > 1) begin : g_swapped
        assign part_select[slot][part] = read_slot == SLOT_W'(slot) && (read_chunk ^ (swap[slot] ? 4'(CHUNKS / 2) : 4'd0)) == 4'(part);
      end else begin : g_plain
        assign part_select[slot][part] = read_slot == SLOT_W'(slot) && read_chunk == 4'(part);
      end
    end
  end

  if (CHUNKS > 1) begin : g_chunked
    always_comb begin
      read_data = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int part = 0; part < CHUNKS; part++) begin
          if (part_select[slot][part])
            read_data = slot_data[slot][64*LANES*part +: 64*LANES];
        end
      end
    end
  end else begin : g_whole
    logic [LINE_W-1:0] physical;
    logic              swap_read;

    assign swap_read = read_slot < SLOT_W'(WRITE_SLOTS) && swap[read_slot[1:0]];

    always_comb begin
      physical = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (part_select[slot][0])
          physical = slot_data[slot];
      end
    end

    assign read_data = swap_read ? {physical[BEAT_W-1:0], physical[LINE_W-1:BEAT_W]} : physical;
  end

endmodule
