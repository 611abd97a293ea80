Top level: ECO with new cells on the routed top
===============================================

The top's ECO stage (``flow/kolding_feu/eco.tcl``, ``make top-eco``) swaps
cell flavours on the routed and extracted top, and now also adds hold
buffers and routes them. Until this record an ECO that added or moved cells
stopped in detailed routing with ``DRT-1231`` (a pin without an access
point) on ``u_ring_node/capture[920]``'s scan-enable pin, a net that no edit
touched (record ``top_route``, run T11). This record gives the cause, the
stage's new steps and run T15B, which takes a copy of run T15H's routed
database (``build/eco_work``, hard links to ``kolding_feu_t15h/route``)
through the stage at 2 threads.

Cause of DRT-1231
-----------------

On a database that is already routed, the router's first three passes run
in incremental mode. Each pass cuts the die into windows of 7 gcells of
0.570 um (3.990 um), at offsets of 0, -2 and -5 gcells, and every window is
worked on, whether or not a new net crosses it. A window takes each pin that
a wire of an already routed net meets inside it or on its edge, and then
needs one of that pin's access points inside the window; if there is none,
the router stops with ``DRT-1231``. The full route that made the database
checks this condition only on the wires of its time and only in the windows
that still hold violations, so its final wires can break it.

The scan flops' SE pin has an M2 bar of 1.02 um, and the full route leaves
wires that end on that bar exactly on a window edge while all of the pin's
access points lie on the other side. Both pins that stopped run T11 are of
this kind. The wires and access points were read from run T10's routed
database, on which T11 ran.

================================================  ======================  ======================
Figure (run T10 database)                         ``capture[920]`` SE     ``gen_entry[17].``
                                                                          ``entry_data[25]`` SE
================================================  ======================  ======================
flop origin, orientation                          445.662, 59.670 MX      445.662, 28.890 MX
M2 bar of the SE pin, x                           445.873 to 446.891      445.873 to 446.891
wire end on the bar (M2)                          446.880, 59.895         446.880, 29.115
largest x of any access point on the pin          446.877                 446.877
window edge at offset 0 (112 x 3.990 um)          x = 446.880             x = 446.880
================================================  ======================  ======================

