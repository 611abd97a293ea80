Top level: clock trees and global routing
=========================================

The top is rebuilt from its floorplan on the partition's current views (LEF,
Liberty at SS and FF, a ``clk`` pin of 12.8 fF) and on the port-flop arrivals
that the routed partition reports, which set the station targets. The
partition reports 185.4 ps to its north port flops and 170.3 ps to its south
port flops at SS, and 134.9 ps and 124.4 ps at FF.

The ``clk`` trunk is built by script. A root buffer at the entry drives, on
each side, one repeater and a binary tree of branch points at the midpoints of
the partition pins below them, so every partition pin is reached over 392.8 um
of wire through five buffers. Each leaf drives its partition's pin, the north
station's delay chain and a feed down to the south band. The central section
and ``ring_clk`` get stock trees in a session of their own, since the tree
builder fails in a second call in one session (CTS-0065) and crashes on dummy
loads below an own trunk. The central tree is then fed from the entry through
its own chain. The chains are tuned by whole buffers and then by the size of
their last buffer on legalized placement.

The table gives the arrivals of run T4 (placement parasitics, clock wires at
M6 resistance, no derates), from ``build/kolding_feu/cts/clock_arrival.rpt``.

======================================================  =============  =============
Figure                                                  SS             FF
======================================================  =============  =============
partition ``clk`` pin, eight pins                       216.6-217.0    129.7-130.1
spread of the eight pin arrivals                        0.5            0.4
north stations against their port flops                 -2.1 to +2.2   -34.6 to -29.7
south stations against their port flops                 -2.5 to +4.8   -22.7 to -17.5
central section against the stations' mean              -1.4           -4.4
central section, earliest to latest sink                372.3-410.2    214.8-245.6
======================================================  =============  =============

All figures are in ps. The trunk takes 217 ps at SS, above the 180 to 200 ps
that the specification plans and within the 280 ps of the plan's first budget.
The stations are tuned at SS. Their delay chains are made of LVT buffers,
whose delay falls faster from SS to FF than the partition's wire-heavy tree,
so at FF the stations are 17 to 35 ps early against the port flops they face.
The hold repair covers the north boundary, where this early launch costs hold.

Timing after the tree and its repair is as follows (``corner_timing.tcl``,
placement parasitics, 5% OCV, ``scan_en`` freed for the repair).

==========  =====================  =====================  ==================
Mode        setup WNS / TNS at SS  hold WNS at SS         hold WNS at FF
==========  =====================  =====================  ==================
func        +21.4 ps / 0           +12.5 ps               +4.5 ps
shift       +659.4 ps / 0          +12.5 ps               +4.5 ps
==========  =====================  =====================  ==================

Hold repair added 4,743 buffers, 345.8 um2 or 5.27% of the 6,565.2 um2 of
standard cells. Most fix the shift paths of the point FIFO and the pair
solver, whose gated branches the stock tree balances only to within 38 ps at SS.
The tree stage leaves 37 slew violations of at most 10.6 ps, 32 of them at
scan-enable pins of the ring node, to the repair after global routing.

Scan enable and the crossing bound
----------------------------------

With the tree built, the shift mode missed setup by 497 ps from ``scan_en``
to the ring node's shadow clock gate::

   400.0  840.6 ^ input external delay
   ...
          1393.9   data arrival time
          896.9   data required time
          -497.1   slack (VIOLATED)

``scan_en`` was timed on ``clk`` only, so its paths into the ``ring_clk`` flops
fell under the 1.0 ns crossing bound. Its input delay counts from the mean
clock arrival, 440.6 ps in that run, which leaves no time for its buffer
tree. Timing ``scan_en`` against each flop's own clock, with two false paths
through the port for the launch on the other clock, cleared the miss in the
flow, but the sign-off command's constrained check then failed on the
synthesized top (``make ci``, step top-early), since a full false path removes
the bound that every crossing must keep::

   fail crossings/shift: clk to ring_clk: no bound on the paths to u_ring_node/u_shadow_gate/u_cell/SE

That change was withdrawn, so the shift constraints are as before and the
497 ps miss stands in the flow's timing of the top. The longest bound allowed
is 1.0 ns, so the fix must come from the scan enable's own budget or from a
separate scan enable for the ``ring_clk`` domain, which is open.

Global routing
--------------

The first global route of run T4, at the platform's flat layer adjustment of
0.25, was run on an earlier tree built on the placed partition's views. It ended with
18,787 overflows, all but 607 on the horizontal layers::

   M2   1455054   365600   25.13%   10 /  0 / 4441
   M4   1384540   412146   29.77%   12 /  0 / 4805
   M6   1903653   244354   12.84%   10 /  0 / 8934

The map (``build/kolding_feu/pictures/congestion_first.png``) puts them in the
south band and over the south third of the partitions next to it. About 530
nets on each side run from the south stations to the central section there,
while the horizontal layers elsewhere and every vertical layer stay below 18%
use. The route stage therefore sets M4 to 0.10 and M6 to 0.05 and keeps M2,
M3, M5 and M7 at 0.25.

With these adjustments, on the tree of run T4, five rip-up rounds (run T4, second route,
18 minutes) left 8,766 overflows in 2,791 global-route cells::

   M2   1455100   338502   23.26%    7 /  0 /  550
   M4   1546868   440283   28.46%   18 /  0 / 3195
   M6   2156626   247992   11.50%   10 /  0 / 4603

