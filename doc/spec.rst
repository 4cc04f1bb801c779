Mainsheet-L2C specification
===========================

Mainsheet-L2C is one slice of the GPU's L2 cache, and the chip carries 32 of
them. A slice holds 128 KB of data in four identical bank partitions and tags
for up to 256 KB of compressed lines. The chip thus has 4 MB of physical
storage and up to 8 MB of lines. Requests arrive from the crossbar on the north
edge and their responses go back there. Line reads and writebacks go to the
memory fabric on the south edge. The slice runs on one clock, ``clk``, with a
period of 943 ps in ASAP7.

Lines are 128 bytes in four 32-byte sectors, and four neighbouring lines
share one super-block tag that carries each line's valid bit, dirty sectors,
compression encoding and segment pointer. A set has four super-block ways and
owns 32 segments of 32 bytes in one bank. A line takes zero to four segments,
depending on how well it compresses. The tag is read and compared first, and
only then is the data array accessed, once.

These conventions follow *Elastic-Cache: GPU Cache Architecture for Efficient
Fine- and Coarse-Grained Cache-Line Management*. The 128-byte line in 32-byte
sectors and the tag split into a part common to neighbours and a per-line part
are from its section 4.1 (Chunk- and Common-Tags). Serial tag-then-data access
is from section 2.1 (On-Chip Memory Architecture), and dirty sectors written
back as separate requests are from section 7.6 (Write Policies, under Write
Back).

The design has two levels. ``l2c_slice`` is the top. It owns the tags, the
segment allocator, miss handling, the configuration registers and all the
ports. ``l2c_bank`` is hardened once and placed four times as ``u_bank0`` to
``u_bank3``. A bank owns the data array of its 32 sets, the compressor, the
decompressor and the line buffers. What the ports and registers do is fixed in
*Mainsheet-L2C interfaces*. This document says how the slice does it, and how
it is floorplanned, clocked and powered.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Address bits
     - Notes
   * - byte in sector
     - 4:0
     - 32-byte sectors
   * - sector in beat
     - 5
     - a beat is 64 bytes, two sectors
   * - half of line
     - 6
     - selects the beat of a 128-byte line
   * - line in super-block
     - 8:7
     - four neighbouring lines share a tag
   * - bank
     - 10:9
     - low bits of the set index
   * - set in bank
     - 15:11
     - 32 sets per bank
   * - tag
     - 39:16
     - 24 bits

The set index is ``addr[15:9]``, and consecutive super-blocks rotate over the
banks. The slice keeps the full tag above bit 15, and the crossbar can
therefore pick slices by any hash of the higher address bits.

For example, address ``0x3A_5C71_2BC8`` is byte 8 of sector 0 in half 1 of
line 3 of its super-block. It falls in bank 1, set 5 of that bank (set index
21), with tag ``0x3A5C71``.

Tag and state storage
---------------------

Tags live in eight ``fakeregfile_128x64`` macros at the top, each with one
read port and one bit-masked write port. Way ``w`` of set ``k`` is row ``k``
of tag macros ``2w`` (bits 63:0 of the way) and ``2w+1`` (bits 127:64). Line
``l`` of the super-block has a 14-bit field at bit ``24 + 14l``. Bits 127:80
are written as zero, and so are the fields of an invalid line and the
pointer of a zero line.

.. list-table::
   :header-rows: 1

   * - Bits of the way
     - Field
   * - 23:0
     - super-block tag, ``addr[39:16]``
   * - 24 + 14l
     - valid of line ``l``
   * - 28 + 14l : 25 + 14l
     - dirty sectors of line ``l``, bit ``25 + 14l + s`` for sector ``s``
   * - 32 + 14l : 29 + 14l
     - encoding of line ``l``
   * - 37 + 14l : 33 + 14l
     - segment pointer of line ``l``

A way is valid while any of its lines is valid. Row ``k`` of the ninth macro,
the state macro, holds the set's free map in bits 31:0 (bit ``s`` set when
segment ``s`` is used) and its tree pseudo-LRU state over the four ways in
bits 34:32. Other bits are zero.

Data storage
------------

A bank holds its 32 sets in eight ``fakeram_256x128`` macros with one port
each. Segment ``s`` of bank set ``k`` lives in segment column ``s mod 4`` at
row ``8k + s/4``. Column ``c`` is data macro ``2c`` (segment bits 127:0) and
``2c+1`` (bits 255:128). A line of ``n`` segments at pointer ``p`` holds
segments ``p`` to ``p+n-1`` modulo 32, so its segments fall in ``n`` different
columns. Each column gets its own row address, and a line of one to four
segments moves in one access.

For example, a three-segment line of bank set 5 at pointer 30 holds segments
30, 31 and 0. They are read from columns 2, 3 and 0 at rows 47, 47 and 40 in
the same cycle.

Compression
-----------

A line is 128 bytes. Byte ``i`` of the line is bits ``8i+7:8i`` of the
1024-bit line, and half ``h`` of the line is bytes ``64h`` to ``64h+63``.
All multi-byte values are little-endian.

.. list-table::
   :header-rows: 1

   * - Code
     - Encoding
     - Base bytes B
     - Delta bytes D
     - Elements E
     - Bytes
     - Segments
   * - 0
     - uncompressed
     -
     -
     -
     - 128
     - 4
   * - 1
     - zero line
     -
     -
     -
     - 0
     - 0
   * - 2
     - repeated 8-byte value
     -
     -
     -
     - 8
     - 1
   * - 3
     - base 8, delta 1
     - 8
     - 1
     - 16
     - 26
     - 1
   * - 4
     - base 8, delta 2
     - 8
     - 2
     - 16
     - 42
     - 2
   * - 5
     - base 8, delta 4
     - 8
     - 4
     - 16
     - 74
     - 3
   * - 6
     - base 4, delta 1
     - 4
     - 1
     - 32
     - 40
     - 2
   * - 7
     - base 4, delta 2
     - 4
     - 2
     - 32
     - 72
     - 3
   * - 8
     - base 2, delta 1
     - 2
     - 1
     - 64
     - 74
     - 3

Codes 9 to 15 are not written, and the decompressor treats them as code 0.

Element ``e`` of a base-delta encoding is bytes ``Be`` to ``Be+B-1`` of the
line, read as a B-byte unsigned value. An element fits the immediate when
it equals the sign extension of its own low D bytes. The explicit base is
the first element, in element order, that does not fit the immediate, or
zero when all fit. An element fits the base when ``(e - base) mod 2^(8B)``
equals the sign extension of its own low D bytes. A line fits the encoding
when every element fits the immediate or the base. An element that fits
both is stored as an immediate.

The encoded image holds, from byte 0 on:

#. the base, B bytes;
#. the selection mask, E/8 bytes, bit ``e`` set when element ``e`` is a
   delta from the base and clear when it is an immediate;
#. the deltas, D bytes each, in element order, which are the low D bytes of
   ``e - base`` for a base element and of ``e`` for an immediate.

A repeated line (code 2) holds the 8-byte word in bytes 0 to 7. An
uncompressed line (code 0) holds the line itself. Byte ``k`` of the image
is byte ``k mod 32`` of segment ``k/32`` of the line. Bytes beyond the
image in its last segment are written as zero.

The decoder rebuilds element ``e`` as ``base + sext(delta)`` when its mask
bit is set and as ``sext(delta)`` when it is clear, both modulo
``2^(8B)``.

The compressor picks the encoding with the fewest segments that fits, and
the lower code on a tie. A zero line is code 1. The order of preference is
therefore 1, 2, 3, 4, 6, 5, 7, 8, 0. With ``raw`` set (compression disabled,
or the line in an uncompressible window) it picks code 0, and code 1 is not
used for a zero line either. The decompressor reads every code whatever the
current configuration, and a configuration change cannot strand a stored
line.

Two examples
~~~~~~~~~~~~

Take a line of sixteen 8-byte words in which words 0 to 13 are
``0x0000_0040_0000_1000 + 8w`` and words 14 and 15 are 5 and -2. It is
neither zero nor repeated, and code 3 fits. Word 0 does not fit the
immediate and becomes the base. Words 0 to 13 are base elements with
deltas ``0x00`` to ``0x68``, and words 14 and 15 are immediates. The image is
26 bytes in one segment, and bytes 26 to 31 of the segment are zero.

.. code-block:: text

   bytes  0-7    00 10 00 00 40 00 00 00     base
   bytes  8-9    ff 3f                       mask, elements 0 to 13
   bytes 10-25   00 08 10 ... 68 05 fe       deltas

A line of thirty-two 4-byte counters ``0x1234_5600 + e`` fails codes 3 and 4,
because two neighbouring counters form 8-byte elements that differ by
``0x2_0000_0002``. Code 6 fits with base ``0x1234_5600``, a mask of all ones
and deltas 0 to 31. The image is 40 bytes (``00 56 34 12``, ``ff ff ff ff``,
``00 01 ... 1f``). Segment 0 holds bytes 0 to 31 and segment 1 holds bytes 32
to 39 followed by zeros.

