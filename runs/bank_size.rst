Bank size, fill slots and outline
=================================

The line pipeline left the bank at 89,438 cells at synthesis against the
size limit of 78,000 and at 59.49% starting utilization in the old outline
of 203.904 x 205.2 um, where its global route did not converge
(runs/bank_line_pipeline.rst). The bank's outline is no longer a goal of
its own: it must start at 53% with the data macros counted, and four banks
with their channels and the top must fit the fixed slice outline. The cell
limit stays. This record covers the synthesis that brought the cell count
down, the fill slots added for the line rate, the new outline and the first
layout runs on them.

Synthesis
---------

Every bank synthesis below is of the same RTL unless the table says
otherwise, with ABC's speed script at the 943 ps period. The trials ran in
build folders of their own.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area um2 (with macros)
   * - kept to the smallest module, platform flop map (``bank_route_23``)
     - 89,438
     - 22,958
   * - the same with ABC's area script
     - 84,118
     - 22,705
   * - kept to the smallest module, flop map of ``flow/lib/dff_map.v``
     - 80,487
     - 22,514
   * - flat, area script, platform flop map
     - 79,429
     - 21,800
   * - flat, area script, own flop map, select copies merged by synthesis
     - 72,534
     - 21,500
   * - flat, own flop map, select copies kept as modules
     - 74,008
     - 21,815
   * - the same with four fill slots
     - 78,961
     - 22,839
   * - the same with three fill slots (``bank_route_25``)
     - 76,814
     - 22,327
   * - the same with the compressor kept as a module
     - 78,072
     - 22,437

DFFHQN, the flop that synthesis maps to (DFFHQx4 has no scan twin), stores the inverse of
D and drives it on QN. The platform's mapping put an inverter behind QN, and
in the flat netlist 10,023 flop outputs went through an inverter of their
own. ``flow/lib/dff_map.v`` puts the inverter in front of D, where ABC folds
it into the logic that drives D. Flat synthesis lets ABC work across the
units. The select copies and rotation selects keep their modules through
``keep_hierarchy``, since they exist to split fanout and synthesis would
otherwise merge equal copies back into one flop. About 2,340 BUFx2 cells of
the flat netlist are ABC's fanout buffers, which the flow removes before
placement (``REMOVE_ABC_BUFFERS``); they are counted among the cells at
synthesis all the same. A delay target of 750 ps instead of 943 ps gave the
same netlist, cell for cell.

Fill slots
----------

