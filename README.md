Mainsheet-L2C
=============

Mainsheet-L2C is one compressed L2 cache slice of a GPU: 128 KB of data in
four identical bank partitions (`l2c_bank`, placed as `u_bank0` to `u_bank3`)
under a slice top (`l2c_slice`) that holds tags for up to 256 KB of
base-delta-immediate compressed lines. It is written in SystemVerilog for
ASAP7 at 943 ps, with 41 SRAM macros, and implemented with OpenROAD.

![l2c_bank after routing](runs/l2c_bank_route.png)

The bank after detailed routing (run `bank_route_15`): four columns of two
data macros, one macro of each column at the north edge and one at the
south, with the row without macros across the middle, where the nets
between the logic strips cross.

Status
------

The design is **not signed off**, and the RTL is not frozen. The RTL, the
testbench, the models, the constraints and the flow exist at full size. The
bank now runs from a clean checkout to GDS (`bank_route_15`): its detailed
route ends without violations and without antenna violations, and on the
flow's own extraction setup reads -94.8 ps and hold -8.1 ps at FF. Its routed
views, the timing ECO and a full `signoff run` have not run on it yet.
The slice's global route reaches zero overflow on the bank's tree views
(`slice_route_17`), with setup still at -164.9 ps and hold at -82.6 ps on
the global routes. Figures below come from the RTL of commit `fa128f7` and the flow of this
commit; each run record names its RTL and flow.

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
| bank cells at synthesis | plan 26,000, size limit 78,000 | 66,713 (83,069 at global route) | `bank_route_15` | within the limit, over the plan |
| top cells at synthesis | plan 16,000, size limit 48,000 | 44,277 | `slice_route_17` | within the limit, over the plan |
| bank starting utilization | 53% | 52.97% with the macros counted (core 199.584 x 200.88 um) | `bank_route_15` | met |
| channels between banks | at most 12 um, repeaters and clock buffers only | 11.952 and 10.8 um | `slice_route_14` | met on the proposed outline |
| slice outline aspect | about 1.2 | 1.20 (484.2 x 581.0 um, proposed) | `slice_route_17` | proposed, routes globally |
| SLVT share | at most 28% of cells per level | bank 13.1%, top 10.6% | `bank_route_15`, `slice_route_17` (global route) | met before detailed routing |
| hold buffers | under 10% of cell area | bank 4.2%, top 7.3% | `bank_route_15`, `slice_route_17` (global route) | met before detailed routing |
| bank clock insertion | at most 350 ps | registers 264 to 399 ps at SS (median 357 ps), data macros 323 to 330 ps, placement parasitics | `bank_route_15` | open, third miss |
| bank clock skew | at most 80 ps | 135 ps at SS, 91 ps at FF | `bank_route_15` | open, third miss |
| slice clock insertion and skew | 595 ps, 80 ps, 100 ps across | top flops 591 to 754 ps at SS (spread 163 ps), tag macros 588 to 665 ps, bank flops about 623 to 737 ps; estimates on the bank's tree views | `slice_route_17` | open |
| bank global route | no overflow | 0 (1,189 mm) | `bank_route_15` | met |
| bank timing on global-route wires | no negative slack | setup -88.6 ps, hold -32.3 ps before repair; -62.9 ps, -2.0 ps after | `bank_route_15` | open |
| bank detailed route | no violation | 0 after eight passes, no antenna violation | `bank_route_15` | met (flow's count; sign-off drc not run) |
| bank routed timing | no negative slack | setup -94.8 ps (TNS -19.8 ns), hold -8.1 ps at FF, flow's extraction | `bank_route_15` | open |
| slice global route | no overflow | 0 after the tree (2,753 mm, nine rounds); 18 in one round of the placement | `slice_route_17` | met |
| slice timing on global-route wires | no negative slack | setup -164.9 ps, hold -82.6 ps at SS and -74.0 ps at FF | `slice_route_17` | open |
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
scan stitched by location; the bank's core at 53% starting utilization; the
bank's global route without overflow on its tree, with the macro band across
the middle; the slice's global route without overflow. On earlier tree and
global-route databases of the bank, `signoff run --only` of gatesim, equiv,
rtl, structure and crossings passed, and the scan shift simulation passed
through all eight chains (14,597 flops).

Open, with what limits each:

- The bank's routed timing. On the flow's extraction the routed bank misses
  setup by 94.8 ps in the decompressor's return and hold registers and at a
  data macro's write inputs, and hold by 8.1 ps at FF. A timing ECO stage for
  the routed database exists (`flow/l2c_bank/eco.tcl`, `BANK_ECO=1`); it has
  run only on OpenROAD's own small `gcd` design so far, and repairs setup by
  sizing alone, because rebuffering on a routed database fails with
  `RSZ-0074`.
- Bank clock tree. The third tree (`bank_route_15`) reaches its registers
  264 to 399 ps after the clock pin at SS, against 350 ps of insertion and
  80 ps of skew. The latest pins sit behind the byte gates of the merge's
  write slots and the earliest are its ungated input registers. Both misses
  stand in `signoff/pending`.
- The slice's timing. On the global routes after its tree, setup misses by
  164.9 ps at the enables of `u_mshr`'s entry gates, and with the slow
  corner alone by 241.4 ps, from `u_bank2/ret_valid` (530.7 ps inside the
  bank, 239.8 ps across the crossing) to the response merge's ready gate.
  The other misses are the merge's skid-gate enables, the banks' `scan_out`
  at the south scan ports and the write-back queue's head registers. Hold
  misses by 82.6 ps on the fill port's inputs. Detailed routing waits for
  these (runs/slice_route.rst).
- The slice's clock tree. The top's flops are clocked 591 to 754 ps after
  the port at SS against 595 ps and 80 ps of spread; the south band's gated
  branch sets the insertion (681 ps before levelling).
- No routed views and no full `signoff run` at either level, and no slice
  GDS, so drc, lvs, ir, slack and the project's flat timing, clock report, IR
  sum and scan shift simulation have not run on routed inputs. The slice's rtl check fails in cycle 0 on
  `u_bank<b>/cmd_op[2]` on the netlists made before the RTL drove that bit as
  a constant; it has not been rerun on a newer netlist. `make signoff` builds
  the slice on the routed bank's views (`BANK_VIEWS`), while CI keeps the
  placed views.
- Size. The bank has 2.6 times and the top 2.8 times its planned cells at
  synthesis. The plan's 26,000 cells per bank cannot hold six flop line
  buffers (6,900 flops).
- RTL freeze and the outline. Both wait for the routed runs above, which may
  still ask for RTL changes (the top's clock-gate enables and write-back
  head, see runs/slice_route.rst). The proposed outline is 484.176 x
  581.04 um (doc/spec.rst).

Earlier flows timed the routed bank's views and the extracted stage report
without wire parasitics, since `extract_parasitics` alone leaves the timer
unannotated in this OpenROAD; both now read the extraction back from a SPEF.
No recorded figure came from those scripts, since no routed bank existed.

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