If a write then puts ``0x0000_0040_0000_2234`` into word 3 of the first line,
that word's delta from the base becomes ``0x1234``. Code 3 no longer fits, code
4 does, and the line grows from one segment to two.

Datapath width
~~~~~~~~~~~~~~

The compressor and decompressor have ``LANES`` delta lanes of 8 bytes, a
constant of ``l2c_pkg``. A lane handles one 8-byte word, or its two 4-byte
or four 2-byte elements, per cycle, and a line is 16/LANES chunks of
``LANES`` words. A read of one beat takes 8/LANES cycles of the decompressor
(at least one), and a whole-line operation (fill, merge, eviction) takes
16/LANES.

``LANES`` must be 4, and ``l2c_bank`` stops elaboration with an error for any
other value. The requirements accept 4 to 16, but a merge needs two array
accesses, its read and its write. With ``LANES`` of 16 the array therefore
limits merges to one every two cycles, half the rate of 16/LANES, and with 8
merges alone would take every array cycle and leave none for reads. With
``LANES`` of 4 the bank's line pipeline below finishes one fill or one merge
every 4 cycles while it has lines to work on.

Line pipeline
~~~~~~~~~~~~~

Whole-line work in a bank goes through three stages, and each takes
16/LANES cycles a line. Consecutive fills and merges overlap, and the
compressor follows a merge or a fill one chunk behind, so one line can be in
the merge and compress stages at once.

#. Merge. A write hit leaves the command queue like a read, reads its line
   from the array (E4 and E5), and in E6 one chunk per cycle goes into the
   decompressor's operand registers. In E7 the chunk is added up into the
   merge register, and the write's line buffer takes it under the write's
   masked bytes in the next cycle. Fill beats, images coming back from the
   compressor and merge chunks share one write path into the buffers, one
   transfer a cycle. A fill beat goes first and an image next, and a merge
   chunk waits in the merge register meanwhile, so a merge can stop in
   mid-line for a cycle or two. Reads and
   evictions share E6 and E7 and hold each for 8/LANES cycles a beat.
#. Compress. The controller feeds the compressor one chunk of a line buffer
   per cycle through the buffers' read port. Every code is tested on every
   word as the lanes see it, so when the last chunk has passed the
   compressor knows which codes fit, picks the code and packs the line's
   image into the image register. A filled line is ready for the
   compressor once its first beat is in its buffer, and a merged line once
   its first chunk is. Lines wait in the order they became ready, and a line
   can follow the previous one's last chunk at once. The feed then runs one
   chunk behind the merge or the second fill beat, and in a cycle in which
   the next chunk is not yet in the buffer it passes none. Each stage of the
   compressor has a valid bit, so the chunks already inside go on. A raw
   line (``raw`` set) skips this stage with code 0. A raw merged line is
   written in place, or sends write grow, once its last chunk is in its
   buffer, and a raw fill sends fill size after its second beat.
#. Write. A merged line that keeps or shrinks its size is written in place
   and sends write done in the cycle of its array write, from the image
   register, or for code 0 from its buffer. A zero line writes nothing and
   sends write done at once. A fill sends fill size and a growing write
   sends write grow in the pack cycle, while the image goes back to its
   buffer, where the store command finds it later. A store of codes 2 to 8
   waits at the command queue head while its slot's image is not yet back.
   A store therefore writes the array straight from its buffer, without a
   compressor pass. A line of code 0 is its own image
   and stays in its buffer as it is.

Every message goes through a queue in the bank with one entry per line
buffer and one store done bit per buffer, and the queue sends one message
per cycle. Several stages can finish in the same cycle, such as a store
done, a fill size and a merge that became zero. Store done goes last, since
the top needs it only to give the slot back to writes, and waiting store
dones take turns among the buffers. A later message of a buffer whose store
done still waits stays behind it, and store dones then go first. So a
buffer never has two messages in the queue, even when a raw fill sends its
fill size nine cycles after the old line's store done (review row R74).
The bank reports each store on ``fill_free`` in the cycle after its store
done is posted.

The array serves reads, evictions, stores and in-place writes in between.
E5 is the register beside the macros and holds its data through a macro
write, while a read in E4 still waits at the macro outputs. The rotation is
shared, so an array write takes a cycle in which E4 is empty, or moves into
E5 at that edge, and E5 does not move to E6. E5 does not move while the
operation in E6 has chunks or beats left. The controller keeps this read
claim in a register of its own, loaded with the next cycle's state of E4,
E5 and E6, so that the rotation selects start at a register. The rotation
decodes its select again for every 16 bits of a segment, and each of these
16 groups takes the read claim, the write register's valid and image bits
and both rotation amounts from copies of its own, which placement can put
beside it. The image bit selects, within the group, whether an array write
comes from the image register or from the line buffer. A pending in-place write holds every command at the queue head and goes
first, and a store at the head waits for the same condition.

Commands still leave the queue in order, and a read or eviction queued before
a write or store reads the array before that write's or store's array write.
A merge's in-place write is a bank event of its own that can come after
commands that left the queue later, at any time before its write done.
Nothing can depend on it, because the top keeps the line locked until write
done, frees tail segments only at write done, never grants a locked line's
segments, and the eviction window never covers a locked line. The message
model checks this order (see *Protocol models*).

Compressor
~~~~~~~~~~

Each lane has, for each of codes 3 to 8, an immediate check of its
elements, a subtractor for each element, a fit flag and capture registers
for its deltas and selection bits. A base register per code holds the first
element of the line that does not fit that code's immediate. A base found in
a chunk serves the elements after it in the same chunk, and the elements
before it fit the immediate. The zero and repeated-word checks run beside
them. The pipeline has three stages: the chunk register behind the read
port, the immediate checks with each code's base candidate, and the
subtractors with the fit flags and the capture registers. Every register
that the pack reads is loaded in the last stage, so the next line's first
chunk can enter the earlier stages without changing it.

When the last chunk has passed, each code's fit flag holds for the whole
line, and the zero and repeat flags hold beside them. The image register
holds 74 bytes, the largest image of codes 2 to 8. It is free again once
its line is written in place or sent back to its buffer. If a line ends
while the register is still full, the whole compressor holds, with its stage
and capture registers, and takes no chunk until the register is free.

The code is chosen in the pack cycle, the first cycle after the last chunk
in which the image register is free. The choice reads the line's registered
flags in the order of preference of *Compression*, and its one-hot select
drives the image mux, which loads the chosen image from the capture
registers while the next line's first chunk is captured. The flags still
belong to the line in that cycle. While the line waits, the hold keeps the
last stage still, and a first chunk that reaches the last stage in the pack
cycle loads them only at the edge that ends it. A choice made with the
last chunk would put the fit logic and the priority choice in one path, and
that path missed setup. The select is not copied, so the fit registers are
the only loads of the fit logic, and placement buffers the select across
the 592 bits of the mux.

The compressor's capture, base and image registers are about 3,300 flops,
against the 1,088 capture flops of a compressor that tests one code per
pass, and each lane has six subtractors instead of one. That is about 1,300
um2 more in a bank whose area the fixed slice outline bounds (see *Measured
sizes*).

Decompressor
~~~~~~~~~~~~

The line register behind the rotation takes the line already unpacked for
its code when E5 moves to E6. It holds sixteen words of sign-extended deltas,
a base select for each 16-bit unit, the base and the element size, all
behind one clock gate. In E6 each lane selects its word of the current chunk
into an operand register, and in E7 it adds the selected base in one 67-bit
prefix adder, whose spacer bits pass or stop the carry at element
boundaries. The adder is a module of its own (``l2c_prefix_add``), because
flattened into the lane it was mapped 23 cells deep. The
chunk register that drives the select has one copy for each lane. The line
register can take the next line at the edge at which the operand registers
take the old line's last chunk, so the base and the element size are
registered with the operands.

With ``LANES`` of 4 a beat is two chunks. The first chunk's sum waits in the
hold register, and the second one's goes with it into the return register
(or the skid register behind it) or into the writeback register. The hold
register is one chunk wide, and it is also the merge register from which
the line buffers take a merge chunk in the next cycle. E7 loads it, with a
merge chunk or a beat's first chunk, only while ``merge_grant`` is high, so
a merge chunk that waits behind a fill beat is never overwritten. A read
that follows such a merge waits with it, which happens only while fill beats
or an image write-back hold the line buffers' shared path.

A chunk stays in E7 until its register can take it, which for a beat's
second chunk means an empty skid register (read) or an empty writeback
register (eviction), and for every other chunk ``merge_grant``. E6 passes no
chunk to E7 meanwhile, so the hold register keeps a beat's first chunk while
the second one waits. Every stall thus comes from the bank's own registers,
and ``wb_ready`` and ``ret_ready`` only enable the output registers.

An eviction sends one sector write every two cycles while ``wb_ready``
stays high, because the writeback register is empty again by the time the
next beat's second chunk reaches E7. Reads, evictions and merges therefore
keep the rates of *Datapath width*, and each finishes one cycle after its
last chunk leaves E6.

Line buffers in flight
~~~~~~~~~~~~~~~~~~~~~~