Every one of those cells lies below y = 60 um, 610 of them in the south band,
and 1,789 within 200 um of the center. The map of this run is
``build/kolding_feu/pictures/congestion_adjusted.png``. Its grid of red lines
over the partitions marks the cells under the M6 and M7 supply straps, whose
capacity the map counts as used, and is not overflow. The stage run itself
(``make top-route``, up to 50 rounds) was stopped in its 32nd round after 74
minutes (2.9 GB), since its rounds had grown from 1 to 5 minutes, a sign that
the overflow was not clearing.

The south band is 13.2 um high and carries the result and status buses of all
eight partitions to the center. Over the partitions only M6 runs
horizontally, at about 9 tracks to a 0.57 um cell less the straps, so the
buses have to spread over the lower 50 um of the partitions. The route has not
converged there in the time taken. A taller south band, or the status bus
moved to the north band, would give it room that no layer adjustment can.

Not done
--------

Detailed routing, antenna repair, fill, extraction and the GDS of the top
were not run, because the global route never ended without overflow. No
figure here rests on routed or extracted parasitics. ``final.tcl`` and the
GDS merge were run once on the unrouted tree database to check the scripts:
99,424 fill cells were placed, and the partition's GDS merged with only the
SRAM cell left empty.

Run T5: a taller south band
---------------------------

Run T5 repeats T4 from the floorplan with the south band raised from 13.2 to
27.0 um, so the strip becomes 891.6 x 228.2 um. Everything else is as in T4,
on the same partition views (run P3). The first global route ended with no
overflow:

::

   M2   1793910   450700   25.12%   0 / 0 / 0
   M4   1916033   495310   25.85%   0 / 0 / 0
   M6   2421906   167821    6.93%   0 / 0 / 0
   Total 13364931 1711858  12.81%   0 / 0 / 0

After the repair on global-route parasitics (515 more hold buffers) the route
still had no overflow, and setup was +11.7 ps and hold +0.7 ps at SS on those
parasitics. The clock tree of T5 gave a partition pin spread of 0.6 ps at SS
and 0.5 ps at FF after placement, 3.6 ps and 3.0 ps on global-route
parasitics, where the central section sits 13.6 ps before the stations' mean
at SS, outside its 10 ps window. The tree stage placed 4,464 hold buffers
(4.85% of the cell area).

The route stage stopped at detailed routing on an option that the router no
longer takes (``-bottom_routing_layer``, DRT-0509), which no earlier run had
reached. The option is removed, and detailed routing of T5 was continued from
its saved global-route database in a session of its own, at 8 threads.
When this record was written, the first iteration of T5's detailed routing
had reached 90% after 28 minutes (19.0 GB), with 18,061 violations open::

    Completing 90% with 18061 violations.
    elapsed time = 00:27:52, memory = 19037.15 (MB).

The run was stopped there, unfinished, so T5 has no routed database, GDS,
extraction or timing after routing. Detailed routing of the top is the next
step, with a thread count of 8 for its stage.

Run T6: the top to GDS
----------------------

Run T6 builds the top again from synthesis with the committed flow (27.0 um
south band) on the views of partition run P5, the last partition run when it
started. The partition views were written one corner to a session from P5's
final database, and its clock-arrival report sets the station chains (north
port flops 224.1 ps, south 171.3 ps at SS). Decap cells are no longer part of
the fill after routing, and detailed routing runs at 8 threads
(``TOP_ROUTE_THREADS``).

After placement the tree put the partition pins within 0.5 ps of each other,
the central section 2.9 ps before the stations' mean and every station within
-2.5 to +8.0 ps of its target at SS. The tree stage placed 4,747 hold buffers
(5.15% of the cell area).

The first route stage ended in the incremental global route after the repair
on global-route parasitics, with ``GRT-0116`` (congestion), although the first
route had none. The repair had added 356 buffers for slew on 186 nets. The
stage now lets that route end congested and routes again in full if it does.
In the second attempt the incremental route ended with no overflow, and setup
was +10.7 ps and hold -1.2 ps on global-route parasitics. On those parasitics
the partition pins arrive at 239.8 to 241.7 ps at SS (216 ps on placement
estimates), the central section 17.8 ps before the stations' mean, and two
south stations 20 to 25 ps after their targets.

Detailed routing of T6 started from that global route at 8 threads (peak
25.7 GB). Its iterations are listed below, from ``build/kolding_feu_t6/route/route.log``.

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          26,761      30.4
1          7,540       39.4
2          6,639       28.7
3          1,338       24.8
4          594         16.2
5          424         16.5
6          300         16.3
7          244         14.2
8          192         17.1
9          161         14.7
10         106         16.3
11         98          17.7
=========  ==========  =======

From the fourth iteration on, each one took a sixth to a third of the open
violations in about a quarter of an hour, whatever their number. The router stops only when none is left
or after 64 iterations, and writes no database before that, so this record
holds no routed figure of T6. The first global route's congestion map
(``build/kolding_feu_t6/pictures/congestion.png``) is densest in the central
section, which is 40 um wide and holds the pair solver, the ring node and the
point FIFO (6,439 flops), and in the south band beside it. Where the
remaining violations lie is known only from the router's report at its end.

Run T7: the top on the views of P6
----------------------------------

Run T7 repeats T6 on the views of partition run P6 (north port flops at
189.2 ps, south at 170.7 ps at SS), from T6's synthesis. After the tree the
partition pins lie within 0.6 ps of each other at SS and 0.5 ps at FF, the
central section 1.4 ps after the stations' mean, and the stations -3.7 to
+8.6 ps from their targets at SS. The tree stage placed 4,461 hold buffers
(4.85% of the cell area). After the tree, setup in the functional mode is
+32.5 ps at SS and hold -4.0 ps at FF on placement parasitics
(``corner_timing.tcl``); the shift mode misses setup by 396.9 ps at SS, the crossing of
``scan_en`` into the ``ring_clk`` flops, as in T4.

