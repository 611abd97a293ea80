========================
Kolding-FEU verification
========================

1  Testbench
============

The self-checking testbench ``tb/kolding_feu_tb.sv`` drives the top,
``kolding_feu``, at its ports only, and was written from the Kolding-FEU
specification and interface. It holds a register model of the ring, a monitor
of the point stream and of the ring output, and a player of stimulus events.
Expected point records come either from the bit-exact reference model, as
cases in ``tests/cases/`` written by ``model/make_cases.py`` and compared
exactly as a multiset, or from the bench itself for the pairs that it builds
around resets, which are compared within tolerances (section 3).

The runs are the ``plusargs`` of ``design.json`` (ten at the top) and of
``designs/feu_channel.json`` (the same without ``solver``). The sign-off
command runs each one with ``signoff run signoff/NAME.toml --only bench``, and
a run passes when it ends with ``BENCH PASS``. A watchdog ends every run that
stops making progress.

2  Runs
=======

The runs and what each one checks are listed below. All of them check the
first accepting edges after every reset, that ``pt_valid`` is low and
``ring_out_*`` is zero while the logic behind them is in reset, that
``pt_data`` holds while ``pt_valid`` is high and ``pt_ready`` low, that no
estimate is used in two records, and every ring word against the register
model.

======================  ==========================================================================
Run                     Checks
======================  ==========================================================================
``+test=workload``      case ``workload``: records, counters, ``FIGURE pair_cycles`` and
                        ``FIGURE pass_cycles`` against 25,600 and 560 cycles
``+test=resets``        both resets from a random start; each reset alone in mid-traffic and
                        during a snapshot; each reset asserted and released in each cycle of a
                        configuration transfer and of a status snapshot, released within 60 ps
                        of an edge of the other clock; the core copy of THRESHOLD, MAX_PASSES
                        and DOPPLER_LIMIT after each reset in mid-transfer
``+test=reset_core``    case ``reset_core``: core resets in mid-segment and between pairs, and
                        the reload of a non-default configuration
``+test=errors``        cases ``r6_errors``, ``r3_window`` and ``saturation``; a busy discard,
                        a marker burst that saturates ``DISCARDS``, and a pair sampled every
                        two cycles
``+test=backpressure``  case ``backpressure`` with ``pt_ready`` low, toggled and random; whole
                        pairs dropped and counted when a send half is full
``+test=ring``          every offset, masking, read-only and unmapped offsets, forwarding at
                        full rate, a write during a load, snapshot requests while busy; a
                        configuration written while a pair is in processing (section 2.2)
``+test=solver``        round-robin order of complete pairs; case ``pairing``: velocity ties,
                        pair-tag wrap, a lone pair on the beam just served, a ring reset and a
                        core reset inside the case
``+test=r1``            case ``r1_offsets``: tones 0.3 to 0.5 bin from their seeds, empty
                        segments, velocity clamp
``+test=r2``            case ``r2_signs``: signed beats, Doppler gate, range clamp
``+test=r5``            case ``r5_two_tones``: a strong and a weak return in one segment
======================  ==========================================================================