A sustained rate of one line every 16/LANES cycles also needs as many line
buffers, and for fills as many MSHRs and replay entries, as there are lines
in flight: the time from the cycle a buffer is taken to the cycle it is taken
again, divided by 16/LANES.

Each bank has seven slots, and the top hands them out. Slots 0 to 5 take
writes and read misses, and slot 6 takes read misses only. A write takes the
lowest free slot of 0 to 5 when it is accepted. A read miss takes slot 6 when
it is free, and otherwise the highest free slot of 0 to 5 while at least two
of them are free, counting a slot whose write context is still busy
(*Write hit*) as taken. Failing both, it waits as a slot waiter. Reads alone
therefore always leave one of slots 0 to 5 free, so ``req_ready`` never falls
for them, and a write and a read miss never take the same slot at one edge.
A slot waiter waits only while slot 6 holds a fill, and a fill's store
depends on nothing that waits, so writes to the waiter's own line cannot
hold every slot against it (review row R58). The input stage keeps the busy
bits of all slots and offers each bank's next slot for a read miss from a
register. A write accepted in the cycle in which a read miss may take one of
slots 0 to 5 is counted against the two that the offer leaves free.

A read miss's slot goes back to read misses as its store step begins, while
the bank may still hold the old line in it, and to writes only when its
store done reaches the top. The input stage keeps a storing bit for each
slot between the two. A storing slot can be offered to a read miss, since
no write can take it, and writes also skip a slot whose storing bit cleared
at the last edge, because a read miss can take that slot from the offer in
the same cycle. The memory queue keeps a storing bit for each slot as well,
set by the same release and cleared by the bank's ``fill_free``, and a line
read for a slot whose bit is set waits at the queue head (*Memory and
response order*). The new line's first beat then reaches the buffer at
least seven cycles after ``fill_free``, and the old line's array write comes
at most one cycle after it.

The figures below come from the bench's line-rate run (``+test=lines``) at
``LANES`` = 4, with a fabric that answers in the cycle after it samples a
line read, in the middle of a burst of 96 fills and of 120 write hits to one
bank. The cycles were traced by a probe build of the bench, which printed
the slice's events and was not kept, on the RTL before the mends of review
rows R74 to R82. Those mends left the figures at the end of this section as
they were, and the trace was not repeated.

.. list-table::
   :header-rows: 1

   * - Resource
     - Taken at
     - Free at
     - Taken again after
     - Built
     - Allows
   * - slot, write hit
     - request accepted (E0)
     - one cycle after its write done reaches the top
     - 24 cycles
     - slots 0 to 5
     - one write every 4 cycles, the bank's own pace
   * - slot, read miss
     - miss lookup (E2)
     - to read misses as its store step begins, to writes one cycle after
       its store done reaches the top
     - 24 cycles
     - slot 6 and five of slots 0 to 5
     - one fill every 4.0 cycles
   * - MSHR
     - miss lookup (E2)
     - store step of the grant
     - about 23 cycles
     - 8 a slice
     - one fill every 2.9 cycles
   * - replay entry, read miss
     - request accepted (E0)
     - store step of the grant
     - 26 cycles, more for a read that waits for a slot
     - 8 a slice, the last two for requests still on their way
     - one fill every 3.3 to 4.3 cycles

A write hit's beat is in its slot in the cycle after acceptance. Its command
reaches the bank three cycles later and its merge five cycles after that.
The compressor follows the merge one chunk behind and, when it is free, has
the code eight cycles after the merge's first chunk. The in-place write and
write done come one to three cycles later, as the array allows. The slot is
free in the next cycle and taken again two cycles after that, about 22
cycles after acceptance when the bank is idle. In a burst the merge and the compressor take one line
every 4 cycles, so six slots are just enough, and the write hits come at
the bank's own rate.

A read miss's slot is taken at the miss lookup, cycle 0 of its loop. The
bank reports the slot's old line stored in cycle 2, the line read is on
``wb`` in cycle 4, and the two beats are at the bank's fill ports in cycles 7
and 8. The compressor takes the first chunk in cycle 10, one line behind the
fill before, picks the code in cycle 17, and fill size is at the bank's
message port in cycle 18. Its lookup finds a run in cycle 22, the store step
begins and releases the slot in cycle 23, and the next read miss takes it in
cycle 24. The bank writes the line two cycles later and reports it in the
next fill's cycle 2, so that fill's line read does not wait. Most of the
loop is the fabric's round trip and the registers on the long wires between
the top and the banks, not work. In the burst the request table holds 7 or
8 entries and ``req_ready`` is low in 171 of 229 cycles, so the table only
just keeps up.

A fill takes three lookups: the miss, the fill size with its run search, and
the store step. A write hit takes two, its request and write done. So the
lookup allows one fill every 3 cycles, and a fill that finds no slot costs
one more lookup when it is woken.

The line-rate run measures 4.00 cycles a line for back-to-back fills and
write hits of every code it tries, in the 16-line phases and in the
sustained runs (3.96 for the 24-line write phases of codes 0 and 2 to 8), so
``bench_bank_line_lane_cycles`` is 16.00 at ``LANES`` = 4, against at most
16. The margin is nil. The 16-line fill phases reach 4.00 only because store
done goes last in the bank's message queue, and without that they took 4.07
cycles a line. Earlier trials on branches that were not kept added an eighth
slot instead, which came to 4.40 in the 16-line phases and needed about
610 um2 more than the bank's outline holds at 53%.

Operations
----------

Every request is one 64-byte beat. A read returns one beat. A write carries
one beat with a byte mask and gets one response beat with no data. The top
answers writes, configuration packets and reserved operations itself,
through a fifth input of the response merge beside the four bank returns.
The table lists what each operation sends to a bank and what ends it.

.. list-table::
   :header-rows: 1

   * - Operation
     - Bank commands and messages
     - Response or end
   * - read hit
     - read
     - the return beat of the bank
   * - read miss
     - evictions of a victim way if needed, fill beats, fill size, store-and-read, store done
     - the return beat that follows the store
   * - write hit that fits
     - write, write done
     - top response after the tag update
   * - write hit that grows
     - write, write grow, evictions if needed, store, store done
     - top response after the tag update
   * - write miss
     - as a read miss, with the fill merged into the write's slot
     - top response after the tag update
   * - eviction
     - evict, then one ``wb`` write beat for each dirty sector
     - no response, and a clean line needs no command
   * - configuration read or write, reserved op
     - none
     - top response

Read hit
~~~~~~~~

The lookup finds the super-block in a way with the line valid and not
locked. The top sends a read command with the set, pointer, encoding, half
and request ID. The bank reads the segments of the line in one access, rotates
them into line order, decompresses the requested half and returns the beat
with its ID. A zero line is answered without an array access. The read hit
pipeline below gives the cycles.

Read miss and fill
~~~~~~~~~~~~~~~~~~

A miss takes one of the 8 MSHRs, locks the line and queues a line read for the
memory fabric. If the super-block has no way in the set, an unused way (no
valid line and no fill pending, whatever its tag) is taken, or else the
pseudo-LRU way among the unpinned ones is the victim. All of
its valid lines are evicted first (dirty ones written back), and the way takes
the new tag. The line read leaves the slice after those writebacks, because the
memory queue keeps the order of the tag pipeline.

The two fill beats come back to back, half 0 first. ``l2c_fill_in`` matches
them to the MSHR by line address and passes them to the slot that the miss
took in the line's bank, with the raw bit that the miss got
from the window check at its lookup. The fill unit sits at the south edge,
far from the MSHRs, so it matches against a table of its own with one entry
per MSHR. The tag pipeline passes the MSHR index, slot and flags along
with the line read into the memory queue, and ``l2c_wb_out`` writes the
entry as the read leaves the slice. The second beat of the line frees the
entry, and the MSHR itself is released later by the grant of the line. The slice pulses
``fill_credit`` for each beat passed on. The bank compresses the line as its
beats arrive, keeps the image in the slot and then sends a fill size message
with the slot, encoding and size. This work does not pass through the
command queue of the bank.

Grant and store
~~~~~~~~~~~~~~~

A fill size or write grow message asks the allocator for a run of ``n``
free segments in the set's circular free map, searched first fit from segment
0. The message reads its set at E1 like a request, and the search runs at its
E2 on the forwarded free map. A write grow searches the map with the line's
own old run cleared, since the line gives those segments back first. When a
run is found, the sequencer takes one step, the store step, which holds the
lookup for a cycle. It writes the line's new pointer, encoding and the free
map in one update and sends the store command naming the slot. The macros are
read again at the set of the next lookup during that step, so the lookup goes
on in the next cycle. When no run is found, the sequencer looks for an
eviction window as *Eviction window* describes, evicts and then stores. The
bank writes ``n`` segments from the pointer and sends store done.

A read miss ends at its store step. The top sends store-and-read instead of
store, which also carries the read's ID and half, releases the MSHR, which
unlocks the line, and retires the read from the replay queue. The bank
writes the line and then reads it back and returns the half as for a read
hit. The line can be unlocked before the bank's array write, because every
later command for that bank queues behind the store, and a write hit's
in-place write never touches segments that a grant hands out. The store
step also gives the read miss's slot back to read misses, and the store done
gives it back to writes. That store done takes no lookup.