T7's global route has no overflow before or after repair. After the repair,
setup is +10.3 ps and hold -1.4 ps on global-route parasitics, as in T6. There
the partition pins arrive at 239.8 to 241.7 ps at SS and the stations beside
the central section run late: south stations 3 and 4 at +28.7 and +37.5 ps
against their targets. T7 was stopped at the start of detailed routing,
since a second router of this size does not fit in memory beside T6's.

Run T8: the top on P6's views, with scan_en timed into the ring domain
----------------------------------------------------------------------

Run T8 rebuilds the top from synthesis on the views of P6 as built again on
2026-12-23 (record ``channel_route``), with two changes to the flow.

- In shift mode ``scan_en`` now has an outside budget of 100 ps after the
  mean clock arrival (400 ps before), in the shift constraints and in the
  configuration's port entry, and the flow's tree and route stages time its
  paths into the ``ring_clk`` flops under the functional constraints' 1 ns
  crossing bound, where until T7 two false paths hid them from repair. The
  bound counts from the mean arrival at the ``clk`` flops, about 440 ps at the
  top, so 400 ps of budget had left no time for the buffer tree.
- Detailed routing runs at 12 threads and stops after
  ``TOP_ROUTE_ITERATIONS`` (5) iterations, writing its database whatever is
  left open.

Placement and the tree stage ran from commit ``c64f25e``. The place log was
overwritten when a rebuild started after the next commit was stopped, so its
figures are lost; that commit changed only the minimum input delay of
``scan_en`` in placement, which repairs setup only, so the placed and tree
databases were kept. The tree equals T7's: partition pins within 0.6 ps at
SS and 0.5 ps at FF, the central section 1.4 ps after the stations' mean at
SS, and 4,461 hold buffers (4.85% of the cell area). Setup repair after the
tree took the ``scan_en`` paths into the ring node from -399.8 ps to
+10.6 ps. After the tree (``corner_timing.tcl``, placement parasitics):

======  =====  ==========  ===========
Mode    Check  SS (ps)     FF (ps)
======  =====  ==========  ===========
func    setup  +32.5       +243.8
func    hold   +5.4        -4.0
shift   setup  +28.7       +344.4
shift   hold   -40.1       -35.7
======  =====  ==========  ===========

Shift setup was -396.9 ps in T7. The shift hold misses are ``scan_en`` into
core flops clocked late (``u_seed_router``), because the tree stage still set
the minimum input delay of ``scan_en`` equal to its 100 ps maximum where the
shift constraints give 0. The route stage ran from commit ``3efd2b0``, which
sets the minimum to 0 in the flow.

The first global route had no overflow, with setup -25.2 ps and hold
-40.5 ps on global-route parasitics. Repair added 364 buffers for slew on 191
nets, mended 239 setup endpoints and placed 59 hold buffers, and the
incremental route again had no overflow. Setup was then +9.1 ps and hold
+2.5 ps at SS. The route has 36,138 nets and 1,065.6 mm of wire, almost all of
it on M2 to M4::

   M2   1793911   452479   25.22%   0 / 0 / 0
   M3   2242076   408129   18.20%   0 / 0 / 0
   M4   1916033   493177   25.74%   0 / 0 / 0
   M5   1653977   164444    9.94%   0 / 0 / 0
   M6   2421906   168573    6.96%   0 / 0 / 0
   M7   3337029    24889    0.75%   0 / 0 / 0

The first iteration of detailed routing took 59 minutes at 12 threads (peak
25.9 GB) and left 26,933 violations, about as many as T6's 26,761 at 8
threads in 30 minutes. Of them 25,366 (94%) lie on M1 to M4 and the vias up
to V4: end-of-line keep-out 8,094, shorts 4,976, rechecks 4,909, metal
spacing 3,922, end-of-line spacing 1,798 and cut spacing 1,548. Of the
976.3 mm of wire routed then, 769.9 mm lie on M2 to M4, 93.7 mm on M5,
98.6 mm on M6 and 14.1 mm on M7. The run was stopped in its second iteration: at that pace
five iterations would not have ended within the session, and T6 had shown
hundreds of violations left after them. The cause points at the layer
adjustments of the route stage, which leave M6 and M7 nearly empty and crowd
the band routing onto M2 to M4, whose rules are the densest. T8 has no
routed database.

To judge a change at global route, T8's tree database was routed globally
again in a session of its own (4 threads) with less of M2 and M3 kept for
routing: adjustments of 0.55 on M2, 0.45 on M3, 0.25 on M4 and M5, 0.05 on
M6 and 0.10 on M7, against 0.25, 0.25, 0.10, 0.25, 0.05 and 0.25. The route
ended without overflow in 4.1 minutes, with 1,111.5 mm of wire (+4%), and
setup on global-route parasitics went from -25.2 ps to +5.5 ps before repair
(hold -28.9 ps, the shift paths of ``scan_en`` that repair then mends)::

   M2   1000651   298905   29.87%   0 / 0 / 0
   M3   1521747   336694   22.13%   0 / 0 / 0
   M4   1713375   535162   31.23%   0 / 0 / 0
   M5   1653977   237211   14.34%   0 / 0 / 0
   M6   2421906   280082   11.56%   0 / 0 / 0
   M7   4356571    69290    1.59%   0 / 0 / 0

Demand on M2 fell by a third and on M3 by a sixth, and rose on M5 to M7, M7
to 2.8 times. The route stage now uses these adjustments. A second trial
with 0.70 on M2, 0.60 on M3, 0.30 on M4 and M5 and 0.05 on M6 and M7 was
stopped in its twelfth round of overflow removal, unfinished.

