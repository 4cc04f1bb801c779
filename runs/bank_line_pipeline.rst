The bank's line pipeline
========================

The bench's line-rate run (``+test=lines``) measured one bank's back-to-back
fills and full-mask write hits, sixteen to twenty-four lines of each code,
with the fabric answering at once and ``rsp_ready`` high. On the single line
engine of the frozen RTL (``fbd01f5``, measured at ``de5a99b``) it printed
``bench_bank_line_lane_cycles`` 188 against the specification's 16. The
engine ran writes, stores and fill compressions one at a time, the command
queue waited behind a write or store, and the compressor tested one code per
pass, up to four passes and an encode pass a line.

The plan was changed and reviewed before the RTL (doc/spec.rst, *Line
pipeline*, *Compressor* and *Line buffers in flight*; review rows R36 to
R48). Writes now leave the queue like reads and merge in E6, the compressor
tests every code on every word in one pass and packs the image in the same
pass, a store writes its buffer's image without a second pass, and messages
wait in a queue with one entry per slot.

Bench
-----

Cycles per line in ``+test=lines``, ``LANES`` = 4, on the RTL of the merge
``2e6fe2b``:

.. list-table::
   :header-rows: 1

   * - Code
     - Fills, single engine
     - Fills, line pipeline
     - Write hits, single engine
     - Write hits, line pipeline
   * - 1 (zero)
     - 18.53
     - 16.20
     - 17.00
     - 6.39
   * - 2 and 3
     - 21.80
     - 17.13
     - 26.00
     - 6.83
   * - 4
     - 34.40
     - 17.13
     - 40.00
     - 6.83
   * - 5 to 8, and 0
     - 40.93
     - 16.67 to 17.13
     - 47.00
     - 6.83

The figure is now 68.53, set by fills. Within a burst the results come 4
cycles apart, so the rate is held by the line buffers: a write slot is busy
about 26 cycles from the request to its release, of which 19 are the
bank's, and a fill slot about 35 cycles from the miss. Four write slots and
two fill slots therefore allow about one write hit every 6.5 cycles and one
fill every 17. The hit latency stays 10 cycles and the hit throughput 64
bytes per cycle, and the twelve bench runs pass at both levels.

The compressor's unit bench (``make comp-test``) checks the model's 86
cases back to back, with idle cycles, with the image register held and
across a reset, at ``LANES`` 4, 8 and 16. It fails with one expected image
bit changed. Coverage of the slice is 99.63% of lines and 99.35% of
branches, and of the bank 100% of both. Mutants: slice 27 of 30 and 19 of
20, bank 28 of 30 and 16 of 20. Of the bank's survivors in the new
controller, 99 (a stuck store select) is now caught by a busy-array case in
``+test=partial``. Mutant 107 changes the order of a compressor result and a
raw merge of the same slot in the same cycle, which the top can't cause
because it never gives out a slot twice. Mutants 16, 97 and 102 only slow
the pipeline by a cycle here and there (write hits 7.04 instead of 6.83
cycles a line under 97), which the bench doesn't bound. These mutant runs
were made on the branch before the select copies below, and have not been
repeated on the merge.

The message model now has the in-place write as a bank event of its own
after later queue commands, and finds no error (14.2 million states, 7.4
million with a dirty line loaded). A hand-made variant that sent write done
before the array write was caught with a stale read in 6 steps
(doc/models.rst).

Synthesis and placement
-----------------------

``make synth-bank`` and ``make place-bank`` in a build of their own, at
four and eight threads:

.. list-table::
   :header-rows: 1

   * - Unit
     - Frozen RTL, cells (um2)
     - Line pipeline, cells (um2)
   * - ``u_merge``
     - 22,038 (3,737.0)
     - 29,781 (4,407.0)
   * - ``u_comp``
     - 13,445 (1,723.4)
     - 23,904 (3,136.6)
   * - ``u_decomp``
     - 14,367 (1,975.7)
     - 14,280 (1,965.7)
   * - ``u_rotate``
     - 10,528 (1,018.4)
     - 10,528 (1,019.1)
   * - ``u_ctrl``
     - 4,207 (560.1)
     - 5,235 (683.1)
   * - bank, macros included
     - 66,713 (20,406.9)
     - 87,652 (22,767.4)

The compressor holds the deltas, selection bits and base of every code for a
whole line and the 74-byte image register, about 4,200 flops against 1,900,
and the line buffers gained a whole-line store read port. Sign-off's size
limit for the bank is 78,000 cells.

