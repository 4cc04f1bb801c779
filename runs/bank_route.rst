l2c_bank from placement towards routing
=======================================

These runs took the bank of commit 06e4481 (66,713 cells at synthesis, the
netlist of ``bank_place_5``) through a resized floorplan, scan stitching, the
clock tree, global routing and into detailed routing, with ``make`` targets of
``mk/flow.mk`` and ``OR_SEED`` = 7, at six threads up to the clock tree and at
eight from global routing on. Figures are at SS with 5% OCV unless noted, on
placement parasitics up to the clock tree and on global routes after it. The
data macros rest on their typical-only view with a 10% derate, so every slack
that involves them is an estimate. Runs 0 to 7 stopped at global routing. Run
8 routed globally without overflow and went on into detailed routing, but its
timing on the routes is far from met. The GDS, the views of the routed bank and
the sign-off run were not reached; the last section says where the runs stand.

Core size
---------

A partition starts at 53% utilization. Here it is counted as OpenROAD's
floorplan counts it: the cell area of the netlist after the scan swap, macros
included, over the core, before any buffering. The plan's sizing counted the
cells alone against the area outside the macros, and by that measure the core
chosen below starts at 35% (see the specification's measured sizes). ``scripts/check_utilization.py`` measures it on the DEF of the
floorplan database and fails above the limit. On the old core of 202.824 x
205.2 um the netlist of 9,973 um2 of cells and 11,236 um2 of macros stood at
51.03%, so the core was made smaller.

The slice is two banks across with a 12 um channel and two banks up with bands
of about 35 and 56 um, so the slice stays at 1.2 while a bank is 1.2 times as
tall as it is wide, less about 38 um. The height stays on the 2.16 um grid of
rows and M4 tracks, and the width on the 0.108 um grid of sites and M3 tracks. The first try,
199.368 x 200.88 um, failed the check::

    core 39995.4 um2, cells 9973.1 um2, macros 11235.8 um2, taps 128.8 um2
    starting utilization 53.03% (53.35% with taps), limit 53.00%
    FAIL utilization: 53.03% is above 53.00%

The floorplan fits 743 rows into 200.88 um, one fewer than the height holds,
because of rounding. Four more columns of sites (0.216 um) fixed it:

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Rows area (um2)
     - Starting utilization
     - With taps
     - Slice aspect
   * - 202.824 x 205.2
     - 41,565
     - 51.03%
     - 51.35%
     - 1.20
   * - 199.368 x 200.88
     - 39,995
     - 53.03% (fails)
     - 53.35%
     - 1.20
   * - 199.584 x 200.88
     - 40,039
     - 52.97%
     - 53.29%
     - 1.19

The logic strips beside the macro columns are now 66.24 um wide and the band
above them 32.88 um tall.

Placement
---------

Placement itself is unchanged, with the chains stitched in the hook after
global placement. The stitching (``flow/lib/scan_stitch.tcl``) cuts the 14,597
scan flops into eight strips of equal count from west to east. Each chain runs
from the north edge down the west half of its strip and back up the east half,
in bands of 2.7 um that alternate east and west, so both ends come back to the
scan pins. The port buffers from ``buffer_ports`` are reused, and the tie cells
that held ``scan_out`` low are removed. The trace then walks every chain back
from its output port through buffers and inverters, and fails unless every scan
flop is on exactly one chain::

    scan chains: 14597 flops on 8 chains of 1824, 1824, 1824, 1825, 1825, 1825, 1825, 1825

On the placed database before stitching it failed as it should::

    scan chains: 14587 more flops on no chain
    Error: scan_check.tcl, 11 scan chains: 19 faults, 0 of 14597 flops on chains

The chain list (chain, position, instance, parity of the inversions from the
scan input to the SI pin) is written with every trace, and ``make final-bank``
writes it from the final database into ``build/l2c_bank/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Utilization
     - SLVT
   * - ``bank_place_5``
     - 202.824 x 205.2
     - -14.2
     - -0.071
     - 72,225
     - 54%
     - 9.2%
   * - ``bank_route_0``
     - 199.584 x 200.88
     - -45.4
     - -0.156
     - 72,438
     - 56%
     - 9.2%

Placed WNS is 31 ps worse than in ``bank_place_5``, on the compressor's fit
check (``u_comp/c1_found -> u_comp/c2_fit``, depth 19), which the repair after
the tree takes back. Global placement again stopped at a routing congestion of 1.19
without reaching its target.

Clock tree
----------

The tree is built of ``BUFx12`` with clock wires estimated on M5
(``flow/lib/clock_rc.tcl``) and routed on M5 and M6. The data macros' clock pins
are taken off the net before the tree and put on the ungated leaf net that
passes nearest to each pin afterwards (``flow/lib/macro_clocks.tcl``). Four
runs were stopped when their repair no longer moved, and the fifth wrote the
database.

Run 1 repaired with ``scan_en`` free, so that hold repair would see the shift
paths. The enable's net of about 15,000 pins is buffered for slew
only, and at the functional period it missed by over a nanosecond::

    Found 14142 endpoints with setup violations.
       0* | ... | -1338.903 | ... | 14142 | u_merge/u_fill_gate/u_icg/SE

Setup is now repaired with ``scan_en`` held low, as sign-off's functional mode
holds it. Only the 10 ns shift clock has to meet that path.

Run 2 started with 1,141 violating endpoints and stuck between -33 and -54 ps
for 790 iterations. The tree builder puts the 540 clock gates on a tree of
their own and balances the 1,724 ungated flops against it with a chain of seven
delay buffers, on an estimate of the gated branches that is too high::

    [INFO CTS-0011]  Clock net "clk" for macros has 540 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1724 sinks.

In a trial session at SS without derates the ungated flops came at 461 ps on
average and the 12,873 gated ones at 436 ps, so every path from an ungated to a
gated flop lost 25 ps. After the tree, ``balance_register_tree`` now takes
delay buffers off the end of that chain while each removal brings the two means
closer::

    balance_register_tree: ungated flops 480.3 ps, gated 461.6 ps, 7 delay buffers ahead of the register tree
    balance_register_tree: removed delaybuf_102_clk of 25.3 ps, ungated flops 457.6 ps, gated 461.6 ps

The setup repair of run 3 then started from 674 endpoints and -121 ps and ended
at +5.1 ps in 578 s. Its hold pass, with ``scan_en`` free, found 15,294
endpoints under the 15 ps margin and stalled at a hold TNS of -25.5 ns and
-54.9 ps on ``u_merge/wdata_q_slot[0]/SI`` while it kept adding buffers (+5.2%
of area). Run 4, with a 10 ps margin and ``-max_iterations``, stalled the same
way. Run 5 repaired hold with ``scan_en`` held low and stalled on the same SI
pin, which shows that OpenSTA times SI for hold whatever the enable holds.

Most SI hold misses came from hops between clock leaves: the chains, stitched
by place before the tree existed, changed leaf 11,662 times. On-chip variation on
the branches that two leaves do not share costs such a hop its hold slack. We
now write the database after setup repair, put each chain in leaf order
(``restitch_scan_by_clock``), give each SI pin that still misses buffers of its
own (``repair_scan_hold``), and then run the stock hold pass bounded at 12% of
the instances. The resumed run 5 gave::

    restitch_scan_by_clock: clock leaf changes along the chains from 11662 to 3015
    repair_scan_hold: round 0, 780 SI pins below 10 ps
    repair_scan_hold: round 1, 0 SI pins below 10 ps
    repair_scan_hold: 2259 buffers
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10028 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Run 5 was resumed from its database after setup repair in a session of its own,
with the commands of ``flow/l2c_bank/clock.tcl`` from that point on.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ns)
     - Hold buffers
     - Outcome
   * - 1
     - stock repair, ``scan_en`` free
     - -1,338.9
     -
     -
     -
     - stopped in setup repair
   * - 2
     - setup with ``scan_en`` low
     - -54.4
     -
     -
     -
     - stopped in setup repair
   * - 3
     - register tree balanced
     - +5.1
     - -54.9
     - -25.5
     - +5.2% of area
     - stopped, hold stalled
   * - 4
     - 10 ps hold margin
     - +5.1
     - -54.9
     - -26.1
     - +3.4% of area
     - stopped, hold stalled
   * - 5
     - chains in leaf order, SI buffers
     - +5.1, then -136.3
     - -9.2
     - -0.055
     - 12,287
     - database written