Run T9: the top on P7's views, with the new layer adjustments
-------------------------------------------------------------

Run T9 builds the top on the views of partition run P7 (north port flops at
175.1 ps, south at 168.5 ps at SS), from T8's synthesis, with the flow of
commit ``e123149``: ``scan_en``'s shift minimum of 0 from placement on, and
the route stage's new layer adjustments. The strip is 864.0 x 221.7 um with
91.584 x 181.440 um partitions, 10.032 um channels and bands of 27.0 and
13.23 um.

After the tree the partition pins lie within 0.5 ps of each other at SS and
0.4 ps at FF, the central section 5.5 ps after the stations' mean at SS, and
the stations -3.7 to +7.4 ps from their targets. The tree stage placed 4,676
hold buffers (5.13% of the cell area). Setup repair after the tree took the
``scan_en`` paths into the ring node from -406.8 ps to met. For the first
time every figure after the tree is met (``corner_timing.tcl``, placement
parasitics):

======  =====  ==========  ===========
Mode    Check  SS (ps)     FF (ps)
======  =====  ==========  ===========
func    setup  +19.7       +234.1
func    hold   +18.4       +2.8
shift   setup  +24.7       +352.6
shift   hold   +12.6       +2.8
======  =====  ==========  ===========

The first global route had no overflow and 1,019.7 mm of wire, with
setup at -45.4 ps (TNS -5,017.8 ps) and hold at -13.8 ps on global-route
parasitics::

   M2    966681   263151   27.22%   0 / 0 / 0
   M3   1471827   292920   19.90%   0 / 0 / 0
   M4   1656649   496720   29.98%   0 / 0 / 0
   M5   1597083   228716   14.32%   0 / 0 / 0
   M6   2311898   289170   12.51%   0 / 0 / 0
   M7   4094815    66521    1.62%   0 / 0 / 0

Setup repair inside the incremental global route then stopped the stage with
``GRT-0228`` (horizontal edge usage 65535 against a limit of 3300), an edge
usage that had wrapped below zero in the router's incremental update. The
route stage now repairs on the first route's parasitics and routes the
repaired design again in full, and T9's route stage was started again from
its tree database with that change.

In the second attempt repair ran on the first route's parasitics: 292
buffers for slew on 147 nets, setup from -45.4 ps to -6.3 ps (91 endpoints
left), and only 5 hold buffers, which left hold at -4.9 ps. The full route of
the repaired design again had no overflow. On its parasitics setup is
+10.6 ps and hold -29.9 ps at SS in the functional mode, the partition pins
lie within 4.2 ps of each other, and south stations 2, 4 and 5 run 18.2 to
21.6 ps after their targets. Detailed routing started at 19:38 on
2026-12-23 at 12 threads; it had not ended when this record was written, so
T9 has no routed database yet. The hold miss is open. The route stage's hold
repair placed 5 buffers and stopped at -4.9 ps with RSZ-0064 (not all hold
checks repaired within margin), on scan-input pins, which the flow times at
the functional 1 ns period while ``scan_en`` is free. The -29.9 ps after the
full route is in the functional mode with ``scan_en`` held at 0; its path has
not yet been read.

The first iteration of T9's detailed routing took 51 minutes at 12 threads
(peak 24.4 GB) and left 16,270 violations, 40% fewer than T8's 26,933, 86%
of them on M1 to M4 and the vias up to V4. Of the 931.0 mm of wire routed
then, 149.4 mm lie on M2 (T8: 248.3 mm), 173.8 mm on M3, 282.3 mm on M4,
125.7 mm on M5, 163.6 mm on M6 (T8: 98.6 mm) and 36.2 mm on M7 (T8:
14.1 mm). The second iteration was running when this record was written.

Run T10: the top on P8's views, route stage in three parts
-----------------------------------------------------------

The build folders of T9 and P7 did not survive into the next session. Run
T10 builds the top from synthesis on the views of P8 (P7 rebuilt, north
port flops at 174.7 ps and south ones at 168.5 ps at SS) with the flow of
commit ``177e74e``, in which the route stage is split into a global-route
stage, a detailed-routing stage and an ECO stage on extracted parasitics.
The tree stage gave the same figures as T9's to the tenth of a picosecond:
4,666 hold buffers (5.12% of the cell area), and on placement parasitics
(``cts/timing_func.rpt``, ``cts/timing_shift.rpt``) setup +19.7 ps and hold
+18.4 ps at SS, hold +2.8 ps at FF, in both modes. Floorplan to the tree took
20 minutes at 4 threads, 15 of them in the tree stage.

Global route. The first route had no overflow, with setup at -44.8 ps (TNS
-4,209 ps) and hold at -18.2 ps. Repair on its parasitics buffered 152
nets for slew (304 buffers), met setup at +6.5 ps by resizing 50 cells, and
placed one hold buffer, leaving -1.4 ps (``RSZ-0064``). The full route of the
repaired design again had no overflow, and on its parasitics hold read
-17.2 ps at FF over 94 endpoints, all scan inputs in the pair solver's
entry registers (``route/hold_global_route.rpt``). Their capture clock
arrives up to 26 ps after the launch clock: the last leaf buffer of some
gated entry clocks takes 37 to 44 ps at FF where its neighbours take 18, on
a longer leaf wire. The new hold repair on these parasitics took the
worst to -0.4 ps. The first attempt then stopped in legalisation
(``DPL-0036``), since the new buffers had joined no fence; the stage now
adds them to the nearest fence first, as the earlier repairs do, and the
second attempt ran through. A third full route had no overflow and
1,027.0 mm of wire, 28.1% of the M2 capacity used, 20.3% of M3, 30.0% of
M4, 14.1% of M5, 12.2% of M6 and 1.6% of M7. On its parasitics setup is
+5.5 ps and hold -9.1 ps at FF, again on an entry register's scan input
behind a slow leaf (``route/hold_global_route_repaired.rpt``): each full
route moves these leaves by some picoseconds, so the last hold repair is
left to the ECO stage on extracted parasitics. The global-route stage took
24 minutes at 4 threads.

