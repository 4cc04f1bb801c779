Mutant survivors of the line pipeline
=====================================

The mutants check on the RTL of ``33febd7`` left one control survivor and
one other at the slice, and six at the bank. We traced each one to its gate in
the check's mutated netlist (``mutants/mutated.v``). Where that was not
enough, we replayed it on a scratch copy of the RTL with the change written
in and the bench as it is. One of them now has a test. The others change
nothing that the interface defines at the slice ports, and the reasons are
below.

A grant that sleeps
-------------------

Slice mutant 100 (``rtl/l2c_tag_pipe.sv:1611``) clears ``mq_sleep`` at the
bank's ``msg_slot`` in every cycle, and not only when ``msg_valid`` is high.
``msg_slot`` keeps the slot of the bank's last message. When the bank sends
nothing after a grant goes to sleep, that slot is the sleeping grant's own,
so the grant wakes in the next cycle, runs the sequencer again and holds E2
for about seven cycles each time. No bench run had a grant that sleeps, so
nothing saw the difference.

``+test=waiting_miss`` now ends with a window waiter (``window_waiter_case``),
and the fabric model has a ``credit_hold`` input that stops its ``wb``
credits. Set 104 starts with three dirty lines in segments 0 to 3, three
incompressible lines W0 to W2 with runs of three segments between them, a
line E at 25 to 28 and three segments free. Line 0 of every super-block sits
at pointer 0, so the window search starts at segment 0 whatever the
pseudo-LRU state. With the credits held, the first fill evicts the three
dirty lines. Their write-backs stop, the evictions fill E6, E5 and E4, and
the fill's store waits behind them with its line locked. Writes then lock
W0 to W2, the second fill takes a window over E, and the third fill finds no
run and no window. Eight isolated read hits of bank 1 follow, and each must
come back in the 10 cycles of the read hit pipeline. Then the credits flow
again and every line of the set is read back.

A scratch copy with display statements showed the third grant asleep in
bank 0. On the RTL every probe took 10 cycles. On a scratch copy with the
mutant's change, five of the eight took 12 to 15 cycles:

.. code-block:: text

   ERROR cycle 4767: isolated read hit read id 0b8 addr 079000d2d2 accepted at cycle 4752 answered after 15 cycles, the read hit pipeline takes 10
   ERROR cycle 4803: isolated read hit read id 0ba addr 079000d2d2 accepted at cycle 4791 answered after 12 cycles, the read hit pipeline takes 10

The mutants check then caught mutant 100 in ``test=waiting_miss``. At the
ports the bench only checks that the three fills came in and stay unanswered
while the credits are held. That the grant sleeps was seen on the scratch
copy alone.

Survivors that the ports can't show
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - bank 104
     - ``merge_old_size != 3'd4`` inverted in ``post_kind``
     - The netlist applies it only to the message kind of slot 6, a fill
       slot. Only write commands merge, and the top sends them with write
       slots 0 to 3, so ``merge_last_slot`` is never 6.
   * - bank 108
     - ``done_place`` condition of ``place_enc`` stuck at 0
     - The netlist applies it to slot 0 only. There it lets a raw merge's
       code 0 overwrite a compressor result loaded in the same cycle. Slot
       0 holds one write from acceptance to response, and that write either
       goes through the compressor or skips it, so both never happen in one
       cycle.
   * - bank 9
     - bit 0 of the code stuck at 1 in ``msg_size``
     - ``msg_size`` is a bank output that the slice leaves unconnected. The
       top takes a message's size from its encoding.
   * - bank 97
     - no bypass into the compressor feed
     - A line that finds the compressor idle waits one cycle in the ready
       queue, which holds one entry per slot and can't overflow. Fill size,
       write grow and write done come one cycle later, and lines still
       follow each other every 4 cycles.
   * - bank 102
     - ``place_direct`` never set
     - Every in-place result waits one cycle in ``place_pending``, which is
       loaded with the same code and image, so the array write and write
       done come one cycle later.
   * - bank 14
     - ``e6_hold`` always low
     - An array write waits until E5 is empty. The write register holds the
       queue head, so E4 and E5 drain behind the operation in E6, and E6
       ends without the write register, since ``merge_grant`` waits only for
       fill and image writes. The write is later, never lost.
   * - slice 9
     - the clock of one byte's gate of write slot 1 in bank 3 inverted
     - The byte's flops load at the falling edge of the cycle that enables
       them, with the same data, since their data and enable come from
       rising-edge registers. The new value shows half a cycle early, and no
       read of a slot byte is taken at the edge that writes it.

