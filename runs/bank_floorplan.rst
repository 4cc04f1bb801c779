l2c_bank in one logic region
============================

``bank_route_26`` takes the netlist of ``bank_route_25`` (three fill slots,
flat synthesis, 76,814 cells) into the floorplan of commit ``78ad1b0``, with
the flow of that commit at eight threads and ``OR_SEED`` = 7, and the
global-route stage of ``d4b9400``. Figures are at SS
with 5% OCV unless noted, on placement parasitics up to the clock tree and on
global routes after it. The data macros rest on their typical-only view with
a 10% derate, so every slack that involves them is an estimate.

Floorplan
---------

In run 25 the logic stood in two strips with two macro columns back to back
between them, and 2,121 signal nets of the line pipeline crossed that pair.
Global routing diverged over it (4,900 congested edges after ten rounds), as
it had at 59% in run 23. Now two columns stand against each side edge and the
logic forms one region of 137.12 um in the middle (``flow/l2c_bank/floorplan.tcl``).

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Orientation
     - Pins face
   * - 0, outer west
     - 2.16
     - MY
     - pin channel of 3.84 um
   * - 1, inner west
     - 22.72
     - MY
     - logic region
   * - 2, inner east
     - 176.56
     - R0
     - logic region
   * - 3, outer east
     - 197.12
     - R0
     - pin channel of 3.84 um

The channel is narrower than the two row halos of 2 um, so it has no rows.
The bank pins stand over the logic region on both edges. The plan was
reviewed before the run, which gave R53 (a macro clock buffer placed in the
channel) and R54 (write data pins over the north-west columns). Both were
mended before this placement: the clock buffers of the north outer macros
start at the row ends across the inner columns (x 41.58 and 173.88 um), the
write data pins lie within x 45.2 to 100.9 um and the return data pins within
115.0 to 164.3 um.

Placement
---------

The starting utilization is unchanged at 52.82% (53.06% with taps). The
global placer's routability pass reads far less congestion than in run 25:

.. list-table::
   :header-rows: 1

   * - Run
     - First pass
     - Last pass
   * - ``bank_route_25``, two strips
     - 1,569.6 on 17,894 tiles
     - 1,302.9 on 16,126 tiles
   * - ``bank_route_26``, one region
     - 532.0 on 5,781 tiles
     - 202.6 on 3,866 tiles

The half-perimeter wire length is about the same (1,022,187 um after
detailed placement, against 1,038,284 um). The RUDY map
(``runs/l2c_bank_place_26_rudy.png``) is highest in the middle of the
region, and the density map (``runs/l2c_bank_place_26.png``) shows the
placer leaving the east pocket between the upper and lower macros empty.

A first placement with the north pins still spread over the whole edge
read -137.0 ps (TNS -74.7 ns), in the decompressor from its chunk select
copies to the return register (25 levels). It was placed again when the
pin script changed, and that placement's slack was not reported.

Clock stage
-----------

.. code-block:: text

   balance_register_tree: ungated flops 279.1 ps, gated 279.8 ps, 0 delay buffers ahead of the register tree
   balance_port_registers: 0 buffers added, 0 late leaves moved, mean flop 279.8 ps, 0 port registers more than 25 ps away
   hang_macros_on_tree: u_array.g_column\[3\].u_low.u_macro/clk from clknet_3_7_0_clk, 268.4 ps against 249.8 ps

The eight macro clock buffers came within 18.6 ps of their target (244.3 to
268.4 ps). The setup repair after the tree ended at -71.0 ps on 163
endpoints, and the hold repair added 7,546 buffers (2.1% of the area) for
+10.0 ps at FF. At the end of the stage the bank reads -87.6 ps of setup
(TNS -7.17 ns), all in the decompressor (``u_decomp.ret_data``,
``skid_data``, ``g_narrow.hold_q``), with the sinks 213.3 to 303.3 ps from
the clock pin at SS. The latest sinks are the decompressor's chunk select
copies, which launch those paths. Run 25 read -65.8 ps at the same point, in
the compressor.

Global route
------------

Global routing ended without overflow, in 3 min 12 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              849217        392113           46.17%             0 /  0 /  0
   M3             1146753        679543           59.26%             0 /  0 /  0
   M4              895131        370309           41.37%             0 /  0 /  0
   M5              954322        476587           49.94%             0 /  0 /  0
   M6             1107037        297303           26.86%             0 /  0 /  0
   Total          4952460       2215855           44.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1484802 um

Before the repair on global routes the bank read -168.5 ps of setup with the
flow's wire scaling (-136.1 ps without) and -62.9 ps of hold. The setup
repair ended at -144.1 ps (TNS -48.8 ns, 2,200 endpoints), all in the
decompressor's chunk path, and the useful-skew step clocked some of the
decompressor's hold_q registers later (two or three buffers each).

