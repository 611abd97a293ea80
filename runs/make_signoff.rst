make signoff from a clean checkout
==================================

Run R4, on release 1.0's design with the bench's trial of a configuration
written in a pair, comes first. Run R3 judges release 1.0 against its
recorded figures and follows; run R2, the run of release 1.0, comes next,
then runs R1, X1 and X1g, which led to it.

Run R4: the bench's new trial through the whole flow
----------------------------------------------------

Run R4 is ``make signoff`` with no arguments on a fresh clone of commit
``565d8b9``. Its design, flow and sign-off configuration are release 1.0's.
The bench has one more trial in ``+test=ring``: a configuration written while
a pair is in processing (Kolding-FEU verification, section 2.2). Each
level's ``record`` check was judged against R2's figures in
``runs/signoff.csv``, and nothing was written to that file. The run started
on 2026-12-27 at 13:12:52 UTC with an empty ``build/`` folder and ended at
17:48:12 UTC, after 4 h 35 min 20 s, within the six hours aimed at. Its
target returned 0. A first start at 13:06 on commit ``64908f1`` was stopped
after six minutes, when the bench's signature pair code was shared out
into one task (``565d8b9``). The
continuous-integration run of commit ``565d8b9`` (``.ci/run``, niced)
shared the machine from 13:13 to 13:26, during step 1.

Verdicts:

- ``feu_channel``: SIGNOFF PASS, 28 checks passed. ``record`` passed, 16 of
  16 figures within 2%. ``bench`` passed its nine runs, and ``gatesim``
  passed them on the synthesized and the final netlist from all four
  starts, ``+test=ring`` with the new trial among them. ``mutants``: 27 of
  30 and 19 of 20 in control logic. Not applicable: lock (the clone has no
  locked copy beside it), frozen, antenna, rebuilt, levels, faults.
- ``kolding_feu``: SIGNOFF OPEN (not signed off), 27 checks passed,
  ``record`` (17 of 17), ``bench`` (ten runs) and ``gatesim`` (20 of 20)
  among them. It is open on its two pending rows: ``mutants`` (24 of 30
  against 26; control 19 of 20) and ``ir`` (tool:, tried again with the
  command's 1.6d: 2.9706% on VDD at u_channel_5 and 3.0744% on VSS at
  u_channel_1, as in R2 and R3). None failed.
- Own checks: 14 of 14 pass; ``top_ir_drop`` 0.85%.

Every figure of ``runs/signoff.csv`` came out equal to R2's, beyond the
file's rounding, and the top's detailed route left the same marker counts
after each iteration (16,236, 3,343, 2,712, 154, 28, 13, 13, 0). The
command's ``rtl_simulation_s`` was 29.6 s for the top's ten runs and 36.4 s
for the partition's nine, within the 40 s that it asks for.

====  ================================================  ==========  ===========  ==========
Step  Work                                              Ended       Wall time    R3
                                                        (UTC)
====  ================================================  ==========  ===========  ==========
1     partition to first detailed route, its route      14:04:28    51.6 min     42.5 min
      views; top synthesis beside it
2     partition ECO, final, views, sign-off run; top    17:04:24    179.9 min    187.0 min
      floorplan to detailed route on the route views
3     top ECO and final stages on the final views       17:11:45    7.4 min      9.0 min
4     top sign-off run (``-j 12``), own checks but the  17:46:21    34.6 min     41.3 min
      top IR check beside it
5     own check of the top IR drop                      17:48:12    1.9 min      2.7 min
====  ================================================  ==========  ===========  ==========

The partition was signed off at 14:51:01, 98.2 minutes after the start
(R3: 80.3). Step 1 took 9.1 minutes longer than R3's, 6.0 of them in the
partition's detailed route (25.2 minutes against 19.2), which started after
the continuous-integration run had ended; the cause was not measured. The
top's global route stage took 50.6 minutes (R3: 52.4) and its route stage
105.7 (115.3).

Run R3: release 1.0 judged against its recorded figures
-------------------------------------------------------