A write grow or a write miss keeps its line locked from the grant to store
done. Its store done frees the slot when it reaches the top, as *Write hit*
describes, and then takes a lookup, which unlocks the line, frees the MSHR
for a miss and retires the write. A zero line needs no
segments. Its grant only writes the tag, and its store writes nothing.

Write hit
~~~~~~~~~

The write beat goes from the input stage straight to the lowest free slot of
slots 0 to 5 of its bank, since the bank is known from the address. The
write command follows through the tag pipeline and names the slot. The bank
reads the line, decompresses it, merges the masked bytes and recompresses it.
Three cases follow.

* The line keeps its size. It is written in place, and the bank sends write
  done with the encoding and size.
* The line shrinks. It is written at the same pointer, and the top frees the
  tail segments when write done arrives. A line that becomes zero frees all
  of its segments.
* The line grows. The bank keeps the new line in the write's slot, sends
  write grow with the new size and encoding, and ends the operation. The top
  first releases the line's old segments and then searches for a run, which
  lets the line reuse its old space. A grant and a store follow as above.

The write marks dirty every sector in which its mask has a bit set. It
retires when the line is written and the tag shows its new pointer, encoding
and dirty bits, and only then does the top send the response.

A write's slot goes back to the input stage once, in the cycle after the
write's last message reaches the top: write done for a write that keeps or
shrinks its size, and store done for a growing write or a write miss. The
bank is done with the slot by then. Write done leaves in the cycle of the
in-place write, and store done at most two cycles before the store's array
write (*Commands* in *Mainsheet-L2C interfaces*), while a write beat
accepted after the release reaches the buffer three cycles after it. The
message then takes its lookup, which retires the write and reads the
write's line, ID, dirty sectors, way and MSHR from the slot's context in the
top. Until that lookup the context is busy. A read miss is not offered the
slot, and a write that takes it (its beat can reach the bank's buffer at
once) waits in the replay queue's FIFO and does not enter E1. A write's line,
ID and dirty sectors are written into the context as the write enters E1. A growing
write's response can leave before the write-backs of the lines evicted for its
run have left the slice. A write with an empty mask is legal. It is handled the same way and marks nothing dirty.

Write miss
~~~~~~~~~~

A write miss is handled as a read miss. The fill beats go to the write's own
slot with ``fill_merge`` set. The slot keeps the write's masked bytes over
the fill, and the merged line is compressed, granted and stored. The response
follows store done.

Eviction window
~~~~~~~~~~~~~~~

When the set has no free run of ``n`` segments, the allocator looks for a
window of ``n`` segments in which each segment is free or belongs to an
unlocked line. The search starts at the pointer of the first valid unlocked
line in the way that the pseudo-LRU state points to, or at segment 0 when
that way has none, and goes forward around the free map to the first window
that qualifies. The lines that overlap the window are
evicted, and its segments go straight to the grant. That is safe because the
store that overwrites them reaches the in-order queue of the bank after the
eviction commands and after any read already queued for those lines. When
every window overlaps a locked line, the message waits in the replay queue.

For example, a write grow needs three segments in a set whose free segments
are 6 and 20 to 21, and the pseudo-LRU way has its first valid line at segment
12. If segments 12 to 14 hold no locked line, the lines that overlap them are
evicted and the write gets segments 12 to 14.

Eviction
~~~~~~~~

A clean line is dropped by clearing its valid bit and freeing its segments,
with no bank access. A dirty line gets an evict command with its dirty bits and
line address. The bank reads and decompresses the line and sends one ``wb``
write beat for each dirty sector, lowest sector first. Sector ``s`` goes in
beat ``s/2`` with ``wb_sector`` set to ``1 << (s mod 2)``. A half with both
sectors dirty still gives two requests.

An evicted line is not locked. The top clears its tag bits and frees its
segments when it sends the evict command, and the bank sends no message when
the eviction ends, so nothing would release a lock. Order is kept by the two
queues instead. The in-order queue of the bank runs any earlier read of the
line before a store into its old segments, and the memory queue keeps the
writebacks ahead of any later read of the line.

Configuration and reserved operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``l2c_req_in`` decodes configuration packets (``req_op`` 2 and 3) and hands
them to ``l2c_cfg``. A configuration write updates its register as it passes
the window check stage, and the request behind it already sees the new value.
A configuration read returns the register in the low 64 bits. Reserved
operations (``req_op`` 4 to 7) have no effect and get a response with zero
data. The register map is in *Mainsheet-L2C interfaces*, section
Configuration registers.

The window check at E1 gives each data request its raw bit, which is set when
compression is disabled or the line address falls in an enabled window. A
write carries it to the bank in ``cmd_raw``, and a miss keeps it in its MSHR
for the fill. A configuration write therefore changes how lines are stored
only for requests accepted after it. It does not change the data that a read
returns.

Ordering and hazards
--------------------

In-order pipeline
~~~~~~~~~~~~~~~~~

The tag pipeline handles one lookup per cycle, in order. A set's tag,
free-map and replacement update must be visible to the next request to that
set in the following cycle. The RAMs are read at E1 and an update is written
at the edge after the lookup register, and a read at the same edge as a write
returns the old word. A lookup can therefore miss the updates of the two
requests ahead of it, so the lookup stage compares set indices and forwards
the newer of the last two updates over the RAM read data. The
read-modify-write of a set then closes in one cycle.

Bank messages take the lookup slot first, then woken replays, then woken window
waiters, then new requests. Bank command credits are checked at the lookup. A
command without a credit holds the lookup until one returns, which can't
deadlock because a bank empties its queue without any answer from the top.

Line locks and pinned ways
~~~~~~~~~~~~~~~~~~~~~~~~~~

A line with a miss, a write or a store in flight is locked in a small table in
the top. A way that holds a locked line or a pending fill is pinned.
Replacement picks only unpinned ways, and the eviction window never covers a
locked line. Reads take no lock, because a read already in the queue
of a bank runs before any later command for that bank.

Waiters and the replay queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that can't proceed at the lookup waits in the replay queue and
costs no lookup slot while it waits. Waiters are woken by events, not by
polling. Requests to one line take effect in the order accepted. A locked
line keeps its waiters in that order, a new request to a line with waiters
joins behind them, and the line is held until its last waiter has passed the
lookup. A miss that waits for a way, an MSHR or a slot is placed at the
head of the waiter list of its own line, so that a later request to that line
can't take the way, MSHR or slot ahead of it, and a later write to the line
can't pass the read.

Waiters of a line are woken one at a time. The next one is woken when the
previous one has passed the lookup without locking the line again, and
otherwise at the next unlock. A read miss needs no replay, since its store
step sends the read to the bank.

.. list-table::
   :header-rows: 1

   * - Waiter
     - Waits for
     - Woken by
   * - line waiter
     - a locked line, or a line with waiters ahead
     - the unlock of that line, one waiter at a time in order
   * - way waiter
     - a miss that finds all four ways pinned
     - any unpin or unlock in the set
   * - window waiter
     - a fill size or write grow message with no run and no window
     - any unpin or unlock in the set
   * - MSHR waiter
     - a miss with no free MSHR
     - any MSHR release
   * - slot waiter
     - a read miss that finds slot 6 of its bank busy and fewer than two of
       slots 0 to 5 free
     - a read miss's store step, or the lookup of a write's write done or
       store done, in that bank, which wakes the oldest slot waiter of the
       bank

The condition is checked again when the request enters the replay queue. An
event that happens between the lookup and the entry would otherwise be lost,
and the request would not wake. This is done by reading the line locks,
waiter lists, MSHR count and busy slots at E2 as they stand, after every
earlier event, rather than at E1. Most releases are themselves a step at E2,
so they come either before the decision, which then sees the slot free, or
after the request is already waiting. The offer that a request sees at E2
is a cycle old, so both releases, a read miss's store step and a write
message's lookup, wake the slot waiters from a register in the next cycle,
and a slot waiter that decides to wait in that cycle is woken at once.

Request flow control
~~~~~~~~~~~~~~~~~~~~

``req_ready`` is a register ANDed with ``rst_n``. Because it is a register,
requests already between the port and the lookup, and the one accepted at
the edge where it falls, still arrive. It therefore falls while any of these
is short of the requests that can still arrive: the free MSHRs, the free
replay entries, the free slots among slots 0 to 5 of any bank (a storing
slot counts as taken, and one more is counted while a read miss may take a
free one of those slots in the current cycle), and the room for write
responses. The offer is loaded from the same next state as the storing
bits, so a slot whose storing bit clears at an edge is offered and counted
as free from that edge on. The response merge queues each write's
response in one of 24 entries from the write's retirement until the
response moves on into the staging register, and a write's slot can be
free long before then. The input stage therefore counts the writes that it
has accepted and whose responses have not yet left the queue, and keeps that
count within 24. With ``rsp_ready`` held low, the slice therefore takes 27
writes: 24 in the queue, one in the staging register and two in the port's
response and skid registers. Configuration and reserved responses wait in a queue of
their own, whose room ``req_ready`` counts as well. A request that
still finds no room takes a replay entry kept spare for it. No request is
dropped.