At global route the partition pins lie within 4.3 ps of each other at SS,
the central section is 0.5 ps after the stations' mean, and south stations
2 to 5 run 18.1 to 23.9 ps after their targets at SS (T9: 18.2 to 21.6 ps),
the others -1.6 to +9.8 ps (``route/clock_global_route.rpt``).

Detailed routing. The route stage started from the global-route database at
14 threads and took 101 minutes (peak 25.0 GB), with six iterations (0 to
5; ``-droute_end_iter 5`` counts from 0):

=========  ==========  =========
Iteration  Violations  Time
=========  ==========  =========
0          16,046      17.7 min
1          3,797       26.2 min
2          3,041       22.1 min
3          501         15.9 min
4          180         9.3 min
5          135         6.8 min
=========  ==========  =========

Of the 930.3 mm of wire, 152.3 mm lie on M2, 176.2 mm on M3, 282.6 mm on
M4, 123.8 mm on M5, 159.9 mm on M6 and 35.4 mm on M7. Of the 135
violations left (``route/route_drc.rpt``), 87 are ``Rect Only`` on M4 and
M5 where the station feeds (``clk_south_feed_*``), which route at double
width, step between layers at their ends, and 46 lie in one column at x =
434 to 438 um in the central section, where the roots of the pair solver's
and point FIFO's gated entry clocks cross the supply straps (spacing,
end-of-line, cut spacing, and 9 shorts, 7 of them to VDD or VSS). Neither
group is one that further iterations of the router cleared.

Run T10's own final stage takes this database as it is
(``TOP_FINAL_FROM=route``, in ``build/kolding_feu_t10``), so that the
top has a GDS and a full sign-off run now; the ECO stage runs separately
(run T11). On extracted parasitics (``final/timing_func.rpt``,
``final/timing_shift.rpt``, 5% OCV):

======  =====  ==========  =========
Mode    Check  SS (ps)     FF (ps)
======  =====  ==========  =========
func    setup  -6.3        +224.4
func    hold   +11.7       -23.4
shift   setup  +70.2       +378.5
shift   hold   0.0         -23.4
======  =====  ==========  =========

Extracted, 474 pins on 138 nets exceed the 320 ps slew limit, by up to
170.7 ps, on long nets into the ring node's capture registers and out of
the south stations that the global-route estimates had kept under it
(``eco/eco.log`` of run T11, which reads the same database and SPEF). The partition pins lie
within 8.0 ps of each other at SS, the central section 10.9 ps before the
stations' mean, and south stations 2 to 5 14.7 to 23.1 ps after their
targets (``final/clock_arrival.rpt``).

Run T11: the ECO stage on T10's routed database
-----------------------------------------------

Run T11 continues T10's build folder with the ECO stage
(``make top-eco TOP_ROUTE_THREADS=8``, later 6). It reads the routed
database and the SPEF that the route stage extracted: setup -9.7 ps and hold
-12.0 ps with both corners in one session. ``repair_design`` buffered the 138
nets over the slew limit (203 buffers, 15 cells resized), setup repair
resized one cell for the 4 setup misses, and hold repair placed 249 hold
buffers for 240 endpoints; 468 cells were new or resized.

The first attempt stopped in legalisation (``DPL-0036``), since the new
buffers had joined no fence; the stage now adds them to the nearest fence,
as the earlier stages do. The second stopped in the router's first
iteration, 13 minutes in, with ``DRT-1231``: two scan-enable pins of flops
that the ECO had not touched, ``u_point_fifo/gen_entry[17].entry_data[25]``
and ``u_ring_node/capture[920]``, had no access point left beside the new
buffers. The third attempt routed again the nets of every cell whose outline
came within a micron of a new or resized cell: 5,036 cells and 8,936 nets,
a quarter of the design. It stopped the same way, 16 minutes into the
router's first iteration (at 40%, with 8,165 violations open), on
``u_ring_node/capture[920]``'s scan-enable pin alone. That pin's access is
therefore blocked by the placement beside it, not by old wires, and T11 has
no result. The stage now takes the neighbours in the same row only, within
half a micron, which cuts the rerouted nets but does not cure the blocked
pin; that version has not been run, and the pin's neighbourhood has not yet
been read.

ECO probes on T10's routed database (after T11)
-----------------------------------------------

The ECO stage was run twice more on a copy of T10's routed database
(``build/kolding_feu_t11b``, 6 threads). With a free site kept on each side
of every new or resized cell (``set_placement_padding -instances``), the
legaliser crashed (signal 11). With the access points of every cell worked
out again (``pin_access``) before detailed routing, the router stopped as
before, 40% into its first iteration, with ``DRT-1231`` on
``u_ring_node/capture[920]``'s scan-enable pin. The legalised database
(now written as ``eco/legalized.odb``) has the same cells within 2 um of that
flop as the routed one, and the net on the pin (``net4917``, 30 scan-enable
loads of ``fanout4920``) has the same driver. The blocked access is
therefore not caused by cells placed beside the flop, as the T11 record
assumed. Its cause is not known, and the ECO stage does not run on the top.