Leaf order made the chains longer, from 23.7 mm of hops (1.6 um on average) to
112.4 mm (7.7 um, 992 hops over 20 um). The QN pins that drive a long hop now
break the slew limit (564 ps against 320 ps on
``u_array/g_column[0].high_q[36]/SI``), and the load on QN nets of the
compressor's capture path took setup from +5.1 to -136.3 ps
(``u_comp/g_capture[1].word_q[3][29]``, TNS -46.0 ns). Global routing's repair
has to buffer those hops. We tried three other orders on the database after
setup repair, in sessions of their own and without routing:

.. list-table::
   :header-rows: 1

   * - Order of each chain
     - Leaf changes
     - Hops (mm)
     - Hops over 20 um
     - SI hold misses
   * - by place (stitched after global placement)
     - 11,662
     - 23.7
     - 4
     - 4,003
   * - by leaf over the whole chain (run 5)
     - 3,015
     - 112.4
     - 992
     - 780
   * - windows of 8 placed flops, latest clock first
     - not counted
     - 38.5
     - 36
     - 2,865
   * - by leaf inside windows of 128 placed flops, nearest flop next
     - 4,675
     - 42.2
     - 15
     - 1,667

The last one keeps the hops short at about twice the SI misses of run 5, and
is the order we would take for the next run. It is not in the flow yet.

