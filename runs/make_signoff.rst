make signoff from a clean checkout
==================================

Run R1
------

Run R1 is ``make signoff`` on a fresh clone of commit ``5a9e2c6``, started
on 2026-12-25 at 15:04:14 UTC with an empty ``build/`` folder, on this
machine (15 cores, 47 GB). The schedule is that of the build flow document,
section 2: the top is placed and routed on the views of the partition's
first routed database while the partition's ECO, final stage, views and
sign-off run go on beside it. The tables below come from ``make
signoff-times`` (``scripts/stage_times.py``), which reads the step log
``build/signoff_times.log`` and the wall-time line that closes each stage's
log.

R1 did not end: it was stopped at 20:15 UTC, 5 h 11 min after its start,
early in the eighth iteration of the top's detailed route, because the
working session had to close. The top's later stages, its sign-off run and the own
checks did not run, and the times given for them below are those of
earlier runs, marked so.

Steps
~~~~~

R1's step log also holds five lines stamped 17:20:37 to 17:20:39, one for
each step, which are not R1's: a dry run (``make -n signoff``) in the same
clone wrote them, because make runs a recipe line that calls make even in a
dry run. The step log now skips its lines in a dry run (commit after
``5a9e2c6``); the table below leaves those lines out.

====  ================================================  ==================  ===========  ==================
Step  Work                                              Ended (UTC)         Wall time    Result
====  ================================================  ==================  ===========  ==================
1     partition to first detailed route, its route      15:40:40            36.4 min     done
      views; top synthesis beside it
2     partition ECO, final, views, sign-off run; top    stopped at 20:15    --           partition: SIGNOFF
      floorplan to detailed route on the route views                                     PASS at 16:18:12
3     top ECO and final stages on the final views       not started         --           --
4     top sign-off run                                  not started         --           --
5     own checks                                        not started         --           --
====  ================================================  ==================  ===========  ==================

Stages
~~~~~~

=====================================  ===================  ========  ==========  =======
Stage (log)                            Ended (UTC)          Minutes   Peak (GB)   Threads
=====================================  ===================  ========  ==========  =======
feu_channel floorplan                  15:06:02             0.1       0.5         8
feu_channel power                      15:06:23             0.3       0.6         8
feu_channel scan                       15:06:23             0.0       0.2         8
feu_channel global_place               15:10:09             3.8       1.0         8
feu_channel detail_place               15:10:37             0.5       0.7         8
feu_channel cts                        15:17:02             6.4       1.3         8
feu_channel global_route               15:21:35             4.5       2.0         8
feu_channel detail_route               15:39:28             17.9      14.7        8
feu_channel route views FF             15:39:55             0.4       1.0         8
feu_channel route views SS             15:40:02             0.6       1.2         8
feu_channel route clock report         15:40:40             0.8       1.5         8
kolding_feu floorplan                  15:40:49             0.1       0.5         4
kolding_feu pdn                        15:42:26             1.6       1.8         4
kolding_feu scan                       15:43:16             0.8       0.6         4
kolding_feu place                      15:45:06             1.8       1.0         4
kolding_feu central_tree               15:45:46             0.7       1.4         4
kolding_feu cts                        16:00:10             14.4      1.9         4
feu_channel eco                        16:00:16             19.6      16.3        8
feu_channel final                      16:00:38             0.4       0.7         8
feu_channel clock report               16:01:18             0.7       1.5         8
feu_channel views SS                   16:01:42             0.4       1.2         8
feu_channel views TT                   16:02:02             0.3       1.0         8
feu_channel views FF                   16:02:23             0.3       1.0         8
feu_channel sign-off run               16:18:12             16.0      --          -j 8
kolding_feu global_route               17:14:27             74.3      3.7         4
kolding_feu route                      stopped at 20:15     --        30.0        14
=====================================  ===================  ========  ==========  =======

