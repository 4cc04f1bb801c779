l2c_bank placement trials
=========================

The bank was taken from RTL to detailed placement by the make targets of
``mk/flow.mk``, on copies of the RTL while it was still being written. Runs 1
and 2 used a copy with ``LANES`` = 8, and run 3, which is also the timed
``make ci-flow`` trial, used one with ``LANES`` = 4. Timing is at SS with scan
flops, the RTL's clock gates, 5% OCV, 30 ps of setup uncertainty and ideal
clocks. No clock tree, global route or extraction was run, so every figure
below is a placement estimate, and paths through the data macros rest on their
typical-only view with a 10% derate on their delays but none on their setup and
hold times.

Synthesis
---------

Synthesis keeps the unit hierarchy, so cells are counted per unit from the
yosys statistics (``scripts/cells_per_unit.py``). Areas are before scan, and
the swap to SDFH adds 0.073 um2 a flop.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Cells, LANES = 8
     - Cells, LANES = 4
     - Area (um2), LANES = 4
   * - ``u_merge``
     - ``l2c_merge``
     - 23,109
     - 22,299
     - 3,757
   * - ``u_comp``
     - ``l2c_comp``
     - 17,420
     - 13,060
     - 1,671
   * - ``u_decomp``
     - ``l2c_decomp``
     - 8,961
     - 9,774
     - 1,321
   * - ``u_rotate``
     - ``l2c_seg_rotate``
     - 7,864
     - 7,864
     - 964
   * - ``u_ctrl``
     - ``l2c_bank_ctrl``
     - 4,165
     - 4,276
     - 561
   * - ``u_out``
     - ``l2c_bank_out``
     - 3,851
     -
     -
   * - ``u_array``
     - ``l2c_seg_array`` (8 macros)
     - 2,116
     - 2,117
     - 11,391
   * - total
     -
     - 67,505
     - 59,402
     - 19,666

The bank is still 2.3 times the planned 26,000 cells, mostly in the line
buffers and byte merge of ``l2c_merge``. The figures moved with every copy of
the RTL (101,288 and 73,665 cells in earlier copies with eight lanes).

Floorplan
---------

The core was sized from the synthesized area of an eight-lane copy: 22,050
um2 of cells with scan and macros need 41,600 um2 at 53%. We kept the planned
structure (four macro columns in two abutted pairs, pins facing two logic
strips, macros flush with the south core edge) and chose the aspect so that
four banks and the bands give a slice of 1.2. That gives a core of 202.824 x
205.2 um with strips of 68 um and a band of 37 um above the macro columns,
inside a 2.16 um margin. The copy of runs 1 and 2 started at 51.9% (21,588
um2) and the four-lane copy of run 3 at 50.2% (20,908 um2), so the outline
should be sized again once the RTL is frozen.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and change
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Utilization
     - GPL congestion
     - CI checks
   * - 1
     - 8 lanes, die equal to core
     - -633.8
     - -2,076.7
     - 84,200
     - 56%
     - 1.20
     - 45,441 supply faults
   * - 2
     - 8 lanes, 2.16 um core margin, ``global_connect`` after placement
     - -610.0
     - -2,128.2
     - 84,477
     - 56%
     - 1.20
     - clean
   * - 3
     - 4 lanes, ``scan_en`` buffered
     - -91.2
     - -19.5
     - 66,395
     - 53%
     - 1.17
     - clean

Run 3 has 10.1% SLVT cells, 14,378 scan flops, 539 clock gates and 11,337
buffers. Hold with ideal clocks was -2.3 ps in runs 2 and 3.