Run R3 is ``make signoff`` with no arguments on a fresh clone of commit
``159d429``, whose design, flow and sign-off configuration are those of
release 1.0 (``a4496fb``): the commits between them change documents, run
records, the pending rows' wording, ``runs/signoff.csv`` (R2's figures) and
the default sign-off flags, which are now empty. Each level's ``record``
check was therefore judged, against R2's figures in ``runs/signoff.csv``,
and nothing was written to that file. The run started on 2026-12-26 at
19:01:49 UTC with an empty ``build/`` folder, on a machine of the same kind
as R2's (15 cores, 47 GB) that had replaced it, and ended at 23:44:15 UTC,
after 4 h 42 min 26 s, within the six hours aimed at; its target returned 0.
The continuous-integration run of commit ``8862002`` (``.ci/run``, niced)
shared the machine from 19:05 to 19:17, during step 1.

Verdicts:

- ``feu_channel``: SIGNOFF PASS, 28 checks passed; ``record`` passed, 16 of
  16 figures within 2%. Not applicable: lock (the clone has no locked
  copy beside it), frozen, antenna, rebuilt, levels, faults.
- ``kolding_feu``: SIGNOFF OPEN (not signed off), 27 checks passed,
  ``record`` among them (17 of 17 figures within 2%), open on its two
  pending rows: ``mutants`` (24 of 30 against 26; control 19 of 20) and
  ``ir`` (tool:, tried again with the command's 1.6d: 2.9706% on VDD at
  u_channel_5 and 3.0744% on VSS at u_channel_1, as in R2). None failed.
- Own checks: 14 of 14 pass; ``top_ir_drop`` 0.85%.

Every figure of ``runs/signoff.csv`` came out equal to R2's, beyond the
file's rounding (for example setup +29.7 ps and hold +2.0 ps at the top,
+15.0 ps and +4.5 ps in the partition, top wire length 928,518 um, top
power 238.02 mW).

====  ================================================  ==========  ===========  ==========
Step  Work                                              Ended       Wall time    R2
                                                        (UTC)
====  ================================================  ==========  ===========  ==========
1     partition to first detailed route, its route      19:44:16    42.5 min     34.8 min
      views; top synthesis beside it
2     partition ECO, final, views, sign-off run; top    22:51:18    187.0 min    161.1 min
      floorplan to detailed route on the route views
3     top ECO and final stages on the final views       23:00:15    9.0 min      8.4 min
4     top sign-off run (``-j 12``), own checks but the  23:41:35    41.3 min     40.3 min
      top IR check beside it
5     own check of the top IR drop                      23:44:15    2.7 min      2.0 min
====  ================================================  ==========  ===========  ==========

The partition was signed off at 20:22:07, 80.3 minutes after the start
(R2: 70.1). Of the longer stages, the partition's detailed route took 19.2
minutes (R2: 17.1), the top's global route stage 52.4 (39.1) and its route
stage 115.3 (103.9); the detailed route again needed seven iterations, with
the same marker counts as R2. The stage times are longer throughout step 2,
where nothing but the run itself was running; what makes this machine
slower than R2's was not measured. The GDS stream-out log again has no
wall-time line.

Run R2: release 1.0
-------------------

Run R2 is ``make signoff`` on a fresh clone of commit ``a4496fb``,
release 1.0, started on 2026-12-26 at 01:28:47 UTC with an empty
``build/`` folder, on this machine (15 cores, 47 GB), with nothing else
running until its partition was signed off. It ended at 05:35:22 UTC, after
4 h 06 min 35 s, within the six hours aimed at, and its target returned 0. The
tables come from ``make signoff-times`` (``scripts/stage_times.py``) in
the clone, which reads the step log ``build/signoff_times.log`` and the
wall-time line that closes each stage's log.

