Mainsheet-L2C interfaces
========================

The slice has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port is sampled or driven at the rising edge of ``clk``.
A transfer on a valid/ready channel happens at an edge where both are
high. A credit is one pulse of one cycle. Widths and constants come from
``l2c_pkg``.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock, 943 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - request ready, a register ANDed with ``rst_n``
   * - ``req_op``
     - in
     - 3
     - operation (table below)
   * - ``req_addr``
     - in
     - 40
     - byte address; bits 5 to 0 are ignored for data operations
   * - ``req_mask``
     - in
     - 64
     - byte mask of a write, bit ``b`` for byte ``b`` of the beat
   * - ``req_data``
     - in
     - 512
     - write data; byte ``b`` of the beat is ``req_data[8b+7:8b]``
   * - ``req_id``
     - in
     - 12
     - request identifier, returned with the response
   * - ``rsp_valid``
     - out
     - 1
     - response valid
   * - ``rsp_ready``
     - in
     - 1
     - response ready
   * - ``rsp_data``
     - out
     - 512
     - read data; zero for writes and configuration writes
   * - ``rsp_id``
     - out
     - 12
     - identifier of the request answered
   * - ``fill_valid``
     - in
     - 1
     - fill beat valid; the fabric sends it only with a credit
   * - ``fill_addr``
     - in
     - 34
     - ``[39:6]``, address of the beat; bit 6 is the half of the line
   * - ``fill_data``
     - in
     - 512
     - fill data, byte order as ``req_data``
   * - ``fill_credit``
     - out
     - 1
     - returns one fill credit to the fabric
   * - ``wb_valid``
     - out
     - 1
     - memory request valid, sent only with a credit
   * - ``wb_op``
     - out
     - 1
     - 0 reads a line, 1 writes one sector
   * - ``wb_addr``
     - out
     - 34
     - ``[39:6]``, beat address; bit 6 is zero for a line read
   * - ``wb_sector``
     - out
     - 2
     - one-hot sector of a write within the beat; zero for a read
   * - ``wb_data``
     - out
     - 512
     - the whole beat of a write; zero for a read
   * - ``wb_credit``
     - in
     - 1
     - returns one memory request credit to the slice
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs

Operations
~~~~~~~~~~

Every request is one 64-byte beat, and gets exactly one response beat.

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - Name
     - Effect
     - Response
   * - 0
     - read
     - none
     - the 64 bytes of beat ``req_addr[39:6]``
   * - 1
     - write
     - bytes of beat ``req_addr[39:6]`` whose ``req_mask`` bit is set take ``req_data``
     - zero data, once the write has taken effect
   * - 2
     - configuration read
     - none
     - the register at ``req_addr[11:3]`` in ``rsp_data[63:0]``, other bits zero
   * - 3
     - configuration write
     - the register at ``req_addr[11:3]`` takes ``req_data[63:0]``; ``req_mask`` is ignored
     - zero data, once the register has its new value
   * - 4 to 7
     - reserved
     - none
     - zero data

A write with an empty mask is a legal write that changes no byte. It still
allocates and marks nothing dirty.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Registers are 64 bits wide and selected by ``req_addr[11:3]``; address bits
2 to 0 and above 11 are ignored, so offset 0x1F4 reads ``WIN_BASE[15]``. Unlisted offsets read as zero and ignore writes.
Unimplemented bits read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - 0
     - 1
     - compression enable
   * - 0x000
     - ``CTRL``
     - 31:16
     - 0
     - window enable, bit ``16+i`` for window ``i``
   * - 0x100 + 16i
     - ``WIN_BASE[i]``
     - 39:7
     - 0
     - line address base of window ``i`` (0 to 15)
   * - 0x108 + 16i
     - ``WIN_MASK[i]``
     - 39:7
     - 0
     - compare mask of window ``i``; a set bit is compared

A line falls in window ``i`` when window ``i`` is enabled and its address
agrees with ``WIN_BASE[i]`` in every bit 39 to 7 that is set in
``WIN_MASK[i]``. Bits 6 to 0 of both registers read as zero. Note that a
window enabled with its mask still zero matches every line. A line is stored
uncompressed when compression is disabled or its address falls in any
window. The choice is made when the tag pipeline looks up the miss or the
write hit that stores the line. A configuration write takes effect one cycle
after it is accepted, so every request accepted after it stores with the new
setting, and a request accepted before it that is still waiting inside the
slice may store with either. A write hit always stores the line again with
the setting of its lookup, so an empty-mask write can turn a compressed line
into an uncompressed one. Configuration never changes the data that a read
returns.

