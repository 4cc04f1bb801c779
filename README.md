Mainsheet-L2C
=============

Mainsheet-L2C is one compressed L2 cache slice of a GPU: 128 KB of data in
four identical bank partitions (`l2c_bank`, placed as `u_bank0` to `u_bank3`)
under a slice top (`l2c_slice`) that holds tags for up to 256 KB of
base-delta-immediate compressed lines. It is written in SystemVerilog for
ASAP7 at 943 ps, with 41 SRAM macros, and implemented with OpenROAD.

![l2c_slice after routing](runs/l2c_slice_route_38.png)

The slice of the line-rate RTL after detailed routing on the bank's tree
views (run `slice_route_38`): the four banks
`u_bank0` to `u_bank3` in two rows, the top's logic in the north and south
bands with the nine tag macros in the west half of the north band, and the
column and row channels between the banks, which hold only repeaters and
clock buffers. The slice of the frozen RTL (run `slice_route_27`) is in
`runs/l2c_slice_route.png`. The routed bank of the current RTL (run
`bank_route_31`) is in `runs/l2c_bank_route_31.png`, and that of the
frozen RTL (run `bank_route_22`) in `runs/l2c_bank_route.png`.

Status
------

The design is **not signed off**. Both levels have the RTL of the line-rate
change; the bank is routed on it, and the slice has reached global route:

