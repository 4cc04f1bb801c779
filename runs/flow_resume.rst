Flow resume by stage stamps, and CI at global placement
=========================================================

``make signoff`` needs about 14 hours, and ORFS alone cannot resume it in a
later session. It judges a stage by file dates, and a fresh checkout is newer
than every kept output, so each session started again from synthesis. On a
clone made after the bank below was built, ORFS's own dry run of ``place``
listed every step from ``do-yosys`` and ``do-1_synth`` to ``do-3_place``. The
flow now stamps each stage with the content of its inputs
(``scripts/stages.py``, doc/signoff.rst, section "Resuming a build"), and CI
stops the bank at global placement.

The builds below are our own, in ``/var/cache/l2c-h1`` at four threads
(``FLOW_THREADS=4``), from the RTL and flow of this branch. The bank went from
RTL through placement and its placed views, and later through its tree stage
and tree views. The slice was built on the placed views through placement,
and then again on the tree views through its tree stage (the slice column).
No stage was routed.

.. list-table:: Steps of the builds, four threads
   :header-rows: 1

   * - Step
     - Bank
     - Slice
   * - synthesis (yosys)
     - 3 min 57 s
     - 3 min 4 s
   * - floorplan, macros, taps, grid
     - 1 min 56 s
     - 1 min 32 s
   * - global placement without pins, pins
     - 1 min 12 s
     - 2 min 0 s
   * - global placement (3_3)
     - 11 min 35 s
     - 7 min 25 s
   * - repair_design (3_4)
     - 2 min 45 s
     - 1 min 51 s
   * - detailed placement (3_5)
     - 2 min 14 s
     - 3 min 50 s
   * - tree stage (4_1)
     - 50 min 2 s
     - 13 min 6 s
   * - three views (abstract)
     - about 2 min
     -

A build from before the stamps
------------------------------

The bank and the slice were first built with the flow as it stood before the
stamps. An output without a stamp is never reused. With the bank's stamps
moved aside, the plan reads::

    stages l2c_bank: not built grt route final eco routed_views
    stages l2c_bank synth: redo, no stamp
    stages l2c_bank floorplan: redo, after synth
    stages l2c_bank place: redo, after floorplan
    stages l2c_bank cts: redo, after place
    stages l2c_bank placed_views: redo, after place
    stages l2c_bank tree_views: redo, after cts

Since the build came from the same commit earlier in the session, we stamped
it by hand with ``make stamps-adopt`` from the worktree that made the branch,
whose files are older than the build::

    stages l2c_bank synth: adopted
    stages l2c_bank floorplan: adopted
    stages l2c_bank place: adopted
    stages l2c_bank cts: not adopted, outputs missing
    stages l2c_bank placed_views: adopted
    stages l2c_slice synth: adopted
    stages l2c_slice floorplan: adopted
    stages l2c_slice place: adopted

This step is manual and no target runs it. It refuses outputs that are older
than a repository file they read. On a copy of the unstamped bank, the same
command from a clone made after the build adopted nothing::

    stages l2c_bank synth: not adopted, constraints/l2c_bank.func.sdc is newer than the outputs
    stages l2c_bank floorplan: not adopted, synth is not current
    stages l2c_bank place: not adopted, floorplan is not current
    stages l2c_bank placed_views: not adopted, place is not current

The stamps hold paths as ``$ROOT`` and ``$BUILD``, so those adopted on the copy
from the worktree were byte for byte those of the build itself.

A fresh clone over the kept build
---------------------------------

``make abstract-bank`` from a clone made after the build (every source newer
than every output) called neither ORFS nor any file rule, in 1.6 s::

    stages l2c_bank: current synth floorplan place placed_views
    stages l2c_bank: synth and the stages before it current, ORFS not called
    make[1]: '/var/cache/l2c-h1/l2c_bank/synth.v' is up to date.
    stages l2c_bank: place and the stages before it current, ORFS not called
    make[1]: '/var/cache/l2c-h1/l2c_bank/utilization.txt' is up to date.
    make[1]: '/var/cache/l2c-h1/l2c_bank/place_check.txt' is up to date.
    make[1]: '/var/cache/l2c-h1/l2c_bank/place_report.txt' is up to date.
    make[1]: '/var/cache/l2c-h1/l2c_bank/paths.txt' is up to date.
    make[1]: '/var/cache/l2c-h1/l2c_bank/place.png' is up to date.
    make[1]: '/var/cache/l2c-h1/l2c_bank/l2c_bank.lef' is up to date.