Run T12: trunk at double spacing, spread clock gates, repair margins
--------------------------------------------------------------------

Run T12 repeats T10 on the same netlist and views with these changes to the
flow:

- The trunk and the station feeds route at double spacing and the minimum
  width, since their double width broke the deck's width and bend rules.
- The 79 entry clock gates of the pair solver and the point FIFO, which the
  placer had put together at the centre of the section (x = 426 to 440 um),
  over the M5 strap pair at x = 434 um where T10's router left 46
  violations, are set out on grids of 6 x 8 and 5 x 7 over the middle half
  of their registers' box before the central trees are built. Placement
  padding of more than 6 sites crashed the legaliser.
- Global route repairs slew with a margin of 20%, setup with 15 ps and hold
  with 10 ps, and repairs slew and setup again on the second route.

The tree stage gave 4,544 hold buffers (4.99% of the cell area), setup
+15.0 ps and hold +4.8 ps on placement parasitics. Global route, at 64
minutes against T10's 24, ran as follows.

=====================================  ================  ================
Step                                   T10               T12
=====================================  ================  ================
first route, setup / hold              -44.8 / -18.2 ps  -36.8 / -32.8 ps
slew repair                            304 buffers       1,210 buffers
                                       on 152 nets       on 557 nets
second route, hold with scan_en free   -17.2 ps          -5.8 ps
new cells on the second route          1                 682
third route, setup / hold (func)       +5.5 / -9.1 ps    +12.2 / +1.8 ps
overflow                               0                 0
wire                                   1,027.0 mm        1,024.2 mm
=====================================  ================  ================

The clock lost its balance at global route. The trunk routes on M4 at the
minimum width (233 um of ``clk_root`` and 208 um of each side's first net),
where the tree stage had estimated it on M6, and the feeds on M7. The
partition pins arrive at 282 to 285 ps at SS against 234 ps after the tree,
the south stations 19 to 39 ps after their targets (after the tree, 20 to
28 ps, with every south chain at its one buffer), and the central section
46.5 ps before the stations' mean (``route/clock_global_route.rpt``).
T12's detailed routing was started as a probe and stopped before its first
iteration ended, for run T13.

Probe T14: trunk width on M6 and M7 only
----------------------------------------

Probe T14 built the tree of T13's placed database again with the trunk rule
at double spacing and three times the width on M6 and M7 only (an odd
multiple, which the deck allows), and with the tree stage's clock wire
estimate on M4, where T12's router had put the trunk, and then ran one
global route without repair (``build/kolding_feu_t14``). The estimate took
the feeds to be as slow as the trunk, so the tree stage put the south
stations 54 to 61 ps after their targets with every south chain at its one
buffer. Global routing made it worse, not better: the partition pins at 338
to 341 ps at SS, the south stations 114 to 121 ps after their targets and
the central section 109 ps before the stations' mean. The change was not
kept. A trunk that meets the deck and keeps T10's balance is still to be
found.

Run T13: T12's flow on the new netlist, empty row above the partitions
----------------------------------------------------------------------

Run T13 (``build/kolding_feu_t13``, flow of commit ``8ca5d5b``) is T12 on
the netlist that keeps the pair solver's state encoding (record
``top_signoff``), with the row above each partition kept free of cells
(record ``own_checks``, top IR drop). The first attempt stopped in
placement (``DPL-0033``): the blockage over that row also covered its 30
taps, which then failed the placement check. The blockage now goes after
legalisation, and the north fences start above the row, so no cell stands
on it (0 cells and 30 taps on the row after placement).

The tree stage gave 4,475 hold buffers (4.92% of the cell area). Global
route took 53 minutes at 4 threads.

=====================================  ================
Step                                   T13
=====================================  ================
first route, setup / hold              -22.3 / -48.2 ps
slew repair                            1,281 buffers on 582 nets
second route, hold with scan_en free   +0.1 ps
new cells on the second route          252
third route, setup / hold (func)       +6.2 / +4.8 ps
overflow                               0
wire                                   1,036.9 mm
=====================================  ================

As in T12, the clock is out of balance once routed globally: the north
stations are 2.9 to 12.5 ps after their targets at SS, the south stations
19.6 to 26.8 ps, and the central section 46.3 ps before the stations' mean
(48.8 ps at FF), with the partition pins within 4.2 ps of each other
(``route/clock_global_route.rpt``). Detailed routing started from this
database at 14 threads.

T13's detailed routing at 14 threads took 94 minutes (peak 27.0 GB) over six
iterations, and its final stage reads the routed database as it is
(``TOP_FINAL_FROM=route``).

=========  ==========  ==========
Iteration  T10         T13
=========  ==========  ==========
0          16,046      11,751
1          3,797       3,250
2          3,041       2,749
3          501         272
4          180         113
5          135         9
=========  ==========  ==========

No Rect Only violation is left. The 9 that remain lie at x = 434.2 to
435.0 um, over the M5 strap pair: five spacing and end-of-line faults on M3
against the straps' vias and one short on M2 between an entry gate's root
clock net and a solver net. On extracted parasitics (``final/timing_func.rpt``,
5% OCV) setup is -11.6 ps at SS and hold +16.7 ps at SS and +2.4 ps at FF in
both modes; 19 pins exceed the slew limit at SS (T10: 474).

T13's clock once extracted
--------------------------

