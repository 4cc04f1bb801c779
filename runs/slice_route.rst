l2c_slice clock tree and routing trials
=======================================

These runs take the slice top from the placement of slice run 10 through
scan stitching, the clock tree, timing repair and global routing. The banks
are still the trial abstract of bank run 2, written from a placement with an
ideal clock, so every timing and latency figure below is an estimate. The
top's RTL is that of slice runs 8 to 10. ORFS ran in a build folder of its
own at 4 threads with ``OR_SEED`` 7, from run 10's global placement on.

Bank views for the trial
------------------------

A bank view written from an ideal clock carries no clock tree, and its clock
values would have decided the top's tree on their own. The trial LEF also had
two faults at its north edge. We changed all of them in run-time copies only,
and the bank's routed views will bring the real values.

.. list-table::
   :header-rows: 1

   * - Item
     - Trial view
     - Used here
     - Why
   * - ``clk`` pin capacitance
     - 2,094 fF
     - 3 fF
     - the ideal clock net of 14,000 flops; a bank with a tree shows one buffer input
   * - clock tree path at SS (min, max)
     - 0 and 1,356 ps
     - 230 and 250 ps
     - the plan's 250 ps inside a bank
   * - clock tree path at FF and TT
     - 0 and 713 ps, 0 and 935 ps
     - 130 and 140 ps, 170 and 185 ps
     - scaled from SS
   * - ``clk`` to output, setup and hold arcs
     - counted from the bank's pin
     - shifted by 240, 135 and 178 ps (SS, FF, TT)
     - the same bank with its tree; without it every bank output reached the top 240 ps early
   * - ``clk`` pin in the LEF
     - 0.15 um above the outline and half an M5 track off
     - inside the outline, on the track
     - pin access found no access point for ``u_bank0/clk`` and ``u_bank2/clk`` (``DRT-0073``)
   * - LEF obstructions
     - up to 209.67 um
     - up to the outline at 209.52 um
     - they reached 0.15 um into the first row above each bank

The LEF change needs the database rebuilt from its DEF, since the master is
stored in it. We did that once on the stitched placement.

Scan chains
-----------

The top's 8,263 flops are stitched into eight chains, ``scan_in[39:32]`` to
``scan_out[39:32]``, by ``flow/lib/scan_stitch.tcl`` in the hook after global
placement (``flow/l2c_slice/global_place.tcl``, which first opens the channel
rows as before). The stitcher cuts the flops into eight strips of equal count
from west to east and runs each strip from the north edge down its west half
and back up its east half. Each chain gets a buffer at both ports, and the
tie cells that held ``scan_out[39:32]`` low in the RTL are removed. The
banks' 32 chains need nothing at the top, since the RTL already joins
``u_bank<b>.scan_in`` and ``scan_out`` to ports ``8b`` to ``8b+7``.

::

    stitch_scan_chains: chain 0 scan_in[32] -> scan_out[32], 1032 flops
    scan chains: 8263 flops on 8 chains of 1032, 1033, 1033, 1033, 1033, 1033, 1033, 1033

The stitcher brings both ends of a chain to the north edge, which suits the
bank, whose scan pins are there. The slice's scan pins are on the south edge,
so every top chain crosses the bank rows four times, about 1.8 mm of its 3.6
to 5.2 mm of chain wire. Repair after placement spent about 257 more buffers
than in run 10 on those nets. Chains that start and end at the south edge
would cross twice.

``flow/l2c_slice/scan_chains.tcl`` writes the chain list for the scan shift
simulation from any database. It checks the top's chains with the library's
tracer (every flop on exactly one chain) and then lists all 40 chains port by
port, through buffers and inverters: chain, position, instance or bank pin,
and the inversion parity of the value held there against the bit shifted in.
Parity alternates along a top chain, because SDFH has only QN. A bank's chain
shows as its ``scan_in`` pin, and the bank's own list goes on from there. Both
checks were seen to fail, on the unstitched placement of run 10 and on a copy
with one SI pin opened::

    scan chains: 19 faults, 0 of 8263 flops on chains
    write_scan_chains: chain 35 breaks after position 100

Clock tree
----------

The top's clock net reaches 1,196 flops directly, 107 clock gates that drive
the other 7,067 flops, the four bank ``clk`` pins and the 18 clock pins of the
tag macros. OpenROAD's tree builder puts every block pin and every clock gate
on a macro tree of their own, builds an H-tree for the flops, and then holds
back whichever side is faster with chains of delay buffers. It takes a
block's internal latency from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of its Liberty view, which ``write_timing_model``
writes from the block's own tree; ``-no_insertion_delay`` turns that off. On
the trial views as written the builder inserted 2,168 delay buffers and
reached a bank pin after 7,983 ps.

