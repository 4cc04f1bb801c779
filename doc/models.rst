Protocol models
===============

The protocol between the tag pipeline, the banks and the memory fabric is
checked with two Murphi models, run by rumur. The message model treats every
top-level step as one atomic action and lets the bank, the fabric and the top
interleave freely. The tag pipeline model runs the top cycle by cycle, with the
lookup stage, its forwarding and its tables, and treats the bank and the fabric
as operations that end after any delay. Both live in ``model/murphi`` and are
run by ``make model``, which is not part of CI.

Each model has constants that switch off one rule at a time, so that the
specification as first written can be checked next to the corrected one.
``make model`` checks the corrected models, which must report no error, and
then each plan variant, which must fail with its counterexample. The message
model is checked three times, as written, from a set with one line loaded
(``LOADED``) and with the bank writing in queue order (``LATE_WRITE`` at 0).
The tag pipeline model is checked with three and with four requests. No run
is kept as a known miss, because the specification as it stands passes every
checked run. Two guards of the buffer hand-over at the store step can be
turned off without an error at the models' sizes, and their variants are
checked runs that pass (see *Guards that the models do not reach*).

Message model
-------------

``l2c_message.m`` holds one set with its tag ways, free map, line locks and
waiter lists, the MSHRs, one bank with its in-order command queue, line
buffers and segment array, the bank's message queue to the top, the ordered
memory queue and the fabric's memory.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - segments in the set
     - 4 (circular, as in the slice)
   * - ways
     - 2
   * - super-blocks addressed
     - 3, one line each, so that two pinned ways can block a third miss
   * - sectors per line
     - 2, each holding one data bit
   * - requests
     - 3, reads and writes (a write to sector 0 or to both sectors)
   * - MSHRs
     - 2
   * - line buffers
     - 3, one for each request
   * - line sizes
     - 0, 1, 2 and 4 segments, chosen freely by the compressor

A write flips the bits of the sectors in its mask, so every write changes the
line and a stale read is always visible. Every segment of the array carries the
line that owns it and its data, so a bank access that reads segments owned by
another line is caught at once.

The bank takes five commands (read, write, store, store-and-read, evict) in
queue order and sends the four messages (fill size, write done, write grow,
store done). A write reads its line and merges its sectors as it leaves the
queue. A line that grows stays in the slot, and write grow is sent at once. A
line that keeps or shrinks its size, or becomes zero, is written at its old
pointer by a later bank event that also sends write done. That event can come
at any time after the write has left the queue, so any number of later
commands can read or write the array first. A store writes the slot's image
as it stands. With ``LATE_WRITE`` set to 0, the in-place write and write done
happen as the write leaves the queue, which is a bank that writes in order.

From an empty set, three requests let only reads and stores run while an
in-place write waits, because a second write hit or the eviction of a dirty
line needs a fourth request. The run with ``LOADED`` set starts with line X
valid in segments 0 and 1 and both sectors dirty, and there a write of another
line and an eviction also run ahead of a waiting in-place write. Both
statements were checked with an invariant, not kept in the model, that fails
when a command of a given kind leaves the queue while an in-place write waits.
That check was run before read misses ended at their store and has not been
repeated.

A read miss ends at its grant. In the same top step the top sends
store-and-read, releases the MSHR and unlocks the line, and the request
leaves the table. Waiters of the line then pass one at a time as after any
unlock, so a later read, write or eviction of the line, or a store into its
segments after an eviction, queues behind the store-and-read. The bank runs
store-and-read as the store followed at once by a read of the same segments,
which must return the value that the read expects, and then sends store
done. A write miss and a growing write keep their store command, and their
store done retires the write, unlocks the line and, for a miss, releases the
MSHR.

The bank has three line buffers, one for each request, so no request waits
for one. A write takes the lowest buffer that is neither busy nor storing
when it is accepted, and a read miss takes the highest buffer that is not
busy at its miss, which can be one that is still storing. At the grant of a
read miss its buffer stops being busy and becomes storing, and the memory
queue marks it storing as well. The bank clears the memory queue's mark
(``fill_free``) as it runs the store-and-read, and the top clears its own
when the store done arrives. Only then can a write take the buffer. A line
read at the head of the memory queue waits while the mark of its buffer is
set, and everything behind it waits too. Messages name only their buffer.
For a store done in a storing buffer the top takes it as the read miss's,
and otherwise as a message of the request that holds the buffer.

The bank's message queue has one entry for each buffer. The top takes the
message of the lowest buffer first, but passes over a store done while any
other message waits. A message posted into an entry that is still full is
an error. In the slice the next fill size of a buffer is posted at least 15
cycles after its ``fill_free``, and in that time the store done posted with
``fill_free`` is passed only by the few messages of the other buffers. The
model takes that bound as given and lets the fill of a buffer arrive only
after that store done has left the bank.

A read of the fabric leaves the memory queue in order, and its fill arrives
with the memory data at that time, is merged with a write miss's bytes,
compressed and reported. Every message is checked against the state of its
request, and a message that the state does not expect is an error.

