Mainsheet-L2C
=============

Mainsheet-L2C is one compressed L2 cache slice of a GPU: 128 KB of data in
four identical bank partitions (`l2c_bank`, placed as `u_bank0` to `u_bank3`)
under a slice top (`l2c_slice`) that holds tags for up to 256 KB of
base-delta-immediate compressed lines. It is written in SystemVerilog for
ASAP7 at 943 ps, with 41 SRAM macros, and implemented with OpenROAD.

![l2c_bank after placement](runs/l2c_bank_place.png)

The bank after detailed placement (run `bank_place_3`): four columns of two
`fakeram_256x128` macros with two logic strips between them, colored by
cell density.

Status
------

The design is **not signed off**. The RTL, the testbench, the reference
model, the protocol models, the constraints and the flow through placement
exist at full size. The bank is placed, with timing about 66 ps short of
the period at SS. The slice top is synthesized on the bank's trial abstract
but not yet placed to completion. The RTL is not frozen. Figures below come
from commit FIGURES_COMMIT unless a run says otherwise.

Targets
-------

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| hit data throughput, reads over four banks | at least 64 bytes per cycle | 64.00 | bench `+test=workload` | met |
| read hit latency without contention | at most 11 cycles | 10 | bench `+test=workload` | met |
| bench runs on RTL | all pass | 10 of 10 | `signoff run --only design,bench` | met |
| line and branch coverage | 90% each | 99.4%, 98.9% | `signoff run --only coverage` | met |
| mutants over all modules / in control logic | 26 of 30 / 14 of 20 | 25 of 30 / 16 of 20 (trial) | `signoff run --only mutants` | open |
| bank cells at synthesis | plan 26,000, at most 78,000 | 65,275 (`LANES` = 4) | `bank_place_4` | over the plan |
| top cells of its own at synthesis | plan 16,000, at most 48,000 | 44,374 | `slice_place_1` | over the plan |
| bank placed WNS at SS | no worse than -47 ps at this stage | -65.9 ps | `bank_place_4` | open |
| slice placed WNS at SS | no worse than -47 ps at this stage | not measured | `slice_place_3` | open |
| bank starting utilization | 53% | 53% to 54% | `bank_place_3`, `bank_place_4` | met |
| channels between banks | at most 12 um | 11.93 and 10.8 um (floorplan) | `slice_place_3` | met in the floorplan |
| slice outline aspect | about 1.2 | 1.19 (430.6 x 514.1 um) | `slice_place_3` | trial, fixed at RTL freeze |
| SLVT share | at most 28% of cells per level | bank 12.8% | `bank_place_4` | bank met, top open |
| insertion delay, skew, hold, IR drop, DRC, LVS | see the specification | not run | | open |

Closed and open
---------------

Closed: the specification and interface; the reference model and its
tests; the Murphi models, which found four faults of the plan that the
RTL fixes; the RTL of every unit at full size; the ten-run testbench,
which passes on the RTL at the throughput and latency targets.

Open, with their causes:

- Timing. The bank's worst paths are the decompressor's chunk select fanning
  out to 272 mux inputs per lane. The top's worst paths are the lookup
  decision at E2 (lock compares against the MSHRs and write slots) and the
  fill address compare. See runs/bank_place.rst and runs/slice_place.rst.
- Size. Both levels are more than twice the planned cells. The six line
  buffers of a bank are 6,900 flops by themselves, and the top's tag
  pipeline holds 26,000 cells.
- Mutants. One survivor too many in the trial; the testbench is being
  extended.
- The slice's placement, clock trees, routing and everything after them.

Using it
--------

The test command is `make test` (`.ci/run` installs what it needs and calls
it). It runs the model's tests, the generated cases, `signoff run --only
lock,design,bench` at both levels, the bank's flow through placement with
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
