l2c_slice placement trials
==========================

The slice top was placed on the trial abstract of bank run 2 (see the bank's
record): a LEF written by ``write_abstract_lef`` from the placed bank, and one
Liberty view a corner, each from a session of its own, from the bank's SDC
without a driver on ``clk`` and without derates. The bank's clock was ideal in
those views and its paths were placement estimates, so every figure here is an
estimate. The top's RTL of runs 1 to 7 was the same eight-lane copy as bank
runs 1 and 2. Runs 8 to 10 used the top's RTL after its second timing pass,
on the same bank views.

Synthesis
---------

Areas are from the yosys statistics, before the swap to scan flops.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Cells, run 4
     - Area (um2), run 4
     - Cells, runs 8 to 10
     - Area (um2), runs 8 to 10
   * - ``u_tag_pipe``
     - ``l2c_tag_pipe``
     - 26,092
     - 3,190
     - 22,696
     - 2,749
   * - ``u_rsp_merge``
     - ``l2c_rsp_merge``
     - 5,723
     - 854
     - 6,412
     - 915
   * - ``u_cfg``
     - ``l2c_cfg``
     - 4,564
     - 676
     - 4,562
     - 673
   * - ``u_wb_out``
     - ``l2c_wb_out``
     - 3,698
     - 534
     - 3,941
     - 561
   * - ``u_req_in``
     - ``l2c_req_in``
     - 1,670
     - 251
     - 1,700
     - 255
   * - ``u_mshr``
     - ``l2c_mshr``
     - 1,147
     - 180
     - 1,147
     - 180
   * - ``u_fill_in``
     - ``l2c_fill_in``
     - 1,109
     - 185
     - 2,184
     - 363
   * - ``u_bank_steer``
     - ``l2c_bank_steer``
     - 282
     - 42
     - 329
     - 47
   * - ``u_init``
     - ``l2c_init``
     - 58
     - 8
     - 58
     - 8
   * - nine ``l2c_tag_ram``
     - one macro each
     - 9
     - 2,477
     - 9
     - 2,477
   * - total, banks apart
     -
     - 44,374
     - 8,398
     - 43,058
     - 8,227

The top has 2.7 times its planned 16,000 cells, most of them in the tag
pipeline. The scan swap turns 8,263 flops into SDFH.

Floorplan
---------

The outline follows from the bank's abstract (207.144 x 209.52 um with its
margin). Across, two banks and a channel of 11.93 um make 426 um. Up, a south
band of 34.56 um, two bank rows with a 10.8 um channel and a north band make
the rest. Every bank sits on a multiple of the 0.048 um M5 pitch, so its pins
stay on the top's tracks. The nine tag macros stand flush with the north edge
in the west half: macros 2w and 2w+1 of way w face each other across a 20 um
strip, and the state macro faces the middle. Request pins are west of the
clock pin on the north edge and response pins east of it. Fill pins are west
on the south edge, writeback pins east, and scan pins between them.

The north band was 45.36 um up to run 7 and is 56.16 um from run 8, which
makes the die 430.584 x 524.88 um (aspect 1.22, against 1.19 before). The
band holds every unit but the fill and writeback units, about 85% of the
6,400 um2 that global placement moves, and repair adds about a third to the
top's area. The tag macros and their 2 um row halo take a block of 157 x 36 um
out of the west half, where the tag pipeline (the largest unit, 3,000 um2
placed) sits with them. Measured on the placement of run 8, a 45.36 um band
would give about 15,100 um2 of rows, so the band would sit at 40% and its west
half at 59%. That is the global placer's target density of 0.60, and it left
no room where detailed placement stopped in run 7. The extra 10.8 um (40 rows)
adds 4,600 um2 and brings the band to 31% and its west half to 42%. The
south band is set by its horizontal wiring (fill and writeback data to both
south banks), not by its cells, and stays at 34.56 um with 12% of its rows
used.

Runs
----

Three starts stopped before a legal placement, each on a cause of its own.

1. The power grid stopped with ``[ERROR PDN-0179] Unable to repair all
   channels``, after ``PDN-0178 Remaining channel ... on M6`` for both bands.
   The core grid joined M6 to M8 directly, and pdngen found no M7 to stack
   through. The grid now has sparse M7 straps (0.544 um every 10.8 um) that
   also cross the banks' M6 supply pins. The outline was also still derived
   from an older bank without its margin, which left a column channel of
   3.3 um.
2. Global placement reported ``Number of overflowed tiles: 493167 (72.50%)``
   and a weighted congestion of 1.93 in its routability loop. The banks cover
   80% of the core and leave the top only M7 over them, so the estimate
   overflows there whatever the band cells do. The routability loop is off at
   the top.