The interface bounds only the read hit latency without contention and the
hit rate of reads over the four banks. Neither involves an array write or
the compressor. The bank line rate of ``+test=lines`` is a goal figure and
already open at 54.93 against 16. Under mutants 97, 102 and 14 the merge
bursts of ``+test=partial`` still answer every 4 cycles. We did not time
them in ``+test=lines``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - before
     - after (``2c5c5f2``)
   * - slice mutants, all modules
     - 29 of 30
     - 29 of 30 (1 more proved equivalent)
   * - slice mutants, control logic
     - 19 of 20
     - 20 of 20
   * - bank mutants, all modules
     - 28 of 30 (``33febd7``)
     - 28 of 30
   * - bank mutants, control logic
     - 16 of 20 (``33febd7``)
     - 16 of 20
   * - slice line and branch coverage
     - 99.63%, 99.36% (``774e55d``)
     - 99.89%, 99.74%
   * - bank line and branch coverage
     - 100%, 100% (``774e55d``)
     - 100%, 100%

The slice's mutant figures before are those of the earlier runs, which we
did not repeat at ``33febd7``. After the change the bench passes at both
levels (slice 15 of 15 items, bank 14 of 14). Gate simulation was not run
with the new case.

Survivors after the adder stage
-------------------------------

The RTL of ``7fcfe69`` has the decompressor's operand registers and the
adder stage E7, the code choice in the compressor's pack cycle, the hold
register as the merge register and the registered read claim. We ran the
mutants check on it in a clean clone, at both levels with ``-j 4``. It left
four survivors at the bank and two at the slice. Five of them are faults of
the earlier run under new numbers, and one was a gap in the bench that now
has a case. As before, we traced each survivor in ``mutants/mutated.v`` and
then replayed it on a scratch copy of the RTL with the change written in.
The scratch copies also wrote a trace of every port event, which we compared
with that of the unchanged RTL over the 12 slice runs.

An eviction that leaves E6 too early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slice mutant 102 (``rtl/l2c_bank_ctrl.sv:423``) ends an eviction in E6 of
``u_bank0`` with its last chunk whether or not E7 takes that chunk. The
bank then never pushes the beat, and the memory queue waits for it at its
head. E6 holds a beat's second chunk only after E7 has taken the first one,
so the mutant acts only when the first chunk of an eviction's last beat
waits in E7. Such a chunk waits for ``merge_grant`` alone, which is low
only while a merge chunk sits in the merge register behind a fill beat or
an image write-back. The merge register empties as soon as the eviction's
first chunk moves on, so only the eviction's first beat can wait there, and
it is the last beat only for a line with one dirty sector. The eviction must
therefore follow a write hit's merge at once, and a fill beat must reach the
bank in the cycle after the merge's last chunk leaves E7.

Backpressure on ``wb`` can't open this window. The writeback register holds
back only a beat's second chunk, and E6 then waits at the next beat's first
chunk. A monitor on the scratch copy counted 2,014 cycles in the 12 runs of
the bench before the new case in which an eviction waited in E7, and every
one of them was a second chunk waiting for the writeback register with E6 at
step 0.

``+test=saturate`` now ends with ``merge_evict_case``. Every way of set 72
of bank 0 holds one line with one dirty sector. Each of 16 rounds sends a
read miss to set 100 or 108, three read hits and a write hit to set 76, and
a write miss to a new super-block of set 72, whose line again has one dirty
sector. The fabric answers the read miss with a latency of 2 cycles in the
first round and one cycle more in each round after it, so its fill beats
pass the merge at every distance. Every round must write back exactly one
sector of set 72, and the final read-back of ``+test=saturate`` fetches
every evicted line again and checks it. In the RTL the window opens once, in
the round with a latency of 9 cycles. When we held the rest of each round
back by 2, 4, 6 or 8 cycles after the read miss on a scratch copy of the
bench, one round still opened it, and at 10 cycles none did. The mutants
check now stops the write miss behind the lost beat:

.. code-block:: text

   ERROR cycle 12913: no response for 6000 cycles with 1 requests outstanding
     outstanding: write id 104 addr 04210b9021 accepted at cycle 6861