The global route's reading of the clock does not hold once the wires are
extracted. T13's final stage (``final/clock_arrival.rpt``, extracted
parasitics, SS, early and late averaged) puts the partition pins at 211.2
to 226.5 ps (282 ps at global route), the north stations 2.2 to 11.7 ps
before their targets, the south stations 3.1 ps before to 7.5 ps after
theirs, and the central section 3.8 ps after the stations' mean, inside the
plan's 10 ps. Global-route parasitics overstate the clock nets by 63 to
85 ps, the trunk and stations most, and the 46.3 ps that the central
section seemed early at global route were that overstatement, not a fault
of the tree.

The setup miss comes from the data path. The worst path runs from
``pt_ready`` into ``u_point_fifo/stored[2]``, whose leaf of the central
section's free tree arrives at 387 ps, within the section's own spread of
377.6 to 408.3 ps; the port budget counts from a pair solver register near
the mean. Both clock paths are within 1 ps of their global-route reading
relative to each other (58.6 ps at global route, 59.2 ps extracted, with
derates), but the data path took 398.9 ps extracted against 381.9 ps at
global route: the NOR2x1 behind the port buffer, with ten loads, went from
83.9 to 97.2 ps. The global route's repair stopped at its margin
(+15.0 ps), legalisation and the third route left +6.2 ps, and extraction
-11.6 ps (probe scripts on T13's global-route and final databases).

Run T13E: T13's routed database through a flavour-swap ECO
-----------------------------------------------------------

Run T13E (``build/kolding_feu_t13e``) takes T13's routed database and its
extracted parasitics through the new ECO stage (``flow/kolding_feu/eco.tcl``)
and the final stage. The ECO swaps cells to a faster flavour of the same
cell (R to L, L to SL) on every data path below a 10 ps margin at SS, and
then the drivers of pins over the slew limit. The three flavours have the
same outline and the same shapes on every routing layer, so placement and
wiring do not change and no router runs. The resizer's own swap move
(``repair_timing -sequence vt_swap``) crashed with signal 11 in the global
router's callback on the routed database, so the stage swaps masters
itself and stops with an error if any change is more than a swap.

=====================================  ================
Step                                   T13E
=====================================  ================
setup before the ECO (func, SS)        -13.6 ps
cells swapped on setup paths           20
pins over the slew limit               19, then 12
drivers swapped for slew               5
setup / hold after the ECO             +6.8 / +2.4 ps
stage time                             about 6 minutes
=====================================  ================

The sign-off command's slack, electrical and clocks checks on T13E
(``signoff run --only slack,electrical,clocks``, ``build/signoff/t13e``)
give setup +3.7 ps at SS (``pt_ready`` to ``u_point_fifo/pt_data[60]``),
hold +2.4 ps at FF and +16.7 ps at SS, every clock item passing, and 12
pins over the slew limit at SS, worst 418.8 ps into
``u_pair_solver/input_data[173]``, whose driver was already of the fastest
flavour. An ECO that adds or moves cells is still blocked by DRT-1231.

Run T15: cut edge rows, larger repair margins, eleven routing iterations
------------------------------------------------------------------------

Run T15 (``build/kolding_feu_t15``, flow of commit ``ad506bc``) is T13's
netlist and views with three changes. The row beside each partition's north
and south edges is cut by the tap step's halo, so that no M1 or M2 rail runs
along a partition's edge over its obstruction (T13's 8 rail shorts); global
route repairs with 40% slew margin and 25 ps setup margin (T13 lost 17.8 ps
and kept 19 slew misses once extracted); detailed routing runs up to
iteration 10. The tree stage gave 4,521 hold buffers (4.96% of the cell
area). Global route took 61.5 minutes at 4 threads.

=====================================  ================  ================
Step                                   T13               T15
=====================================  ================  ================
first route, setup / hold              -22.3 / -48.2 ps  -18.4 / -45.8 ps
slew repair                            1,281 buffers on  2,475 buffers on
                                       582 nets          1,021 nets
second route, hold with scan_en free   +0.1 ps           +4.0 ps
second slew repair                     n/a               151 buffers on
                                                         90 nets
third route, setup / hold (func)       +6.2 / +4.8 ps    +32.8 / +2.1 ps
overflow                               0                 0
wire                                   1,036.9 mm        1,042.6 mm
=====================================  ================  ================

The first detailed route was stopped by the end of a working session at
60% of iteration 0 and started again from the saved global-route database.
It took 137 minutes at 14 threads (peak 26.7 GB) over eleven iterations.

=========  ==========  ==========
Iteration  T13         T15
=========  ==========  ==========
0          11,751      16,545
1          3,250       3,548
2          2,749       3,038
3          272         368
4          113         70
5          9           26
6                      26
7                      23
8                      6
9                      6
10                     1
=========  ==========  ==========

The one violation left (``route/route_drc.rpt``) is an M2 spacing fault at
x = 434.2 um, y = 95.7 um between the root clock net of a pair solver entry
gate and a signal net, in the central section's column over the M5 strap
pair where T13's short was. The net carries the trunk's non-default rule
(double spacing); the sign-off command holds such nets to the LEF's spacing
and its routing check passes.

Extracted (``final/timing_func.rpt``, 5% OCV), setup is +30.4 ps at SS
(the sign-off command: +19.3 ps) and hold +21.1 ps at SS in both modes; hold at FF misses by 2.7 ps on four
endpoints (TNS -4.8 ps), all scan-in pins of the point FIFO's output
registers fed from its entry registers through three hold buffers that are
already of the slowest flavour. No pin exceeds the slew limit. The ECO
stage, which then had no hold step, found no setup path below its 10 ps
margin and swapped nothing. Extracted, the partition pins spread by 19.8 ps
at SS (T13: 15.3 ps) and the central section is 5.6 ps after the stations'
mean (``final/clock_arrival.rpt``).

Run T15H: T15's routed database through the ECO stage with hold swaps
---------------------------------------------------------------------