Checks:

* ownership: no segment is covered by two lines, the free map matches the tags,
  a granted run is never granted again before it is released (the grant
  asserts that every segment is free after the window eviction), a bank
  access finds its own line in every segment that it reads, and an in-place
  write finds its own line in every segment that it writes;
* data: a read returns the value of the last write accepted before it, a fill
  after merging holds the line's current value, and at rest every line in the
  cache holds its last written value while memory holds every clean sector;
* order: requests to one line pass the lookup in acceptance order, every
  writeback beat of an eviction fills the memory queue entry that the top
  reserved for that line and sector, and a memory read leaves only after the
  writebacks issued before it;
* buffers: no fill beat and no write beat reaches a buffer while a store of
  its old line is still queued in the bank, every busy buffer is held by one
  request and every storing buffer by one read miss that stores from it;
* messages: every request that waits for the bank or the fabric has exactly
  one command, memory read, in-place write or message on its way, so a lost
  message or a second one is caught in the state where it happens, and no
  message is posted over another one of the same buffer;
* deadlock: with every request issued, a state with no enabled rule that is
  not at rest is reported (rumur's ``stuck`` detection, with an idle rule
  enabled only at rest).

The model leaves out credits (bank command credits, memory credits, fill
credits), the response port, configuration packets and the uncompressible
windows (they only change the size, which is free here), more than one set and
more than one bank, slot waiters and the offer rules (each request has a
buffer of its own here), and the early store done.
Each super-block has one line, so a way eviction never drops more than one line
and two lines of one super-block never pin a way together.
Lines of three segments are left out to keep the run under five minutes.
The in-place write and its write done are one event, as in the bank's write
stage. The bank's single image register is not modelled, so every fitting
write in flight can wait at once. The loaded run starts from one line of two
segments only. A buffer is reused here only after a store, so the early
release of a write's buffer, the buffer's context, the count of write
responses, the early store done and a write's pick of a buffer are checked in
the tag pipeline model only. The bound on how long store done waits is
assumed, not checked.

Tag pipeline model
------------------

``l2c_pipeline.m`` has one rule per clock edge. A request is taken into the
input register, at most one a cycle. At the next edge the lookup slot goes to
a bank message first, then a woken replay, then a woken grant, then the head
of the replay queue's FIFO, and only while the FIFO is empty to the request
in the input register. A request that does not enter E1 at that edge joins
the tail of the FIFO. At E1 the slot reads the tag and state row. At E2 it
takes the latest of the last two updates over the RAM read data, compares,
and writes its update, which reaches the RAM one cycle later. The line
locks, waiter lists, replay queue, MSHR count, and the busy bits and
contexts of the line buffers are flops and are read at E2 as they stand.

A fill size or write grow message that finds room at its E2 holds E2 for one
STORE step in the next cycle, which makes the grant's update. The operation
in E1 stays there and moves to E2 after the STORE step, reading the RAM in
that cycle, and an empty E1 can be loaded during the hold. At the STORE step
of a read miss the read is answered from its buffer (its version is checked),
the MSHR is released, the line is unlocked and the request is done. The
buffer goes back to read misses at the next edge, where its busy bit clears
and its storing bit sets. The storing bit clears at the edge after the read
miss's store done reaches the top, which does not pass the lookup, and only
from then on can a write take the buffer.

Each MSHR keeps the request of its miss, and each buffer's fill context
keeps the MSHR. A fill size finds its request through the two, as the slice
finds the request table entry, and that request must hold the line's lock.

The bank has three line buffers. Buffers 0 and 1 are write buffers, which
take writes and read misses, and buffer 2 takes read misses only, as the last
buffer of a bank does in the slice. A write takes the lowest write buffer
that is neither busy nor storing at acceptance, and it skips a buffer whose
storing bit cleared at that edge. A read miss at E2 takes buffer 2 if it is
not busy, storing or not. Otherwise it takes the highest write buffer that
is neither busy nor in use by a context, at once if that buffer is storing
and else only while both write buffers are free. Failing both, it waits as
a slot waiter, at the head of its line's waiters and at the tail of the
slot waiters. A write's buffer is freed at the edge after its last message
(write done, or store done for a growing write or a write miss) reaches the
message registers, after that cycle's E2. The bank frees at most one buffer
a cycle.

The bank's store of a buffer is queued at the STORE step, and the buffer
holds its old line until the store's array write. The store takes the array
write register at any later time. If no read ahead of it waits for the
response port, the array write is certain within two cycles, before any new
beat can reach the buffer, and the model makes it at once, together with
store done and ``fill_free``. Otherwise the store waits in the register for
any time, and store done and ``fill_free`` go with its array write. A read
miss's fill waits until ``fill_free`` of its buffer, which stands for the
line read held at the head of the memory queue. A read miss's store done is
taken to reach the top with ``fill_free``, because in the slice the next
fill of the buffer comes after both.

