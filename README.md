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

The design is **not signed off**, and the RTL is not frozen. The bank runs
from a clean checkout to GDS (`bank_route_15`), and its first full
`signoff run` ends in SIGNOFF FAIL with 23 checks passed, drc, lvs, gate
simulation and the rtl check among them. It misses setup by 94.8 ps, hold
by 19.3 ps at its ports in shift mode, its share of the IR drop (0.94% on
VDD, 1.02% on VSS, against 0.5%), the clock slew limit at TT and the port
skew limit (runs/bank_signoff.rst). A timing ECO on the routed bank repairs
setup to -38.1 ps and hold to +4.2 ps, but its incremental detailed route
stops on a pin without an access point, so no ECO database exists yet. The
slice, with the gate enables now taken from registers, routes globally on
the routed bank's views without overflow at -30.7 ps of setup with hold met,
and in detail without violations to GDS (`slice_route_19`). On the flow's
extraction its setup reads -197.8 ps, on repeaters that drive some 200 um
of M7 over a bank row in one segment; the slice's sign-off run has not run.

Figures come from the RTL of commit `fa128f7` for the bank and `fbd01f5`
for the slice. The bank's run 15 used the flow as it stood before commit
`587dd47`, which brings the grid and tree for the next bank run; the slice's
run 19 used the flow of this commit, and each run record names its own.