- `make signoff` from a clean checkout of `0722b45` stopped in the slice's
  global route stage on EST-0005. That global route ended with overflow at
  the east end of the tag macro row, and the stock antenna repair after it
  then left the database without routes. The slice now repairs antennas
  after detailed routing only, and its south and north bands are 51.84 and
  86.4 um instead of 60.48 and 77.76 um (doc/spec.rst, *Slice outline*;
  runs/slice_route.rst, *Runs 37 and 38*). On the bank's tree views the
  slice's global route then ends without overflow, after 28 of its 30
  rounds, at -116.2 ps of setup and +15.0 ps of hold after repair, and it
  routes in detail without violations in 1 h 07 min, reading -180.3 ps of
  setup and -11.7 ps of hold on the flow's extraction (`slice_route_38`,
  flow of `a3b234e`). On the routed views of `bank_route_32`, the inputs
  that `make signoff` gives it, the slice's global route ends without
  overflow after 25 rounds, at -222.8 ps of setup and +15.0 ps of hold after
  repair (`slice_route_39`); its detailed route has not run to its end.
  The bank of this commit, built again from an empty folder
  (`bank_route_32`), gives run 31's figures at every stage. A sign-off run
  of its parasitics, slack, clocks, electrical, routing and antenna checks
  passes parasitics and routing, and fails slack (setup -10.4 ps, hold
  -0.70 ps), clocks (TT clock slew 60.9 ps on 10 pins; port registers within
  23.7 ps of the mean, which passes) and electrical (33 slew pins at SS, the
  worst on a scan-enable wire to the compressor's clone clock gates).
  `make signoff` has not yet run to its end on this commit, so neither level
  has a sign-off run of the line-rate RTL; `runs/signoff.csv` still holds
  the figures of `bank_route_20` and `slice_route_19`, against which
  sign-off's record check compares.

- The bank runs fills and write merges as an overlapped line pipeline
  (doc/spec.rst, *Line pipeline*, *Compressor*; review rows R36 to R52).
  `LANES` is fixed at 4, and the bank refuses any other value at
  elaboration (`make lanes-check`).
- Line rate. A bank's seven line buffers are now shared: slots 0 to 5 take
  writes and read misses, and slot 6 takes read misses only. A fill size
  message searches for its run in its own lookup, so a grant holds the
  lookup for one store step, and a read miss ends at its store with the
  command store-and-read, which unlocks the line and returns the read's data
  without a replay (doc/spec.rst, *Grant and store*, *Line buffers in
  flight*; review rows R58 to R66; both Murphi models updated). The bench's
  line-rate run (`+test=lines`, now also with 96 back-to-back fills and 120
  write hits to one bank) gives `bench_bank_line_lane_cycles` 21.92 against
  16: sustained fills take 5.48 cycles a line and write hits 5.03. It was
  54.93 with three fill slots. This is the fourth design that misses the
  goal. The lookup no longer bounds it (three lookups a fill); the slots do,
  and ten slots a bank would need a bank of about 222 x 220 um, which the
  fixed slice outline cannot hold with a north band tall enough for the
  top's routing (R61). The goal stays open with that reason.
- Sizes of the line-rate RTL: the bank has 79,037 cells at synthesis
  against the size limit of 100,500 (the plan's 67,000 times 1.5), and its
  outline is now 217.296 x 213.84 um, 1.296 um wider for the byte masks of
  slots 4 and 5, where the CI flow's placement starts at 52.78%
  (`bank_place_30`; 53.10% in the old outline). The top has 46,594 cells at
  synthesis by sign-off's count against 48,000; a replay queue of 16
  entries took it to 52,240, so the queue keeps its 8 (runs/line_rate.rst).
- Layout of the line-rate bank (`bank_route_31`, eight threads): it places
  at -37.9 ps (TNS -2.26 ns, the read claim register through the rotation
  into the decompressor's line register), ends its clock stage at -16.3 ps
  and +0.7 ps of hold with every port register within 25 ps of the mean
  flop (286.7 ps), and routes globally without overflow. After repair on
  global routes it reads -13.4 ps of setup (TNS -0.073 ns, 9 endpoints,
  eight of them bits of one word of the line register) and +9.4 ps of hold
  at FF, with 9,700 hold buffers (4.7% of the cell area). These stages carry
  the data macros' 10% derate on their delays and on their setup and hold
  checks. It then routes in detail without violations (1 h 47 min at six
  threads, peak 38.5 GB), and after the swap ECO (334 threshold swaps, no
  cell added or moved) it reads -10.4 ps of setup (16 enables of the line
  register's clone clock gates) and -0.96 ps of hold on the flow's
  extraction. A sign-off run of its parasitics and slack checks gives the
  same: setup -10.4 ps at SS in the func mode (16 of 40,049 endpoints, from
  `u_merge.fill_q_valid` to those gate enables) and hold -0.70 ps at FF in
  both modes (5 scan inputs between write-data registers). On its tree views the slice of the line-rate RTL routes
  globally without overflow, but reads -96.9 ps of setup and +12.6 ps of
  hold after repair (`slice_route_35`; run 33 on the earlier top: -27.0
  ps): the write slots' old-size registers and the set update register are
  loaded from the tag macros through E2, with the E2 outcome as the enable
  of all 24 write-capable slots' registers (runs/line_rate.rst).
- The bank is synthesized flat with its flops' inverters in front of D.
  Sign-off's equivalence and gate-level checks have not run on the flat
  netlist; run 31's routed database is the first they can take. On the tree views of the one-region bank of the
  earlier RTL the slice routes globally without overflow at -27.0 ps of
  setup and +14.7 ps of hold after repair (`slice_route_33`,
  runs/slice_route.rst).
- The bank's floorplan now has one logic region: two macro columns stand
  against each side edge, the inner ones facing the logic and the outer ones
  facing a pin channel of 3.84 um whose nets cross the inner column on M6
  (doc/spec.rst, *Floorplan*; review rows R53 and R54). In the two-strip
  floorplan 2,121 nets crossed the middle macro pair and global route
  diverged there (`bank_route_25`, and at 59% in run 23). On the same
  netlist the new floorplan routes globally without overflow
  (`bank_route_26`, runs/bank_floorplan.rst). Its detailed route found
  access to every pin and left 59,932 violations after the first pass,
  mostly on M2 and M3; it was ended in the second pass, so the bank has no
  routed database of the line pipeline yet.
- Bank timing. The compressor now chooses its code in the pack cycle from
  its registered line flags, the decompressor selects each lane's chunk
  into an operand register and adds in a stage of its own (E7), with the
  adder in a kept module, and the rotation's read claim comes from a
  register (doc/spec.rst, *Compressor*, *Decompressor*; review rows R55 to
  R57). The read hit then takes 11 cycles, the requirements' limit, and
  writeback beats stay two cycles apart. On that RTL `bank_route_28` places
  at -33.0 ps (TNS -1.58 ns, against -136.7 ps for run 26's netlist) and
  ends its clock stage at -6.1 ps of setup (TNS -0.04 ns, 17 line-register
  inputs through the shared rotation) and +10.0 ps of hold at FF with 6,265
  hold buffers; run 26 ended it at -87.6 ps (TNS -7.17 ns). Global route
  ends without overflow, and after repair its stage reads -16.6 ps of setup
  (TNS -0.090 ns, 15 scattered endpoints) and -3.65 ps of hold on four scan
  inputs, where run 26 read -145.7 ps and -42.3 ps (runs/bank_floorplan.rst,
  *Run 28*). Its detailed route left 55,721 violations after the first
  pass (29 min at six threads; run 26: 59,932 in 53 min) and was ended in
  the second, so run 28 has no routed database. Run 29, of the RTL just
  before the line-rate change, placed at -17.9 ps and ended its clock stage
  at -20.4 ps and +9.8 ps of hold, and was stopped at global route for the
  layout of the line-rate RTL.
  The steps and the trials that were not kept are in
  runs/bank_timing_trials.rst.
- The bank's Liberty views keep the data macros' 10% derate on delays and
  checks. On run 23's tree database the view is the same with and without
  it, since no port path of the bank reaches a macro pin.

Apart from runs 24 to 28, 32 and 33 above, every layout figure below comes from
the bank of the earlier RTL (`fbd01f5`) and the slice built on it. Both levels of that RTL ran from a clean checkout
to GDS, and both have had a full `signoff run` in both modes at SS, TT and FF:

- Bank (`bank_route_22`, run 20's flow built again on a new machine, after
  a swap ECO that now also uses RVT cells): a full `signoff run` from commit `969329b` passed all 24 checks that
  reported before it was ended by mistake after 54 min (lvs, equivalence,
  slack, electrical, routing, ir at 0.31%, clocks, bench and coverage among
  them), and drc, gate simulation and mutants, which had not reported, then
  passed in a run of their own. Every check has passed on this database, but
  not yet in one run, so the bank is not yet signed off. Slack is met in
  both modes at every corner, setup +3.8 ps at SS and hold +3.7 ps at FF,
  where run 20 missed by 2.5 ps and 2.1 ps. The ECO moved the clock buffer
  of the last late capture and 23 cells of short paths from LVT to RVT,
  which keeps every footprint and route (runs/bank_route.rst, *Run 22*).
  That late capture, `u_decomp/wb_data[317]`, is a port register, which the
  flow now leaves on its clock, so the +3.8 ps rests on two steps that a
  rebuild no longer takes (runs/bank_route.rst, *Port registers under
  useful skew*).
- Slice, last routed run (`slice_route_27`, placed and routed on the views of bank run 19,
  signed off against bank run 20's views and GDS): a sign-off run of the
  slack, electrical, clocks and ir checks only. Setup misses by 47.3 ps at
  SS (27 endpoints; -197.8 ps in `slice_route_19`), hold is met at every
  corner in both modes, 1,366 pins are over the slew limit (2,311), and
  clocks and IR (1.60% and 1.65% against 2.5%) pass. The last full slice
  run, on `slice_route_19`, passed 24 checks, drc and lvs among them
  (runs/slice_signoff.rst); drc, lvs and the other checks have not run on
  run 27.
- Slice, to global route only (`slice_route_29`, on the tree views of bank
  run 22): each bank input whose source also feeds the top's logic now has
  a feed buffer of its own, the band repeaters that drive a crossing are
  BUFx12f, and the top's leaves without a boundary role are levelled to
  the trees' target. Global route ends without overflow at -6.9 ps of
  setup and +15.0 ps of hold, with the top's flops 64.3 ps apart at SS
  (84.1 ps in run 27 at the same point), while the tag macros' clock pins
  spread over 98.7 ps. The run on bank run 22's routed views
  (`slice_route_30`) reached its tree stage, where the top's flops were
  85.5 ps apart at SS on placement parasitics, and was stopped in global
  route at the end of the session.
- The project's own checks on the sign-off outputs of bank run 20 and slice
  run 27: flat setup -133.5 ps at SS, on the slice's worst path continued
  into the bank, and flat hold -2.1 ps at FF, the bank's own miss; shift
  mode is met. The IR sum (1.90% and 1.96% against 3%), the SLVT and
  hold-buffer shares and the scan shift simulation pass. The clock report
  puts every sink within 595 ps of the port and every cross-boundary pair
  within 100 ps at both corners, and misses the 80 ps of skew within a
  level: 91.9 ps over the top's flops and 101.1 ps over a bank's sinks at
  SS (runs/slice_route.rst, *Detailed route of run 27*).

RTL freeze: the RTL was frozen at commit `fbd01f5`. One change has
followed, with its reason from the sign-off report of `slice_route_19`: the
slice's reset now comes from a copy of its register for each unit and each
bank (`40d4655`), so that no single net crosses the slice in a cycle; the
bench shows every reset's first ready edge unchanged. A later change that registered the
compressor's fit per lane was taken back in `f0af68a`, so the bank's RTL
is again that of the freeze (runs/bank_route.rst, run 18). The bank's line
pipeline followed (merge `2e6fe2b`), because the bank missed the
requirements' rate of one line every 16/lanes cycles; the bank's outline
stayed locked (runs/bank_line_pipeline.rst). The line buffers' slot hits
were then registered (`883c1dd`), after a clock-stage trial missed setup
at the gates they enable. The compressor's code choice from its line flags,
the decompressor's operand registers with a stage E7 that keeps the read
hit at the 11-cycle limit, the registered read claim and the kept prefix
adders followed, because the flat bank missed setup by 145.7 ps on global
routes (`bank_route_28`, runs/bank_timing_trials.rst). The slice outline of
484.176 x 581.04 um (281,326 um2, aspect 1.20) is a locked goal of the
limits. The bank's outline is not: it is sized to start at 53%, and it grew
from 203.904 x 205.2 um to 216.0 x 213.84 um with three fill slots and the
flat synthesis.

Later runs, not signed off:

- The clock structure of both levels was rewritten and reviewed (doc/spec.rst,
  *Clock plan*; review rows R23 to R35). The bank's tree is built around its
  gates, every gate a leaf driver among its own flops (`bank_route_17`): its
  flops are clocked 242.3 to 312.0 ps after the bank pin at SS on placement
  parasitics (skew 69.7 ps) against run 16's 270.6 to 409.5 ps, and global
  route ends without overflow at -25.4 ps of setup and +1.6 ps of hold at
  FF. It routes without violations in eight passes (2 h 41 min, 33.5 GB).
  A sign-off run of its routed database with only the clocks and ir checks
  passes IR (0.31% on VDD, 0.32% on VSS against 0.5%) and port skew
  (32.2 ps), and misses the TT clock slew by 1.5 ps on 4 of 14,597 pins.
- The bank's ECO stage is now on by default and swaps threshold flavours
  only, keeping every route, since a routed ECO on this OpenROAD routes the
  whole bank again (runs/bank_route.rst, *ECO on run 17*). On run 17 it
  takes setup from -57.0 ps to -23.1 ps on the flow's extraction, with hold
  at -4.6 ps.
- The slice's trunk now runs on M7 and M6 with each arm ending on a
  repeater beside its bank pin, its local trees are levelled on global
  routes, and its boundary registers get leaf drivers of their own role
  (`slice_route_25`, on the routed views of bank run 17): bank pins at 209.2
  to 211.3 ps at SS and the three local trees within 10.2 ps of each other
  on global routes, no overflow, -12.9 ps of setup and +15.0 ps of hold
  after repair. It routes without violations in nine passes (2 h 28 min,
  14.7 GB) and reads -111.8 ps of setup and +1.3 ps of hold on the flow's
  extraction, the loss on long span segments and on response-lane
  registers clocked outside their capture window (runs/slice_route.rst).
- Earlier: `slice_route_22` routed without violations at -94.5 ps of setup
  on the flow's extraction, and the slice grid of `eb84379` reads 1.35% and
  1.54% in a trial with sign-off's inputs (runs/slice_signoff.rst).

The bank's sign-off figures come from `bank_route_22` (RTL of `fbd01f5`,
the flow of `0b16882`, which is run 20's, with the swap ECO of `47634a9`
and its GDS merge of `969329b`), in a full run from commit `969329b`;
the slice's from
`slice_route_27` (flow of `57c9f67`), in a run of the slack, electrical,
clocks and ir checks from the same checkout, and from `slice_route_19` for
the other checks; the flat, clock-report, IR-sum, cell-mix and scan figures
from `bank_route_20` with `slice_route_27`. The other figures name their
runs, and each run record names its commit. The bench figures (line rate,
hit latency, writeback beat spacing, throughput, run times), coverage and
mutants are from a local clean-clone run of the test command at `942c52b`,
whose RTL holds the line-rate change, and `signoff run --only
lock,design,bench,mutants,coverage` at both levels on `c3b4478`, which
writes a write hit's old run a cycle later, gave the same figures; the routed layout figures above
predate it. The last finished layout of each level is of the RTL of
`fbd01f5`: `bank_route_22` and `slice_route_27`. Runs 26 and 33 use the RTL
of `d5381d8` and the floorplan and flow of `78ad1b0`, with run 26's
global-route stage from `d4b9400`. Run 28 uses the RTL of `d6489d4` with the
flow of `4a2bd6d`, run 29 the RTL of `d07490c`, and runs 30 and later the
line-rate RTL (`6647681`). Every routed run so
far timed the macros' setup and hold times without their 10% derate, so
each slack at a macro input may read up to 5 ps better than it is
(runs/bank_route.rst, *Setup and hold times of the macros*); run 23's clock
stage has the derate.

Targets
-------

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| hit data throughput, reads over four banks | at least 64 bytes per cycle | 64.00 | bench `+test=workload` | met |
| read hit latency without contention | at most 11 cycles | 11 | bench `+test=workload` at `942c52b` | met, no cycle to spare |
| bank line rate, back-to-back fills and write hits | at most 16 cycles a line times `LANES` | 21.92 (sustained fills 5.48 and write hits 5.03 cycles a line, `LANES` = 4, seven shared line buffers a bank; 54.93 with three fill slots) | bench `+test=lines` at `942c52b` | open |
| bench runs on RTL | all pass | slice 15 of 15 items, bank 14 of 14 items | `signoff run --only design,bench` in a local clean-clone run of the test command at `942c52b` (12 of 12 steps, 21 min, empty HOME) | met |
| line and branch coverage | 90% each | slice 99.90%, 99.88%; bank 100%, 100% | `signoff run --only coverage` in the same run at `942c52b` | met |
| mutants over all modules, in control logic | 26 of 30, 14 of 20 | slice 28 of 30, 20 of 20; bank 29 of 30, 18 of 20 (survivors and their reasons in runs/mutant_survivors.rst) | `signoff run --only mutants` in the same run at `942c52b` | met |
| bench on netlists from random starts | all pass | bank 22 of 22, slice 22 of 22, each on its routed netlist | sign-off, `bank_route_17`, `slice_route_19` | met |
| scan shift through every chain | every chain shifts | bank 8 chains (14,597 flops), slice 40 chains (67,368 flops with the banks') | `make scan-sim-bank scan-sim-slice` on the sign-off netlists of `bank_route_20` and `slice_route_27` | met |
| bank cells at synthesis | plan 67,000, size limit 100,500 | 71,979 buffers and ties aside, 79,029 in all (76,074 before the shared line buffers) | `signoff run --only size`, `bank_route_31` | within the limit, over the plan |
| top cells at synthesis | plan 16,000, size limit 48,000 | 46,594, buffers and ties aside (52,240 with a replay queue of 16 entries) | `signoff run --only size`, `slice_synth_35` | within the limit, over the plan |
| bank starting utilization | 53% | 52.78% in a core of 212.976 x 209.52 um (53.10% in the core of 211.68 x 209.52 um) | `bank_place_30` | met |
| channels between banks | at most 12 um, repeaters and clock buffers only | 11.952 and 10.8 um | `slice_route_19` | met |
| slice outline aspect | about 1.2 | 1.20 (484.176 x 581.04 um, 281,326 um2), locked at RTL freeze | `slice_route_19` | met |
| SLVT share | at most 28% of cells per level | bank 12.9%, top 15.2% | `make cell-mix`, `bank_route_20`, `slice_route_27` | met |
| hold buffers | under 10% of cell area | bank 4.78%, top 6.67% | `make cell-mix`, `bank_route_20`, `slice_route_27` | met |
| bank clock insertion and skew | 350 ps, 80 ps | registers 202.4 to 303.4 ps from the bank pin at SS, 101.1 ps over the bank's sinks (89.8 ps at FF) on sign-off extraction; sign-off's own skew figure 81.0 ps | `make clock-report`, `bank_route_20` with `slice_route_27` | insertion met, skew open |
| slice clock insertion and skew | 595 ps, 80 ps in a level, 100 ps across | top flops 393.9 to 485.8 ps, tag macros 427.8 to 437.7 ps, bank registers up to 524.6 ps from the port at SS; 91.9 ps over the top's flops; cross-boundary pairs -88.7 to +60 ps at SS, -75.1 to +60 ps at FF | `make clock-report`, `slice_route_27` with `bank_route_20` | insertion and cross-boundary met, skew open |
| bank global route | no overflow | 0 in the one-region floorplan (`bank_route_26`, 52.82%; `bank_route_28`, 52.60%); the two-strip floorplan diverged over its middle macro pair (4,900 congested edges after ten rounds in `bank_route_25`, 52.82%, and `bank_route_23`, 59.49%) | global route stage, `bank_route_26`, `bank_route_28` | met |
| bank electrical | no pin over Liberty's or the SDC's slew, capacitance and fanout limits | current RTL: 33 slew pins at SS, 42 at FF, worst 542.5 ps at SS on the scan-enable wire to the compressor's clone clock gates (`bank_route_32`); frozen RTL: 0 at SS, TT and FF | sign-off (electrical), `bank_route_32`; sign-off, `bank_route_22` | open |
| bank detailed route, DRC and LVS | no violation | current RTL: 0 violations and 0 antenna violations from the router, drc and lvs not run (`bank_route_31`); frozen RTL: 0 after eight passes, drc and lvs pass (no LVS deck for ASAP7: metal and vias traced to the cells' pins, no device extracted) (`bank_route_22`) | router, `bank_route_31`; sign-off, `bank_route_22` | routed clean; drc and lvs to run on run 31 |
| bank routed timing | no negative slack | current RTL, after the swap ECO: setup -10.4 ps at SS in func (16 clock-gate enables of the decompressor's line register), hold -0.70 ps at FF in both modes (5 scan inputs) (`bank_route_31`); frozen RTL: setup +3.8 ps, hold +3.7 ps, both modes (`bank_route_22`) | sign-off (parasitics, slack), `bank_route_31`; sign-off, `bank_route_22` | open |
| slice global route | no overflow | current RTL: 0 after 28 rounds on the bank's tree views with bands of 51.84 and 86.4 um (`slice_route_38`), 283 overflowed cells with 60.48 and 77.76 um (`slice_route_36`); frozen RTL: 0 | global route stage, `slice_route_38`; `slice_route_19`, `slice_route_25` | met on tree views, margin small |
| slice detailed route, DRC and LVS | no violation | 0 after nine passes (`slice_route_27`); drc and lvs passed on `slice_route_19` and have not run on run 27 | router, `slice_route_27`; sign-off, `slice_route_19` | routed clean; drc and lvs to run again |
| slice routed timing | no negative slack | setup -47.3 ps at SS (27 endpoints, TNS -0.235 ns), hold met; 1,366 slew pins | sign-off (slack, electrical, clocks, ir), `slice_route_27` | open |
| flat timing across the hierarchy | no negative slack | setup -133.5 ps at SS (31 endpoints across the boundary); hold -2.1 ps at FF; shift mode met | `make flat-sta`, `bank_route_20` with `slice_route_27` | open |
| IR drop | 0.5% in a bank, 2.5% in the top, 3% flat | bank 0.31% VDD, 0.31% VSS (`bank_route_20`); top 1.60%, 1.65% (`slice_route_27`); flat 1.90%, 1.96% | sign-off, `make ir-sum` | met |
| bank clocks | 60 ps clock slew, port skew | current RTL: 60.9 ps at TT on 10 of 18,381 clock pins (write slot 4's group registers), port registers within 23.7 ps of the mean at SS (`bank_route_32`); frozen RTL: 51.1 ps, 31.8 ps | sign-off (clocks), `bank_route_32`; `bank_route_20` | port skew met, slew open by 0.9 ps |
| slice clocks | 60 ps clock slew, port skew | 58.7 ps at TT; port registers within 33.3 ps of the mean at SS (47.15 ps) | sign-off (slack, electrical, clocks, ir), `slice_route_27` | met |

Closed and open
---------------

Closed: the specification and the interface; the reference model and its
88 tests; the two Murphi models, which found four faults in the plan as
first written (R19 to R22 of the review table) that the RTL fixes, each with
a bench run; the RTL of every unit at full size, with `LANES` = 4 from the
first synthesis, frozen at `fbd01f5`; the testbench, which passes on the RTL
at the throughput and latency targets, with coverage and mutant scores above
their bars; constraints by mode; scan stitched by location at both levels,
with the scan shift simulation passing through every chain of both sign-off
netlists; the bank's cell count within the size limit and its core at 53%
starting utilization (`bank_route_31`); the bank's global route without
overflow in the one-region floorplan and, on the line-rate RTL, its
detailed route without violations (`bank_route_31`); the slice outline at an aspect of
1.20, locked; on the frozen RTL of `fbd01f5`, both levels to GDS with
detailed routes without violations, the bank's routed views one corner a
session, and a full sign-off run at each level, in which drc, lvs, routing, grid, equivalence,
the rtl check, gate simulation (22 of 22), bench, coverage and mutants pass
at both; the SLVT and hold-buffer shares at both levels; at sign-off, the
bank's slack and electrical checks, both levels' clocks and ir checks and
the slice's hold at every corner; the flat IR sum; clock insertion at both levels and
the cross-boundary clock pairs.

Open, with what limits each:

- Bank line rate, 21.92 against 16 after four designs. A fill now takes
  three lookups, so the line buffers bound the rate: a read miss holds its
  slot about 33 cycles and six slots serve fills, and a write hit holds its
  slot about 30 with six write slots. One line every 4 cycles needs about
  nine slots for fills and eight for writes; ten slots a bank need a bank
  of about 222 x 220 um at the 53% start, and the fixed slice outline then
  leaves the north band too low for the top's routing (review row R61,
  *Line buffers in flight*).
- Top timing of the line-rate RTL. On global routes the slice reads -96.9
  ps of setup after repair (`slice_route_35`), where the earlier top read
  -27.0 ps: the tag pipeline's new loads at E2 (the write slots' old run and
  the set update register) come from the tag macros through E2's
  forwarding and decision. The old run is now written a cycle after E2
  (`c3b4478`). With the bands of 51.84 and 86.4 um the slice on that RTL
  reads -116.2 ps after repair on global routes (`slice_route_38`); what the
  bands and the RTL change each cost or gained is not separated, and the set
  update path stays.
- Bank timing. The routed bank of the line-rate RTL (`bank_route_31`)
  reads -10.4 ps of setup and -0.96 ps of hold after the swap ECO on the
  flow's extraction. Its worst endpoints are the enables of the line
  register's clone clock gates and, on global routes, the line register
  itself, reached from the read claim register through the rotation that
  reads and writes share. A rotation of its own for each side cost 4,400
  cells and took the bank over 53% (runs/bank_timing_trials.rst).
- `make signoff` to its end. The slice's global route converges with little
  margin: three cells at the state macro's corner stayed overflowed for 25
  of its 28 rounds (`slice_route_38`). Where overflow is left, the stage now
  ends and detailed routing gets the rest.
- Sign-off at both levels, and the slice's layout on the routed bank. On
  `bank_route_31` the clock stage put every port register within 25 ps of
  the mean flop and the swap ECO moved no clock buffer, and sign-off's
  clocks check on the same database (`bank_route_32`) puts them within
  23.7 ps at SS. Its stages carry the macros' 10% check derate. No full
  sign-off run of either level of the line-rate RTL has been made.
- Bank clock tree. Slack is met, but only with useful skew and hold repair
  around the tree's spread: sign-off's skew figure is 81.0 ps on run 20
  against the specification's 80 ps. The builder's leaf buffers take their input 169.6
  to 217.7 ps after the pin at SS; its eight latest leaves hang off one
  third-level buffer placed up to 86 um west of them, and they clock the
  decompressor's chunk registers. Levelling the early leaves up with delay
  cells (trial 21) narrowed the flops' spread on placement parasitics but
  lost 11.7 ps of setup at global route, so the late branch needs an
  earlier arrival instead. The project's clock report on run 20 gives
  202.4 to 303.4 ps from the bank pin at SS (101.1 ps over the bank's
  sinks, 89.8 ps at FF).
- Slice timing and slew. Run 27 reads -47.3 ps of setup at SS: a request
  address register fans out over four BUFx24 load buffers to the crossing
  buffer of `u_bank3/wdata_half`, which reaches the pin at 577 ps of slew;
  flat timing, which counts the bank's side too, reads -133.5 ps there.
  Runs 29 and 30 give such crossings a feed buffer of their own and a
  BUFx12f driver; neither has been routed yet.
  1,366 pins are over the slew limit, 1,101 of them on the crossing
  repeaters of the banks' return, write-back and fill data, each 214 to
  250 um of bare wire from its row-channel driver across a bank row. On
  the extraction rules, 250 um of M7 between neighbours behind a BUFx12f
  should reach about 274 ps at SS, and a free track on either side 132 ps,
  against the 572 ps that sign-off read, so half of that slew is not yet
  explained; a spaced M7 rule on the 2,296 crossings and span segments
  stopped global route with GRT-0229 (run 28b). Hold is met.
- Clock skew within a level. The slice's trunk puts every sink within
  595 ps of the port and every cross-boundary pair within 100 ps at both
  corners, but the top's flops spread over 91.9 ps at SS and a bank's
  sinks over 101.1 ps, against 80 ps (make clock-report on bank run 20
  with slice run 27). The leaf step of runs 28d to 30 levels the top's
  leaves without a boundary role: 64.3 ps on the global routes of run 29,
  but 85.5 ps at the tree stage of run 30, and the tag macros' clock pins
  now spread over about 100 ps in both.
- Slice sign-off in full. Run 27 has had the slack, electrical, clocks and
  ir checks; drc, lvs, routing and the rest were last run on run 19. The
  slice's levels check reads the bank's verdict, which is not yet a pass.
- Hand-off. The make targets write the bank's GDS, LEF and Liberty (three
  corners), the slice's GDS and the synthesized netlists of both levels. The
  slice's LEF and Liberty, the final netlist and SPEF of either level as
  hand-off views, a standalone SDC with numeric port delays (the committed
  SDCs compute theirs with the sign-off command's `at_mean_arrival`) and the
  integration notes are not yet delivered.
- Size. The top has 2.9 times its planned cells at synthesis, and the
  bank 1.18 times its plan of 67,000.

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