Two other jobs shared the machine for part of the run: the partition's
sign-off run with ``--release`` (``-j 8``, 02:40 to 02:55, beside the
top's global route stage, four threads), and ``make views`` with the
layout pictures (two threads a session, one session at a time, from
04:57 to 05:14 beside step 4). Step 4's times include that load.

Steps
~~~~~

====  ================================================  ==========  ===========  ==============================
Step  Work                                              Ended       Wall time    Result
                                                        (UTC)
====  ================================================  ==========  ===========  ==============================
1     partition to first detailed route, its route      02:03:36    34.8 min     done
      views; top synthesis beside it
2     partition ECO, final, views, sign-off run; top    04:44:39    161.1 min    partition SIGNOFF PASS at
      floorplan to detailed route on the route views                             02:38:53, 70.1 min after the
                                                                                 start; top routed, 0 markers
3     top ECO and final stages on the final views       04:53:03    8.4 min      done
4     top sign-off run (``-j 12``), own checks but the  05:33:22    40.3 min     top SIGNOFF OPEN (26 passed;
      top IR check beside it                                                     open: mutants, ir); own checks
                                                                                 13 of 13 pass
5     own check of the top IR drop                      05:35:22    2.0 min      ``top_ir_drop`` PASS, 0.85%
====  ================================================  ==========  ===========  ==============================

Stages
~~~~~~

=====================================  ==========  ========  ==========  =======
Stage (log)                            Ended       Minutes   Peak (GB)   Threads
                                       (UTC)
=====================================  ==========  ========  ==========  =======
feu_channel floorplan                  01:30:42    0.1       0.5         8
feu_channel power                      01:31:04    0.4       0.6         8
feu_channel scan                       01:31:05    0.0       0.2         8
feu_channel global_place               01:35:10    4.1       1.0         8
feu_channel detail_place               01:35:33    0.4       0.7         8
feu_channel cts                        01:41:03    5.5       1.3         8
feu_channel global_route               01:45:28    4.4       2.0         8
feu_channel detail_route               02:02:37    17.1      14.9        8
feu_channel route views FF             02:02:58    0.3       1.0         8
feu_channel route views SS             02:03:01    0.4       1.2         8
feu_channel route clock report         02:03:36    0.6       1.5         8
kolding_feu floorplan                  02:03:42    0.1       0.5         4
kolding_feu pdn                        02:05:12    1.5       1.8         4
kolding_feu scan                       02:06:05    0.9       0.6         4
kolding_feu place                      02:07:58    1.9       1.0         4
kolding_feu central_tree               02:08:46    0.8       1.4         4
kolding_feu cts                        02:21:40    12.9      1.9         4
feu_channel eco                        02:21:56    18.3      16.5        8
feu_channel final                      02:22:19    0.4       0.7         8
feu_channel clock report               02:22:56    0.6       1.5         8
feu_channel views SS                   02:23:21    0.4       1.2         8
feu_channel views TT                   02:23:42    0.4       1.0         8
feu_channel views FF                   02:24:03    0.4       1.0         8
feu_channel sign-off run               02:38:53    14.8      --          -j 8
kolding_feu global_route               03:00:44    39.1      3.8         4
kolding_feu route                      04:44:39    103.9     29.2        14
kolding_feu eco                        04:46:57    2.3       2.2         4
kolding_feu final                      04:48:38    1.7       3.6         4
kolding_feu GDS (stream-out)           04:48:59    0.4       --          1
kolding_feu timing, func               04:50:56    1.9       2.0         4
kolding_feu timing, shift              04:53:03    2.1       2.0         4
kolding_feu sign-off run               05:33:18    40.3      --          -j 12
own checks but the top IR drop         05:17:41    24.6      --          1 each
own check of the top IR drop           05:35:22    2.0       --          1
=====================================  ==========  ========  ==========  =======

The syntheses' logs carry no wall-time line; both ended within the first
two minutes. The GDS stream-out's log has none either
(``scripts/stage_times.py`` prints it as running or stopped); its time is
that from the final stage's end to the GDS file's date. The partition's
sign-off run's time is from the views' end to its report's date.

The top's stages repeat X1g's, which ran the same scripts from R1's tree
database: the global route stage ends at setup +1.09 ps and hold -3.82 ps
on global-route parasitics, as in X1g, and the detailed route leaves the
same markers after each iteration (16,236 / 3,343 / 2,712 / 154 / 28 / 13
/ 13 / 0), in 96.3 minutes against X1g's 93. The partition repeats R1 to
the digit: its sign-off figures (setup +15.0 ps, hold +4.5 ps, IR drop
0.41%, wire length 225,245 um, power 28.57 mW) equal R1's.

Verdicts
~~~~~~~~

The partition's sign-off run (``build/signoff/feu_channel``, ``-j 8``,
``--record``) gives SIGNOFF PASS, 27 checks passed; ``lock``, ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had
nothing to judge (``lock``: the clone has no locked copy beside it;
``record``: a run with ``--record`` writes the figures rather than
comparing them). The same database judged again from the project's
checkout with ``--release`` (``build/signoff/feu_channel_r2_release``,
``-j 8``, 13 min 54 s) gives SIGNOFF PASS, 29 checks passed, ``lock`` and
``record`` among them.

