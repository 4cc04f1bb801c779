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
   The floorplan now removes the rows in that channel (``cut_rows_in``), so
   that only the row channel and the bands hold cells.

Not done
--------

The top was not routed, and has no clock tree. Its timing uses the bank views
of an ideal clock.