Insertion delay and skew of run 5 at SS, on placement parasitics, in a session
with the slow corner alone and the functional SDC (5% derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - flop latency, midway between early and late, mean
     - 432 ps
     - 350 ps (plan 250 ps)
   * - flop latency, late, from first to last
     - 404 to 507 ps (104 ps)
     - 80 ps
   * - flop latency, late, from 5% to 95%
     - 431 to 492 ps (61 ps)
     -
   * - data macro clock pins, late
     - 462 to 525 ps
     - 350 ps

The insertion is about 80 ps over the limit and 180 ps over the plan of
250 ps, and the spread of the flops is over the 80 ps of skew. The path to a
gated flop is eight ``BUFx12`` to the clock gate, three of them delay buffers,
then the gate and three levels under it. The tree step's own
``report_clock_skew`` (285 ps for setup) pairs a flop with the clock pin of a
gate or a macro, so it overstates the skew between flops. The macro clock pins
reach up to 64 ps after the mean flop. With the macro's own hold requirement
that puts many hold buffers on the data macro inputs: 643 of them missed hold
before the repair, the worst by 56 ps
(``u_array/g_column[2].u_high/u_macro/wd_in[100]``).

After the tree the bank has 89,168 cells and 12,978 um2 of cell area, 61% of
the core with the macros, and 8.4% SLVT. The stage report finds 8,207 cells
named as hold buffers (598 um2, 4.6% of cell area), fewer than the 12,287 that
the two passes report. At 0.087 um2 a buffer those would be 1,070 um2 (8.2%),
under the 10% of the requirements but most of it.

Checks
------

Each check that these runs added was seen to fail once.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_utilization.py``, starting utilization
     - the floorplan of the first try
     - ``FAIL utilization: 53.03% is above 53.00%``
   * - ``scripts/check_utilization.py``, slice channels
     - the slice of ``slice_place_10`` held to 11 um
     - ``FAIL channels: the north columns channel is 11.93 um, limit 11.00 um``
   * - chain trace (``check_scan_chains``)
     - the placed bank before stitching
     - ``scan chains: 19 faults, 0 of 14597 flops on chains``
   * - ``scripts/check_views.py``
     - the slow view given as the fast one
     - ``FAIL ret_data[104]: slow 112.2, typical 77.2, fast 112.2``

``scripts/check_floorplan.py`` now follows a scan port through its buffer, and
passes on the stitched placement (``scan flops 14597, chains stitched``). The
early sign-off on the database after the tree passed lock, placement (taps),
exceptions, constrained and sdc in both modes.

The views were tried on the database after the tree, with placement parasitics
in place of extraction, into a scratch folder: the LEF is 203.904 x 205.2 um
with its supply pins on M6, and the clock-to-output medians are 586 ps slow,
455 ps typical and 379 ps fast, which ``check_views.py`` passes. The views that
the slice reads are still those of the placed bank of the old outline.

Global route
------------

Global routing of run 5 started at 00:22. Pin access alone took 696 s, and the
router then spent its 30 extra iterations on overflow without reducing it. The
congestion reports that it writes every five iterations count the gcells over
capacity:

.. list-table::
   :header-rows: 1

   * - Extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
   * - Gcells over capacity
     - 10,262
     - 10,360
     - 11,346
     - 10,689
     - 10,662

At iteration 25 the overflow of the listed gcells adds up to 27,863, 23,860
of it horizontal and 14,486 in the 2,035 gcells that clock nets cross,
and the worst gcell is theirs::

    srcs: net:u_merge/g_write_slot\[0\].g_byte\[25\].byte_clk net:clknet_0_u_merge\/g_write_slot\[2\].g_byte\[25\].byte_clk
    comment: capacity:21 usage:202 overflow:181
    bbox = (24.5100, 116.2800) - (25.0800, 116.8500) on Layer -

``MIN_CLK_ROUTING_LAYER`` = M5 keeps all 3,763 clock nets on M5 and M6, and
the write slots of ``l2c_merge`` have a clock gate for each byte, whose
hundreds of small gated nets sit in the west strip. Overflow by 51 um square,
north at the top:

.. list-table::
   :header-rows: 1

   * -
     - x 0 to 51
     - 51 to 102
     - 102 to 153
     - 153 to 204
   * - y 153 to 205
     - 1,686
     - 1,962
     - 0
     - 0
   * - y 102 to 153
     - 6,759
     - 4,934
     - 1,134
     - 0
   * - y 51 to 102
     - 0
     - 3,028
     - 2,855
     - 0
   * - y 0 to 51
     - 0
     - 1,613
     - 3,892
     - 0

The run ended its 30 iterations with overflow left, dropped the non-default
rule of 38 clock nets, most of them the byte clocks of ``l2c_merge``
(``GRT-0273``), began a second round and was stopped there, before its repair.
A trial with the layer adjustment lowered from 0.25 to 0.15 on M2 to M6 did no
better in its 30 iterations.

Two more trials, one round each and without pin access, compared the clock
layers. Letting the clock nets use M2 to M6 cut the overflow by a fifth only, though
the overflow listed in gcells that clock nets cross fell from 77,018 to 2,138.
Most of what is left is horizontal on M4:

.. list-table::
   :header-rows: 1

   * - Clock layers
     - M2
     - M3
     - M4
     - M5
     - M6
     - Total
   * - M5 to M6
     - 3,680
     - 1,452
     - 17,664
     - 964
     - 3,886
     - 27,646
   * - M2 to M6
     - 2,834
     - 541
     - 14,873
     - 238
     - 3,624
     - 22,110

Average use is 46% of the derated tracks, so the bank is not full overall; the
west strip and the middle are. After the tree the core holds 89,168 cells at
61%, with about 12,300 hold buffers and 112 mm of scan hops added since
placement, most of them in the strips. For the next run we would let the
clock leaves use M2 to M6, take the windowed leaf order for the chains (about
70 mm less scan wiring), and bring the macro clock pins nearer the mean flop so
that the macro inputs need fewer hold buffers, then judge global routing again
before any change to the floorplan.

Run 8: a faster tree, and routes without overflow
-------------------------------------------------

Run 8 started again from the placement of ``bank_route_0`` and ran the tree
step of ``make cts-bank`` in one session, at six threads, and the global-route
step at eight. The changes below went in together.

The clock gates are swapped to their SLVT cells before the tree
(``flow/l2c_bank/clock_pre.tcl``), and the tree is built of SLVT buffers,
``BUFx12f`` and ``BUFx16f`` with a ``BUFx24`` root. Two trials on the placed
bank, without repair, compared the builder's own clustering with larger
clusters. The larger ones took a level off both the gates' tree and the trees
under the gates, and went into ``CTS_ARGS``:

.. list-table::
   :header-rows: 1

   * - Clustering (flops, um; gates, um)
     - Clock buffers
     - Flop latency, late, mean
     - First to last
     - 5% to 95%
   * - builder's own, SLVT
     - 2,652
     - 433 ps
     - 374 to 477 ps
     - 407 to 462 ps
   * - 30 over 80; 12 over 60, SLVT
     - 2,124
     - 390 ps
     - 339 to 452 ps
     - 357 to 428 ps

The data macros now get a clock buffer each, beside their clock pin, fed from
the ungated tree net whose arrival plus the buffer comes nearest a target ahead
of the mean flop (``hang_macros_on_tree`` in ``flow/lib/macro_clocks.tcl``).
The offset was chosen from run 5's database after setup repair, counting each
macro input's slack from the mean flop rather than from the macro's own late
clock. The tightest setup was 17 ps (``ce_in`` of ``g_column[0].u_high``), and
the worst hold -18 ps (``wd_in`` of ``g_column[2].u_high``). An offset of 50 to
70 ps would have broken setup on ``ce_in`` by 33 to 53 ps, so we took 30 ps
(``L2C_MACRO_CLOCK_OFFSET``), which clears hold with the 10 ps margin. Seven
macros came within 5 ps of the target of 360.0 ps. ``g_column[3].u_low`` came
at 414.5 ps, since no earlier tap lay within 60 um of its pin.

The chains are now put in leaf order inside windows of 128 placed flops, each
next flop the nearest one left::

    restitch_scan_by_clock: clock leaf changes along the chains from 11017 to 3661
    restitch_scan_by_clock: hops from flop to flop 24.3 mm before, 44.8 mm after

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics, 5% derates)
     - Run 5
     - Run 8
     - Limit
   * - flop latency, midway between early and late, mean
     - 432 ps
     - 362.8 ps
     - 350 ps
   * - flop latency, late, first to last
     - 404 to 507 ps (104 ps)
     - 339.3 to 455.2 ps (116 ps)
     - 80 ps
   * - flop latency, late, 5% to 95%
     - 431 to 492 ps
     - 357.3 to 427.5 ps
     -
   * - data macro clock pins, late
     - 462 to 525 ps
     - 355.7 to 414.5 ps
     - 350 ps
   * - setup after repair
     - +5.1 ps
     - -14.9 ps (2 endpoints)
     -
   * - SI pins under 10 ps, buffers given
     - 780, 2,259
     - 1,151, 3,836
     -
   * - stock hold pass
     - 10,028 buffers, RSZ-0060
     - 8,802 buffers, converged at +10.0 ps
     -
   * - cells, cell area, SLVT
     - 89,168, 12,978 um2, 8.4%
     - 87,573, 13,097 um2, 11.2%
     - SLVT under 28%
   * - cells named as hold buffers
     - 8,207, 598 um2 (4.6%)
     - 11,062, 806 um2 (6.2%)
     - 10% of cell area

