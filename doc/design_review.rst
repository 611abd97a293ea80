=========================
Kolding-FEU design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it step by step,
reported only faults they could show with a failing case, and the plan was then
corrected for each of them. A second review of the corrected plan, made the same
way, found the cases S1 to S4.

The table gives each finding with its severity, the fix and the test or run
that covers it. Findings R1 to R12 are the serious ones of the first review, L1
to L9 its lesser ones. Runs named +test= are runs of the top-level testbench.
Runs marked planned belong to the physical design and have not been made yet.

+------+--------+------------------------------------+------------------------------------+----------------------+
| No.  | Sev.   | Failing case                       | Fix                                | Covered by           |
+======+========+====================================+====================================+======================+
| R1   | high   | A seed is a whole bin, so a tone   | Newton step only with P0 largest   | model/figures.py     |
|      |        | can lie half a bin from it. At     | and curvature above P0/8,          | sweep over plus and  |
|      |        | 0.46 bin the curvature is          | otherwise half a bin toward the    | minus half a bin,    |
|      |        | positive, the clamped step points  | larger neighbour. The divider      | and +test=r1 (0.45   |
|      |        | away, and the estimate ends on a   | never starts on a denominator that | and 0.5 bin, seeded  |
|      |        | sidelobe, possibly flagged         | is not positive. Convergence needs | all-zero segment)    |
|      |        | converged. About 11% of returns    | P0 largest. Gain 3/2 derived       |                      |
|      |        | fail, and an all-zero segment      | (specification, section 5.5).      |                      |
|      |        | divides 0 by 0.                    |                                    |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| R2   | high   | With complex samples a static      | Signed-beat convention fixed.      | +test=r2 (static far |
|      |        | target at 100 bins gives f_up =    | Range from half of down minus up,  | target, fast near    |
|      |        | -100 and f_down = +100. Taking     | velocity from half the sum.        | target)              |
|      |        | range from half the sum gives 0    |                                    |                      |
|      |        | and velocity 100, which the        |                                    |                      |
|      |        | Doppler gate rejects.              |                                    |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| R3   | high   | The next pair's up seeds are legal | Seeds follow their segment's last  | +test=workload       |
|      |        | while the current pair is still    | sample within 12,800 cycles and    | (seeds at the first  |
|      |        | processing its up returns, and a   | belong to the most recent complete | and last edge of     |
|      |        | table indexed by segment and slot  | segment of their kind. Two seed    | their window during  |
|      |        | overwrites them.                   | sets, one per slot, freed when     | the previous pair)   |
|      |        |                                    | the slot's next segment ends.      |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| R4   | high   | With the result port's ready       | The result port runs on credits,   | +test=backpressure   |
|      |        | registered at the pin, the         | six of them, and the solver holds  | (pt_ready low,       |
|      |        | partition sees it a cycle late and | six entries per beam, which covers | toggled and random,  |
|      |        | presents the same result again     | a pair's six results.              | all eight beams)     |
|      |        | after a transfer.                  |                                    |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| R5   | medium | The zero bin measured at one       | The tone is rebuilt at the last    | model/figures.py     |
|      |        | frequency was used with the tone   | pass's frequency with that pass's  | residual against     |
|      |        | rebuilt one step later, which      | zero bin.                          | threshold, and       |
|      |        | leaves a residual several dB above |                                    | +test=r5 (strong and |
|      |        | the -34.8 dB of a rebuild at the   |                                    | weak return in one   |
|      |        | measured frequency, at a 0.01-bin  |                                    | segment)             |
|      |        | threshold.                         |                                    |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| R6   | high   | A one-sample marker change leaves  | A bank is valid only after a full  | +test=errors (marker |
|      |        | a bank with words from two pairs,  | error-free segment, a pair runs    | glitch, short seed   |
|      |        | and the next down segment starts   | only when a valid up is directly   | set), and            |
|      |        | processing on it. A seed count     | followed by a valid down, and a    | +test=resets (core   |
|      |        | larger than the words sent hangs   | seed set closes at its count or at | reset at up-sample   |
|      |        | the partition.                     | its window end.                    | 200)                 |
+------+--------+------------------------------------+------------------------------------+----------------------+
| R7   | high   | With synchronous reset             | feu_reset_sync asserts             | +test=resets (ring   |
|      |        | synchronizers, ring words just     | asynchronously and releases        | word and seed at the |
|      |        | after the reset asserts are still  | synchronously, every core register | edge before and at   |
|      |        | forwarded and words just after     | leaves reset at the same edge, and | the first accepting  |
|      |        | release are dropped. Top stations  | the first accepting edge is        | edge, each reset     |
|      |        | left reset before the partitions,  | specified.                         | alone in             |
|      |        | so a seed taken in between was     |                                    | mid-traffic)         |
|      |        | lost.                              |                                    |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| R8   | high   | A clock gate whose enable resets   | The engine gate's enable is forced | four-state Icarus    |
|      |        | to idle gives its registers no     | on in reset; the other gates drive | simulation after     |
|      |        | edge during reset, so their valid  | registers without a reset, written | reset, and           |
|      |        | bits stay unknown and reach        | before use.                        | +test=resets (reset  |
|      |        | res_valid.                         |                                    | with every unit      |
|      |        |                                    |                                    | idle)                |
+------+--------+------------------------------------+------------------------------------+----------------------+
| R9   | high   | After a core reset alone the core  | The ring end of the configuration  | +test=resets         |
|      |        | copy keeps its reset values while  | handshake comes out of either      | (non-default Doppler |
|      |        | a ring read shows the written      | reset with a load pending.         | limit, each reset    |
|      |        | ones. After a ring reset alone the |                                    | alone, records and   |
|      |        | core copy keeps stale values.      |                                    | read-back checked)   |
+------+--------+------------------------------------+------------------------------------+----------------------+
| R10  | high   | With stations allowed 25 ps either | Budget table with station and      | flat clock arrival   |
|      |        | side, the latest sink reached 575  | central windows of 10 ps, measured | script at SS and FF  |
|      |        | ps (604 ps derated) and the flat   | without derates at SS and FF. The  | (run T10: 433.3 ps,  |
|      |        | skew 115 ps. The central flops had | worst sink is now 430 ps after     | 83.8 ps); P3, T4     |
|      |        | no budget.                         | case S1.                           |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| R11  | high   | A timing view written with a       | Views written without the driving  | flat timing script,  |
|      |        | driving cell on the clock adds     | cell, station targets from the     | hold at FF with      |
|      |        | about 25 ps to every arc, so       | routed partition's port-flop       | extracted parasitics |
|      |        | stations are built late and flat   | arrivals, minimum input and output | across both levels   |
|      |        | hold at the boundary fails by      | delays derived with 5 ps margin.   | (run T10: -7.5 ps at |
|      |        | about 14 ps at FF while both       |                                    | FF, open); run T4    |
|      |        | levels pass alone.                 |                                    |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| R12  | medium | A 25 fF SRAM clock pin hung on a   | SRAM clock pins are sinks of the   | partition clock      |
|      |        | flop leaf after the tree adds      | same tree, each on its own leaf    | report, run P9:      |
|      |        | about 42 ps to that leaf, more     | buffer, within 10 ps of the flops' | -2.4 to +0.7 ps at   |
|      |        | than the partition skew budget,    | mean. The buffers are sized again  | SS, -4.4 to +2.9 ps  |
|      |        | and brings hold buffers on 296     | on extracted parasitics at SS and  | at FF (P8: -12.0 to  |
|      |        | SRAM inputs.                       | FF in the ECO stage.               | +6.3 ps at SS)       |
+------+--------+------------------------------------+------------------------------------+----------------------+
| L1   | low    | scan_en held constant in both      | scan_en is timed as an input in    | sign-off timing in   |
|      |        | modes is never timed.              | shift.                             | mode shift (planned) |
+------+--------+------------------------------------+------------------------------------+----------------------+
| L2   | low    | A ring write could change the      | The partition latches THRESHOLD    | not covered (no run  |
|      |        | configuration in the middle of a   | and MAX_PASSES at pair start, and  | writes the           |
|      |        | pair.                              | the solver latches DOPPLER_LIMIT   | configuration while  |
|      |        |                                    | and the scales when it takes the   | a pair is processed  |
|      |        |                                    | pair (specification, section 4.3). | or waits in the      |
|      |        |                                    |                                    | solver)              |
+------+--------+------------------------------------+------------------------------------+----------------------+
| L3   | low    | A status snapshot interrupted by a | The interrupted snapshot is        | +test=resets         |
|      |        | reset can mix bits of two states.  | discarded and flagged in           |                      |
|      |        |                                    | STATUS[2].                         |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| L4   | low    | 16-bit residuals have no headroom  | Residuals saturate and are counted | +test=r5             |
|      |        | after cancellation.                | in SATURATIONS_b.                  |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| L5   | low    | Results carried no pair tag and no | Pair tag and last flag added to    | +test=backpressure   |
|      |        | last flag, so the solver could not | the result word.                   |                      |
|      |        | find a pair's end.                 |                                    |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| L6   | low    | The matching rule depended on      | Order-free rule fixed in the       | +test=r2, and        |
|      |        | arrival order.                     | specification, section 6.3.        | +test=workload       |
+------+--------+------------------------------------+------------------------------------+----------------------+
| L7   | low    | The point FIFO and the partition   | FIFO of 32 records, outline        | +test=backpressure,  |
|      |        | outline were under-sized.          | derived at 54% utilization.        | and floorplan check  |
|      |        |                                    |                                    | in CI (planned)      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| L8   | low    | The divider's quotient width       | Quotient set at 16 bits, 16 cycles | +test=workload       |
|      |        | bounds the pass time.              | of the 34-cycle overhead.          | (FIGURE pass_cycles) |
+------+--------+------------------------------------+------------------------------------+----------------------+
| L9   | low    | M6 and M7 carry the power straps   | Straps capped at a fifth of the M6 | floorplan and grid   |
|      |        | down from M8 and M9 and could      | and M7 tracks.                     | check in CI,         |
|      |        | starve signal routing.             |                                    | sign-off grid and IR |
|      |        |                                    |                                    | checks (planned)     |
+------+--------+------------------------------------+------------------------------------+----------------------+
| S1   | none   | With a clock insertion of about    | No change. The port budgets count  | top's port timing at |
|      |        | 520 ps, the point stream would     | from the mean clock arrival at the | sign-off (planned)   |
|      |        | leave 470 ps after the clk port    | block's registers, as the sign-off |                      |
|      |        | edge, and the 227 sample and seed  | timing check measures them, so the |                      |
|      |        | inputs would need about 500 ps of  | insertion delay is not spent from  |                      |
|      |        | hold delay.                        | the budgets (specification,        |                      |
|      |        |                                    | section 8). The case assumed       |                      |
|      |        |                                    | budgets counted from the clk port. |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| S2   | high   | Dropping a partly sent pair leaves | A pair is sent only after it has   | +test=backpressure   |
|      |        | the pair solver without its last   | ended. Once its first result is    |                      |
|      |        | result, so it hangs or pairs       | sent the rest are always sent, and |                      |
|      |        | results of two chirp pairs.        | a newer pair is dropped whole      |                      |
|      |        |                                    | while the send half is occupied.   |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+
| S3   | high   | The asynchronous assertion of a    | Two retiming flops after each      | +test=resets (edge   |
|      |        | reset synchronizer's output        | feu_reset_sync. The added edges    | counts), and         |
|      |        | reaches synchronous-reset flops    | are in the reset timing and the    | crossings check at   |
|      |        | between edges and can corrupt a    | minimum lengths.                   | sign-off (flop       |
|      |        | forwarded ring word.               |                                    | structure)           |
+------+--------+------------------------------------+------------------------------------+----------------------+
| S4   | medium | A marker error in the segment      | An error segment never takes over  | r6_errors case in    |
|      |        | after a valid down segment would   | a seed window. Seeds keep going to | +test=errors         |
|      |        | take over that segment's seeds.    | the last complete segment while    |                      |
|      |        |                                    | its window is open.                |                      |
+------+--------+------------------------------------+------------------------------------+----------------------+

Clock and boundary findings after the first full pass
-----------------------------------------------------

The runs below cover R10 to R12 as far as the first full pass reached. The
flat clock and flat timing scripts first ran on a routed top in run T10.

==========  =====  ===========================================================================
Finding     Run    Figures
==========  =====  ===========================================================================
R10         P3     partition, extracted, no derates: flops 154.9 to 191.1 ps at SS, 109.0 to
                   139.7 ps at FF, from the clk pin
R10         T4     top trunk to the eight partition pins 216.6 to 217.0 ps at SS (spread
                   0.5 ps), 129.7 to 130.1 ps at FF; stations -2.5 to +4.8 ps against the
                   port flops at SS and -34.6 to -17.5 ps at FF; central section -1.4 ps
                   against the stations' mean at SS (placement parasitics)
R11         T4     views written one corner to a session without the clock's driving cell;
                   hold after the tree +12.5 ps at SS and +4.5 ps at FF (placement
                   parasitics); flat hold across both levels not run
R12         P3     SRAM clock pins 164.9 to 176.5 ps against a flop mean of 175.9 ps at SS
                   (-11.0 to +0.6 ps), 113.1 to 123.7 ps against 119.3 ps at FF
R12         P5     SRAM clock pins 159.6 to 205.7 ps against 177.4 ps at SS (-17.8 to
                   +28.3 ps), 108.2 to 156.0 ps against 120.8 ps at FF: outside the 10 ps
                   window, listed as a weakness
R12         P6     SRAM clock pins 160.0 to 184.3 ps against 176.5 ps at SS (-16.5 to
                   +7.8 ps), 108.5 to 135.3 ps against 119.7 ps at FF: one of four
                   outside the 10 ps window
R12         P8     SRAM clock pins 162.2 to 180.5 ps against a flop mean of 174.2 ps at
                   SS (-12.0 to +6.3 ps), 110.1 to 124.6 ps against 117.2 ps at FF: one
                   of four outside the 10 ps window
R10         T10    flat clock over every core flop and SRAM clock pin, extracted, both
                   levels: insertion 433.3 ps and skew 83.8 ps at SS, 294.0 ps and
                   77.8 ps at FF (limits 600 and 100 ps); the latest sink at SS is in
                   south station 3, which routes 23.1 ps after its target
R11         T10    flat hold across both levels with extracted parasitics: -7.5 ps at FF
                   (20 endpoints) and +11.7 ps at SS; the top alone in sign-off misses
                   hold at FF by 12.1 ps, worst on a scan input into a partition
R10         T13    flat clock as for T10: insertion 425.2 ps and skew 65.7 ps at SS,
                   295.5 ps and 75.1 ps at FF; once routed, the central section is
                   clocked 46 ps before the stations' mean and the south stations 20 to
                   27 ps after their targets at SS (global-route parasitics), so the
                   plan's station balance is not met
R11         T13    flat hold across both levels with extracted parasitics: +2.4 ps at FF
                   and +16.7 ps at SS in both modes; the top alone in sign-off meets hold
                   at every corner (+2.4 ps at FF)
R10         T15H   flat clock as for T10: insertion 435.3 ps and skew 81.3 ps at SS,
                   294.1 ps and 72.6 ps at FF; extracted (final stage's clock report, early
                   and late averaged), the partition pins spread by 19.8 ps, the stations
                   lie -9.8 to +9.3 ps from their targets and the central section +5.6 ps
                   from the stations' mean at SS; at FF the north stations are 25.0 to
                   32.6 ps and the south stations 9.3 to 17.1 ps before their targets, and
                   the central section 8.4 ps before the mean. T13's global-route reading
                   above (46 ps early) was the global router's overstatement of the clock
                   nets: extracted, T13's central section was +3.8 ps
R11         T15H   flat hold across both levels with extracted parasitics: +2.1 ps at FF
                   and +21.1 ps at SS in both modes, after the ECO stage swapped 29 point
                   FIFO flops one flavour slower (T15 before it: -2.7 ps at FF on four
                   scan-in pins)
R12         T15H   flat, at the top: SRAM clock pins -11.7 to +6.6 ps from their
                   partition's flop mean at SS and -7.1 to +7.4 ps at FF, in every
                   partition; one of four outside the 10 ps window at SS, as in P8
R10         T16    flat clock as for T10: insertion 463.8 ps and skew 125.0 ps at SS
                   (open, over the 100 ps limit), 292.6 ps and 67.4 ps at FF; extracted,
                   the central section lies +34.1 ps from the stations' mean at SS and
                   -5.5 ps at FF, against +9.5 and -10.0 ps on the placement estimates
                   that tuned its chain, since the trunk's and stations' long wires run
                   14 to 50 ps faster than estimated and the central trees do not
R11         T16    flat hold across both levels with extracted parasitics: +2.2 ps at FF
                   and +0.2 ps at SS in both modes, after the ECO stage's 55 flavour
                   swaps; the worst SS paths run from south station 3 into the ring
                   node's capture registers
R12         T16    flat, at the top on P9: SRAM clock pins -2.0 to +1.2 ps from their
                   partition's flop mean at SS and -4.3 to +3.1 ps at FF in every
                   partition, within the 10 ps window
R10         T16E   flat clock as for T10 after the ECO stage's clock balance on extracted
                   parasitics (record ``top_eco``): insertion 442.1 ps and skew 88.8 ps at
                   SS, 292.6 ps and 58.0 ps at FF, within the limits; the stations lie
                   -1.0 to +14.5 ps from their targets at SS and -12.7 to +10.8 ps at FF
                   (early and late averaged), the central section +26.7 ps from the
                   stations' mean at SS and +1.0 ps at FF
R11         T16E   flat hold across both levels with extracted parasitics: +2.1 ps at FF
                   and +0.2 ps at SS in both modes, after 18 hold swaps in the ECO stage
R12         T16E   flat, at the top on P9: SRAM clock pins -2.0 to +1.2 ps from their
                   partition's flop mean at SS and -4.3 to +3.1 ps at FF, as on T16
==========  =====  ===========================================================================
