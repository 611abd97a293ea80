======================
Kolding-FEU build flow
======================

1  Targets
==========

Both levels are built by make from committed files. The partition is built
first, since the top is placed and timed on the partition's LEF abstract,
its Liberty views and its clock report. Every stage writes its own database
under ``build/``, and a stage runs again only when its inputs change. The
targets are listed below.

==========================================  ===============================================================================
Target                                      Result
==========================================  ===============================================================================
``make signoff``                            both levels from a clean checkout to GDS, the full sign-off run of each (the
                                            partition's beside the top's flow), then ``make own-checks`` (section 2)
``make signoff-times``                      wall time of each stage of the last ``make signoff`` run, from its step log
                                            ``build/signoff_times.log`` and each stage log's closing line
``make views``                              hand-off views of both levels and the clock arrival report in ``build/views/``
``make channel-final``                      partition from synthesis through floorplan, scan, placement, clock tree,
                                            routing, ECO, fill, extraction and GDS in ``build/feu_channel/``
``make channel-views``                      partition LEF abstract and Liberty at SS, TT and FF, one corner to a session
``make channel-route-views``                LEF, Liberty at SS and FF and clock arrival report of the partition's first
                                            routed database, in ``build/feu_channel/route_views/``
``make top-cts``                            top on the partition's views in ``build/kolding_feu/``, floorplan to clock trees
                                            (the central entry trees set out again after the tree builder)
``make top-global-route``                   slew repair on placement estimates, then global routing with timing repair
``make top-route``                          gated-tree roots moved off the M5 straps, detailed routing
                                            (``TOP_ROUTE_THREADS``, 14, and ``TOP_ROUTE_ITERATIONS``, 10)
``make top-eco``                            on extracted parasitics: setup, slew and hold swaps, the clock tree
                                            balanced again by swaps, and hold buffers routed among the held
                                            wiring; slew repeaters (``ECO_SLEW_REPEATERS=1``) and clock leaf
                                            clones (``ECO_CLOCK_CLONES=1``) only on request (record ``top_eco``)
``make top-final``                          fill, netlist, SPEF, GDS and the timing reports of both modes
``make own-checks``                         the own checks of section 3, a miss listed in ``signoff/pending`` counted as open;
                                            ``OWN_CHECKS='--only TARGET'`` or ``'--without TARGET'`` runs some of them
``make own-checks-bad``                     each own check on a bad input, which must fail
``make scan-sim-channel scan-sim-top``      scan shift through every chain at 100 MHz
``make scan-sim-broken``                    scan shift on a cut chain, which must fail
``make four-state four-state-broken``       four-state RTL simulation in Icarus, and the same without a reset, which must fail
``make channel-check``                      floorplan and scan targets of the placed partition
``make channel-check-flipped``              the same on a mirrored SRAM, which must fail
``make channel-pictures top-pictures``      layout pictures
``make cases``, ``make model``              test cases and review figures of the reference model
``make ci``                                 the checks of every landing (section 4)
==========================================  ===============================================================================

The build folders can be moved by ``CHANNEL_BUILD`` and ``TOP_BUILD``, and
the top can be built on another partition run by ``CHANNEL_LEF``,
``CHANNEL_LIB``, ``CHANNEL_LIB_FF``, ``CHANNEL_ARRIVAL`` and ``CHANNEL_GDS``.
The top's ECO and final stages read ``CHANNEL_FINAL_LIB``,
``CHANNEL_FINAL_LIB_FF`` and ``CHANNEL_FINAL_ARRIVAL``, which default to the
former three.
The sign-off configurations take another build folder by ``-D build=FOLDER``
(and, at the top, ``-D channel=FOLDER``).
At each level, ``make signoff`` judges the ``record`` check, which compares
the run's main figures with ``runs/signoff.csv`` and fails when one lies more
than 2% away. The figures are written to that file only on request, once they
have been read, by ``make signoff SIGNOFF_FLAGS=--record`` (or the same flag
on ``signoff-channel`` or ``signoff-top``).

2  Threads and wall time
========================

