Top-level mutants
=================

Run M1 is the sign-off command's mutant check on the top, alone
(``signoff run signoff/kolding_feu.toml --only mutants``), before and after
the solver arbitration test (``+test=solver``) was added to the testbench.
Runs M2 to M4 are three further attempts on its six survivors: tests that
reach what they change (M2), a longer time-out for the command's tools (M3),
and a smaller proof model (M4, a probe).

Result
------

The draw is the command's own and did not change between the runs M1 to M3.

=============  ==========  ===========  ===========  ===========  =====
Draw           M1 before   M1 after     M2 tests     M3 patience  Bar
=============  ==========  ===========  ===========  ===========  =====
all modules    24 of 30    24 of 30     24 of 30     24 of 30     26
control logic  18 of 20    19 of 20     19 of 20     19 of 20     14
=============  ==========  ===========  ===========  ===========  =====

The new test of M1 stalls the down seeds so that six beams complete alone,
each two to seven beams after the last one served, and then lets beams 7 and 6
complete together while beam 2 is served. Round robin must then take beam 6
ahead of beam 7 (Kolding-FEU specification, section 6.3). It catches the
control-logic survivor in the solver's search (``feu_pair_solver.v`` line
163, ``pair_ready`` of the candidate beam inverted). The test relies on every
partition taking the same time for a return with one pass, and on the solver
taking more than 12 cycles for a pair (133 were seen).

Survivors
---------

Six mutants of the all-modules draw survive. Each is judged to change no port
value in any state that the design can reach, for the reason given. The
command's proof did not decide them at the top's size, so they count as
survivors, and the check stays open.

======  ==========================  ===========================================================
Number  Place                       Reason no port value changes
======  ==========================  ===========================================================
3       ``feu_nco.v`` 74            ``phase_first`` resets to 1. The engine clock stays off
                                    from the release to the first return, and at its first
                                    edges the stale flag moves down the first flags of the bin
                                    accumulator beside valid flags that are 0. Every use of a
                                    first flag is qualified by its valid flag.
6       ``feu_update.v`` 261        Curvature bit 32 inverted in the divider-start compare.
                                    Under the Newton condition abs(N) <= D, so X = 3 abs(N)
                                    < 4D and the subtraction is negative with or without the
                                    change. Bit 32 is 0 there, because each bin component is
                                    below 2^15 (accumulators below 2^24, specification,
                                    section 5.3), so D < 2 P0 < 2^32. Without the condition
                                    the compare is not used.
17      ``feu_clock_gate.v`` 12     Engine clock gate enable stuck at 1. The gate closes only
                                    at reset release and after a cancellation, when every valid
                                    flag of the engine is 0, so the extra edges load nothing.
21      ``feu_sequencer.v`` 502     Bit 1 of the pass-time maximum inverted in its compare.
                                    Pass lengths are 528, 532, 544 and 548 cycles, set by the
                                    pipeline alone. All are multiples of 4, so comparing with
                                    the maximum plus 2 gives the same result.
24      ``feu_pair_solver.v`` 444   Amplitude hold bit 9 stuck at 1. The down amplitude is
                                    loaded in the pick state and read once, for the intensity,
                                    in the next cycle, before the hold acts. The next pick
                                    loads it again.
30      ``feu_update.v`` 137        ``zero_operand_valid`` resets to 1, as number 3. At the
                                    first engine edges it loads the squarers from stale bins;
                                    the pass's own zero bin replaces the result before the
                                    step reads it.
======  ==========================  ===========================================================

As a further probe, the sums of ``pt_valid`` and ``pt_data`` over every core
cycle and of the ring outputs over every ring cycle were compared for these
six mutants against the unchanged design in all ten testbench runs of M1, and
they matched. This is evidence, not a proof.

Attempt 1, run M2: tests that reach the survivors
-------------------------------------------------

Where the specification allows an input that reaches what a survivor changes,
the testbench now has it (Kolding-FEU verification, section 3):

- Number 6: case ``pairing`` gives beam 7 a full-scale constant (I and Q at
  -2048, then 2047 and -2048) seeded at bin 0, the largest bin powers that a
  lane can give. The reference model gives P0 = 536,739,848 (2^29.00) and
  D = 638,502,604 (2^29.25) there, so the curvature reaches bit 29 and bit 32
  stays out of reach.
- Numbers 3 and 30: case ``pairing`` resets the core in the first pass of
  pair 6, with the estimator running, and pair 7 must then match the model
  exactly. The resets run adds some 430 reset trials, each followed by a load
  and, for the signature trials, by a pair. No input reads either flag before
  its first write, because the engine clock stays off after every release
  until a return starts.
- Number 21: the runs hold every kind of pass (with and without the divider,
  and the last pass of a return into its cancellation, including returns of
  one pass under MAX_PASSES 1 in the signature trials). No input changes a
  pass's length, since nothing between two first reads waits on an input.
- Number 24: the backpressure run stalls the solver with a full FIFO in every
  state in which it waits on ``pt_ready``, which is after the intensity has
  been formed.
- Number 17: no input opens the gate when the engine is idle except
  ``scan_en``, which is 0 in ``func``.