Targets
-------

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| hit data throughput, reads over four banks | at least 64 bytes per cycle | 64.00 | bench `+test=workload` | met |
| read hit latency without contention | at most 11 cycles | 10 | bench `+test=workload` | met |
| bench runs on RTL | all pass, 40 s together | 11 of 11, 36 to 41 s | `signoff run --only design,bench` | met |
| line and branch coverage | 90% each | slice 99.5%, 99.1%; bank 99.6%, 99.4% | `signoff run --only coverage` | met |
| mutants over all modules, in control logic | 26 of 30, 14 of 20 | slice 28 of 30, 19 of 20; bank 30 of 30, 19 of 20 | `signoff run --only mutants` | met |
| bench on netlists from random starts | all pass | bank 22 of 22 on its routed netlist; slice 22 of 22 on an earlier placement | `signoff run` (bank), `--only gatesim` (slice) | met at the bank, slice not on a final netlist |
| bank cells at synthesis | plan 26,000, size limit 78,000 | 66,713 (83,069 at global route) | `bank_route_15` | within the limit, over the plan |
| top cells at synthesis | plan 16,000, size limit 48,000 | 45,746 | `slice_route_19` | within the limit, over the plan |
| bank starting utilization | 53% | 52.97% with the macros counted (core 199.584 x 200.88 um) | `bank_route_15` | met |
| channels between banks | at most 12 um, repeaters and clock buffers only | 11.952 and 10.8 um | `slice_route_14` | met on the proposed outline |
| slice outline aspect | about 1.2 | 1.20 (484.2 x 581.0 um, proposed) | `slice_route_17` | proposed, routes globally |
| SLVT share | at most 28% of cells per level | bank 13.1%, top 12.9% | `bank_route_15`, `slice_route_19` (global route) | met before detailed routing |
| hold buffers | under 10% of cell area | bank 4.2%, top 8.1% | `bank_route_15`, `slice_route_19` (global route) | met before detailed routing |
| bank clock insertion | at most 350 ps | registers 264 to 399 ps at SS (median 357 ps), data macros 323 to 330 ps, placement parasitics | `bank_route_15` | open, third miss |
| bank clock skew | at most 80 ps | 135 ps at SS, 91 ps at FF | `bank_route_15` | open, third miss |
| slice clock insertion and skew | 595 ps, 80 ps, 100 ps across | top flops 600.9 to 675.6 ps at SS (spread 74.7 ps), tag macros 590.8 to 706.9 ps, bank clock pins 313.9 to 327.0 ps; placement parasitics, routed bank views | `slice_route_19` | open (insertion) |
| bank global route | no overflow | 0 (1,189 mm) | `bank_route_15` | met |
| bank timing on global-route wires | no negative slack | setup -88.6 ps, hold -32.3 ps before repair; -62.9 ps, -2.0 ps after | `bank_route_15` | open |
| bank detailed route | no violation | 0 after eight passes, no antenna violation; sign-off drc passes | `bank_route_15` | met |
| bank routed timing | no negative slack | setup -94.8 ps (TNS -19.8 ns), hold -5.6 ps at FF, -19.3 ps at the ports in shift mode; ECO repair -38.1 ps and +4.2 ps, not routed | `bank_route_15`, sign-off | open |
| slice global route | no overflow | 0 after the tree (2,697 mm) | `slice_route_19` | met |
| slice timing on global-route wires | no negative slack | setup -30.7 ps (TNS -3.9 ns), hold met | `slice_route_19` | open |
| bank DRC and LVS | no violation | drc pass; lvs pass (no LVS deck for ASAP7: metal and vias traced to the cells' pins, no device extracted) | `bank_route_15`, sign-off | met at the bank |
| IR drop | 0.5% in a bank, 3% flat | bank 0.94% VDD, 1.02% VSS; top and sum not run | `bank_route_15`, sign-off | open |
| bank clocks | 60 ps clock slew, port skew | 108.8 ps at TT on 104 pins; port registers up to 53.9 ps from the mean against 47.15 ps | `bank_route_15`, sign-off | open |
| slice detailed route | no violation | 0 after six passes, no antenna violation; GDS written | `slice_route_19` | met (flow's count; sign-off drc not run) |
| slice routed timing | no negative slack | setup -197.8 ps (TNS -13.4 ns), hold -7.6 ps at FF, flow's extraction | `slice_route_19` | open |
| slice DRC, LVS, flat timing | see the specification | not run | | open |

Closed and open
---------------

Closed: the specification and the interface; the reference model and its
88 tests; the two Murphi models, which found four faults in the plan as
first written (R19 to R22 of the review table) that the RTL fixes, each with
a bench run; the RTL of every unit at full size, with `LANES` = 4 from the
first synthesis; the testbench, which passes on the RTL at the throughput
and latency targets, with coverage and mutant scores above their bars;
constraints by mode; scan stitched by location at both levels; the bank's
core at 53% starting utilization; the bank to GDS with a detailed route
without violations, and its routed views, one corner a session; in the
bank's first full sign-off run, drc, lvs, routing, grid, equivalence, the
rtl check, gate simulation (22 of 22), bench, coverage and mutants; the
scan shift simulation through all eight chains of the routed bank's
netlist (14,597 flops); the slice's global route without overflow.

Open, with what limits each:

- Bank timing. Sign-off reads -94.8 ps of setup in the decompressor's
  return and hold registers, and -19.3 ps of hold at the ports in shift
  mode, whose port budget is 0 ps against 20 ps in functional mode. The ECO
  stage (`flow/l2c_bank/eco.tcl`, `BANK_ECO=1`, off by default) repairs them
  to -38.1 ps and +4.2 ps, but its incremental detailed route stops with
  `DRT-1231` on the SE pin of a flop that the ECO left unchanged. The same
  stage mends the 46 slew misses behind the decompressor's placement buffers.
- Bank IR drop, 0.94% and 1.02% against 0.5%. The worst drop sits at a clock
  buffer on a row end 4.9 um past its last M5 strap pair. A grid with M5
  pairs every 2.7 um and a pair at each such row end read 0.32% and 0.35% on
  the same placement; it needs a new bank run from the floorplan.
- Bank clock tree. Registers at 264 to 399 ps at SS against 350 ps of
  insertion and 80 ps of skew (third miss), clock slew of 108.8 ps at TT
  against 60 ps on 104 register pins, and port registers up to 53.9 ps from
  the mean against 47.15 ps. Smaller leaf clusters, split leaves with their
  buffer moved to their own part and a balance of the port registers were
  tried on the tree database only.
- Slice timing and tree. On its global routes setup misses by 30.7 ps in the
  tag pipe's E2 decision registers. The top's flops are clocked 600.9 to
  675.6 ps after the port at SS, against 595 ps of insertion, and the tag
  macros spread by 116.1 ps.
- The slice's routed timing. Routed without violations to GDS
  (`slice_route_19`, 2 h 10 min), it reads -197.8 ps of setup, -7.6 ps of
  hold and up to 777 ps of slew on the flow's extraction, where the global
  routes gave -30.7 ps: the M7 crossings over the bank rows have one
  repeater segment of some 200 um each, and the global-route estimate missed
  their delay. The slice's sign-off run, and the project's flat timing,
  clock report, IR sum and the slice's scan shift simulation, have not run
  on final inputs. On run 19's tree database, with the port nets named as
  the final step now names them, the slice's structure, equiv and rtl
  checks and its gate simulation (22 of 22) pass.
- Size. The bank has 2.6 times and the top 2.9 times its planned cells at
  synthesis. The plan's 26,000 cells per bank cannot hold six flop line
  buffers (6,900 flops).
- RTL freeze and the outline. Both wait for the slice's routed run, which
  may still ask for RTL changes (the E2 decision registers). The proposed
  outline is 484.176 x 581.04 um (doc/spec.rst).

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