Survivors the ports can't show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Earlier
     - Why no port shows it
   * - bank 10
     - bit 0 of the code stuck at 1 in ``msg_size``
     - bank 9
     - ``msg_size`` is still unconnected at the slice. The port traces were
       the same as the RTL's.
   * - bank 98
     - ``ready_take`` stuck at 0 in ``ready_bypass``, so no line goes
       straight to the compressor feed
     - bank 97
     - Every line waits one cycle in the ready queue, so fill size, write
       grow and write done come one cycle later, and lines still follow
       each other every 4 cycles.
   * - bank 105
     - ``!place_any`` stuck at 0, so ``place_direct`` is never set
     - bank 102
     - Every in-place result waits one cycle in ``place_pending``, so the
       array write and write done come one cycle later.
   * - bank 107
     - ``merge_old_size != 3'd4`` inverted in ``post_kind``
     - bank 104
     - The gate again serves only slot 6 (``merge_last_slot == 3'h6``),
       a fill slot, where no merge ends. The port traces were the same as
       the RTL's, and no merge of bank 0 ended in slots 4 to 6.
   * - slice 7
     - the clock of byte 5's gate of write slot 1 in bank 3 inverted
     - slice 9
     - The byte loads at the falling edge with the same data, half a cycle
       early, and nothing reads it at the edge that writes it. The gate
       loaded 33 times in ``+test=workload``, and the port traces were the
       same as the RTL's.

Under bank mutants 98 and 105 the responses and sector writes of most runs
move by a cycle or more, and the bench's own stimulus then follows other
random draws, but every run passes. The interface bounds neither the
latency of a write nor that of a fill.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - before (``7fcfe69``)
     - after (``291d317``)
   * - slice mutants, all modules
     - 29 of 30 (1 more proved equivalent)
     - 29 of 30 (1 more proved equivalent)
   * - slice mutants, control logic
     - 19 of 20
     - 20 of 20
   * - bank mutants, all modules
     - 29 of 30
     - 29 of 30 (1 more proved equivalent)
   * - bank mutants, control logic
     - 17 of 20
     - 17 of 20
   * - slice line and branch coverage
     - 99.89%, 99.75%
     - 99.90%, 99.75%
   * - bank line and branch coverage
     - 100%, 100%
     - 100%, 100%

The runs after the change are on ``291d317``, which also holds ``8f27f31``
(the prefix adder's loop as a function). That commit changes the
decompressor's netlist, so each level drew one other adder mutant among the
30 of all modules, and the bank's new one was proved equivalent. The control
mutants are the same as before, and so are the survivors apart from slice
102. The function also adds four coverage lines at each level (1,906 and
674). After the change the bench passes at both levels (slice 15 of 15
items, bank 14 of 14), and the coverage check passes at both. Gate
simulation was not run with the new case.

Survivors of the line-rate change
---------------------------------

The RTL of ``6647681`` shares the line buffers, ends a read miss at its
store and takes the grant's search into the fill size message's lookup. A
local clean-clone run of the test command on it left three survivors at the
bank and two at the slice. Four are faults of the earlier runs under new
numbers. The new one, slice 10, sits in the write-response queue, which
grew from 16 to 24 entries with the six write slots of each bank.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Earlier
     - Why no port shows it
   * - bank 10
     - bit 0 of the code stuck at 1 in ``msg_size``
     - bank 10
     - ``msg_size`` is still unconnected at the slice.
   * - bank 100
     - ``ready_take`` stuck at 0 in ``ready_bypass``
     - bank 98
     - Every line waits one cycle in the ready queue, as before.
   * - bank 108
     - ``!place_any`` stuck at 0, so ``place_direct`` is never set
     - bank 105
     - Every in-place result waits one cycle in ``place_pending``, as
       before.
   * - slice 6
     - the clock of byte 5's gate of write slot 1 in bank 3 inverted
     - slice 7
     - The byte loads half a cycle early with the same data, as before.
   * - slice 10
     - the queue-full guard of the write-response queue's entry gates
       compares with 26 instead of 24
     - new
     - The queue is never full. ``req_ready`` keeps one of slots 0 to 5 of
       every bank free for a write whose bank it does not yet know, so at
       most 6 + 3 x 5 = 21 write slots hold writes, and a probe on a
       scratch copy with the mutant counted at most 21 entries while 24
       writes waited at a stalled response port.

The bench's new ``stalled_writes_case`` (``+test=backpressure``) holds
``rsp_ready`` low while eight writes go to each bank and checks that the
slice takes no more writes than its write slots and response registers
allow and answers each exactly once. Without the spare slot in the
``req_ready`` rule, on a scratch copy, it failed with:

.. code-block:: text

   32 writes taken with the response port stalled, more than the 24 write slots and 3 response registers

It passes on the RTL, and slice mutant 10 still survives it, for the reason
above. Bank control mutants are 18 of 20 (17 before, bank 107 of the
earlier run no longer drawn), slice control mutants 20 of 20.

Survivors after the early slot release
--------------------------------------

On the RTL of the early slot release, ``signoff run --only
lock,design,bench,mutants,coverage`` first left two new survivors. Each now
has a case in the bench that fails on a scratch copy with the mutant written
in and passes on the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Case that catches it now
   * - bank 17
     - ``merge_open`` cleared after chunk 1 of a merge instead of chunk 3,
       so the compressor's feed could read chunks 2 and 3 before the merge
       wrote them
     - ``+test=lines`` ends with 64 write hits among 64 fills in bank 3,
       whose fill beats and image write-backs stop merges in mid-line while
       the feed follows them. The scratch copy read 18 lines back wrong. The
       bank's bench now runs ``+test=lines`` too, since its list of runs had
       no such case.
   * - slice 10
     - the write queue's entry gate ignores a full queue at entry 8
     - With slots back at their last message the write queue can be full.
       ``+test=backpressure`` now fills it with the response port stalled
       in 24 rounds, each one entry further on, and checks that 27 writes
       are taken each time. On the scratch copy the oldest write was never
       answered and the newest one's ID came twice.

The survivors left are those of the table above under their new numbers:
bank 10 (``msg_size``, unconnected at the slice), bank 100 (no bypass into
the compressor feed) and slice 6 (one byte gate's clock inverted). Bank 109
(``place_direct`` never set) was drawn until the copies of the rotation's
select inputs, and is no longer. Bank mutants are 29 of 30 and 19 of 20 in
control logic, slice mutants 29 of 30 and 20 of 20.

Survivors of the slot hand-over
-------------------------------

The RTL of ``610469e`` hands a read miss's slot over at its store step and
keeps each slot's store done in an entry of its own. On it, ``signoff run
--only mutants`` passed both bars at both levels but left five new
survivors: bank 5, 15, 105 and 107, and slice 107. The older ones, bank 100
(no bypass into the compressor feed) and slice 6 (one byte gate's clock
inverted), are those of the tables above. As before, we traced each new one
to its gate in ``mutants/mutated.v`` and wrote it into a scratch copy of the
RTL. Two of the new ones now have a case in the slice bench. The line rate
check that catches bank 107 catches bank 100 as well: with no bypass into
the compressor feed, the 16-line fill phases of ``+test=lines`` now take
4.13 to 4.33 cycles a line, where the RTL takes 4.00.

Ordered waiters woken by any pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slice mutant 107 (``rtl/l2c_tag_pipe.sv:1691``) drops the compare of
``order_last`` with the passing entry, and the netlist applies it to entry 6
of the request table alone. A waiter in ``ST_ORDER`` at entry 6 then wakes
when any request passes the lookup without a lock, and parks on the passer's
own lock when it takes one. The woken waiter looks up again, finds its
predecessor still in ``order_rows`` and goes back to ``ST_ORDER``, so the
order of its line is kept and only lookup slots are lost. Replays take the
lookup ahead of new requests, so a stream of read hits loses slots to them.

``+test=waiting_miss`` now runs ``ordered_waiter_case`` after the window
waiter. A read miss of line X in bank 0 gets a fill latency of 300 cycles,
and three reads of X wait behind it in order. Then 64 read hits to the four
banks in turn must come back at one beat a cycle, as the interface states
for such reads (the case allows down to 60 bytes a cycle). The table hands
out its lowest free entry, so in round k of five, k read misses of other
lines hold entries 0 to k-1 while X and its waiters arrive, and the waiters
take entries k+1 to k+3. The rounds cover entries 1 to 7, whichever the
draw picks. On the RTL every round came back at 64.00 bytes a cycle. On a
scratch copy with the change at entry 6, rounds 3 and 4 came back at 42.67:

.. code-block:: text

   ERROR cycle 5261: 64 read hits past three ordered waiters came back at 42.67 bytes a cycle in round 3

A fill whose second beat comes late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank mutant 107 (``rtl/l2c_bank_ctrl.sv:689``) inverts the output of the
``fill_open`` flop, and its hold path as well, so the flop toggles in every
cycle without a fill beat. The register tells the compressor's feed to wait
at chunk 4 of a fill until its second beat is in the buffer. The slice sends
the two beats of a fill back to back (``l2c_fill_in`` passes the fabric's
beats as they come), so the feed never reaches chunk 4 of a fill before the
second beat, and no data goes wrong at the slice. With the mutant, though,
the feed passes no chunk in every other cycle while it reads chunks 4 to 7
of the slot that took the bank's last fill, and merges into that slot slow
down too.

``+test=lines`` already measured this, but only as a figure. On a scratch
copy with the mutant in ``u_bank0`` alone, the sustained write hits of bank
0 took 4.34 cycles a line instead of 4.00, and ``bench_bank_line_lane_cycles``
came to 17.38. The run now fails when any of its phases is slower than one
line every 16/LANES cycles, the bank's line rate (*Mainsheet-L2C
specification*, *Datapath width*). The RTL measures exactly 4.00 in its
slowest phases, so the run passes with no margin, as the specification
notes. On the scratch copy it stops with:

.. code-block:: text

   ERROR cycle 13218: the slowest phase took 4.34 cycles a line, where a bank serves one every 4

At the bank's own port nothing requires the beats to be back to back, and
the feed is specified to wait for the second one (*Mainsheet-L2C
specification*, *Line pipeline*). The bank bench (``make bank-test``) now
also stores and reads back 14 fills, two in each slot, whose second beat
comes 8 or 10 cycles after the first. It passes on the RTL. On a scratch
copy with the mutant the compressor chose code 3 instead of 2 for the seven
lines of the repeated pattern, both halves of each came back wrong, and the
bench failed with 14 errors such as this one (data cut short):

.. code-block:: text

   FAIL return of ID 58: data 00000000000000000000..., expected 0123456789abce280123456789abce28...

Survivors the ports can't show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - bank 5
     - bit 3 of the code stuck at 1 in ``msg_size`` of fill size and write
       messages, so codes 0 to 7 read the sizes of codes 8 to 15
     - ``msg_size`` is unconnected at the slice, as for bank 10 above. The
       bank bench checks ``msg_size`` against ``enc_segments(msg_enc)`` on
       every message and failed on the scratch copy with ``message of
       slot 0: size 3 for code 0``.
   * - bank 15
     - ``done_turn`` reset to 1 instead of 0
     - Only the first store done after a reset is picked differently, and
       only when slot 0 and another slot both have one waiting. Slot 0's
       then goes second. The specification says only that waiting store
       dones take turns among the slots, so the starting slot is free, and
       at the slice the order changes only when a slot is given back.
   * - bank 105
     - ``send_other`` stuck at 1 in the load of ``msg_enc``
     - In every cycle without a message, ``msg_enc`` loads slot 0's post
       encoding, which nothing has posted. In a cycle with a message it is
       unchanged, and so are ``msg_valid``, ``msg_kind``, ``msg_slot`` and
       ``msg_size``. The interface defines ``msg_enc`` only with
       ``msg_valid``, and the top loads it into ``mq_enc`` only then.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - before (``610469e``)
     - after (``3d4f95d``)
   * - slice mutants, all modules
     - 29 of 30 (1 more proved equivalent)
     - 29 of 30 (1 more proved equivalent)
   * - slice mutants, control logic
     - 19 of 20
     - 20 of 20
   * - bank mutants, all modules
     - 28 of 30 (1 more proved equivalent)
     - 28 of 30 (1 more proved equivalent)
   * - bank mutants, control logic
     - 17 of 20
     - 19 of 20

Both columns are runs of ``signoff run --only mutants`` at each level. The
bank's survivors after the change are 5, 15 and 105 of the table above, and
the slice's only survivor is slice 6. The mutants check caught slice 107 in
``test=waiting_miss`` with the same lines as the scratch copy, and bank 100
and 107 in ``test=lines``.
After the change the slice's bench passes (``--only design,bench``, 15 of
15 items), and so do ``+test=hand_over`` and ``make bank-test``. The
coverage check passes at both levels, with 99.91% of lines and 99.89% of
branches at the slice and 100% of both at the bank. Gate simulation was not
run with the new cases, and we did not compare port traces under bank
mutants 15 and 105 beyond the bench's own checks.