The messages of a write name its buffer, and at its lookup such a message
takes the write's line and request from the buffer's context. A write fills
the context as it enters E1, and fills it again with the same values when it
comes back from a replay. The context is busy from the arrival of the
write's last message until that message's lookup. While it is busy, a read
miss counts the buffer as taken, both as an offer and among the two write
buffers that must be free. A write can take the buffer at once, but it does
not enter E1 until the context is free. It waits in the FIFO, and every
request behind it waits as well.

A write's write done or store done can wait any number of cycles on its way
to E1 while requests pass it, as it can behind the message arbiter and the
payload register of the slice. The slice tells a write's message from a
fill's by the buffer's fill state when the payload register is loaded, and
the model makes the same test as the message enters E1. A read miss writes
no write context, since its fill size finds the request through the
buffer's MSHR. Every other message enters E1 at the first edge after it
arrives.

A retired write's response waits in a queue of two entries and leaves at any
later cycle. A write is accepted only while fewer than two writes are
accepted and not yet answered.

The STORE step of a read miss wakes the oldest slot waiter at the edge that
frees its buffer for read misses. A miss that decided to wait at E2 in that
cycle saw the buffer busy, so it is woken as well. The lookup of a write's
write done or store done also wakes the oldest slot waiter, and a read
miss's store done wakes nobody. A woken slot waiter that then waits for its
line or an MSHR passes the wake to the next oldest one. One that finds no
buffer again goes back to the tail.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - lines
     - 2, in one super-block that always has its way
   * - segments
     - 4, kept as a count of free segments
   * - requests
     - 3, or 4 in the second run, reads and whole-line writes
   * - MSHRs
     - 1
   * - line buffers
     - 3, two write buffers and one for read misses only
   * - write responses queued
     - 2, one for each write buffer, as the slice's 24 are for its 24 write slots
   * - forwarded updates
     - 2

The bank and the fabric are one pending operation per line (a fill or a
write) that ends in its message after any number of cycles, and one pending
store per buffer as above. Data are kept as
versions: each write gives its line a new version at acceptance, and a read
must find the version of the last write accepted before it.

Checks:

* At E2 the forwarded row must equal the set's true state, and the segments
  of the valid lines and the free count must add up to the set.
* Requests to one line pass the lookup in acceptance order, and reads return
  the right version.
* Every message must match the line's lock state.
* A write's message must find in its buffer's context the write that the
  bank worked for (its ID and line), and it must not find a read miss's fill
  in its buffer as it enters E1.
* Every busy buffer has exactly one owner, and a write and a read miss never
  take one buffer at the same edge.
* No fill beat and no write beat reaches a buffer while its old line is
  still to be stored. No write holds a storing buffer, and a read miss's
  store done never finds a write or a busy context in its buffer.
* A fill size finds, through its buffer's MSHR, the request that holds the
  line's lock.
* The message queue holds at most one message for each buffer.
* The write response queue never overflows.
* Every request must be answered with its response gone from the queue (a
  rumur liveness property, since the clock rule is always enabled).

The model leaves out ways and their pinning, segment positions and the
eviction window (all three are in the message model), the bank's command
queue and memory ordering. The sequencer's window steps (SCAN, WINDOW,
VICTIM, EVICT) and the FETCH of a replacement are folded into the one STORE
step, which is safe here because nothing else changes the set while E2 is
held. The ``req_ready`` throttle is replaced by accepting a write only while a
write buffer is free and not storing before the edge, and fewer than two
writes are unanswered, and writes may hold both write buffers. Replay
entries are not counted. Writes cover the whole line, so the dirty sectors in a context come
down to the line's dirty bit, and a wrong context shows up as a wrong ID or
line.

The timing around a released buffer is looser than in the slice. A write's
last message may wait for any number of cycles before E1, where the slice's
arbiter and payload register take at least three cycles and serve the
pending messages in turn. Messages keep their order of arrival here. A read
miss takes its buffer from the busy bits and contexts as they stand at E2,
where the slice offers one from a register that is a cycle old. A miss that
decides to wait just after a write message's lookup has therefore seen the
context as it now stands, and the wake at once that the slice needs for
that case does not arise in the model. A held write enters E1 at the edge of
the message's lookup, one cycle before the slice lets it, which is safe
because the lookup reads the context before that edge. Nor does the model
check that the bank has finished with a write's buffer when it sends write
done, because the bank is one operation per line here.

The early store done's condition is a choice of the model (a read ahead
waits for the response port or it does not), not the occupancy of E4 to E6
in the bank, and its margin of two cycles against the five before a new beat
can arrive is assumed. The memory queue is left out apart from the wait at
its head, so the wait holds back only the fill itself, and with one MSHR
there is only one line read at a time. The four-request run leaves out the
held store (``ROTATION_HOLD`` at 0) to stay under five minutes, so the held
store and the early store done are checked with three requests only.

