Line rate: shared line buffers and fills that end at their store
================================================================

The bench's line-rate run (``+test=lines``) measured 13.73 cycles a line for
back-to-back fills and 7.04 for write hits on the RTL of ``d07490c``, 54.93
in ``bench_bank_line_lane_cycles`` against 16. This record covers the trace
that found the bounds, the change that followed (*Mainsheet-L2C
specification*, *Grant and store* and *Line buffers in flight*; review rows
R58 to R66), and the sizes of the changed RTL.

Trace
-----

A probe build of the bench printed the slice's internal events for one fill
and one write hit in the middle of their bursts (not committed; the bench
itself was unchanged):

.. list-table::
   :header-rows: 1

   * - Resource
     - Built
     - Measured
     - Bound
   * - fill slot
     - 3 a bank
     - miss to store done at E2 38 cycles, taken again 1 to 4 later
     - one fill every 14.0 cycles
   * - lookups of a fill
     - one a cycle
     - 8 (miss, fill size, FETCH, SEARCH, STORE, a re-read bubble, store
       done, the replayed read) and 1 or 2 slot waiters that found no slot
     - one fill every 8 cycles
   * - write slot
     - 4 a bank
     - accepted to released 28 cycles, taken again 2 later
     - one write every 7.5 cycles
   * - compressor, merge stage E6
     - one a bank
     - 4 cycles a line each
     - one line every 4 cycles

The bank itself ran at 4 cycles a line within each group of slots. The
bench's own figures were unchanged by the probe.

The change
----------

The first plan had ten shared buffers a bank. Its review found that a slot
waiter could be starved by writes to its own line (R58) or never woken by a
write's retirement (R59), and that ten buffers need a bank of about 222 x
220 um, which the fixed slice outline cannot hold without a north band too
low for the top's routing (R60, R61). The tag pipeline model found R58 and
R59 again as deadlocks. The built change keeps seven buffers, makes slots 0
to 5 shared and slot 6 a read-only slot, ends a read miss at its store with
the command store-and-read, and moves the grant's search into the fill size
message's own lookup. ``make model`` passes with the revised rule, and each
of the first rules fails as a plan variant with its counterexample
(*Protocol models*).

Figures
-------

Bench runs of ``signoff run signoff/l2c_slice.toml --only design,bench``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Fills, 16 lines
     - Fills, 96 lines
     - Write hits, 120 lines
     - Figure
   * - ``d07490c``, before
     - 13.73
     - 14.00 (code 4)
     - 7.38
     - 56.00 with the new long phases (54.93 before them)
   * - grant in the message's lookup and 16 replay entries only
     - 11.20 to 11.60
     -
     -
     - 46.40 (short phases only)
   * - the whole change, 16 replay entries
     - 5.07 to 5.13
     - 5.75 (codes 3 to 5)
     - 5.03
     - 22.98
   * - the whole change, 8 replay entries (built)
     - 5.07 to 5.33
     - 5.48 (codes 3 to 5), 5.40 (code 0)
     - 5.03
     - 21.92

Sizes at synthesis, on the placed views of ``bank_route_29``:

.. code-block:: text

   bank   79,037 cells, 22,447.6 um2 (75,658 and 22,247.6 before); limit 100,500
   top    16 replay entries: 52,240 cells, buffers and ties aside (signoff --only size: FAIL, at most 48,000)
   top     8 replay entries: 46,594 cells (PASS); tag pipeline 27,669 cells against 22,336 before

The bank's masks on slots 4 and 5 cost about 110 um2 each. In the old
outline of 216.0 x 213.84 um the bank started at 53.10% against 53%, so the
outline is now 217.296 x 213.84 um, and the CI flow's placement
(``bank_place_30``) starts at 52.78%:

.. code-block:: text

   core 44565.4 um2, cells 12284.8 um2, macros 11235.8 um2, taps 108.2 um2
   starting utilization 52.78% (53.02% with taps), limit 53.00%

Layout
------