The synthesis logs carry no wall-time line; both syntheses ended within the
first two minutes. The top's global route stage ended with setup at +16.0
ps and hold at -18.5 ps on global-route parasitics (T16: +7.8 and -14.0
ps), the hold left to the ECO stage on extracted parasitics as before. The
stages still to come took these times in the last full top run: route
stage 3 h 14 min at 14 threads (T16), ECO stage 2.3 minutes and final stage
with both timing reports and the GDS about 10 minutes (T16E), top sign-off
run 57 minutes at ``-j 8`` (T16E). R1's route stage first moved root cells of the gated trees off the M5
strap columns in four rounds (154, 124, 50 and 10 of 610) and routed
globally again without overflow,
which took 22.9 minutes (T16: 3.1) because the congestion iterations had
more to do; its detailed route began at 17:41 and left these markers after
each iteration:

=========  ==============  ===============  ==============
Iteration  R1 markers      R1 minutes       T16 markers
=========  ==============  ===============  ==============
0          16,662          18.2             16,627
1          4,067           27.6             3,744
2          3,752           22.1             3,134
3          514             20.1             200
4          297             15.0             47
5          199             12.4             25
6          91              9.3              25
7          54              24.1             0
8          stopped         --               --
=========  ==============  ===============  ==============

After R1's third iteration 486 of its 514 markers lay between x = 420 and
440 um, the crowded middle of the central section (T16: all 200 between x
= 423 and 435 um). With 54 markers left after its seventh iteration and
the stage ending after the tenth (``TOP_ROUTE_ITERATIONS``), R1's route
was not on course to end clean; the central section's crowding is the
first thing to mend before the next run.

The partition in R1
~~~~~~~~~~~~~~~~~~~

R1's partition is a new run of the committed partition flow, not a copy of
P9: its placement equals P9's to the digit (HPWL 182,559.6 um after
detailed placement), but its tree stage gave one SRAM clock pin
(``u_bank_0/u_macro``) a BUFx12f branch at +0.7 ps where P9's tree has a
BUFx4 leaf at -1.0 ps, so its databases differ from P9's from there on. P9's tree stage ran
before commit ``dee51e7`` changed the SRAM clock sizing script, so the
difference says nothing of the flow's repeatability. The tree stage run again on R1's placed database
(``build/det_cts``, 8 threads) gave the same report, latencies and skews to
the digit, but its closing detailed placement mirrored 15,878 cells where
R1's mirrored 15,879, so the stage does not repeat bit for bit. Its
sign-off run (``build/signoff/feu_channel``, -j 8, 16 minutes) gives
SIGNOFF PASS, 27 checks passed:

==========================  ===========================  ===========================
Figure                      P9                           R1
==========================  ===========================  ===========================
die                         15,992 um2                   15,992 um2
utilization                 54.76%                       54.76%
setup, SS                   +10.2 ps                     +15.0 ps
hold, FF                    +4.2 ps                      +4.5 ps
clock latency, skew,        230.9, 36.8, 21.6 ps         229.7, 37.2, 20.5 ps
port skew
clock slew, TT              44.3 ps                      44.5 ps
IR drop                     0.32% VDD, 0.33% VSS         0.41% VDD, 0.37% VSS
mutants                     27 of 30, 19 of 20           27 of 30, 19 of 20
power                       28.56 mW                     28.57 mW
==========================  ===========================  ===========================

Six hours
~~~~~~~~~

The partition is off the critical path: it was signed off 74 minutes after
the start, before the top's global route stage had ended. What remains is
the top's chain: in R1, 36 minutes to the route views, 19 from the top's
floorplan to the end of its tree stage and 74 in its global route stage;
then about 190 for the route stage (T16), 12 for the ECO and final stages
and 57 for the sign-off run (T16E), and about 15 for the own checks. The
whole run comes to about 6 h 45 min, over the six hours aimed at. The
stages that hold it back are the top's detailed route, whose last four
iterations spend 96 minutes on the crowded entry trees of the central
section (T16), the global route stage's slew, setup and hold repairs, which
run on one thread, and the ``drc`` item of the top's sign-off run (57
minutes, T16E); the build flow document, section 6, gives the causes.
