l2c_bank sign-off
=================

The routed bank of ``bank_route_15`` (RTL of commit ``fa128f7``) was run
through its views and the whole of ``signoff run signoff/l2c_bank.toml``,
both modes at SS, TT and FF, with ``--record`` (``runs/signoff.csv``). The
data macros rest on their typical-only view with a 10% derate on their
delays but none on their setup and hold times, so every slack that involves
them is an estimate.

Routed views
------------

``make $PWD/build/l2c_bank/views/views.txt`` wrote the LEF and one Liberty
view a corner, each from its own session on the flow's extraction, with the
SDC read without the clock's driving cell. ``scripts/check_views.py`` checks
that the fast view carries the fast clock-to-output:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock to output (ps)
     - Median
   * - slow
     - 393.3 to 522.2
     - 407.9
   * - typical
     - 309.9 to 402.7
     - 322.2
   * - fast
     - 263.5 to 337.3
     - 276.0

The register insertion in the slow view is 239.1 to 359.2 ps, against 234.9
to 335.6 ps in the views of the tree database that the slice used so far.

First sign-off run, run 15
--------------------------

The run took 1 h 30 min at four cores and ended in SIGNOFF FAIL with 23
checks passed and four failed::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 46 pins over; worst u_decomp/place24226/A 0.3887 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed
        fail setup/func/SS: -0.094845 ns (at least 0), ... to u_decomp/ret_data[445]$_DFF_P_/D;
             981 of 30838 endpoints miss, by 19.77 ns in all
        fail hold/func/FF: -0.005645 ns (at least 0); 11 of 30838 endpoints miss
        fail hold/shift/FF: -0.019273 ns (at least 0), wb_ready to u_decomp/wb_busy$_SDFFE_PP0P_/D;
             510 of 30838 endpoints miss
    FAIL  ir           0 of 2 items passed
        fail drop/VSS: 1.0246 % (at most 0.5), 7.17 mV at clkbuf_3_2_0_clk_regs (82.512, 69.66)
        fail drop/VDD: 0.94057 % (at most 0.5), 6.58 mV at clkbuf_3_2_0_clk_regs (82.512, 69.39)
    FAIL  clocks       5 of 10 items passed
        fail port_skew/func/SS/clk: 0.053876 ns (at most 0.04715), u_decomp/wb_busy$_SDFFE_PP0P_/CLK
             at 0.3887, mean 0.3348; 177 of 2264 port registers over
        fail slew/func/TT: 108.76 ps (at most 60), u_array/g_column[3].high_q[49]$_DFF_P_/CLK;
             104 of 14597 pins over

DRC, LVS, the grid, routing, equivalence, the rtl check, gate simulation
(22 of 22), bench, coverage and mutants passed. Setup matches the flow's
final report to the picosecond. Hold in functional mode at FF reads -5.6 ps
against -8.1 ps there, since sign-off loads one corner at a time.

The shift-mode hold misses are at the ports. Shift mode gives every port a
hold budget of 0 ps, where functional mode gives 20 ps, and the flow repairs
on the functional SDC alone.

The IR drop is local. The average drop is 0.1 mV, and the worst sits under
the tree's largest buffers, which draw their current through the M1 and M2
rails from via stacks to the M5 straps 5.4 um apart. A denser M5 pitch or M3
straps under the tree's upper levels is the remedy. It changes the floorplan
stage, so it waits for the next bank run. The clock slew at TT (108.8 ps
against 60 ps on 104 register pins) and the port skew (up to 53.9 ps against
47.15 ps) also belong to the tree and wait for that run.

Timing ECO on the routed bank
-----------------------------

The ECO stage (``flow/l2c_bank/eco.tcl``, ``BANK_ECO=1``) reads the routed
database with the flow's extraction for both corners, at six threads. Two
things were added for this bank. The session takes the shift mode's port
budget as a second minimum input delay on every input, so one hold repair
covers both modes, and ``repair_design`` runs first for the slew misses.
Its repair, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS
     - Hold WNS
   * - routed database
     - -94.8 ps / -19.8 ns
     - -5.6 ps (-18.7 ps with the shift budget)
   * - ``repair_design`` (14 buffers on 13 nets)
     - -94.8 ps
     -
   * - setup, threshold swaps and sizing, 300 iterations
     - -38.1 ps / -1.4 ns, 46 endpoints
     -
   * - hold, at most 1% new buffers (876)
     - -38.1 ps
     - +4.2 ps

The setup pass changed 836 cells, 781 of them threshold swaps, and spent
its last hundred iterations on a data macro's ``ce_in`` (-49.7 ps) without
progress. The hold pass reached its buffer bound while still short of the
10 ps margin, so the stage now takes what it placed and goes on.

The incremental detailed route did not finish in three attempts:

- With the nets of every changed cell routed again (3,684 nets), the router
  stopped after eight minutes with ``DRT-1231`` (no access point) on the SE
  pin of ``u_array/g_column[1].low_q[73]``.
- With the nets of the cells within a micron of each change as well (20,704
  nets), it stopped on the SE pin of another flop in ``u_merge``.
- Threshold swaps keep their cell's footprint and pins, so the stage now
  keeps their wires and routes again only the nets of new, resized and moved
  cells (1,912 nets). The router stopped with ``DRT-1231`` on the same SE
  pin of ``low_q[73]`` as in the first attempt. That flop, its nets and
  every cell within 5 um across and 2 um up or down were left unchanged by
  the ECO, so the cause is not a local edit. The stage's retry, which routes
  the failing cell's nets again, was stopped by the machine's memory guard
  while the slice's detailed route ran beside it (32 GB for the ECO's
  router, 12 GB for the slice's).