Run 1 failed the supply check in two ways::

    supplies: u_out/place41158/VDD is not on a POWER net
    [WARNING PSM-0038] Unconnected shape on net VSS at (18.738um, -0.009um) - (82.674um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The buffers that ``repair_design`` adds come without supply connections, and
the flow only connects them later. We now run ``global_connect`` after
detailed placement. The VSS rail on the south core edge lay half outside the
die, and pdngen dropped its vias (``PDN-0195``), so we gave the core a margin
of 2.16 um, which sits on the common grid of rows and M4 tracks.

Three problems showed up before placement. ``swapMaster`` refuses a master
with more pins (``ODB-0045 Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L ->
SDFHx1_ASAP7_75t_L``), so the scan swap rebuilds each flop under its own name.
With SI left open, the floorplan's ``check_setup`` reported ``There are 13848
unconstrained endpoints``, so SI takes the flop's own QN until the chains are
stitched. The stock repair before placement works on wire-load models and ran for
over ten minutes with WNS stuck near -230 ps, so we drop the synthesis buffers
instead (``REMOVE_ABC_BUFFERS``) and leave repair to ``repair_design`` after
global placement.

Worst paths
-----------

``flow/lib/path_summary.tcl`` folds the violating endpoints by start and end
register. Depth counts the cells on the worst path, without placement
buffers. These are the paths of run 3, which need RTL changes.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Endpoints
     - Depth
   * - ``u_decomp/chunk_q``
     - ``u_decomp/wb_data``, ``g_narrow.hold_q``, ``ret_data``, ``skid_data``
     - -91.2
     - 441
     - 22
   * - ``u_decomp/chunk_q``
     - ``u_merge/merge_q_words``
     - -76.5
     - 109
     - 22
   * - ``u_comp/base_found_q``
     - ``u_comp/c2_fit``, ``g_capture[*].word_q``
     - -37.5
     - 24
     - 20
   * - ``u_comp/code_hot``
     - data macro inputs in ``u_array``
     - -12.0
     - 1
     - 8

In ``l2c_decomp`` each bit of ``chunk_q`` drives every lane, and placement puts
three buffers (about 150 ps) on it before the first gate. The lane adder then
ripples through eight MAJ cells. A copy of ``chunk_q`` for each lane, or the
selected words registered in each lane, takes back most of the 91 ps. The
``l2c_comp`` fit check from ``base_found_q`` is 37 ps short and should be
split the same way.

The eight-lane copy of runs 1 and 2 was far worse (-634 ps, and -359 ps before
placement with no wires at all). There the E6 register's kind and half select
fed the decompressor, which drove the return, writeback and write-slot merge
registers in one cycle (36 cells), and ``read_slot`` reached the compressor's
first candidate register through 28 cells. The four-lane RTL already registers
those paths.

Congestion
----------

Global placement could not reach its routability target in any run. In run 3::

    [INFO GPL-0042] Number of overflowed tiles: 10859 (8.15%)
    [INFO GPL-0048] Routing congestion (1.1655) lower than previous minimum (1.174). Updating minimum.
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The RUDY map is hottest in the middle of both strips, where the 1,024-bit
rotation and merge meet the decompressor, and over the central macro pair,
which the rotation crosses on M5 and M6. The south-west corner of the west
strip is nearly empty, since most of the logic is pulled north towards the
2,280 pins. The bank was not routed, so whether M2 to M6 can carry this is
open.

CI checks
---------

Each check of ``make ci-flow`` was seen to fail on a bad input, on the
database of run 3 unless noted.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check printed
   * - a data macro turned round in a copy of the DEF
     - ``FAIL macros: pins of u_array/g_column\[0\].u_high/u_macro face 0.0 um of logic``
   * - a misspelled port in a copy of the SDC (run 2)
     - ``[WARNING STA-0366] port 'cmd_valdi' not found.``, which the make rule fails on
   * - the output delays left out of a copy of the SDC
     - ``constraints: Warning: There are 1088 unconstrained endpoints.``
   * - run 1 itself
     - ``[ERROR PSM-0069] Check connectivity failed on VSS.`` and 45,441 pins off their supply nets

The early sign-off (``signoff run signoff/l2c_bank.toml --early``) passed on
the database of run 2 in both modes: lock, taps, exceptions, constrained and
sdc. The slice's early run on its synthesized netlist passed the same checks
once the bank's view of the typical corner was added to its configuration;
without it the run stops with ``a macro's lib has no entry for TT``.

CI time
-------

Run 3 was ``make ci-flow`` at eight threads, on a machine that others were
loading to 11 or 12 of its 15 cores. It took about 37 minutes, against the
aim of 20. Global placement alone took 17.5 minutes, most of it in the
routability loop that never reached its target. That trial also wrote the
timing report and the pictures, which ``ci-flow`` no longer does (about two
minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - synthesis (yosys and the scan swap)
     - 328
   * - floorplan, macros, taps, power grid
     - 101
   * - global placement without pins, pin placement
     - 167
   * - global placement
     - 1,049
   * - repair_design and the ``scan_en`` tree
     - 165
   * - detailed placement
     - 99
   * - CI checks (constraints, macros, supplies, legality) and DEF
     - about 180
   * - floorplan check, good and bad DEF
     - 6

RTL timing passes, runs 4 and 5
-------------------------------

Runs 4 and 5 took the committed four-lane RTL through the same targets
(``make synth-bank place-bank`` into a build folder of their own, 3
threads), after two timing passes on the bank RTL. Run 3 had shown the
decompressor's chunk select as the worst start point::

    u_decomp/chunk_q -> ret_data, wb_data, hold_q, skid_data     -91 ps, depth 22

The select drove four lanes of 68 mux inputs each, and placement spent about
150 ps on its buffer tree. Run 4 keeps the line register unpacked for its
code one cycle ahead and decodes chunk and code one-hot; run 5 gives every
16-bit unit of each lane its own copy of the chunk select (``l2c_select_copy``
instances, which hierarchical synthesis keeps apart) and decodes the rotation
select per 16-bit group (``l2c_rotate_select``).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Cells at synthesis
     - Placed cells
     - SLVT
   * - 3
     - -91.2
     - -19.5
     - 59,402
     - 66,395
     - 10.1%
   * - 4
     - -65.9
     - -2.86
     - 65,275
     - 71,523
     - 12.8%
   * - 5
     - -14.2
     - -0.071
     - 66,713
     - 72,225
     - 9.2%

Run 5 leaves 14 endpoints below zero::

    start -> end                                          slack ps   ends  depth
    u_comp/base_found_q -> u_comp/c2_fit                     -14.2      1     18
    u_ctrl/job_ptr[*] -> u_decomp/g_line[*].quarter_delta     -7.6      8     10
    u_comp/base_found_q -> u_comp/g_capture[*].word_q         -5.6      4     16
    u_ctrl/job_ptr[*] -> u_array/g_column[*].u_low/u_macro    -1.6      1      7

Both start points feed wide selects: the base select fans out to every unit
of the compressor's base word, and the write pointer to the rotation. A copy
of the base select taken per unit of the base word, and a registered write
amount, are the next steps. Placement is at 54% utilization; the picture
(runs/l2c_bank_place.png) is run 5.

Not done
--------

Setup was not repaired after placement, and the clock tree, hold repair,
global and detailed routing were not run. Hold was only seen with ideal
clocks. In runs 1 and 2 the ``scan_en`` net of about 14,000 pins was left
unbuffered, because case analysis holds it constant, and broke the slew limit
by 43 ns. Since run 3 a second ``repair_design`` with the constant lifted
buffers it (575 buffers). Scan chains are not stitched, and SI takes each
flop's own QN until they are. The clock pin of runs 1 and 2 stood 0.15 um
outside the die, which the abstract of run 2 still shows (its obstructions reach
209.67 um); the pin is now forced onto the die boundary.
