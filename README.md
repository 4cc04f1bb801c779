Mainsheet-L2C
=============

Mainsheet-L2C is one compressed L2 cache slice of a GPU: 128 KB of data in
four identical bank partitions (`l2c_bank`, placed as `u_bank0` to `u_bank3`)
under a slice top (`l2c_slice`) that holds tags for up to 256 KB of
base-delta-immediate compressed lines. It is written in SystemVerilog for
ASAP7 at 943 ps, with 41 SRAM macros, and implemented with OpenROAD.

![l2c_slice after routing](runs/l2c_slice_route_39.png)

The slice after detailed routing on the routed views of the bank, as
`make signoff` builds it (run `slice_route_39`): the four banks `u_bank0`
to `u_bank3` in two rows, the top's logic in the north and south bands with
the nine tag macros in the west half of the north band, and the column and
row channels between the banks, which hold only repeaters and clock
buffers. The routed bank is in `runs/l2c_bank_route_31.png`.

Status
------

The design is **not signed off** at either level.

Two RTL versions carry the figures below. The bench, coverage and mutant
figures come from the present RTL, last changed in `a4dda84`, in `signoff
run --only lock,design,bench,mutants,coverage` at both levels on it and in
a local clean-clone run of the test command at `a4dda84` (12 of 12 steps,
16 min, empty HOME). The layout and sign-off figures come from
`make signoff` on a checkout of `d1cbdcb`, whose RTL is that of `0722b45`:
the bank `bank_route_32` and the slice `slice_route_39` on its routed views.
The present RTL changes both levels and has no layout yet, apart
from probes of the bank to global route: `bank_route_33`, and
`bank_route_35` with the copies of the rotation's select inputs.

- `make signoff` runs to its end. On `d1cbdcb` its flow reached the GDS of
  both levels: the slice's global route ended without overflow after 25
  rounds and its detailed route without violations (1 h 15 min at six
  threads, 12.8 GB). Every sign-off check and every check of the project's
  own then reported, and make ended with an error, since neither level
  passes. The flow's stages up to the slice's global route came from the
  same build folder, stamped from the same sources, and were not run again
  (runs/slice_signoff.rst, *make signoff on the line-rate RTL*).
- Bank sign-off (`bank_route_32`): SIGNOFF FAIL with 23 checks passed, among
  them drc, lvs, equiv, gatesim (22 of 22), bench, coverage, mutants,
  routing, grid, ir (0.29%), power, sdc and exceptions. Open: slack (setup
  -10.4 ps at SS, hold -0.70 ps at FF), clocks (60.9 ps of clock slew at TT
  on 10 pins) and electrical (33 slew pins at SS). Failed: rtl, in which
  17,958 of 18,351 registers and every output differed, since the flat
  synthesis stores each register inverted in a DFFHQN and the check pairs
  registers by name and value; with those
  registers listed under `[[retimed]]` (signoff/l2c_bank.toml) the check passes on
  the same database, 2,192 of its 3,525 points on random cycles. And
  record, because runs/signoff.csv still holds the figures of
  `bank_route_20`.