The hold pass then took hold TNS from -21.4 ns to -5.3 ns in its first
1,540 iterations and went on adding about a buffer an iteration for no gain,
with one SI pin (``u_merge.g_write_slot[0].g_byte[121].byte_q[5]``) stuck at
-42.0 ps. At that rate it would have run about an hour more before its 4%
buffer bound, so the stage was stopped and run again with the pass bounded
at 1,500 iterations (``d4b9400``). The second run gave the same global
routes and the same setup repair, and its hold pass stopped at -5.16 ns
(RSZ-0064). The stage ends at:

.. code-block:: text

   worst slack max -145.7
   worst slack min -42.3
   tns max -47558.7
   tns min -4170.6

Detailed routing was started on this database, with timing far from met,
to test the pin channels' access and the routing of the one-region
floorplan; the timing has to come from the RTL (``runs/bank_timing_trials.rst``).

Detailed route
--------------

Detailed routing ran at six threads. Pin access found an access point for
every pin, with no warning for the outer columns' pins in the channels. The
first pass took 53 min (peak 36.6 GB) and left 59,932 violations on
1,308,199 um of wire, almost all on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   3428      0   1038      0    506      0     32      0      1
   Metal Spacing      162      0   1329      0   5464      0    788      0     87      0    153
   Short                0      1   5497    302   2467     69   1138     60    575     37    367
   eolKeepOut           0      0  17856      0   3314      0   2613      0    208      0     39

The run was ended in its second pass when the session closed, so neither
the routed result nor its timing was recorded, and no sign-off run was made
on it.

Run 28: the merged timing RTL to global route
---------------------------------------------

``bank_route_28`` takes the RTL of ``d6489d4`` (the compressor's code choice
from its line flags, the decompressor's operand registers and stage E7, the
registered read claim and the kept prefix adders, see
``runs/bank_timing_trials.rst``) through the same floorplan and flow at
eight threads. The landed RTL writes the adder's loop in a function, which
Icarus needs; Yosys's SAT miter proves the module the same. The netlist has
76,074 cells and starts at 52.60%.

.. list-table::
   :header-rows: 1

   * - Point
     - ``bank_route_26``
     - ``bank_route_28``
   * - placement
     - -136.7 ps (trial at four threads)
     - -33.0 ps, TNS -1.58 ns
   * - clock stage, setup
     - -87.6 ps, TNS -7.17 ns
     - -6.1 ps, TNS -0.04 ns (17 line-register inputs)
   * - clock stage, hold at FF
     - +10.0 ps, 7,546 hold buffers
     - +10.0 ps, 6,265 hold buffers
   * - global route
     - no overflow, 1,484,802 um
     - no overflow, 1,471,298 um, 1 min 46 s
   * - global-route stage end, setup
     - -145.7 ps, TNS -47.56 ns
     - -16.6 ps, TNS -0.090 ns (15 endpoints)
   * - global-route stage end, hold
     - -42.3 ps, TNS -4.17 ns
     - -3.65 ps, TNS -0.009 ns (4 scan inputs)

Before its setup repair the global routes read -113.5 ps, at a macro's
``wd_in`` behind the shared rotation, and the repair (400 iterations, 713
cells resized, 18 buffers) left -16.9 ps. What is left is scattered: two
return and writeback data bits behind the adders, the enables of three
clones of a column's clock gate, four macro write-data pins and a few
line-register inputs.

.. code-block:: text

   u_decomp.wb_data[447]$_DFF_P_/D             -16.57 (VIOLATED)
   u_decomp.ret_data[446]$_DFF_P_/D            -16.18 (VIOLATED)
   u_array.g_column[3].u_gate.u_icg_clone4/ENA -12.33 (VIOLATED)
   u_array.g_column[1].u_high.u_macro/wd_in[82] -7.95 (VIOLATED)

The hold pass again stopped on scan inputs, the worst
``u_merge.g_mask[3].mask_q[13]`` at -3.65 ps, after its 1,500 iterations;
the stage has 9,268 hold buffers (4.6% of cell area).

Detailed routing then ran at six threads. Its first pass took 29 min (peak
35.9 GB, against 53 min in run 26) and left 55,721 violations on 1,295,879
um of wire, again mostly end-of-line keep-out and shorts on M2 and spacing
on M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   3241      0    893      0    429      0     27      0      2
   Metal Spacing      194      0   1239      0   5185      0    574      0     84      0    145
   Short                0      1   5104    257   2326     66    910     46    496     30    204
   eolKeepOut           0      0  17271      0   2935      0   2136      0    118      0     15

The run was ended in its second pass at the close of work, so run 28 has no
routed database, no routed timing and no sign-off run.