Every stage runs at a fixed thread count, so that a run repeats nearly
exactly (a rerun of a partition tree stage changed one cell's mirroring and
nothing else, record ``make_signoff``): 8 for the partition's stages, 4
for the top's stages up to global routing and for its ECO and final stages,
``TOP_ROUTE_THREADS`` (14) for the top's detailed routing, ``-j 8`` for
the partition's sign-off run, and ``-j 12`` for the top's
(``TOP_SIGNOFF_JOBS``), which runs beside two one-thread sessions of the own
checks.

``make signoff`` runs in five steps, each logged with its start and end in
``build/signoff_times.log`` (``make signoff-times`` prints them with each
stage's own wall time):

1. the partition through its first detailed route, and that database's LEF,
   Liberty at SS and FF and clock arrival report
   (``build/feu_channel/route_views/``), beside the top's synthesis;
2. the top from floorplan through detailed routing on those views, beside
   the partition's ECO, final stage, views and full sign-off run;
3. the top's ECO and final stages, which time the partitions on the final
   views;
4. the top's full sign-off run, beside the own checks but the top's IR
   check (``OWN_CHECKS='--without top-ir-drop'``);
5. the top's IR check, which reads the current that the sign-off run's
   ``power`` item writes.

The first routed database's views stand in well for the final ones: on P9
the LEF is the same, every Liberty value lies within 2.07 ps of the final
view's at SS and 0.81 ps at FF, and the port-flop arrivals within 0.5 ps.
The SRAM clock pins move by up to 11 ps in the partition's ECO, but the
top's timing does not see them.

Run R1 (``make signoff`` on a clean clone of commit ``5a9e2c6``, record
``make_signoff``) gives the stage times on this machine (15 cores). Step 1
took 36 minutes (partition detailed route 18 minutes at 8 threads). In step
2 the partition's ECO took 20 minutes, its final stage and views 2.5 and
its sign-off run 16 (SIGNOFF PASS), so the partition was signed off 74
minutes after the start, while the top's tree stage (14 minutes) and global
route stage ran. The top's stages before global routing took 19 minutes
and its global route stage 74 minutes at 4 threads. R1 was stopped in the
eighth iteration of the top's detailed route, with 54 markers left, when
the working session had to close, 5 h 11 min after its start.

Three changes followed (record ``make_signoff``): the tree stage sets the
central section's entry trees out again after the tree builder (section
6), the global route stage repairs slew on placement estimates first and
hold on the second route only, and the top's sign-off run shares the
machine with the own checks. On copies of R1's databases (runs X1 and X1g)
the global route stage took 35.4 minutes, the route stage 100.4 (the
detailed route clean after seven iterations, 1 h 33 min; T16: 3 h 05 min),
the ECO and final stages with the GDS and both modes' timing 7 minutes, and
the sign-off run at ``-j 12`` 38.9 minutes with the own checks beside it
(19.7) and the IR check 2.4 after it. With R1's first two steps, a whole
run comes to about 4 h to 4 h 15 min (the global route stage runs slower
beside the partition's ECO and sign-off run).

Run R2, ``make signoff`` on a clean clone of commit ``a4496fb`` (release
1.0; record ``make_signoff``), took 4 h 06 min 35 s: step 1 34.8 minutes,
step 2 161.1 (the partition signed off after 70.1 minutes; the top's
global route stage 39.1 and route stage 103.9), step 3 8.4, step 4 40.3
(the top's sign-off run, ``drc`` 40.2 of it, with the own checks beside
it, 24.6) and step 5 2.0. The top's chain sets the whole time; the
partition is off it.

Run R3, ``make signoff`` with no arguments on a clean clone of commit
``159d429`` (release 1.0's design and flow; record ``make_signoff``), judged
the ``record`` check at both levels against R2's figures, and both passed:
the partition signed off (SIGNOFF PASS, 28 checks) and the top ended
SIGNOFF OPEN on its two pending rows, with every figure equal to R2's. It
took 4 h 42 min 26 s on a machine of the same kind: step 1 42.5 minutes,
step 2 187.0 (the top's global route stage 52.4 and route stage 115.3),
step 3 9.0, step 4 41.3 and step 5 2.7.

Run R4, ``make signoff`` with no arguments on a clean clone of commit
``565d8b9`` (release 1.0's design and flow, with the bench's trial of a
configuration written in a pair; record ``make_signoff``), gave the same
verdicts as R3, with ``record`` passed at both levels and every figure
equal to R2's. It took 4 h 35 min 20 s: step 1 51.6 minutes, step 2 179.9
(the partition signed off after 98.2 minutes; the top's global route stage
50.6 and route stage 105.7), step 3 7.4, step 4 34.6 and step 5 1.9.

3  Own checks
=============

These scripts measure what the sign-off command does not. Each prints
``CHECK key PASS|FAIL figure limit``, fails when it cannot run, and was seen
failing on a bad input (run records ``own_checks`` and ``gate_sim``). They
are listed below.

===================================================  ===================================  ================================================================
Key                                                  Script                               Measures
===================================================  ===================================  ================================================================
``flat_setup``, ``flat_hold``                        ``scripts/flat_timing.tcl``          both levels flat in OpenSTA with extracted parasitics, setup at
                                                                                          SS, hold at SS and FF, both modes
``flat_clock_insertion``, ``flat_clock_skew``        ``scripts/flat_clock.tcl``           clk insertion and skew over every core flop and SRAM clock pin
                                                                                          at SS and FF, and the arrival at every partition and SRAM clock
                                                                                          pin
``channel_utilization``                              ``scripts/check_utilization.tcl``    routed partition utilization, 54% or more
``channel_width``                                    ``scripts/check_utilization.tcl``    channels between partitions, at most 12 um
``hold_buffer_area_*``, ``vt_mix_*``                 ``scripts/hold_vt.tcl``              hold-buffer area (under 10% of the cell area) and SLVT share (at
                                                                                          most 35%) of each level
``scan_shift_*``                                     ``tb/scan_shift_tb.sv``              every chain of both levels, gate level, 100 MHz
``four_state``                                       ``tb/four_state_tb.v``               no unknown control output after reset, Icarus
``top_ir_drop``                                      ``scripts/top_ir.tcl``               static IR drop of the top's grid (2%) with each partition's
                                                                                          current spread along its M5 straps
===================================================  ===================================  ================================================================

The sign-off command's ``ir`` item cannot judge the top. It joins each
partition to the grid at the middle of each of its 21 full-height M5 supply
straps, so the partition's whole current enters at 21 points on one row, and
that node sets the figure. The item stays open in ``signoff/pending`` with a
reason that begins with ``tool:``, and ``top_ir_drop`` stands in for it. With
the current lumped as the command lumps it (``make top-ir-lumped``), the check
reproduces the command's figure to the digit (run T10).

4  Continuous integration
=========================

``.ci/run`` installs the Debian packages that it needs and calls ``make ci``.
It runs, at both levels, ``signoff run --only lock,design,bench,coverage`` and
the mutant check, the partition's flow through global placement with its
constraint, macro, supply, floorplan and scan checks, and ``signoff run
--early`` on the placed partition and on the synthesized top. The steps run in
three lanes side by side, and the target prints ``N passed, N failed``.

5  Repository
=============

The folders hold the following.

================  ===========================================================================
Folder            Contents
================  ===========================================================================
``rtl/``          Verilog of both levels, one module per file; ``feu_params.vh`` holds
                  ``MIXER_WIDTH``
``tb/``           self-checking top-level testbench, scan shift and four-state benches
``model/``        bit-accurate reference model, case generator, review figures
``tests/cases/``  generated stimulus and expected records
``constraints/``  SDC by level and mode (``func``, ``shift``)
``flow/``         ORFS synthesis settings and the OpenROAD stages of each level
``scripts/``      own checks and generators
``signoff/``      sign-off configurations, locked limits and the list of open items
``doc/``          specification, interface, integration notes, verification, design review,
                  this flow
``runs/``         run table, run records and layout pictures
================  ===========================================================================

6  Known weaknesses
===================

The weaknesses of the design and its flow that are known and not mended are
listed below. The bench's own gaps are in the verification document,
section 3.

- A seed one to two bins from its tone converges on a sidelobe in 29% of
  starts (specification, section 5.9). The design relies on seeds within
  half a bin.
- In the placed partition the capture logic lies between the SRAM stacks,
  not along the north edge as planned.
- The top's station delay chains are cells, whose delay changes by 1.74
  times or more from SS to FF, while the partition's tree to its port
  flops changes by 1.40 to 1.47 times because much of it is wire. The
  chains are therefore tuned for the middle of their SS and FF offsets
  (run T16), and no cell choice can take both to zero.
- The top's detailed route spends most of its time in the middle of the
  central section. The gated trees of the pair solver's 48 entries and the
  point FIFO's 31 have nearly the same shape, since each entry's registers
  span most of its unit's box and the boxes' middles nearly coincide, and
  the installed tree builder moves every clock gate to the middle of its
  output net's box, which undid the grid that the tree stage sets the gates
  on (from T12 to R1). The tree stage now sets the gates, root buffers and
  leaf buffers out again after the tree builder (runs X1 and X1g, record
  ``top_route``): the densest 6 x 6 um window of clock-tree cells went from
  14.1 to 9.9 um2, and the detailed route from R1's 54 markers after seven
  iterations to none, in 1 h 33 min (T16: 3 h 05 min). The markers still
  gather there (after X1g's first iteration 2,967 of 3,343 lay between x =
  400 and 460 um, spread over x = 416 to 436 um), among the signal nets of
  the pair solver, the point FIFO and the ring node as much as the clock
  nets, so the leaf buffers' four stacks per unit and the section's signal
  wiring remain the cause of the router's first three iterations. Placing
  each entry's registers together, so that its tree is local, or a wider
  central section, would treat it; neither has been tried. The route stage
  still moves the roots' cells off the M5 strap columns and pads them.
- The top's global route stage repairs on one thread, and each repair on
  a global route's parasitics routes the changed nets again incrementally,
  each update scanning the whole routing grid (timed reruns: 22 minutes
  for the first slew repair's 2,857 buffers on T16's tree database, 20
  minutes for the first hold repair's 12 counted buffers on R1's). The
  stage now repairs slew first on placement estimates (seconds) and hold on
  the second route only; X1g's stage took 35.4 minutes against X1's 50.3
  on the same tree database, and the repairs on its second route still
  took 20 minutes, most of them in hold. The hold repair counts only part of what it inserts (10
  counted of about 2,800 cells in X1g).
- Most of the top's hold buffers mend scan shift paths inside the central
  section (4,114 of 7,362 drive a scan input there on T15H), whose gated
  and free branches the stock tree builder balances only coarsely.
- Scan shift is simulated without cell delays and with ``scan_en``
  constant, so the capture cycle and hold on the chains are left to static
  timing.
- The ring node forwards ``ring_in_write`` on idle words, so
  ``ring_out_write`` is known only when the neighbour drives it on idle
  words too. The four-state run drives it.
- Flat timing reads each SPEF once, the top's first. Reading the top's
  again drops the partition side of every boundary net.
- The flat own check counts the port delays from the mean clock arrival of
  both levels' registers, while the sign-off command counts them over the
  top's registers alone, so the flat check reads port paths about 5.6 ps
  below the command (record ``setup_reading``). The ECO stage's hold work,
  on both corners, reads its setup reserve 5.6 ps low in the same way.
- The top's ECO stage routes new cells with every other net held as
  special wiring and checks only the neighbourhood of the new nets
  (record ``eco_insert``). The router holds the new wires to fewer rules
  against special wiring than the sign-off command's routing check, and the
  stage's check runs on the router's own view: in an attempt of run T16E four slew repeaters
  passed both and failed the command's check on three corner-spacing
  markers (record ``top_eco``). A net whose wire alone is destroyed gets no
  guides from the incremental global route, so the stage cannot route a
  neighbour of a new cell again.
- The clock tree is balanced twice: on placement estimates in the tree
  stage and again on extracted parasitics in the ECO stage, by flavour
  swaps of the station pads and of the central section's clock buffers
  (record ``top_eco``). The estimates put the central section +9.5 ps
  from the stations' mean at SS, and extraction +34.1 ps (T16), so the
  second balance carries a real share of the tree's tuning, and its only
  moves are flavours: a chain that runs late has no faster pad left. The partition's ECO stage routes the whole
  partition again, which takes 20 minutes.
