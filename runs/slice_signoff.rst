l2c_slice sign-off and flat timing
==================================

The routed slice of ``slice_route_19`` (RTL of commit ``fbd01f5``, the
routed bank views of ``bank_route_15``) was run through the whole of
``signoff run signoff/l2c_slice.toml -D bank_views=build/l2c_bank/views
--record -j 6``, both modes at SS, TT and FF. The tag macros rest on their
Liberty view and a power of 1 mW each from the limits, and the banks inside
the slice's data macros on a typical-only view with a 10% derate on their
delays but none on their setup and hold times, so every slack, power and
drop that involves them is an estimate.

First sign-off run of the slice
-------------------------------

The run took 3 h 5 min at six cores, 3 h 4 min of it in drc, and ended in
SIGNOFF FAIL with 24 checks passed and five failed::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 2311 pins over; worst cross_u_bank2_ret_data_184_/A 0.7775 ns (at most 0.32)
        fail slew/func/TT: 1948 pins over; worst span_u_wb_out_net50930_0/A 0.7286 ns (at most 0.32)
        fail slew/func/FF: 1767 pins over; worst span_u_wb_out_net50930_0/A 0.7168 ns (at most 0.32)
        (the same in shift mode)
    FAIL  slack        26 of 36 items passed
        fail setup/func/SS: -0.19778 ns (at least 0), u_init/reset$_SDFF_PN1_/QN to
             u_tag_pipe/wbq_push_late$_SDFF_PP0_/D; 518 of 23302 endpoints miss, by 12.45 ns in all
        fail output_setup/func/SS: -0.11784 ns, u_bank1/scan_out[3] to scan_out[11]; 5 of 1117 endpoints
        fail setup/func/TT: -0.1099 ns; fail setup/func/FF: -0.052012 ns (1 endpoint each)
        fail hold/func/FF: -0.004715 ns (at least 0), req_data[352] to u_req_in/wdata_data[352]$_DFF_P_/D;
             3 of 23302 endpoints miss
        fail hold/func/SS: -0.001235 ns, rsp_ready to u_rsp_merge/u_ready_copy/q[1]$_DFF_P_/D; 1 endpoint
        (hold at TT and in shift mode the same pins, -0.4 to -4.7 ps)
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.7429 % (at most 2.5), 26.2 mV at u_tag_ram5/u_macro (108.14, 562.224)
        fail drop/VSS: 4.1053 % (at most 2.5), 28.7 mV at u_tag_ram5/u_macro (108.14, 561.84)
    FAIL  clocks       7 of 10 items passed
        fail port_skew/func/SS/clk: 0.052525 ns (at most 0.04715), u_wb_out/wb_data[222]$_DFF_P_/CLK
             at 0.5135, mean 0.5661; 242 of 2374 port registers over
        fail slew/func/TT: 76.292 ps (at most 60), u_init/ready$_SDFF_PP0_/CLK; 2 of 8969 pins over
    FAIL  levels       0 of 1 items passed
        fail l2c_bank: build/signoff/l2c_bank/report.json says FAIL

Passed: lock, size, design, structure, crossings, placement, equivalence
(with ``scan_en`` held at 0), grid, bench (14 of 14), parasitics, corners,
coverage, macros, gate simulation (22 of 22), power (308.2 mW, an estimate
for the reasons above), the rtl check (113 of 33,922 compare points on
20,000 random cycles, not a full proof), mutants, lvs (metal and vias traced
to the cells' and the banks' pins; the kit has no LVS deck), exceptions,
constrained, sdc, routing, drc and goals. ``levels`` fails because the
bank's own sign-off run (``bank_route_15``) fails.

Causes
~~~~~~

Slew and setup. 2,024 of the 2,311 pins over the slew limit at SS are the
inputs of crossing repeaters in a band that a bank output drives over the
near bank row: the bank's output stage drives some 210 um of M7 and its
stub in the row channel alone. 108 more are span repeaters. The worst setup
paths run from the south band to the north band, or back, through two span
segments, with up to 326 ps in one segment. Reading the routed database and
its extraction against the global routes gave three causes:

- 47 of the 4,767 vertical wires over 100 um, among them span segments,
  ran on M3 (36 ohm/um) instead of M7 (12.5 ohm/um), in the side bands,
  the column channel and the 2.16 um strips along each bank's east and west
  edges that the bank's view leaves free below M7. One such span segment of
  212 um took 326 ps, where global routing had estimated 183 ps.
- The extraction's M7 resistance equals the platform's (12.5 ohm/um), but
  the 2,986 crossing and span nets over 150 um with 90% of their wire on M7
  carry a median of 0.193 fF/um against the estimate's 0.147 (the bundles
  run at 52 of 69 tracks under the M8 mesh). Two span segments on M7 behind
  BUFx4 took 196 and 236 ps, where global routing had estimated 130 and
  105 ps.
- The top's flops are clocked 553 to 661 ps after the port at SS. In the
  worst path the launch clock arrives at 600.8 ps and the capture clock at
  540.2 ps, with 51.1 ps of reconvergence credit back.

Hold. The misses are 0.4 to 4.7 ps at input registers of the request and
response ports (``req_data[352]``, ``rsp_ready``).

IR drop. The drop is local to the north band: all but 8 of the 13,985
supply terminals that drop more than 7 mV lie above y 500 um and west of
x 200 um, round the tag macros next to the north edge, which the
grid feeds from the M8 and M9 mesh through M7 straps 10.8 um apart and two
0.12 um M5 straps per macro, and single M8 vias next to them carry up to
7.8 mA. A denser M7 and macro grid over the north band is the remedy; it
changes the floorplan stage.

Clocks. The worst port skew miss is a writeback output register clocked
early (0.5135 ns against a mean of 0.5661 ns); the worst of the two clock
slew misses is ``u_init/ready``.

Flat timing
-----------

``make flat-sta`` read both levels' sign-off netlists and parasitics
(``read_spef -path`` for each bank), in both modes at SS and FF, about ten
minutes a session. Its report, ``build/own_checks/flat_timing.txt``::

    mode   corner paths  check     WNS ps       TNS ps  failing
    func   slow  all    hold         7.5          0.0        0
    func   slow  all    setup     -197.8     -93961.7     4029
    func   slow  cross  hold        13.1          0.0        0
    func   slow  cross  setup     -125.6     -18769.0      324
    func   fast  all    hold       -17.5       -137.9       44
    func   fast  all    setup      -52.0        -52.0        1
    func   fast  cross  hold       -17.5        -70.3        8
    func   fast  cross  setup      127.8          0.0        0
    shift  slow  all    hold        23.2          0.0        0
    shift  slow  all    setup     1883.3          0.0        0
    shift  fast  all    hold        -6.6        -17.2        3
    shift  fast  cross  hold        -6.6        -17.2        3
    flat timing: FAIL

Setup over all paths counts the bank's own misses of ``bank_route_15``
(-94.8 ps there) four times. The worst cross-boundary hold at FF runs from
``u_fill_in/bank_fill_slot[11]`` in the top to
``u_bank3/u_merge/fill_done_slot[2]`` (-17.5 ps): at FF the banks'
registers are clocked 379 to 504 ps after the port and the top's 364 to
425 ps, a spread that the bank's 20 ps hold budget at its ports does not
cover. In shift mode the three misses run from ``u_init/bank_rst_n`` to
``u_bank0/rst`` (-6.6 ps) and ``u_bank0/u_ctrl/in_valid`` (-4.2 ps), and
from ``u_wb_out/bank_wb_ready[2]`` to ``u_bank2/u_decomp/wb_busy`` (-6.4 ps).

Clock report
------------

