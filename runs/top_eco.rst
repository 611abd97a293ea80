Top ECO on the extracted tree (run T16E)
========================================

Run T16 (record ``top_route``) was signed off with three misses of its own
besides the mutant draw and the IR item's ``tool:`` row: data slew at three
pins, clock slew at TT on six pins of one leaf, and the own check
``flat_clock_skew`` at 125.0 ps at SS against 100 ps. Run T16E takes T16's
routed database as it stands (``build/kolding_feu_t16/route``, detailed
route of the flow of commit ``dca0415``; the stages up to routing are
linked into ``build/kolding_feu_t16n``) and runs the ECO stage of commit
``643862c`` on it, then the final stage, the GDS, the full sign-off run, the own
checks and the views. Nothing before the ECO stage was run again. The
attempts on the way used the copies ``build/kolding_feu_t16x``,
``build/kolding_feu_t16y`` and ``build/kolding_feu_t16z``.

Diagnosis
---------

The figures of this section are T16's final database, read in probe
sessions that use the flat clock check's loader (both netlists, each
level's SPEF, no derates) and print the early and late arrival of every
register clock pin at SS and FF; the probe script was not kept.

Clock skew. The skew of 125.0 ps at SS runs from a south station register of
beam 7 (earliest, 338.8 ps) to a pair solver entry register (latest,
463.8 ps). Both ends are top-level registers; the partitions' own sinks span
353.2 to 427.0 ps.

============================  ======  ======================  ======================
Sinks at SS (ps)              Count   Earliest (early)        Latest (late)
============================  ======  ======================  ======================
partitions, flops and SRAMs   23,776  353.2                   427.0
south stations                1,376   338.8 (beam 7)          401.8
north stations                824     365.9                   410.9
pair solver entry trees       2,304   393.3                   463.8
pair solver, other            928     384.2                   435.9
point FIFO                    2,064   388.3                   444.0
ring node                     1,082   384.2                   437.3
============================  ======  ======================  ======================

* Each of the pair solver's 48 entries has a gated tree: an
  ``ICGx1_ASAP7_75t_R`` and two levels of ``BUFx16f_ASAP7_75t_L`` below the
  central section's tree. Extracted, 44 of their leaves (and one of the
  point FIFO's) had sinks later than the clock plan's 430 ps at SS (early
  and late averaged), up to 450.9 ps.
  They had been balanced on placement estimates only.
