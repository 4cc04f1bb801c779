Bank timing trials on the flat netlist
=====================================

After the clock stage the flat bank misses setup in two places: the
compressor's code choice (-65.8 ps in ``bank_route_25``) and the
decompressor's path from its chunk select copies through the 67-bit adder to
the return, skid, hold and writeback registers (-87.6 ps in
``bank_route_26``, -144.1 ps on its global routes). These trials were judged
at placement, at two threads, each on a branch of its own, and none is
merged yet. The decompressor paths moved by about 60 ps between syntheses of
unchanged decompressor RTL, so a single placement carries that much noise.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells at synthesis
     - Starting utilization
     - Worst setup at placement
   * - main (``d5381d8``, two-strip floorplan)
     - 76,814
     - 52.82%
     - -117.2 ps, compressor select copies; decompressor -65.9 ps
   * - code choice in the pack cycle, flag copies per image group
     - 76,684
     - 52.75%
     - -180.1 ps, compressor select copies (one net to five copies, and
       the fit carry mapped as a ripple of MAJ gates)
   * - code choice in the pack cycle, no copies
     - 76,233
     - 52.65%
     - -120.8 ps, decompressor; compressor fit -72.6 ps
   * - decompressor operand register (hit latency 11)
     - 77,732
     - 53.17%, over the limit
     - -50.1 ps, line register; decompressor paths +33.8 ps and better
   * - decompressor sum register in place of the merge register
     - 76,664
     - 52.73%
     - -75.7 ps into the sum register
   * - main (``78ad1b0``, one region), stock ABC script
     - 76,814
     - 52.82%
     - -136.7 ps, decompressor
   * - the same with a 700 ps target passed to ABC
     - 76,814
     - 52.80%
     - -147.2 ps, compressor; decompressor -98.2 ps

ABC's target
------------

ORFS maps with its speed script, in which ``&nf`` does the mapping. Yosys
puts the clock period in place of ``{D}`` only in a script that is passed
inline, never in a script file, so the bank's ``ABC_CLOCK_PERIOD_IN_PS``
never reached ABC. Passed inline, it still changes only the gate sizing
(``upsize`` and ``dnsize``): ``&nf`` gave the same mapping for targets from 10
to 3e7, on a small test and on the bank's own ABC input, and maps with a
level-like delay of its own. At 700 ps the mapping was the same and only the
sizes differed; after placement, whose repair resizes anyway, the
decompressor gained 35 to 38 ps, the compressor lost 16 to 32 ps and the
line register's inputs 49 ps. ``map -D 800`` in place of ``&nf`` added 7,593 cells, over
the size limit. So the target does not help, and the paths need a change of
structure.

Compressor
----------

The code was chosen at the end of a line from the last chunk's fit
logic and stored, with a one-hot copy for each 128-bit group of the image
mux. In the trials it is chosen in the pack cycle from the line's registered
flags, which hold until the pack because the stage stops while a line waits
for the image register. With copies of the flags for the image groups, one
net reached all five copies and the trial placed 63 ps worse. Without
copies, the fit registers are the only loads of the fit logic and the mux
select is buffered by placement: the compressor's worst path went from
-117.2 to -72.6 ps and the bank lost 581 cells, with the bank and slice
bench, coverage, the bank mutants and the compressor's unit bench passing.
The fit path that remains is ABC's mapping of the subtractor's carry. Kept
modules for the subtractors keep a log-depth carry (629 to 829 ps at
synthesis) but cost 78,269 to 79,071 cells, over the limit.

Decompressor
------------

Each lane selects its chunk into an operand register (64 delta bits and four
base selects), with the base and element size registered beside it, and adds
in the next cycle. The read hit then takes 11 cycles, the requirements'
limit. The paths into the return, skid, hold and writeback registers go from
-47 to -66 ps to +34 to +80 ps at placement. It costs 918 cells and 182
um2, which takes the bank over its starting utilization of 53% on its own.
A review of the change found no data hazard but two moderate faults: a
writeback beat now takes three cycles instead of two, because the room test
sees the register of the previous push, and no cycle of latency is left for
the slice. Neither is mended yet.