We take the tag macros and the banks off the clock net before the tree is
built (``flow/l2c_slice/cts.tcl``) and put them back after it
(``flow/l2c_slice/clock.tcl`` with ``clock_tree.tcl``). Each gets a
``BUFx12f`` of its own beside its pin, fed from the net of the ungated tree
whose arrival, plus an estimate for the buffer and its wire, comes nearest a
target. For a tag macro the target is the mean arrival of the top's flops,
and for a bank it is that mean less the bank's insertion from its view. The
banks' flops then come level with the top's flops without delaying the whole
register tree, and the tag macros are clocked with the flops around them
instead of on the banks' macro tree. Hung directly on a leaf net, six tag
macros on one leaf came 250 ps late through the slew of their pins.

The tree settings were chosen from these trials, at SS with placement
parasitics and clock wires estimated on M5. Arrivals are the latest at each
pin, in ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Top flops
     - Bank pins
     - Tag macros
     - Delay buffers
   * - stock buffers, banks and tag macros on the net, trial views as written
     - hold -3,489
     - 7,983
     -
     - 2,168
   * - ``BUFx12f`` with a ``BUFx24`` root, banks on the net
     - 662 to 799
     - 443 to 482
     - 752 to 1,001
     - 73
   * - banks and tag macros hung afterwards, 80 um between buffers
     - 560 to 730
     - 347 to 429
     - 589 to 781
     - 44
   * - the same with 150 um between buffers
     - 582 to 747
     -
     -
     - 46
   * - the same with ``-no_insertion_delay`` and 120 um
     - 410 to 783
     -
     -
     - none
   * - the same with a trunk of five ``BUFx24`` to a south root
     - 898 to 973
     -
     -
     - 130

We kept the third row (``CTS_ARGS`` in ``flow/l2c_slice/config.mk``). In a
session for each corner (``flow/l2c_slice/clock_report.tcl``) it reads as
follows. A bank's flops are its pin plus 230 to 250 ps at SS and 130 to 140 ps
at FF.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
     - Limit
   * - top flops, 8,263
     - 560 to 730, mean 622
     - 376 to 523, mean 419
     - 595
   * - tag macro clock pins, 18
     - 589 to 781
     - 398 to 556
     - 595
   * - bank clock pins, 4
     - 347 to 429
     - 248 to 300
     -
   * - bank flops, estimated
     - 577 to 679
     - 378 to 440
     - 595
   * - spread of the top's flops
     - 171
     - 148
     - 80
   * - widest pair, top flop against bank flop
     - 153
     - 145
     - 100

The tree misses every limit. The clock path of a typical flop shows where the
time goes::

     1   18.9   66.6   41.4   41.4 ^ clk (in)
     1   17.4   21.7   27.2   68.6 ^ wire62358/Y (BUFx12f_ASAP7_75t_SL)
     2   18.7   21.0   41.9  110.6 ^ wire62357/Y (BUFx16f_ASAP7_75t_SL)
     1    4.7   13.1   36.5  147.1 ^ delaybuf_39_clk/Y (BUFx24_ASAP7_75t_L)
     ...
     1    2.4   11.2   26.1  299.6 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
     3   34.8   31.3   31.0  330.6 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
     ...
     1   40.9   30.1   64.9  514.4 ^ wire62369/Y (BUFx12f_ASAP7_75t_SL)
     5   24.4   35.3  113.6  628.0 ^ wire62368/Y (BUFx16f_ASAP7_75t_SL)
    17   12.6   20.3   42.3  670.3 ^ clkbuf_leaf_16_clk_regs/Y (BUFx12f_ASAP7_75t_L)

About 70 ps go from the port to the H-tree's root, which the builder puts in
the middle of the sinks' bounding box, over the banks and some 260 um from
the port. Five delay buffers (150 ps) then hold the ungated flops back to the
clock gates' branches, whose trees start behind the gates. The H-tree and the
repeaters of its long branches take the other 350 ps. The spread comes from
the clock gates, whose branches are balanced against the ungated flops only
coarsely. A trunk with a north and a south root did not help, since the
builder then delays every branch to the slowest. We expect the tree to need
roots of its own in the north band, near the port, and in the south band,
with the gated branches built and balanced there. That was not tried.

Repair after the tree
---------------------

``clock.tcl`` reads the SDC again once the tree exists, so that the port
budgets count from the tree's mean arrival, and repairs setup and hold at both
corners (``HOLD_SLACK_MARGIN`` 15 ps, ``SETUP_SLACK_MARGIN`` 5 ps), followed by
detailed placement. ``scan_en`` stays held low. The timer keeps the SI checks
of the shift paths under that constant (an SI pin read 22.8 ps of hold slack
both ways), and freeing it, as the bank's flow does, set 9,683 setup
endpoints on the enable's own tree of 8,300 pins::

    [INFO RSZ-0094] Found 9683 endpoints with setup violations.
    ... -2555.840 ... u_rsp_merge/skid_data\[16\]$_DFF_P_/SE