The ten runs took 35.2 s of simulation together on the RTL in run B2 (the
sign-off command's ``rtl_simulation_s``), within the 40 s that the command
asks for. Before the gap tests below they took 23.8 s. The figure moves by
some 20% with the load of the machine, since the errors run took 6.1 s before
the tests were added and 9.4 s in run B1, in which it had not changed.

In run B3, with the trial of section 2.2 added, the ten runs took 55 s and
45 s in two runs one after the other, and the bench of B2 took 49 s between
them, on the machine of runs R3 and R4 while the first steps of a
``make signoff`` ran beside them; they simulated some 30 us of the design per
second, against some 47 in B2. The command notes a figure above 40 s, and
the bench check still passes. In run R4's sign-off runs the command measured
29.6 s for the top's ten runs and 36.4 s for the partition's nine. The trial
adds 78 us of simulated time to ``+test=ring`` (14 us before, 92 us now),
4.7% more than the 1,667 us of all ten runs before it.

2.1  Reset trials
-----------------

Every reset in the resets run is held low for its minimum length of the
specification, section 2.6, which is 40 ``clk`` cycles at the 1.0 ns period
and four ``ring_clk`` cycles. The run starts from a random state: before any
reset it presents random samples, markers, seeds and ``pt_ready`` for 40 to
400 cycles, with random ring traffic. The trials that follow are listed below.
After each one the bench waits for the configuration load that must follow,
checks that STATUS returns to idle, and reads the configuration back.

==============================  =====================================================================
Trial                           Placement of the reset
==============================  =====================================================================
assertion sweep                 core, ring and both asserted in each of 100 ``clk`` cycles after a
                                configuration write is taken, released at a falling ``clk`` edge
release, other clock ``clk``    ring alone and both released within 60 ps before or after the rising
                                ``clk`` edge of each of 100 cycles after the write is taken
release, other clock ring       core alone and both released within 60 ps before or after each of
                                the ten ring edges after the write is taken
release, each early cycle       core alone released at the falling ``clk`` edge of each of the 40
                                cycles after the write, which the assertion sweep leaves out
snapshot sweep                  core alone in each of 100 cycles after a snapshot request, ring and
                                both in every fourth; after a core reset the snapshot has either
                                completed or been discarded with STATUS[2] set, and both outcomes
                                must occur (95 completed and 5 discarded)
configuration signature         a write of THRESHOLD, MAX_PASSES 1 and a narrow DOPPLER_LIMIT
                                interrupted by a core reset, a ring reset or both (15, 35 and 50
                                cycles after it), then one signature pair
==============================  =====================================================================

A release within 100 ps of an edge of the reset's own clock is not run,
because the specification, section 2.3, lets such a release take effect one
edge later and the bench then has no single expected edge.

The signature pair shows the core copy through records and counters. Each
beam carries a static target 0.1 bin from its seeds (slot 0), a target moving
at 40 bins on its seeds (slot 1) and a static target 0.45 bin from its seeds
(slot 2). The expected outcome of each core copy is given below.

==================================================  ==================  ==================
Core copy                                           Records a beam      UNCONVERGED a beam
==================================================  ==================  ==================
reset values (655, 6, 0x1FFFF)                      slots 0, 1 and 2    0
THRESHOLD 0xFFFF, MAX_PASSES 1, DOPPLER_LIMIT 1000  slot 0              2
==================================================  ==================  ==================

After a core reset alone the bench expects the written set, and after a ring
reset alone or both the reset values. Each register that keeps a wrong value
changes the outcome. After the core reset, a THRESHOLD of 655 leaves slot 0
unconverged in its single pass, a MAX_PASSES of 6 lets slot 2 converge and
pair, and the reset DOPPLER_LIMIT lets slot 1 pair. Before the ring resets,
THRESHOLD 0 and MAX_PASSES 1 are written, so a stale THRESHOLD leaves every
return unconverged, a stale MAX_PASSES leaves slots 0 and 2 unconverged, and a
stale DOPPLER_LIMIT loses slot 1.

The new checks were seen failing on bad inputs. A bench copy that expects the
reset values after the core reset and the written set after the ring reset
fails both trials, case copies with one expected record changed fail the
``pairing`` case, and an RTL copy whose capture toggles ``active_up`` in every
cycle without a sample fails the pair sampled every two cycles:

::

  signature, expectations exchanged:  ERROR core reset in a transfer: no record of beam 0 slots 1/1
                                      ERROR ring reset in a transfer: record 0150e67028000f00 is unexpected
  tie record down slot 2 made 0:      ERROR pairing_tie: expected record 1800890000002026 is missing
  pair 4 tag 0 made 3:                ERROR pairing_tag: expected record 1b00b58ffffc20c8 is missing
  active_up toggled when idle:        ERROR pair at two cycles a sample: no record of beam 0 slots 0/0

2.2  Configuration written in a pair
------------------------------------

The last trial of ``+test=ring`` writes a configuration while a signature pair
(section 2.1) is in processing. The partitions latch THRESHOLD and MAX_PASSES
at the start of a pair (specification, section 4.3), and a load that lands in
the core copy after that start applies to the next pair (interface, section
10.1). The trial runs as follows:

1. THRESHOLD 0xFFFF, MAX_PASSES 1, the narrow DOPPLER_LIMIT and the reset
   scales are written, and the bench waits until STATUS shows the load ended.
2. A signature pair is presented. Once its last down sample and the last of
   its down seeds have been presented, THRESHOLD 0 and MAX_PASSES 2 are
   written. The load must end within 3,000 cycles of the last down sample,
   before the first down pass of the pair can end, since the three up returns
   take at least one pass of 512 cycles and one cancellation of 516 cycles
   each. It ends after 204 cycles.
3. The pair must give the outcome of the set latched at its start, the
   written set of section 2.1: the slot 0 record of each beam, UNCONVERGED 2
   and UNMATCHED 4 a beam.
4. A second signature pair follows, on THRESHOLD 0 and MAX_PASSES 2, under
   which no return converges: no record, UNCONVERGED 6 and UNMATCHED 6 a beam.
   This shows that the load reached the partitions.

A THRESHOLD taken in the middle of the first pair leaves slot 0 unconverged
and its record missing, and a MAX_PASSES of 2 lets slot 2 converge and pair.
Each check was seen failing on a bad input:

::

  sequencer loads its threshold outside idle    ERROR configuration written in a pair: 0 records by cycle 55253, expected 8
  (RTL copy, feu_sequencer line 383             ERROR configuration written in a pair: UNCONVERGED_0 = 6, expected 2
  condition inverted)                           ERROR configuration written in a pair: UNMATCHED rose by 48, expected 32
  bench copy, load limit 100 cycles             ERROR configuration written in a pair: load ended at cycle 40353, 204 cycles
                                                after the last down sample, above 100
  bench copy, THRESHOLD 0xFFFF and MAX_PASSES   ERROR pair after the write: 8 records, expected none
  1 written again in the pair                   ERROR pair after the write: UNCONVERGED_0 = 2, expected 6
  RTL copy, pass limit compared with           ERROR configuration written in a pair: record 00a0f26ffffc1e1c is unexpected
  cfg_max_passes instead of the latched value   (slot 2 of beam 0 paired; it also fails +test=errors)

The RTL copy also fails ``+test=ring`` of the partition's bench runs, and
every other run passes on it, as on the frozen RTL. In run R4 the trial
passed at gate level too: ``gatesim`` ran ``+test=ring`` on the synthesized
and the final netlist of both levels from all four starts.

3  Bench gaps
=============

The gaps that the bench had, and how each one stands, are listed below. A gap
is closed by the named test, which passes on the frozen RTL, or stays open
with its reason.

+------+--------------------------------------+---------+-----------------------------------------+
| No.  | Gap                                  | State   | Test or reason                          |
+======+======================================+=========+=========================================+
| G1   | Each reset at its minimum length,    | closed  | ``+test=resets``: every reset is 40     |
|      | alone and together, from a random    |         | cycles (40 ns); random start; the       |
|      | start state                          |         | assertion sweep, release trials and     |
|      |                                      |         | snapshot sweep (section 2.1)            |
+------+--------------------------------------+---------+-----------------------------------------+
| G2   | Reset released in each cycle of a    | closed  | ``+test=resets``: release trials over   |
|      | transfer between clocks              |         | 100 cycles of a configuration transfer  |
|      |                                      |         | (70 cycles long) and the snapshot sweep |
+------+--------------------------------------+---------+-----------------------------------------+
| G3   | Release within 100 ps of an edge of  | closed  | ``+test=resets``: releases 60 ps before |
|      | the other clock                      |         | and after each ``clk`` edge (ring       |
|      |                                      |         | reset) and each ring edge (core reset)  |
+------+--------------------------------------+---------+-----------------------------------------+
| G4   | Core copy of THRESHOLD and           | closed  | ``+test=resets``: configuration         |
|      | MAX_PASSES, and DOPPLER_LIMIT, after |         | signature after a core reset, a ring    |
|      | a reset in mid-transfer              |         | reset and both                          |
+------+--------------------------------------+---------+-----------------------------------------+
| G5   | Pair-tag wrap after four pairs       | closed  | ``+test=solver``, case ``pairing``:     |
|      |                                      |         | tags 0, 1, 2, 3, 0, 1, exact records    |
+------+--------------------------------------+---------+-----------------------------------------+
| G6   | Ties in the velocity match           | closed  | ``+test=solver``, case ``pairing``:     |
|      |                                      |         | VELOCITY_SCALE 1 leaves every candidate |
|      |                                      |         | at velocity 0 or -1; 25 of 74 matches   |
|      |                                      |         | are decided by the tie rule             |
+------+--------------------------------------+---------+-----------------------------------------+
| G7   | Ring reset inside a model case       | closed  | ``+test=solver``, case ``pairing``:     |
|      |                                      |         | ring reset before pair 5, which runs on |
|      |                                      |         | the reset values; event kind 5 of the   |
|      |                                      |         | case files                              |
+------+--------------------------------------+---------+-----------------------------------------+
| G8   | Lone pair on the beam just served    | closed  | ``+test=solver``, case ``pairing``:     |
|      |                                      |         | pairs 3 and 4 have returns on beam 6    |
|      |                                      |         | only                                    |
+------+--------------------------------------+---------+-----------------------------------------+
| G9   | Core reset while the estimator runs, | closed  | ``+test=solver``, case ``pairing``:     |
|      | followed by exact records            |         | core reset in the first pass of pair 6, |
|      |                                      |         | pair 7 exact at pair tag 0              |
+------+--------------------------------------+---------+-----------------------------------------+
| G10  | Bench-made pairs are checked within  | open    | The bench builds these pairs at run     |
|      | tolerances (range and velocity 16    |         | time around its resets and cannot run   |
|      | units, intensity 8%), not bit for    |         | the model. Every case of the model is   |
|      | bit                                  |         | compared exactly.                       |
+------+--------------------------------------+---------+-----------------------------------------+
| G11  | The solver's round-robin test relies | open    | The order of complete pairs is set by   |
|      | on every partition taking the same   |         | the seed arrival, which holds only      |
|      | time for a return with one pass      |         | while return times are equal. The       |
|      |                                      |         | ``pairing`` case covers unequal times   |
|      |                                      |         | but checks records, not their order.    |
+------+--------------------------------------+---------+-----------------------------------------+
| G12  | Release within 100 ps of an edge of  | open    | The specification, section 2.3, gives   |
|      | the reset's own clock                |         | no single first edge for it.            |
+------+--------------------------------------+---------+-----------------------------------------+
| G13  | Samples only ever 25 cycles or one   | closed  | ``+test=errors``: a pair sampled every  |
|      | cycle apart, so an even number of    |         | two cycles (found by the mutant probe   |
|      | idle cycles between samples          |         | M4, ``runs/top_mutants.rst``)           |
+------+--------------------------------------+---------+-----------------------------------------+
| G14  | A configuration written while a pair | closed  | ``+test=ring``: the pair keeps the      |
|      | is in processing                     |         | THRESHOLD and MAX_PASSES latched at its |
|      |                                      |         | start and the next pair takes the new   |
|      |                                      |         | ones (section 2.2; found by a one-line  |
|      |                                      |         | fault of the sequencer's threshold      |
|      |                                      |         | load)                                   |
+------+--------------------------------------+---------+-----------------------------------------+