Run ``bank_place_6`` placed the branch before the select copies. It starts
at 59.13% utilization in the locked core, and placement leaves -78.4 ps of
setup at SS::

    start -> end                                                      slack ps   ends  depth
    u_ctrl/store_select[*] -> u_array/g_column[*].u_low/u_macro          -78.4     17     10
    u_ctrl/store_select[*] -> u_decomp/g_line[*].quarter_delta[*][*]     -68.9    261     16
    u_ctrl/chunk_slot[*] -> u_comp/c0_data[*]                            -47.9      5      8

The one-hot store select drove all 1,024 bits of the store read port, and
the placer's buffer tree on it took about 370 ps before the first AO22. The
same select reached the decompressor's line register through the shared
rotation. The fix registers a copy of the store select for each 64-bit word
and a copy of the read port's select for each lane, 192 flops in all, as
the rotation and the compressor already did. Run ``bank_place_7`` starts at
58.95% with these copies, and its placement leaves -10.3 ps (TNS -0.021 ns)
on two endpoints of the unchanged decompressor::

    start -> end                                                          slack ps   ends  depth
    u_decomp/g_lane[*].g_unit[*].u_chunk/q[*] -> u_decomp/wb_data[*]          -10.3      1     20
    u_decomp/g_lane[*].g_unit[*].u_chunk/q[*] -> u_decomp/g_narrow.hold_q[*]  -10.3      1     20

The frozen RTL's placement (``bank_place_5``) left -14.2 ps. Run 7 went on
into the clock tree, which ends at -84.4 ps of setup (TNS -1.03 ns) and
+8.7 ps of hold on placement parasitics. Every endpoint under -20 ps but one
is the enable of a write-slot mask gate or one of its clones::

    u_merge/wdata_q_slot[0]/QN                 338.5
    u_merge/_41682_/Y (OR4x1)                  526.9
    u_merge/place21553/Y (BUFx8, 74 loads)     781.5
    u_merge/g_mask[0].u_gate/u_icg_clone9/ENA 1070.3  (865 ps slew)
    library setup time                        -145.4
    slack                                      -84.4