Some rules are not needed at these sizes. The passing of a slot wake needs
a woken waiter to find the MSHR taken, and with two lines the only other
line is held by the waiter itself or is valid. The wake by a write's message
is not needed either, because a slot waiter only waits while buffer 2 holds
a fill between its miss and its STORE step, and that step wakes it. For the
same reason the time of that wake does not matter. With ``PASS_WAKE``,
``WRITE_WAKE`` or ``WAKE_AT_LOOKUP`` at 0 the three-request run finds no
error with the same state count as the model as written (1,055,469). Every
rule stays in the specification and in the model.

Two more settings put back earlier forms of the plan. With ``EARLY_RELEASE``
at 0 a write's buffer is freed at its message's lookup, so no context is
ever busy (810,893 states). With ``CONTEXT_AT_E1`` at 0 the context is
written at the write's own lookup, and the hold keeps that safe as well
(1,055,469 states). Both pass with three requests. These five probes were
run once with four requests before the buffer hand-over at the store step
and have not been repeated with it.

Runs
----

The checked runs use 4 threads and the plan variants one, where the search
is breadth first and the counterexample is the same shortest one every
time. The figures are from one ``make model`` run on a machine with 15
cores that was shared with a bank route, and the times are those that rumur
reports for the search. Every search is limited to 4 GB of address space
(``MODEL_MEMORY``).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - message
     - 2,101,471
     - 28 s
     - no error
   * - message, line X loaded
     - 1,310,501
     - 17 s
     - no error
   * - message, writes in queue order
     - 1,974,343
     - 27 s
     - no error
   * - tag pipeline
     - 1,055,469
     - 14 s
     - no error
   * - tag pipeline, four requests, no held store
     - 13,039,025
     - 222 s
     - no error
   * - message, store done in buffer order
     - 2,223,487
     - 28 s
     - no error
   * - tag pipeline, write pick without the skip
     - 1,055,469
     - 14 s
     - no error
   * - message, no release on grow
     - 464,760
     - 22 s
     - deadlock
   * - message, wake by own line only
     - 443,834
     - 21 s
     - deadlock
   * - message, command behind store-and-read runs first
     - 10,795
     - 1 s
     - line read from segments that it does not own
   * - message, line read not held at the queue head
     - 10,767
     - 1 s
     - fill beat reaches a buffer before its old line is stored
   * - tag pipeline, one forwarded update
     - 21,820
     - 1 s
     - stale row at E2
   * - tag pipeline, no release on grow
     - 1,002,297
     - 35 s
     - a request is never answered
   * - tag pipeline, wake by own line only
     - 1,019,891
     - 38 s
     - a request is never answered
   * - tag pipeline, waiting miss does not hold its line
     - 269,819
     - 5 s
     - line order broken
   * - tag pipeline, no slot wake in the cycle of a release
     - 1,061,209
     - 32 s
     - a request is never answered
   * - tag pipeline, every buffer takes writes
     - 1,089,113
     - 33 s
     - a request is never answered
   * - tag pipeline, every buffer takes writes, write messages wake nobody
     - 1,057,317
     - 32 s
     - a request is never answered
   * - tag pipeline, write enters E1 while its buffer's context is busy
     - 83,495
     - 2 s
     - write message finds another write's ID or line
   * - tag pipeline, no count of write responses
     - 1,006,588
     - 22 s
     - write response queue overflow
   * - tag pipeline, line read not held at the queue head
     - 29,576
     - under 1 s
     - fill beat reaches a buffer before its old line is stored
   * - tag pipeline, store done always early
     - 25,022
     - under 1 s
     - write beat reaches a buffer before its old line is stored

A whole ``make model`` took 741 s. The searches took about 600 s of that,
222 s of it the four-request run, and the rest went to compiling the
generated C. With the held store left in, the four-request run took 282 s
for 16,824,487 states, most of it in the liveness check after the search,
which is too close to the limit of five minutes. Two probes of the message
model, run once and not kept, showed
that its runs reach a write hit of a line queued behind its store-and-read
and a store into the same segments, after a window eviction, queued behind a
store-and-read. A message model with two lines per super-block, two lines
loaded before the first request and every allocation choice left free ran
past ten minutes and was cut to the sizes above. Rumur's liveness check is
used only in the tag pipeline model, because on the message model it did not
finish.

The probes of the tag pipeline model whose state counts this document
quotes were run once, on 2 to 4 threads with the same rumur and compiler
settings, and are not part of ``make model``. One of them gives the model a
second MSHR, so that two read misses hold buffers at once and a storing
write buffer is offered again. With three requests it finds no error
(2,503,475 states, 41 s on 3 threads), and with ``WRITE_SKIP`` or
``CONTEXT_OFFER`` at 0 the count stays the same.

The tag pipeline model was not run with five requests, to keep every run
under five minutes (from three to four requests, with the held store left
out of both, its state count grew about sixteen times).