No ECO database exists, so the bank's final database, GDS and views are
still those of run 15, and the sign-off figures above stand.

Scan shift on the routed netlist
--------------------------------

``make scan-sim-bank`` shifted a pattern through all eight chains of the
sign-off run's netlist of the routed bank (``layout/final.v``) against the
chain list of the final database::

    scan-sim: 8 chains, 14597 flops, 7385 shift cycles, 144 cell types
    scan-sim: chain 7 (scan_in[7] to scan_out[7]): length 1825, parity 1, all 5560 bits arrived
    scan-sim: PASS, 8 chains as listed

Grid and tree for the next run
------------------------------

The worst drop sits where the west strip's rows end at x 83.214 um, 2 um
short of macro column 1. The regular M5 pair at x 83.4 falls in that gap
and meets no rail, so the last pair on these rows stands at 78.0 um, and
4.9 um of rail (about 140 ohm, M1 and M2 together) lies between it and the
row end, where ``clkbuf_3_2_0_clk_regs`` (BUFx16f, about 60 uA) sits. The
other row ends overhang their last pair by 2.1 to 4.6 um. We rebuilt the
grid with pdngen on copies of the routed database, without its signal
wires, and ran OpenROAD's analysis with sign-off's layer resistances,
sources and instance powers, which gave back sign-off's 0.94% on the
present grid:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - present, M5 pairs every 5.4 um
     - 0.94%
     - 1.02%
   * - M5 pairs every 2.7 um
     - 0.42%
     - 0.48%
   * - a pair at each row end, 5.4 um
     - 0.43%
     - 0.57%
   * - both (committed)
     - 0.32%
     - 0.35%

A global route of run 15's netlist and placement on the committed grid,
without pin access, ended without overflow (M3 usage 60.5% against 57.7%,
M5 48.5% against 45.7%). The 104 register pins over the clock slew limit
hang on 13 leaf nets whose buffers drive with 13 to 25 ps of slew, so the
wire sets it. Some are split leaves whose original buffer stayed behind
(``clkbuf_leaf_8_u_array/g_column[3].data_clk`` at y 82 um with its flops
at 13 to 38 um), the others leaves of 30 flops over 35 to 75 um. The early
port registers (176 of the 177) hang behind the merge's write-data and fill
gates. A trial of the tree stage with leaves of 20 flops over 40 um, split
leaves whose buffer moves to its own part and a balance of the port
registers gave, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15's scripts
     - Committed scripts
   * - clock slew at TT, worst / pins over 60 ps
     - 88.6 ps / 64
     - 36.8 ps / 0
   * - port registers from the mean at SS
     - -46.1 to +27.4 ps
     - -26.0 to +41.3 ps, 9 beyond 25 ps
   * - register arrivals at SS
     - 306 to 399 ps
     - 298 to 408 ps

Placement parasitics read lower than sign-off (64 pins over against 104),
so these show the direction only. None of it has run through a routed
build, and the wider arrival range still has to meet the 350 ps insertion
limit and the timing after the tree.

ECO retry with the memory free
------------------------------

The ECO stage ran again on run 15's routed database with nothing beside it,
at eight threads. Its repair gave the same figures (setup -38.1 ps, hold
+4.2 ps, 755 threshold swaps and 936 new, resized or moved cells, 1,912
nets routed again). The router again reported ``DRT-1231`` on the SE pin of
``u_array/g_column[1].low_q[73]`` between 10% and 20% of its first pass and
stopped just after 20%. The stage's retry then routed that flop's five
nets again, and the second router ran past 30% of its first pass without
the error. The session's time ran out there, so the
stage has still not written a database.

Sign-off of run 17 after its swap ECO
-------------------------------------

The second full sign-off ran on ``bank_route_17`` after the swap ECO of
``6119b90`` (778 threshold swaps, every route kept), at seven cores in
1 h 10 min, with its views written one corner a session beforehand. It
ended in SIGNOFF FAIL with 24 checks passed, among them drc, lvs,
parasitics, routing, grid, equiv, rtl, gatesim (22 of 22), bench,
coverage, mutants, power, corners and sdc::

    OPEN  slack        33 of 36 items passed
          setup/func/SS: -0.023074 ns, u_comp/c1_found to u_comp/c2_fit; 30 of 31760 endpoints miss
          hold/func/FF and hold/shift/FF: -0.002503 ns, u_merge/merge_q_words[64]
          to u_merge/g_write_slot[1].g_byte[72].byte_q[0]; 2 endpoints miss
    OPEN  electrical   7 of 13 items passed
          slew/func/SS: 907 pins over; worst u_comp/g_capture[1].u_gate/u_icg_clone16/SE 2.482 ns
    OPEN  clocks       8 of 10 items passed
          slew/func/TT: 61.478 ps (at most 60); 4 of 14597 pins over
    FAIL  ir           2 of 3 items passed
          nothing fails under the pending row l2c_bank:ir: remove the row

The IR drop is 0.31% on VDD and 0.32% on VSS against 0.5%, which the grid
of ``587dd47`` predicted, and the stale pending row is now removed. Port
skew passes (32.2 ps in the run with the clocks and ir checks only, on the
database before the ECO). The 777 clock-gate SE pins among the slew
misses sit on scan-enable nets that reach up to 211 pins across the bank
since the gates were cloned; the flow never repaired them because the SDC
holds scan_en constant. Against run 15 the setup miss went from -94.8 ps to
-23.1 ps and the hold miss from -19.3 ps to -2.5 ps. The first swap ECO
database of the session failed lvs and parasitics with 1,943 open nets, as
described in runs/bank_route.rst, and its sign-off was stopped.
