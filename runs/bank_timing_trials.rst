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
the slice. The first is mended in the merged RTL below (review row R55); the
second stands, since 11 cycles is the limit.

The merged netlist
------------------

The branches above were lost with the machine they were built on and were
built again from their records, then merged one step at a time. Each step
was placed from synthesis, at four threads unless noted. The RTL of
``bank_route_28`` placed at four threads (``a668770``) and at eight gave the
same worst setup and TNS.

.. list-table::
   :header-rows: 1

   * - Step (commit)
     - Cells at synthesis
     - Starting utilization
     - Worst setup at placement
     - TNS
   * - main (``4a2bd6d``)
     - 76,814
     - 52.82%
     - -136.7 ps, decompressor into ``ret_data``
     - -17.2 ns
   * - code choice from the line flags alone (``5dfb27a``)
     - 76,302
     - 52.66%
     - -231.0 ps, decompressor (its unchanged adder mapped 29 cells deep);
       compressor -97.2 ps
     - -78.4 ns
   * - operand registers, stage E7, one command field, hold register as
       merge register, alone (``1acc606``)
     - 76,883
     - 52.71%
     - -87.5 ps, line register from ``e5_valid``; decompressor +23.3 ps
       and better
     - -24.3 ns
   * - both merged (``7534b16``, eight threads, ``bank_route_27``)
     - 76,854
     - 52.69%
     - -57.8 ps, line register from ``e5_valid`` (526 endpoints, 21 levels)
     - -10.2 ns
   * - and the read claim from a register (``11fc7bc``)
     - 76,251
     - 52.55%
     - -39.6 ps, line register from the read claim (87 endpoints, 18
       levels); adder paths -27.8 ps (23 to 24 levels)
     - -2.36 ns
   * - and the adder as a kept module (``d6489d4``, ``bank_route_28``)
     - 76,074
     - 52.60%
     - -33.0 ps, line register from ``write_image`` (65 endpoints, 14
       levels), then the read claim and the write state; no adder path
     - -1.58 ns
   * - separate read and write rotations on ``11fc7bc`` (``56fbc69``)
     - 80,654
     - 53.45%, over the limit
     - placed, not judged
     -

The line register's inputs come through the rotation that reads and writes
share. Its select is the read claim, ``e5_valid && (e4_valid || !e6_hold)``,
which as a gate drove all 64 rotation selects. Registered from the
next-cycle values of its three inputs it gained 18 ps; a review with probes
found it equal to the gate in every cycle of the bench (review row R56). The
adder was mapped 23 cells deep in the flat lane. As a module of its own it
keeps its prefix form, and its paths left the failing list. A rotation of
its own for each side would take the write side off the line register, but
it cost 4,400 cells and 400 um2, and the bank would start at 53.45%.

What is left at placement are paths from the write side into the line
register (``write_image``, the write state and the claim through the shared
rotation), although the line register loads only in cycles in which the
read has the rotation. They are real timing paths for the tools, and no
exception is written for them.
