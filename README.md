Mainsheet-L2C
=============

Mainsheet-L2C is one compressed L2 cache slice of a GPU: 128 KB of data in
four identical bank partitions (`l2c_bank`, placed as `u_bank0` to `u_bank3`)
under a slice top (`l2c_slice`) that holds tags for up to 256 KB of
base-delta-immediate compressed lines. It is written in SystemVerilog for
ASAP7 at 943 ps, with 41 SRAM macros, and implemented with OpenROAD.

![l2c_slice after routing](runs/l2c_slice_route_39.png)

The slice after detailed routing on the routed views of the bank, as
`make signoff` builds it (run `slice_route_39`, RTL of `0722b45`): the four
banks `u_bank0` to `u_bank3` in two rows, the top's logic in the north and
south bands with the nine tag macros in the west half of the north band, and
the column and row channels between the banks, which hold only repeaters and
clock buffers. The last routed bank is in `runs/l2c_bank_route_36.png`.

Status
------

The design is **not signed off** at either level.

The figures below come from three sources, and the table names the run of
each.

- The present RTL, last changed in `ff173e0` (the testbench in `ffbf0ef`):
  bench, coverage and mutant figures from a local clean-clone run of the
  test command at `ffbf0ef` (empty HOME), whose `signoff run --only
  lock,design,bench,mutants,coverage` passed at both levels, the top's cell
  count from `signoff run --only size`, and the rtl check of the slice on a
  floorplan netlist.
- `bank_route_36`, the last routed and signed-off bank. Its RTL is that of
  `062bfa6`, with the kept copies of the rotation's select inputs but
  without the slot hand-over below.
- `slice_route_39`, the last routed and signed-off slice, from `make
  signoff` on a checkout of `d1cbdcb` (RTL of `0722b45`) on the routed views
  of `bank_route_32`.

The bank of the present RTL, `bank_route_37`, reached its detailed route
and has no routed database yet. No slice layout of the present RTL has run.

- Line rate. A read miss's line buffer now goes back to read misses as its
  store step begins, and the next miss's line read waits at the head of the
  memory queue until the bank reports the old line stored on a new output,
  `fill_free`. The bank sends fill size in the pack cycle and its store
  done after every other message (doc/spec.rst, *Line buffers in flight*;
  review rows R74 to R83, both Murphi models extended). Fills and write
  hits now both come at 4.00 cycles a line on every code that the run
  tries, and `bench_bank_line_lane_cycles` is 16.00 against at most 16,
  with no margin (it was 21.02).
- Bank layout (`bank_route_36`). The copies of the rotation's select inputs
  were plain registers, which the flat synthesis had merged back into six
  flops in runs 34 and 35. As kept modules they work: the bank places at
  +0.5 ps and signs off with setup +0.6 ps at SS and hold +2.3 ps at FF,
  met at every corner in both modes. Sign-off ends in SIGNOFF FAIL with 24
  checks passed, among them drc, lvs, equiv, rtl, gatesim (24 of 24), ir
  (0.29%) and mutants. Open: 15 clock pins at up to 62.6 ps of slew at TT
  against 60 ps, and 2 data pins at 321.1 and 320.1 ps against 320 ps. The
  flow now limits a clock-gate clone to 14 um, and its swap ECO moves
  drivers of pins over 310 ps to a faster flavour; neither has run in a
  layout yet.
- Bank of the present RTL (`bank_route_37`). With the slot hand-over it
  placed at -109.6 ps, from the write register's image bit through a buffer
  tree over the 1,024-bit image select into the rotation. That select is
  now made in each rotation group from a copy of its own. Started again,
  the run places at +14.8 ps and reads -14.4 ps (TNS -26.1 ps) and +9.9 ps
  of hold on global routes after repair, without overflow, worst from the
  merge's `fill_written` to the fill size sent in the pack cycle (review
  row R82). Its detailed route had not ended at this commit.