Memory and response order
~~~~~~~~~~~~~~~~~~~~~~~~~

``l2c_wb_out`` is an ordered memory queue. It reserves room for each memory
operation when the tag pipeline decides on it (one entry for a line read, one
for each dirty sector of an eviction) and sends strictly from its head. Memory
operations thus leave in the order of the tag pipeline, and a read of a line
cannot overtake the writeback of the same line. Requests leave only with a
``wb`` credit. A line read waits at the head while the storing bit of its
slot is set (*Line buffers in flight*), and everything behind it waits too.
The writebacks behind it are taken into their entries meanwhile, so after
a bank's writeback beat has left from its entry at the head, the queue takes
no beat from that bank in the next cycle. The sector writes of one line
therefore stay two cycles apart.

The queue holds eight entries and stands at the south edge, far from the
lookup. It registers its room for zero, one and two more pushes, and the
lookup takes the flag that matches the pushes it sent in the last two cycles,
with one entry left for the push of the current cycle. A pop in the last cycle
is seen one cycle late, so the queue can look one entry fuller than it is.

Responses from different banks can return out of order, and the crossbar
keeps request IDs unique among outstanding requests. The crossbar sinks
responses whatever the state of the request channel, and the fabric returns
``wb`` credits whatever the state of the fill channel.

No output port is driven combinationally from an input port, except
``req_ready``. Every other ready, valid and credit output comes from a
register, with a skid buffer where needed.

Bank side
~~~~~~~~~

A bank does not wait inside an operation for the top. A fill or a write that
needs a new run keeps its image in its slot and ends, and the grant comes
back as a store (or store-and-read) through the in-order command queue of
the bank, after any evictions. A store's array write therefore comes after the array reads of
every command that the top sent to that bank before it, and a queued read of
a victim line still finds its old data. Only the in-place write of an
earlier write hit can come later, as *Line pipeline* explains, and never
ahead of a store that already holds the write register. A bank has at most
one message outstanding for each slot, and the top queues all messages
without backpressure.

Protocol models
~~~~~~~~~~~~~~~

The protocol between the tag pipeline, the banks and the memory fabric is
model-checked in Murphi before its RTL is written. One model covers the
messages, with one set of four segments, so that a set can run out of space.
The other covers the tag pipeline cycle by cycle with its forwarding, locks
and replay queue. ``make model`` runs both outside CI. Their sizes, what they
leave out and their runs are in *Protocol models*. They found three faults in
the plan as first written, and the rules above contain the fixes. A run with
one forwarded update instead of two confirms the forwarding depth.

* A line of two segments in a set of four that grows to three deadlocks,
  because every window of three covers one of its own locked segments. The
  old segments are therefore released on write grow.
* Way, window and MSHR waiters were never woken, and they now have their own
  wake events.
* A miss waiting for an MSHR was overtaken by a later request to its own line,
  and a later read could then miss a write. The waiting miss now holds its
  line as the head waiter.
* With one forwarded update, a request that follows two back-to-back updates
  to its set sees a stale row.

The early release of a write's slot (*Write hit*) was checked in the tag
pipeline model before it was built. Each of its three rules fails when it is
set back.

* Without the hold out of E1, a write that takes the freed slot enters E1
  right behind the old write's message and writes its context first, so
  that message retires with the new write's ID.
* With the slot offered to a read miss while its context is busy, the read
  miss's fill context is in the slot before the old write's message reaches
  E1, and that message is taken for a fill's.
* Without the count of unanswered writes, three writes retire while no
  response leaves and overflow a response queue of two entries.

The hand-over of a read miss's slot at its store step (*Line buffers in
flight*) was then added to both models as built. Two of its rules fail when
they are set back, and two do not.

* Without the wait at the memory queue head, a read miss that takes the slot
  at the release has its fill beats in the buffer while the old line's store
  is still queued in the bank (both models).
* With store done posted early whatever the rotation holds, a write miss's
  store done frees its slot while its array write waits behind a read, and
  the next write's beat reaches the buffer first (tag pipeline model).
* Sending store done in any order among the messages does not fail. It is
  kept for throughput only.
* The write pick's skip of a slot whose storing bit just cleared does not
  fail, because the model is too small for the case (the state count is the
  same with and without it). The testbench reaches it (``+test=hand_over``).

The offer of a slot whose write context is busy no longer fails when set
back, since a read miss can no longer take such a slot before its write's
message, and that variant was dropped. The rule stays in the model.

The models also fixed points that the plan left open, and the rules above
follow them: an evicted line is not locked, the memory queue reserves one
entry per dirty sector when the eviction is sent, the MSHR is held until
store done, waiters are woken one at a time, the wait decision reads the
tables at E2, a zero line still gets a store command, the window search tries
every start, and a victim way is an unused way if there is one.

Reset and initialization
------------------------

``rst_n`` is synchronous, active low, and comes with the clock from the
north. A reset of any length, one cycle included, resets the whole slice,
which is its only clock domain.

* The port registers behind ``req_ready``, ``rsp_valid``, ``wb_valid`` and
  ``fill_credit`` are cleared directly by ``rst_n`` at the first edge where it
  is sampled low. ``req_ready`` is also ANDed with ``rst_n``, so no request is
  accepted at an edge where ``rst_n`` is low.
* The internal reset is registered from ``rst_n`` at the slice boundary and
  stretched so that it lasts at least four cycles, however short the pulse on
  ``rst_n``. The top drives each bank's ``rst_n`` from it, and the bank
  registers it once more.
* The internal reset is held in several equal registers of ``l2c_init``, one
  for each unit that takes it, beside one ``bank_rst_n`` register for each
  bank (below). Every copy is loaded at the same edge from ``rst_n`` and the
  single stretch counter, so every unit sees the same reset cycles.
* ``l2c_wb_out`` sits at the south edge and takes the internal reset through
  a register of its own, one cycle late. Its port valid bit still clears at
  once, and the tag pipeline pushes nothing while the clearing runs, so the
  delay is not seen at the ports.
* ``req_ready`` stays low while the internal reset is active and until
  initialization ends. Each bank leaves reset long before the first command
  can reach it.
* ``l2c_init`` then writes zero to the 128 rows of the nine tag and state
  macros, one row per cycle, which takes 128 cycles. The data macros are not
  cleared, since a segment is only read through a valid tag.

A one-cycle pulse would otherwise leave ``req_ready`` high at the edge after
``rst_n`` rises while the logic behind it is still in its registered reset,
and a request accepted there would be lost. With the rules above, the first
request is accepted at the first edge where ``req_ready`` is high, and it is
handled normally.

The copies are there for timing. With a single register, the internal reset
reached every unit of the top across the 484 x 581 um slice in one cycle.
In the first routed slice (``slice_route_19``) that net held the worst setup
path, -197.8 ps at SS from ``u_init/reset`` to the tag pipeline through two
long wire segments. With one register for each group of loads, the placer
can put each copy beside its group, and only the inputs of the copies cross
the slice.

.. list-table::
   :header-rows: 1

   * - Register in ``u_init``
     - Loads
   * - ``reset[0]`` to ``reset[7]``
     - ``u_req_in``, ``u_cfg``, ``u_mshr``, ``u_tag_pipe``,
       ``u_bank_steer``, ``u_rsp_merge``, ``u_fill_in``, ``u_wb_out``, in
       that order
   * - ``init_reset``
     - the clearing walk of ``l2c_init`` and the four ``bank_rst_n``
       registers
   * - ``bank_rst_n[0]`` to ``bank_rst_n[3]``
     - the ``rst_n`` pin of ``u_bank0`` to ``u_bank3``

Yosys merges equal flops (``opt_merge``), so each copy carries a ``keep``
attribute, which stops the merge. The stretch counter stays single.

A reset loses all lines, dirty ones included, and all outstanding requests,
which get no response. The crossbar and the fabric take the same reset, and
credit counters on both sides return to their initial values. After a reset
the fabric delivers no fill for a read sent before it, and returns no credit
for a request taken before it. The slice relies on this, because a fill
carries no tag that would tell an old read from a new one.

Configuration registers
-----------------------

The registers are ``CTRL`` (compression enable, reset to 1, and one enable
bit for each window) and ``WIN_BASE[i]`` and ``WIN_MASK[i]`` for the 16
uncompressible windows. Their offsets, bits and reset values are in
*Mainsheet-L2C interfaces*, section Configuration registers. ``l2c_cfg``
holds them and matches the line address of each data request against the
16 windows in the E1 stage.

Read hit pipeline
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Step
   * - E0
     - top
     - request accepted into the input register
   * - E1
     - top
     - tag and state RAMs take the set index, window check
   * - E2
     - top
     - compare, forwarding, line state registered
   * - E3
     - bank
     - command input register, fed from the lookup register through the steering
   * - E4
     - bank
     - data RAMs take the four row addresses
   * - E5
     - bank
     - RAM data registered beside each macro
   * - E6
     - bank
     - segments rotated into line order and unpacked into the line register
   * - E7
     - bank
     - first chunk of the requested half into the operand registers
   * - E8
     - bank
     - second chunk into the operand registers, first chunk's sum into the hold register
   * - E9
     - bank
     - second chunk's sum and the hold register into the return register
   * - E10
     - top
     - response merge into the output register
   * - E11
     - crossbar
     - first beat accepted