Insertion came down by 70 ps but still misses 350 ps, and the spread of the
flops grew. The early end is the 576 flops under ``u_merge/u_wdata_gate`` (345
ps on average) and the late end 512 byte gates of the merge and one ungated
leaf (441 to 455 ps). The tree builder splits each byte gate's eight flops
over two leaf buffers, and the gates' own arrivals spread over 95 ps. More hold
buffers went to the SI pins than in run 5, because windows keep fewer hops
inside one leaf.

At TT the tree trial showed 54 register clock pins over the 60 ps slew limit,
worst 123.8 ps on ``g_column[2].low_q[127]``. All of them hang on three leaf
nets whose flops span 160 to 172 um. The hook before global routing
(``flow/l2c_bank/route_pre.tcl``) now cuts every leaf whose flops span more
than 80 um into parts and gives each part a copy of the leaf buffer
(``flow/lib/clock_leaves.tcl``). In run 8 that was 13 leaves and 24 copies. A
first version added a buffer level under the old leaf buffer instead, and made
``clkbuf_leaf_57_clk_regs`` 107.5 ps slow, which cost setup on ``u_decomp``.

Global route, run 8
-------------------

Global routing took six tries on the same tree database. Each one was stopped
as soon as its figures showed the cause. In the table of runs the tree is
``bank_route_8``, tries a to e are ``bank_route_9``, and try f with its
detailed route is ``bank_route_10``.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Tracks over (gcells), by extra iteration
     - Outcome
   * - a
     - as run 6
     - 91,326 (10,151) at 5, 28,635 (10,092) at 10
     - stopped; 15,821 of it in 86 gcells on clock nets
   * - b
     - clock nets without non-default rules, on M2 to M6
     - 10,463 (7,340) at 5, 7,027 (5,856) at 10
     - stopped; all over the two middle macro columns
   * - c
     - M6 adjustment 0.10
     - 1,604 at 5, 881 at 10, 709 at 15, 708 at 20
     - stopped; stalled at x 100 to 120 um, y 0 to 20 um
   * - d
     - south pins spread over the strips
     - 702 at 5, 146 at 10, 0 at 12
     - converged; setup repair stuck at -378.7 ps
   * - e
     - leaf copies in place of a leaf level; hold repair only
     - 649 at 5, 108 at 10, 0 at 13
     - converged; hold repair read -750.1 ps, stopped
   * - f
     - slew and capacitance repair only
     - 649 at 5, 108 at 10, 0 at 13
     - converged; database written, setup -864.1 ps and hold -750.1 ps

In try a, 86 gcells showed about 200 tracks of use against 7 to 21, each on
clock nets such as
``clknet_0_u_merge\/g_write_slot\[1\].g_byte\[17\].byte_clk``. The tree
builder gives the root net of each tree a double-spacing rule, and 1,093 nets
carried one, 512 of them under the merge's byte gates. Run 6 had 62 such gcells
left at its 25th iteration (11,493 of its 27,863 tracks), so they never clear.
The hook takes every clock net off its rule.

The floorplan step writes the clock layers into the database, so a new
``MIN_CLK_ROUTING_LAYER`` does not reach a database placed before it, and try a
still held the clock nets to M5 and M6. The hook now sets the clock layers
itself.

Over the middle macro columns, which abut, M6 is the only horizontal layer.
With the platform's adjustment of 0.25 and the M6 straps, a gcell there keeps
6 tracks, and every gcell over after try b's tenth iteration lay at x 80 to
120 um. M6 is now adjusted by 0.10. In try c what stayed over sat by the south
edge under ``g_column[2]``, where 163 fill and write-back pins lay under the
middle macros. Of the nets listed in those gcells, 1,400 were ``wb_data``. The
hook spreads ``fill_*`` over the west strip and ``wb_*`` over the east strip,
on M5 tracks and in their order (at most 16 um each), and ``pins.tcl`` now
constrains them the same way for a new placement::

    spread_south_pins: fill_*, 518 of 519 pins moved into 19.38 to 84.732 um
    spread_south_pins: wb_*, 550 of 550 pins moved into 119.172 to 184.524 um

Try d then converged. Its final report, at eight threads (pin access 496 s,
routing 537 s)::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        758072   335851     44.30%     0 /  0 /  0
    M3       1056876   664575     62.88%     0 /  0 /  0
    M4        809412   307520     37.99%     0 /  0 /  0
    M5        903900   431855     47.78%     0 /  0 /  0
    M6        878076   244185     27.81%     0 /  0 /  0

Timing on the routes did not close. The stage's own repair fixed slew on 398
nets with 761 buffers, and then found 2,945 setup misses from -563.4 ps (TNS
-344 ns). It held at -378.7 ps on ``u_array/g_column[2].u_low/u_macro/wd_in[49]``
for 600 iterations. Hold on the routes of try e read -750.1 ps
(``u_comp/g_capture[3].word_q[0][58]``, 5,385 endpoints, TNS -471 ns). So the
last try repairs slew and capacitance only (``flow/l2c_bank/route_post.tcl``),
and its database was timed afterwards on its global routes. Its worst setup
(-864.1 ps) and worst hold (-750.1 ps) both run through the clock tree under
``u_comp/g_capture[3].u_gate``, whose leaf buffers took 567 to 608 ps::

    30   34.1   85.1  567.4 1054.9 ^ clkbuf_leaf_2_u_comp/g_capture[3].part_clk/Y (BUFx16f_ASAP7_75t_SL)

The nets that feed those leaves were routed with far more wire than the
estimate drew. Of 2,726 clock nets, 7 carry over twice their estimated wire
capacitance, the worst five being the four capture parts of ``u_comp`` and
one of the merge:

