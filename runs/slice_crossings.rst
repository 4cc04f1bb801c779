Slice timing on the routed banks: runs slice_place_40 to slice_place_46
=======================================================================

These runs look at why ``slice_route_39`` (line-rate RTL on the routed views
of ``bank_route_32``) missed setup by 191.0 ps at SS and had 1,741 pins over
the 320 ps slew limit, and try fixes on a branch that was merged into
``3d8f0a2`` with its flow changes only. Every run used the views of
``bank_route_32`` and four threads or fewer. The bank's detailed route ran beside them from
about 02:36 to 04:20, so no flow run of the slice went past the clock stage.
Global routes were run in sessions of their own on the tree databases before
03:10 and on placed databases after 05:00.

Cause
-----

The worst path of ``slice_route_39`` at SS, timed on the flow's own
extraction, which gives the same -191.0 ps as sign-off:

.. code-block:: text

   0.4308  0.6675 v u_bank2/ret_valid (l2c_bank)
   0.0316  0.6996 v chan_u_bank2_ret_valid/Y (BUFx24_ASAP7_75t_SL)    87.3 fF
   0.2775  0.9770 v cross_u_bank2_ret_valid/A                         slew 0.836
   0.1091  1.0862 v cross_u_bank2_ret_valid/Y (BUFx12f_ASAP7_75t_SL)
   0.1617  1.2479 v u_rsp_merge/rebuffer73498/Y      band, x = 128 to 331 um
   0.1885  1.4364 v u_rsp_merge/place46762/Y         arbiter, six gates
   0.0838  1.5202 v u_rsp_merge/g_lane[3].u_lane/grant[3]$_SDFF_PP0_/D

Most of the loss is in the crossing. ``cross_u_bank2_ret_valid_net`` has
216 um of M7 over ``u_bank0``, and besides that 79 um of M4 west along the
row channel, 83 um of M2 back east along the band edge and 34 um of M3 (8.1
kohm, 85 fF). The same net of ``u_bank3`` is almost all M7 (256 um, 3.5
kohm, 50 fF) and takes 117 ps with 353 ps of slew. The detour is already in
the global route guide. The bank pins stand about 0.1 um apart, so the far
row's 1,193 crossings ask for about 70% of the M7 tracks that the straps
leave over the pin row, and the global router sent a quarter of them
sideways to free M7 over the macro columns.

.. list-table::
   :header-rows: 1

   * - Bank output crossings, ``slice_route_39`` final
     - nets
     - over 20 um below M7
     - 90th percentile below M7
   * - ``u_bank2`` returns
     - 526
     - 212
     - 108 um
   * - ``u_bank3`` returns
     - 526
     - 84
     - 36 um

The slew pins follow the same pattern: 329 at ``u_bank2``'s return
repeaters (mean 0.484 ns, worst 1.385 ns at ``cross_u_bank2_ret_data_194_/A``,
whose net holds 127 um of M2 and 12.7 kohm), 322 at ``u_bank3``'s (mean
0.446 ns) and 535 at the north banks' writeback repeaters. A straight
crossing still reaches 0.31 to 0.36 ns, since its band repeater stands up to
36 um into the band at the end of the bank row's 214 um.

After the crossing, ``u_bank2``'s ret_valid runs 200 um along the band to
the arbiter, which global placement put at x = 331 um beside ``u_bank3``'s
return. The arbiter is six gates deep from ret_valid, and grant_next then
fans out to 16 lanes between x = 237 and 403 um.

``rst_n`` to ``req_ready`` missed by 15.7 ps because the AND gate stood
beside its register at x = 256 um, 74 um from the two pins (x = 182.0 and
182.3 um), and 58 ps of the 153 ps between the port delays went to wire.

Fixes kept
----------

``e280372`` spreads each bank's crossings: they go up at x stretched by 1.4
about the middle of the bank's crossing pins, and a bank output's band
repeater stands in the band's first six rows. On an in-session global route
of ``slice_route_39``'s tree database, before route repair:

.. list-table::
   :header-rows: 1

   * - Global route of the tree database
     - as built
     - spread
   * - ``u_bank2`` returns over 20 um below M7, 90th percentile
     - 209, 95 um
     - 20, 15 um
   * - write and fill data, median below M7
     - 26 to 29 um
     - 38 to 40 um
   * - crossing repeater pins over the slew limit
     - 182
     - 128
   * - ``cross_u_bank2_ret_data_194_`` wire, slew
     - 126.5 ps, 379 ps
     - 55.0 ps, 171 ps
   * - extra rounds to clear overflow, overflow
     - 10, 0
     - 3, 0

Only the inputs' jog beside the far pin grew.

``add7a2c`` and ``e871998`` put the req_ready gate and its buffers beside
the pin, and feed the gate from an input buffer of its own on the rst_n port,
on a net that repair leaves alone.

Tried and taken back
--------------------

- Channel repeaters for the input crossings (``846c493``, reverted in
  ``7579d0e``). On the global route of ``slice_place_40``'s tree database
  they gave 195 repeater pins over the slew limit against 85, since their
  inputs now stand where the unchecked bank pins did.
- The arbiter moved to the middle of the four returns (in ``e280372``,
  reverted in ``9187d62``). Its registers landed at x = 225 to 232 um while
  the lanes stayed at 237 to 403 um, so a west return went as far as before
  and an east one 130 um further.