* The station chains were tuned on placement estimates for the middle of
  their SS and FF offsets from their targets (partition pin plus the
  partition's port-flop latency). Extracted, the south stations of beams 0
  and 7 sat at -19.1 / -22.3 ps and -14.3 / -19.8 ps (SS / FF), those of
  beams 2 and 5 at -8.4 and -8.3 ps at SS; every chain's pads are SLVT, so the
  only way left is slower.

Data slew. Each of the three pins (``u_pair_solver/input_data[48]`` D at
336.4 ps, ``u_south_0/wire3254/A`` at 335.1 ps, ``u_ring_node/capture[116]``
D at 320.006 ps, limit 320 ps) ends a single-load net of 100 to 120 um
between two wire repeaters from the south band to the central section, with
38 to 43 fF of wire, driven by ``BUFx12f`` or ``BUFx16f`` in SLVT already.
Their setup slack is 270 to 485 ps, so a repeater costs nothing there.

Clock slew. The six pins over 60 ps at TT are sinks of one leaf,
``clkbuf_2_0__f_u_pair_solver/gen_beam[4].gen_entry[1].entry_clk``
(``BUFx16f_ASAP7_75t_L`` at 426.65, 92.88 um), whose 15 sinks span 11 by
23 um and whose net has 38.6 of its 63.6 um of wire on M2 and M3. Its slew
is that of the wire: made SLVT it still reads 65.5 ps at SS and 64.1 ps at
TT.

The stage's new steps
---------------------

The ECO stage (``flow/kolding_feu/eco.tcl``, with
``flow/kolding_feu/clock_balance.tcl``) gains these steps, in its session
of both corners after the setup and slew swaps of the slow-corner session:

1. Clock balance by flavour swaps, which keep placement and wiring. Each
   station chain is tuned again on the extracted arrivals with the tree
   stage's cost (the larger of its SS and FF offsets), one pad a round one
   flavour slower while the cost falls. Each central clock buffer whose
   sinks arrive after 430 ps at SS, or see more than 54 ps of slew at SS
   (90% of the 60 ps that sign-off sets at TT), goes one flavour faster;
   where the leaf has no faster flavour, its driver does, up to three
   levels, clock gates included.
2. Hold swaps as before (the first cell of each path below 2 ps, one flavour
   slower).
3. Hold buffers as before, at FF endpoints still below 0 ps.
4. With ``ECO_SLEW_REPEATERS=1`` only: a slew repeater,
   ``BUFx12f_ASAP7_75t_SL``, halfway on every two-pin data net with a pin
   over 95% of the 320 ps limit. It is off by default, since its routing
   broke the sign-off routing check (below).
5. With ``ECO_CLOCK_CLONES=1`` only: a clone of every central clock leaf
   still over the 54 ps bound, at the centre of the sinks beyond the median
   along the longer side of their box, on the leaf's input net. It is off
   by default, since no attempt below routed clean.
6. Routing of the new cells' nets among the held wiring, in one pass; the
   stage fails on any router violation and on a changed net left without a
   wire.

Attempts
--------

The clock slew took five attempts on copies of T16's routed database. The
clock balance, the slew repeaters and the data swaps were the same in each.
Attempts 1 to 5 and the variant ran with the repeaters on.

=====================================  ====================================================
Attempt (``build/kolding_feu_t16x``)   Result
=====================================  ====================================================
0: the leaf made SLVT by the clock     65.5 ps at SS on the leaf's sinks, against 67.3 ps
balance                                as LVT: the slew is the wire's
1: clone at its sinks' centre          6 router violations, all of the clone's input net
(``eco_attempt1``)                     ``clknet_0_...gen_entry[1].entry_clk`` on M6 against
                                       held nets: the net carries the tree's double-spacing
                                       rule (``CTS_NDR_56``) and took a new way to the
                                       clone. The stage also called
                                       ``sta::network_changed`` after the clone, which left
                                       no timed path after the extraction (slack read as
                                       1e42); the call was removed.
2: clone beside its leaf               7 router violations at the clone's and the leaf's
(``eco_attempt2``)                     input pins, shorts and spacing on M2 and M3 with
                                       five held nets that ran over the clone's site
3: as 2, with routing passes that      the same 7 violations after the second pass. The
free the nets of the router's report   freed nets got no guides from the incremental global
(``eco_attempt3``)                     route, which takes only nets whose connections
                                       changed, so the router left them unrouted; the stage
                                       had no check for it
4: as 1, with the same passes          the same 6 violations, and the 6 freed nets left
(``eco_attempt4``)                     without a wire, as in 3
variant: the leaf's net routed again   0 router violations, but the new route made the
among the held wiring, no clone        slew worse: 77.6 ps at TT (78.7 ps at SS) against
(``build/kolding_feu_t16y``, a         65.05 ps; rejected
scratch copy of the stage)
5: as 4, with one pin of each freed    the same 6 violations; the freed nets were again
net connected again, so that the       left without a wire, which a new check of the stage
global route takes it                  caught: "pass 1 left net u_pair_solver/_04810_
(``eco_attempt5``)                     without a wire". The passes were taken out again;
                                       the check stays.
=====================================  ====================================================

A first run of attempt 3 stopped on reading the router's report, whose net
names the stage split at their backslashes; that was mended before attempt
3 ran. Run T16E (``build/kolding_feu_t16n``) is the stage without clones
(the default; ``ECO_CLOCK_CLONES=1`` makes them), so the clock slew at TT
stays open after five attempts, at 64.109 ps on 5 sinks (the leaf made
SLVT): the leaf's 15 sinks need a second driver, and a
second driver on that net has not routed among the held wiring. A later
route stage that builds the tree with smaller leaves there, or an ECO that
may reroute the neighbourhood freely, would remove it.

Data slew attempts
------------------

==========================================  ================================================
Attempt                                     Result
==========================================  ================================================
1: the drivers one flavour faster (the      no change: the three drivers are SLVT already
ECO's slew rounds, T16 and T16E)
2: four repeaters (a fourth pin,            0 router violations and 0 in the stage's routing
``u_ring_node/capture[562]`` D, was over    check, no pin over 304 ps after the ECO; the
95% of the limit), in the copy              full sign-off run of that database failed its
``build/kolding_feu_t16z``                  routing check on 3 Corner_Spacing markers on M3
                                            in the south band: ``net2249`` against
                                            ``station_result_data[150]`` at 346.167, 24.091
                                            um, ``net2745`` against the repeater net
                                            ``u_south_0/eco_repeater_net_316002`` at
                                            332.415, 25.949 um, and that net against
                                            ``u_south_3/_146_`` at 346.095, 25.709 um. The
                                            router holds new wires to fewer rules against
                                            special wiring than the command's check, and the
                                            stage's own check runs on the router's view, so
                                            neither saw them. The sign-off run was stopped
                                            after its routing item; its other items to that
                                            point passed but for the pending row of the
                                            slew misses, which had nothing left under it,
                                            the clock slew at TT (64.109 ps) and the ir
                                            item (``tool:``).
3: each driver made                         estimated on T16's extraction (``replace_cell``
``BUFx24_ASAP7_75t_SL``, a probe that       in a session of the slow corner): 329.3, 331.6
was not built                               and 316.4 ps, two of three still over 320 ps,
                                            since the slew is the wire's
==========================================  ================================================

In attempt 2 the legaliser pulled all four repeaters into the south band's
fence (y = 24.6 to 26.5 um), since the midpoints lay over the partitions,
so each wire was split unevenly, and their new wires ran through the band's
densest stretch. The slew misses therefore stay open. The repeaters' own figures
(``build/kolding_feu_t16z``) are kept as the evidence that a repeater
mends them electrically: no data pin over 304 ps, setup +18.3 ps and hold
+2.1 ps after the ECO's extraction. A repeater ECO needs a routing step
that holds its new wires to every rule against the held ones, or a check
of the stage's result in a fresh session, before it can be turned on.

Run T16E
--------

The ECO stage of run T16E (``build/kolding_feu_t16n/eco/eco.log``, 138 s at
4 threads, 2.3 GB, neither repeaters nor clones) changed the flavour of 105
cells and added none, so placement and wiring are T16's:

==========================================  ==========================================
Change                                      Cells
==========================================  ==========================================
data-path cells one flavour faster (setup   17
and slew rounds, slow corner alone)
station pads one flavour slower             10 (12 steps: the pads of south stations 0
                                            and 7 went from SLVT to RVT)
central clock buffers and gates one         60 (46 leaves, one of them the point
flavour faster                              FIFO's, 8 first-level buffers and 6 clock
                                            gates (RVT to LVT) of the pair solver's
                                            entry trees)
hold swaps, one flavour slower              18
new cells                                   none
==========================================  ==========================================

The station chains moved toward their targets at both corners (ECO stage's
reading, early and late averaged; SS / FF in ps):

=========  ===============  ===============  =========  ===============  ===============
Station    Before           After            Station    Before           After
=========  ===============  ===============  =========  ===============  ===============
north 0    +4.3 / -9.7      +8.5 / -8.2      south 0    -19.1 / -22.3    +3.6 / -12.7
north 1    +3.8 / -10.4     +8.0 / -8.9      south 1    -2.4 / -11.9     +7.5 / -8.3
north 2    +6.2 / -5.6      unchanged        south 2    -8.4 / -13.9     -0.9 / -11.2
north 3    +5.8 / -7.2      unchanged        south 3    +9.8 / +3.7      unchanged
north 4    +5.7 / -8.4      unchanged        south 4    +14.5 / +10.8    unchanged
north 5    +4.8 / -8.8      unchanged        south 5    -8.3 / -13.9     -1.0 / -11.3
north 6    +4.2 / -9.1      +8.4 / -7.6      south 6    -3.2 / -12.4     +6.9 / -8.9
north 7    +4.2 / -9.8      +8.4 / -8.3      south 7    -14.3 / -19.8    +9.9 / -9.9
=========  ===============  ===============  =========  ===============  ===============

South stations 3 and 4 run late and have no faster pad. The central
section's sinks went from 393.8 to 450.9 ps to 393.8 to 429.8 ps at SS
(early and late averaged), its mean from +34.1 to +26.7 ps from the
stations' mean at SS and from +3.8 to +1.0 ps at FF. The balance left hold
at -3.1 ps, which the hold swaps took back to +2.1 ps.

Before and after
----------------

T16 against T16E, both on P9. Flat figures are the own checks'
(``build/checks_t16``, ``build/checks_t16e``), sign-off figures the
command's (``build/signoff/kolding_feu_t16_2``,
``build/signoff/kolding_feu_t16e``).