A read hit takes 11 cycles from E0 to E11, which is the limit. The plan had
9 cycles with ``LANES`` of 8, where a half is one chunk. ``LANES`` of 4 adds
the second chunk (E8), and the operand registers, which keep the chunk
select out of the adder's cycle, add E7. No cycle is left for a register
between the lookup and the far banks or in the response merge, so those
paths must close as they are. The macros' access time is 218 ps in their
typical-only Liberty view, well inside the E4 to E5 cycle, but that figure
is an estimate at SS.

Throughput follows from the same pipeline. The tag pipeline takes one lookup
per cycle and the response port returns one 64-byte beat per cycle. Reads
to the four banks in turn therefore give 64 bytes of hit data per cycle. A bank
with ``LANES`` of 8 can return one beat per cycle, and the four banks together
can deliver four times what the port needs, and twice with ``LANES`` of 4. The
spread still matters, because fills, merges and evictions hold a bank for
16/LANES cycles each.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - top
     - ``l2c_req_in``
     - request skid buffer, op decode, configuration packets
   * - top
     - ``l2c_cfg``
     - compression enable and 16 windows (base and mask), window match
   * - top
     - ``l2c_tag_pipe``
     - lookup, compare, forwarding, replacement, line locks, replay queue
   * - top
     - ``l2c_seg_alloc``
     - run search in the circular free map, eviction window
   * - top
     - ``l2c_mshr``
     - 8 miss entries
   * - top
     - ``l2c_bank_steer``
     - commands, write data and queue credits for the four banks
   * - top
     - ``l2c_rsp_merge``
     - four bank returns and the top's own responses into the response port
   * - top
     - ``l2c_fill_in``
     - fill registers, table of the line reads sent, fill credits, fill steering
   * - top
     - ``l2c_wb_out``
     - ordered memory queue, ``wb`` credits
   * - top
     - ``l2c_init``
     - clears the tag and state RAMs after reset
   * - bank
     - ``l2c_bank_ctrl``
     - command queue, the line pipeline's stages and array writes, message queue
   * - bank
     - ``l2c_seg_array``
     - four segment columns, row addresses
   * - bank
     - ``l2c_seg_rotate``
     - segment rotation on read and write
   * - bank
     - ``l2c_decomp``
     - decompressor, ``LANES`` lanes
   * - bank
     - ``l2c_comp``
     - compressor, ``LANES`` lanes, every code in one pass, image register
   * - bank
     - ``l2c_merge``
     - byte merge of writes, line buffers, image write-back, store read port
   * - bank
     - ``l2c_select_copy``, ``l2c_rotate_select``, ``l2c_prefix_add``
     - copies of wide select registers, the rotation select of each 16-bit
       group and the decompressor lanes' adders, kept as modules so that
       synthesis neither merges nor flattens them
   * - both
     - ``l2c_tag_ram``, ``l2c_data_ram``, ``l2c_clock_gate``
     - wrappers of the macros and the clock gate

The hardest unit is ``l2c_tag_pipe`` together with ``l2c_seg_alloc``, and then
``l2c_comp``.

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Case analysis
   * - ``func``
     - ``clk``
     - 0.943 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk``
     - 10 ns
     - ``scan_en`` = 1

Timing is closed at SS (0.63 V, 100 C) for setup and hold and at FF (0.77 V,
0 C) for hold, with 5% OCV and an uncertainty of 30 ps for setup and 10 ps for
hold. Hold is closed flat at both corners, and hold buffers stay under 10% of
the cell area. The macros have only a typical Liberty view, and any figure
that rests on their timing is an estimate. Their delays and their setup and
hold checks therefore get a 10% derate at every corner, in both levels'
constraints, in the bank's timing views and in flat timing. LVT is the main flavour, and SLVT
is kept to at most 28% of the cells of each level.

Clock gates are ``ICGx*`` cells behind ``l2c_clock_gate``, with ``scan_en`` on
the test enable. Scan is full scan with 8 chains in each bank and 8 in the top
(40 at the slice ports), and flops are swapped to ``SDFH`` cells after
synthesis.

The crossbar ports have input and output delays of 380 ps and the fabric
ports 470 ps, since the fabric's neighbour sits farther away. In shift mode
all ports get 40% of the 10 ns period.

The scan ports carry data only in shift mode, where they get the same 40%.
In functional mode the chip holds ``scan_en`` low. A ``scan_out`` bit then
goes either to the scan input of the next chain, which ``scan_en`` low
deselects just as the case analysis deselects the slice's own SI pins, or to
the tester, which samples it only in shift mode. Nothing samples
``scan_out`` at the 943 ps clock, so the functional SDC keeps the ports'
delays of 100 ps but removes the setup check to ``scan_out`` with a false
path. Its hold check stays. *Mainsheet-L2C interfaces*, section Scan, states
the rule for the chip. Without the exception, the routed slice
(``slice_route_19``) missed setup by 117.8 ps at ``scan_out[11]``, which
comes from the last flop of a chain in ``u_bank1`` in the north row and had
to cross to the south edge in one cycle. ``scan_in`` needs no exception,
since in functional mode it reaches only SI pins, which the case analysis
leaves untimed.

Floorplan
---------

Slice
~~~~~

The slice is 484.176 um wide and 581.04 um tall. The four banks stand two by
two in the middle, ``u_bank0`` and ``u_bank1`` in the north row and
``u_bank2`` and ``u_bank3`` in the south row, west first, with channels of at
most 12 um between them. All four are placed unmirrored so that their pins
face the same way. Channels hold only repeaters and clock buffers of the top.

The north band holds the request and response registers along
the north edge, the nine tag and state macros, the tag pipeline and the
response merge. The tag macros stand in facing pairs, pins towards each
other, to one side of the middle of the band. The south band holds the
fill and writeback registers and the test ports (heights in *Measured
sizes*). The outline is
fixed at RTL freeze from the measured bank area.

This follows the data flow. Each bank has its command, write data, return
and message pins on its north edge, and its fill and writeback pins on its
south edge. The north row meets the north band directly and the south row
meets the south band directly. The top reaches the far row over the near one
on M7, which the banks leave free, and drops to the pins in the channel
between the rows. That puts about 1,200 wires over each bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north, middle
     - ``clk``
   * - north
     - ``rst_n``, ``req_*``, ``rsp_*`` (1,160 signals)
   * - south
     - ``fill_*``, ``wb_*``, ``scan_*`` (1,180 signals)

Bank
~~~~

A bank is 217.296 um wide and 213.84 um tall (*Measured sizes*). Its eight data
macros stand in four columns of two, and each column is a segment column. Two
columns stand against the west core edge and two against the east one, so the
logic forms one region of 137 um in the middle. Each macro has its pins on one
long side (M4), and every column turns its pins towards the middle. The inner
columns face the logic region directly. An outer column faces a pin channel of
3.84 um behind the inner column, and its nets climb to M6 in the channel and
cross the inner column there, since the macros block only M1 to M4. The
channel is narrower than the two row halos, so it holds no rows and no cells.

This keeps the line pipeline in one region, and only the outer columns' pin
nets, about 530 on each side, cross a macro.

The pins of the bank are on M5 and stand over the logic region only, since a
pin over a macro column would reach the logic over the macro on M5 and M6
alone. The north edge carries the command, write data, return and message
ports (1,212 pins with clock, reset and scan): write data west of the clock,
the command group within 6.5 um of it and the returns east of it. The south
edge carries the fill pins (519) over the west half of the region and the
writeback pins (550) over its east half. The region's 137 um hold 2,856 M5
tracks on each edge, and the pin placer keeps two tracks between pins, so the
north edge is 85% full and the south edge 37%.

Layers
~~~~~~

Banks route signals on M1 to M6 and have their supply pins on M6. The top
routes signals on M1 to M7 and owns a power mesh on M8 and M9. Clock nets are
routed on M5 and above.

Clock plan
----------

The clock enters at the middle of the north edge. The top carries it on a
trunk of large repeaters to a split point in the middle of the slice, and
from there on two branches of equal length to the four bank clock pins. The
banks and the top's own registers then have trees of the same shape: a
balanced tree of buffers from the pin or tap down to leaf drivers, where
every clock gate is a leaf driver and drives its own flops directly. Both
levels therefore reach their flops through about the same wire and the same
number of cells, and a pair of registers that is balanced at SS stays
balanced at FF.

Insertion budget
~~~~~~~~~~~~~~~~

Figures at SS are the plan. The FF figures of the trunk and branches are
computed stage by stage with their wire, and those of the trees come from
the bank's first tree on placement parasitics (``bank_route_17``), so both
are estimates until the clock report measures them on the sign-off
extraction. Skew here is the spread of nominal arrivals, without the 5%
derate, which the timing checks apply.