- The arbiter written with ret_valid at its last gates (``59995a9``), its
  last stage in every lane (``9b250d3``) and each lane's own hold
  (``76e1eaa``), reverted in ``a5736b2``. All kept the grants (2,000,000
  random cycles against the merge of ``062bfa6``, and every bench run passes
  with a hit latency of 11 cycles and 64.00 bytes a cycle). With the flow of
  this branch the last form took ``u_bank2``'s ret_valid from -96.0 to +4.9
  ps at placement. It cost 1,298 cells in ``u_rsp_merge`` (8,932 against
  7,634), on a size check that already fails, and added a path from rsp_ready
  through lane 0 to the merge's last register (-10.1 ps). Every placement with
  either form was also far worse in the tag macros' reads into the tag
  pipeline, and with them ``u_tag_pipe``, whose RTL did not change,
  synthesized to 30,181 (first form) or 30,763 cells (last form) instead of
  29,982. Why synthesis of one module follows another's RTL was not found.

Results
-------

Placement figures come from a session of our own on each ``3_place.odb``,
with placement parasitics and ideal clocks. Runs 41, 45 and 46 separate the
flow from the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow, RTL
     - Worst setup, TNS, endpoints
     - ``u_bank2``, ``u_bank3`` ret_valid
     - rst_n to req_ready
   * - ``slice_route_39``, placement
     - ``a3b234e``, ``0722b45``
     - -55.8 ps, -0.11 ns, 4
     - +8.7, +127.5 ps
     - +13.9 ps
   * - ``slice_place_41``
     - ``062bfa6``, ``062bfa6``
     - -138.1 ps, -63.5 ns, 1,290
     - -41.9, +87.6 ps
     - +59.5 ps
   * - ``slice_place_46``
     - ``a5736b2``, ``062bfa6``
     - -131.5 ps, -76.8 ns, 1,324
     - -96.0, +69.4 ps
     - +60.0 ps
   * - ``slice_place_45``
     - ``062bfa6``, ``76e1eaa``
     - -263.5 ps, -259.0 ns, 1,548
     - -52.4, +56.1 ps
     - -30.0 ps
   * - ``slice_place_44``
     - ``76e1eaa``, ``76e1eaa``
     - -264.2 ps, -253.1 ns, 1,550
     - +4.9, +132.2 ps
     - +51.2 ps
   * - ``slice_place_43``
     - ``9b250d3``, ``9b250d3``
     - -224.0 ps, -174.5 ns, 1,597
     - +4.5, +194.8 ps
     - +75.4 ps
   * - ``slice_place_42``
     - ``add7a2c``, ``59995a9``
     - -164.7 ps, -155.1 ns, 1,732
     - -103.3, +47.7 ps
     - +35.5 ps
   * - ``slice_place_40``
     - ``e280372``, ``59995a9``
     - -151.9 ps, -173.0 ns, 1,933
     - -80.0, -91.3 ps
     - -36.6 ps

``slice_place_40`` went on through the tree stage: -220.9 ps after its setup
repair (``u_req_in/offer_slot[0]``), hold +15.0 ps with 6,704 hold buffers.
The RTL of ``062bfa6`` already enters placement repair at -339 ps
(``slice_place_41``) against -181 ps for ``slice_route_39``, in the tag
pipeline, the fill unit and the input stage, none of them on the response
path. Placement estimates a crossing with the average layer, so these
figures do not show the detours.

A global route in a session of its own on the placement of
``slice_place_46`` (the branch's final flow on the RTL of ``062bfa6``,
ideal clocks, no route repair) ended without overflow after 12 extra rounds.
Its crossings kept off the lower layers (``u_bank2``'s returns 45 over 20
um below M7, 90th percentile 19 um), 74 crossing repeater pins were over the
slew limit, and ``u_bank2``'s ret_valid crossing took 53.2 ps with 163 ps of
slew. Setup read -181.9 ps and -110.2 ns, ``u_bank2``'s ret_valid -38.9 ps,
rst_n to req_ready +58.9 ps and rsp_ready to the data enables -27.2 ps. The
same route of ``slice_place_41`` (the flow of ``062bfa6``) was still in its
16th extra round at 05:15 and was stopped, so it gives no figure.

Not done or not checked
-----------------------

No run reached the flow's global route stage, route repair or detailed
route, so no extracted or sign-off figure stands for any fix. The in-session
global routes had no route repair and no levelling of the local trees on
global routes. The first attempts of runs 41 and 43 were stopped while the
bank's detailed route held 38 GB.

The rst_n paths into the clock gates of ``u_req_in`` (-116.4 ps over 31
endpoints in ``slice_route_39``) and the capturing grant registers' early
clock were not worked on. The specification still describes each far-row
crossing as rising from a repeater under its pin (*Slice outline*), which no
longer holds for the spread crossings.

The present RTL at placement
----------------------------

``slice_place_47`` places the RTL of ``ff173e0`` (the top's rebuilt
selects, the rtl check's mends and the slot hand-over) with this flow, on
placed views of a bank with the hand-over, at four threads. Its placement
reads -126.5 ps and TNS -54.9 ns with ideal clocks. The crossings are no
longer among the worst paths. Apart from ``rst_n`` into ``u_wb_out``'s
``wb_valid`` (-126.5 ps), they run from the tag macros' outputs through
E2's compare and decision, 16 to 24 gates deep, into the set update
(``from_u1``, ``u1_way``, ``u1_state``, -110 to -120 ps), the input stage's
slot offer (-111.7 ps), the request table and the fill contexts, and from
the replay FIFO's head into the tag macros' addresses (-83.9 ps). They are
the next work on the slice's timing. No clock tree or route has run on it.