The slot register went through its decoder and a buffer tree of 115 loads
(the mask gate's 16 clones, 128 byte gates and the swap bit), and the gate's
setup time grows with the enable's slew. The hits of the write and fill
slots are now registers of their own, decoded from the port ahead of them
(``883c1dd``), which takes the decoder and about 200 ps off these paths. The
bench runs pass at both levels with it.

Routability at 59%
------------------

Run 7's tree database was taken on through global route alone, with the
flow's stage at eight threads on the tree as built (before the fix above).
The router's extra rounds left 2,716 congested gcell edges after five
rounds, 944 after ten and 827 after fifteen, nearly all of them horizontal,
one track over a capacity of 7 or 8, over the middle macro columns (x 80 to
125 um), where M6 is the only horizontal layer. The command pins, which sit
on the north edge above those columns, were among the nets in most of them.
The run was stopped and started again with no adjustment on M6 (``33b1b08``),
which carries no pins there. That gave 685 edges after five rounds, 162
after ten and 49 after fifteen, but then 100, 93 and 57 after twenty,
twenty-five and thirty rounds, and the stage failed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              740095        416546           56.28%             1 /  0 / 63
    M3             1004729        766008           76.24%             0 /  1 /  5
    M4              787506        431203           54.76%             1 /  0 / 43
    M5              851627        421121           49.45%             1 /  1 / 18
    M6             1001274        401443           40.09%             2 /  0 / 115
    Total          4385231       2436321           55.56%             5 /  2 / 244
    [ERROR GRT-0116] Global routing finished with congestion.

The 148 gcell edges left over lie across the middle macro pair, at its
south end (y 30 um), around y 160 um and along the north edge. The logic of
the bank sits in two strips, west and east of that pair, and the rotation,
the line buffers and the compressor pass their lines between the strips
over the macros or through the channel between the macro rows. The frozen
RTL's bank routed there at 52.97%; the line pipeline's at 58.95% does not.

Run 23: the clock stage with buffered enables
---------------------------------------------

Run ``bank_route_23`` took the RTL of ``883c1dd`` from synthesis with the
flow of ``141b5a0`` at eight threads. Synthesis gave 89,438 cells (the
registered slot hits changed the merge unit's mapping by 1,614 cells and
160 um2), and the core starts at 59.49% utilization. Placement leaves
-3.9 ps on the decompressor's ``quarter_delta`` registers. Its placement
density is drawn in ``runs/l2c_bank_place_23.png``: the two logic strips
and the channel between the macro rows fill evenly, with no empty room
beside the middle macro pair.

Its first clock stage was stopped during the setup repair. That repair
started from -1,035.1 ps on 2,692 endpoints, all of them clock gate enables
(the compressor's image, part and stage gates, the fill buffers' halves, the
array columns), and stood at -194.9 ps after 2,720 iterations. On the tree
database, before any repair::

    u_comp/pending/QN                                  368.4
    u_comp/_38254_/Y (NOR2x1, 101 loads, 244.5 fF)    1068.6  (2346 ps slew)
    u_comp/u_image_gate/u_icg_clone1/ENA              1725.5
    library setup time                                -453.4
    slack                                            -1031.5

The gate clones are made before the tree, after the placement's own repair,
and every clone hangs on its gate's enable net. That net had never been
buffered. The stage now runs ``repair_design`` after the cloning, which put
210 buffers in 31 nets, and the setup repair then started from -143.8 ps on
660 endpoints and reached +1.4 ps. After the scan restitch (1,313 SI
buffers) and the hold repair (8,226 buffers, +2.3% of area), the stage
report reads -20.5 ps of setup at SS (TNS -0.240 ns), on the decompressor's
``wb_data``, ``ret_data`` and ``hold_q`` registers, and +4.9 ps of hold at
FF. Run 7's stage, without the buffering, ended at -84.4 ps.

Its global route, with M6 not derated, had 6,892 congested gcell edges after
five rounds and 4,900 after ten (run 7's tree: 685 and 162), again almost
all horizontal over the middle macro pair from the south edge to the north,
and it was stopped there. The run was not routed in detail.

Residency trace
---------------

The bench's line-rate run was traced at ``40cd6d5`` for a code-4 fill and a
full-mask write hit of bank 1, each alone and in the middle of its burst.
Cycles count from the edge that accepted the request:

.. list-table::
   :header-rows: 1

   * - Fill event
     - Alone
     - In the burst
   * - miss at E2, MSHR and fill slot taken
     - 2
     - 63 (parked for a fill slot since 2)
   * - line read on the write-back port
     - 6
     - 67
   * - first fill beat in the bank
     - 9
     - 70
   * - compressor result
     - 19
     - 80
   * - fill size at the top's E2, three sequencer steps
     - 25
     - 86
   * - store command at the bank
     - 29
     - 90
   * - store done at E2, fill slot and MSHR free
     - 36
     - 97
   * - replayed read's hit at E2
     - 38
     - 104
   * - read response
     - 46
     - 112

A write hit merges in cycles 7 to 10, the compressor's result comes at 19,
the in-place write at 20, write done reaches E2 at 25 and the write slot is
released at 26 and taken again at 29. Over the fill burst both fill slots
were busy in 229 of 251 cycles, and ``req_ready`` was low in 145 of them,
each time because the request table was full of reads waiting for a fill
slot. Over the write burst ``req_ready`` was low in 125 of 145 cycles, each
time with at most one write slot free. Credits and the bank's command queue
never held anything back. The residencies, and what a rate of one line every
4 cycles would take, are in the specification (*Line buffers in flight*):
besides about seven more fill buffers, four more write buffers and a larger
request table, a fill takes seven cycles of the one-per-cycle lookup, so
fills from all banks together can't come faster than one every 7 cycles
(28 in the bench's figure) without a new grant path in the top.

Not done
--------

No database of the line pipeline has passed global route, so none has been
routed in detail or signed off, and the slice has had no layout on it
beyond a trial to global route on run 23's tree views (``slice_route_31``
in runs/slice_route.rst). The starting utilization and the
size are over their limits and stand in signoff/pending. The crossing over
the middle macro pair is the plan's own (four columns facing two logic
strips). ``flow/lib/crossing_report.tcl`` on run 23's placed database, with
the band from x 85 to 118.5 um, found 2,370 signal nets with cells on both sides of the pair: about 1,030
of them touch the line buffers, 640 the rotation and 420 the compressor
(buffers that placement added at the bank's top level counted with them).
The same count was not made on a database of the frozen RTL.