The top's sign-off run (``build/signoff/kolding_feu``, ``-j 12``,
``--record``, on R2's partition and its report) gives SIGNOFF OPEN (not
signed off): 26 checks passed, two open, each on its row of
``signoff/pending``, and none failed:

- ``mutants``: 24 of 30 mutants caught over all modules against a bar of
  26 (80% against 85%), 19 of 20 in control logic; one further mutant
  proved equivalent. The same draw and result as runs M1 to M5 and X1g.
- ``ir``: 2.9706% on VDD at ``u_channel_5`` and 3.0744% on VSS at
  ``u_channel_1`` against 2%, the command's lumped partition model, the
  same to four digits as T16E and X1g (``tool:`` row). The own check
  ``top_ir_drop`` reads 0.85% on VDD and 0.79% on VSS.

Its figures: setup +29.7 ps (SS, func), hold +2.0 ps (FF), setup +74.0 ps
in shift, clock skew 46.6 ps, port skew 23.7 ps, clock slew at TT 38.41
ps, electrical 13 of 13 items, router violations 0, DRC 0, die 185,537
um2, wire length 928,518 um, 40,222 placed cells, power 238.02 mW. The
own checks: flat setup +15 ps and hold +2 ps, flat insertion 443.3 ps and
skew 76.9 ps at SS, partition utilization 54.76%, widest channel 10.064
um, hold buffers 7.44% (top) and 1.43% (partition) of the cell area, SLVT
13.78% and 22.15% of the cells, scan shift through every chain of both
levels, four-state simulation, and the top IR drop, 14 of 14 pass.

``runs/signoff.csv`` is R2's, written by both sign-off runs' ``--record``.
Every top figure above equals X1g's, whose stages R2 repeats on its own
tree database, and every partition figure R1's.

Six hours
~~~~~~~~~

R2 took 4 h 06 min 35 s, against the estimate of 4 h to 4 h 15 min: the
top's chain held the run, and the partition was off it, signed off 70
minutes after the start, during the top's global route stage. Of the
top's chain, the route stage took 103.9 minutes (detailed route 96.3, at
14 threads), the global route stage 39.1 (35.4 in X1g: it ran beside the
partition's ECO and sign-off run, then beside the partition's release
check), and the sign-off run 40.3 (``drc`` 40.2; X1g's 38.8, without the
views beside it).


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

After R1: three changes to the schedule
---------------------------------------

Three changes followed from R1's stage times. Their effect was measured
on copies of R1's databases, not in a new ``make signoff`` run (runs X1 and
X1g, record ``top_route``):

1. The tree stage sets the central section's entry trees out again after
   the tree builder, which moves every clock gate to the middle of its
   output net's box. X1g's detailed route ended clean after seven
   iterations in 1 h 33 min, and its route stage took 100.4 minutes, where
   T16's took 3 h 14 min and R1's had 54 markers left after 2 h 30 min.
2. The global route stage repairs slew on placement estimates before the
   first global route and hold on the second route only: 35.4 minutes in
   X1g against 50.3 for the same tree database with the former script
   (X1); the two ran side by side.