- Slice. The last routed slice (`slice_route_39`) missed setup by 191.0 ps
  at SS and had 1,741 slew pins, both mostly on the banks' return crossings,
  which the global router had pushed onto M2 to M4 beside the bank. The
  crossings now rise at spread positions. On a global route of a trial
  placement (`slice_place_46`, RTL of `062bfa6`, no route repair) u_bank2's
  returns are 45 nets over 20 um below M7 instead of 209, 74 crossing
  repeater pins are over the slew limit, and setup reads -181.9 ps, most of
  it now in the tag pipeline, the fill unit and the input stage
  (runs/slice_crossings.rst).
- Top size and rtl check. Four selects of the top were rebuilt, and the top
  has 42,086 cells at synthesis against 48,000. The slice's rtl check
  failed on flops without reset that hold a constant once loaded. With those
  mended it proves every register, output and macro input of the present
  RTL with no `[[retimed]]` entry, on a floorplan netlist.

Targets
-------

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| hit data throughput, reads over four banks | at least 64 bytes per cycle | 64.00 | bench `+test=workload`, present RTL | met |
| read hit latency without contention | at most 11 cycles | 11 | bench `+test=workload`, present RTL | met, no cycle to spare |
| bank line rate, back-to-back fills and write hits | at most 16 cycles a line times `LANES` | 16.00 (fills and write hits 4.00 cycles a line at `LANES` = 4) | bench `+test=lines`, present RTL | met, no margin |
| bench runs on RTL | all pass | slice 15 of 15 items, bank 15 of 15 items | `signoff run --only lock,design,bench,mutants,coverage`, present RTL | met |
| line and branch coverage | 90% each | slice 99.91%, 99.89%; bank 100%, 100% | the same runs | met |
| mutants over all modules, in control logic | 26 of 30, 14 of 20 | slice 29 of 30, 20 of 20; bank 28 of 30, 19 of 20 (survivors in runs/mutant_survivors.rst) | the same runs | met |
| bench on netlists from random starts | all pass | bank 24 of 24, slice 24 of 24 | sign-off, `bank_route_36`, `slice_route_39` | met |
| scan shift through every chain | every chain shifts | bank 8 chains (18,381 flops), slice 40 chains (83,822 flops with the banks') | `make scan-sim-bank scan-sim-slice`, `bank_route_32`, `slice_route_39` | met on those runs |
| bank cells at synthesis | plan 67,000, size limit 100,500 | 79,004 | sign-off (size), `bank_route_36` | within the limit, over the plan |
| top cells at synthesis | plan 16,000, size limit 48,000 | 42,086 buffers and ties aside | `signoff run --only size`, present RTL on placed views of a bank with the hand-over | met |
| bank starting utilization | 53% | 52.91% (present RTL, `bank_route_37`), 52.90% (`bank_route_36`) | placement | met |
| channels between banks | at most 12 um, repeaters and clock buffers only | 11.952 and 10.8 um | floorplan | met |
| slice outline aspect | about 1.2 | 1.20 (484.176 x 581.04 um, 281,326 um2), locked at RTL freeze | floorplan | met |
| SLVT share | at most 28% of cells per level | bank 9.6%, top 14.1% | `make cell-mix`, `bank_route_32`, `slice_route_39` | met |
| hold buffers | under 10% of cell area | bank 4.7% (`bank_route_36`), top 6.66% (`slice_route_39`) | flow report, `make cell-mix` | met |
| bank clock insertion and skew | 350 ps, 80 ps | registers 258.4 to 342.5 ps from the bank pin at SS, 83.3 ps over a bank's sinks (51.2 ps at FF) | `make clock-report`, `bank_route_32` | insertion met, skew open |
| slice clock insertion and skew | 595 ps, 80 ps in a level, 100 ps across | top flops 473.6 to 549.3 ps from the port at SS, tag macros 431.1 to 529.4 ps, bank registers up to 567.5 ps; 118.2 ps over the top's sinks at SS (98.3 ps at FF); cross-boundary pairs -80 to +60 ps at SS, -60 to +60 ps at FF | `make clock-report`, `slice_route_39` with `bank_route_32` | insertion and cross-boundary met, skew open |
| bank global route | no overflow | 0 | global route stage, `bank_route_36` | met |
| bank detailed route, DRC and LVS | no violation | router 0, drc pass, lvs pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | router and sign-off, `bank_route_36` | met |
| bank routed timing | no negative slack | setup +0.6 ps at SS, hold +2.3 ps at FF, met at every corner in both modes | sign-off (slack), `bank_route_36` (RTL of `062bfa6`) | met on that RTL; present RTL not routed |
| bank electrical | no pin over the slew, capacitance and fanout limits | 2 slew pins at SS, 321.1 and 320.1 ps | sign-off (electrical), `bank_route_36` | open |
| bank clocks | 60 ps clock slew, port skew | 62.6 ps at TT on 15 of 18,489 pins; port skew met | sign-off (clocks), `bank_route_36` | port skew met, slew open |
| bank equivalence and RTL match | proved | equiv passes; rtl passes with every register under `[[retimed]]`, 2,192 of 4,101 points on random cycles | sign-off, `bank_route_36` | met, partly by random cycles |
| slice RTL match | proved | 10,012 of 10,012 registers, 1,077 outputs, 6,062 macro inputs, no `[[retimed]]` entry | `signoff run --only rtl`, present RTL on a floorplan netlist; failed on `slice_route_39` | met on a floorplan netlist, not on a layout |
| slice global route | no overflow | 0 after 25 rounds | global route stage, `slice_route_39` | met, margin small |
| slice detailed route, DRC and LVS | no violation | router 0, drc pass (on the 579 of the die's 2,891 windows that sign-off drew), lvs pass | router and sign-off, `slice_route_39` | met |
| slice routed timing | no negative slack | setup -191.0 ps at SS (1,465 endpoints), -30.5 ps at TT, -15.7 ps from `rst_n` to `req_ready`; hold met at every corner | sign-off (slack), `slice_route_39` | open |
| slice electrical | no pin over the limits | 1,741 slew pins at SS, worst 1.385 ns on a crossing repeater of the banks' return data; 74 crossing repeater pins on the trial route of `slice_place_46` | sign-off (electrical), `slice_route_39` | open |
| slice power grid | every supply pin on its net | 90 pins of 45 feed buffers on no net | sign-off (grid), `slice_route_39` | open, script mended, not re-run |
| flat timing across the hierarchy | no negative slack | setup -185.0 ps at SS (1,602 endpoints, 239 across the boundary); hold -0.7 ps at FF | `make flat-sta`, `bank_route_32` with `slice_route_39` | open |
| IR drop | 0.5% in a bank, 2.5% in the top, 3% flat | bank 0.29%; top and flat sum not measured | sign-off, `bank_route_36`, `slice_route_39`; `make ir-sum` | bank met, top and flat open |

Closed and open
---------------

Closed: the specification and the interface; the reference model and its
tests; the two Murphi models, which check the tag pipeline's slot release,
context hold, response count and the slot hand-over at the store step as
built; the RTL of every unit at full size with `LANES` = 4; the testbench,
which passes on the RTL at the throughput, latency and line-rate targets,
with coverage and mutant scores above their bars; constraints by mode; scan
stitched by location at both levels; the bank's cell count within its limit
and its start at 53%; the top's cell count within its limit; the slice's rtl
check on the present RTL; the bank's global and detailed route, drc, lvs,
equivalence and gate simulation; the bank's setup and hold at every corner in
both modes on `bank_route_36`; the slice outline at an aspect of 1.20; the
channels; the slice's global and detailed route on `slice_route_39`; `make
signoff` from a clean checkout to the end of its flow at both levels (at
`d1cbdcb`).

Open, with what limits each:

- Layout of the present RTL at both levels and one sign-off of both levels
  on it, with `--record` (runs/signoff.csv still holds the figures of
  `bank_route_20` and `slice_route_19`). `bank_route_37` reached its
  detailed route; on global routes it misses setup by 14.4 ps on the pack
  cycle's fill size (R82).
- Bank clock slew at TT (62.6 ps on 15 pins) and 2 slew pins, on
  `bank_route_36`; the flow changes for both have not run in a layout.
- Slice timing: -191.0 ps at SS on `slice_route_39`; a trial of the present
  flow reads -181.9 ps on global routes before repair, mostly in the tag
  pipeline, the fill unit and the input stage, which the crossing work did
  not touch. Its slew pins, -15.7 ps from `rst_n` to `req_ready`, and the
  `rst_n` paths into the input stage's clock gates.
- Slice grid and IR: the feed buffers' supply pins, mended in the crossing
  script and not yet laid out.
- The storing bits of the memory queue are kept modules for each bank, to be
  placed under that bank's fill pins (review row R79), and the fill size's
  second code choice shares most of its gates with the first (R82). Neither
  has been timed in a layout.
- Testbench weaknesses: no case makes a bank message wait behind its own
  store done (R74) or puts a dirty eviction behind a waiting line read
  (R76), so only simulation checks in the RTL watch those; a top that stores
  size 0 for every saved old run passed most bench runs; the wait of a store
  for its image (R77) is reached by no port, since the image is always back
  first.
- Hand-off views: the slice's LEF and Liberty, the final netlists and SPEF
  as hand-off views, a standalone SDC with numeric port delays and the
  integration notes are not yet delivered.

Noticed and not mended: `+test=random_set +seed=16`, which the test command
does not run, stops in the bench's own line generator ("no line of
encoding 8 after 200 draws"). The generator draws from the stream that the
requests share, so its draws follow the slice's timing.

Using it
--------

The test command is `make test` (`.ci/run` installs what it needs and calls
it). It runs two lanes side by side: the model's tests, the compressor's unit
bench, the bank's store-and-read unit bench, the lane-count check, the generated cases, the four-state reset check and `signoff run --only
lock,design,bench,mutants,coverage` at both levels; and the bank's flow
through global placement with its floorplan checks, then `signoff run
--early` at both levels.

| Command | What it does |
| --- | --- |
| `make test` | the checks of every landing |
| `make model` | both Murphi models with rumur (outside CI; installs rumur if asked) |
| `make model-test` | the reference model's tests |
| `make comp-test` | the compressor's unit bench against the model's cases (`COMP_LANES=8` or `16` for other widths) |
| `make bank-test` | the bank's unit bench of store-and-read in every slot |
| `make lanes-check` | elaborates the bank with `LANES` of 4, 8 and 16 and expects only 4 to pass |
| `make cases` | regenerates tests/cases and fails if they differ |
| `make xcheck` | four-state reset check of the slice RTL in Icarus |
| `make scan-sim` | scan shift simulation of a gate netlist against its chain list |
| `make synth-bank place-bank abstract-bank` | the bank through placement and its trial views |
| `make cts-bank grt-bank route-bank final-bank views-bank` | the bank's clock tree, global and detailed routing, GDS and routed views |
| `make synth-slice place-slice` | the slice on the bank's trial views |
| `make cts-slice grt-slice route-slice final-slice` | the slice's clock tree, global and detailed routing, GDS |
| `make flat-sta clock-report cell-mix ir-sum` | the project's own checks on the sign-off runs' outputs |
| `make scan-sim-bank scan-sim-slice` | scan shift simulation through every chain of each level's sign-off netlist |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at both levels and every check of the project's own (outside CI; doc/signoff.rst) |
| `make stamps-plan` | which stages of either level a kept build folder can reuse and which must be built again (doc/signoff.rst) |
| `make stamps-adopt` | by hand: stamps for a build made earlier in the same session from the same commit |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Verilator 5, Icarus Verilog, Yosys with read_slang, OpenROAD
with OpenROAD-flow-scripts and its ASAP7 platform, Python 3 with pytest, and
rumur for the protocol models.

Documents: doc/spec.rst (the specification with floorplan and clocking),
doc/interface.rst (every port and register), doc/design_review.rst (the
review table), doc/models.rst (the protocol models), doc/signoff.rst (the
project's own sign-off scripts), runs/ (run records).