.. list-table::
   :header-rows: 1

   * - Clock net
     - Wire on the routes
     - Wire estimated
   * - ``clknet_1_1__leaf_u_comp/g_capture[3].part_clk``
     - 85.7 fF
     - 23.7 fF
   * - ``clknet_1_1__leaf_u_comp/g_capture[0].part_clk``
     - 62.9 fF
     - 23.9 fF
   * - ``clknet_1_1__leaf_u_comp/g_capture[2].part_clk``
     - 56.0 fF
     - 24.2 fF
   * - ``clknet_1_0__leaf_u_merge/merge_clk``
     - 55.3 fF
     - 24.0 fF
   * - ``clknet_1_1__leaf_u_comp/g_capture[1].part_clk``
     - 52.0 fF
     - 23.8 fF
   * - ``clknet_2_1_0_clk``
     - 43.6 fF
     - 8.2 fF

Without their rules these nets are routed like any signal. Where their
routes run was not traced. The worst
setup path also shows the second cause: from the late capture flop it ends on
``g_column[1].u_high``'s ``wd_in[114]`` through a 156.7 ps wire buffer. The
write data of the macros comes from ``u_rotate`` cells in both strips: of six
``wd_in`` pins traced on ``g_column[0].u_low`` and ``g_column[2].u_low``, three
are driven from the strip that the macro does not face, across the middle
macro columns, where no buffer can stand. For example, ``g_column[0].u_low``'s
``wd_in[0]`` is driven by a ``BUFx24`` at x 131 um, 112 um from the pin at
x 19 um.

Detailed route, run 8
---------------------

Detailed routing of try f started at 07:08 at eight threads. Its first pass
took 41 minutes and left 38,673 violations::

    [INFO DRT-0199]   Number of violations = 38673.
    [INFO DRT-0267] cpu time = 04:55:00, elapsed time = 00:40:57, memory = 29931.48 (MB), peak = 31719.02 (MB)

Its resident size reached 31 GB in that pass and 33 GB in the next, against
the 25 GB that this machine allows a run beside the slice. The second pass
had reached its first tenth after 5 minutes, so the remaining passes could not
end that morning, and the run was stopped. The next detailed route of the bank
should use six threads or fewer. What the 38,673 violations are was not
looked at.

Not done
--------

Detailed routing was stopped in its second pass, so fill, the final database
and GDS, the LEF and Liberty views of the routed bank, the routed picture and
the sign-off run (and with it ``runs/signoff.csv``) were not reached. The
database after global routing (try f) is kept in the build folder.

Timing on the routes is the main open item. On the global routes of try f,
setup reads -864.1 ps and hold -750.1 ps, both through clock nets routed with
up to 3.6 times their estimated wire.
The clock nets need their routes fixed before the signals are routed, for
example by routing them in a first pass and keeping their guides, or by a
non-default rule on the few trunk nets only, which try a did not test. The
data macros' write inputs that cross the middle macro columns are the second
cause, and repair cannot buffer them over the macros. That needs a change of
placement or floorplan, for example a fence for each column's share of the
rotator on the side its macros face, or a gap between the two middle columns
for horizontal tracks below M6. How much each cause costs alone was not
measured.

The tree misses its limits on placement parasitics: 362.8 ps of insertion
against 350 ps, and 116 ps from first to last flop against 80 ps. Setup after
the tree's repair was -14.9 ps on two endpoints. The split of long clock leaves
was checked for clock-pin slew at TT on the tree database only, not on the
routes.

The pin plan in ``pins.tcl`` now keeps the fill and write-back pins to the two
strips. The routed database has them there through the hook before global
routing. The plan was tried with ``place_pins`` on the floorplan database in a
session of its own and left no south pin outside the strips, but no placement
has been run with it in the bank's own build folder. A clean checkout's CI
run (flow lane at three threads) placed the bank with it and passed the
floorplan checks and the early sign-off, and ``bank_route_11`` below routes
that placement. The south pins
of the bank moved by up to 16 um, so the slice has to take them from the next
views. ``make cts-bank`` ran the committed hooks of the tree step in one
session from ``3_place.odb``. The tree and route steps ran on the functional SDC
as it stood before its input hold budget rose to 20 ps. The chain list of
run 8 (``4_1_scan_chains.txt``) passed the scan shift simulation (eight chains,
14,597 flops), as did the netlist of try f.

Floorplan trial: the macro band in the middle
---------------------------------------------

Two global routes of placed banks, with ideal clocks and the settings of try f
for signals, separate the floorplan's share of the routed timing from the
tree's. ``bank_route_11`` routes the placement that the CI run made with the
new pin plan, on today's floorplan. ``bank_route_12`` places the same netlist
with the north macro of each column flush with the core's north edge instead
of on top of the south one, so that the 32.88 um band without macros runs
across the middle of the bank rather than along its north edge. Nets that
cross the middle columns then find M2 and M4 at mid-height instead of going
round by the north band. Both ran in sessions of their own from ``3_place.odb``
at six and eight threads, one global route each.

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Setup WNS, placement (ps)
     - Setup WNS, global route (ps)
     - Setup TNS, global route (ns)
     - Overflow
     - Nets across the middle columns
     - Their routed length against HPWL
     - Over three times HPWL
   * - ``bank_route_11``
     - north edge
     - -31.5
     - -230.3
     - -35.8
     - 0 after 10 extra iterations
     - 1,584
     - 216.4 mm against 133.8 mm
     - 92
   * - ``bank_route_12``
     - middle
     - -40.2
     - -80.0
     - -3.6
     - 0 after 6 extra iterations
     - 972
     - 101.4 mm against 86.7 mm
     - 0

With the band in the middle, 40% fewer nets cross the middle columns, none of
them detours, the total route is 1,093 mm against 1,148 mm, and setup on
global-route wires loses 40 ps from placement instead of 199 ps. The worst
paths of ``bank_route_11`` end at data macro write inputs
(``u_array/g_column[1].u_high/u_macro/wd_in[121]``, -230.3 ps), and those of
``bank_route_12`` in the compressor's capture registers
(``u_comp/g_capture[3].word_q[3][9]``, -80.0 ps). Neither run has a clock tree,
scan chains in leaf order or hold buffers, so their slacks are not those of a
finished bank. The decompressor and the return register, which sat in the
north band, now share the strips' north ends with the band's other logic; the
placement was not inspected beyond these figures. We take the middle band into
the next run of the bank, with the tree settings of run 8 and the clock nets
routed on M5 and M6 without the double-spacing rule. A trial of that on the
tree database of run 8 (``bank_route_13``, one global route at three threads)
ended without overflow, with hold at -224.7 ps against -750.1 ps with clock
nets on M2 to M6, but setup at -1,115.9 ps, since its crossing nets detoured
as in try f (a 57 um net of ``u_rotate`` took 476 um of route).