3. Global placement put 3,649 cells, most of ``u_cfg``, into the column
   channel, under a hard placement blockage that it did not honour, and
   detailed placement was still searching for legal sites after 14 minutes.
   From run 4 to run 7 the floorplan removed the rows in that channel.

Run 4 placed legally and passed ``scripts/check_floorplan.py`` (banks two by
two and unmirrored, channels of 11.93 and 10.8 um, nine tag macros in the
north band, pin sides, supply pins on M9). Its timing was far off:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold, ideal clock (ps)
     - Cells
     - Cell area (um2)
     - SLVT
   * - 4
     - -2,021.4
     - -678.5
     - -12.3
     - 61,638
     - 8,298
     - 9.7%

The worst path is mostly wire::

    3   42.7   60.9   43.9  176.0 ^ place54408/Y (BUFx6f_ASAP7_75t_L)
    2   77.0  432.7  163.0  442.9 ^ u_cfg/place54398/Y (BUFx2_ASAP7_75t_L)
    6   50.1  313.4  680.8 1123.7 ^ u_cfg/place54397/Y (BUFx2_ASAP7_75t_L)

With the column channel closed, the row channel between the bank rows was
the only place for cells besides the bands, and global placement filled it
with logic that belongs in the north band. Of ``u_cfg``'s 5,112 cells, 3,390
sat in the row channel, and so did 1,409 of ``u_rsp_merge`` and 2,183 of
``u_wb_out``. Their nets to the north band cross a bank (about 210 um) where
no repeater can stand. We fenced the units into their bands: the request,
configuration, tag, MSHR, steering, response and initialization units north,
and the fill and writeback units south. Repair buffers join no fence, so they
can still use the row channel.

The fences were tried in three placements, and none reached a legal
placement. The first two diverged in global placement::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

once at the stock step bound and once at 1.02, both after the timing-driven
pass had resized the fenced cells by a third (``GPL-0108 ... gpl delta gcells:
14825 (+33.98%)``). Without the timing-driven pass global placement converged
in 515 s with every fenced cell in its band, but detailed placement stopped
with ``[ERROR DPL-0017] cannot place instance
u_tag_pipe/line_ptrs\[51\]$_DFF_P_``. That flop sat in a 20 um strip between
a pair of tag macros, and the legalizer found no free site within its reach
of 27 um, after repair had added 9,305 buffers. We take this to mean that the
band beside the tag macros is too full for a top of 2.8 times its planned
size, but the local density was not measured. The flow was put back to the
settings of run 4, which places legally, and the fences wait for a wider north
band or a smaller tag pipeline.

Runs 8 to 10 keep the channels free of top logic without fences. Global
placement runs on a floorplan whose channel rows are taken out
(``close_channels.tcl``, before both global placement steps), so it treats
the channels like the banks. The rows are kept on the block as a property and
come back right after global placement (``open_channels.tcl``), so repair and
legalization can put repeaters there. We did not try a hard placement
blockage again, since run 3 showed that this placer ignores it. The rows are
parked only for the duration of global placement, so the taps that the
floorplan puts in the channels stay, and the old cut of the column channel's
rows is gone. The north band is 10.8 um taller (see the floorplan).

Global placement converged in 10 minutes at the stock density of 0.60 and
step bounds, with the timing-driven pass on, although that pass again grew
the cells by a third::

    [INFO GPL-0019] Utilization:                    20.775 %
    [INFO GPL-0108] Timing-driven: repair_design, gpl delta gcells: 14410 (+34.29%)
    [INFO GPL-1001] Global placement finished at iteration 387

The placer stops at 10% overflow, so some cells still sat over the parked
channels: 104 logic cells (``u_rsp_merge``, ``u_wb_out``, one tie cell of
``u_req_in``) and some 1,300 buffers from the timing-driven pass. Such logic
is moved into its unit's band at the same x (the fill and writeback units
south, the rest north), and the legalizer takes it from there.

Run 8 moved only the cells over the channels. The placement was then clean
before detailed placement, but legalization put 131 logic cells in the
channel rows, since the placer had left others over the banks, and the
nearest rows to those are the channels. A second round after detailed
placement (``post_place.tcl``) moved them back to the bands and legalized
again, and the check passed. The timing paid for that: the second round
comes after repair, so a net such as the fill raw flag to the four banks was
left with a 940 ps slew from its flop. Run 9 turned the wirelength swaps off
(``ENABLE_DPO``) to see whether they pulled the logic in. The same 131 cells
were moved, so the swaps are back on. Run 10 moves every logic cell between
the bands, over a bank or over a channel, before repair, and keeps the round
after detailed placement as a guard.

The flow now checks the channels after placement (``channel_check.tcl``,
made as ``channels.txt`` by ``make place-slice``). It fails on any cell in a
channel other than a buffer or a tap. It failed on run 8's placement before
the second round (131 logic cells, exit status 1 from the make rule) and on
the global placement of run 8 (104 logic cells).