3. The top's sign-off run runs at ``-j 12`` beside the own checks, the
   top's IR check, which reads the sign-off run's power figures, after it.

One fault came to light as well: X1's route stage stopped in its first
step, because the roots' moves pushed a leaf buffer at the central fence's
east edge out of the fence five times and the legaliser put it back over a
strap column; the moves now keep to the cell's fence.

X1g, on R1's partition views, ran from X1's tree database (copied) with
the committed scripts of these changes:

=====================================  ===================  ========
Stage (log)                            Ended (UTC)          Minutes
=====================================  ===================  ========
kolding_feu central_tree (X1)          21:05:35             0.7
kolding_feu cts (X1)                   21:17:26             11.9
kolding_feu global_route               22:12:04             35.4
kolding_feu route                      00:02:52             100.4
kolding_feu eco                        00:05:05             1.9
kolding_feu final                      00:06:35             1.5
GDS and both modes' timing             00:10:05             3.5
=====================================  ===================  ========

X1g's extracted timing after its final stage (``final/timing_func.rpt``,
``final/timing_shift.rpt``): setup +29.7 ps at SS and hold +12.2 ps at SS
and +2.0 ps at FF in the functional mode, setup +74.0 ps at SS in shift;
the ECO stage left no pin over the slew limit.

X1g's sign-off run (``build/signoff/kolding_feu_x1g``, ``-j 12``, with
R1's partition and its sign-off report, without ``--record``) started at
00:10:14 and ended at 00:49:09, 38.9 minutes (``drc`` 38.8 of them; T16E:
57 at ``-j 8``), with the own checks but the top's IR check beside it
(13 passed, 19.7 minutes) and the IR check after it (2.4 minutes,
``top_ir_drop`` 0.85%). Its verdict is SIGNOFF FAIL, 25 checks passed, open
on ``mutants`` (24 of 30, as before) and ``ir`` (2.97% VDD, 3.07% VSS, the
command's lumped model, as before), and failed on three bookkeeping
items, not on the design:

- ``electrical`` and ``clocks``: the pending rows for data slew and clock
  slew at TT, which T16E needed, no longer match a failure (worst data
  slew 0.280 ns against 0.32 ns; worst clock slew at TT 38.41 ps against
  60 ps), and the command fails a pending row with nothing under it. Both
  rows are removed from ``signoff/pending``; the two items run again with
  the new list (``--only electrical,clocks``,
  ``build/signoff/kolding_feu_x1g_ec``) pass, 13 of 13 and 16 of 16
  items (SIGNOFF PARTIAL, as for any run with ``--only``).
- ``record``: the routed wire length, 928,518 um, lies outside the
  tolerance of the 956,400 um that T16E recorded in ``runs/signoff.csv``;
  X1g was not run with ``--record``, which ``make signoff`` passes.

The other figures of the run: setup +29.7 ps (SS), hold +2.0 ps (FF),
clock skew 46.6 ps, port skew 23.7 ps, router violations 0, DRC 0, die
185,537 um2 as before. Flat clock skew (own check) is 76.9 ps at SS (T16E:
88.8 ps), hold buffers 7.44% of the cell area, SLVT share 13.78%.

Six hours
~~~~~~~~~

With R1's first two steps' times for the partition and the top's stages
up to its tree stage, and X1g's for the rest, a whole run comes to about
four hours: 36 minutes to the route views, 19 from the top's floorplan to
the end of its tree stage, 35 in the global route stage (R1's took 74
beside the partition's ECO and sign-off run, X1's 50 with the same script
beside X1g, so this figure may grow by a third), 100 in the route stage, 7
in the ECO and final stages with the GDS and timing, 39 for the sign-off
run with the own checks beside it and 2 for the IR check: 240 minutes, or
about 4 h 15 min with the global route stage's slowdown beside the
partition. Run R2 (first section) then took 4 h 06 min 35 s.

R1's own estimate, before the changes, follows.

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
