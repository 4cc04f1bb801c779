Mainsheet-L2C flat sign-off checks
==================================

The ``signoff`` command judges each level alone. The bank is signed off by
itself, and the slice top is then timed with the bank as a Liberty view, so
neither run sees a path that crosses the boundary with real wires on both
sides, nor the clock tree of the whole slice. Four short scripts of our own
cover that, and the targets of the requirements that the command doesn't
measure. Each is a make target and reads what the sign-off runs leave behind,
so they run after ``signoff run`` has passed at both levels.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - make target
   * - Setup and hold slack, flat, over all paths and over cross-boundary
       paths, in ``func`` and ``shift`` at SS and FF
     - not negative
     - ``flat-sta``
   * - Clock insertion delay from the slice's ``clk`` port to every flop and
       SRAM clock pin
     - 595 ps
     - ``clock-report``
   * - Clock insertion delay inside a bank, from its ``clk`` pin to its flops
       and its eight ``fakeram_256x128`` clock pins
     - 350 ps
     - ``clock-report``
   * - Clock skew within a level
     - 80 ps
     - ``clock-report``
   * - Clock skew at a register pair across the hierarchy
     - 100 ps
     - ``clock-report``
   * - SLVT cells, per level
     - 28% of cells
     - ``cell-mix``
   * - Hold buffers, per level
     - under 10% of cell area
     - ``cell-mix``
   * - Static IR drop of the bank plus that of the top, per rail
     - 3% of the supply
     - ``ir-sum``

Each script prints a table, writes it under ``build/own_checks/`` and ends
with a line that says ``PASS`` or ``FAIL``. A missing input, a report without
the expected section, a line that doesn't parse or a tool that stops is a
``FAIL``, never a pass.

Inputs
------

The defaults follow the paths of a sign-off run without ``--out``. Any of them
can be set on make's command line.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``SLICE_SIGNOFF``, ``BANK_SIGNOFF``
     - ``build/signoff/l2c_slice``, ``build/signoff/l2c_bank``
   * - ``SLICE_NETLIST``, ``BANK_NETLIST``
     - ``layout/final.v`` under each
   * - ``SLICE_SPEF_slow``, ``SLICE_SPEF_fast``, and the same for ``BANK``
     - ``parasitics/SS.spef`` and ``parasitics/FF.spef`` under each
   * - ``SLICE_ODB``, ``BANK_ODB``
     - ``build/l2c_slice/final.odb``, ``build/l2c_bank/final.odb``
   * - ``OWN_JOBS``
     - 2 timing sessions at a time

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA, one session for each mode and
corner, four in all. It reads the SS or FF Liberty of the RVT, LVT and SLVT
cells with the two SRAM views, then the bank's netlist and the slice's, and
links the slice with ``l2c_bank`` as a module, so the four instances are real
logic. The slice's SPEF is read at the top and the bank's SPEF once for each
instance with ``read_spef -path u_bankN``. The slice SDC of the mode is then
sourced with ``clock_tree_built`` set, so clocks are propagated.

The slice SDC can't name the data macros inside a bank, which have a typical
view only. We set the bank SDC's derates on ``fakeram_256x128`` again after it,
10% on the delays and on the setup and hold times, so a bank path is timed as
it is at its own level.

A path crosses the boundary when it is launched in one level and captured in
another, or launched in one bank and captured in another. Slice ports count as
the top's. The banks have no feedthrough, so every such path passes a bank pin,
and we time the paths through all bank pins but ``clk``. That also takes in
the few paths that leave a bank and come back into it through the top. WNS is
the worst slack of those paths and TNS sums the worst negative slack of each
of their endpoints. The session also counts register clock pins without a
clock and loaded drivers without parasitics, and either being non-zero fails
the check, because the flat view would then be incomplete. Drivers that load
nothing, such as the tree builder's dummy loads and unused macro outputs, have
no net in the SPEF and are not counted.

A session holds about 400,000 instances and 12 GB. On one thread a ``func``
session took about 11 minutes on development inputs and a ``shift`` session
about 6, most of it in the first timing update and in the SDC's search for the
mean clock arrival. ``OWN_JOBS`` sessions run side by side. Note that sta
reads its script as it runs, so an edit to ``flat_timing.tcl`` breaks every
session that is still going.

``make flat-sta`` writes ``build/own_checks/flat_timing.txt`` and, for each
session under ``flat/MODE_CORNER/``, ``summary.tsv``, the three worst paths
of each path group (``paths_setup.txt``, ``paths_hold.txt``) and the five
worst cross-boundary paths (``cross_setup.txt``, ``cross_hold.txt``).

Clock report
------------

The ``func`` sessions also write each clock sink's latency. The latency at a
pin is the late arrival of the rising edge of ``clk`` there, with the SDC's
derates. Insertion from the port is measured from the arrival at the ``clk``
port, so the driving cell's delay is left out. Insertion inside a bank is
measured from the output of the top's cell that drives the bank's ``clk`` pin,
since a hierarchical pin has no timing node. That counts the top's wire to the
pin against the bank, which errs on the safe side.