.. list-table::
   :header-rows: 1

   * - Segment
     - SS plan
     - FF estimate
     - Limit
   * - clock port to the split point (trunk, 205 um)
     - 67 ps
     - 45 ps
     -
   * - split point to each bank clock pin (branch, 214 um)
     - 81 ps
     - 54 ps
     -
   * - clock port to the bank clock pins
     - 150 ps, all four within 10 ps
     - 100 ps
     -
   * - bank clock pin to its flops and data macro clock pins
     - 250 to 310 ps
     - 170 to 220 ps
     - 350 ps
   * - clock port to the bank flops
     - 400 to 460 ps
     - 270 to 320 ps
     - 595 ps
   * - clock port to the top's flops and the 18 tag macro clock pins
     - 405 to 455 ps
     - 275 to 315 ps
     - 595 ps
   * - skew within the bank, within the top
     - 60 ps, 50 ps
     - 50 ps, 40 ps
     - 80 ps
   * - skew at any pair across the boundary
     - 55 ps
     - 45 ps
     - 100 ps

A pair across the boundary whose last common point is the split point has
about 360 ps of path on each side at SS, so the 5% derate moves it by at
most 36 ps more. Such a pair then stays within 91 ps. The 595 ps limit
leaves 135 ps for extraction and for the chip. The crossbar and the
neighbouring slices balance to the same spine tap, with 430 ps (the mean
bank flop at SS) as their target. The measured mean is not yet given, since
the clock report of ``slice_route_27`` with ``bank_route_20`` gives only
the range of the bank registers (419.9 to 524.6 ps from the port at SS).

Top
~~~

The trunk runs from the port straight down the column channel on M7 to the
split point at y = 385.2 um, halfway between the north tap and the south
tap. From there one branch goes up the channel on M7 and along the south
edge of the north band on M6 to the clock pins of ``u_bank0`` and
``u_bank1``, and the other goes down the channel on M7 and along the row
channel on M6 to those of ``u_bank2`` and ``u_bank3``. The branches are of
equal length, so the near row is matched to the far one with wire, not with
delay cells. The trunk then goes on down the column channel from the south
tap to the south band.

Trunk and branches are routed with a non-default rule of 0.16 um width and
0.072 um spacing on M6 and M7. The kit allows only the widths of its width
table on these layers (0.032 um, then 0.16 um), and the wide wire takes
about five M7 tracks of the 11.952 um channel. Repeaters are ``BUFx24`` in
SLVT, at the points below, 89 to 137 um apart, fixed before placement
so that the legalizer cannot move them off the line. The bank pins then see
36 to 42 ps of clock slew at TT.

.. list-table::
   :header-rows: 1

   * - Point
     - Place
     - Drives
   * - port repeater
     - north edge, middle
     - trunk to the trunk repeater
   * - trunk repeater
     - column channel, y = 486.7 um
     - trunk to the split point
   * - split point
     - column channel, y = 385.2 um
     - north branch, south branch
   * - north tap
     - column channel at the north band, y = 494.8 um
     - west and east arms along the north band
   * - south tap
     - column channel in the row channel, y = 275.8 um
     - west and east arms along the row channel, trunk extension
   * - arm ends
     - beside each bank clock pin
     - the bank pin, and for the north arms the north band's local trees
   * - extension repeater
     - column channel, y = 139.0 um
     - trunk end
   * - trunk end
     - column channel at the south band, y = 47.1 um
     - the south band's local tree

The top's own sinks hang from local trees. The north band has two, its west
half fed from beside the ``u_bank0`` pin and its east half from beside the
``u_bank1`` pin, each through a tap buffer. The south band has one, driven
from the trunk's end without a tap buffer, since the extension brings it
about 40 ps after the bank pins at SS and a tap buffer costs about as much.
Each local tree is built like a bank's tree (below), with the top's clock
gates as leaf drivers, and is held to a 40 ps spread. Levelling a root moves
all of its leaves together, and the builder's last level and the leaf
drivers' own loads leave the leaves of one tree some 70 ps apart. So every
leaf without a boundary role whose flops lie more than 15 ps from the tree's
target is then moved to the builder net within 40 um that brings them
nearest, and an early leaf that no such net brings inside gets a delay buffer
ahead of its driver. This is done after the tree and again on global routes.

The top's registers at the boundary hang on the local tree that shares most
of the path with their bank. For ``u_bank0`` and ``u_bank1`` that is the tree
beside the bank's own pin, so the pair shares the trunk and the branch. For
``u_bank2`` and ``u_bank3`` the registers of the north band share the path
down to the split point, and below it both sides have the same length of
the same wire and the same depth of cells. The fill and writeback registers
in the south band share the south branch with ``u_bank2`` and ``u_bank3``,
and the trunk with ``u_bank0`` and ``u_bank1``.

Registers that launch into a bank are clocked 0 to 25 ps after the bank's
mean flop, and registers that capture from a bank 0 to 25 ps before it.
Together with the bank's port registers within 25 ps of its mean, this is
what the minimum port delays of the bank count on (*Bank port budgets*).

Bank
~~~~

The bank clock pin sits at the middle of the north edge. It drives a root
buffer, and a balanced tree of SLVT buffers from the root reaches every leaf
driver at the same depth. There are three kinds of leaf driver, each placed
at the centre of its own loads:

* A clock gate drives its own flops with no buffer beneath it. A gate of more
  than 16 flops, or whose flops spread over more than 20 um, is cloned into
  such groups, and each clone has the same enable and test enable. The bank
  has 512 byte gates of 8 flops in the write slots and 28 gates of 65 to 576
  flops (8,777 flops in all).
* A leaf buffer drives up to 16 ungated flops within 20 um.
* Each data macro clock pin has a leaf buffer of its own, placed beside the
  pin.

Each leaf driver is sized for its load, so that the last stage takes about
the same time everywhere: a gate of up to 8 flops is an ``ICGx2`` and one of
up to 16 an ``ICGx3``, and a leaf buffer of up to 8 flops a ``BUFx2`` and one
of up to 16 a ``BUFx3``, all in SLVT. The gates and the ungated leaves then
reach their flops within 8 ps of each other on average, so no balancing
delay is put ahead of the whole tree. The data macros come at the
early end of the window, since their inputs have 50 ps of hold and their
read paths gain the same time.

Checks
~~~~~~

Each tree is judged by the clock report on placement parasitics before
routing and on the sign-off extraction after it, at SS and at FF. Clock slew
at TT stays within 60 ps at every sink, and the port registers stay within
sign-off's port-skew bound of the mean flop.

Power plan
----------

Sign-off feeds the M8 and M9 mesh of the top at bump sites on a 50 um pitch,
each modelled as the footprint of its pad on the M9 straps. The mesh reaches
the M6 supply pins of each bank through M7. The static IR-drop limit of 3% of
the supply is split into 0.5% inside a bank and 2.5% in the top, since the
drops of the two levels add. At the typical supply of 0.7 V that is 3.5 mV in a
bank and 17.5 mV in the top.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power at full access rate
     - Count
     - Total
   * - ``fakeram_256x128``
     - 2.5 mW
     - 8 in each bank, 32
     - 80 mW
   * - ``fakeregfile_128x64``
     - 1.0 mW
     - 9 in the top
     - 9 mW

These macro figures are estimates. The standard cells' power comes from the
activity of the workload run.

Bank port budgets
-----------------

Each bank input comes from a register in the top and is registered at once
in the bank, and each bank output comes from a bank register. The top
therefore owns the long wires, and the bank needs only a short path at each
pin. The worst path is to the far row, which the top reaches over a 172 um
bank and a 12 um channel. We estimate it at SS from the kit's Liberty tables
and the M7 wire resistance and capacitance.

.. list-table::
   :header-rows: 1

   * - Input path, top register to far bank pin
     - ps
   * - top register clock to output (``SDFHx1``, light load)
     - 85
   * - steering logic and band wiring to the drop point
     - 60
   * - flight over 184 um of M7, two ``BUFx4`` stages of about 59 ps each
     - 120
   * - skew across the hierarchy
     - 100
   * - total
     - 365

.. list-table::
   :header-rows: 1

   * - Output path, far bank pin to top register
     - ps
   * - flight over 184 um of M7
     - 120
   * - band wiring and the response merge
     - 100
   * - setup of the top register
     - 40
   * - skew across the hierarchy
     - 100
   * - total
     - 360

These are the project's own budgets. Delays count from the mean clock
arrival at the registers of the bank.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Mode
     - Input delay min, max
     - Output delay min, max
     - Left for the bank
   * - all data ports
     - ``func``
     - 0.01 ns, 0.40 ns
     - -0.02 ns, 0.40 ns
     - 513 ps in, 513 ps out
   * - all ports
     - ``shift``
     - 0.0, 40% of 10 ns
     - 0.0, 40% of 10 ns
     - 60% of the period

The maximum delays leave the top about 35 ps on inputs and 40 ps on
outputs above the estimates. What is left for the bank is the period less the
budget and 30 ps of setup uncertainty, against about 100 ps that a pin
buffer, a short wire and a register need.

