Mainsheet-L2C
=============

Mainsheet-L2C is one compressed L2 cache slice of a GPU: 128 KB of data in
four identical bank partitions (`l2c_bank`, placed as `u_bank0` to `u_bank3`)
under a slice top (`l2c_slice`) that holds tags for up to 256 KB of
base-delta-immediate compressed lines. It is written in SystemVerilog for
ASAP7 at 943 ps, with 41 SRAM macros, and implemented with OpenROAD.

![l2c_bank after placement](runs/l2c_bank_place.png)

The bank after detailed placement (run `bank_place_5`), colored by cell
density: four columns of two `fakeram_256x128` macros, with two logic
strips between them.

Status
------

The design is **not signed off**, and the RTL is not frozen. The RTL, the
testbench, the reference model, the protocol models, the constraints and
the flow through placement exist at full size. The bank places at a WNS of
-14 ps at SS with ideal clocks. The slice top is placed only as a
trial, far from timing. No clock tree, routing, GDS or full sign-off run
exists yet. Bench and coverage figures come from commit `f5b0a0e`, the slice's mutant
score from `aca0981` (same RTL and testbench), bank placement from commit
`06e4481`; each run record names its RTL.

Targets
-------

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| hit data throughput, reads over four banks | at least 64 bytes per cycle | 64.00 | bench `+test=workload` | met |
| read hit latency without contention | at most 11 cycles | 10 | bench `+test=workload` | met |
| bench runs on RTL | all pass | 10 of 10, 33 to 38 s | `signoff run --only design,bench` | met |
| line and branch coverage | 90% each | 99.4%, 98.9% | `signoff run --only coverage` | met |
| mutants over all modules, in control logic | 26 of 30, 14 of 20 | slice 28 of 30, 19 of 20; bank passes with 2 survivors | `signoff run --only mutants` | met |
| bank cells at synthesis | plan 26,000, size limit 78,000 | 66,713 (`LANES` = 4) | `bank_place_5` | over the plan |
| top cells of its own at synthesis | plan 16,000, size limit 48,000 | 44,374 on the RTL of 15:02 | `slice_place_4` | over the plan |
| bank placed WNS at SS, ideal clocks | no worse than -47 ps at this stage | -14.2 ps (TNS -0.071 ns) | `bank_place_5` | met for this stage |
| slice placed WNS at SS, ideal clocks | no worse than -47 ps at this stage | -534.6 ps (TNS -106.5 ns) | `slice_place_10` | open |
| bank starting utilization | 53% | 50.2% at the start, 54% placed | `bank_place_3`, `bank_place_5` | core to be resized at RTL freeze |
| channels between banks | at most 12 um, repeaters and clock buffers only | 11.93 and 10.8 um, buffers and taps only | `slice_place_10` | met in the trial |
| slice outline aspect | about 1.2 | 1.22 (430.6 x 524.9 um) | `slice_place_10` | trial, fixed at RTL freeze |
| SLVT share | at most 28% of cells per level | bank 9.2%, top 8.3% | `bank_place_5`, `slice_place_10` | met at placement |
| insertion delay, skew, hold, hold buffers, IR drop, DRC, LVS | see the specification | not run | | open |

Closed and open
---------------

Closed: the specification and the interface; the reference model and its
88 tests; the two Murphi models, which found four faults in the plan as
first written (R19 to R22 of the review table) that the RTL fixes; the RTL
of every unit at full size, with `LANES` = 4 from the first synthesis; the
ten-run testbench, which passes on the RTL at the throughput and latency
targets, with coverage and mutant scores above their bars; constraints by
mode; the flow through placement at both levels; and the bank's placed
timing for this stage.

Open, with what limits each:

- Slice timing, -535 ps at placement. The worst paths cross the slice in one
  cycle: the fill address goes north to the MSHR match and back south to the
  bank fill ports, the response grant fans out to 512 bits, and the lookup
  decision at E2 is 16 to 19 levels deep. See runs/slice_place.rst.
- Size. The bank has 2.6 times and the top 2.8 times its planned cells. The
  six line buffers of a bank are 6,900 flops by themselves, and the top's
  tag pipeline holds 26,000 cells.
- One protocol counterexample (R21, a waiting miss overtaken on its own
  line) has no directed testbench run of its own yet.
- CI takes about 45 minutes plus the mutant runs, against an aim of 20; the
  bank's global placement is 17 of them.
- Scan stitching, clock trees, routing, GDS and every layout and timing
  sign-off check. No full `signoff run` has been made.

Verilator reads a part-select that Yosys writes wider than its source, with
a negative offset, as zeros. The RTL avoids the construct (`set_line` in
`l2c_tag_pipe` uses one constant part-select per line, proved equal to the
old form), so the mutant and gate-level simulations read the same logic as
the RTL.

Using it
--------

The test command is `make test` (`.ci/run` installs what it needs and calls
it). It runs the model's tests, the generated cases, `signoff run --only
lock,design,bench,mutants` at both levels, the bank's flow through placement with
its floorplan checks, and `signoff run --early` at both levels.

| Command | What it does |
| --- | --- |
| `make test` | the checks of every landing |
| `make model` | both Murphi models with rumur (outside CI; installs rumur if asked) |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates tests/cases and fails if they differ |
| `make synth-bank place-bank abstract-bank` | the bank through placement and its trial abstract |
| `make synth-slice place-slice` | the slice on the bank's abstract |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Verilator 5, Yosys with read_slang, OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform, Python 3 with pytest, and
rumur for the protocol models.

Documents: doc/spec.rst (the specification with floorplan and clocking),
doc/interface.rst (every port and register), doc/design_review.rst (the
review table), doc/models.rst (the protocol models), runs/ (run records).