Run 10 reused run 8's global placement, with the new ``open_channels.tcl``
sourced on it in a session of its own, since the placer had given the same
result twice (same cells over the channels, same iteration count). It moved
138 more cells from over the banks (84 of ``u_rsp_merge``, 38 of
``u_wb_out``, 16 of ``u_fill_in``), and the round after detailed placement
found nothing to move. The channels then hold 6,000 buffers besides their
taps, mostly repeaters of the response merge and the writeback unit, and no
other cell::

    channel  kind    unit               cells
    column   buffer  u_rsp_merge         1609
    column   buffer  u_wb_out            1134
    row      buffer  u_rsp_merge         1349
    row      buffer  u_wb_out            1547
    channel check: clean

Outside the channels, all of ``u_cfg`` (4,308 cells) and ``u_tag_pipe``
sit in the north band, and ``u_wb_out`` and ``u_fill_in`` in the south band
but for 136 and 66 cells in the north band. The bands' rows are 31% (north)
and 12% (south) full. The placement
passes ``scripts/check_floorplan.py`` (19.8% of the area outside the macros).
Timing is at SS with ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold, ideal clock (ps)
     - Failing endpoints
     - Cells
     - Cell area (um2)
     - SLVT
   * - 4
     - -2,021.4
     - -678.5
     - -12.3
     - not counted
     - 61,638
     - 8,298
     - 9.7%
   * - 8
     - -1,402.0
     - -136.9
     - -4.4
     - 858
     - 60,609
     - 8,698
     - 8.4%
   * - 10
     - -534.6
     - -106.5
     - -3.3
     - 778
     - 61,020
     - 8,799
     - 8.3%

Run 10 took 10.4 minutes in global placement, 1.9 in repair and 3.2 in
detailed placement on 6 threads, and synthesis took 3.6 minutes.

Worst paths
-----------

These are the worst groups of run 10, by start and end register with bit
indices folded (``paths.txt``). Depth counts cells without the placement
buffers (``place*``), so repair's wire buffers are counted.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Endpoints
     - Depth
   * - ``u_fill_in/port_addr`` (south band)
     - ``u_fill_in/bank_fill_slot``
     - -534.6
     - 3
     - 15
   * - ``u_rsp_merge/grant``
     - ``u_rsp_merge/rsp_data``, ``skid_data``
     - -388.0
     - 90
     - 11
   * - ``u_wb_out/head``
     - ``u_wb_out/wb_addr``
     - -291.3
     - 10
     - 14
   * - ``u_tag_pipe/read_set``
     - ``u_tag_pipe/rt_*``, ``fs_*``, ``u_bank_steer/credits``
     - -275.9
     - about 300
     - 16 to 19
   * - ``u_fill_in/bank_fill_merge``, ``beat_match``, ``bank_fill_slot``
     - ``u_bank0`` to ``u_bank3`` inputs
     - -226.5
     - 8
     - 11 to 12

The worst path goes from the fill port's address register in the south band
up to the MSHR match in the north band (``u_mshr``, an XNOR and four levels
of OR) and back down to the fill unit's slot register, all in one cycle.
About 1,000 ps of its 1,412 ps are buffers on the two crossings of the
banks. It needs the MSHR addresses copied into the fill unit, or the match
registered at one end. The response merge's grant fans out to 512 data bits. On
the worst path it reaches the first AO22 of the select after 600 ps of
buffers, and the select's output then needs another 450 ps of buffered wire
to the data register, so the select and its registers stand far apart. A
grant copy per group of data bits, placed with its registers, would shorten
both legs. The writeback
head path is inside one unit and improved from -1,508 ps in run 4 to -291
ps, now that the unit stays in its band. The tag pipeline's ``read_set``
paths are logic depth (16 to 19 cells) inside the north band. The fill unit's
outputs to the banks cross a bank row to reach the north banks. A few groups
start at wire buffers (``wire17613`` to ``u_bank1``, -171 ps) because the
summary did not resolve their start register.

The paths of run 4 from ``u_wb_out/count`` to the tag pipeline and from
``u_init/reset`` to the window registers no longer show among the failing
groups of run 10.

Not done
--------

The top was not routed, has no clock tree, and its timing uses bank views of
an ideal clock and placement parasitics. Setup was not repaired after
placement. Run 10's global placement was not repeated inside the flow with
the final ``open_channels.tcl``. Taps in the channel rows come from the
floorplan, but whether the channels have room for the clock tree's buffers
and hold repair was not checked. The slice's own CI checks and its early
sign-off were not run.

Runs 11 to 14: the third timing pass
------------------------------------