The minimums follow from the boundary windows of the *Clock plan*. A top
register that launches into a bank is clocked no earlier than the bank's
mean flop, and its clock-to-output at FF is at least 22 ps (``SDFHx1`` in
SLVT, smallest load, early derate). The 5% derate on about 250 ps of path
that the pair does not share takes 12 ps of that, so inputs hold for 10 ps
after the mean (0.01 ns). On the near row the top's fastest path has almost
no wire, so nothing more can be counted on. A top register that captures
from a bank is clocked up to the mean itself and needs its 5 ps of hold, the
10 ps of hold uncertainty and the same 12 ps of derate, so the bank keeps its
outputs for 20 ps after the mean (-0.02 ns). Each level closes hold at its
boundary registers against these minimums, and flat timing checks the real
pairs across the boundary.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - cells in a bank
     - planned with ``LANES`` = 8, which the first synthesis sets within 4 to 16
       to come nearest
     - 26,000
   * - placed cells in the slice
     - 4 x 26,000 + 16,000 of the top
     - 120,000 (42,000 unique)
   * - macros
     - 4 x 8 data + 8 tag + 1 state
     - 41
   * - data macro area of a bank
     - 8 x 16.72 x 84.0 um
     - 11,236 um2
   * - tag and state macro area
     - 9 x 8.36 x 33.6 um
     - 2,528 um2
   * - cell area of a bank
     - 26,000 x 0.33 um2
     - 8,670 um2
   * - bank area at 53%
     - 11,236 + 8,670 / 0.53
     - 27,600 um2
   * - bank outline
     - 4 x 16.72 + 2 x 50 wide, 2 x 84 + 4 tall
     - 166 x 172 um, 28,550 um2
   * - slice width
     - 2 x 166 + 12 + 2 x 3 at the edges
     - 350 um
   * - slice height
     - 45 + 172 + 12 + 172 + 35
     - 436 um
   * - wires over each bank
     - up to 1,212 pins of the far bank, 166 / 0.064 M7 tracks
     - 47% of 2,590 tracks
   * - north band
     - 1,200 wires, M4 and M6 tracks in 45 um
     - 73% of 1,640 tracks
   * - north band beside the tag macros
     - M6 over 45 um, M4 over 11.4 um
     - 940 tracks
   * - south band
     - 1,100 wires, M4 and M6 tracks in 35 um
     - 86% of 1,275 tracks
   * - top cells in the bands
     - 16,000 x 0.33 um2 in 350 x 80 um less the tag macros
     - 5,280 um2 in 25,470 um2, 21%
   * - read hit latency
     - E0 to E11
     - 11 cycles, limit 11
   * - hit throughput
     - one lookup and one 64-byte beat per cycle
     - 64 bytes per cycle
   * - insertion delay
     - 150 + 310 ps against 595 ps (*Clock plan*)
     - 135 ps left

Utilization here means standard-cell area over the bank area less the
macros and their keep-outs. The average of 0.33 um2 per cell is on the high
side, since many cells of the bank are scan flops of the line buffers
(``SDFHx1`` is 0.36 um2), and it is replaced by the measured area at the
first synthesis. The outline is about 950 um2 larger than 27,600 um2. That is
what a keep-out of about 1.5 um along the pin side of the four macro columns
takes, so the placeable area stays at 53%.

The heights add up to 436 um, which against a width of 350 um gives an aspect
of 1.25. The slice column sets the final outline at RTL freeze. With a channel
of 6 um between the rows the height is 430 um (1.23).

The bands hold few cells (21%), and their heights are set by horizontal
wiring. The north band needs its full height at the middle, and beside the tag
macros it has only 940 tracks on M4 and M6. The macros therefore stand to one
side, away from the busiest crossing. The south band is the tighter one
at 86% of its M4 and M6 tracks. Both rely on some M2 between the cells, and
the slice's global route decides whether the heights hold.

Measured sizes
~~~~~~~~~~~~~~

The first synthesis gave far more cells than planned. Mapped for area, a
bank had 52,500 cells with ``LANES`` = 8 and 45,300 with ``LANES`` = 4, so
``LANES`` is 4. Seven line buffers of 1,024 flops each and the one-pass
compressor's capture registers hold 26,000 cells out of reach. The bank is
synthesized flat, with its select copies kept as modules and the flops'
inverters in front of D (runs/bank_size.rst). With the shared line buffers
and store-and-read it has 79,037 cells at synthesis (run ``bank_place_30``)
against the size limit of 100,500, one and a half times the planned 67,000.
The top has 46,594 cells at synthesis on the placed views of the bank,
buffers and ties aside (run ``slice_synth_35``), and 48,023 on its routed
views (``slice_route_39``), against its limit of 48,000. The slot contexts,
busy bits and response count of the early slot release took it to 48,499
on the routed views. Four selects were then rebuilt, and the present RTL
has 42,474 on the same views (``signoff run --only size``). The write
slots' lock compares moved to E2, where they only see the six slots of the
request's own bank (1,839 cells less). The configuration read is a decoded
AND-OR (1,320), the set update, the sequencer's store and its evict step
share one way select (1,266), and the payload fields and the slot contexts
at E1 are selected through decoded picks. With the slot hand-over and the
rtl check's mends the top has 42,086 cells at synthesis (RTL of
``ff173e0``) on placed views of a bank with the hand-over, against the limit
of 48,000. The floorplans follow the measured areas:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Now
   * - bank core
     - 166 x 172 um
     - 212.976 x 209.52 um (die 217.296 x 213.84 um)
   * - north band
     - 45 um
     - 86.4 um
   * - south band
     - 35 um
     - 51.84 um
   * - west and east bands
     -
     - 16.608 um
   * - channels
     - at most 12 um
     - 11.952 um between the columns, 10.8 um between the rows
   * - slice die
     - 350 x 436 um, aspect 1.25
     - 484.176 x 581.04 um, aspect 1.20, fixed at RTL freeze (below)

The bank's core is sized so that the netlist as it enters placement (12,285
um2 of cells after the scan swap) and the eight data macros (11,236 um2)
fill 53% of it, which is how OpenROAD's floorplan counts utilization, and
``bank_place_30`` starts at 52.78%. The plan above
counted the cells alone against the area outside the macros. By that measure a bank at 53%
would be about 34,000 um2, and the bank did not route at such a core in
``bank_route_6``, so the measure stays the one that OpenROAD uses.

Slice outline
~~~~~~~~~~~~~

The top's global routes showed what the bands must carry. Each bank pin that
faces the far row is reached by a net that crosses the near row on M7 from a
repeater in the band, so the sideways wiring of those nets lies in the bands.
The far row's pins stand about 0.1 um apart, and crossings that rose straight
above them asked for about 70% of the M7 tracks that the straps leave over
the pin row. The global router then pushed a quarter of them onto M2 to M4
beside the bank (``slice_route_39``, runs/slice_crossings.rst). Each bank's
crossings therefore rise at positions spread by 1.4 about the middle of its
pins, and a bank output's repeater stands in the band's first six rows. Across the middle of the north band that is about
2,400 to 2,900 horizontal segments, and across the south band about 1,760 to
2,300, against about 2,400 and 1,500 tracks in the bands of the first trial.
The bands are therefore taller, and side bands of 30 um let the top's repeaters
and clock buffers reach round the banks. The proposal below keeps two banks
across and two up, with the channels of the trial.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
   * - bank, four times
     - 203.904 x 205.2 um
   * - channel between the columns, between the rows
     - 11.952 um, 10.8 um
   * - north band, south band
     - 95.04 um, 60.48 um
   * - west and east bands
     - 30.048 um each
   * - margin to the die edge
     - 2.16 um
   * - die
     - 484.176 x 581.04 um, 281,326 um2, aspect 1.20

The top routes on this outline: globally without overflow and in detail
without violations (``slice_route_19``), and its sign-off run passes the
routing and drc checks. With the RTL frozen at commit ``fbd01f5`` this
outline is the slice's locked goal: 484.176 x 581.04 um, 281,326 um2, an
aspect of 1.20. The banks have since grown to 217.296 x 213.84 um, so the
side bands are now 16.608 um (*Measured sizes*).

The bands share what the banks leave of the height, 138.24 um. Every wire
of the north band that runs between its west and east halves passes the
east end of the tag macro row, where the macros block M2 to M4 over the
top 33.6 um of the band and only M6 crosses them. In the placement of
``slice_route_38`` about 2,070 nets that lie wholly in the north band cross
that point, and about 1,770 cross the middle of the south band. The south
band is therefore 51.84 um, a multiple of 8.64 um that keeps the rows' and
the M6 tracks' phase, and the north band 86.4 um. A split of 60.48 um and
77.76 um overflows at the end of the macro row in global route
(``slice_place_37``, ``slice_route_36``), and the present one routes
globally without overflow (``slice_route_38``).

Verification
------------

The specification and a Python reference model come before the RTL. The
self-checking testbench is written from this document and *Mainsheet-L2C
interfaces*. Its sustained workload prints ``FIGURE hit_bytes_per_cycle`` and
``FIGURE hit_latency_cycles``, which sign-off holds to at least 64 and at most
11. The findings of the design review, each with the test or run that covers
it, are in *Mainsheet-L2C design review*.