Ordering rules
~~~~~~~~~~~~~~

Requests to one 128-byte line take effect in the order in which they were
accepted. A read returns every byte as written by the last write to that
byte accepted before it, or as the fabric supplied it where no such write
exists. Responses can return in any order. The crossbar keeps ``req_id``
unique among outstanding requests. A request stops being outstanding at the
edge at which its response is taken, and a request accepted at that edge can
carry its ID.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - read and write to one line, both outstanding
     - each sees exactly the writes accepted before it
   * - two writes to one line or one byte
     - the later accepted write wins byte by byte
   * - requests to different lines of one set, one super-block or one bank
     - no visible interaction; response order is free
   * - requests that compete for one MSHR, write buffer or bank queue
     - ``req_ready`` falls, or the request waits inside the slice; no request is dropped
   * - a configuration write and data traffic
     - requests accepted after the write use the new register values for storage, earlier ones still waiting may use either; data returned is unchanged
   * - a request waiting for an MSHR, a fill buffer or a way, and a later request to the same line
     - the later request never overtakes the waiting one
   * - a configuration read and a configuration write
     - the read returns the value written by the last configuration write accepted before it
   * - a fill and a write to the same line
     - the write's bytes are merged over the fill before the line is stored
   * - an eviction and a later miss to the same line
     - the eviction's writes reach ``wb`` before the read of that line

Flow control
~~~~~~~~~~~~

``req_ready`` is a register ANDed with ``rst_n``. It can fall whenever
resources are short and is low during reset and initialization. A request
can change or be withdrawn until the edge at which it is accepted.
``rsp_valid`` stays high with its data unchanged until ``rsp_ready`` is
sampled high.

The memory fabric holds a fill credit counter that starts at
``FILL_CREDITS`` (4) beats. It sends a fill beat only while the counter is
above zero and decrements it with each beat. The slice pulses
``fill_credit`` once for each fill beat that it has passed on. The slice
holds a memory request counter that starts at ``WB_CREDITS`` (4). It sends a
request (``wb_valid`` for one cycle) only while the counter is above zero.
The fabric pulses ``wb_credit`` for each request that it has taken, and does
so whatever the state of the fill channel. The crossbar takes responses
whatever the state of the request channel.

