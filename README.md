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
chains stitched by location. The bank now has a clock tree, a global route
without overflow and a detailed route in progress, but its timing on routed
wires misses by about 0.9 ns, because nets between its two logic strips
detour around the middle macro columns. The top does not route yet. No GDS
and no full `signoff run` exists at either level. Figures below come from
the RTL of commit `a956aa8` and the flow of this commit; each run record
names its RTL and flow.

Targets
-------

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| hit data throughput, reads over four banks | at least 64 bytes per cycle | 64.00 | bench `+test=workload` | met |
| read hit latency without contention | at most 11 cycles | 10 | bench `+test=workload` | met |
| bench runs on RTL | all pass, 40 s together | 11 of 11, 36 to 41 s | `signoff run --only design,bench` | met |
| line and branch coverage | 90% each | slice 99.5%, 99.1%; bank 99.6%, 99.4% | `signoff run --only coverage` | met |
| mutants over all modules, in control logic | 26 of 30, 14 of 20 | slice 28 of 30, 19 of 20; bank 30 of 30, 19 of 20 | `signoff run --only mutants` | met |
| bench on netlists from random starts | all pass | bank 22 of 22 on its tree and global-route netlists; slice 22 of 22 on its placement | `signoff run --only gatesim` | met on these netlists, not on final ones |
| bank cells at synthesis | plan 26,000, size limit 78,000 | 66,713 (`LANES` = 4) | `bank_route_0` | within the limit, over the plan |
| top cells at synthesis | plan 16,000, size limit 48,000 | 44,270 | `slice_place_13` | within the limit, over the plan |
| bank starting utilization | 53% | 52.97% with the macros counted (core 199.584 x 200.88 um) | `bank_route_0` | met |
| channels between banks | at most 12 um, repeaters and clock buffers only | 11.952 and 10.8 um | `slice_route_12`, `slice_route_14` | met on the trial outlines |
| slice outline aspect | about 1.2 | 1.20 (484.2 x 581.0 um, proposed) | `slice_route_14` | proposed, not yet routed |
| SLVT share | at most 28% of cells per level | bank 11.2%, top 11.0% | `bank_route_8`, `slice_route_12` | met before routing |
| hold buffers | under 10% of cell area | bank 7.0% | `bank_route_8` (tree database) | met before routing |
| bank clock insertion | at most 350 ps | 363 ps mean (midway), late arrivals 339 to 455 ps at SS, placement parasitics | `bank_route_8` | open |
| bank clock skew | at most 80 ps | 116 ps first to last flop, 70 ps from 5% to 95% | `bank_route_8` | open |
| slice clock insertion and skew | 595 ps, 80 ps, 100 ps across | top flops 739 to 807 ps at SS (68 ps spread), estimate on interim bank views | `slice_route_14` | insertion open |
| bank global route | no overflow | 0 | `bank_route_8` | met |
| bank timing on global-route wires | no negative slack | setup -864 ps, hold -750 ps before repair | `bank_route_8` | open |
| slice global route | no overflow | 148,407 in one round (from 1,566,743) | `slice_route_14` | open |
| DRC, LVS, IR drop, flat timing | see the specification | not reached | | open |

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
levels; the bank's core at 53% starting utilization; the bank's clock tree
and global route without overflow. On the bank's tree and global-route
databases, `signoff run --only` of gatesim, equiv, rtl, structure and
crossings passes, and the scan shift simulation passes through all eight
chains (14,597 flops).

Open, with what limits each:

- Bank timing on routed wires. 1,692 nets cross the two middle macro
  columns, where M6 is the only horizontal layer, and global routing sends
  many of them round the columns (a 57 um net took 476 um of route).
  Setup on global-route parasitics is -864 ps and hold -750 ps, against
  -15 ps on placement estimates. The floorplan needs more crossing room
  between the strips (runs/bank_route.rst). A trial with the bank's macro
  band moved from its north edge to its middle cut the crossing nets from
  1,584 to 972 and the setup lost on global-route wires from 199 ps to 40 ps
  (`bank_route_11`, `bank_route_12`, ideal clocks); it goes into the next run. The detailed route was started
  anyway to learn its run time and memory, and was stopped in its second
  pass (38,673 violations after the first, 41 minutes and 31.7 GB at 8
  threads).
- The slice does not route. The top's global router took M7 away over the
  banks, whose views block M1 to M6. With a route view of the bank that leaves
  M6 to region adjustments, repeaters for every crossing net in the bands
  and taller bands, the overflow fell from 1,566,743 to 148,407, nearly all
  of it horizontal in the middle of both bands (runs/slice_route.rst).
- Clock trees. The bank's tree is 13 ps over its 350 ps insertion and
  36 ps over its 80 ps skew on placement parasitics. The top's flops are
  clocked 739 to 807 ps after the port against 595 ps, since the south band
  lies 500 um from it.
- No GDS, routed views or full `signoff run` at either level, so drc, lvs,
  ir, slack and the project's flat timing, clock report and IR sum have not
  run on routed inputs. The slice's rtl check fails in cycle 0 on
  `u_bank<b>/cmd_op[2]`, a register without reset whose D is constant
  (an RTL change is proposed, not made). `make signoff` still builds the
  slice on the bank's views from placement; it must take the routed views
  before its first full run.
- RTL freeze and the outline. Both wait for the routed runs above, which
  may still ask for RTL changes in the bank's rotation and the top's
  command register. The proposed outline is 484.176 x 581.04 um
  (doc/spec.rst).
- Size. The bank has 2.6 times and the top 2.8 times its planned cells.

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
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at both levels and every check of the project's own (outside CI; doc/signoff.rst) |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Verilator 5, Icarus Verilog, Yosys with read_slang, OpenROAD
with OpenROAD-flow-scripts and its ASAP7 platform, Python 3 with pytest, and
rumur for the protocol models.

Documents: doc/spec.rst (the specification with floorplan and clocking),
doc/interface.rst (every port and register), doc/design_review.rst (the
review table), doc/models.rst (the protocol models), doc/signoff.rst (the
project's own sign-off scripts), runs/ (run records).
