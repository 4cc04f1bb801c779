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

Runs 9 to 14: why the top did not route, and a new outline
----------------------------------------------------------

These runs start from slice run 15 (the current RTL, trial LEF of the resized
bank, die 424.104 x 516.24 um). The bank's timing views are the interim views
that the bank's flow wrote from its clock-tree database (``bank_route_5``), with the
bank's tree in them: ``clk`` pin 17 fF, clock-tree path 385 to 521 ps at SS.
The ideal-clock trial views would have put a 2,151 fF pin and 0 to 1,356 ps
of insertion on the tree. Every timing figure below is an estimate, and no
run reached detailed routing. ORFS ran in ``build/slice_pd/r2`` with
``OR_SEED`` 7 and 3 to 5 threads.

Causes
~~~~~~

We routed the placement of slice run 15 once, with one round against overflow, and
compared the guides with the placement. Three things add up to the 1.44 M
overflow, and the first is in the router rather than the wiring.

The global router takes a bank away as a routing resource on M7 as well. The
bank's obstructions reach M6, and FastRoute removes the layer above a macro's
highest obstruction completely when that layer is the top routing layer, and
half of it otherwise. A one-net test design with the bank's LEF shows it. With
M7 on top, M7 has 889,620 resources (the bank's area missing) and the net goes
round the bank on M2 and M3. With M8 on top and its capacity set to zero, M7
has 1,453,540 and the net runs straight over the bank on M7. In the slice, M7
was 18% used because nothing could use it over the banks, and every crossing
counted as overflow on M3 and M5.

The nets that cross a bank row had their repeaters in the channels. Repair
puts a long net's buffers along its Steiner tree, and the legalizer takes a
buffer that lands over a bank to the nearest free row, which is usually a
channel. Slice run 15 had 2,921 buffers in the column channel and 2,438 in the row
channel. The return data of ``u_bank2`` had five buffers per endpoint, 2,040
of them in the column channel, and the writeback data of ``u_bank0`` four,
969 of them there. The column channel then carried 956 vertical nets at
y = 350 um (733 of them the response merge's) against about 560 tracks, and
the guides show up to 3,413 horizontal wires over the west banks beside it,
where there is no horizontal capacity at all.

The bands were too low for their horizontal wiring. Across the middle of the
north band the guides count 2,310 horizontal segments against about 2,400
tracks at the 0.25 adjustment, and the south band 1,796 against about 1,500.
A lower bound from the nets' boxes alone is 2,000 and 1,600 before the far
row's crossings land there.

The bank pins are not the cause. The far row's pins stand exactly under the
near row's, so a crossing can run straight on M7 from a repeater in its band
at the pin's x, and the write and fill data reach both rows of a column from
one repeater. What the pins do set is the density of those crossings. There
are 4,524 of them, 52 to 53 per 5 um over the pin spans (one pin every
0.096 um), against 69 M7 tracks per 5 um between the straps. At the stock
0.25 adjustment that is 52, and with the router's half-blocking of M7 over a
macro it is about 35. Spread over the whole bank width the same nets need 29
tracks per 5 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total overflow
   * - 9
     - slice run 15 as placed
     - 136,027
     - 767,307
     - 67,351
     - 442,627
     - 19,657
     - 10,579
     - 1,443,548
   * - 10
     - repeaters at the band edge for the crossings
     - 127,879
     - 1,203,112
     - 69,865
     - 641,329
     - 20,384
     - 31,099
     - 2,093,668
   * - 11
     - and M8 as a top layer with no capacity, M7 at no adjustment
     - 79,381
     - 279,889
     - 55,060
     - 125,941
     - 80,643
     - 56,822
     - 677,736

Run 10 made things worse because the straight crossings had no layer left
over the banks. In run 11 M7 went from 12% to 54% used, and what is left is
in the bands and on M7 over the pin spans.

Changes
~~~~~~~

The hook after global placement gives every crossing pin a repeater in its
band at the pin's x and marks the net between them dont_touch
(``flow/l2c_slice/crossings.tcl``). The north pins of ``u_bank2`` and
``u_bank3`` get theirs in the north band, the south pins of ``u_bank0`` and
``u_bank1`` in the south band, and a near-row pin of the same net at the same
x shares it::

    crossings: 4524 bank pins buffered at the band edge

The channel rows stay parked through repair, so that its buffers land in the
bands. They come back before legalization (``detail_place.tcl``), since
legalization fails its own check on the taps of parked rows next to open ones
(``DPL-0033``). Before that, every logic cell outside its unit's band and
every buffer outside the band that holds most of the pins on its nets is
moved to that band at the same x. The first version sent buffers to the
nearer band by y, which took north-band nets through the south band
(-1,147 ps).

Run 11 and run 12 gave the router M8 as a top layer with no capacity, which
leaves it half of M7 over the banks. From run 13 on, ``route.tcl`` takes the
second half back. For global routing the banks take a copy of their LEF
without the M6 obstruction, under the name ``l2c_bank_route`` and with
renamed copies of their Liberty views, and a region adjustment takes M6 away
over each bank instead. M7 is the top layer again, at a 0.10 adjustment, and
``detail_route.tcl`` swaps the bank's own view back before detailed routing,
so that the detailed router sees every obstruction. On the one-net test
design this gave M7 its full 2,077,500 resources.

The outline grew for the bands' wiring, with bands along the side edges to
keep the aspect at 1.2. Runs 12 and 13 are placed on the first new outline,
and run 14 has taller bands still.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slice run 15
     - Runs 12 and 13
     - Run 14
   * - north band
     - 56.16 um
     - 74.52 um
     - 95.04 um
   * - south band
     - 34.56 um
     - 51.84 um
     - 60.48 um
   * - side bands
     - none
     - 17.86 and 17.93 um
     - 30.0 um
   * - channels
     - 11.904 and 10.8 um
     - 11.952 and 10.8 um
     - 11.952 and 10.8 um
   * - die
     - 424.104 x 516.24 um, aspect 1.22
     - 459.888 x 551.88 um, aspect 1.20
     - 484.176 x 581.04 um, aspect 1.20

The south band is a multiple of 8.64 um, so the banks keep the phase of the
rows and of the M6 tracks.

Clock tree
~~~~~~~~~~

On the new outline the stock tree put the top's flops at 1,229 ps on average.
Trials on the placement of run 10 (the old outline) had given 647 to 846 ps,
with nine delay buffers (245 ps) ahead of the ungated register tree to meet
the clock gates' branches, whose gates the tree reached at 495 to 744 ps. The
sinks sit in the two bands, 420 um apart, and a tree rooted between them over
the banks spends most of its time getting there.

The tree is now built from four roots (``cts.tcl``, ``clock_tree.tcl``): one
for the clock gates and one for the ungated flops of each band, each a tree of
its own (``-clk_nets``). The north roots sit below the port, and the south
roots at the end of a trunk of ``BUFx24`` repeaters, one every 120 um down the
column channel. Each bank pin hangs on a chain of its own from the port, down
the column channel and along its row. The six clock gates of more than 500
flops are cloned first, one clone for every cluster of at most 64 flops
(88 clones). After the tree, ``clock.tcl`` levels the roots with delay
buffers, counting the bank pins as a root whose flops come the bank's
insertion after them (453 ps midway in the view), and hangs the tag macros on
leaves.

.. list-table::
   :header-rows: 1

   * - Tree (SS, placement parasitics)
     - Top flops (ps)
     - Spread (ps)
     - Bank pins (ps)
   * - stock, run 10's placement
     - 647 to 846
     - 199
     - 202 to 312
   * - stock with SLVT buffers and the bank's clustering, same placement
     - 662 to 938
     - 276
     - 214 to 337
   * - stock with cloned clock gates, same placement
     - 628 to 833
     - 204
     - 210 to 328
   * - four roots, bank pins on the port's tree, ``-no_insertion_delay``
     - 601 to 713
     - 113
     - 389 to 461
   * - stock, run 12's placement
     - mean 1,229
     -
     -
   * - four roots and bank chains, run 12, before levelling
     - 281 to 820
     - 540
     - 251 to 392
   * - the same, levelled (run 12)
     - 791 to 891
     - 100
     - 379 to 392

Before levelling the north flops were at 294 ps (ungated) and 409 ps (gated),
and the south ones at 706 and 799 ps, so the south trunk and the banks' 453 ps
set the result. On M5 estimates a trunk costs about 0.6 ps per um, and the
south band is 500 um from the port. The limits (595 ps, 80 ps within a level,
100 ps across) are not met. The banks alone need the pin within about 75 ps
of the port to bring their latest flop under 595 ps, and their own spread of
135 ps is already more than the 100 ps allowed across the hierarchy.

Repair after the tree is bounded in ``clock.tcl``. Setup repair takes the
worst 5% of the failing endpoints, since with all of them it spent 17 minutes
moving TNS from -97 to -86 ns. The top's chains are then put in clock-leaf
order with the bank's library procedures, the SI pins that still miss get
buffers of their own, and the hold pass stops at 10% of the instances.

Results
~~~~~~~

Run 12 is the first full pass on the 74.52 um north band, run 13 the same
tree routed with the bank's route view, and run 14 a second pass on the
95.04 um north band. The timing is at SS for setup and at both corners
for hold, on placement parasitics up to the tree and on the routes at global
route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 12 and 13
     - Run 14
   * - placement, WNS / TNS (ideal clock)
     - -385.8 ps / -4.16 ns, 66 endpoints
     - -273.8 ps / -4.41 ns, 43 endpoints
   * - cells after placement (taps and macros left out)
     - 61,255, 8,650 um2, SLVT 11.3%
     - 62,297, 8,857 um2, SLVT 11.1%
   * - top flops after the tree
     - 791 to 891 ps, spread 100 ps
     - 739 to 807 ps, spread 68 ps, and 670 to 805 ps after the repairs
   * - bank pins, bank flops by the view
     - 379 to 392 ps, about 838 ps
     - 330 to 343 ps, about 796 ps
   * - tag macro clock pins
     - 854 to 945 ps
     - 791 to 900 ps
   * - setup after the tree, WNS / TNS, failing endpoints
     - -458.4 ps / -81.5 ns, 1,388
     - -372.8 ps / -92.4 ns, 1,472
   * - hold after the tree, WNS / TNS
     - -125.5 ps / -77.0 ns
     - -80.0 ps / -44.4 ns
   * - hold buffers (SI buffers and repair)
     - 2,902 and 8,146, then ``RSZ-0060``
     - 3,589 and 8,625, then ``RSZ-0060``
   * - cells after the tree (taps and macros left out)
     - 74,351, 10,081 um2, SLVT 11.0%
     - 76,587, 10,365 um2, SLVT 10.0%

The setup misses are the clock gates' enables, which are now clocked about
100 ps before their flops (``u_bank3`` to the response merge's main gate,
-450 ps), the banks' ``scan_out`` to the south-edge scan ports (-458 ps, with
the 0.10 ns port budget), and the fill port's inputs for hold (-125 ps).
The bank's clock-to-output of about 560 ps at SS, its insertion included,
leaves the bank's outputs little of the cycle once the pins are hung 450 ps
early.

Global route, one round against overflow:

.. list-table::
   :header-rows: 1

   * - Run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - 12, M8 with no capacity on top
     - 60,140
     - 152,578
     - 41,999
     - 153,571
     - 51,664
     - 26,650
     - 486,602
   * - 13, the bank's route view
     - 69,166
     - 160
     - 51,242
     - 313
     - 31,395
     - 538
     - 152,814
   * - 14, taller bands and the route view
     - 59,025
     - 324
     - 52,101
     - 641
     - 34,786
     - 1,530
     - 148,407

With the route view the crossings route on M7 and the vertical overflow over
the banks is gone. Run 13 still overflows horizontally in the middle of both
bands (north band x 120 to 280 um, south band x 160 to 280 um, both beside the
column channel) and spills onto the banks there, where there is no
horizontal layer. Run 14's taller bands took only 3% off (148,407). Its
listed overflow is again in the middle of both bands, north band x 160 to
280 um and south band x 160 to 280 um, with 17,710 spilled over the banks, so
height alone does not settle it. The wiring meets at the column channel,
where the write data, the returns and the crossings' band-side repeaters all
pass, and the next step is to spread that traffic across the bands (unit
placement under the bank pins, or the response merge and request input
registers split by bank column), not to grow the bands further.

Run times
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step (run 12)
     - Minutes
   * - floorplan and power grid
     - 1.2
   * - global placement (both passes), with the crossing repeaters and stitching
     - 12.9
   * - resize
     - 1.7
   * - detailed placement and setup repair
     - 10.8
   * - clock tree, levelling, setup repair (5%), chains, hold repair
     - 26.6
   * - pin access before global route, 4 threads
     - 9.5 to 17
   * - global route, one round
     - 2.2
   * - global route, the flow's step with five rounds, stopped
     - 40

The flow's global route step took each five rounds again after dropping
non-default rules on congested clock nets, which is why the clock tree now
has none (``-apply_ndr none``), and its incremental route after repair stops
with ``GRT-0116`` when overflow is left, before writing a database. The runs
above used one round in a session of their own.

Not done
~~~~~~~~

Global route did not reach zero overflow and setup misses by about 450 ps, so
detailed routing, the final report and the GDS were not run, and the
sign-off run was not made. The bank's GDS and routed views did not exist yet.
During these runs the bank's flow moved the bank's south pins (``fill_*`` and
``wb_*``) by up to 16 um, so the routed bank will not match the LEF used here
and the slice needs a new placement on it; the crossing repeaters follow the
pins. Runs 12 and 13 estimated clock wires on M3 and M4, the setting that the
bank's flow had just given ``flow/lib/clock_rc.tcl``; the slice now has a file
of its own that estimates them on M5. The clock tree misses its latency and
skew limits, which the banks' own insertion (385 to 521 ps) rules out on its
own.

Runs 15 to 17: a global route without overflow, and the tree on the bank's tree views
--------------------------------------------------------------------------------------

These runs place the slice's RTL of commit ``fa128f7`` on the views of the bank with its macro band
across the middle: first the views of its placement (final pins, ideal clock), then, for the tree,
the views of its tree database (``clk`` pin 27.3 fF, clock tree path 234.9 to 335.6 ps at SS). The
outline is run 14's (484.176 x 581.04 um). ORFS ran in ``build/l2c_slice`` at 6 threads with
``OR_SEED`` 7. Synthesis gives 44,277 cells. Each placement was judged by one round of
global routing against overflow in a session of its own, after pin access, as in runs 9 to 14. All
timing figures rest on bank views and are estimates.

Causes
~~~~~~

Run 15 is the flow as committed (placement density 0.35 and the partial blockages in the middle of
the bands) on the new bank. Its overflow of 60,727 lies nearly all between x 160 and 280 um in both
bands, within 30 um of the bank edge, and spills onto the banks right beside them, where there is
no horizontal capacity. We counted the signal nets that
cross a vertical line in a band by the box of their pins. At x = 200 um the north band has 2,574 of
them, which its 95 um of height could carry, but 932 have all their pins within 10 um of the bank
edge, where M2, M4 and M6 give about 450 tracks at their adjustments. In the south band, at
x = 240 um, 1,030 of 1,827 nets were held there. Three things kept them low:

- Each bit of write data leaves ``u_req_in`` for both bank columns, where the crossing repeaters
  stood in the band's first 8 rows. The Steiner trunks of the 640 write data and mask nets ran
  along the bank edge, and the timing-driven pass of global placement had buffered them there
  already (``place`` buffers, which stay when they lie in a band). The fill data do the same in
  the south band.
- The 1,018 cells of ``u_wb_out`` that global placement left between the bands went back to their
  band 5 um from the bank edge, and the writeback data from the west column ran along it to them.
- The response merge's lanes sat 30 to 50 um above the edge. Each bit's ``AO222`` and ``AO221``
  pair a west bank with an east bank (``u_bank0`` with ``u_bank3``, ``u_bank1`` with ``u_bank2``),
  so every bit crosses the column channel twice wherever it is placed, and the 1,024 returns from
  the west column ran east in the rows below the lanes.

Changes
~~~~~~~

``flow/l2c_slice/stripes.tcl`` gives each 32-bit slice of the wide datapaths a stripe of its own
across its band, in the hook after global placement. The cells keep the x that global placement
gave them and are spread over the stripe's height in their old order. The north band takes the 16
lanes of the response merge, the south band the writeback data register with its fan-in and the
two fill data registers, by bit. Stripes start 6 um from the bank edge and end 4 um from the core's
edge. The crossing repeaters now stand at 16 heights, 9 rows apart, and both repeaters of one band
net at the same height, so that the trunk of a write-data or fill bit runs at that height
(``crossings.tcl``). Run 17 also removes the timing-driven pass's buffers on every net of a bank
pin before the repeaters go in, and ``repair_design`` buffers those nets again. M6 is derated by
0.10 instead of 0.25 for global routing, as in the bank, since it carries no pins in the bands::

    crossings: 5065 placement buffers removed from the nets of bank pins
    stripes: 4896 cells of 16 slices spread over the north band, y 489.8 to 574.9 um, 5.32 um each
    stripes: 3124 cells of 16 slices spread over the south band, y 6.2 to 56.6 um, 3.16 um each
    crossings: 4524 bank pins buffered at 16 heights up to 36.45 um into their band

Run 16 had the stripes, the heights and the M6 derating, and still read 439 nets on ``place``
buffers along the north band's edge at x = 200 um. Run 17 is run 16 with the buffers removed.

Results
~~~~~~~

Global route of the placement, one round, setup and hold with ideal clocks on the routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
     - Run 17
   * - overflow M2 / M4 / M6
     - 16,737 / 28,982 / 14,681
     - 21 / 34 / 6
     - 8 / 7 / 3
   * - overflow M3 / M5 / M7
     - 108 / 79 / 140
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - total overflow
     - 60,727
     - 61
     - 18
   * - nets held within 10 um of the edge, north band at x = 200 um, south band at x = 240 um
     - 932, 1,030
     - 524, 488
     - 269, 161
   * - wirelength
     - 2,760,619 um
     - 2,792,370 um
     - 2,669,694 um
   * - setup WNS / TNS
     - -65.0 ps / -0.66 ns
     - -103.1 ps / -0.52 ns
     - -82.8 ps / -0.94 ns
   * - hold WNS
     - -5.2 ps
     - -4.1 ps
     - -4.5 ps
   * - placement WNS / TNS, cells
     - -32.4 ps / -0.057 ns, 59,129
     -
     - -21.5 ps / -0.063 ns, 55,732

Run 17's 18 are single gcells left over in both bands beside the column channel. Its worst path
at global route, ``u_wb_out/head`` to ``head_beats``, runs through a 66-load select net and two
wire repeaters. It met by 9.3 ps on run 16's placement estimates. The picture
(``l2c_slice_place_17_congestion.png``) is run 17's placement with its estimated congestion. The red strip along
both bank edges of run 15 is gone.

Clock tree
~~~~~~~~~~

The tree was built on run 17's placement with the bank's tree views, which the flow reads through
``BANK_VIEWS``. Before levelling the north banks' pins came at 209 ps and the south ones at 324 ps,
and the roots' flops at 286 ps (north, ungated), 365 ps (north, gated), 567 ps (south, ungated) and
681 ps (south, gated). Levelling put 15 and 12 delay buffers ahead of the north roots, 4 ahead of
the south ungated root, 4 ahead of each north bank's chain and 3 ahead of all bank pins. In a
session for each corner (``clock_slow.txt``, ``clock_fast.txt``), on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
     - Limit
   * - top flops, 8,829
     - 591.2 to 754.2, mean 643.4
     - 398.4 to 551.9
     - 595
   * - clock gates, 208
     - 499.5 to 581.6
     - 341.6 to 426.8
     -
   * - tag macro clock pins, 18
     - 587.6 to 664.6
     - 399.8 to 426.3
     - 595
   * - bank clock pins, 4
     - 388.5 to 401.8
     - 262.2 to 284.9
     -
   * - bank flops, by the view
     - about 623 to 737
     -
     - 595
   * - spread of the top's flops
     - 163.0
     - 153.5
     - 80

The south band still sets the insertion. Its gated root reached its flops at 681 ps before
levelling, 114 ps after the south ungated root and 316 ps after the north gated root, and every
other root was held back to it.

Setup repair after the tree (5% of the failing endpoints) found 837 failing endpoints and ended
at -83.2 ps (``u_fill_in/port_data``). The SI pins took 3,043 buffers of their own, and the hold
pass stopped at ``RSZ-0060`` after 7,909 hold buffers. In the session of the slow corner alone the
worst setup path is ``u_bank2``'s ``ret_valid`` to the enable of the response merge's ready gate::

                    31.5    3.3  401.8 ^ u_bank2/clk (l2c_bank)
         1   45.4  172.3  530.7  932.5 v u_bank2/ret_valid (l2c_bank)
         3   26.7   42.9  239.8 1172.2 v cross_u_bank2_ret_valid/Y (BUFx12f_ASAP7_75t_SL)
    ...
                    22.3    0.0 1556.1 v u_rsp_merge/u_ready_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
                                1314.7   data required time
                                -241.4   slack (VIOLATED)

The bank's return valid leaves it 530.7 ps after its clock pin, the crossing takes 239.8 ps, and
the gate is clocked from the north gated root 442 ps after the port. The next misses are the
other enables of the merge's skid gates (-203 ps), the banks' ``scan_out`` at the south scan
ports (-205 ps) and ``u_wb_out``'s head registers (-185 ps). Hold misses by 99.8 ps at SS and
98.4 ps at FF at ``u_fill_in/port_data``, on the fill port's inputs.

Global route of the tree, one round, with both corners loaded:

.. list-table::
   :header-rows: 1

   * - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
     - Setup WNS / TNS
     - Hold WNS
   * - 12
     - 0
     - 19
     - 2
     - 260
     - 0
     - 293
     - -163.0 ps / -15.9 ns
     - -85.9 ps

The overflow listed by gcell is 31 (both bands beside the column channel, as before). The other
M6 overflow lies where M2 and M4 have room, and we take it to be clock wiring, for which M6 is the
only horizontal layer from M5 up; that was not checked. The flow's own global route stage on the
same tree database, with the stock rounds against overflow, ended without overflow after 9 rounds
(12 minutes after 9 minutes of pin access)::

    Total         21601385       4561205           21.12%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2752965 um

Its repair after the route worked on all 483 failing endpoints and moved setup from -164.9 to
-115.0 ps and TNS from -25.5 to -9.1 ns in 26 minutes, and we stopped it before its hold pass, since
the stage writes its database only at the end. The stage's database comes from a second run without
that repair (``SKIP_INCREMENTAL_REPAIR`` set to 1 on the command line, as the bank's flow does), 23
minutes and 4.6 GB. On its routes, with both corners loaded (``stage_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route after the tree
   * - setup WNS / TNS
     - -164.9 ps / -12.7 ns, at the enables of ``u_mshr``'s entry gates
   * - hold WNS at SS / FF, TNS
     - -82.6 / -74.0 ps, -45.7 ns
   * - cells (taps and macros left out), SLVT
     - 68,745, 9,943.9 um2, 10.6%
   * - hold buffers
     - 9,934, 7.3% of the cell area

Run times
~~~~~~~~~

Synthesis took 7 minutes, a placement 17 to 24, pin access before a trial route 6.5 to 9.6 at 6
threads, one round of routing 1.6 to 2.5, the tree stage 19 (2.3 GB) and the global route stage
without repair 23 (4.6 GB).

Not done
~~~~~~~~

Setup after the tree misses by 163 to 241 ps, so detailed routing was not started, and the
final step and the GDS were not run. The bank's routed views did not exist. The tree misses its
insertion and skew limits and hold was not closed. One round of routing left 18 (placement) and 293
(tree) of overflow. The stock rounds removed the tree's and were not run on the placement alone.
The scan shift simulation and ``signoff run`` were not run on these databases. Note that
``make cts-slice BANK_VIEWS=...`` starts ORFS from synthesis again, because the tree views' Liberty
files are newer than the netlist; the stages here were run with ORFS's ``do-`` targets.

Runs 18 and 19: gate enables from registers, routed bank views
---------------------------------------------------------------

Run 17 missed setup mostly at clock-gate enables. A gate gets its clock 100 to 200 ps ahead of the
flops it drives, since the gate and the tree behind it take that time, and an enable pin has a
setup time of 40 to 60 ps. A path to an enable so has 200 to 260 ps less than one to a D pin, and
the enables of ``u_mshr``'s entries, the tag pipe's queue and sequencer gates, the E1 line copies
and the response merge's ready and skid gates all came from the E2 decision or from a bank output.
The RTL now opens each of these gates from registers, with the late condition moved onto the flops
as a data enable where the registers are few, or with the register loading while its qualifier
(busy, valid) is low, where every reader checks the qualifier. The writeback head's next-entry
select and the bank steering's pointer select are registered one-hot. The bench (14 of 14, hit
latency 10, 64 bytes per cycle), the four-state reset check, coverage (99.5% lines, 99.1%
branches) and mutants pass on the new RTL. Synthesis gives 45,746 cells (44,277 before).

Three flow changes came with it. The clock-gate clones share the enable and ``scan_en`` nets of
their original, which were buffered for one gate, so those nets are repaired again after cloning
(run 17 had up to 659 ps of slew at the clones' SE pins). Hold repair may now use the hold cells
``HB1xp67`` to ``HB4xp67``, which the platform's list of unused cells bars. An HB4xp67 gives 28.5
ps at FF against 11.0 ps for a BUFx2, for 1.4 times the area. With BUFx2 alone the tree's hold pass
of run 18 ended at its bound with -70.1 ps (7,875 buffers). With the hold cells, run 19 ended at
-4.9 ps with 2,022. Most of these misses are at the port registers of the crossbar and the fabric,
which are clocked about 100 ps after the reference register of the port budgets. The repair after
global route is bounded as in the bank (``flow/l2c_slice/route_post.tcl``).

Run 18 took the placement of run 17 and its old RTL through the tree and global route on the routed
bank's views, to try the flow changes. Run 19 ran from synthesis with the new RTL on the routed
bank's views, at eight threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 19
   * - setup after the tree's repair (placement parasitics)
     - -241.4 ps
     - -92.9 ps
   * - hold after the tree's repair
     - -70.1 ps (run 18)
     - -4.9 ps
   * - global route overflow
     - 0 after 9 rounds
     - 0 (2,697 mm)
   * - setup on global routes before / after repair
     - -164.9 ps (no repair)
     - -122.9 / -30.7 ps, TNS -3.9 ns
   * - hold on global routes after repair
     - -82.6 ps
     - +10.3 ps, no endpoint under 0
   * - cells, SLVT, hold buffers
     - 68,745, 10.6%, 7.3% of area
     - 66,683, 12.9%, 8.1% of area

The worst setup paths now end in the tag pipe's E2 decision registers (``u_tag_pipe/rt_state[4]``,
-30.7 ps; ``rt_order``, ``rt_owner``, ``ws_miss``). The tree on the routed views, at SS with
placement parasitics::

    group            pins  late max late mean  late min early min    spread
    bank clk pins       4     327.0     320.4     313.9     188.2      13.1
    top flops        8969     675.6     630.7     600.9     329.0      74.7
    clock gates       210     556.4     527.7     512.6     285.9      43.8
    tag macros         18     706.9     629.6     590.8     330.9     116.1

The top flops now spread by 74.7 ps, within the 80 ps limit, but the latest reaches 675.6 ps
against the 595 ps insertion limit, and the tag macros spread by 116.1 ps. With setup at -30.7 ps
and no overflow, the detailed route was started.

Checks on run 19's tree database
--------------------------------

Sign-off's structure, equiv and rtl checks ran with ``--only`` on a scratch configuration that
points at run 19's tree database (and at a copy of it). On the database as built, structure found 16
combinational loops through the repeaters of the banks' ``scan_out`` nets and 16 ports with
drivers that can fight, equiv found the same loops, and rtl reported 119 registers of the tag pipe
whose next states differed (``mq_pending``, ``mq_sleep``, ``sq_pending``, ``sq_ptr``, ``sq_state``,
``u1_state``). The repeaters of placement had moved each such port onto the last repeater's net and
left the port's name on the first net. The netlist writer takes a net named like a port for the
port itself, so the written netlist had the bank pin and the last repeater both on the port.
On a copy with the two nets' names swapped (``flow/l2c_slice/final.tcl``), every check passed::

    PASS  equiv        6 of 6 items passed, 53 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  rtl          7 of 7 items passed, 363 s

The rtl check thus also passes on a netlist in which ``u_bank_steer`` drives the banks'
``cmd_op[2]`` as a constant. Gate simulation from random starts passed on the database as built (22
of 22, ``--only gatesim``). The repeater script now swaps the names when it moves a port, and the
final step swaps any that are left.

Run 19 routed in detail
-----------------------

With setup at -30.7 ps and no overflow on the global routes, run 19 went on to detailed routing at
six threads, on the banks' own views (the route view goes back before the router starts; the swap
crashed the timer until the route view's Liberty was read first). It ended without violations after
six passes, with no antenna violation, in 2 h 10 min and 12.6 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations after it
     - 33,005
     - 4,810
     - 3,433
     - 174
     - 31
     - 0

The routed wire is 2,567 mm (1,034 mm of it on M7) with 806,429 vias. The final step wrote the
database and, with the data macros inside the banks allowed to stay empty as at the bank, the GDS.
All 40 chains are intact (8 top chains of 1,121 and 1,122 flops, 8,969 top flops). The picture is
``runs/l2c_slice_route.png``. The stock final report's IR figure (3.97%, default sources) is no
sign-off figure.

On the flow's extraction, both corners loaded (``stage_report.tcl``), timing is far worse than on
the global routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global routes
     - Extracted
   * - setup WNS / TNS
     - -30.7 ps / -3.9 ns
     - -197.8 ps / -13.4 ns
   * - hold WNS
     - +10.3 ps
     - -7.6 ps at FF
   * - worst slew
     - within 320 ps
     - 777.5 ps at ``cross_u_bank2_ret_data_184_/A``

The worst paths cross a bank row on M7 through the repeaters of ``spans.tcl``::

    span_net58586_1/Y (BUFx12f_ASAP7_75t_SL)               131.2  888.1
    span_net58586_0/Y (BUFx12f_ASAP7_75t_SL)               222.4 1110.5
    span_u_tag_pipe_net58544_1/Y (BUFx12f_ASAP7_75t_SL)    325.8 1464.9
    span_u_tag_pipe_net58544_2/Y (BUFx6f_ASAP7_75t_SL)     201.4 1666.2
    ...
    -197.8   slack (VIOLATED)   u_init/reset to u_tag_pipe/wbq_push_late

A repeater there drives some 200 um of M7 over a bank in one segment, and the crossing repeaters
at the bank pins see up to 777 ps of slew. The global-route estimate gave these wires a fraction
of that delay, so neither the repair after the tree nor the one after global route saw them. The
next slice run needs repeaters in the channel between the bank rows for every crossing and an
estimate of M7's resistance that matches the extraction. The slice's sign-off run has not run on
this database.