With the in-place write as a late event, neither message run finds an error.
A bank that sends write done as the write leaves the queue and writes the
array later does fail, which was run once with the model changed by hand. In
the loaded run, a write of both sectors of X shrinks it to one segment, the top
takes write done and unlocks X, and a read of X that waited behind the write
reads the old data from the array ("read returned stale data"). From an empty
set, the top takes write done of a write hit to Y, a fill of Z evicts the
unlocked Y through a window, and Z's store reaches Y's segment before the
in-place write does ("in-place write over segments that its line does not
own"). The in-place write must therefore reach the array no later than its
write done leaves the bank.


Findings
--------

Each finding in the table was first shown by a counterexample of the
specification as first written and then passes with the rule added.
Addresses in the test sequences are for set 0 (``addr[15:9]`` = 0). Line X
is ``0x00000_0000``, line Y is ``0x00001_0000`` and line Z is
``0x00002_0000``, which are in three different super-blocks of that set. In
the tag pipeline model X is line 0 and Y is line 1. The subsections from
*Store-and-read order* on are rules of the specification that the models
show to be needed, since with any one of them switched off a model fails,
except the read miss's offer of a buffer whose context is busy, which the
models no longer reach. Three of these came with the early release of a write's buffer, and
*Line read held at the memory queue head* and *Store done sent early* with
the hand-over of a read miss's buffer at its store step. The traces in the
subsections before those two were taken before the hand-over, except the
one of *Slot wake in the cycle of a release*. Every variant that is still
in ``make model`` fails with the same message, and the table in *Runs*
gives its state count as the models stand.

.. list-table::
   :header-rows: 1

   * - Finding
     - Shown by
     - Rule that fixes it
   * - A growing line cannot use its own segments
     - message and pipeline models, deadlock
     - write grow releases the line's old segments before the run search
   * - Way, window and MSHR waiters are never woken
     - message and pipeline models, deadlock
     - every unlock or unpin in a set wakes its way and window waiters, and every MSHR release wakes the MSHR waiters
   * - A waiting miss is overtaken on its own line
     - pipeline model, line order
     - a miss that waits for a way or an MSHR holds its line as the head waiter
   * - One forwarded update is not enough
     - pipeline model, stale row at E2
     - the lookup forwards the last two updates
   * - A read miss waiting for a buffer that writes also take can wait for ever
     - pipeline model, request never answered
     - the last buffer of a bank takes read misses only

Growing line
~~~~~~~~~~~~

In the message model a write miss to X leaves a line of one segment in an
otherwise empty set, a second write to X makes it need four segments, and a
read of X waits behind it. The first specification searched for a free run
and then for a window of unlocked lines, but X itself is locked, so every
window of four covers its own segment and no grant is possible. The pipeline
model shows the same with a line of two segments that grows to three while
two segments are free (``pipeline-grow``). A read miss fills Y with two
segments, a write to Y keeps that size, and a second write to Y makes it
need three. In the slice the same happens when the locked lines fill the
set, for example six lines of four segments growing together. The fix
releases the old segments when the write grow message arrives, and the
line's data are safe in the write buffer until the store.

Test: write 16 lines of set 0 (four super-blocks of four lines) with data that
compress to two segments each (code 4), so that the set is full. Then send 16
back-to-back full-line writes of random data, one to each line, while the bank
is still busy with the first. Every write must be answered and every line must
read back its last data.

Waiters never woken
~~~~~~~~~~~~~~~~~~~

The first specification woke replays only by the unlock of their own line. A
miss that waits for an MSHR, for an unpinned way or for a window has no line
lock to wait on, so nothing wakes it. In the message model a write miss to X
is filled with one segment and granted, and a read miss to Y then gets a fill
of four segments while X waits for its store. Every window of four covers X's
locked segment, so the grant waits. The store done unlocks X, but the grant
is never retried. In the pipeline model (``pipeline-wake``) a write miss to X
is filled with three segments and stored. A write miss to Y takes the MSHR
after X's store done, is filled with four segments, and its grant evicts X.
A read of X then misses while Y holds the only MSHR, and Y's store done
releases the MSHR without waking it.

Test: send eight read misses to different lines with the fills held back by
the fabric, then a ninth read miss to X. Release the fills one at a time. The
ninth read must be answered. For the ways, send read misses to four
super-blocks of set 0 with fills held, then a read of a fifth super-block of
set 0, and release the fills.

Overtaken waiting miss
~~~~~~~~~~~~~~~~~~~~~~

A miss that waits in the replay queue for an MSHR or a way is not a waiter of
its line, so a later request to the same line finds the line free. In the
pipeline model (``pipeline-hold``) a read of Y waits for the MSHR, a second
read of Y is already in E1 when the STORE step of a read miss frees the
MSHR, reaches E2 first and takes the MSHR ahead of the older read. If the
waiting request is a write and the later one a read, the read misses and
returns memory data without the write. The fix parks the waiting miss at the
head of its line's waiter list, so the line is held until it passes. The
message model has the same rule, but with three requests and two MSHRs it
cannot reach the case, which needs a fourth request.

Test: fill the eight MSHRs with read misses whose fills are held, then send a
write to X and, on the next cycle, a read of X. Release one fill. The read must
return the written bytes.

Forwarding depth
~~~~~~~~~~~~~~~~

The tag RAM is written one cycle after the update is made at E2, and its read
data were taken one cycle before E2, so the update of the previous cycle and
the one before it are both missing from the read data. With only the last
update forwarded (``pipeline-forward``), a request that reaches E2 two
cycles after an update to its set sees a row without it. In the pipeline
model a read of X waits behind a read miss to X, is woken by the miss's
STORE step and reaches E2 two cycles after that step's update. This confirms
the specification's two forwarded updates.

Test: a read miss to X with a write to X and a read of X right behind it, then
let the fill return, so that the STORE step and the two woken waiters pass
the lookup in consecutive cycles.

Buffers for writes and read misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification as first written let every buffer of a bank take a write or
a read miss, with a read miss taking a buffer only while two are free, and
only a read miss's store done woke the slot waiters. Both runs below have
three buffers that all take writes (``WRITE_SLOTS`` at 3) and fail with a
request that is never answered.

With the wake by a write's message missing as well
(``pipeline-first-slots``), a read of X is accepted, then two writes of Y,
which take buffers 0 and 1. The read reaches E2 with one free buffer and
waits. The first write of Y misses and the second waits behind it for Y.
Both writes retire, and their lookups wake nobody, so the read stays asleep
with every buffer free.

With that wake in place (``pipeline-no-read-slot``), a read of Y is accepted,
then two writes of Y, which take buffers 0 and 1. The read reaches E2 with
one free buffer and waits at the head of Y's waiters, and both writes wait
behind it for Y. No buffer is ever released. In the slice a read miss that
waits for a buffer, followed by enough writes to its own line to leave fewer
than two buffers free, hangs the same way.

With the last buffer kept for read misses, a read miss only waits while that
buffer holds a fill, and a fill's store done depends on no waiter, so both
runs pass. The four-request run also covers a waiting read with both write
buffers held by writes to its own line.

Test: keep a read miss's fill held in slot 6 of bank 0 and write hits of
other lines of bank 0 in four of slots 0 to 5, send a read miss of X in
bank 0 and then full-line writes of X until ``req_ready`` falls. Every
request must be answered.

Store-and-read order
~~~~~~~~~~~~~~~~~~~~

A read miss unlocks its line at the STORE step, before the bank writes the
array, and relies on the bank running the store ahead of every later command.
With ``STORE_FIRST`` at 0 the bank may run the command behind a store-and-read
first. The message model then fails in five steps: a read miss to X is filled
with one segment and granted at segment 0, which unlocks X, a read of X hits
and queues its read command, and the bank runs that read before the store
("line read from segments that it does not own"). Run as written, with the
store first, both message runs and the loaded run find no error.

Test: a read miss to X and, as soon as the grant is made, reads and a
full-line write of X, and a fill of Y that evicts X through a window, with
the bank's command queue kept full. Every read of X must return the data of
the fill or of the write ahead of it.

Slot wake in the cycle of a release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read miss reads the busy bits at E2, and a read miss's buffer is freed
for read misses at the edge after the cycle of its STORE step, so a miss
that decides to wait in the cycle of the release saw the buffer busy. With
``SAME_WAKE`` at 0 the release wakes only the slot waiters from earlier
cycles (``pipeline-same-cycle``, 16 steps). In the pipeline model a read
miss to Y takes buffer 2 and is filled with one segment. A read of X
follows, and a write to X takes buffer 0 while the read waits to enter E1.
The read of X is in E2 in the cycle after Y's STORE step. It finds buffer 2
busy and only one write buffer free, so it waits, and the write waits behind
it for X. Buffer 2 is freed at that edge, but nothing wakes the read and no
other buffer will be released. Before the hand-over at the store step the
same case came with the read miss's store done, which freed its buffer.

Test: hold a write hit to one line in its bank, then send a read miss to
another line and let its store done arrive within a cycle of a second read
miss's lookup, in every relative timing from two cycles before to two cycles
after. The second read must be answered.

Write held while its buffer's context is busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write's buffer is free from the edge after its write done or store done
arrives, but the message's lookup still reads the write's line and ID from
the buffer's context. With ``CONTEXT_HOLD`` at 0 (``pipeline-context``) a
write that takes the buffer enters E1 at once and writes its context there,
and the model fails in 15 steps. A write miss to X takes buffer 0, is filled
with one segment and stored. Its store done arrives and frees buffer 0 at
the edge where the message enters E1. A second write to X is accepted at
that edge, takes buffer 0 and enters E1 right behind the message, writing
its context. The store done's lookup in the next cycle finds the second write
there ("write message finds another write's ID or line"), so the first write
would be answered with the second one's ID and its dirty sectors would be
taken from the second write. The message did not have to wait on its way to
E1 for this.

A probe with the context written at the write's own lookup instead
(``CONTEXT_AT_E1`` at 0) and no hold fails as well (184,867 states, run
once). There the write done of a write hit to X frees buffer 0 but waits on
its way to E1, a write miss to Y takes buffer 0, passes the message into E1
and writes the context at its lookup, and the write done's lookup then finds
Y. With the hold, both places of the context write pass.

Test: a write miss to X, then a stream of full-line writes to Y and Z with
distinct IDs that goes on past X's store done, so that a write takes slot 0
of the bank in the first cycle in which it is free again. Repeat with write
hits in the other three banks whose write done messages arrive in the same
cycles as X's store done, so that it waits behind them on its way to the
lookup. Every response must carry the ID of its own write, and X, Y and Z
must read back their own data, also after they are evicted.

Read miss in a buffer whose context is busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read miss takes its buffer at its own E2, and nothing orders that step
behind the message of the write that freed the buffer. With
``CONTEXT_OFFER`` at 0 (``pipeline-read-context``) a read miss may take a
write buffer whose context is busy, and the four-request run fails in 23
steps. A read miss to X takes buffer 2, and a write to X takes buffer 0 and
waits in the FIFO behind X's fill size. X is filled with one segment, and
its STORE step answers the read while buffer 2 waits for its store done. The
write hits X, and a second write to X takes buffer 1. The first write's
write done frees buffer 0 and retires the write, and the second write hits X.
Its write done frees buffer 1 but waits on its way to E1. A read miss to Y
reaches E2, finds buffer 2 busy and both write buffers free, and takes
buffer 1. As the write done heads for E1, buffer 1 holds Y's fill ("write
message finds a read miss's fill in its buffer"). The slice would take the
write done for a message of the fill and update Y's tag with the write's
size, and a store done taken that way would never answer its write. The
three-request run finds no error (701,169 states), because a read miss only
gets a released write buffer when that write holds buffer 1 and buffer 0 is
free again, which takes another write. These runs are from the model before
the hand-over at the store step. With it, the four-request run finds no
error either (see *Guards that the models do not reach*).

Test: keep a read miss's fill in slot 6 of bank 0 between its store step and
its store done, and let a write hit in slot 5 send write done while at least
one of slots 0 to 4 is free. Send a read miss to another line of bank 0 so
that it reaches the lookup from the cycle in which the write done arrives to
four cycles later, with write done messages of the other banks arriving in
the same cycles. The write's response must carry its own ID, the read's line
must read back the fill's data, and the written line its own.

Room for write responses
~~~~~~~~~~~~~~~~~~~~~~~~

A write's response waits in the response merge from the write's retirement
until it leaves the port, and its buffer can be taken again long before
then. With ``RESPONSE_COUNT`` at 0 writes are held back only by free buffers
(``pipeline-responses``), and the model fails in 28 steps. A write miss to X
takes buffer 0, and a second write to X takes buffer 1 and waits in the FIFO
behind X's store done. That store done frees buffer 0 and retires the first
write, and a third write to X takes buffer 0. The second and the third write
then hit and retire in turn while no response leaves the port, so the third
response finds the queue of two full ("write response queue overflow").
With the count, the third write is not accepted until the first response has
left.

Test: hold ``rsp_ready`` low and send full-line write hits to all four banks
until ``req_ready`` falls. No more than 24 writes may be accepted. When
``rsp_ready`` rises, each write must be answered once.

Line read held at the memory queue head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read miss can take a buffer whose old line the bank has not yet stored,
because the buffer goes back to read misses at the old line's STORE step.
Its line read therefore waits at the head of the memory queue until the
bank's ``fill_free`` for that buffer. With ``HEAD_WAIT`` at 0 the read leaves
at once, and both models fail with "fill beat reaches a buffer before its
old line is stored". In the message model (``message-head-wait``, 5 steps) a
read miss to X is filled with a zero line and granted, which queues its
store-and-read and hands its buffer to read misses. A read miss to Y takes
the same buffer, and its fill arrives before the bank has run X's
store-and-read. In the pipeline model (``pipeline-head-wait``, 13 steps) a
read of X takes buffer 2 and a read of Y waits for the only MSHR. X is
filled with one segment, and its STORE step frees the MSHR and hands
buffer 2 back. The read of Y misses, takes buffer 2 and is filled while X's
store is still queued in the bank.

Test: hold ``rsp_ready`` low with read hits of bank 0 queued ahead of a
read miss's store-and-read, send the next read miss of bank 0 so that it
takes the same slot, and let the fabric answer its line read at once. The
line read must not leave before ``fill_free`` of that slot, and both reads
must return their own data.

Store done sent early
~~~~~~~~~~~~~~~~~~~~~

A store sends store done and ``fill_free`` as it takes the array write
register only when its array write is certain within two cycles. With
``EARLY_CHECK`` at 0 (``pipeline-early-store-done``) every store sends them
at once, and the model fails in 12 steps with "write beat reaches a buffer
before its old line is stored". A write miss to X takes buffer 0, is filled
with one segment and stored. The store takes the write register behind a
read that waits for the response port, and its store done frees buffer 0.
A second write to X takes buffer 0, and its beat reaches the buffer before
the store has read it.

Test: queue read hits of bank 0 whose responses are held by ``rsp_ready``,
then let a write miss's store reach the head of the bank's command queue
behind them. Store done and ``fill_free`` must not come before the array
write, and a write accepted into the freed slot must leave the stored line
intact.

Guards that the models do not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two guards of the hand-over can be turned off without any run finding an
error. Both runs are kept in ``make model`` as checked runs, so that a later
model that reaches the case shows it.

A write's pick skips a buffer that was storing in the previous cycle
(``pipeline-no-write-skip``, ``WRITE_SKIP`` at 0). The state count is the
same as with the skip (1,055,469), so the case never arises. It needs a
storing buffer offered to a read miss while a higher write buffer is free
but has a busy context, and every write buffer below the storing one busy.
A read miss only takes a write buffer as the highest one free while two are
free, so the storing buffer is never buffer 0, and with two write buffers
the free one above it does not exist. That takes three write buffers and
about seven requests, more than this model can search. Here the model is
too small. The slice, with six write slots, can reach the case, so the
guard stays.

Store done goes after every other message in the bank's message queue
(``message-store-in-order``, ``STORE_LAST`` at 0). The run passes (see
*Runs*). The order serves throughput, because the top needs a read miss's
store done only to hand the buffer back to writes. No rule of the protocol
depends on it, so the guard is not needed for correctness, and the model is
not too abstract for it.

A third rule of the early release is no longer reached either. With
``CONTEXT_OFFER`` at 0 the four-request run (with ``ROTATION_HOLD`` at 0)
finds no error, with the same 13,039,025 states as the run as written, so
a read miss is never offered a buffer whose context is busy. Buffer 2 now
goes back to read misses at the STORE step, and with one MSHR a read miss
takes a write buffer only in the cycle right after a STORE step. The plan
variant ``pipeline-read-context`` was therefore dropped from ``make model``,
and the rule stays in the specification and in the model. The run took
234 s on 4 threads and was run once.

Decisions
---------

The specification left these points open. The models take the choice given
here, and the RTL should take the same one or have it checked.

* A line whose eviction is in flight is not locked. Its segments are freed and
  its tag cleared when the eviction is issued. The bank's in-order queue keeps
  any earlier read ahead of a store into those segments, and the memory queue
  keeps the eviction's writebacks ahead of a later read of the line. The bank
  sends no message when an eviction ends, so a lock could not be released
  anyway.
* The memory queue reserves one write entry for each dirty sector when the top
  issues an eviction, in issue order, and the bank's writeback beats fill those
  entries. The head leaves only when its data are in, so a read queued behind
  it never overtakes it.
* The MSHR of a write miss is held until the store done of the fill. A read
  miss releases its MSHR at its STORE step.
* A read miss is not replayed. The bank answers it in store-and-read, and
  its store done only hands the buffer back to writes.
* A slot waiter that is woken and finds no buffer again goes back to the tail
  of the slot waiters. A woken waiter that finds a buffer takes it and does
  not pass the wake on.
* The waiters of a line are woken one at a time. The next one is woken when
  the previous one has passed the lookup without locking the line again.
* Line locks, waiter lists and the MSHR count are read at E2, not at E1, so the
  decision to wait is made on the state after every earlier event. This is the
  recheck of the wait condition on entering the replay queue.
* A grant of zero segments (a zero line) still sends a store command, so that
  every fill and every growing write ends with a store done.
* The run search may take any free run, and the window search must try every
  start, beginning at the replacement victim's pointer, so that "no window"
  means that every window covers a locked line. The message model takes the
  first free run and then the first clear window from segment 0.
* A victim way is any unpinned way, an unused way first.
* The bank frees at most one buffer a cycle, because its message queue sends
  one message a cycle.
* A request that does not enter E1 in the cycle after its acceptance waits in
  the FIFO, and the input register takes the next request. While the FIFO
  holds a request, every new request joins its tail, and a held write at the
  head holds back every request behind it, reads of other lines included.
* A write's context is busy from the arrival of its last message. The slice
  marks it busy at the edge after the arrival, which is also the first edge
  at which the buffer can be taken, so the two come to the same.
* A write that enters E1 again from a replay writes its context again, with
  the same line and ID.
* A read miss writes no write context. A write's message is told from a fill's by whether a read miss holds the
  buffer as the message heads for E1, as the slice's payload register does.
  With read misses kept off busy contexts and writes kept off storing
  buffers, a write's buffer cannot hold a fill before the write's message
  has passed, so this test cannot go wrong.
* The memory queue marks a buffer storing at the same edge as the input
  stage, one cycle after the STORE step, which is always before the store
  reaches the bank. The models set the mark at the STORE step.
* The write response queue has two entries, one for each write buffer, as the
  slice's 24 entries are one for each write slot. A response leaves at any
  later cycle.