Write responses, configuration responses and responses to reserved
operations come from the top on one path. While write responses and
configuration or reserved-operation responses both wait there, they take
turns at the path's staging register. A configuration response therefore
follows at most three write responses of that path (one staged and two in
the port's response and skid registers), or four when another configuration
or reserved-operation response waits ahead of it.

A line read is answered by two fill beats on consecutive cycles, half 0
first (``fill_addr[6]`` = 0, then 1). Beats of two fills never interleave.
Fills can return in any order relative to the order of the reads. The slice
never has two reads of one line outstanding.

Memory requests leave in the order in which the tag pipeline issued them.
Requests can leave in consecutive cycles, but the sector writes of one line
leave at least two cycles apart.
Which lines are evicted, and when, is the slice's choice. Each dirty sector
of an evicted line is written exactly once, with its latest data, before any
later read of that line. Writes of different lines can come in any order
relative to each other.
An evicted line gives one write request for each dirty 32-byte sector, in
sector order. Sector ``s`` of a line is bytes ``32s`` to ``32s+31``; its
request has ``wb_addr[6]`` = ``s/2`` and ``wb_sector`` = ``1 << (s%2)``. The
fabric writes only the selected sector; the other half of ``wb_data`` carries
the line's current data and is to be ignored. A write marks dirty every sector in
which its mask has a bit set.

Reset
~~~~~

``rst_n`` is sampled at every edge. A reset of any length, one cycle
included, resets the whole slice. ``req_ready`` is low in every cycle in
which ``rst_n`` is low. ``rsp_valid``, ``wb_valid`` and ``fill_credit`` are
registers cleared directly by ``rst_n``, so they are low from the first edge
that samples ``rst_n`` low. Nothing is transferred on any channel at an edge
that samples ``rst_n`` low. The internal reset is stretched to five cycles,
and the slice then clears its tag and state storage in 128 cycles.
``req_ready`` stays low until then: it is first high after the 135th edge
that samples ``rst_n`` high.
The first request can be accepted at the first edge where ``req_ready`` is
high. A reset loses every line, dirty ones included, and every outstanding
request, which gets no response.

The crossbar and the fabric take the same reset. Their credit counters
return to their initial values. The fabric never delivers, after a reset, a
fill for a read sent before it, and never returns a credit for a request
taken before it.

Timing
~~~~~~

A read hit without contention takes 11 cycles from the accepting edge to
the edge where its response is accepted, which is the specification's
limit. With reads to the four banks in turn the slice accepts one request
and returns 64 bytes of hit data per cycle. The sector writes of one
eviction leave on ``wb`` two cycles apart while the slice has ``wb``
credits.

Scan
~~~~

``scan_en`` high selects scan shift, in which each of the 40 chains shifts
one bit per cycle from its ``scan_in`` bit to its ``scan_out`` bit at a
clock period of 10 ns. The chip holds ``scan_en`` low in functional mode.
``scan_out`` then shows the last flop of each chain, which changes with the
slice's own traffic, and it must be sampled only while ``scan_en`` is high,
by the tester or by the scan input of the next chain. It must not feed
functional logic, and its timing is not guaranteed at the 943 ps clock.
``scan_in`` is ignored while ``scan_en`` is low.

Bank ports
----------

The bank is instantiated four times as ``u_bank0`` to ``u_bank3``. Bank
``b`` holds sets ``b``, ``b+4``, ... (``addr[10:9]`` = ``b``), and its own
set index is ``addr[15:11]``. Every input is taken into a register in the
bank, and every output comes from a register. ``ret_ready`` and
``wb_ready`` only enable the bank's output registers. The bank registers
its reset once more, so its outputs clear one cycle after the top's internal
reset, and it takes commands, write data and fills from the first edge at
which its reset input is high. ``scan_out`` is tied low until the chains are
stitched.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cmd_valid``
     - in
     - 1
     - command valid; sent only with a command credit
   * - ``cmd_op``
     - in
     - 3
     - read 0, write 1, store 2, evict 3, store-and-read 4
   * - ``cmd_set``
     - in
     - 5
     - set within the bank
   * - ``cmd_ptr``
     - in
     - 5
     - first segment of the line
   * - ``cmd_enc``
     - in
     - 4
     - encoding of the stored line (read, write, evict) or of the slot's line (store, store-and-read)
   * - ``cmd_dirty``
     - in
     - 4
     - dirty sectors (evict)
   * - ``cmd_half``
     - in
     - 1
     - half of the line to return (read, store-and-read)
   * - ``cmd_id``
     - in
     - 12
     - request identifier (read, store-and-read)
   * - ``cmd_line``
     - in
     - 33
     - ``[39:7]``, line address (evict)
   * - ``cmd_slot``
     - in
     - 3
     - line buffer (write, store, store-and-read)
   * - ``cmd_raw``
     - in
     - 1
     - store uncompressed (write)
   * - ``cmd_credit``
     - out
     - 1
     - one pulse for each command taken out of the queue
   * - ``wdata_valid``
     - in
     - 1
     - write data valid
   * - ``wdata_slot``
     - in
     - 3
     - line buffer of the write, 0 to 5
   * - ``wdata_half``
     - in
     - 1
     - half of the line that the beat belongs to
   * - ``wdata_data``
     - in
     - 512
     - write data
   * - ``wdata_mask``
     - in
     - 64
     - byte mask
   * - ``ret_valid``
     - out
     - 1
     - read return valid
   * - ``ret_ready``
     - in
     - 1
     - read return ready
   * - ``ret_data``
     - out
     - 512
     - returned beat
   * - ``ret_id``
     - out
     - 12
     - ``cmd_id`` of the read
   * - ``msg_valid``
     - out
     - 1
     - message valid, one cycle, no backpressure
   * - ``msg_kind``
     - out
     - 2
     - fill size 0, write done 1, write grow 2, store done 3
   * - ``msg_slot``
     - out
     - 3
     - line buffer that the message is about
   * - ``msg_enc``
     - out
     - 4
     - encoding chosen (fill size, write done, write grow)
   * - ``msg_size``
     - out
     - 3
     - segments of the encoded line, 0 to 4; equal to ``enc_segments(msg_enc)``
   * - ``fill_valid``
     - in
     - 1
     - fill beat valid
   * - ``fill_slot``
     - in
     - 3
     - line buffer that the miss took: the write's own slot for a write miss, else any of 0 to 6
   * - ``fill_half``
     - in
     - 1
     - half of the line; half 0 comes first
   * - ``fill_data``
     - in
     - 512
     - fill data
   * - ``fill_raw``
     - in
     - 1
     - store the line uncompressed
   * - ``fill_merge``
     - in
     - 1
     - keep the slot's masked write bytes over the fill
   * - ``fill_free``
     - out
     - 1
     - a store has read its slot, or will write the array within one more cycle; one cycle for each store and store-and-read
   * - ``fill_free_slot``
     - out
     - 3
     - slot of that store
   * - ``wb_valid``
     - out
     - 1
     - writeback beat valid
   * - ``wb_ready``
     - in
     - 1
     - writeback beat ready
   * - ``wb_addr``
     - out
     - 34
     - ``[39:6]``, beat address
   * - ``wb_sector``
     - out
     - 2
     - one-hot dirty sector within the beat
   * - ``wb_data``
     - out
     - 512
     - the beat
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 
     - 1, 8, 8
     - scan

Line buffers
~~~~~~~~~~~~

Each bank has seven line buffers (slots) of 128 bytes. Slots 0 to 5 take
writes or fills and have a 128-bit byte mask, and slot 6 takes fills of read
misses only. The top hands them out and takes them back, and a slot holds one
line at a time, from its first beat to its store, in-place write or merge. A write beat on ``wdata_*``
fills one half of its slot and its mask and clears the mask of the other
half. A fill beat writes its half of the slot; with ``fill_merge`` it keeps
every byte whose mask bit is set. After a store, the top sends a fill to the
slot only once it has seen that store's ``fill_free``, and a write beat only
once it has seen its store done.

Commands
~~~~~~~~

The bank queues up to ``CMD_DEPTH`` (8) commands and runs them in order.
The top starts with ``CMD_DEPTH`` credits for each bank. Segment ``j`` of a
line at pointer ``p`` is segment ``(p+j) mod 32`` of the set.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
     - Result
   * - read
     - reads the line's segments (none for a zero line), decompresses half ``cmd_half``
     - one beat on ``ret_*`` with ``cmd_id``
   * - write
     - reads and decompresses the line, merges the slot's masked bytes, compresses (``cmd_raw`` forces encoding 0)
     - if the new line needs no more segments than the old one, it is written at ``cmd_ptr`` and the message is write done; otherwise its encoded image stays in the slot and the message is write grow
   * - store
     - writes the encoded image that the slot holds, ``enc_segments(cmd_enc)`` segments from ``cmd_ptr``, without encoding it again
     - store done
   * - store-and-read
     - a store, then a read of the same line (``cmd_set``, ``cmd_ptr``, ``cmd_enc``) before the next command
     - store done, then one beat on ``ret_*`` with ``cmd_id``
   * - evict
     - reads and decompresses the line
     - one beat on ``wb_*`` for each set bit of ``cmd_dirty``, lowest sector first

The bank compresses a slot's line as its fill beats arrive, half 0 first
(``fill_raw`` forces encoding 0), and sends a fill size message once both
are in and the code is chosen. The slot holds the line's encoded image until a store. This work does not
pass through the command queue. A store of codes 2 to 8 waits at the queue
head while its slot's image is still on its way back from the compressor.
A bank never waits for the top inside an
operation, and every message needs no answer before the bank goes on. At
most one message is outstanding for each slot, so the top can queue every
message without backpressure.

Store done is posted when the store takes the write register and its array
write is sure to come within two cycles, and otherwise in the cycle of the
array write. A store of no segments (code 1) posts it as it leaves the queue
head. ``fill_free`` with the store's slot is high in the cycle after the
post. A store that holds the write register is written before any in-place
write that becomes pending after it, so the array write comes by the cycle
in which ``fill_free`` is high, or the next. A store done waits in an entry
of its own for each slot, and a later message of the same slot waits behind
it. Other messages go ahead of store dones unless one of them waits behind a
store done, and waiting store dones take turns among the slots.