Run 15: the middle band with its tree, to detailed route
--------------------------------------------------------

``bank_route_15`` is the first full run of the middle-band floorplan, from a
clean build at eight threads (detailed route at six), on the RTL of commit
``fa128f7``. Its clock nets are estimated and routed on M5 and M6, the south
pins are spread at pin placement, and the data macros are hung on the register
tree by measured arrival. An earlier start of the same flow (``bank_route_14``)
stopped in its hold repair at global route when the machine went down, and gave
the same figures to that point, since the flow repeats exactly at a fixed
thread count.

Placement starts at 52.97% and ends at -26.6 ps (TNS -153 ps) on placement
estimates with ideal clocks. The pin hook placed 518 of 519 ``fill_*`` pins
between x 19.38 and 84.73 um and 548 of 550 ``wb_*`` pins between 119.17 and
184.52 um, so the placed bank's views already carry the final pins.

The tree balances the ungated flops to 356.0 ps and the gated ones to
351.1 ps at the midway, and hangs the eight data macros at 323 to 330 ps
against a target of 321.7 ps. The macro in the north-east corner first read
406.6 ps at its estimated tap and was moved to a tap measured one by one::

    balance_register_tree: ungated flops 356.0 ps, gated 351.1 ps, 6 delay buffers ahead of the register tree
    hang_macros_on_tree: u_array/g_column\[3\].u_low/u_macro/clk at 406.624054 ps, ... trying taps
    register clock pins 14605, latest arrival 306.2 to 399.0, median 357.3
    scan chains: 14597 flops on 8 chains of 1824, 1824, 1824, 1825, 1825, 1825, 1825, 1825
    repair_scan_hold: 3132 buffers
    [INFO RSZ-0032] Inserted 4323 hold buffers.

At SS the register clock pins are reached 264.0 to 399.0 ps after the clock
pin (135 ps of skew), and at FF 173.1 to 263.7 ps (91 ps). The latest pin is
``u_merge/g_write_slot[0].g_byte[53].byte_q[3]``, behind a byte gate of the
merge's write slots, and the earliest ``u_merge/wdata_q_data[31]``, an input
register on the ungated tree. This is the third tree that misses both the
350 ps insertion and the 80 ps skew (runs 5, 8 and 15), so both stay in
``signoff/pending`` with these figures.