After ``touch`` on two RTL files, the SDC, ``config.mk``, ``scan.tcl``,
``macro_clocks.tcl`` and ``abstract.tcl``, with their content unchanged, the
same target again rebuilt nothing, with the same lines, in 1.5 s.

What a change rebuilds
----------------------

``make cts-bank`` from the clone then ran ORFS for the tree stage alone and
stamped it, and the tree views after it (54 min 53 s in all)::

    stages l2c_bank: current synth floorplan place placed_views
    stages l2c_bank: place and the stages before it current, ORFS not called
    ...
    stages l2c_bank cts: stamped
    stages l2c_bank tree_views: stamped

A line of comment added to ``flow/lib/abstract.tcl`` made ``make
abstract-bank`` build the three placed views again (2 min 13 s), while the
stages stayed current. The new views were identical to the old ones, so the
slice's stamps, which hold the views' content, stayed current::

    stages l2c_bank: current synth floorplan place
    stages l2c_bank placed_views: redo, changed file flow/lib/abstract.tcl
    ...
    stages l2c_bank placed_views: stamped

``make stamps-plan`` after single edits in the clone, each undone before the
next:

.. list-table::
   :header-rows: 1

   * - Edit
     - Bank
     - Slice
   * - a comment line in ``flow/lib/macro_clocks.tcl``, which only
       ``clock_pre.tcl`` and ``clock.tcl`` source
     - cts: redo, changed file flow/lib/macro_clocks.tcl; tree_views after it
     - current
   * - ``L2C_MACRO_CLOCK_OFFSET`` 30 to 31
     - cts: redo, changed variable L2C_MACRO_CLOCK_OFFSET
     - current
   * - ``PLACE_DENSITY`` 0.60 to 0.62 (ORFS lists it for floorplan and
       placement)
     - floorplan: redo, changed variable PLACE_DENSITY, and every stage after
     - current
   * - a comment line in the bank's ``config.mk``
     - current
     - current
   * - ``FLOW_THREADS=8`` against the stamped 4
     - synth: redo, changed threads, and every stage after
     - synth: redo, changed threads, and every stage after
   * - a comment line in ``flow/l2c_slice/clock.tcl`` or in
       ``flow/l2c_slice/clock_tree.tcl``, which it sources
     - current
     - cts: redo, changed file flow/l2c_slice/clock.tcl (or clock_tree.tcl);
       synth, floorplan and place current

The first row is the check failing on a bad input. ``macro_clocks.tcl`` is
named in no setting, so a stamp of the settings and the files they name would
have missed it. The stamp follows every ``source`` line of the hook scripts.

The slice on the bank's tree views
----------------------------------

``make cts-slice BANK_VIEWS=.../l2c_bank/cts_views`` changed the views that the
slice reads, and the slice started again from synthesis::

    stages l2c_slice: not built cts grt route final
    stages l2c_slice synth: redo, changed file $BUILD/l2c_bank/cts_views/l2c_bank.lef, file $BUILD/l2c_bank/cts_views/l2c_bank_fast.lib, file $BUILD/l2c_bank/cts_views/l2c_bank_slow.lib, file $BUILD/l2c_bank/l2c_bank.lef and 7 more
    stages l2c_slice floorplan: redo, after synth
    stages l2c_slice place: redo, after floorplan

The run rebuilt synthesis, floorplan, placement and the tree stage, stamped
each, and made the channel check and both clock reports (36 min 57 s). With
it, a comment line in the slice's ``clock.tcl`` (the tree stage's
``POST_CTS_TCL``) gives a plan that keeps the slice up to its placement::

    stages l2c_bank: current synth floorplan place cts placed_views tree_views
    stages l2c_bank: not built grt route final eco routed_views
    stages l2c_slice: current synth floorplan place
    stages l2c_slice: not built grt route final
    stages l2c_slice cts: redo, changed file flow/l2c_slice/clock.tcl

This is the plan only; the tree stage was not run again on the edit. The
plan must be given the ``BANK_VIEWS`` that the build used. Without it, it
compares the slice with the placed views and reads ``synth: redo, changed
file $BUILD/l2c_bank/cts_views/l2c_bank.lef ...`` for every stage.