All figures are in um. The window east of x = 446.880 um takes the pin by
the wire's end on its edge and finds none of its access points, which lie
3 nm to the west. A one-off probe (OpenROAD's Python, not part of the flow)
listed every wire end on a pin of a routed net and every window that holds
it without an access point of that pin. On run T10 it found 35 such wire
ends on 34 nets: 3 at offset 0, among them both pins above, 11 at -2 gcells
and 21 at -5 gcells. T11's first pass had reached 40% of its windows when it
stopped. On run T15H it finds 25 nets, none at offset 0, so an ECO there
would have stopped in the second or third pass instead.

The cut rows beside the partitions, blockages, the M1 and M2 rails and the
cells beside the flop play no part. On T10 ``capture[920]`` lies in the
middle of the central section. On T15H it lies at the east end of the
central rows, against the row-end tap beside the channel, and its wire meets
the SE pin at an access point (x = 450.477 um), so it is not listed there.
This is why T11's probes failed: routing the neighbours' nets again,
padding the new cells and working out every access point again all left the
flop's own wire in place. Routing that net again from its guides, as the
tool notes advise, removes the wire end.

Stage
-----

The stage runs as follows. Steps 4 to 8 run only when an endpoint is below
the insertion margin, so with the default margin of 0 ps the stage on T15H
ends after the swaps, as before.

1. Read the routed database and the route stage's SPEF at SS and FF.
2. Flavour swaps, unchanged: setup paths and slew drivers one flavour
   faster, then hold paths one flavour slower, with the check that every
   change is a swap within one cell's flavours.
3. Select the hold endpoints at FF below the margin (``ECO_HOLD_MARGIN``,
   0 ps), worst first, at most ``ECO_MAX_BUFFERS`` (40), each keeping 25 ps
   of setup slack on its pin.
4. ``global_route -start_incremental``, then ``insert_buffer`` of a
   ``BUFx2_ASAP7_75t_R`` (the tree stage's hold buffer) in front of each
   endpoint's data pin.
5. Lock every other cell, join the new buffers to their fences, run
   ``detailed_placement``, unlock, and ``check_placement``.
6. ``odb::dbWire_destroy`` on every net of a new buffer, and
   ``global_route -end_incremental``.
7. Detailed routing of the new nets alone. Every other routed net is held
   as fixed wiring: its wire is copied aside, the net is made special with
   its segments and vias as special wiring, and after routing the special
   wiring is removed and the copied wire attached again.
8. Write the database, extract, read the new SPEF at both corners, and
   report setup and hold; check the routing in a box 5 um around every pin
   of the new nets with ``drt::check_drc``. The stage fails on any router
   violation, any violation in the check, or slack below the earlier
   reading and the margins.

Holding the other nets removes the condition of ``DRT-1231`` altogether,
since no routed net is then handed to the router's windows, and it cuts the
router's work to the new nets.

Run T15B
--------

Run T15B used ``ECO_HOLD_MARGIN=5`` and ``ECO_MAX_BUFFERS=8``, so that the
eight worst hold endpoints at FF, at +2.1 to +2.5 ps after the swaps, got a
buffer each (``eco/eco.log``). The figures before and after are as follows,
in the functional mode with both corners in one session.

=============================================  ==================  ==================
Figure (run T15B)                              Before              After
=============================================  ==================  ==================
setup WNS at SS / TNS                          +13.7 ps / 0        +13.6 ps / 0
hold WNS at FF                                 +2.1 ps (swaps)     +2.9 ps
hold at the eight buffered endpoints           +2.1 to +2.5 ps     +13.9 to +19.4 ps
new cells / nets routed again                                      8 / 16
largest move in legalisation                                       3.0 um
router violations (iterations 0 to 4)                              15, 1, 1, 1, 0
routing check around the new nets                                  0 violations
antenna violations                                                 0
=============================================  ==================  ==================

"Before" is the route stage's extracted database after the stage's 29
flavour swaps (before the swaps, hold was -2.7 ps, as in T15H). "After" is
the stage's own extraction of the ECO's database. The worst setup path is
the same in both readings (``pt_ready`` into ``u_point_fifo/pt_data[47]``),
0.1 ps lower after the ECO, which the stage's check lets pass since the
slack stays above its 10 ps margin. The cause of that 0.1 ps was not
traced. The new worst hold endpoint is ``u_point_fifo/pt_data[59]``.

The times of the stage at 2 threads (``taskset -c 13-14``) are given below.
The session peaked at 24.1 GB.

==================================================  ==========
Step                                                Time
==================================================  ==========
reading the database and both SPEF readings         1.2 min
``detailed_route`` (pin access 1.6 min included)    5.7 min
routing check                                       3.7 min
the rest: swaps, insertion, placement, global       2.8 min
route, holding the wiring, extraction, timing
stage in all (``eco: 800.60 s``)                    13.3 min
==================================================  ==========

Attempts on the way
-------------------

The attempts below were made on the same copy and are kept in
``build/eco_work/eco_failed_attempts``.

=============================================  ================================================
Attempt                                        Result
=============================================  ================================================
incremental route, the 16 new nets and the     pin access 11 min; first pass at 10% of its
44 nets listed at window edges routed again    windows after 4 min with 26 violations, below
(the tool notes' remedy)                       20% after 18 min; stopped, since three such
                                               passes would not end in the time available
other nets special, their wires kept as        ``DRT-0218`` (guide not connected to design)
they were                                      on the special nets' guides
guides of special nets cleared                 routed in 191 s, then aborted at the router's
                                               end (heap corruption, signal 6)
preferred access points of their pins cleared  0 router violations, but the router deletes
                                               the wires of special nets on writing
wires copied aside and attached again          0 router violations, but the check found 326
                                               violations (269 shorts), each between a new
                                               net and a held one: the router does not see
                                               an ordinary wire on a special net
held wires given as special wiring (the        routed clean, run T15B above
stage as it stands)
=============================================  ================================================

The list of wire ends at window edges, written into the stage for the first
attempt, was dropped once the other nets were held, since it is no longer
needed.

Not checked
-----------

The final stage, the GDS and the sign-off command were not run on T15B, so
its sign-off slack, the deck's DRC and LVS are not known. The routing check
covers the box around the new nets only. The held nets lose their guides
in the ECO's database (the stage writes every net's guides to
``eco/kolding_feu.guide`` first) and their pins' preferred access points,
which a later ECO round must work out again. The patch rectangles of the
held wires are not passed to the router, because the wire decoder does not
give them to Tcl; the check around the new nets stands in for them. The
check's box is passed in database units, and it was not confirmed that the
command reads it so; the shorts of the attempt above show that it did cover
the new nets. The shift mode was not timed after the ECO. The incremental route with only the
listed nets routed again was not run to its end, so whether it would route
clean, and in what time at the route stage's 14 threads, is not known.