``make clock-report`` (the same sessions, late arrivals on the sign-off
extraction)::

    slow corner, clock port arrival 0.0 ps (late arrivals, ps)
    group               sinks  port min  port max  pin min  pin max  spread
    top flops            8969     553.0     660.7                     107.7
    top SRAMs               9     585.9     666.5                      80.6
    u_bank0             14605     559.4     675.8    270.7    387.0   116.3
    u_bank1             14605     558.3     674.7    270.8    387.1   116.3
    u_bank2             14605     557.8     674.0    270.7    386.9   116.2
    u_bank3             14605     575.8     692.1    270.7    386.9   116.2
    cross-boundary register pairs: 13368, skew = capture - launch, from -126.7 ps to the 100 to 120 ps bin
    fast corner: top flops 363.8 to 424.6, banks 378.6 to 503.5 from the port, 98.5 ps inside a bank

It fails on insertion (661 ps at the top's flops and 692 ps at a bank's
against 595 ps; 387 ps inside a bank against 350 ps), on skew (113.5 ps over
the top's sinks, 116.3 ps inside a bank, against 80 ps) and on the skew of
cross-boundary pairs (-126.7 ps against 100 ps, from
``u_bank3/u_decomp/wb_busy`` to the writeback registers of ``u_wb_out``).

IR drop, cell mix and scan
--------------------------

``make ir-sum`` adds the bank's and the top's drop from the two sign-off
runs::

    rail       bank %    top %   flat %
    VDD         0.941    3.743    4.683
    VSS         1.025    4.105    5.130
    ir sum: FAIL

against 3% flat.

``make cell-mix`` on both final databases::

    level         cells     SLVT  SLVT % hold bufs  hold um2   cell um2  hold %
    l2c_bank      83069    10901    13.1      8782     640.2    12739.3    5.03
    l2c_slice     66683     8615    12.9      9531     887.4     9814.5    9.04
    cell mix: PASS

``make scan-sim-slice`` shifted a pattern through all 40 chains of the
slice's sign-off netlist with the bank's sign-off netlist in each bank
(67,357 flops, 7,481 shift cycles)::

    scan-sim: chain 39 (scan_in[39] to scan_out[39]): length 1122, parity 0, all 6359 bits arrived
    scan-sim: PASS, 40 chains as listed

Grid for the next run
---------------------

The slice's grid was rebuilt with pdngen on a copy of the sign-off database
without its signal wires and analysed with OpenROAD's solver, sign-off's
layer resistances, instance powers and the 19 M9 source stripes. On the
present grid this gives back sign-off's figures exactly (3.74% and 4.11%,
the same four worst macros). The nine tag macros draw 6.84 mW each, about
9.8 mA in 8.36 x 33.6 um, and two things starve them. Only one M8 pair
crosses their row, and west of x 200 um its VDD strap takes 74.5 mA from M7,
four to fifteen times what the other M8 rows there take. And at a 5.4 um
pitch the second M5 pair of the west macro in each abutted pair falls in its
neighbour's halo, where pdngen drops it, so four macros keep one 0.12 um
strap per net.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - M5 tracks added in the north band
   * - present
     - 3.74%
     - 4.11%
     - none
   * - M8 every 12.5 um
     - 2.52%
     - 2.68%
     - none (M8 carries no signals)
   * - tag-macro M5 pairs 0.216 um wide every 2.7 um
     - 2.64%
     - 3.16%
     - 0.7% (6.3% over the macro row)
   * - both, M5 offset 1.2 um (committed)
     - 1.35%
     - 1.54%
     - 0.8% (7.0% over the macro row)
   * - both, and M7 every 5.4 um over the macros
     - 1.31%
     - 1.43%
     - 0.8%, and 4.7% of M7 over the macro row

The committed grid keeps every tag macro's three pairs per net and costs no
M6 or M7 track; M7 over the macros would buy 0.1% for routing space that the
north band needs. With it the worst bank terminal drops 7.8 mV on VDD and
6.3 mV on VSS, against 12.1 and 10.4 mV. These are figures of the trial on
run 19's placement; the grid has not been through a slice run, drc or a
sign-off ir check.

make signoff on the line-rate RTL
---------------------------------

