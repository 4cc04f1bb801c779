// Seven line buffers of a bank. Slots 0 to 5 take write beats into their low
// half beside a byte mask, and slot 6 takes fill beats only. Fill beats,
// compressed images coming back and the old line under a write share a second
// path into every slot, on which a fill beat goes first, then an image, and
// the merge waits in its register. Each byte of a write slot's low half has
// its own clock gate, which keeps the masked bytes when a fill or the old line
// is merged under them.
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
  output logic                  merge_last,
  output logic [SLOT_W-1:0]     merge_last_slot,
  output logic                  merge_written,
  output logic [3:0]            merge_written_chunk,
  output logic                  fill_written,
  output logic                  fill_written_half,

  // compressed image written back whole
  input  logic                  image_write,
  input  logic [SLOT_W-1:0]     image_slot,
  input  logic [8*74-1:0]       image,
  output logic                  image_grant,

  // compressor read, selected a cycle ahead
  input  logic [SLOT_W-1:0]     read_slot_next,
  input  logic [3:0]            read_chunk_next,
  output logic [64*LANES-1:0]   read_data,

  // whole-line read for array writes, in physical order, selected a cycle ahead
  input  logic [SLOTS-1:0]      store_select_next,
  output logic [LINE_W-1:0]     store_data,
  output logic [SLOTS-1:0]      swap
);

  localparam int CHUNKS = 16 / LANES;
  localparam int CHUNK_BYTES = 8 * LANES;
  localparam int GROUP_BYTES = CHUNK_BYTES < MASK_W ? CHUNK_BYTES : MASK_W;

  // input registers
  logic [READ_SLOT-1:0] wdata_q_hit;
  logic                  wdata_q_half;
  logic [BEAT_W-1:0]     wdata_q_data;
  logic [MASK_W-1:0]     wdata_q_mask;
  logic                  fill_q_valid;
  logic [SLOT_W-1:0]     fill_q_slot;
  logic [SLOTS-1:0]      fill_q_hit;
  logic                  fill_q_half;
  logic [BEAT_W-1:0]     fill_q_data;
  logic                  fill_q_raw;
  logic                  fill_q_merge;

  // The slot is decoded ahead of its register, since each hit enables the
  // clock gates of a whole line buffer and has no time left for a decoder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdata_q_hit <= '0;
      fill_q_valid <= 1'b0;
      fill_q_hit <= '0;
    end else begin
      fill_q_valid <= fill_valid;
      for (int slot = 0; slot < READ_SLOT; slot++)
        wdata_q_hit[slot] <= wdata_valid && wdata_slot == SLOT_W'(slot);
      for (int slot = 0; slot < SLOTS; slot++)
        fill_q_hit[slot] <= fill_valid && fill_slot == SLOT_W'(slot);
    end
  end

  always_ff @(posedge clk) begin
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
  assign fill_written = fill_q_valid;
  assign fill_written_half = fill_q_half;

  // fills, images and merges share one path
  logic merge_write;

  assign image_grant = image_write && !fill_q_valid;

  // The merge register. Its words are the decompressor's hold register,
  // which takes a merge chunk at the edge at which merge_q_slot does and is
  // never loaded while merge_grant is low.
  logic                  merge_q_valid;
  logic [SLOT_W-1:0]     merge_q_slot;
  logic [3:0]            merge_q_chunk;
  logic                  merge_clk;

  assign merge_write = merge_q_valid && !fill_q_valid && !image_write;
  assign merge_grant = !merge_q_valid || merge_write;
  assign merge_last = merge_write && merge_q_chunk == 4'(CHUNKS - 1);
  assign merge_last_slot = merge_q_slot;
  assign merge_written = merge_write;
  assign merge_written_chunk = merge_q_chunk;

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
  end

  // A write beat always lands in the low physical half of its slot, and the
  // swap bit records which half of the line that is. Only the low half then
  // needs a second data source and a mask, and fills, merges and compressor
  // reads translate their half through the swap bit. The store read returns
  // the slot in physical order, and the array write folds the swap into its
  // rotation amount. An image comes back in line order and clears the swap bit,
  // and so does a fill beat that starts a read miss in a write slot, which
  // lands in line order whatever the swap bit held before.
  logic [MASK_W-1:0] slot_mask [READ_SLOT];
  logic [READ_SLOT-1:0] swap_next;

  for (genvar slot = 0; slot < READ_SLOT; slot++) begin : g_mask
    logic              wdata_hit;
    logic              image_hit;
    logic              fill_start;
    logic              mask_clk;
    logic [MASK_W-1:0] mask_q;
    logic              swap_q;

    assign wdata_hit = wdata_q_hit[slot];
    assign image_hit = image_grant && image_slot == SLOT_W'(slot);
    assign fill_start = fill_q_hit[slot] && !fill_q_merge;

    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (wdata_hit),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk)
      mask_q <= wdata_q_mask;

    assign swap_next[slot] = wdata_hit ? wdata_q_half : image_hit || fill_start ? 1'b0 : swap_q;

    always_ff @(posedge clk)
      swap_q <= swap_next[slot];

    assign slot_mask[slot] = mask_q;
    assign swap[slot] = swap_q;
  end

  // the read slot's line stays in line order
  assign swap[SLOTS-1:READ_SLOT] = '0;

  // data of fills, images and merges, by physical byte
  logic [LINE_W-1:0] line_bus;
  logic              merge_swap;

  assign merge_swap = swap[merge_q_slot];

  for (genvar byte_index = 0; byte_index < 2 * MASK_W; byte_index++) begin : g_line_bus
    localparam int SWAPPED = byte_index ^ MASK_W;

    always_comb begin
      if (fill_q_valid)
        line_bus[8*byte_index +: 8] = fill_q_data[8*(byte_index % MASK_W) +: 8];
      else if (image_write)
        line_bus[8*byte_index +: 8] = byte_index < 74 ? image[8*(byte_index % 74) +: 8] : 8'd0;
      else if (merge_swap)
        line_bus[8*byte_index +: 8] = merge_words[8*(SWAPPED % CHUNK_BYTES) +: 8];
      else
        line_bus[8*byte_index +: 8] = merge_words[8*(byte_index % CHUNK_BYTES) +: 8];
    end
  end

  // write slots
  logic [LINE_W-1:0] slot_data [SLOTS];

  for (genvar slot = 0; slot < READ_SLOT; slot++) begin : g_write_slot
    logic wdata_hit;
    logic fill_hit;
    logic fill_swap;
    logic image_hit;
    logic merge_hit;

    assign wdata_hit = wdata_q_hit[slot];
    assign fill_hit = fill_q_hit[slot];
    assign fill_swap = swap[slot] && fill_q_merge;
    assign image_hit = image_grant && image_slot == SLOT_W'(slot);
    assign merge_hit = merge_write && merge_q_slot == SLOT_W'(slot);

    // low half, one gate a byte
    for (genvar byte_index = 0; byte_index < MASK_W; byte_index++) begin : g_byte
      localparam int SWAPPED = byte_index ^ MASK_W;

      logic       keep;
      logic [3:0] logical_chunk;
      logic       byte_enable;
      logic       byte_clk;
      logic [7:0] byte_data;
      logic [7:0] byte_q;

      assign keep = slot_mask[slot][byte_index];
      assign byte_data = wdata_hit ? wdata_q_data[8*byte_index +: 8] : line_bus[8*byte_index +: 8];
      assign logical_chunk = swap[slot] ? 4'(SWAPPED / CHUNK_BYTES) : 4'(byte_index / CHUNK_BYTES);

      always_comb begin
        byte_enable = 1'b0;
        if (fill_hit && fill_q_half == fill_swap)
          byte_enable = !(fill_q_merge && keep);
        if (merge_hit && merge_q_chunk == logical_chunk)
          byte_enable = !keep;
        if (image_hit || wdata_hit)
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

    // The high half never holds write bytes and has no mask, so every byte
    // of one chunk there takes the same enable, and one gate serves the chunk.
    for (genvar group = 0; group < MASK_W / GROUP_BYTES; group++) begin : g_group
      localparam int FIRST = MASK_W + GROUP_BYTES * group;
      localparam int SWAPPED = FIRST ^ MASK_W;

      logic                     group_enable;
      logic                     group_clk;
      logic [8*GROUP_BYTES-1:0] group_q;
      logic [3:0]               logical_chunk;

      assign logical_chunk = swap[slot] ? 4'(SWAPPED / CHUNK_BYTES) : 4'(FIRST / CHUNK_BYTES);
      assign group_enable = (fill_hit && fill_q_half != fill_swap)
        || (merge_hit && merge_q_chunk == logical_chunk) || image_hit;

      l2c_clock_gate u_gate (
        .clk       (clk),
        .enable    (group_enable),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk)
        group_q <= line_bus[8*FIRST +: 8*GROUP_BYTES];

      assign slot_data[slot][8*FIRST +: 8*GROUP_BYTES] = group_q;
    end
  end

  // the read slot takes whole halves, so one gate serves each half
  for (genvar slot = READ_SLOT; slot < SLOTS; slot++) begin : g_fill_slot
    logic image_hit;

    assign image_hit = image_grant && image_slot == SLOT_W'(slot);

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic              half_clk;
      logic [BEAT_W-1:0] half_q;

      l2c_clock_gate u_gate (
        .clk       (clk),
        .enable    ((fill_q_hit[slot] && fill_q_half == 1'(half)) || image_hit),
        .scan_en   (scan_en),
        .gated_clk (half_clk)
      );

      always_ff @(posedge half_clk)
        half_q <= line_bus[BEAT_W*half +: BEAT_W];

      assign slot_data[slot][BEAT_W*half +: BEAT_W] = half_q;
    end
  end

  // Compressor read port. Its select is one-hot by slot and physical chunk,
  // with a write slot's swap folded in, and every lane has its own copy of the
  // select register, so no select net drives more than one lane.
  if (CHUNKS > 1) begin : g_chunked
    logic [SLOTS*CHUNKS-1:0] read_select_next;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_select
      for (genvar part = 0; part < CHUNKS; part++) begin : g_part
        if (slot < READ_SLOT) begin : g_swapped
          assign read_select_next[CHUNKS*slot + part] = read_slot_next == SLOT_W'(slot)
            && (read_chunk_next ^ (swap_next[slot] ? 4'(CHUNKS / 2) : 4'd0)) == 4'(part);
        end else begin : g_plain
          assign read_select_next[CHUNKS*slot + part] = read_slot_next == SLOT_W'(slot) && read_chunk_next == 4'(part);
        end
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [SLOTS*CHUNKS-1:0] lane_select;

      l2c_select_copy #(.WIDTH(SLOTS * CHUNKS)) u_select (
        .clk (clk),
        .d   (read_select_next),
        .q   (lane_select)
      );

      always_comb begin
        read_data[64*lane +: 64] = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          for (int part = 0; part < CHUNKS; part++) begin
            if (lane_select[CHUNKS*slot + part])
              read_data[64*lane +: 64] = read_data[64*lane +: 64] | slot_data[slot][64*(LANES*part + lane) +: 64];
          end
        end
      end
    end
  end else begin : g_whole
    // a swapped slot gives each lane the word of the other half
    logic [SLOTS:0] read_select_next;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_select
      assign read_select_next[slot] = read_slot_next == SLOT_W'(slot) && read_chunk_next == 4'd0;
    end

    assign read_select_next[SLOTS] = read_slot_next < SLOT_W'(READ_SLOT) && swap_next[read_slot_next];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int SWAPPED = lane ^ (LANES / 2);

      logic [SLOTS:0] lane_select;

      l2c_select_copy #(.WIDTH(SLOTS + 1)) u_select (
        .clk (clk),
        .d   (read_select_next),
        .q   (lane_select)
      );

      always_comb begin
        read_data[64*lane +: 64] = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (lane_select[slot])
            read_data[64*lane +: 64] = read_data[64*lane +: 64]
              | (lane_select[SLOTS] ? slot_data[slot][64*SWAPPED +: 64] : slot_data[slot][64*lane +: 64]);
        end
      end
    end
  end

  // Store read port. Every 64-bit word has its own copy of the select
  // register, so each select net drives 64 muxes.
  for (genvar word = 0; word < LINE_W / 64; word++) begin : g_store
    logic [SLOTS-1:0] word_select;

    l2c_select_copy #(.WIDTH(SLOTS)) u_select (
      .clk (clk),
      .d   (store_select_next),
      .q   (word_select)
    );

    always_comb begin
      store_data[64*word +: 64] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (word_select[slot])
          store_data[64*word +: 64] = store_data[64*word +: 64] | slot_data[slot][64*word +: 64];
      end
    end
  end

endmodule