Global route ends without overflow after its extra iterations, with 1,189 mm
of wire (M2 39%, M3 58%, M4 32%, M5 45%, M6 23%). On its routes, before
repair, setup reads -88.6 ps on 875 endpoints and hold -32.3 ps, against
-864.1 ps and -750.1 ps in run 10 with the macro band along the north edge.
The bounded setup repair stopped at -62.9 ps (``RSZ-0062``), and the hold
repair left the fast corner at -2.0 ps after working through 1,585 endpoints
(``RSZ-0064``). The worst setup paths end in the decompressor's return and
hold registers (``u_decomp/ret_data[445]``, -62.9 ps;
``u_decomp/g_narrow.hold_q[126]``, -47.3 ps) and the merge's word register
(``u_merge/merge_q_words[253]``, -44.4 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 10 (macros north)
     - Run 15 (macros in the middle band)
   * - placement, setup WNS
     - -15 ps
     - -26.6 ps
   * - tree, setup WNS and hold
     - not recorded
     - -43.2 ps, +10.0 ps
   * - global route, overflow
     - 0
     - 0 (1,189 mm)
   * - global route, setup before repair
     - -864.1 ps
     - -88.6 ps
   * - global route, hold before repair
     - -750.1 ps
     - -32.3 ps
   * - global route, after repair
     - not reached
     - setup -62.9 ps (TNS -3.5 ns), hold -2.0 ps at FF

Detailed route, run 15
~~~~~~~~~~~~~~~~~~~~~~

The detailed route ran at six threads from the global-route database and
ended without violations after eight passes, in 2 h 54 min of routing (3 h 13
min with pin access), with a peak of 32.3 GB. Antenna checks found no net and
no pin violation, so no repair round ran:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - 0
     - 33,413
     - 57 min
   * - 1
     - 5,964
     - 56 min
   * - 2
     - 5,048
     - 37 min
   * - 3
     - 174
     - 20 min
   * - 4
     - 13
     - 3 min
   * - 5 to 7
     - 1, 1, 0
     - 2 min

The routed wire is 1,034 mm with 1.02 million vias. After pass 2 the
violations sat mostly on M2 and M3 (end-of-line keep-out on M2
1,623, metal spacing on M3 799, shorts on M2 and M3 240 and 232)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0      0    137      0     70      0      8
    EOL                  0    344      0    122      0     61      0     10      0
    Metal Spacing       76     80      0    799      0     48      0      7      0
    Short                0    240      7    232      1     58      0      5      0
    eolKeepOut           0   1623      0    382      0    254      0     39      0

The stock final report then stopped on the SPEF it had written::

    [ERROR STA-1670] .../6_final.spef line 76195, syntax error
    *76181 clkbuf_macro_u_array_g_column\_3\__u_low_u_macro_net

The data macros' clock buffers and nets were named from the macros' paths
with the brackets replaced but their escapes kept. The hook that makes them
now drops the escapes, and a hook ahead of the final report renames any net
or cell with an escaped underscore (``flow/lib/clean_names.tcl``), so that
the routed database of this run needs no new route.

Routed timing, run 15
~~~~~~~~~~~~~~~~~~~~~

With the names cleaned, the final step wrote the database and the GDS, and
all eight chains hold their 14,597 flops in the routed database. On the
flow's own extraction, with both corners loaded (``final_report.txt``),
setup reads -94.8 ps (TNS -19.8 ns) and hold -8.1 ps at FF (TNS -43.8 ps),
against -62.9 ps and -2.0 ps on the global routes. The worst setup paths
still end in the decompressor's return and hold registers
(``u_decomp/ret_data[445]``, -94.8 ps; ``u_decomp/g_narrow.hold_q[63]``,
-78.2 ps) and at a data macro's write input
(``u_array/g_column[1].u_high/u_macro/wd_in[32]``, -70.1 ps). The stock
final report's own IR analysis, with its default sources, read 2.16%; that
is no sign-off figure. The layout picture is ``runs/l2c_bank_route.png``.
The routed views, the ECO stage and ``signoff run`` were not run on this
database.

Run 16: the new grid and tree, through global route
---------------------------------------------------

Run ``bank_route_16`` rebuilt the bank from synthesis with the flow of
commit ``766b6c5`` (RTL of ``fbd01f5``, the bank's files unchanged since
``fa128f7``): M5 strap pairs every 2.7 um and a pair at each overhanging row
end, leaf clusters of 20 flops over 40 um, split leaves with their buffer
moved to their own part, port registers balanced to within 25 ps of the
mean flop, and hold repaired after the tree against the shift mode's port
budget of 0 ps as well as the functional 20 ps. It ran in a build folder of
its own, at eight threads, and was stopped as its detailed route began, so
that the slice's detailed routes could use the memory; its global-route
database is kept for that step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - tree step
     - 49 min 42 s
     - 57 min 5 s (global route 38 min 45 s)
   * - register clock pins at SS (placement parasitics)
     - 264 to 399 ps
     - 270.6 to 409.5 ps, skew 138.8 ps (96.6 ps at FF)
   * - port registers beyond 25 ps of the mean flop (SS, placement parasitics)
     - 177 beyond 47.15 ps at sign-off
     - 0 (mean flop 373.0 ps, 29 delay buffers)
   * - global route overflow, wire
     - 0, 1,189 mm
     - 0, 1,225 mm
   * - setup on global routes after repair, WNS / TNS
     - -62.9 ps
     - -32.6 ps / -0.51 ns
   * - hold on global routes after repair
     - -2.0 ps
     - +1.8 ps at SS, +4.2 ps at FF (shift budget included)
   * - cells, cell area
     - 83,069 routed
     - 85,914, 12,999.0 um2
   * - SLVT share, hold buffers
     - 13.1%, 4.2% of cell area
     - 13.5%, 5.6% of cell area

The worst setup endpoints at global route are ``u_comp/c2_fit`` (-32.6 ps),
``u_decomp/wb_data[445]`` (-32.6 ps) and ``u_merge/merge_q_words[189]``
(-32.5 ps). The tree's insertion still misses 350 ps: its latest registers
are the byte-gated write slots of ``u_merge`` (409.5 ps), as in run 15.
Detailed routing, the routed views and the sign-off run of this database
have not run.

Run 17: a tree built around the gates
-------------------------------------

Runs 5, 8, 15 and 16 built one tree structure four times: the builder put a
tree of its own under every clock gate, up to three buffer levels under a
gate of eight flops, and balanced the ungated registers with delay buffers
ahead of their whole tree. Run ``bank_route_17`` rebuilt the bank from
synthesis (RTL of ``fbd01f5``, the bank's files unchanged since
``fa128f7``) and builds the tree around its gates instead
(``flow/lib/leaf_drivers.tcl``, ``flow/l2c_bank/clock_pre.tcl``):

- every clock gate is a leaf driver placed at the centre of its flops and
  drives them with no buffer beneath it, and a gate with more flops, or
  flops over a wider span, than a leaf allows is cloned;
- the ungated flops get leaf buffers of the same size and span;
- the tree builder sees only the root net, with the leaf drivers as its
  sinks, so every leaf driver sits at the same depth.

The bank has 540 gates: 512 byte gates of 8 flops in the write slots and 28
of 65 to 576 flops, 8,777 flops behind gates and 1,724 ungated. The leaf
size was chosen on the placed database of this run, each trial a tree on its
own with the report of ``flow/lib/leaf_report.tcl`` (one corner per session,
placement parasitics, register clock pins only):

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves
     - Builder's clusters
     - SS
     - FF
   * - c1
     - 24 flops within 30 um (ICGx1 to x3, BUFx2 to x4f); 585 clones
     - 20 within 40 um
     - 241.5 to 339.5 ps, skew 98.0 ps
     - 159.8 to 233.5 ps, skew 73.7 ps
   * - c2
     - 16 flops within 20 um (ICGx2, ICGx3, BUFx2, BUFx3); 922 clones
     - 20 within 40 um
     - 242.3 to 307.6 ps, skew 65.2 ps
     - 158.3 to 214.5 ps, skew 56.2 ps
   * - c3
     - as c2
     - 8 within 20 um
     - 224.6 to 332.4 ps, skew 107.8 ps
     - 149.2 to 240.3 ps, skew 91.1 ps
   * - c4
     - as c2
     - 12 within 30 um
     - 254.5 to 330.5 ps, skew 76.0 ps
     - 171.1 to 233.6 ps, skew 62.6 ps
   * - c5
     - as c2
     - the builder's own choice
     - 247.5 to 311.0 ps, skew 63.5 ps
     -
   * - c6
     - as c2
     - 30 within 50 um
     - 238.4 to 309.1 ps, skew 70.7 ps
     -

In c1 the gate stage alone took 15 to 99 ps: gates of 8 flops spread over up
to 57 um of box, driven by ICGx1. In c2 the four kinds of leaf reach their
flops within 8 ps of each other on average (BUFx2 270.7 ps, ICGx2 274.3 ps,
BUFx3 277.0 ps, ICGx3 278.7 ps at SS), so no balancing delay goes ahead of
the tree. What is left is the builder's bottom level: its 8 last H-tree
buffers reach their 45 leaf-cluster buffers over star wires of different
length (inputs 178.8 to 212.4 ps at SS) and drive them with 5 to 21 leaf
drivers each (outputs 216.4 to 257.8 ps). Smaller clusters (c3, c4) made
the tree deeper and worse. Two sizing passes were tried on c1 and c2, one
on the leaf drivers and one on the builder's last buffers, each choosing
the cell whose flops came nearest the median. Both timed every candidate on
the whole tree at SS and FF, took 25 minutes or more a round, and narrowed
the range by 3 ps at most; they were dropped. The flow takes c2's leaves
with the builder's clusters of 20 within 40 um.

Run 17 then went through the flow's tree step (57 min at 8 threads, the
macro clocks' tap search taking most of it) and global route. The tree
step's report on placement parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - flops (14,597)
     - 242.3 to 312.0 ps, skew 69.7 ps
     - 161.1 to 217.0 ps, skew 55.9 ps
   * - data macro clock pins (8)
     - 229.4 to 265.5 ps
     - 149.3 to 185.0 ps
   * - all sinks
     - 229.4 to 312.0 ps, 82.6 ps
     - 149.3 to 217.0 ps, 67.7 ps

The ungated and the gated flops came out at 276.7 ps and 276.5 ps on
average, so no delay buffer went ahead of the register tree, and nine early
leaves got a buffer to bring every port register within 25 ps of the mean
flop (276.5 ps). Against run 16 the latest flop moved from 409.5 ps to
312.0 ps and the spread of the flops from 138.8 ps to 69.7 ps. The macros
come early by design (30 ps ahead of the mean), and the tap search put one
of them 17 ps beyond that, so all sinks together span 82.6 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - setup after the tree (placement parasitics)
     - 
     - -9.5 ps, TNS -0.10 ns
   * - global route overflow, wire
     - 0, 1,225 mm
     - 0, 1,203 mm
   * - setup on global routes after repair, WNS / TNS
     - -32.6 ps / -0.51 ns
     - -25.4 ps / -0.14 ns
   * - hold on global routes after repair
     - +1.8 ps at SS, +4.2 ps at FF
     - +24.1 ps at SS, +1.6 ps at FF
   * - cells, cell area
     - 85,914, 12,999.0 um2
     - 81,453, 12,136.1 um2
   * - SLVT share, hold buffers
     - 13.5%, 5.6% of cell area
     - 11.9%, 4.5% of cell area (7,508)

The worst setup endpoints at global route are still the classes of run 16:
``u_comp/c2_fit`` (-25.4 ps), ``u_decomp/g_narrow.hold_q[59]`` (-12.8 ps),
``u_decomp/ret_data[444]`` (-9.6 ps), then ``u_comp`` capture words and
``u_decomp/wb_data`` within 7 ps. With timing that close and no overflow,
the detailed route was started at six threads.

The detailed route of run 17 ran at six threads from the global-route
database and ended without violations after eight passes, in 2 h 41 min at
a peak of 33.5 GB, with no antenna violation. The routed wire is 1,049 mm
with 1.04 million vias::

    Violations after each pass: 35458, 7584, 6436, 236, 23, 6, 6, 0
    Elapsed time: 2:41:27[h:]min:sec. ... Peak memory: 33477000KB.

On the flow's extraction with both corners loaded (the stage report of the
final database), setup reads -57.0 ps (TNS -8.05 ns) and hold -4.6 ps,
against run 15's -94.8 ps (TNS -19.8 ns) and -8.1 ps. The worst setup
endpoints are data macro write inputs (``u_array/g_column[1].u_high``
``wd_in[59]``, -57.0 ps), the compressor's capture data
(``u_comp/c0_data[182]``, -56.7 ps) and the decompressor's quarter deltas;
the worst hold endpoint is the output ``scan_out[4]`` (-4.6 ps), against
the new output minimum of -0.02 ns. The layout picture is
``runs/l2c_bank_route.png``.