``make signoff`` ran on a checkout of ``d1cbdcb`` (RTL of ``0722b45``), with
the build folder that already held the bank of ``bank_route_32`` and the
slice of ``slice_route_39`` through global route, both stamped from the same
sources, so its flow went on from the slice's detailed route. That route
ended without violations (1 h 15 min at six threads, 12.8 GB peak, no
antenna violation), the final stage wrote the GDS, and the sign-off runs and
the project's own checks followed.

Bank (``bank_route_32``), SIGNOFF FAIL with 23 checks passed, among them
drc, lvs, equiv, gatesim (22 of 22), bench, coverage, mutants, routing,
grid, ir, power and sdc:

.. code-block:: text

   OPEN  slack        setup/func/SS -0.010415 ns, 16 of 40049 endpoints; hold/*/FF -0.000696 ns, 5 endpoints
   OPEN  electrical   slew/func/SS 33 pins over, worst 0.5425 ns at u_comp.u_c1_gate.u_icg_clone26/SE
   OPEN  clocks       slew/func/TT 60.892 ps, 10 of 18381 pins
   FAIL  rtl          17958 of 18351 registers' next states differ from the RTL
   FAIL  record       10 figures differ from runs/signoff.csv (bank_route_20)
   figures: ir_drop_pct 0.29, clock_skew_ns 0.0588, port_skew_ns 0.0237, power_mw 61.5

The rtl check pairs the final netlist's registers with the RTL's by name and
value. The flat bank stores every register inverted, in a DFFHQN with the
inverter in front of D, so every pair and every output differed. A run of
``--only rtl`` on the same database, with every register of the bank under
``[[retimed]]``, passed (6 of 6 items, 2,192 of 3,525 points on 20,000
random cycles); that setting is now in signoff/l2c_bank.toml.

Slice (``slice_route_39``):

.. code-block:: text

   FAIL  size         48023 cells (at most 48000), buffers and ties aside
   FAIL  grid         90 supply pins on no net: feed_cmd_op_1_/VDD, feed_wdata_half/VDD and 88 more
   OPEN  electrical   slew/func/SS 1741 pins over, worst 1.385 ns at cross_u_bank2_ret_data_194_/A
   FAIL  slack        setup/func/SS -0.19102 ns, u_bank2/ret_valid to u_rsp_merge/g_lane[3].u_lane/grant[3], 1465 of 27020 endpoints
                      setup/func/TT -0.030517 ns, 89 endpoints; output_setup/func/SS -0.015709 ns, rst_n to req_ready
   ERROR ir           the current of feed_cmd_op_1_ and 44 more cannot be counted, no supply net
   FAIL  rtl          2222 of 10232 registers' next states differ from the RTL (2221 without a partner)
   PASS  drc (579 of the die's 2891 windows drawn, 63 min), lvs, equiv, gatesim (24 of 24), bench, coverage,
         mutants, clocks, routing, sdc, parasitics, corners
   OPEN  levels (bank_route_32's run is SIGNOFF FAIL), goals (bench_bank_line_lane_cycles 21.9 on this RTL)
   SIGNOFF FAIL l2c_slice (not signed off): 21 passed; failed: size, rtl, grid, ir, slack, record; open: electrical, levels, goals

Hold is met at every corner in both modes. The 45 feed buffers are the
bank inputs' own drivers that flow/l2c_slice/crossings.tcl adds beside a
source net that also feeds the top's logic. The script marks them
do-not-touch, global_connect skips such cells, and once the flag is set no
pin of the cell can be connected (ODB-0369, seen on the final database). The
script now ties their supply pins before it sets the flag, and no slice
layout has run with it.

The project's own checks on these outputs:

.. code-block:: text

   flat timing: func slow setup -185.0 ps (1602 endpoints, 239 across the boundary); func fast hold -0.7 ps (20); shift met
   clock report: insertion within 595 ps (bank registers up to 567.5 ps at SS); cross-boundary pairs -80 to +60 ps at SS;
                 skew 118.2 ps over the top's sinks and 83.3 ps over a bank's sinks at SS (at most 80)
   cell mix: SLVT 9.6% in the bank, 14.1% in the top; hold buffers 4.72% and 6.66% of cell area: PASS