The report gives the shortest and longest insertion of each bank instance, of
the top's flops and of its nine ``fakeregfile_128x64`` clock pins. Skew within
a level is the spread of latency over all of the level's sinks. This bounds the
skew of any register pair in it, and is stricter than a pairwise figure.

Register pairs across the boundary are found from the bank pins. Every
endpoint behind a bank pin is traced back to its startpoints, and a pair is
kept when the two lie in different levels or banks. The skew of a pair is the
capture latency minus the launch latency, so a positive skew eats into hold.
``build/own_checks/clock_report.txt`` lists a histogram of pair skew in 20 ps
bins and the five worst pairs.

Cell mix
--------

``scripts/cell_mix.tcl`` reads a level's final database in OpenROAD and
counts instances by master. Cells here are instances with signal pins that
are not macros, which leaves out taps, fillers and decaps. SLVT cells are
those whose master ends in ``_SL``.

Hold buffers are found by name. ``repair_timing -hold`` names each buffer it
inserts ``holdN``, and the bank's pass in front of the scan SI pins
(``repair_scan_hold`` in ``flow/lib/scan_stitch.tcl``) names its own
``hold_scanN``. No other script of the flow inserts hold buffers, and one that
does must use one of these names. Their area is taken as a share of the cell
area as defined above.

Flat IR drop
------------

The sign-off ``ir`` check gives the worst static drop of each supply net as an
item ``drop/NET`` in ``report.json``, with the figure in percent of the
supply. ``scripts/ir_sum.py`` adds the bank's figure and the top's for each
rail and compares the sum with 3%. The bank's own limit of 0.5% and the top's
2.5% are shares of that. A rail that is missing from either report fails the
check.

Scan shift simulation
---------------------

``signoff`` doesn't trace scan chains, so ``scripts/scan_sim.py`` shifts them
in a gate-level simulation. Its input is a netlist and the chain list that the
flow traces on the final database, from each ``scan_in`` port through buffers
and inverters to the ``scan_out`` port. Each row of the list gives the chain,
the position, the flop and the parity, which is the number of inversions
between the ``scan_in`` port and that flop's SI pin, mod 2. SDFH has only a QN
output, so the parity alternates along a chain.

The script writes the kit's cells as Verilog from the Liberty functions, takes
the SRAM models that the sign-off configuration names, and builds a Verilator
bench that holds ``scan_en`` high and drives every chain at once. Each chain
gets a stream of its own: alternating bits, then a pseudo-random run, then zeros
with a single one placed at a different cycle for each chain. The check passes
when every ``scan_out`` gives back what went in after exactly the listed number
of flops and with the listed parity, and when every listed flop holds the bit
that the list predicts at 13 sampled cycles. A chain that is too short or too
long, crossed with another, or inverted once too often fails, and the script
prints the length and parity that fit what came out.

The slice's list names a bank pin (``u_bank0/scan_in[0]``) where a chain runs
through a bank, and counts parity from the bank's ``scan_out`` pin after it.
The script takes the bank's part of the chain from the bank's own list, so the
slice's bench holds both netlists. ``make scan-sim`` takes its inputs from the
variables below, and ``make signoff`` sets them as the table shows. Left at
their defaults, they give the bank's placed database, written out as a
netlist, with the chain list of placement.

.. list-table::
   :header-rows: 1

   * - Variable
     - Bank
     - Slice
   * - ``SCAN_TOP``
     - ``l2c_bank`` (the default)
     - ``l2c_slice``
   * - ``SCAN_NETLIST``
     - ``build/signoff/l2c_bank/layout/final.v``
     - ``build/signoff/l2c_slice/layout/final.v`` and the bank's
   * - ``SCAN_CHAINS``
     - ``build/l2c_bank/scan_chains.txt``
     - ``build/l2c_slice/scan_chains.txt``
   * - ``SCAN_BLOCKS``
     - empty
     - ``l2c_bank=build/l2c_bank/scan_chains.txt``
   * - ``SCAN_OUT``
     - ``build/own_checks/scan_l2c_bank``
     - ``build/own_checks/scan_l2c_slice``

On the bank's clock-tree database, with 14,597 flops in eight chains, a run
took 5 minutes and 1.4 GB at two threads, most of it in the Verilator build.
The slice on its placement, with the four banks' netlists and 67,218 flops in
40 chains, took 17 minutes and 4.1 GB at one thread (``SCAN_THREADS``).

A missing or unparsed list, a listed flop or port that the netlist lacks, a
cell with no Liberty function or model, a failed build and a simulation that
ends early all fail the check.

Full sign-off run
-----------------

``make signoff`` builds both levels from a clean checkout and then runs every
check. The bank goes to GDS and its routed views first (``final-bank
views-bank``), then the slice (``final-slice``). The checks follow one at a
time, in this order: ``signoff run`` of the bank, ``signoff run`` of the slice,
``flat-sta``, ``clock-report``, ``cell-mix``, ``ir-sum``, and the scan shift
simulation of the bank and of the slice on the netlists that the sign-off runs
wrote (``scan-sim-bank``, ``scan-sim-slice``). The bank's run comes first
because the slice's ``levels`` check reads it.