The ECO stage now also takes each hold path below 2 ps at FF and swaps its
first cell, launching flop included, one flavour slower (SL to L, L to R),
provided that every pin of the cell keeps 25 ps of setup slack; a cell that
the stage swapped faster is left as it is. Run T15H
(``build/kolding_feu_t15h``) is T15's build folder, linked up to its routed
database, through the new stage and the final stage.

=====================================  ================
Step                                   T15H
=====================================  ================
setup / hold before the ECO            +13.7 / -2.7 ps
cells swapped on setup paths           0
pins over the slew limit               0
endpoints below 2 ps of hold           28, then 1
flops swapped L to R                   29 (point FIFO entry registers)
setup / hold after the ECO             +13.7 / +2.1 ps
stage time                             71 s
=====================================  ================

The worst setup path is the same in every reading, ``pt_ready`` into
``u_point_fifo/pt_data[47]``, but the readings differ: +13.7 ps in the ECO
stage and in the flat own check, +30.4 ps in the final stage's report and
+19.3 ps in the sign-off command's run on T15. On T13 the final stage read
5.1 ps above the command. The cause, the port delays' reference register,
was traced later (record ``setup_reading``). In the
final stage hold is +2.1 ps at FF in both modes, and setup is unchanged.

Run T16: the top on P9's views, stations tuned at SS and FF
------------------------------------------------------------

T16 builds the top on the views of P9 (``build/kolding_feu_t16``, flow of
commit ``dee51e7``). The strip follows the smaller partition: 853.632 x
217.350 um (185,537 um2 against the goal of 187,500 um2), with channels of
10.032 um and bands of 27.000 and 13.230 um. The partition's views are
those of P9's second ECO attempt (``build/feu_channel_p9e1``), whose
Liberty differs from P9's final views by at most 5.7 ps in any entry
(record ``channel_route``).

On T15H the north stations lay 25 to 33 ps before their targets at FF,
extracted, while they were within 10 ps at SS. The chains were LVT BUFx2
cells, whose delay changes by 1.88 times from SS to FF, and the
partition's path from its clk pin to the port flops changes by only 1.40
times (P8; 1.47 on P9), since much of it is wire. No cell tracks it (five
BUFx2 in a row: 1.74 times in SLVT, 2.07 in RVT). The chains and the
station trees are therefore SLVT now, and each chain is tuned for the
middle of its SS and FF offsets, the central section's against the
stations' mean arrival as the clock plan states its window. A trial of the
new tuning on T15's placement put the north stations at +10 to +14 ps at
SS and -10.5 to -13.5 ps at FF, against -2 to -3 ps and -27 to -29.5 ps
before; the central section then sat at +20.1 ps and -16.8 ps against the
stations' targets, which led to the stations' mean as its target. On T16's
placement (``cts/cts.log``) every chain lies within 10 ps at both corners:

==================  ================  ================
Chains              SS (ps)           FF (ps)
==================  ================  ================
north, 8 buffers    +6.6 to +9.3      -8.5 to -6.6
south, 1 buffer     +2.0 to +6.7      -6.5 to -3.2
central, 3 buffers  +9.7              -9.5
==================  ================  ================

The central section lies +9.5 ps from the stations' mean at SS and
-10.0 ps at FF on placement estimates (``cts/clock_arrival.rpt``).

A keep-out over the central section's M5 straps, meant to move the entry
clocks' roots and the hold buffers beside them out of the column where
T10 to T15 left their last router violations, was tried on T15's
placement and taken out again: the detailed placer does not move a cell
that already stands under a new blockage, and 3,133 cells failed the
placement check.

The global route (``route/global_route.log``, 85 minutes at 4 threads)
ended without overflow, with setup +7.8 ps and hold -14.0 ps at FF on
global-route parasitics, which overstate the clock nets (record of T13).
The worst hold path is a scan input between two of the pair solver's
gated entry registers. The hold buffers compare with T15's at the same
stage as follows. The totals are those of the own check
``hold_buffer_area_top`` on each global-route database; the split by place
and first load counts the 7,330 and 7,428 of them that carry a top-level
``holdN`` name.

=============================  ============  ============
Hold buffers                   T15           T16
=============================  ============  ============
north band                     1,746         1,665
south band                     187           148
central section                5,397         5,615
of them, on central scan in    4,114         4,472
total, own check               7,362         7,683
share of the cell area         7.46%         7.72%
=============================  ============  ============

The stations' tuning took 81 buffers out of the north band and 39 out of
the south band, but the central section's scan shift paths, whose gated
and free branches the stock tree builder balances only coarsely, take most
of the buffers and took 218 more.

Detailed routing of T16 (13 threads) was stopped after seven
iterations, unfinished, so T16 has no extracted figure, no GDS and no
sign-off run. The router's violations fell faster than T15's:

=========  ==========  ==========
Iteration  T15         T16
=========  ==========  ==========
0          16,545      16,742
1          3,548       3,519
2          3,038       2,814
3          368         243
4          70          54
5          26          10
6          26          10
=========  ==========  ==========

All ten left after iteration 6 (``route/route_drc.rpt-6.rpt``) touch the
roots of gated entry clocks in the central section, whose nets carry the
trunk's double-spacing rule: three at x = 434.2 to 434.5 um against the M5
strap pair there, where T13's and T15's last violations lay, and seven
(five shorts on M2 and M4) at x = 426.7 to 427.1 um, y = 37.8 to 40.1 um,
among the roots of the point FIFO's entry clocks. The stock tree builder
puts each entry tree's root at the middle of its registers, and these
roots crowd where the gates' registers overlap.