The command's own lines on the testbench of run B1 (ten runs, 35.8 s
together):

::

  OPEN  mutants      1 of 2 items passed, 2864 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
          note: survivor 6 (all): rtl/feu_update.v:261: u_channel_1.u_update.curvature[32] inverted in '$signed({3'b000, numerator}) - $signed({curvature, 2'b00})', in the logic of u_channel_1.u_update.numerator_excess
          note: survivor 21 (all): rtl/feu_sequencer.v:502: u_channel_2.u_sequencer.sts_pass_cycles[1] inverted in 'pass_timer > sts_pass_cycles', in the logic of u_channel_2.u_sequencer.pass_measured

The same six survive, and every mutant that M1 caught is caught again. The
control-logic draw is 19 of 20 (survivor 112, the reset value of the bin
accumulator's ``operand_valid``, which the same argument as number 3 covers).
The new tests add no catch because they reach the changed logic only in
states where the change is masked, for the reasons in the survivor table.

Attempt 2, run M3: patience
---------------------------

The configuration's ``patience`` multiplies every tool's time-out of the
command. It was raised from 8 to 64 in a copy of ``signoff/kolding_feu.toml``
(same name, limits and draw) and the check run again on the testbench of M1:

::

  OPEN  mutants      1 of 2 items passed, 1751 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
          note: survivor 3 (all): rtl/feu_nco.v:74: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_channel_3.u_nco.phase_first

The proofs ran under the same processor limits as in M1, which patience does
not scale: ``prlimit --cpu=20`` for the equivalence proof of each survivor and
``prlimit --cpu=43`` for the analysis of differences that no output uses. The
proof of every survivor left an empty log, so it was stopped before ABC had
read and reduced the 486,959-cell miter, and the longest analysis (number 17)
reached frame 11 of PDR in 14 s. The survivors and the result are those of M1.

Attempt 3, run M4: a smaller proof model (probe)
-------------------------------------------------

The only setting that changes what the proof holds is ``[[mutants.keep]]``,
which leaves a module as an instance with no mutant inside: the proof then
compares its inputs and leaves its outputs free. A copy of the configuration
kept the four datapath modules that hold none of the six survivors
(``feu_mixer``, ``feu_bin_accumulator``, ``feu_canceller``,
``feu_sine_table``), to see whether the size of the model alone stops the
proof. It cannot be adopted, because it removes those modules' mutants from
the draw and so weakens the check.

::

  OPEN  mutants      5 of 6 items passed, 1965 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
          note: no mutant inside feu_mixer: probe: smaller proof model; no survivor of run M1 lies in it
          note: survivor 2 (all): rtl/feu_nco.v:74: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_channel_3.u_nco.phase_first
          note: survivor 30 (all): rtl/feu_capture.v:74: u_channel_2.u_capture.active_up inverted in 'end else if (sample_valid) begin', in the logic of u_channel_2.u_capture.active_up

The proof model fell from 486,959 to 266,567 cells, and the draw moved: five
of the six survivors of M1 were drawn again (as numbers 2, 5, 17, 20 and 26)
and survived again, while the engine gate's enable was replaced by its test
pin (number 12). The equivalence proof of every survivor was again stopped at
its 20 s limit with an empty log. The analysis of unused differences now
found a way to an output for numbers 2 (frame 1,550), 12 (frame 0) and 30
(frame 6), because a kept module's inputs count as outputs: the stale first
flag of number 2 reaches the bin accumulator's inputs, where the valid flag
that masks it is no longer seen. A smaller model is therefore no way to
decide these mutants either, and the setting stays out of the configuration.

The probe's new survivor 30 pointed at a real gap. The hold path of
``active_up`` in capture, inverted, toggles the flag in every cycle without a
sample. At the specified spacing of 25 cycles the 24 idle cycles bring it
back, so no run saw it. The errors run now ends with a pair sampled every two
cycles, which leaves one idle cycle between samples; on a copy of the RTL
with that fault the run fails
(``ERROR pair at two cycles a sample: no record of beam 0 slots 0/0``).

Outcome
-------

None of the three attempts brings the all-modules draw to the bar of 26. The
six survivors stay in the pending row ``kolding_feu:mutants:all`` with the
reasons above: no input that the specification allows reaches a port through
any of them, and the command's proof, with processor limits that no setting
of the configuration changes, does not decide them at the top's size. The
control-logic draw passes. Run M5 repeats the check on the final testbench,
with the pair sampled every two cycles: 24 of 30 and 19 of 20 in 2,131 s, the
same six survivors and the same verdict for every mutant as M2. On the same testbench
``signoff run signoff/kolding_feu.toml --only lock,design,bench`` passes (run
B2, ten runs in 35.2 s), and the partition's own check
(``signoff run signoff/feu_channel.toml --only bench,mutants``) passes its
bench and catches 27 of 30 and 19 of 20, above both bars.

Build folders, all under ``build/bench_work/``: M2 ``m1_tests``, M3
``m2_patience``, M4 ``m3_keep``, M5 ``m5_final``, B1 ``b1_bench``, B2
``b2_final``, and the partition's runs ``p_bench_mutants`` (on B1's
testbench) and ``p_final``.