ECO on run 17
-------------

The ECO stage ran on this database with the memory free. Its repair reads
-19.5 ps of setup and +10.0 ps of hold in its own session (493 threshold
swaps, 398 new, resized or moved cells, 826 nets to route again). Setup
sizing stopped at -19.9 ps on ``u_comp/c2_fit`` from its 260th iteration
on, and six endpoints were left under the margin.

Its detailed route stopped again with ``DRT-1231``, this time at 10% of
the first pass, on ``u_comp/g_capture[3].word_q[1][41]/SE``. The stage now
lists every cell within 2 um of such a pin, and all 72 of them were as
routed, with no new, resized or moved cell among them. A trial session
that replays the repair and compares every pin's net before and after it
found 613 pins of unchanged cells moved to another net, all of them on
nets that are routed again, while the failing pin's net (``net26118``, a
scan-enable net of 30 pins from a ``load_slew`` buffer) was unchanged and
kept its wire. So the pin did not lose its access to a new cell or a new
wire beside it. The same session shows why the stop costs so much: the
first pass took 2 min 49 s to 10% and 5 min 26 s to 20% at 29.9 GB,
against 2 min 52 s and 5 min 22 s at 19.8 GB in the first route of run 17.
On this OpenROAD, detailed_route on a routed database routes every net
again from its guides, and keeps none of the wires as they are. The retry
that routes the failing cell's nets again then stopped on another SE pin
(``u_merge/g_write_slot[0].g_byte[36].byte_q[6]``, on the kept net
``net25695``) at 30% with 3,542 violations, and a third attempt in the
same session ended its first pass with 14,030, so it was stopped.

A routed ECO therefore costs a full detailed route (2 h 40 min at
33.5 GB for this bank), and the stage now has two kinds
(``L2C_ECO_MODE``). The default, ``swap``, changes threshold flavours
only: each cell keeps its footprint, place and pins, so the routes stand,
and no router runs. The ``route`` kind keeps the sizing, a useful-skew
step for flops that sizing cannot mend (a delay buffer on the flop's own
clock pin, where its paths out keep the margin and its clock stays within
the bank's latest flop; a trial on placement parasitics put one buffer on
``u_comp/c2_fit`` and took it from 3.3 ps to 22.3 ps) and the hold cells,
and then routes the whole bank again.


The swap ECO ran on run 17 at six threads in 14 minutes (load, both
extractions read back, 300 iterations of threshold swaps) and made 778
swaps. Its own session read -23.1 ps of setup and -2.5 ps of hold. The
flow's extraction of the result (stage report of the final database)
reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 as routed
     - After the swap ECO
   * - setup WNS / TNS at SS
     - -57.0 ps / -8.05 ns
     - -17.9 ps / -0.024 ns (3 endpoints)
   * - hold at FF
     - -4.6 ps
     - -4.4 ps (6 endpoints)

Setup now misses on ``u_comp/c2_fit`` (-17.9 ps), one compressor capture
word (-3.9 ps) and ``u_decomp/ret_data[444]`` (-2.3 ps). Hold misses at
``scan_out[4]`` (-4.4 ps), two capture select registers, two data macro
write inputs and one scan input, all within 4.4 ps. The hold step of the
swap ECO moved no cell: the endpoints under its margin are scan inputs and
short paths whose launching flops have no setup room to give. The sizing
that the swap ECO leaves out (50 cells up in the last phase of the mixed
pass) took setup to -12.5 ps in its session, which a route ECO could
keep.