- Slice sign-off (`slice_route_39`): setup -191.0 ps at SS (1,465
  endpoints, the response lanes' grants behind the banks' return), -30.5 ps
  at TT and -15.7 ps on the port path from `rst_n` to `req_ready`; hold is
  met at every corner in both modes. 1,741 pins are over the slew limit.
  The top has 48,023 cells at synthesis against 48,000. 45 feed buffers
  that the crossing script adds are on no supply net, since global_connect
  skips do-not-touch cells, which fails grid and stops ir; the script now
  ties them, and no slice layout has run with it. equiv,
  gatesim (24 of 24), bench, coverage, mutants and parasitics pass.
  The rtl check fails: 2,221 registers of the RTL find no partner in the
  final netlist, 1,024 of them the response lanes' data registers, and 30
  are undecided. drc, lvs, routing, clocks, sdc, exceptions, corners and
  macros pass. The run ends in SIGNOFF FAIL with 21 checks passed; failed:
  size, rtl, grid, ir, slack and record; open: electrical, levels (the
  bank's run is not a pass) and goals (the line rate).
- Line rate. A write's line buffer now goes back to the top in the cycle
  after its last message arrives, and the compressor follows a merge or a
  fill one chunk behind (doc/spec.rst, *Write hit*, *Line pipeline*, *Line
  buffers in flight*; review rows R67 to R73; the tag pipeline model checks
  the new rules). Write hits now come at the bank's own pace of 4.00 cycles
  a line (5.03 before), and fills at 5.25 (5.48), so
  `bench_bank_line_lane_cycles` is 21.02 against 16. The fills stay bound by
  their slots: a fill's slot is taken again after 29 to 35 cycles, where six
  slots at 4 cycles a line allow 24. An eighth slot took the fills to 4.00 in
  a trial (4.40 in the 16-line phases, 17.60), but it needs about 610 um2 more than the bank's outline holds at 53%
  (runs/line_rate.rst).
- Bank timing of the present RTL. Each of the rotation's 16 select groups
  now takes the read claim, the write register's valid bit and both
  rotation amounts from copies of its own (96 flops), since from one
  register each those nets spread over the whole bank. The bank then
  places at -16.3 ps (TNS -0.70 ns) and reads -16.3 ps (TNS -0.55 ns) and
  +1.2 ps of hold after repair on global routes, without overflow
  (`bank_route_35`). Without the copies the same RTL read -63.1 ps there
  (`bank_route_33`), and `bank_route_31` -13.4 ps. Run 35 was not routed in
  detail (runs/line_rate.rst, *Copies of the rotation's select inputs*).

Targets
-------

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| hit data throughput, reads over four banks | at least 64 bytes per cycle | 64.00 | bench `+test=workload`, present RTL | met |
| read hit latency without contention | at most 11 cycles | 11 | bench `+test=workload`, present RTL | met, no cycle to spare |
| bank line rate, back-to-back fills and write hits | at most 16 cycles a line times `LANES` | 21.02 (fills 5.25 and write hits 4.00 cycles a line at `LANES` = 4) | bench `+test=lines`, present RTL | open |
| bench runs on RTL | all pass | slice 15 of 15 items, bank 15 of 15 items | `signoff run --only lock,design,bench,mutants,coverage`, present RTL | met |
| line and branch coverage | 90% each | slice 99.90%, 99.88%; bank 100%, 100% | the same runs | met |
| mutants over all modules, in control logic | 26 of 30, 14 of 20 | slice 29 of 30, 20 of 20; bank 29 of 30, 19 of 20 (survivors in runs/mutant_survivors.rst) | the same runs | met |
| bench on netlists from random starts | all pass | bank 22 of 22, slice 24 of 24 | sign-off, `bank_route_32`, `slice_route_39` | met |
| scan shift through every chain | every chain shifts | bank 8 chains (18,381 flops), slice 40 chains (83,822 flops with the banks') | `make scan-sim-bank scan-sim-slice`, `bank_route_32`, `slice_route_39` | met |
| bank cells at synthesis | plan 67,000, size limit 100,500 | 79,029 (71,979 buffers and ties aside) | sign-off (size), `bank_route_32` | within the limit, over the plan |
| top cells at synthesis | plan 16,000, size limit 48,000 | 48,023 buffers and ties aside; 48,499 with the present RTL on the same views | sign-off (size), `slice_route_39`; `signoff run --only size`, present RTL | open |
| bank starting utilization | 53% | 52.78% (`bank_route_32`), 52.83% with the present RTL (`bank_route_35`) | placement | met |
| channels between banks | at most 12 um, repeaters and clock buffers only | 11.952 and 10.8 um | floorplan | met |
| slice outline aspect | about 1.2 | 1.20 (484.176 x 581.04 um, 281,326 um2), locked at RTL freeze | floorplan | met |
| SLVT share | at most 28% of cells per level | bank 9.6%, top 14.1% | `make cell-mix`, `bank_route_32`, `slice_route_39` | met |
| hold buffers | under 10% of cell area | bank 4.72%, top 6.66% | `make cell-mix`, `bank_route_32`, `slice_route_39` | met |
| bank clock insertion and skew | 350 ps, 80 ps | registers 258.4 to 342.5 ps from the bank pin at SS, 83.3 ps over a bank's sinks (51.2 ps at FF); sign-off's own skew figure 58.8 ps | `make clock-report`; sign-off (clocks), `bank_route_32` | insertion met, skew open |
| slice clock insertion and skew | 595 ps, 80 ps in a level, 100 ps across | top flops 473.6 to 549.3 ps from the port at SS, tag macros 431.1 to 529.4 ps, bank registers up to 567.5 ps; 118.2 ps over the top's sinks at SS (98.3 ps at FF); cross-boundary pairs -80 to +60 ps at SS, -60 to +60 ps at FF; sign-off's clocks check passes | `make clock-report`, `slice_route_39` with `bank_route_32` | insertion and cross-boundary met, skew open |
| bank global route | no overflow | 0 (`bank_route_32`, `bank_route_33`) | global route stage | met |
| bank detailed route, DRC and LVS | no violation | router 0, drc pass, lvs pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | router and sign-off, `bank_route_32` | met |
| bank routed timing | no negative slack | setup -10.4 ps at SS in func (16 enables of the line register's clone clock gates), hold -0.70 ps at FF in both modes (5 scan inputs) | sign-off (slack), `bank_route_32` | open |
| bank electrical | no pin over the slew, capacitance and fanout limits | 33 slew pins at SS (32 at TT, 42 at FF), worst 542.5 ps on the scan enable of the compressor's clone clock gates | sign-off (electrical), `bank_route_32` | open |
| bank clocks | 60 ps clock slew, port skew | 60.9 ps at TT on 10 of 18,381 pins; port registers within 23.7 ps of the mean at SS | sign-off (clocks), `bank_route_32` | port skew met, slew open by 0.9 ps |
| bank equivalence and RTL match | proved | equiv passes; rtl passes with every register under `[[retimed]]`, 2,192 of 3,525 points on random cycles | sign-off, `bank_route_32`; `signoff run --only rtl` on it with the present configuration | met, partly by random cycles |
| slice global route | no overflow | 0 after 25 rounds (3 cells at the state macro's corner stayed overflowed in most rounds) | global route stage, `slice_route_39` | met, margin small |
| slice detailed route, DRC and LVS | no violation | router 0, drc pass (on the 579 of the die's 2,891 windows that sign-off drew), lvs pass | router and sign-off, `slice_route_39` | met |
| slice routed timing | no negative slack | setup -191.0 ps at SS (1,465 endpoints), -30.5 ps at TT, -15.7 ps from `rst_n` to `req_ready`; hold met at every corner | sign-off (slack), `slice_route_39` | open |
| slice electrical | no pin over the limits | 1,741 slew pins at SS (1,328 at TT, 1,278 at FF), worst 1.385 ns on a crossing repeater of the banks' return data | sign-off (electrical), `slice_route_39` | open |
| slice power grid | every supply pin on its net | 90 pins of 45 feed buffers on no net | sign-off (grid), `slice_route_39` | open, script mended, not re-run |
| flat timing across the hierarchy | no negative slack | setup -185.0 ps at SS (1,602 endpoints, 239 across the boundary); hold -0.7 ps at FF (20 endpoints, the bank's own miss); shift mode met | `make flat-sta`, `bank_route_32` with `slice_route_39` | open |
| IR drop | 0.5% in a bank, 2.5% in the top, 3% flat | bank 0.29%; top and flat sum not measured (the slice's ir check stopped on the feed buffers) | sign-off, `bank_route_32`, `slice_route_39`; `make ir-sum` | bank met, top and flat open |

Closed and open
---------------

Closed: the specification and the interface; the reference model and its
tests; the two Murphi models, which check the tag pipeline's slot release,
context hold and response count as built; the RTL of every unit at full
size with `LANES` = 4; the testbench, which passes on the RTL at the
throughput and latency targets, with coverage and mutant scores above their
bars; constraints by mode; scan stitched by location at both levels; the
bank's cell count within the size limit and its start at 53%; the bank's
global and detailed route, drc and lvs; both levels' equivalence of the
final netlist with the synthesized one and gate simulation of both final
netlists; the slice outline at an aspect of 1.20; the channels; the slice's
global and detailed route; `make signoff` from a clean checkout to the end
of its flow at both levels; hold at every corner at the slice.

Open, with what limits each:

- Bank line rate, 21.02 against 16: the fills' slots (above and
  runs/line_rate.rst). One more slot for read misses does not fit the
  bank's outline at 53%, and the fixed slice outline leaves no room for a
  larger bank.
- Bank timing: setup -10.4 ps at SS on `bank_route_32`, on the read claim
  and the rotation into the decompressor's line register; the present RTL
  with its copies of the select inputs reads -16.3 ps on global routes
  (`bank_route_35`) and has not been routed in detail; hold -0.70
  ps at FF; TT clock slew 60.9 ps on write slot 4's group registers; 33
  slew pins on the scan enable of the compressor's clone clock gates.
- Slice timing: -191.0 ps at SS on the response lanes' grants behind the
  banks' return data, whose crossing repeaters also carry most of the 1,741
  slew pins; -15.7 ps from `rst_n` to `req_ready`.
- Top size: 48,023 cells at synthesis, 48,499 with the present RTL,
  against 48,000.
- Slice grid and IR: the feed buffers' supply pins, mended in the crossing
  script and not yet laid out.
- Sign-off record: runs/signoff.csv still holds the figures of
  `bank_route_20` and `slice_route_19`; a whole sign-off run with `--record`
  on the next layout renews it.
- Layout of the present RTL at both levels, and one sign-off of both
  levels on it.
- Hand-off views: the slice's LEF and Liberty, the final netlists and SPEF
  as hand-off views, a standalone SDC with numeric port delays and the
  integration notes are not yet delivered.

Noticed and not mended: `+test=random_set +seed=16`, which the test command
does not run, stops in the bench's own line generator ("no line of
encoding 8 after 200 draws") on the present RTL. The generator draws from
the stream that the requests share, so its draws follow the slice's timing.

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
