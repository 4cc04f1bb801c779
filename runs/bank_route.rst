l2c_bank from placement towards routing
=======================================

These runs took the bank of commit 06e4481 (66,713 cells at synthesis, the
netlist of ``bank_place_5``) through a resized floorplan, scan stitching, the
clock tree and global routing, with ``make`` targets of ``mk/flow.mk`` at six
threads and ``OR_SEED`` = 7. Figures are at SS with 5% OCV unless noted, on
placement parasitics up to the clock tree and on global routes after it. The
data macros rest on their typical-only view with a 10% derate, so every slack
that involves them is an estimate. Detailed routing, the GDS, the views of the
routed bank and the sign-off run were not reached; the last section says where
the runs stand.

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

Not done
--------

Global routing did not converge, so detailed routing, fill, the final
database and GDS, the LEF and Liberty views of the routed bank, the routed
picture and the sign-off run (and with it ``runs/signoff.csv``) were not
reached. The clock tree misses the 350 ps insertion limit and the 80 ps skew,
setup after the tree is -136 ps on placement parasitics, and the hold buffers
are close to their budget. ``make cts-bank`` from scratch runs the committed
hook in one session, which was not tried end to end, since run 5 was resumed
from its database after setup repair.

``make ci-flow`` was not run after these changes, because it shares the bank's
build folder with these runs; its new utilization step and the floorplan check
were run by hand on the same files. The chain list of run 5
(``4_1_scan_chains.txt`` among the tree step's results) was not put through the
scan shift simulation.