A failing flow step stops the target. A failing check doesn't stop the checks
after it, because each of them fails by itself on an input that is missing,
but make still ends with an error and names each target that failed.
``SIGNOFF_JOBS`` (8) sets the cores of each ``signoff run``. The target is not
part of CI.

The bank's detailed route takes about 32 GB at its six threads and the slice's
about 12.6 GB, on a machine of 47 GB. ``signoff-flow`` routes the bank to its
end in one make (``final-bank views-bank``) and starts the slice's flow only
after it, so the two routes never run together, and the checks come after the
flow. No other large job should share the machine with the bank's route.

Resuming a build
----------------

The whole target takes about 14 hours, more than a working session, so each
session picks up the build folder where the last one left it. ORFS judges a
stage stale by file dates, and a fresh checkout is newer than every kept
output, so on dates alone each session would start again from synthesis. We
therefore stamp every stage with the content of what it reads
(``scripts/stages.py``), and the dates only carry out what the stamps decide.

A stamp is written to ``build/LEVEL/stamps/STAGE.json`` when the stage has been
built, and holds a hash of each of its inputs:

- the settings of the level's ``config.mk``, as ORFS evaluates them, that this
  stage is the first to see. ORFS erases a variable outside the stages that its
  ``variables.yaml`` lists for it, so a setting of the tree stage, for example,
  cannot act on placement. A setting without such a list counts from
  synthesis, and one of our own (``L2C_*``) from the first stage whose scripts
  name it;
- every file of the repository or the build folder that those settings name,
  and every script that these source: the RTL, the SDC, the hook scripts and,
  for the slice, the bank's views and GDS;
- the database and SDC that the stage reads from the stage before it;
- the stage's thread count and the versions of OpenROAD and Yosys.

The bank's placed, tree and routed views and its ECO stage are stamped the same
way, over the database they read and the scripts they run. Reports and pictures
are not: they follow their database by date as before, so a report whose script
changed must be deleted to be made again.

Each ORFS call in ``mk/flow.mk`` goes through ``stages.py run``. It first moves
every date in the level's build folder up to the present, in the order the
files had, so that make and ORFS see the build as newer than the checkout and
still see which output came from which. It then compares each stamp with the
inputs as they are now. The first stage whose stamp fails loses it, and so does
every stage after it, and their outputs are dated 1970 so that ORFS builds them
again. When every stage up to the one asked for holds, ORFS is not called at
all. After the call, each stage that ORFS built gets its stamp, unless a file
of the repository that it reads changed during the run.

Thread counts are pinned, because a stage's results change with them, and a
stage built at another count fails its stamp.

.. list-table::
   :header-rows: 1

   * - Stages
     - Variable
     - Threads
   * - every stage but detailed routing, and the views and ECO
     - ``FLOW_THREADS``
     - 8
   * - the bank's detailed route
     - ``BANK_ROUTE_THREADS``
     - 6
   * - the slice's detailed route
     - ``SLICE_ROUTE_THREADS``
     - 6

``make stamps-plan`` prints the verdict of every stage of both levels and
changes nothing. It must be given the ``BANK_VIEWS`` that the slice was built
on. After an edit of the slice's clock tree script on a slice built through
its tree stage, for example, it reads::

    stages l2c_slice: current synth floorplan place
    stages l2c_slice: not built grt route final
    stages l2c_slice cts: redo, changed file flow/l2c_slice/clock.tcl

An output without a stamp is never trusted, so the first run with stamps on a
build folder made before them rebuilds it from synthesis. For a build made
earlier in the same session from the same commit, ``make stamps-adopt``
records stamps by hand for each stage whose outputs are complete, in the order
ORFS writes them, and newer than every repository file the stage reads. It
replaces no existing stamp and is never run by a target of its own accord.

Status
------

No level is routed yet, so no figure above has been measured on a final
layout. The flat timing script has run only on development inputs, the placed
databases of both levels with a stock clock tree and parasitics estimated from
placement, and the IR sum only on report files written for its test. At full
size with ideal clocks and no parasitics, a ``func`` session took 73 seconds
and 2 GB.

The cell mix and the scan shift simulation have run on the bank's clock-tree
and global-route databases and on the slice's placement:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Hold buffers, share of cell area
     - Scan chains
   * - ``l2c_bank``, clock tree
     - 87,573
     - 11.2%
     - 12,638, 7.03%
     - 8 chains of 1,824 or 1,825 flops, as listed
   * - ``l2c_bank``, global route
     - 88,392
     - 11.2%
     - 12,638, 6.93%
     - 8 chains of 1,824 or 1,825 flops, as listed
   * - ``l2c_slice``, placement
     - 60,159
     - 11.0%
     - none yet
     - 40 chains, 32 of them through the banks, as listed