``bank_route_31`` is the bank of the line-rate RTL (``6647681``) in its new
outline, at eight threads (``runs/l2c_bank_place_31.png``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - placement
     - -37.9 ps, TNS -2.26 ns
     - +11.0 ps
   * - clock stage
     - -16.3 ps, TNS -0.252 ns
     - +0.7 ps, 8,911 hold buffers
   * - global route, after repair
     - -13.4 ps, TNS -0.073 ns, 9 endpoints
     - +9.4 ps at FF, 9,700 hold buffers (4.7%)

The worst paths run as in run 28, from the read claim register
``rotate_read_busy`` through the rotation into the decompressor's line
register; eight of the nine endpoints left on global routes are bits of one
word of it. Global route ends without overflow (1,488,013 um). At the clock
stage every port register is within 25 ps of the mean flop:

.. code-block:: text

   balance_port_registers: 0 buffers added, 0 late leaves moved, mean flop 286.7 ps, 0 port registers more than 25 ps away

The slice of the same RTL placed on the placed views of this bank
(``slice_place_34``, four threads) reads -24.1 ps (TNS -0.205 ns). Its worst
path runs from the tag macros through E2's forwarding and decision into the
update register ``u1_way``, 15 levels deep:

.. code-block:: text

   u_tag_ram0/u_macro -> u_tag_pipe/u1_way[*]$_SDFF_PP0_     -24.1     23     15
   input2471 -> u_wb_out/wb_valid$_SDFF_PP0_                   -5.9      1      5

Not run
-------

On the bank's tree views the slice (``slice_route_35``, four threads) routes
globally without overflow (2,924,500 um), but its setup is far from met:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - tree
     - -85.4 ps
     - +14.7 ps, 6,999 hold buffers
   * - global route, before repair
     - -189.2 ps
     - -26.6 ps
   * - global route, after the setup pass
     - -71.7 ps, TNS -5.21 ns, 1,232 endpoints
     -
   * - global route, after the hold pass
     - -96.9 ps
     - +12.6 ps

The setup pass stalled at -80 ps on ``u_tag_pipe/ws_old_size[88]``, the old
size that a write hit records in its slot for a later grow, and ended on
``u1_way``, the set update register. Both are loaded from the tag macros
through E2's forwarding and decision, and the old-size registers of all 24
write-capable slots take the E2 outcome as their enable. Run 33, on the
earlier top, ended the same stage at -27.0 ps. The top's new E2 loads need a
register stage or an early enable before the slice can close; that is the
next step for the top.

The old run is now written a cycle after E2 from a register (``c3b4478``).
The slice on that RTL (``slice_route_36``, same views and threads) no longer
shows the old-size registers among its worst paths, but it placed at -60.8
ps on an input path to ``u_wb_out/wb_valid`` (-5.9 ps in run 35), reached
-136.3 ps at the tree stage, and its global route ended with 283 overflowed
edges after 30 rounds, 240 of them on M6, where run 35 had converged after
ten. The gain of the change on global routes is therefore not measured, and
the top's global route looks close to its limit.

The bank then routed in detail without violations in 1 h 47 min at six
threads (peak 38.5 GB, 1,299,166 um of wire, no antenna violation), the
first routed bank since the frozen RTL (``runs/l2c_bank_route_31.png``). On
the flow's extraction it read -35.2 ps of setup (TNS -1.43 ns) and -2.0 ps
of hold. The swap ECO moved 334 cells to other threshold flavours, with no
cell added or moved, and left:

.. code-block:: text

   tns max -124.5
   wns max -10.4
   tns min -2.1
   worst slack min -1.0
   u_decomp.u_line_gate.u_icg_clone4/ENA (ICGx3_ASAP7_75t_SL) 1108.71 1119.13  -10.41 (VIOLATED)

The 16 setup endpoints left are the enables of the clone clock gates of the
decompressor's line register, whose enable is the same move of E5 to E6
that the read claim decides. A sign-off run of the parasitics, slack and clocks checks on this database
reads the same setup and a smaller hold miss:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 495 s
   FAIL  slack        33 of 36 items passed, 496 s
         fail setup/func/SS: -0.010415 ns (at least 0), u_merge.fill_q_valid$_SDFF_PN0_/QN to u_decomp.u_line_gate.u_icg_clone4/ENA; 16 of 40049 endpoints miss, by 0.1245 ns in all
         fail hold/func/FF: -0.000696 ns (at least 0), u_merge.wdata_q_data[345]$_DFF_P_/QN to u_merge.wdata_q_data[364]$_DFF_P_/SI; 5 of 40049 endpoints miss, by 0.001605 ns in all
         fail hold/shift/FF: -0.000696 ns (at least 0), u_merge.wdata_q_data[345]$_DFF_P_/QN to u_merge.wdata_q_data[364]$_DFF_P_/SI; 5 of 40049 endpoints miss, by 0.001605 ns in all

The other checks of sign-off (drc, lvs, equivalence, gate simulation and the
rest) were not run on it.

``bank_route_32`` is the same bank built again from an empty build folder
with the sources of ``0722b45``, at the same thread counts. Every stage gives
run 31's figures, and the ECO makes the same 334 swaps. A sign-off run of
its parasitics, slack, clocks, electrical, routing and antenna checks gave:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  slack        33 of 36 items passed (setup -0.010415 ns at SS, hold -0.000696 ns at FF, as above)
   PASS  routing      6 of 6 items passed
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 60.892 ps (at most 60), u_merge.g_write_slot[4].g_group[0].group_q[67]$_DFF_P_/CLK; 10 of 18381 pins over
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 33 pins over; worst wire35920/A 0.5425 ns (at most 0.32), u_comp.u_c1_gate.u_icg_clone26/SE 0.5418 ns (at most 0.32)
   N/A   antenna      the kit has no antenna rules

The port registers are within 23.7 ps of the mean register at SS (2,257
registers, limit 47.15 ps), which passes. The slew misses are the
scan-enable net of the compressor's clone clock gates and 10 clock pins of
write slot 4's group registers. drc, lvs, equivalence, gate simulation and
the other checks were not run. ``bank_route_29``, the layout of ``d07490c`` that gave
the views above, reached global route (placement -17.9 ps, clock stage -20.4
ps and +9.8 ps of hold with 8,367 hold buffers) and was stopped there for
the layout of the changed RTL.

Write slots back at their last message, and a compressor that follows
----------------------------------------------------------------------

A probe build of the bench traced one write hit and one fill in the middle
of their bursts on the RTL of ``0722b45`` (the probe was not kept, and the
bench was unchanged). A write hit's slot came back five cycles after its
write done reached the top, once the response had been staged, and its line
waited for the compressor until its last merged chunk was in the buffer. A
fill's line waited for its second beat in the same way.

.. code-block:: text

   write hit, cycles from the beat in its slot (W)
     W+2 command at the bank   W+8 merge, chunk 0   W+13 compressor, chunk 0
     W+20 code   W+22 write done   W+27 slot released   W+30 next beat in the slot
   fill, cycles from the miss lookup (T)
     T+7 first beat   T+10 compressor, chunk 0   T+17 code   T+19 fill size
     T+23 its lookup   T+28 store done   T+29 slot released   T+33 taken again

Two changes followed (*Mainsheet-L2C specification*, *Write hit* and *Line
pipeline*; review rows R67 to R73). A write's slot now goes back in the
cycle after its last message arrives, with its context busy until that
message's lookup, and the compressor takes a line at its first chunk or
first beat and follows one chunk behind. The first RTL of the early release
wrote the new write's ID over the old one's: a write accepted in the cycle
of the release reached E1 two cycles later, before the old message's lookup
(``+test=config``, ``+test=workload``, ``+test=reset`` and ``+test=conflict``
failed on it, review row R73). Releasing at the message's lookup instead
kept every run passing but gave write hits at 4.53 cycles a line, so the
built RTL keeps the early release and holds the new write out of E1 until
the context is free.

Bench runs of the line-rate test (``+test=lines``), all twelve runs passing:

.. list-table::
   :header-rows: 1

   * - RTL
     - Fills, 96 lines
     - Write hits, 120 lines
     - Figure
   * - ``0722b45``, before
     - 5.48 (codes 3 to 5), 5.40 (code 0)
     - 5.03
     - 21.92
   * - compressor that follows, alone
     - 5.25
     - 4.53
     - 21.02
   * - and the release at the message's lookup
     - 5.25
     - 4.53
     - 21.02
   * - and the release at the message's arrival (built)
     - 5.25 (codes 3 to 5), 5.22 (code 0)
     - 4.00
     - 21.02

Write hits now come at the bank's own pace of one line every 4 cycles, and
their slot is taken again after exactly 24 cycles in the burst. The fills
are still bound by their slots, taken again after 29 to 35 cycles (31.4 on
average, 53 loops traced), against the 24 that six slots allow at 4 cycles
a line. ``random_set`` with seed 16, which the test command does not run,
stops in the bench's own line generator ("no line of encoding 8 after 200
draws") on this RTL and passes on the earlier one. The generator draws from
the stream that the requests share, so its draws follow the slice's timing.
This is a weakness of the bench, not of the RTL, and it is not mended here.

Trials for the fills, on branches that were not kept, all with both changes
above:

.. list-table::
   :header-rows: 1

   * - Trial
     - Fills, 96 lines
     - Fills, 16 lines
     - Figure
   * - seven slots, read misses that leave the replay queue at their miss
     - 5.57
     -
     - 22.29
   * - seven slots, that and fill size sent in the pack cycle
     - 5.40
     -
     - 21.59
   * - eight slots (6 and 7 for read misses only), fill size in the pack
       cycle, read misses that leave the replay queue at their miss
     - 4.00
     - 4.40
     - 17.60

With seven slots the extra read misses found no slot and their retries took
lookups, so the fills came slower. The eight-slot trial passed the line-rate
run but failed most of the other runs, since it carried an earlier form of
the early release. Its bank synthesized to 81,892 cells and 23,059.3 um2
against 79,029 and 22,447.6 um2, so the slot costs about 610 um2, which
would start the bank at about 54.3% in its outline. The fixed slice outline
leaves no room for a larger bank, so the fill rate stays open.

The changed bank (RTL of ``a198c2c``) was placed, given its tree and
routed globally in a build folder of its own at eight threads
(``bank_route_33``). It starts at 52.83% and routes globally without
overflow, but its timing is worse than run 31's on global routes:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``bank_route_31``
     - ``bank_route_33``
   * - placement
     - -37.9 ps, TNS -2.26 ns
     - -72.3 ps, TNS -21.8 ns
   * - clock stage
     - -16.3 ps, +0.7 ps of hold
     - -12.9 ps, +9.9 ps of hold (7,405 hold buffers)
   * - global route, after repair
     - -13.4 ps, TNS -0.073 ns
     - -63.1 ps, TNS -8.23 ns, +7.8 ps of hold (10,188 hold buffers)

The worst paths of run 33 run as in run 31, from the read claim register
through the rotation into the decompressor's line register, but the claim
register now reaches the rotation's select copies through a BUFx2 that
placement put far from them (176.8 ps):

.. code-block:: text

   u_ctrl.rotate_read_busy$_SDFF_PP0_/QN      73.4  396.2
   place26289/Y (BUFx2_ASAP7_75t_SL)          176.8  600.7
   u_rotate.g_group[14].u_select/_06_/Y         19.7  660.2
   ...
   u_decomp.delta_q[13][8]$_DFF_P_/D                 1258.2   slack -63.1

Run 33 was stopped at global route and was not routed in detail.

Copies of the rotation's select inputs
--------------------------------------

The rotation decodes its select again for every 16 bits of a segment, in 16
kept select modules that lie wherever their muxes are. Their inputs, the
read claim, the write register's valid bit and the two rotation amounts,
each came from one register, whose net spread over the whole bank. Two
trials at eight threads, in build folders of their own, on the RTL of
``9b65a53``:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement
     - Worst start
   * - ``bank_route_33``
     - none
     - -72.3 ps, TNS -21.8 ns
     - ``write_image``, and on global routes ``rotate_read_busy``
   * - ``bank_place_34``
     - one copy of the read claim for each group
     - -95.6 ps, TNS -17.0 ns
     - ``rotate_write_state``, 548 endpoints
   * - ``bank_route_35``
     - one copy of all four select inputs for each group
     - -16.3 ps, TNS -0.70 ns
     - ``read_busy_q`` (the controller's own claim), 88 endpoints

With the read claim copied alone, the next select input took its place as
the worst start. With all four copied, the placement's worst path is 56 ps
better than run 33's and 21.6 ps better than run 31's, and the bank still
starts at 52.83%. Run 34 was stopped at the clock
stage. Run 35 went on to global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``bank_route_31``
     - ``bank_route_33``
     - ``bank_route_35``
   * - clock stage
     - -16.3 ps, +0.7 ps of hold
     - -12.9 ps, +9.9 ps of hold
     - -18.7 ps (TNS -1.05 ns), +7.6 ps of hold
   * - global route, after repair
     - -13.4 ps (TNS -0.073 ns), +9.4 ps of hold
     - -63.1 ps (TNS -8.23 ns), +7.8 ps of hold
     - -16.3 ps (TNS -0.55 ns), +1.2 ps of hold, 9,534 hold buffers (4.6%)

Its global route ends without overflow (1,488,738 um). The worst paths left
start at the controller's own write valid register, which still feeds the
write's handshake, and end in the decompressor's line register. Run 35 was
not routed in detail.

The netlists of runs 34 and 35 did not hold the copies. The copies were plain
registers with the same inputs as the register that they copy, and the flat
synthesis merged them back into one flop per input: in run 35's synthesized
netlist every group's copy wires are driven by six flops, among them
``u_ctrl.write_valid`` and ``u_ctrl.read_busy_q``, and the worst path at
global route runs from ``u_ctrl.write_valid`` through four buffers (fanout
16) into the groups' selects. The gain of run 35 over run 33 therefore does
not come from copies, and this record does not separate its cause. Since
``062bfa6`` each group's copy is an ``l2c_select_copy`` instance, a kept
module loaded from next values computed once, and the synthesized netlist
of ``bank_route_36`` holds 16 such instances of six flops each.

The routed bank with kept copies: ``bank_route_36``
--------------------------------------------------

Run 36 is the RTL of ``062bfa6`` (kept copies, no slot hand-over yet) with
the route stage's second slew repair, at eight threads and six for the
detailed route, in a build folder of its own. Its route ended without
violations after 1 h 41 min at about 39 GB.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - placement
     - +0.5 ps
     - +10.6 ps
   * - clock stage
     - +7.8 ps
     - +9.4 ps, 8,559 hold buffers (4.2%)
   * - global route, after repair
     - -4.2 ps
     - +3.5 ps, 9,681 hold buffers (4.7%), no overflow
   * - after the swap ECO (482 swaps), flow extraction
     - +0.6 ps
     - +2.3 ps
   * - sign-off, SS / TT / FF
     - +0.6 / +183.7 / +254.6 ps
     - +22.8 / +12.5 / +2.3 ps

The second slew repair at global route found 13 pins that the setup and
hold repairs had pushed over again, and sign-off counted 2 pins over the
320 ps limit (321.1 and 320.1 ps, data inputs behind one ``BUFx10``)
instead of run 32's 33. The sign-off run ended in SIGNOFF FAIL with 24
checks passed, drc, lvs, equiv, rtl (2,192 of 4,101 points on random
cycles), gatesim (24 of 24), mutants, ir (0.29%) and power among them.
Setup and hold are met at every corner in both modes, and slack failed
only because the two pending rows of run 32 had nothing left under them.
Open: clocks, with 15 clock pins of fill slot 6 at up to 62.6 ps at TT
against 60 ps, and electrical with the two pins above. The clock pins sit
behind an ``ICGx4`` clone whose 16 flops spread over 18 x 18 um as routed.
Its output slew is 46.6 ps at TT and its wire adds up to 16 ps, so the
clone's span is now 14 um at most. The swap ECO now also moves the driver
of a pin over 310 ps to a faster flavour. On run 36's sign-off extraction
a session of our own found 19 pins over 310 ps, nine of them behind that
``BUFx10``, which the step would move to SLVT. Neither change has run in a
layout yet.

Run 36 is not the present RTL: the slot hand-over and the image select per
rotation group came after it. ``bank_route_37`` is the layout of the
present RTL.

The bank of the present RTL: ``bank_route_37``
----------------------------------------------

Run 37 is the bank with the slot hand-over, at eight threads in a build
folder of its own. Its first placement (RTL of ``dac27d1``) read -109.6 ps
and TNS -34.9 ns. The worst paths started at the write register's image
bit, which selected the image register or the line buffer for all 1,024
bits of an array write and reached them through a tree of five buffers
(455 ps before the first gate of the path). The select now sits in each of
the rotation's 16 groups, fed by a seventh bit of that group's kept copy
(``be88a36``, ``ff173e0``). The run was started again from synthesis with
that RTL and with the clock-gate clones limited to 14 um.

.. list-table::
   :header-rows: 1

   * - Placement
     - RTL of ``dac27d1``
     - RTL of ``ff173e0``
   * - setup, TNS
     - -109.6 ps, -34.9 ns
     - +14.8 ps, 0
   * - hold
     - +10.8 ps
     - +10.8 ps
   * - start utilization
     - 52.91%
     - 52.91%

With the RTL of ``ff173e0`` the run went on. The clock stage ends at -1.8 ps
and +9.9 ps of hold with 9,827 hold buffers (4.7%), and its tree spans
231.9 to 332.4 ps over the bank's sinks, 100.5 ps at its widest at this
stage. The global route ends without overflow (1,570,635 um). After repair
it reads -14.4 ps (TNS -26.1 ps) and +9.9 ps of hold with 10,543 hold
buffers (5.0%). The
worst path runs from the merge's ``fill_written`` flag to ``u_ctrl.msg_size``,
the fill size sent in the pack cycle, which review row R82 named. Three
scan-enable pins of one byte-mask gate's clones still read 355 ps on the
global routes after the second slew repair. The detailed route started at
about 06:35 and was still running when this record was written.
