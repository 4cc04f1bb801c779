Mainsheet-L2C specification
===========================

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

Tag and state storage
---------------------

Way ``w`` of set ``k`` is row ``k`` of tag macros ``2w`` (bits 63:0 of the
way) and ``2w+1`` (bits 127:64). Line ``l`` of the super-block has a 14-bit
field at bit ``24 + 14l``. Bits 127:80 are written as zero.

.. list-table::
   :header-rows: 1

   * - Bits of the way
     - Field
   * - 23:0
     - super-block tag, ``addr[39:16]``
   * - 24 + 14l
     - valid of line ``l``
   * - 28 + 14l : 25 + 14l
     - dirty sectors of line ``l``
   * - 32 + 14l : 29 + 14l
     - encoding of line ``l``
   * - 37 + 14l : 33 + 14l
     - segment pointer of line ``l``

A way is valid while any of its lines is valid. Row ``k`` of the state macro
holds the set's free map in bits 31:0 (bit ``s`` set when segment ``s`` is
used) and its tree pseudo-LRU state in bits 34:32. Other bits are zero.

Data storage
------------

Segment ``s`` of bank set ``k`` lives in segment column ``s mod 4`` at row
``8k + s/4``. Column ``c`` is data macro ``2c`` (segment bits 127:0) and
``2c+1`` (bits 255:128). A line of ``n`` segments at pointer ``p`` holds
segments ``p`` to ``p+n-1`` modulo 32, so its segments fall in ``n``
different columns and move in one access.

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

Codes 9 to 15 are never written; the decompressor treats them as code 0.

Element ``e`` of a base-delta encoding is bytes ``Be`` to ``Be+B-1`` of the
line, read as a B-byte unsigned value. An element fits the immediate when
it equals the sign extension of its own low D bytes. The explicit base is
the first element, in element order, that does not fit the immediate, or
zero when all fit. An element fits the base when ``(e - base) mod 2^(8B)``
equals the sign extension of its own low D bytes. A line fits the encoding
when every element fits the immediate or the base.

The encoded image holds, from byte 0 on:

#. the base, B bytes;
#. the selection mask, E/8 bytes, bit ``e`` set when element ``e`` is a
   delta from the base and clear when it is an immediate;
#. the deltas, D bytes each, in element order: the low D bytes of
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
or the line in an uncompressible window) it picks code 0, and code 1 for a
zero line is not used either.
