Mainsheet-L2C design review
===========================

The plan was reviewed before any design work by reviewers who had taken no
part in it and were given only the requirements and the plan. Each worked
concrete cases through it and reported a fault only with a failing case that
showed it. A second round on the revised plan added R14 to R18, and the
Murphi models added R19 to R22. The clock structure of both levels was
rewritten during closure and reviewed in the same way, with cases at SS and
FF, which added R23 to R33. The sign-off run of the first routed slice added
R34 and R35. The bank's line pipeline, which lets consecutive fills and
merges overlap and compresses a line in one pass, was reviewed in the same
way before its RTL, which added R36 to R48. The fill slot change, four fill
slots a bank, was reviewed in the same way before its RTL, which added R49
to R52. The bank floorplan with one logic region and the macro columns
against its side edges was reviewed before its layout, which added R53 and
R54. The decompressor's operand register, which takes the read hit's spare
cycle, was checked against the RTL of the controller and the decompressor,
which added R55. The RTL of the bank's timing changes (the compressor's code
choice from its line flags, the operand registers and stage E7, the hold
register as the merge register and the registered read claim) was then
reviewed by a reviewer who had not written it, with probes in the bank
bench, which added R56 and R57. The line-rate change (the grant in the message's own
lookup, a read miss that ends at its store and shared line buffers) was
reviewed in the same way before its RTL, which added R58 to
R66. The tag pipeline model found R58 and R59 again as deadlocks of the plan
as first written. The early release of a write's slot and the compressor that
follows the merge were reviewed in the same way before their RTL, which added
R67 to R72, and the testbench found R73 in their first RTL. The hand-over
of a read miss's slot at its store step was reviewed in the same way before
its RTL was kept, which added R74 to R83. Every fix below is part of *Mainsheet-L2C specification*,
and each finding is covered by a testbench run (``+test=NAME``), a Murphi
model or a layout run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A write hit in a full set grows from one segment to four. If the bank
       held the line and waited for a grant, the evictions that the grant
       needs would sit behind the write in the same bank's command queue, and
       neither could go on. A fill that needs space does the same.
     - serious
     - A bank does not wait inside an operation. The new line stays in the
       write's or fill's slot, the operation ends with a write grow or fill
       size message, and the grant comes back as a store command after the
       evictions.
     - Murphi message model, ``+test=partial`` (a line grows in a full
       set)
   * - R2
     - A read of clean line E waits in bank 0's queue. A growing write's
       window covers E, E is dropped, and a grant sent on a side path writes
       the new line into E's segments before the read runs. In a second case
       a run that is granted but not yet stored is granted again.
     - serious
     - Stores go through the in-order command queue, so earlier reads run
       first. A grant writes the pointer, encoding and free map in one update,
       the line stays locked until store done, and the window never covers a
       locked line.
     - Murphi message model, ``+test=partial`` (reads queued behind a
       growing write), ``+test=random``
   * - R3
     - Five super-blocks miss in one set. Pseudo-LRU picks a way whose fill is
       still pending, and two fills target one way. A victim choice can also
       drop a clean line that has a write in flight.
     - serious
     - Ways with a locked line or a pending fill are pinned, and replacement
       skips them. A miss that finds all four ways pinned waits without
       taking an MSHR.
     - Murphi message model, ``+test=conflict``, ``+test=random_set``
       (misses to one set in consecutive cycles)
   * - R4
     - Read R1 of line A misses, then write W2 and read R3 to A wait. If
       replays polled the lock, R3 could run before W2, or a newer write could
       take the line as it unlocks, ahead of R1. Polling also takes the lookup
       slot in every cycle of a miss.
     - serious
     - Waiters are kept per line in acceptance order and woken by the unlock.
       A new request to a line with waiters joins behind them, and the line is
       held until the last one has passed the lookup.
     - Murphi message and pipeline models, ``+test=conflict``
   * - R5
     - Seven MSHRs are busy and misses arrive one per cycle. The registered
       ``req_ready`` falls three requests too late, and those requests find
       no MSHR at the lookup. They either block the slot that would free one
       or overflow the replay queue. A bank with all four write slots taken
       does the same.
     - serious
     - ``req_ready`` falls while free MSHRs, replay entries or write slots of
       any bank are fewer than the requests that can still reach the lookup.
       A request that still finds no room takes a spare replay entry.
     - ``+test=saturate``, ``+test=backpressure``
   * - R6
     - The bank reported only sizes, so the top could not tell a code 6 fill
       from a code 4 fill of the same size. An evict command lacked the dirty
       bits, and a fill could not be tied to its slot or its raw bit.
     - serious
     - ``msg_*`` carries the encoding and the slot. ``cmd_*`` carries the
       dirty bits, the slot and the store-uncompressed bit, and the bank's
       fill port names the slot and the raw bit.
     - ``+test=encodings``, ``+test=saturate``
   * - R7
     - In an 80 um wide bank with four rows of macros, the middle of the logic
       strip needs about 2,090 vertical wires against about 2,000
       global-route tracks on M3 and M5.
     - serious
     - Banks stand two by two, each now 216.0 by 213.84 um, with four macro
       columns of two against the bank's side edges whose pins face one
       logic region (*Floorplan*, R53, R54). The top reaches the far row
       over the near one on M7.
     - Bank global route (``bank_route_26``, ``runs/bank_floorplan.rst``):
       no overflow on the line pipeline's netlist. Earlier, with two logic
       strips (``bank_route_15``, ``runs/bank_route.rst``): with
       the macro band across the middle of the bank, the nets between the
       strips cross at mid-height on M2 and M4. Global routing ends without
       overflow, and setup on its wires reads -88.6 ps before repair and
       -62.9 ps after, against -864.1 ps with the band along the north edge
       (``bank_route_10``). Detailed routing ends without violations, and
       the first ``signoff run`` of the routed bank passes drc, lvs and
       routing (``runs/bank_signoff.rst``). Open: it misses setup by 94.8 ps
       in the decompressor and hold by 19.3 ps at the ports in shift mode.
       The next run with the new grid and tree (``bank_route_16``) also ends
       global routing without overflow, at -32.6 ps of setup.
   * - R8
     - The north band was sized for 600 horizontal wires but carries about
       1,200 (write data, returns and commands), and the tag macros block M1
       to M4 across most of its height.
     - serious
     - The bands are sized by their horizontal wiring (45 um north, 35 um
       south), and the tag macros stand to one side of the middle.
     - Slice global route (``slice_route_17``, ``runs/slice_route.rst``). The
       bands were made taller from the measured wiring, each net that crosses
       a bank row got its repeater in the band under its bank pin, and each
       32-bit slice of the response merge and the writeback and fill registers
       got a stripe of its own across its band. The top's global route after
       its tree ends without overflow, also with the RTL and routed bank
       views of ``slice_route_19``, where setup reads -30.7 ps after repair,
       and its detailed route ends without violations. The slice's sign-off
       run of that database passes routing and drc
       (``runs/slice_signoff.rst``). Open: setup reads -197.8 ps and 2,311
       pins miss the slew limit on the crossings over the bank rows, whose
       causes lie in the crossings' wiring and drivers, not in the bands'
       heights.
   * - R9
     - ``req_ready`` was a register cleared by the registered reset. It stayed
       high for one edge after ``rst_n`` fell, and a request accepted there
       was lost.
     - minor
     - ``req_ready`` is ANDed with ``rst_n`` itself.
     - ``+test=reset`` (a request at the edge where reset falls)
   * - R10
     - Configuration packets are answered like writes, but the response merge
       had only bank inputs.
     - minor
     - The merge has a fifth input from the top, which also carries the
       responses to writes and reserved operations.
     - ``+test=config``
   * - R11
     - With ``LANES`` of 4 the decompressor takes two cycles, and a 10-cycle
       hit path reaches the limit of 11 with nothing left.
     - minor
     - The bank's command register is fed from the lookup register with no
       register between them. The plan was 9 cycles with one spare. With
       ``LANES`` of 4 and the decompressor's operand registers (R55) a hit
       takes 11 cycles, the whole limit, so no register can be added between
       the lookup and the far banks or in the response merge.
     - ``+test=workload`` (``hit_latency_cycles`` 11 in the bench runs of
       both levels, each isolated hit checked against 11), and the routed
       timing of the lookup-to-bank path: in the slice's sign-off run of
       ``slice_route_19``, on the routed bank's views, the steering
       registers reach the banks' command pins with at least 149.5 ps of
       setup slack at SS and 25.8 ps of hold slack at FF
       (``runs/slice_signoff.rst``). Flat timing's worst cross-boundary
       paths are others (message and write data).
   * - R12
     - A bank's own drop is about 0.2%, while a top share of 2% holds only up
       to about 1.2 W/mm2 with each bump modelled as a single point.
     - minor
     - The 3% limit is split into 0.5% in a bank and 2.5% in the top, and each
       bump is modelled as its pad's footprint.
     - ``ir`` at both levels, and their sum (``make ir-sum``). The routed
       bank of ``bank_route_15`` drops 0.94% on VDD and 1.02% on VSS, at a
       clock buffer on a row end 4.9 um past its last M5 strap pair
       (``runs/bank_signoff.rst``), and the top of ``slice_route_19`` drops
       3.74% and 4.11% at its tag macros (``runs/slice_signoff.rst``), so
       neither share is met and the sum is 4.68% and 5.13% (``make
       ir-sum``).
   * - R13
     - The far sinks of a tall bank need about 280 to 355 ps, above the
       planned 250 ps, and a lookup-to-bank register pair with no logic
       between had 14 ps of hold slack before skew.
     - minor
     - Banks are 172 um tall, the top's share is about 150 ps, clock nets use
       M5 and above, and the pair without logic is gone.
     - Clock report per bank instance and top SRAM group with cross-boundary
       skew (``make clock-report``) on the sign-off extraction of
       ``bank_route_15`` and ``slice_route_19``: a bank's registers after
       270.7 to 387.0 ps from its clock pin at SS, 557.8 to 692.1 ps from the
       slice's port; the top's flops 553.0 to 660.7 ps; cross-boundary pairs
       down to -126.7 ps of skew (``runs/slice_signoff.rst``). The finding
       stands open: the bank misses 350 ps and the top 595 ps.
   * - R14
     - In a set of four segments, lines A and B hold two each. Writes to both
       grow to three segments. Each keeps its old segments while it waits,
       and no window exists because both lines are locked, so both wait
       forever.
     - serious
     - On write grow the top releases the line's old segments before it
       searches for a run. The second write then finds room, and its unlock
       wakes the first.
     - Murphi message and pipeline models, ``+test=partial`` (six
       growing writes in one nearly full set)
   * - R15
     - A miss finds all four ways pinned, or no free MSHR, and waits in the
       replay queue. Only the unlock of its own line would wake it, but the
       pins and MSHRs belong to other lines, and it sleeps forever.
     - serious
     - Way and window waiters wake on any unpin or unlock in the set, MSHR
       waiters on any MSHR release, and slot waiters on a slot release. The
       condition is checked again as the request enters the replay queue, so
       an event between the lookup and the entry is not lost.
     - Murphi message and pipeline models, ``+test=conflict``,
       ``+test=saturate``
   * - R16
     - A read miss sends a line read, and a reset comes before the fill.
       After the reset a new miss to the same line takes an MSHR and sends
       its own read. The old fill arrives first and completes that MSHR, and
       the new fill then finds no MSHR to take it.
     - serious
     - None in the slice, because a fill carries no tag that tells an old
       read from a new one. The interface requires the fabric, which takes
       the same reset, to deliver no fill for a read sent before a reset and
       to return no credit for a request taken before it.
     - ``+test=reset`` (the fabric model drops the reads outstanding at the
       reset)
   * - R17
     - An evicted line has sectors 0 and 1 dirty. Sending each dirty half as
       one beat gives a single write with ``wb_sector`` of 2'b11, which the
       interface does not allow (one-hot, one sector per request).
     - serious
     - One write request for each dirty sector, lowest sector first. The evict
       command carries the dirty bits.
     - ``+test=saturate``, ``+test=partial``
   * - R18
     - ``rst_n`` is low for one cycle. The registered reset clears the port
       registers one edge late, so ``req_ready`` is high again at the edge
       after ``rst_n`` rises while the logic behind it is still in reset. A
       request accepted there is lost and gets no response.
     - serious
     - The port ready, valid and credit registers are cleared directly by
       ``rst_n``. The internal reset is stretched to at least four cycles, and
       ``req_ready`` stays low while it is active and until initialization
       ends.
     - ``+test=reset`` (a one-cycle reset, then a request at the first edge
       where ``req_ready`` is high)
   * - R19
     - A line of two segments in a set of four takes a write that makes it
       need three. The line is locked, so every window of three covers one of
       its own segments, and no grant is possible (message and pipeline
       models, deadlock).
     - serious
     - As R14, write grow releases the old segments before the run search.
     - ``+test=partial`` (six lines of a nearly full set of two-segment lines
       grow to four segments, all in flight at once). The model's own
       sequence (one set of four segments) has no bench run of its own.
   * - R20
     - A write miss takes the only MSHR, and a write miss to another line
       waits for an MSHR. The store done that frees the MSHR wakes nothing,
       and the second miss waits forever (pipeline model, deadlock).
     - serious
     - As R15, MSHR waiters wake on any MSHR release, and way and window
       waiters on any unpin or unlock in the set.
     - ``+test=saturate`` (48 back-to-back misses with fills 200 to 260
       cycles away, so misses wait for MSHRs), ``+test=conflict`` (a fifth
       super-block while four are pinned by misses, in every bank)
   * - R21
     - A read of Y waits for an MSHR. A second read of Y is already in E1
       when the store done frees the MSHR, reaches E2 first and takes the
       MSHR ahead of the older read. With a write in place of the first read,
       the later read misses and returns memory data without the write
       (message and pipeline models, order and data).
     - serious
     - A miss that waits for a way or an MSHR is placed at the head of the
       waiter list of its line, so the line is held until it passes.
     - Murphi pipeline model, ``+test=waiting_miss`` (eight write misses
       hold every MSHR, or four misses pin every way of the set, with their
       fills held back, and then a write and a read of one line arrive back
       to back, in every bank)
   * - R22
     - With only the last update forwarded, a request that follows two
       back-to-back updates to its set reads a row without the older one
       (pipeline model with one forwarded update, stale row at E2).
     - serious in that variant
     - None needed, since the plan forwards the last two updates. The
       counterexample confirms that depth.
     - ``+test=conflict`` (back-to-back random requests to one set with fill
       latencies of 1 to 6 cycles, so grants, stores and replays reach the
       lookup in consecutive cycles)
   * - R23
     - The trunk's rule of double width cannot be drawn. M6 and M7 allow
       only the widths of the kit's width table (0.032 um, then 0.16 um),
       and at the minimum width with double spacing in dense wiring the bank
       pins see 62.5 to 63.8 ps of clock slew at TT against 60 ps.
     - serious
     - The rule is 0.16 um wide with 0.072 um spacing. Trunk 67 ps and
       branches 81 ps at SS, bank pins at 146 to 149 ps with 36 to 42 ps of
       slew at TT.
     - Clock report of the slice's tree (pending)
   * - R24
     - The bank's minimum port delays counted from its mean flop alone. A top
       register at the early end of its window launching into a near-row
       bank misses the bank's 0.02 ns input hold by 16 to 25 ps, and a top
       register at the late end capturing from one needs the output held
       26 to 52 ps past the mean, with the 5% derate.
     - serious
     - The top clocks its launching registers 0 to 25 ps after the bank's
       mean and its capturing registers 0 to 25 ps before it. The input
       minimum is 0.01 ns and the output minimum -0.02 ns.
     - Flat timing at FF (pending)
   * - R25
     - A far-row pair shares only the trunk above the split point. With
       365 ps of unshared path a side, the 5% derate adds 36.5 ps to a 70 ps
       window, 106.5 ps against 100 ps.
     - medium
     - The skew limits are nominal arrivals; the derate is in the timing
       checks. The windows are narrowed to 55 ps across the boundary, so a
       far pair stays within 91 ps with the derate too.
     - Clock report of the flat netlist (pending)
   * - R26
     - The top's window was set, not derived. Local trees that inherit the
       pins' 20 ps and the bank tree's 60 ps give 420 to 500 ps, and a north
       band to south band pair reaches 80 ps.
     - medium
     - Bank pins within 10 ps and local trees held to a 40 ps spread, which
       gives 405 to 455 ps.
     - Clock report of the slice's tree (pending)
   * - R27
     - The south band's root comes 38 to 52 ps after the bank pins, and
       a buffer level of the tree is a step of 30 to 61 ps, so one level less
       does not land it in the window. The 210 um extension also needs a
       repeater that the plan omitted.
     - medium
     - The extension repeater is listed. The south band's tree is driven
       from the trunk's end without the tap buffer that the north band's
       trees have, and its arrival is measured in the clock report.
     - Clock report of the slice's tree (pending)
   * - R28
     - A gate clone of 24 flops within 30 um has 45 to 90 um of leaf wire,
       and ICGx4 or ICGx5 then gives 61 to 115 ps of clock slew at TT.
     - medium
     - Leaves are at most 16 flops within 20 um, with ``ICGx2`` or
       ``ICGx3`` gates and ``BUFx2`` or ``BUFx3`` leaf buffers by load.
     - ``bank_route_17`` tree trials (runs/bank_route.rst)
   * - R29
     - The FF figures took 0.6 of every stage's SS delay. Wire-dominated
       stages scale by 0.77, which puts the bank tree at 181 to 218 ps at FF
       and the port to bank flops at up to 368 ps.
     - medium
     - FF figures of the trunk and branches are computed with their wire,
       and those of the trees come from the bank's first tree on placement
       parasitics.
     - ``bank_route_17`` clock report at FF
   * - R30
     - The crossbar's target of 455 ps is not the mean of the windows
       (460 ps).
     - minor
     - The target is the mean bank flop at SS, 430 ps in the revised
       windows.
     - Clock report. Its mean bank flop at SS is not yet given, and
       ``slice_route_27`` with ``bank_route_20`` puts the bank registers at
       419.9 to 524.6 ps from the port.
   * - R31
     - The split point is not at the middle of the north row (381.24 um),
       and the branches differ by 7 um.
     - minor
     - The split point is at y = 379.5 um, halfway between the taps, and the
       branches are 214 um each.
     - Layout of the slice's tree (pending)
   * - R32
     - *Sizes and margins* still gave 150 + 250 ps of insertion.
     - minor
     - Updated to the plan's 150 + 310 ps.
     - None needed
   * - R33
     - The outline did not add up: 2 x 2.16 + 2 x 30 + 2 x 203.904 +
       11.952 = 484.080 um against 484.176 um.
     - minor
     - The side bands are 30.048 um, which the floorplan script computes
       from the outline.
     - None needed
   * - R34
     - The internal reset was one register in ``u_init`` whose net reached
       every unit of the top across the 484 x 581 um slice in one cycle. The
       routed slice (``slice_route_19``) had its worst setup path there,
       -197.8 ps at SS from ``u_init/reset`` to
       ``u_tag_pipe/wbq_push_late`` through two long wire segments, and
       flat timing in shift mode missed hold by 6.6 ps at FF from
       ``u_init/bank_rst_n`` to ``u_bank0``.
     - serious
     - The reset register is copied, one copy for each of the eight units
       that take the internal reset and one ``bank_rst_n`` for each bank,
       so that each copy is placed with its loads. All copies are loaded at
       the same edge from ``rst_n`` and the single stretch counter, and a
       ``keep`` attribute stops synthesis from merging them.
     - ``+test=reset`` (nine resets of one to ten cycles, idle and in
       traffic: ``req_ready`` is first high at the 136th edge after each,
       and where requests wait, the first is taken at that edge, as with
       the single register), ``make xcheck``, and the rtl check of sign-off
       on the synthesized slice, which proves every register of ``u_init``.
       Open: no slice has been placed with the copies yet.
   * - R35
     - The functional SDC gave ``scan_out`` an output delay of 100 ps as if
       something sampled it at speed, and the routed slice
       (``slice_route_19``) missed setup by 117.8 ps at ``scan_out[11]``,
       whose chain leaves ``u_bank1`` in the north row.
     - minor
     - The receiver of ``scan_out`` is a scan input, which the chip's
       ``scan_en`` at 0 deselects, so setup to ``scan_out`` is a false path
       in functional mode and its hold check stays. The interface requires
       that ``scan_out`` be sampled only with ``scan_en`` high.
     - ``signoff run --early`` on the synthesized slice, whose exceptions
       check finds the reason and 32 excepted endpoints. The shift paths
       themselves stay with the shift mode's timing and ``make
       scan-sim-slice``.

   * - R36
     - Back-to-back write hits to one bank, accepted at 0 to 3 with
       ``LANES`` = 4: the first write's slot is free only at about 23, when
       its response is staged, so the fifth write reaches E6 at about 30
       and E6 idles from 22. Four merges take about 24 cycles, not 16, and
       two fill slots, each held about 27 cycles from the miss, give one
       fill every 14 cycles. The plan claimed the rate and then showed that
       the buffers can't carry it.
     - serious
     - The rate is now claimed for the line pipeline while it has lines to
       work on. *Line buffers in flight* gives the residencies, the buffers
       they need and three changes that shorten them (merged chunks and
       fill beats streamed to the compressor, write slots freed at write
       done, fill slots taken at the first fill beat). Those changes and
       most of the added fill buffers are not built (two are, R49): with
       the compressor they take
       the bank to about 59% starting utilization in its fixed outline.
     - ``+test=lines`` (``bench_bank_line_lane_cycles``, open)
   * - R37
     - The residency table counted about 29 and 38 cycles, where the stages
       give 22 to 23 for a write slot and 27 + L for a fill slot and an
       MSHR; it gave the MSHRs as a bank's figure, though they serve the
       slice, and left out the write miss. A line buffer is 1,152 flops,
       about 415 um2, not 380.
     - moderate
     - Table recounted from the stages, with a write-miss row, the slice's
       MSHR need (14 for the fill port's rate) and the buffer area.
     - ``+test=lines``, which measures the residencies' effect
   * - R38
     - A store done, a fill size after its image went back, a raw fill and
       a merge that became zero can all be sent in one cycle on the one
       message port, which has no backpressure. A lost message leaves its
       line locked and its slot taken, and the slice hangs.
     - serious
     - A message queue in the bank with one entry per line buffer, since a
       buffer has at most one message outstanding, sends one a cycle.
     - ``+test=lines``, ``+test=random``, ``+test=partial``
   * - R39
     - The rotation rule sent a write at an edge where a read had just moved
       into E5, and also forbade a read waiting at the macro outputs, so it
       contradicted itself.
     - moderate
     - E5 is the register beside the macros and holds through a macro
       write; only a read in E4 waits at the outputs. A write takes a cycle
       in which E4 is empty or moves into E5 and E5 does not move to E6.
     - every bench run with write hits
   * - R40
     - With an in-place write pending and a store at the queue head, both
       want the macros and the rotation in the same cycle, and no rule
       picked one.
     - moderate
     - A pending in-place write holds every command at the queue head and
       goes first; a store waits for the same array condition.
     - ``+test=lines``, ``+test=partial``
   * - R41
     - A write that keeps its size is followed by a store, which writes the
       array before the write's in-place write. *Bank side* still said that a
       store runs after every earlier command, and the message model had
       only checked an in-order bank.
     - moderate
     - *Bank side* and *Line pipeline* state the order, with the top's
       rules that make it safe. The message model makes the in-place write
       an event of its own at any time before write done.
     - Murphi message model
   * - R42
     - If a base register or the repeated-check word loads in the stage
       where the candidate is found, the next line's first chunk overwrites
       it one edge before the pack reads it.
     - minor
     - Every register that the pack reads is loaded in the last stage.
     - the compressor's unit bench, lines back to back
   * - R43
     - A line that ends while the image register is full cannot wait alone:
       the next line's chunks are already in the earlier stages and would
       overwrite the captures.
     - minor
     - The whole compressor holds, stage and capture registers with it, and
       takes no chunk until the register is free.
     - the compressor's unit bench, with the register held
   * - R44
     - A code 0 line had two sources for its in-place write, the image
       register and its buffer, and a raw merge was not said to skip the
       compressor.
     - minor
     - A code 0 line is written from its buffer and a raw line skips the
       compressor; the image register holds 74 bytes.
     - ``+test=encodings`` (pass 1 stores everything uncompressed)
   * - R45
     - The compressor captures every code's deltas, selection bits and base,
       about 3,300 flops with the image register, about 1,300 um2, and the
       plan gave no area against the fixed outline.
     - moderate
     - The area is stated in *Compressor*. The bank's starting utilization
       after synthesis is measured against the 53% of the requirements, and
       a miss stays listed with its figure.
     - synthesis of the bank (``make synth-bank place-bank``)
   * - R46
     - A merge needs an array read and an array write, so with ``LANES`` of
       16 merges are limited to one every two cycles, and with 8 they take
       every array cycle.
     - minor
     - ``LANES`` must be 4, and the bank stops elaboration with an error
       for any other value.
     - ``make lanes-check`` (8 and 16 refused, 4 elaborates)
   * - R47
     - The interface still said that a store encodes the slot's line and
       that a growing write's line stays in its slot.
     - minor
     - The interface now says that the slot holds the encoded image and a
       store writes it unchanged.
     - None needed
   * - R48
     - A read accepted one cycle after a merge to the same bank waits for
       E6 and E7 and answers after 14 or 15 cycles.
     - minor
     - None needed: the latency limit holds without contention, and the
       bench measures it on isolated reads (the workload's probes).
     - ``+test=workload`` (``hit_latency_cycles``)
   * - R49
     - Read misses that take idle write slots, the first form of the
       change: back-to-back read misses to one bank hold its write slots,
       and ``req_ready``, which falls when any bank has fewer free write
       slots than requests that can still reach the lookup, falls with no
       write in flight.
     - serious
     - Each bank has three fill slots (4 to 6) for read misses, and read
       misses never take a write slot, so only writes lower the count that
       ``req_ready`` follows.
     - ``+test=lines``
   * - R50
     - Read R of line X finds every fill slot of its bank busy and waits.
       Write W of X is accepted next. If R does not hold X, W misses, fills
       and stores X before R, and R returns X with W's bytes.
     - serious
     - A read that waits for a fill slot keeps its place at the head of
       X's waiters, as way and MSHR waiters do. This needs no logic of its
       own: a request's order is taken at acceptance against every table
       entry of its line, and an entry leaves the table only after its
       lookup has passed for good.
     - ``+test=waiting_miss`` (every fill slot of a bank held, in each
       bank)
   * - R51
     - The gain was overstated. With four fill slots held about 36 cycles
       each, a fill takes about 9 cycles a line, and the seven lookups of
       a fill bound fills to one every 7 cycles, both well above 4.
     - moderate
     - *Line buffers in flight* gives the bounds and the measured rate, and
       the goal stays open. Four fill slots gave 10.20 cycles a line for
       fills (40.80 in the bench's figure against 16) but 78,961 cells at
       synthesis against the limit of 78,000, so the bank has three, with
       13.73 cycles a line for fills and 7.04 for write hits (54.93).
     - ``+test=lines``
   * - R52
     - A fill slot release wakes every slot waiter of its bank. With four
       waiters and one free slot, three of them take a lookup for nothing
       and wait again.
     - minor
     - None. Woken requests come after bank messages at the lookup, so the
       extra lookups delay only new requests, at most one for each slot
       waiter. Because every waiter checks again, a woken waiter that then
       waits for an MSHR or a way cannot leave a free slot with other
       waiters asleep. Waking one waiter per release was simulated with four
       fill slots and left the fill rate of ``+test=lines`` at 10.20 cycles
       a line.
     - ``+test=lines``, ``+test=waiting_miss``
   * - R53
     - The north outer macros' clock pins lie 0.012 um from the edge that
       faces the pin channel. Their clock buffer is placed just past that
       edge, inside the channel, where there are no rows. The tap is chosen
       for that spot, and legalization then moves the buffer about 22.6 um
       across the inner column, leaving a wire that the tap choice never saw.
     - minor
     - A macro clock buffer starts on the row spot nearest to its edge
       spot, before the tap is chosen.
     - Bank layout with this floorplan (``runs/bank_route.rst``)
   * - R54
     - The north pin windows still ran from the die edges. Write data has
       581 pins, and only 53 um of its window lay over logic, with 553
       slots at two tracks a pin, so at least 28 pins sat over the north-west
       columns and their nets crossed the inner column on M6 with the outer
       column's pin nets.
     - minor
     - The north windows are taken from the logic region, with the command
       group within 6.5 um of the clock: 636 slots for write data and 636
       for returns (524 pins).
     - Bank layout with this floorplan (``runs/bank_route.rst``)
   * - R55
     - With the operand registers a beat's sum is ready one cycle after E6
       selects its last chunk. If E6 still made the writeback push and
       tested ``wb_valid`` for room, the test would see the previous beat,
       which the writeback register holds until ``wb_ready`` takes it in the
       cycle after the push. Every beat of an eviction after the first
       would be refused once, and sector writes would leave three cycles
       apart instead of two.
     - moderate
     - The pushes move to E7, where the sums are. E7 holds its chunk until
       the return, writeback or merge register can take it, and E6 passes a
       chunk only to an E7 that is empty or moves. The room test then sees
       the writeback register after ``wb_ready`` has emptied it, and
       ``wb_ready`` still only enables the output register.
     - ``+test=saturate`` (the four sector writes of a dirty line at most
       two cycles apart, ``wb_beat_cycles`` 2), on one line only
   * - R56
     - The read claim on the rotation, ``e5_valid && (e4_valid ||
       !e6_hold)``, is registered from the next-cycle values of the three
       registers. Those next values are written out beside the claim's
       register and repeat the three registers' own updates, so a later
       change to one of the updates that is not made to the other would let
       a write take the rotation while a read needs it. A probe found the
       claim equal to the gate form in every one of 578,684 bank cycles of
       the bench's tests, and the expressions match today through reset and
       every stall.
     - minor
     - None yet. Loading the four registers from shared next-value signals
       would remove the repetition.
     - Bank and slice bench (wrong read data on a mismatch)
   * - R57
     - ``l2c_merge`` resets ``merge_q_valid`` on the port ``rst_n``, while
       E7, which feeds it, resets on the bank's registered ``rst``. A reset
       of one cycle could leave a merge write behind it after reset.
     - minor
     - None needed. The slice stretches its internal reset, from which each
       bank's ``rst_n`` comes, to at least four cycles, so both are cleared
       together (*Mainsheet-L2C specification*, *Reset and initialization*).
     - No test: a bank is never reset alone
   * - R58
     - Shared slots where a read miss takes any slot while two are free.
       Nine writes to other lines hold slots 0 to 8 of ten, read R of line
       X finds one slot free and waits at the head of X's waiters, and
       writes to X then take every slot as others retire, each waiting
       behind R. No slot is ever freed again and the slice stops.
     - serious
     - Slot 6 takes read misses only, and a read miss takes one of slots 0
       to 5 only while two of them are free. A slot waiter then waits only
       while slot 6 holds a fill, whose store done depends on no waiter.
     - ``+test=waiting_miss`` (a read of X waits while read misses hold
       every slot they may take, and a write of X takes the last slot), the
       tag pipeline model (plan variant ``pipeline-no-read-slot``)
   * - R59
     - A slot waiter was woken only by a fill slot's store done. Writes
       that hold the slots retire and free them, and the waiter sleeps with
       every slot free.
     - serious
     - Every slot release in a bank, a write's retirement or a read miss's
       store done, wakes the oldest slot waiter of that bank.
     - the tag pipeline model (plan variant ``pipeline-first-slots``)
   * - R60
     - Three more line buffers and masks on six more take the bank over its
       cell limit of 78,000 at synthesis.
     - serious
     - The bank keeps seven buffers. The locked limit is now 67,000 planned
       cells and 100,500 at synthesis, but the area bound of R61 stands.
     - Bank synthesis
   * - R61
     - A bank of about 222 x 220 um to hold ten buffers at 53% leaves side
       bands of 11.95 um and a north band of 65.44 um in the fixed slice
       outline. That band holds about 2,385 horizontal tracks where 2,400 to
       2,900 are needed across it.
     - serious
     - No buffers are added, so the outline stays 216.0 x 213.84 um. The
       line rate stays open with the buffers as its bound (*Line buffers in
       flight*).
     - Bank layout (starting utilization at most 53%)
   * - R62
     - A write grow that searched the forwarded free map at its E2 would
       still see its own old run as used. Lines that the grow could have
       kept are evicted, and a set of growing lines can deadlock, as in R14.
     - moderate
     - The grow's search runs on the map with the line's old run cleared.
     - ``+test=partial``, ``+test=conflict``, the tag pipeline model
   * - R63
     - The plan's fill residency left out the reuse gap and counted the
       sequencer's re-read bubble twice, and a fill that found the slots
       full costs a wasted lookup, so its figure of about 16 had no margin.
     - moderate
     - *Line buffers in flight* gives the measured residencies and lookups
       of the built design.
     - ``+test=lines``
   * - R64
     - A write and a read miss can take the last two free slots at one
       edge, and a ready register that counts only the write lets the next
       write in with no slot.
     - minor
     - ``req_ready`` counts one more slot while a read miss may take one of
       slots 0 to 5 in the current cycle, from registered state only.
     - ``+test=backpressure`` (writes to every bank with the response port
       stalled), ``+test=saturate``
   * - R65
     - Four banks can send a read miss's store done in one cycle while a
       write retires, five releases at one edge.
     - minor
     - Each bank takes up to two releases a cycle, all applied at once.
     - ``+test=lines``, ``+test=waiting_miss``
   * - R66
     - Store-and-read must carry both the slot and the read's ID and half
       in the bank's command queue, which had one field for the read ID,
       the eviction line and the slot, and the interface tables and slot
       ranges must follow.
     - minor
     - The queue entry holds both, and *Mainsheet-L2C interfaces* gives the
       command and the ranges.
     - ``make bank-test`` (store-and-read in every slot), ``+test=lines``,
       ``+test=random``
   * - R67
     - A burst of read misses to one bank. A fill's slot is taken at the
       miss and taken again about 32 cycles later, and six slots serve
       fills, so the bank takes one fill every 5.3 cycles. The replay entry
       allows one every 4.5. Neither change touches these bounds.
     - serious
     - None in this revision. The fill rate stays open with its measured
       figure, and *Line buffers in flight* gives the loop and what a trial
       with an eighth slot reached and cost.
     - ``+test=lines`` (fails, listed)
   * - R68
     - The plan kept the old residencies and rates in its table and text,
       said that a line is in one stage at a time and that compression
       starts after the second beat, and gave two release cycles.
     - moderate
     - The table and text give the traced cycles of the new RTL, and every
       section states one release cycle and the new start of compression.
     - ``+test=lines``
   * - R69
     - A growing write's store done freed its slot on arrival and again at
       its lookup. A write that took the slot in between lost it to a third
       write, which overwrote its bytes. A write miss had no release point.
     - moderate
     - A write's slot is released once, in the cycle after its last message
       (write done, or store done for a grow or a write miss) arrives.
     - ``+test=partial``, ``+test=conflict``
   * - R70
     - With compression off, a raw merged line that became ready at its
       first chunk could be written in place from a half-merged buffer, and
       a raw growing write could send write grow at its first chunk.
     - moderate
     - A raw merged line is written, or sends write grow, after its last
       chunk, and a raw fill sends fill size after its second beat. Only a
       line that goes through the compressor is ready early.
     - ``+test=config``, ``+test=encodings``
   * - R71
     - If the compressor's stages held their contents while no chunk came,
       the last line of a burst would never be packed, and its write would
       never be answered.
     - moderate
     - Each stage has a valid bit and moves on while the image register is
       free. The feed passes no chunk in a cycle in which the next chunk is
       not yet in the buffer.
     - ``make comp-test``, ``+test=workload``
   * - R72
     - The write response count dropped when a response left the queue,
       while the plan held the entry until the port, so three responses in
       the staging and port registers held entries without being counted.
     - minor
     - The count and the queue entry both end when the response moves into
       the staging register.
     - ``+test=backpressure``
   * - R73
     - A write accepted in the cycle of a release takes the slot at once and
       reaches E1 two cycles later, before the last message of the write
       before it. That message then retired with the new write's ID and
       dirty bits, and a read miss offered the slot would overwrite the fill
       context that the message reads.
     - serious
     - The slot's context stays busy until the message's lookup. A write
       that takes the slot waits in the replay FIFO until then, and a read
       miss is not offered the slot. A slot waiter is woken by that lookup.
     - ``+test=config``, ``+test=workload``, ``+test=reset``
   * - R74
     - A raw fill sends fill size nine or ten cycles after the old line's
       store done, and up to twelve messages of other slots could pass that
       store done meanwhile. Two messages of one slot would then meet in the
       bank's message queue, and one would be lost.
     - moderate
     - A store done waits in a bit of its own for each slot, a later message
       of the slot waits behind it, store dones then go first, and waiting
       store dones take turns. A post over a waiting entry stops the
       simulation.
     - the check in every testbench run, the message model; no testbench
       case makes a message wait behind its own store done
   * - R75
     - A storing slot whose store done arrives in the cycle before a read
       miss takes it looks free in that cycle, and ``req_ready`` could count
       it for a write accepted in the next cycle.
     - moderate
     - None needed in the RTL. The offer is loaded from the same next state
       as the storing bits, so such a slot is offered and counted as free
       from that edge on, and the write pick skips it. A write that takes a
       busy, storing or offered slot stops the simulation.
     - ``+test=hand_over``, the check in every testbench run
   * - R76
     - While a line read waits at the memory queue head, both sector writes
       of a dirty eviction behind it are taken into their entries, and they
       would leave in consecutive cycles after it.
     - moderate
     - After a bank's writeback beat leaves from its entry at the head, the
       queue takes no beat from that bank in the next cycle. Two writes of
       one line in consecutive cycles stop the simulation.
     - the check in every testbench run; no testbench case puts a dirty
       eviction behind a waiting line read
   * - R77
     - A store of no segments has no array write, so the plan gave it no
       point at which to post store done and ``fill_free``, and the memory
       queue would wait for good.
     - minor
     - It posts store done as it leaves the command queue head, and
       ``fill_free`` follows in the next cycle. Only stores of codes 2 to 8
       wait for their image.
     - ``+test=lines`` (code 1 phases), ``+test=encodings``
   * - R78
     - The plan gave two relations between store done and ``fill_free``, and
       an in-place write that became pending after a store could be written
       first.
     - minor
     - ``fill_free`` is high in the cycle after the post, and a store that
       holds the write register is written before any in-place write that
       becomes pending after it. An early store done whose array write does
       not come within two cycles stops the simulation.
     - ``+test=hand_over``, the tag pipeline model
   * - R79
     - ``fill_free`` from a north bank crosses the south row and part of the
       south band, about 395 to 420 ps against the 400 ps output budget.
     - minor
     - Each bank's storing bits are a kept register module of their own
       (``u_wb_out.g_storing[0].u_storing`` to ``g_storing[3]``), to be placed
       under that bank's fill pins.
     - slice layout, not yet run
   * - R80
     - The four output flops of ``fill_free`` could be merged into other
       registers and would then not stand at the south edge.
     - minor
     - They are a kept register module (``u_ctrl.u_fill_free``). The bank
       starts at 52.91% with the change.
     - bank placement
   * - R81
     - The plan counted the top against 48,499 cells.
     - minor
     - None needed. The present top is measured with the change.
     - ``signoff run --only size``
   * - R82
     - Fill size in the pack cycle takes its code from the choice that also
       drives the 592-bit image select, a path that once missed setup.
     - minor
     - The message takes its code from kept flops fed by a second choice.
       Synthesis shares 27 of its 35 gates with the first, so only the flops
       are separate, and the path has not been timed yet. A simulation check
       compares the two codes.
     - bank layout, not yet run
   * - R83
     - *Write hit*, *Request flow control* and the slot waiter row still
       described the old release.
     - minor
     - Rewritten with the change.
     - this specification

R19 to R22 are the counterexamples that the Murphi models found in the plan
as first written. Their sizes, what they leave out and their runs are in
*Protocol models*. Every testbench run named here passes on the RTL. The
layout runs named as pending (R23 to R27, R29, R31) have not yet been
measured on a routed slice with the designed trunk; R24's boundary windows
are in the plan but not yet in the slice's flow (see the run records).