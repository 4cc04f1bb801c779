// Configuration registers: compression enable and the uncompressible windows
module l2c_cfg
  import l2c_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // register access, by req_addr[11:3]
  input  logic         write,
  input  logic [8:0]   write_offset,
  // unimplemented bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]   read_offset,
  output logic [63:0]  read_data,

  // storage choice for a line
  input  logic [39:7]  line,
  output logic         raw
);

  localparam int WINDOWS = 16;

  logic                      compress;
  logic [WINDOWS-1:0]        window_enable;
  logic [39:7]               window_base [WINDOWS];
  logic [39:7]               window_mask [WINDOWS];

  // writes
  logic             write_ctrl;
  logic             write_window;
  logic [3:0]       write_index;

  always_comb begin
    write_ctrl = write && write_offset == 9'h000;
    write_window = write && write_offset[8:5] == 4'b0001;
    write_index = write_offset[4:1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compress <= 1'b1;
      window_enable <= '0;
    end else if (write_ctrl) begin
      compress <= write_data[0];
      window_enable <= write_data[31:16];
    end
  end

  // reset loads zeros through the gated clocks
  logic [39:7] window_data;

  assign window_data = reset ? '0 : write_data[39:7];

  for (genvar i = 0; i < WINDOWS; i++) begin : g_window
    logic        base_clk;
    logic        mask_clk;
    logic [39:7] base_q;
    logic [39:7] mask_q;

    l2c_clock_gate u_base_gate (
      .clk       (clk),
      .enable    (reset || (write_window && write_index == 4'(i) && !write_offset[0])),
      .scan_en   (scan_en),
      .gated_clk (base_clk)
    );

    l2c_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (reset || (write_window && write_index == 4'(i) && write_offset[0])),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge base_clk) begin
      base_q <= window_data;
    end

    always_ff @(posedge mask_clk) begin
      mask_q <= window_data;
    end

    assign window_base[i] = base_q;
    assign window_mask[i] = mask_q;
  end

  // Reads. The window registers are selected by a decoded offset and an
  // AND-OR, which maps to a third of the cells of a mux tree.
  logic [WINDOWS-1:0] read_base;
  logic [WINDOWS-1:0] read_mask;
  logic [39:7]        window_read;

  always_comb begin
    window_read = '0;
    for (int i = 0; i < WINDOWS; i++) begin
      read_base[i] = read_offset == {4'b0001, 4'(i), 1'b0};
      read_mask[i] = read_offset == {4'b0001, 4'(i), 1'b1};
      window_read = window_read | ({33{read_base[i]}} & window_base[i]) | ({33{read_mask[i]}} & window_mask[i]);
    end
    read_data = '0;
    read_data[39:7] = window_read;
    if (read_offset == 9'h000) begin
      read_data[0] = compress;
      read_data[31:16] = window_enable;
    end
  end

  // window match
  logic [WINDOWS-1:0] hit;

  always_comb begin
    for (int i = 0; i < WINDOWS; i++)
      hit[i] = window_enable[i] && ((line ^ window_base[i]) & window_mask[i]) == '0;
    raw = !compress || hit != '0;
  end

endmodule