With two fill slots a bank, ``+test=lines`` measured 17.13 cycles a line for
fills and 6.83 for write hits (68.53 in the bench's figure). The plan first
let read misses take idle write slots. Its review found that ``req_ready``
would then fall with reads alone (R49), and the plan became two more fill
slots. Four fill slots gave 10.20 cycles a line for fills (40.80), but
78,961 cells at synthesis. Three give 13.73 cycles a line for fills and the
same 6.83 for write hits, so the figure is 54.93, and 76,814 cells. The bench
passes at both levels with three slots, with coverage unchanged (slice
99.63% and 99.36%, bank 100% and 100%) and mutants slice 29 of 30 and 19 of
20, bank 28 of 30 and 16 of 20 (survivors 9, 14, 97, 102, 104 and 108).

Outline
-------

The netlist of three fill slots enters placement with 12,159 um2 of cells
after the scan swap, and with the data macros' 11,236 um2 it needs 44,140
um2 at 53%. The bank is now 216.0 x 213.84 um with a core of 211.68 x
209.52 um, and ``bank_route_25`` starts at 52.82% (53.12% with the taps):

.. code-block:: text

   core 44294.3 um2, cells 12159.2 um2, macros 11235.8 um2, taps 136.1 um2
   starting utilization 52.82% (53.12% with taps), limit 53.00%

Four such banks with channels of 11.952 and 10.8 um and the south band of
60.48 um leave side bands of 17.904 um on the M5 grid (30.048 um before) and a north band of
77.76 um (95.04 um before) in the fixed slice outline of 484.176 x 581.04 um.
On the tree views of run 25 the slice places and routes globally without
overflow in that outline (``slice_route_32``, runs/slice_route.rst).

Run 24, a trial at two fill slots
---------------------------------

``bank_route_24`` took the flat netlist of two fill slots (74,000 cells,
commit ``38a105a``) in a trial outline of 212.112 x 213.84 um. It started
at 52.50% and placed at -66.7 ps (TNS -5.9 ns), against -3.9 ps for run 23's
hierarchical netlist. The worst paths run from ``u_ctrl.e4_valid`` through
the rotation selects into the decompressor.

Its clock stage showed a fault of the flow. The ungated flops came 35 ps
after the gated ones (323.0 against 287.5 ps), and the port-register step
moved 142 late leaves to earlier taps. Those taps included the nets of leaf
buffers, and 21 leaves went onto one BUFx2 among its 27 flops:

.. code-block:: text

   27   53.1  301.5  117.9  350.4 ^ clkleaf_32/Y (BUFx2_ASAP7_75t_SL)
   10    6.6   38.2   93.1  443.5 ^ clkleaf_115/Y (BUFx3_ASAP7_75t_SL)

Its flops launched at 443 ps, 916 port registers ended more than 25 ps from
the mean flop, and the setup repair after the tree started at -238.6 ps on
7,900 endpoints. A leaf's own net is no longer a tap (``45a1513``). The run
was stopped in that repair at -86 ps.

Run 25
------

``bank_route_25`` is the bank of three fill slots in its new outline, with
the flow of ``45a1513``, at eight threads. It placed at -117.2 ps (TNS -36.8
ns), the worst paths in the compressor's code choice, from its chunk
register through the subtractors and fit flags to the select copies
(27 levels of logic). Run 23's hierarchical netlist had placed at -3.9 ps.

The tree is as planned: the ungated flops at 292.8 ps and the gated ones at
287.4 ps, and every port register within 25 ps of the mean flop.

.. code-block:: text

   balance_register_tree: ungated flops 292.8 ps, gated 287.4 ps, 0 delay buffers ahead of the register tree
   balance_port_registers: 1 buffers added, 3 late leaves moved, mean flop 287.8 ps, 0 port registers more than 25 ps away

The setup repair after the tree went from -155.8 ps on 2,271 endpoints to
-54.4 ps on 74, and the hold repair added 7,060 buffers (2.0% of the area)
for +10.0 ps. At the end of the stage the bank reads -65.8 ps of setup (TNS
-2.86 ns), still in the compressor's code choice, and +8.4 ps of hold at FF,
with the registers 218.3 to 321.3 ps from the clock pin at SS.

The placement density (``runs/l2c_bank_place_25.png``) fills both strips
and the band of full rows between the upper and lower macros, and the RUDY
estimate of the placed database (``runs/l2c_bank_place_25_rudy.png``) is
highest in that band and along the inner sides of both strips.

Global route did not converge. The overflow grew from 442 congested edges
after five rounds to 4,900 after ten, almost all horizontal and between x =
80 and 130 um, over the middle macro pair (x = 91.28 to 124.72 um), and the
run was stopped there. ``flow/lib/crossing_report.tcl`` counts 2,121 signal
nets with cells on both sides of the pair on the tree's database, against
2,370 on run 23's placement. In the flat netlist most of them join cells
that ABC named, so they are no longer split by unit.

So the larger core with 52.82% does not route either. The overflow is where
it was at 59.49% (run 23) and 58.95% (``bank_place_7``): the line pipeline's
nets between the two logic strips have to cross the middle macro pair on M6
and through the 41.5 um gap between the upper and lower macros, and the
utilization around them matters little. The next attempt needs a floorplan
in which those nets do not cross the macros, which changes the bank's plan
and gets a design review first. Nothing after global route was run, and the
slice has only been tried on the tree's views (``slice_route_32``).
