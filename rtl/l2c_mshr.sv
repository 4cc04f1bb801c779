// Miss status holding registers
module l2c_mshr
  import l2c_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // allocation and release, from the tag pipeline
  input  logic                          alloc,
  input  logic [39:7]                   alloc_line,
  input  logic [1:0]                    alloc_way,
  output logic [2:0]                    alloc_index,
  output logic                          any_free,
  input  logic                          release_entry,
  input  logic [2:0]                    release_index,

  // table contents, for line locks and pinned ways
  output logic [MSHRS-1:0]              busy,
  output logic [39:7]                   line [MSHRS],
  output logic [1:0]                    way [MSHRS]
);

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int m = 0; m < MSHRS; m++) begin
        if (alloc && alloc_index == 3'(m))
          busy[m] <= 1'b1;
        else if (release_entry && release_index == 3'(m))
          busy[m] <= 1'b0;
      end
    end
  end

  for (genvar m = 0; m < MSHRS; m++) begin : g_entry
    logic        entry_clk;
    logic [39:7] line_q;
    logic [1:0]  way_q;

    // A free entry loads at every edge, so the gate runs from its busy bit
    // rather than from the miss decision. The lock compares qualify line and
    // way with busy, and a fill message reads only an entry that its fill
    // holds, so only the load at the allocating edge is ever seen.
    l2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (!busy[m]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= alloc_line;
      way_q <= alloc_way;
    end

    assign line[m] = line_q;
    assign way[m] = way_q;
  end

  // Both come straight from the busy bits, so a miss decided in the cycle
  // after a release already sees the free entry.
  always_comb begin
    any_free = ~&busy;
    alloc_index = 3'd0;
    for (int m = MSHRS - 1; m >= 0; m--) begin
      if (!busy[m])
        alloc_index = 3'(m);
    end
  end

endmodule
