l2c_slice placement trials
==========================

The slice top was placed on the trial abstract of bank run 2 (see the bank's
record): a LEF written by ``write_abstract_lef`` from the placed bank, and one
Liberty view a corner, each from a session of its own, from the bank's SDC
without a driver on ``clk`` and without derates. The bank's clock was ideal in
those views and its paths were placement estimates, so every figure here is an
estimate. The top's RTL was the same eight-lane copy as bank runs 1 and 2.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Cells
     - Area (um2)
   * - ``u_tag_pipe``
     - ``l2c_tag_pipe``
     - 26,092
     - 3,190
   * - ``u_rsp_merge``
     - ``l2c_rsp_merge``
     - 5,723
     - 854
   * - ``u_cfg``
     - ``l2c_cfg``
     - 4,564
     - 676
   * - ``u_wb_out``
     - ``l2c_wb_out``
     - 3,698
     - 534
   * - ``u_req_in``
     - ``l2c_req_in``
     - 1,670
     - 251
   * - ``u_mshr``
     - ``l2c_mshr``
     - 1,147
     - 180
   * - ``u_fill_in``
     - ``l2c_fill_in``
     - 1,109
     - 185
   * - ``u_bank_steer``
     - ``l2c_bank_steer``
     - 282
     - 42
   * - ``u_init``
     - ``l2c_init``
     - 58
     - 8
   * - nine ``l2c_tag_ram``
     - one macro each
     - 9
     - 2,477
   * - total, banks apart
     -
     - 44,374
     - 8,398

The top has 2.8 times its planned 16,000 cells, most of them in the tag
pipeline.

Floorplan
---------

The outline follows from the bank's abstract (207.144 x 209.52 um with its
margin). Across, two banks and a channel of 11.93 um make 426 um; up, a south
band of 34.56 um, two bank rows with a 10.8 um channel and a north band of
45.36 um make 510 um. With a 2.16 um margin the die is 430.584 x 514.08 um,
an aspect of 1.19. Every bank sits on a multiple of the 0.048 um M5 pitch, so
its pins stay on the top's tracks. The nine tag macros stand flush with the
north edge in the west half: macros 2w and 2w+1 of way w face each other
across a 20 um strip, and the state macro faces the middle. Request pins are
west of the clock pin on the north edge and response pins east of it; fill
pins are west on the south edge, writeback pins east, and scan pins between
them.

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
   The floorplan now removes the rows in that channel (``cut_rows_in``).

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

Worst paths
-----------

The paths of run 4 that placement alone won't fix are those that cross the
slice in one cycle. Depth counts cells without placement buffers.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Depth
   * - ``u_wb_out/count`` (south band)
     - tag macros, ``u_tag_pipe/e1_addr``, ``cmd_id``, ``mshr_alloc_merge`` (north band)
     - -621.1
     - 20
   * - ``u_wb_out/head``
     - ``u_wb_out/wb_addr``, ``head``, ``count``
     - -1,508.0
     - 10
   * - ``u_init/reset``
     - ``u_cfg/g_window[*].mask_q``, ``base_q``
     - -497.0
     - 4
   * - ``u_fill_in/beat_addr``
     - ``u_bank2``, ``u_bank3`` inputs
     - -681.0
     - 10

The memory queue's count in ``l2c_wb_out`` decides the tag pipeline's next
lookup in the same cycle, over the full height of the slice. It needs a
register at the south end and one at the north end, for example a registered
count of free entries in the north band. The reset of the window registers
and the fill beat address into the south banks cross a bank too, and need a
register near their destination. The writeback head path sits inside one
unit and should close once the unit stays in its band.

Not done
--------

The top was not routed, has no clock tree, and its timing uses bank views of
an ideal clock and placement parasitics. Setup was not repaired after
placement. The slice's own CI checks and its early sign-off were not run.
