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
+8.7 ps of hold on placement parasitics. The worst endpoints are the enables
of the write-slot mask gates (``u_merge/g_mask[0].u_gate/u_icg_clone9/ENA``
from ``u_merge/wdata_q_slot[0]``), whose clones the tree builder placed,
and they were not read further. Its global route was still in its overflow
iterations when this record was written, and is not recorded.

Not done
--------

The clock tree, routing and sign-off of the new bank have not run, and so
neither has any slice layout on it. The starting utilization and the size
are over their limits and stand in signoff/pending.