==============================================  ====================  ====================
Figure                                          T16                   T16E
==============================================  ====================  ====================
flat clock skew at SS / FF (limit 100 ps)       125.0 / 67.4 ps       88.8 / 58.0 ps
flat insertion, latest sink at SS               463.8 ps              442.1 ps
earliest sink at SS                             338.8 ps (south 7)    353.2 ps (partition)
central section from the stations' mean, SS     +34.1 ps              +26.7 ps
(early and late averaged) / FF                  +3.8 ps               +1.0 ps
top flops against the port flops they face, SS  -35.7 to +18.2 ps     -15.9 to +18.2 ps
the command's clock skew / port skew at SS      99.8 / 28.1 ps        54.7 / 24.8 ps
setup at SS, sign-off / flat                    +20.5 / +10.2 ps      +20.9 / +10.2 ps
hold at FF, sign-off / flat                     +2.2 / +2.2 ps        +2.1 / +2.1 ps
hold at SS, flat                                +0.2 ps               +0.2 ps
clock slew at TT (limit 60 ps)                  65.05 ps on 6 pins    64.109 ps on 5 pins
data slew at SS (limit 320 ps)                  336.4 ps on 3 pins    336.4 ps on 3 pins
hold buffers / SLVT share                       7.72% / 13.47%        7.72% / 13.58%
flavour swaps in the ECO / new cells            55 / 0                105 / 0
sign-off verdict                                OPEN, 25 pass         OPEN, 25 pass
==============================================  ====================  ====================

Flat skew is the own check's: the latest late arrival less the earliest
early arrival over every core sink, without derates. The flat hold at SS
stays at +0.2 ps on the path from south station 3 into the ring node's
capture registers; station 3 is +9.8 ps late on its target and has no
faster pad, so the stage could not move it.