The top's RTL of commit ``268d4a0`` takes the run 10 paths apart. The fill
unit matches fill beats against a table of its own, one entry per MSHR,
written as each line read leaves the slice, so the match stays in the south
band. The response merge is 16 lanes of 32 bits, each with its own grant and
skid registers. The memory queue keeps its head entry's fields registered for
both outcomes of a pop. The lookup registers its forwarding flags with the
read, so E2 compares no sets. Each bank gets its own registered copy of the
fill controls. The bench passed after each step, and the hit latency stayed
at 10 cycles.

Placed on the flow of run 10, that RTL read -555.8 ps. The fill, response
and lookup paths met, but the memory queue's paths were now the worst, mostly
wire. Global placement had left 1,003 cells of ``u_wb_out`` between the bands
(38 in run 10), and the logic went back to the south band while its
placement buffers stayed in the channels, so its nets ran up a channel and
back. From run 11 the hook after global placement also removes every buffer
whose centre lies between the bands (``remove_buffers_between_bands``), and
``repair_design`` buffers those nets again from the band::

    channels: 1003 cells of u_wb_out moved from between the bands
    channels: 5668 buffers removed from between the bands

Run 11 left one path: the memory queue's room, an adder on the queue's level
from the south band and the lookup's push bit, registered beside the lookup
(-189.8 ps, 11 levels, through the column channel). From commit ``a956aa8``
the queue registers room flags for zero, one and two more pushes, and the
lookup picks one by its pushes of the last two cycles, so only a register
crosses.

Run 12 also stitched the top's scan chains after global placement. Its worst
path (-155.9 ps) ran from the last flop of a chain, at the north edge, to its
``scan_out`` pin on the south edge, since the stitcher brought both ends of
each chain to the north edge, as the bank needs. From run 13 the stitcher
takes the edge as an argument, and the slice's chains start and end in the
south band. The scan ports' functional budget went from 0.47 to 0.10 ns in
the same step: the banks' chains run from the slice's pins to the bank pins
with no top register between them, and 0.47 ns on top of the bank's 0.40 ns
left the crossing to a north bank 43 ps (``scan_in`` to ``u_bank1``, -85 ps in
run 12).

Run 13 read -58.5 ps before setup repair. The worst group is the E2 lookup
from the tag macro's read data to the bank steering credits (16 levels), at
-58.5 to -33 ps, and the reset pin on the north edge to the fill credit and
the writeback valid on the south edge, which ``rst_n`` clears directly
(-56.8 ps, five cells and some 500 um of wire). ORFS's optional repair after
placement (``repair_timing -repair_tns 100`` on the detailed placement) took
it to -5.0 ps::

    tns max -10.6
    wns max -5.0
    u_fill_in/fill_credit$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  889.82  894.81   -4.99 (VIOLATED)
    u_wb_out/wb_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  889.59  894.37   -4.78 (VIOLATED)

Run 14 puts that repair into the flow, in the hook after detailed placement
(setup only, without gate cloning, since a clone is legalized where it lands
and could end up in a channel row), so the clock tree starts from it. It
repaired the same 361 endpoints to the same -5.0 ps. Its worst paths are the
two reset paths above and one wire to a bank pin (-0.9 ps). Hold is not
repaired before the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Hold, ideal clock (ps)
     - Cells
     - SLVT
   * - 11
     - ``268d4a0``
     - -189.8
     - -0.73
     - -6.3
     - 57,422
     - 10.9%
   * - 12
     - ``a956aa8``
     - -155.9
     - -0.72
     - -4.2
     - 61,617
     - 10.9%
   * - 13, before repair
     - ``a956aa8``
     - -58.5
     - -8.37
     - -8.9
     - 57,971
     - 11.7%
   * - 13, after repair
     - ``a956aa8``
     - -5.0
     - -0.011
     - -0.1
     - 58,496
     - 11.6%
   * - 14
     - ``a956aa8``
     - -5.0
     - -0.011
     - -8.9
     - 57,971
     - 11.7%
   * - 15
     - ``a956aa8``
     - -0.3
     - -0.0003
     - -2.2
     - 60,159
     - 11.0%

Run 15 places the flow of commit ``2cc9689`` on trial views of the resized
bank (203.904 x 205.2 um, the placement of ``bank_route_0``, ideal clock),
so the die is 424.104 x 516.24 um, with an 11.904 um column channel. Its only
failing path is the reset pin to the writeback valid, by 0.3 ps.

Runs 11 to 14 used the trial bank views of run 10 (bank run 2, ideal clock),
and run 15 those of ``bank_route_0``, so all these figures are estimates. Each passed the channel check (buffers and taps
only in the channels). Synthesis of the top on commit ``a956aa8`` gives
44,270 cells, each bank and tag macro counted as one (run 13): the tag
pipeline 22,921, the response merge 6,759, configuration 4,562, the memory
queue 4,290 and the fill unit 2,981.
