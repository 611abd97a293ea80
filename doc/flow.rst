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
``make top-global-route``                   global routing with timing repair
``make top-route``                          gated-tree roots moved off the M5 straps, detailed routing
                                            (``TOP_ROUTE_THREADS``, 14, and ``TOP_ROUTE_ITERATIONS``, 10)
``make top-eco``                            on extracted parasitics: setup, slew and hold swaps, the clock tree
                                            balanced again by swaps, and hold buffers routed among the held
                                            wiring; slew repeaters (``ECO_SLEW_REPEATERS=1``) and clock leaf
                                            clones (``ECO_CLOCK_CLONES=1``) only on request (record ``top_eco``)
``make top-final``                          fill, netlist, SPEF, GDS and the timing reports of both modes
``make own-checks``                         the own checks of section 3, a miss listed in ``signoff/pending`` counted as open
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

2  Threads and wall time
========================

Every stage runs at a fixed thread count, so that a run repeats nearly
exactly (a rerun of a partition tree stage changed one cell's mirroring and
nothing else, record ``make_signoff``): 8 for the partition's stages, 4
for the top's stages up to global routing and for its ECO and final stages,
``TOP_ROUTE_THREADS`` (14) for the top's detailed routing, and ``-j 8`` for
each sign-off run.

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
4. the top's full sign-off run;
5. the own checks.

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
the working session had to close, 5 h 11 min after its start. For the rest,
the last full top run is the guide: its route stage took 3 h 14 min at 14
threads (T16), its ECO and final stages about 12 minutes (T16E), and its
sign-off run 57 minutes, of which the ``drc`` item alone took 57 (T16E),
and the own checks about a quarter of an hour. That puts a whole run near
6 h 45 min, over the six hours aimed at; the stages that
hold it back are the top's detailed route, whose last four iterations work
on one crowded spot of the central section for 96 minutes, and the global
route stage's repairs, which run on one thread (section 6).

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
- The gated trees of the pair solver's 48 entries and the point FIFO's 31
  have nearly the same shape, since each entry's registers lie across the
  whole central section, so their first-level buffers and double-spaced
  root nets crowd into a few zones. The route stage moves the roots' cells
  off the M5 strap columns and pads them (record ``top_route``, run T16),
  which treats the crowding rather than its cause; the router needed a
  stubborn-tile iteration to clear the last 25 violations there. On T16's
  global route the pair solver's 48 entry gates and their 48 root buffers
  lie within 15.5 by 9 um (x = 419.6 to 435.1 um, y = 99.9 to 108.8 um),
  the point FIFO's 31 within 4.5 by 16 um, and a 12 by 11 um window there
  is 82% full, against 56% for the central section as a whole. Every
  router marker left after T16's third iteration lay in the central
  section between x = 423 and 435 um, and iterations 4 to 7, which took
  the count from 200 to 0, took 96 of the route's 185 minutes, most of it
  in a few large tiles worked on one thread. In run R1 the same spot held
  486 of the 514 markers left after the third iteration, and 54 were left
  after the seventh (record ``make_signoff``). Placing each entry's
  registers together, so that its gated tree is local, would treat the
  cause; it has not been tried.
- The top's global route stage repairs slew and timing on one thread: on
  T16's tree-stage database, its first slew repair (1,367 violations,
  2,857 buffers) took 22 minutes, its setup repair 2.5 and its first hold
  repair more than 10 (a timed rerun, stopped after it), so more threads
  do not shorten it.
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