Three repairs were stopped or failed:

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
     - Time
   * - setup at 5% of the failing endpoints
     - WNS from -708 to -448 ps, then no change at ``u_fill_in/bank_fill_slot``; stopped
     - 16 min
   * - hold, trial views without insertion in their arcs
     - 12,234 buffers, hold TNS from -159 to -80 ns; stopped
     - 27 min
   * - hold, trial views with insertion
     - 8,732 endpoints from -170 ps, 14,029 buffers, then ``RSZ-0060 Max buffer count reached``
     - 33 min

The setup misses are those of run 10 and need RTL changes. The hold misses are
the tree's: with 148 ps between the top's flops at FF, most scan hops (a QN
straight to the next SI) and many functional pairs fail, and the worst,
-170 ps, is the scan hop into ``u_req_in/ready_q``, which no round of repair
moved. The 14,029 buffers, about 1,000 um2 or 11% of the top's cell area,
left hold at -132 ps and -20 ns, and the buffer count hit the resizer's cap
of 20% of the instances. The stage was then taken to its database with both
repairs held off by margins (-500 ps and -200 ps), in 5.2 minutes::

    worst slack max -534.5   (SS)
    worst slack min -169.6   (SS)
    worst slack min -161.0   (FF)

Global route
------------

Global route ran on the tree of the third row before any repair, from a
database rebuilt with the corrected bank LEF, with signals on M2 to M7, clocks
on M5 to M7 (``flow/l2c_slice/route.tcl``) and the platform's 0.25 layer
adjustment. Pin access took 13 minutes at 3 threads and 32.5 on one. With
five rounds against overflow (the stock flow allows 30), FastRoute was still
working through them after 100 minutes of routing, as was the flow's own
global route step on the stage's database after 57 minutes, and we stopped
both. A run with one round and ``-allow_congestion`` finished the route in
2.8 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1467329        677778           46.19%            17 /  3 / 125914
    M3             1838591       1346764           73.25%             2 / 11 / 631506
    M4             1408686        626913           44.50%            15 /  2 / 74678
    M5             1384504       1156338           83.52%             2 /  8 / 696663
    M6              908900        373908           41.14%            11 /  2 / 22658
    M7              908012        173000           19.05%             2 /  5 / 15324
    Total          7916022       4354701           55.01%            49 / 31 / 1566743
    [INFO GRT-0018] Total wirelength: 2636111 um

The top does not route on this floorplan. The picture
(``l2c_slice_route_congestion.png``) marks the tiles of the router's report,
which lists the first 20,000 of them, on the bank outlines. The overflow runs
in a broad strip over the west banks beside the column channel, from the
middle of the north band down to the south band, and is scattered over all
four banks. Over a bank the top has only M7, which runs north to south, so no
wire can move sideways there. Of the overflow in the listed tiles, 64% lies
over the banks, nearly all of it in tiles with no capacity in the direction
used, 25% in the north band, and the rest in the south band and the
channels. M7 itself is 19% used. The traffic between the bands and the far
bank row funnels to the column channel, and what does not fit there spills
onto the blocked layers over the banks.

A net can use the free M7 over a bank only if it reaches the bank's edge at
the right x, so the sideways part of every crossing must fit in the bands
and the 10.8 um row channel. We take this to mean that the crossing nets need
their bank pins in line with their other ends, and that a top at 2.7 times
its planned size has too many of them. Neither fix was tried.

The worst paths at global route were not measured, since the run with one
round stopped in the stock step's incremental route (``GRT-0116``) before it
wrote its database.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - scan stitching in the global placement hook
     - 0.1
   * - resize with the stitched chains
     - 2.0
   * - detailed placement
     - 2.8
   * - clock tree, hanging the macros, detailed placement, no repair
     - 5.2
   * - the same with hold repair, until ``RSZ-0060``
     - 33
   * - pin access before global route, 3 threads
     - 13
   * - global route, one round against overflow
     - 2.8
   * - global route, five rounds (stopped)
     - over 100

Not done
--------

Hold was not closed, the tree misses its insertion and skew limits, and the
flow's repair after the tree ends in ``RSZ-0060`` on this tree. Global route
did not finish with its stock effort, so its repairs, the antenna repair
(which has no rules to check on ASAP7) and the worst paths at global route
were not reached. Detailed routing, the final report and the GDS were not
run, so the slice's GDS is not complete, and the bank's GDS did not exist
yet. ``flow/l2c_slice/final.tcl``, which gives M8 and M9 their resistance for
the drop analysis, was not exercised. The scan shift simulation was not run
on the chain list. The stitching hook ran on run 10's global placement in a
session of its own, not inside a full placement run.