The first slice build on the placed views was stopped in its tree stage after
50 minutes. Its hold repair had inserted buffers for 40 minutes against -543 ps
of hold at the bank pins, which a tree built on ideal bank clocks gives, and
had moved TNS from -1,168 ns to -743 ns. The tree stage of the slice belongs
on the tree or routed views.

CI at global placement
----------------------

CI's bank flow (``ci-flow``) now stops at ORFS's ``3_3_place_gp``, the step
whose hook (``POST_GLOBAL_PLACE_TCL``, ``scan.tcl``) stitches the scan chains;
``3_1`` runs no hook of the bank. On its database CI runs the constraint,
macro and supply checks of ``ci_check.tcl`` with its STA warnings check, the
floorplan check with its flipped-macro case, and ``signoff run --early``. The
slice's synthesis and early run read views of that placement.

Two checks cannot hold on a global placement, where cells overlap and sit off
their rows, and one needed a change:

- Legality (``check_placement``) and the macros' 2 um keep-outs. On the
  global placement 239 cells lay within 2 um of a data macro, 103 of them on one.
  Both checks now run on every detailed placement of the bank
  (``place_check.txt``, made by ``place-bank``; clean on our build, 3 min 55
  s), and ``check_floorplan.py --global-placement`` leaves the keep-outs out.
- Supplies. The flow connects the supply pins of the cells added after the
  floorplan only after detailed placement (``post_place.tcl``), and the grid
  check counts unplaced cells as open. On the global placement as it is, the
  check failed with 21,470 faults (6,086 cells on no supply net, then
  ``PSM-0069`` on both nets). The check now connects them by the flow's own
  rules and checks the grids with ``-floorplanning``::

      macros: 8 checked
      [INFO PSM-0040] All shapes on net VSS are connected.
      [INFO PSM-0040] All shapes on net VDD are connected.
      ci checks: clean

The floorplan check passed on the global placement's DEF and failed on the
copy with a macro turned round::

    utilization 55.7% of a 199.58 x 200.61 um core
    keep-outs not judged on a global placement
    scan flops 14597, chains stitched
    check_floorplan l2c_bank: PASS
    ...
    FAIL macros: pins of u_array/g_column\[0\].u_high/u_macro face 0.0 um of logic
    check_floorplan l2c_bank: FAIL

The flow lane of CI ran in a fresh folder with ``FLOW_BUILD`` and four
threads (``MAKEFLAGS=FLOW_THREADS=4 python3 scripts/run_ci.py bank-flow
bank-early slice-synth slice-early``), 25.1 minutes in all::

    ==> bank-flow: pass after 17.9 min
    ==> bank-early: pass after 2.4 min
    ==> slice-synth: pass after 3.1 min
    ==> slice-early: pass after 1.7 min
    4 passed, 0 failed

``bank-early`` passed placement (taps, judged on the 71,424 of 71,604 cells
that lie on a row), exceptions, constrained and sdc. In that run the slice's
early run did not find the bank's Liberty under ``build/l2c_bank``, which
the placed bank no longer leaves in CI, and judged 12 constrained items. It
now gets the views of the global placement by ``-D bank_views``, and judges
19 of 19 (1.2 min).

.. list-table:: What leaves the flow lane of CI, from our bank build at four threads
   :header-rows: 1

   * - Step
     - Time
   * - repair_design (3_4)
     - 2 min 45 s
   * - detailed placement (3_5)
     - 2 min 14 s
   * - legality and keep-outs (``place_check.txt`` against CI's check of the
       global placement)
     - about 3 min 20 s
   * - place report, path summary and pictures, which the slice's synthesis
       pulled in through ``abstract-bank``
     - about 2 min

That is about ten minutes of the lane at four threads. Global placement
remains the largest step (9 min 4 s here, 11 min 35 s in our first build).

Not shown
---------

- No stage was routed, so the stamps of global and detailed routing, the final
  stage, the ECO and the routed views were not exercised, nor ``make signoff``
  as a whole. The order of the routes in ``signoff-flow`` is unchanged.
- CI's flow lane was timed at four threads, not at CI's eight, and not
  beside the function lane; the whole of ``.ci/run`` was not run.
- The runs went from a clone with no sign-off lock beside it, so the lock
  check was not applicable.
- A stamp holds the versions of OpenROAD and Yosys, but not the ORFS scripts
  or the platform's files.
- Reports and pictures are not stamped. A report whose script changes must be
  deleted to be made again.
