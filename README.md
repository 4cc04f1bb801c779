Mainsheet-L2C
=============

Mainsheet-L2C is one compressed L2 cache slice of a GPU: 128 KB of data in
four identical bank partitions (`l2c_bank`, placed as `u_bank0` to `u_bank3`)
under a slice top (`l2c_slice`) that holds tags for up to 256 KB of
base-delta-immediate compressed lines. It is written in SystemVerilog for
ASAP7 at 943 ps, with 41 SRAM macros, and implemented with OpenROAD.

![l2c_slice after placement](runs/l2c_slice_place.png)

The slice after detailed placement (run `slice_place_15`), colored by cell
density: the four banks two by two, the nine tag macros in the north band,
and the top's logic in the north and south bands, with only repeaters and
taps in the channels between the banks.

Status
------

The design is **not signed off**, and the RTL is not frozen. The RTL, the
testbench, the models, the constraints and the flow exist at full size. Both
levels place within 47 ps of the clock at SS with ideal clocks, with scan
chains stitched by location. The bank has a clock tree that misses its
insertion and skew limits. The top does not route yet on its floorplan. No
GDS and no full `signoff run` exists. Figures below come from commit
`a956aa8` (RTL and testbench) and the flow of commit `2cc9689`; each run
record names its RTL.

Targets
-------

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| hit data throughput, reads over four banks | at least 64 bytes per cycle | 64.00 | bench `+test=workload` | met |
| read hit latency without contention | at most 11 cycles | 10 | bench `+test=workload` | met |
| bench runs on RTL | all pass, 40 s together | 11 of 11, 36 to 41 s | `signoff run --only design,bench` | met |
| line and branch coverage | 90% each | slice 99.5%, 99.1%; bank 99.6%, 99.4% | `signoff run --only coverage` | met |
| mutants over all modules, in control logic | 26 of 30, 14 of 20 | slice 28 of 30, 19 of 20; bank 30 of 30, 19 of 20 | `signoff run --only mutants` | met |
| bank cells at synthesis | plan 26,000, size limit 78,000 | 66,713 (`LANES` = 4) | `bank_route_0` | within the limit, over the plan |
| top cells at synthesis | plan 16,000, size limit 48,000 | 44,270 | `slice_place_13` | within the limit, over the plan |
| bank placed WNS at SS, ideal clocks | no worse than -47 ps at this stage | -45.4 ps (TNS -0.156 ns) | `bank_route_0` | met for this stage |
| slice placed WNS at SS, ideal clocks | no worse than -47 ps at this stage | -0.3 ps (TNS -0.0003 ns), estimate on trial bank views | `slice_place_15` | met for this stage |
| bank starting utilization | 53% | 52.97% with the macros counted (core 199.584 x 200.88 um); 35% counting the cells against the area outside the macros, as the plan's sizing did | `bank_route_0` | met by the first measure; the measure is decided at RTL freeze |
| channels between banks | at most 12 um, repeaters and clock buffers only | 11.904 and 10.8 um, buffers and taps only | `slice_place_15` | met on the trial outline |
| slice outline aspect | about 1.2 | 1.22 (424.1 x 516.2 um) | `slice_place_15` | trial; outline open |
| SLVT share | at most 28% of cells per level | bank 9.2%, top 11.0% | `bank_route_0`, `slice_place_15` | met at placement |
| bank clock insertion | at most 350 ps | about 432 ps mean, 404 to 507 ps late arrivals at SS | `bank_route_5` | open |
| bank clock skew | at most 80 ps | 104 ps | `bank_route_5` | open |
| slice clock insertion and skew | 595 ps, 80 ps, 100 ps across | top flops 560 to 730 ps, spread 171 ps, estimate on trial views | `slice_route_6` | open |
| slice global route | no overflow | 1,566,743 overflow, one round | `slice_route_7` | open |
| hold buffers, IR drop, DRC, LVS, flat timing | see the specification | not run | | open |

Closed and open
---------------

Closed: the specification and the interface; the reference model and its
88 tests; the two Murphi models, which found four faults in the plan as
first written (R19 to R22 of the review table) that the RTL fixes, each with
a bench run; the RTL of every unit at full size, with `LANES` = 4 from the
first synthesis; the eleven-run testbench, which passes on the RTL at the
throughput and latency targets, with coverage and mutant scores above their
bars; constraints by mode; the flow through placement at both levels with
scan stitched by location; placed timing within 47 ps of the clock at both
levels; the bank's core at 53% starting utilization.

Open, with what limits each:

- The slice does not route. Over a bank the top has only M7, which runs
  north to south, and global routing overflows over the west banks beside
  the column channel and in the north band (runs/slice_route.rst). The
  crossing nets need bank pins lined up with their other ends, or layers
  over the banks, and the top is 2.8 times its planned size.
- Clock trees. The bank's tree reaches its flops after about 432 ps against
  350, with 104 ps of spread, and scan hops across clock leaves took some
  12,300 hold buffers. The slice's trial tree misses 595 ps and 80 ps.
- Routing, GDS, views of the routed bank, and every layout and timing
  sign-off check at both levels. No full `signoff run` has been made.
  signoff/pending lists the misses that the flow has measured so far.
- The project's own sign-off scripts (`make flat-sta clock-report cell-mix
  ir-sum`, doc/signoff.rst) are written and seen to fail on bad inputs, but
  have not run on routed inputs.
- Size. The bank has 2.6 times and the top 2.8 times its planned cells.
- The slice outline of the specification is still the trial one; it is
  proposed from the measured bank area once the top routes.
- The four-state reset check passes an RTL copy whose missing reset reaches
  only the condition of an `if`, since RTL simulation takes the else arm on
  an unknown condition.

Verilator reads a part-select that Yosys writes wider than its source, with
a negative offset, as zeros. The RTL avoids the construct (`set_line` in
`l2c_tag_pipe` uses one constant part-select per line, proved equal to the
old form), so the mutant and gate-level simulations read the same logic as
the RTL.

Using it
--------

The test command is `make test` (`.ci/run` installs what it needs and calls
it). It runs two lanes side by side: the model's tests, the generated
cases, the four-state reset check and `signoff run --only
lock,design,bench,mutants,coverage` at both levels; and the bank's flow
through placement with its floorplan checks, then `signoff run --early` at
both levels.

| Command | What it does |
| --- | --- |
| `make test` | the checks of every landing |
| `make model` | both Murphi models with rumur (outside CI; installs rumur if asked) |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates tests/cases and fails if they differ |
| `make xcheck` | four-state reset check of the slice RTL in Icarus |
| `make scan-sim` | scan shift simulation of a gate netlist against its chain list |
| `make synth-bank place-bank abstract-bank` | the bank through placement and its trial views |
| `make cts-bank route-bank final-bank views-bank` | the bank's clock tree, routing, GDS and routed views |
| `make synth-slice place-slice` | the slice on the bank's trial views |
| `make cts-slice route-slice final-slice` | the slice's clock tree, routing and GDS |
| `make flat-sta clock-report cell-mix ir-sum` | the project's own checks on the sign-off runs' outputs |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Verilator 5, Icarus Verilog, Yosys with read_slang, OpenROAD
with OpenROAD-flow-scripts and its ASAP7 platform, Python 3 with pytest, and
rumur for the protocol models.

Documents: doc/spec.rst (the specification with floorplan and clocking),
doc/interface.rst (every port and register), doc/design_review.rst (the
review table), doc/models.rst (the protocol models), doc/signoff.rst (the
project's own sign-off scripts), runs/ (run records).
