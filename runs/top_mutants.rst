Top-level mutants
=================

Run M1 is the sign-off command's mutant check on the top, alone
(``signoff run signoff/kolding_feu.toml --only mutants``), before and after
the solver arbitration test (``+test=solver``) was added to the testbench.

Result
------

The draw is the command's own and did not change between the two runs.

=============  ==========  ===========  =====
Draw           Before      After        Bar
=============  ==========  ===========  =====
all modules    24 of 30    24 of 30     26
control logic  18 of 20    19 of 20     14
=============  ==========  ===========  =====

The new test stalls the down seeds so that six beams complete alone, each
two to seven beams after the last one served, and then lets beams 7 and 6
complete together while beam 2 is served. Round robin must then take beam 6
ahead of beam 7 (Kolding-FEU specification, section 6.3). It catches the
control-logic survivor in the solver's search (``feu_pair_solver.v`` line
163, ``pair_ready`` of the candidate beam inverted). The test relies on every
partition taking the same time for a return with one pass, and on the solver
taking more than 12 cycles for a pair (133 were seen). A lone pair on the
beam just served is not tested.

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
                                    from reset to the first return, and the flag's stale value
                                    is overwritten by the pass before any unit reads it.
6       ``feu_update.v`` 261        Curvature bit 32 inverted in the clamp compare. The powers
                                    stay below 2^30, so the bit is never set, and the shifted
                                    subtrahend leaves the result negative.
17      ``feu_clock_gate.v`` 12     Engine clock gate enable stuck at 1. The gate closes only
                                    at reset release and after a cancellation, when every valid
                                    flag of the engine is 0, so the extra edges load nothing.
21      ``feu_sequencer.v`` 502     Bit 1 of the pass-time maximum inverted in its compare.
                                    Pass lengths are 528, 532, 544 and 548 cycles, all with
                                    bit 1 at 0 and at least 4 apart, so the maximum is the same.
24      ``feu_pair_solver.v`` 444   Amplitude hold bit 9 stuck at 1. The intensity of a record
                                    is formed in the cycle after the amplitude is loaded, before
                                    the hold acts.
30      ``feu_update.v`` 137        ``zero_operand_valid`` resets to 1, as number 3.
======  ==========================  ===========================================================

As a further probe, the sums of ``pt_valid`` and ``pt_data`` over every core
cycle and of the ring outputs over every ring cycle were compared for these
six mutants against the unchanged design in all ten testbench runs, and they
matched. This is evidence, not a proof.

The testbench passes all ten runs in 21.1 s of simulation, against the 40 s
limit.
