// Segment allocator: run search, window search and window victims in the circular free map
//
// A run of free segments is searched first fit from segment 0, at E2 of the
// fill size or write grow message itself. When there is none, the grant
// sequencer in the tag pipeline collects the segments of locked lines and we
// search for a window that covers none of them, first fit from the pointer of
// a line in the pseudo-LRU way. The victims are then the valid unlocked lines
// that overlap the chosen window, found by pointer arithmetic rather than masks.
module l2c_seg_alloc
  import l2c_pkg::*;
(
  // run search
  input  logic [2:0]          run_need,
  input  logic [SEGS-1:0]     used,
  output logic                run_found,
  output logic [4:0]          run_ptr,

  // window search
  input  logic [2:0]          need,
  input  logic [SEGS-1:0]     locked_segs,
  input  logic [4:0]          hint_ptr,
  output logic                window_found,
  output logic [4:0]          window_ptr,

  // lines under the chosen window
  input  logic [4:0]          chosen_ptr,
  input  logic [15:0]         line_valid,
  input  logic [15:0]         line_locked,
  input  logic [15:0][4:0]    line_ptr,
  input  logic [15:0][2:0]    line_size,
  output logic [15:0]         victims
);

  // candidates at every start
  logic [SEGS-1:0] run_start;
  logic [SEGS-1:0] window_start;

  always_comb begin
    for (int p = 0; p < SEGS; p++) begin
      run_start[p] = 1'b1;
      window_start[p] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (run_need > 3'(j))
          run_start[p] = run_start[p] & ~used[(p + j) % SEGS];
        if (need > 3'(j))
          window_start[p] = window_start[p] & ~locked_segs[(p + j) % SEGS];
      end
    end
  end

  // first fit
  logic [SEGS-1:0] window_rotated;
  logic [4:0]      window_first;

  always_comb begin
    run_found = run_start != '0;
    run_ptr = 5'd0;
    for (int p = SEGS - 1; p >= 0; p--) begin
      if (run_start[p])
        run_ptr = 5'(p);
    end
    window_rotated = SEGS'({window_start, window_start} >> hint_ptr);
    window_found = window_start != '0;
    window_first = 5'd0;
    for (int p = SEGS - 1; p >= 0; p--) begin
      if (window_rotated[p])
        window_first = 5'(p);
    end
    window_ptr = window_first + hint_ptr;
  end

  // A line at p of n segments overlaps the window at q of m segments when
  // either start lies inside the other run, counted modulo 32.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [4:0] line_ahead;
      logic [4:0] window_ahead;
      line_ahead = line_ptr[i] - chosen_ptr;
      window_ahead = chosen_ptr - line_ptr[i];
      victims[i] = line_valid[i] && !line_locked[i] && line_size[i] != 3'd0 && need != 3'd0
                && (line_ahead < 5'(need) || window_ahead < 5'(line_size[i]));
    end
  end

endmodule
