=========================
Kolding-FEU specification
=========================

1  Design
=========

Kolding-FEU refines the beat frequencies of the eight receive beams of an FMCW
lidar SoC and pairs the up-chirp and down-chirp returns of each beam into point
records. The receive front-end delivers every chirp segment as 512 complex
samples per beam (12-bit I and Q at 40 MS/s) and sends up to three coarse peak
bins per beam and segment as seeds. The block refines each seed by an
interpolated DFT with Newton steps, subtracts each converged tone before the
next one is refined, and matches the up and down estimates of a beam under a
Doppler gate. It is built in ASAP7 for a core clock of 1.0 GHz.

The block has two levels. The top, ``kolding_feu``, holds eight placements of
the hardened channel partition ``feu_channel`` (``u_channel_0`` to
``u_channel_7``) in a row, four on each side of a central section. The central
section holds the register ring node, the seed router, the reset synchronizers,
the pair solver and the point FIFO. Register stations sit in a band north and
a band south of each partition. Each partition serves one beam and holds four
``fakeram_256x64`` SRAMs, so the block has 32.

The partition is planned at 26,000 cells and the top at 14,000, about 222,000
placed cells in all. The width of the NCO output, the mixer products and the
bin products is ``MIXER_WIDTH``, written W below. It is a constant of the RTL
include file ``feu_params.vh``. It was planned at 16 and is set to 14, the
value within the accepted range of 14 to 18 that came nearest to the planned
size in the first synthesis (run record ``channel_sizing``). The top overrides
no parameter of the partition.

The partition's units are listed below in data-flow order, with their first
size estimate at W = 16.

=========================  ==============================================================================  ======
Unit                       Function                                                                        Cells
=========================  ==============================================================================  ======
``feu_capture``            packs samples, writes one word every two samples, ends segments, selects banks  1,000
``feu_sram`` (4)           wrapper of ``fakeram_256x64`` with its read multiplexer                         800
``feu_sequencer``          seed table, return and pass control, cycle counters, result buffer              2,400
``feu_nco``                32-bit phase accumulator in one cycle, sine and cosine table                    2,500
``feu_mixer``              pipelined complex product of sample and NCO output                              3,500
``feu_bin_accumulator``    half-bin rotations and three complex accumulators                               5,500
``feu_update``             bin powers, Newton step with a radix-2 divider, clamp, convergence              4,000
``feu_canceller``          rebuilds the converged tone and subtracts it in place                           3,800
scan, clock gates, repair                                                                                  2,500
total                                                                                                      26,000
=========================  ==============================================================================  ======

The top's units are as follows.

===================  ==============================================================  ==================================================================  ======
Unit                 Instances                                                       Function                                                            Cells
===================  ==============================================================  ==================================================================  ======
``feu_ring_node``    ``u_ring_node``                                                 ring registers, configuration copy, status shadow, crossings        3,000
``feu_seed_router``  ``u_seed_router``                                               beam decode of seeds, central input register of the sample markers  500
``feu_station``      ``u_north_0`` to ``u_north_7``, ``u_south_0`` to ``u_south_7``  register stations of the north and south bands                      3,500
``feu_pair_solver``  ``u_pair_solver``                                               Doppler gate, matching, range and velocity scaling                  4,000
``feu_point_fifo``   ``u_point_fifo``                                                32 records of 64 bits, valid and ready                              3,000
``feu_reset_sync``   ``u_core_reset``, ``u_ring_reset``                              reset synchronizers
total                                                                                                                                                    14,000
===================  ==============================================================  ==================================================================  ======

2  Clocks, resets and modes
===========================

2.1  Clocks and modes
---------------------

Every script and constraint file uses the names below.

==============  =============================================  ===================================================================
Name            Kind                                           Value
==============  =============================================  ===================================================================
``clk``         core clock, both levels                        1.0 ns in ``func``, 10 ns in ``shift``
``ring_clk``    ring clock, top only                           10 ns in both modes, asynchronous to ``clk`` at any phase
``rst_n``       core reset, active low                         asynchronous at the top, synchronous at the partition
``ring_rst_n``  ring reset, active low, top only               asynchronous
``func``        mode                                           functional, ``scan_en`` = 0
``shift``       mode                                           scan shift at 100 MHz on both clocks, ``scan_en`` timed as an input
==============  =============================================  ===================================================================

The design has full scan. Each partition has four chains, which the top
connects as chains 4b to 4b+3 for beam b. Chains 32 and 33 hold the top's
``clk`` flops and chain 34 its ``ring_clk`` flops. The flops of the two reset
synchronizers are the only flops outside the chains.

Clock gates, SRAMs and synchronizers are instantiated only through wrappers:
``feu_clock_gate`` on ``ICGx1_ASAP7_75t_R`` with ``scan_en`` as its test
enable, ``feu_sram`` on ``fakeram_256x64``, ``feu_sync`` with two flops on the
destination clock, and ``feu_reset_sync`` with two
``DFFASRHQNx1_ASAP7_75t_R``. The enable of the partition's estimator gate
(``u_engine_gate``) is forced on while the partition is in reset, so the
registers behind it see the synchronous reset. The other gates are not forced:
the shadow and capture gates of the ring node, the entry gates of the pair
solver and the store gates of the point FIFO. Their registers have no reset and
are written before their contents are used, so a reset loses nothing in them.

2.2  Reset structure
--------------------

Every flop with a reset, outside the reset synchronizers, resets synchronously,
because no ASAP7 scan flop has an asynchronous reset. The reset delivery flops,
the flops of ``feu_sync`` and data registers that are written before they are
used have no reset. Each raw reset is synchronized at the top by
``feu_reset_sync`` (``u_core_reset`` on ``clk``, ``u_ring_reset`` on
``ring_clk``), which asserts at once and releases at the second edge of its
clock. Two plain retiming flops follow each synchronizer. They hold the
asynchronous assertion back to a clock edge, because a synchronous-reset flop
that sees its reset change between edges can take a corrupt value.

The core reset then passes one flop in the central section, the north station
of each partition and the partition's ``rst_n`` input flop. The top's own core
logic takes it through three flops in the central section instead, so every
core register of the block leaves reset at the same edge.

2.3  Release
------------

Edges are counted from the release. ``rst_n`` rises between ``clk`` edges 0 and
1, at least 100 ps before edge 1. A later rise moves every count below by one
edge. The core reset is then released as shown in the following table.

============  =====================================================  ============================
``clk`` edge  Register that releases                                 Top core logic
============  =====================================================  ============================
1             first flop of ``u_core_reset``
2             second flop of ``u_core_reset`` (synchronizer output)
3             first retiming flop
4             second retiming flop
5             central delivery flop                                  first of three central flops
6             north station flop of each partition                   second
7             ``rst_n`` input flop of each partition                 third
8             none, every core register updates normally             as the partitions
============  =====================================================  ============================

The sample and seed ports take a transfer presented at edge 8 or later and
ignore those presented at edges up to 7. A sample taken at edge 8 reaches the
partition logic after edge 10 (section 3). The credit count of every partition
restarts at six. ``pt_valid`` stays low until the point FIFO holds a record,
and ``pt_ready`` has no effect while it is low.

The ring reset is released in the same way on ``ring_clk``. ``ring_rst_n``
rises between ring edges 0 and 1, ``u_ring_reset`` releases at ring edge 2, the
retiming flops at ring edges 3 and 4, and the ring logic runs normally from
ring edge 5. A ring word presented at ring edge 5 or later is handled, and the
word presented at ring edge 5 is driven on ``ring_out_*`` after that edge.
Words presented at ring edges up to 4 are not accepted, and ``ring_out_valid``
is low until ring edge 5.

2.4  Assertion
--------------

``rst_n`` falls between ``clk`` edges f and f+1. The synchronizer output asserts
at once, and the retiming flops take it at edges f+1 and f+2, or one edge later
when the fall lies in the capture window of the first retiming flop. Every core
register is then in reset from edge f+6 (f+7 at the latest) until the release
of section 2.3. Samples and seeds presented at edges f+1 to f+5 may be taken
and are lost with the rest of the core state. The point FIFO is reset at edge
f+6 with the other core registers, so a record presented at edges up to f+6
still leaves when ``pt_ready`` is high, and ``pt_valid`` is low after edge f+6.
Both move one edge later when the fall is taken an edge late.

``ring_rst_n`` falls between ring edges f and f+1. The ring logic is in reset
from ring edge f+3 (f+4 at the latest). Ring words presented at ring edges f+1
and f+2 are still handled, and ``ring_out_valid`` is low after ring edge f+3.

2.5  What each reset does
-------------------------

A core reset alone returns every core register of the block to its reset
value: the partitions, the stations, the pair solver, the point FIFO and the
core half of the ring node. Stored segments, seed sets, pending results,
credits in flight and records in the FIFO are lost, and the core status
counters restart at 0. The core configuration copy takes its reset values and
is then reloaded from the ring registers, because the ring end of the
configuration handshake comes out of the reset with a load pending. The reload
lands a few ``ring_clk`` cycles after the release, long before the first pair
can start. The ring keeps forwarding words, the ring registers keep their
values, and a status snapshot in progress is discarded.

A ring reset alone returns the ring registers, the snapshot shadow and
``SNAP_COUNT`` to their reset values and is followed by a configuration load,
so the core copy takes the reset values. Core processing goes on and samples,
seeds and records keep flowing. A pair in processing keeps the
``cfg_threshold`` and ``cfg_max_passes`` latched at its start, and the solver
uses the reset values of ``DOPPLER_LIMIT`` and the two scales for every pair
that it takes after the reload has landed (sections 4.3 and 6.3). A status
snapshot in progress is discarded.

A reset of both domains does both. The configuration load follows once both
domains have been released. The handshakes themselves are specified in the
Kolding-FEU interface, sections 8 and 9.

2.6  Minimum reset length
-------------------------

Each reset must clear its own domain and must be seen by the other domain.

Its own domain needs little. The delivery flops delay assertion and release
alike, so the logic stays in reset for as many edges as the reset input is low,
less one when the assertion is taken an edge late. A gated register needs one
edge more, because its clock gate opens at the first edge of reset. Three
cycles of the domain's own clock are therefore enough.

The core reset must be seen by the ring side. The ring node takes the core
reset into ``ring_clk`` through ``feu_sync``, and this flag sets a
configuration load pending and discards a snapshot in flight. A core reset of
four ``ring_clk`` cycles, less the one ``clk`` cycle that assertion can lose,
holds the flag across at least three ring edges. The flag is then captured
cleanly at two consecutive ring edges, even when the first of the three falls
in the synchronizer's window.

The ring reset must be seen by the core. It clears the request of both
handshakes. The synchronizers have no reset, so the ring side keeps seeing the
core's acknowledge through the reset, and after the release a new load or
snapshot starts only when the synchronized acknowledge is 0 (Kolding-FEU
interface, sections 8 and 9). An acknowledge that the core has not yet
withdrawn therefore holds it back. The reset must still outlast an acknowledge
that the core raises for the request that the reset cut off. Otherwise that
acknowledge could reach the ring side after the release and end the next load
or snapshot before the core has taken it. The core sees the request fall
through its two-flop synchronizer, one edge later when the first flop is
metastable, and clears the acknowledge at the next edge, within four ``clk``
cycles. The ring side's synchronizer shows the 0 two ring edges later, three
when its first flop is metastable. Four ``ring_clk`` cycles cover both steps
when a ring cycle is at least four ``clk`` cycles long, and a floor of 32
``clk`` cycles covers them at any ring clock frequency. The same floor is kept
for ``rst_n`` so that both resets follow one rule.

The minimum low time of each reset is therefore as follows.

==============  ==============================================  ========  =========
Reset           Minimum low time                                ``func``  ``shift``
==============  ==============================================  ========  =========
``rst_n``       longer of 4 ``ring_clk`` and 32 ``clk`` cycles  40 ns     320 ns
``ring_rst_n``  longer of 4 ``ring_clk`` and 32 ``clk`` cycles  40 ns     320 ns
==============  ==============================================  ========  =========

The ``ring_clk`` term binds in ``func`` and the ``clk`` term in ``shift``.

3  Data flow and pipelines
==========================

Every input of the partition is captured by a flop next to its pin and every
output comes straight from a flop. The top adds two register stages between
its ports and each partition, so a sample or seed presented at a top port at
edge e reaches the partition logic after edge e+3, alike for all eight
partitions. The table below gives the registers on each path.

=============================  ================================================================================
Path                           Registers in order
=============================  ================================================================================
``smp_data`` lane b            ``u_north_b`` first stage, ``u_north_b`` second stage, partition input flop
``smp_valid``, ``smp_up``      central input register in ``u_seed_router``, ``u_north_b``, partition input flop
``seed_valid``, ``seed_data``  ``u_seed_router`` (beam decode), ``u_north_b``, partition input flop
``rst_n``                      section 2.2
configuration                  core copy in ``u_ring_node``, ``u_north_b``, partition input flop
results                        partition output flop, ``u_south_b``, input register of ``u_pair_solver``
credits                        credit flop of ``u_pair_solver``, ``u_south_b``, partition input flop
status                         partition output flops, ``u_south_b``, capture register of ``u_ring_node``
points                         ``u_point_fifo``, ``pt_*`` output register
=============================  ================================================================================

``smp_valid`` and ``smp_up`` pass exactly as many stations as the lane data,
so all eight partitions see a sample in the same cycle. The seed router decodes
the beam field in its register, so only the addressed partition's north
station sees ``seed_valid``.

The result port runs on credits, because its ready would otherwise arrive a
cycle late through the pin registers. A result sent at edge t is in the solver's
input register at edge t+2 and in its solver entry at edge t+3. Even if the
solver freed it at once, its credit flop would be set at edge t+4, the station
at t+5 and the partition input flop at t+6, and the credit count would take it
at t+7, so the credit could be spent at edge t+8. The loop is therefore at
least eight edges long, and longer in practice because the solver frees the
entries of a pair only after it has matched the whole pair. A pair has at most
six results, so six credits (``RESULT_CREDITS``) and six solver entries per
beam let a pair stream without a bubble whatever the length of the loop.

4  Channel partition
====================

4.1  Capture
------------

A segment starts with the first valid sample after reset or after the previous
segment ended, and its kind is that sample's ``smp_up`` (1 for up). Each valid
sample is stored at index n = 0 to 511 as 16-bit I and Q, the 12-bit values
shifted left by four. The four fraction bits leave room for the residual after
each cancellation. A 64-bit word holds samples 2k and 2k+1 and is written when
the odd sample arrives, so one SRAM holds one segment. The word is laid out as
follows.

===================  ================
Bits of SRAM word k  Content
===================  ================
[15:0]               Q of sample 2k
[31:16]              I of sample 2k
[47:32]              Q of sample 2k+1
[63:48]              I of sample 2k+1
===================  ================

A segment ends complete when sample 511 is stored. It ends in error when a
valid sample arrives with the other marker, and that sample starts a new
segment of the new kind at index 0. Samples that arrive while the partition is in reset are lost.

The banks form two slots. Slot A is bank 0 (up) and bank 1 (down), slot B is
bank 2 (up) and bank 3 (down). Capture writes into its current slot, which is
A after reset, the up segment to the up bank and the down segment to the down
bank. A complete down segment that directly follows a complete up segment in
the same slot forms a pair. If processing is idle, the pair is handed to
processing at once and capture moves to the other slot. If processing is still
busy, which never happens at the specified sample rate, both segments are
discarded and capture stays in its slot.

Every other segment is discarded once, and counted in ``sts_discards``, when it
is known not to form a pair: an error segment when it ends, a complete down
segment without a complete up before it when it ends, and a complete up segment
when the segment after it ends in error or as another up segment.

4.2  Seeds
----------

A seed word belongs to the most recent complete segment of its kind whose
window is open. The window of a segment whose last sample was presented at port
edge e0 holds the seeds presented at edges e0+1 to e0+12,800 inclusive, or up
to the edge at which the next complete segment of its kind ends, if that comes
first. The partition counts the same window in its own cycles, since samples
and seeds have the same depth. An error segment never takes over a seed window, so seeds
of that kind keep going to the last complete segment while its window is open.
A seed whose kind has no open window is discarded and counted in
``sts_seed_misses``.

The seed table holds two seed sets, one per slot, and each set has an up half
and a down half. A half holds three entries (valid and bin), the declared count
from the first word of the segment (later words' counts are ignored), the
number of entries received and a closed flag. When a complete segment ends, the
half of its kind in its slot's set is cleared and its window opens. The
following rules then apply:

- A first word with count 0 closes the half at once with no returns and is not
  counted.
- A word whose slot is 3, or not below the declared count, or already valid,
  is surplus. It is discarded and counted in ``sts_seed_misses``.
- The half closes when its stored entries reach the declared count, or when
  the window ends, whichever comes first. A half that closes short, with fewer
  entries than declared or with no word at all, counts once in
  ``sts_seed_misses`` and is never waited on.
- The first word that reaches an open half declares its count, even when that
  word is itself surplus. A word with count 0 closes the half only when it is
  the first word; a later one is an ordinary word whose count is ignored.
- A word that reaches a closed half while its window is still open is counted
  once in ``sts_seed_misses``.
- Seeds of a segment that is later discarded are dropped with the set and not
  counted again. The half still closes at its count or its window end, and a
  short close still counts once.
- A half is not cleared when its pair ends, but only when the next complete
  segment of its kind in its slot ends. When a pair ends both of its halves
  are closed, since processing has waited on each slot until its entry was
  valid or its half had closed, so they take no further seeds. Capture returns
  to a slot only after that slot's pair has ended (section 4.1), so a set is
  never cleared while its pair is processed.

When a new complete segment ends at the same edge as a seed of its kind
arrives, the seed is handled by the older segment's half under the rules above,
since the new window opens at the next edge, and the older window ends at that
edge. A closed half counts the seed, and a half still short after it closes and
counts once. If the older segment shares the slot's set, it has been discarded,
and the clear of the new segment removes what the seed stored.

4.3  Processing
---------------

Processing takes one pair at a time, the up segment first and then the down
segment. At its start a pair gets its two-bit pair tag, 0 for the first pair
after reset and one more for each later pair, and ``cfg_threshold`` and
``cfg_max_passes`` are latched. The solver latches the other three
configuration registers when it takes the pair (section 6.3). Each register
therefore holds one value for the whole pair and a ring write never applies to
part of a pair, but a set of registers written while the pair is processed can
apply in part to this pair and in part to the next. Returns are taken in slot
order 0, 1, 2. For each slot the sequencer waits until the entry is valid or
the half is closed, and skips the slot if the half closed without it. Each
return runs its passes (section 5), one cancellation, and writes its result
into the result buffer. The pair ends after the down segment's last return, or
at once when both halves closed empty. ``sts_pairs`` is then incremented and
the result buffer rule of section 4.4 applies. The pair's seed set is left as
it is (section 4.2).

The pair time runs from the edge at which the pair is handed to processing to
the edge at which it ends. At the specified rates it stays below 25,600 cycles
(section 4.5), so processing is idle when the next pair is handed over.

4.4  Result buffer and credits
------------------------------

The result buffer has two halves of six results. Processing writes the current
pair's results into the fill half. When the pair ends and the send half is
empty, the halves swap and the pair's results are sent in the order written
(up slots ascending, then down slots ascending), the final one with last set.
When the send half still holds results of an older pair, the new pair is
dropped whole and ``sts_drops`` is incremented. A pair without results is
neither sent nor dropped.

A pair is therefore sent only after it has ended, and once the first result of
a pair has been sent the rest are always sent. The solver never receives part
of a pair. A result is sent only while the credit count is above 0. Each send
takes one credit and each ``res_credit`` pulse returns one. The count is three
bits wide and starts at six after reset.

4.5  Cycle budget
-----------------

The estimator streams one sample per cycle. A pass reads the segment's 512
samples, mixes them at the current estimate, accumulates the three bins and
takes one step, and it must reach the first read at the updated frequency
within 560 cycles. The overhead beyond the 512 streaming cycles is planned as
follows.

========================================  ======
Stage                                     Cycles
========================================  ======
SRAM read                                 2
NCO and mixer                             4
half-bin rotation                         3
accumulation                              1
bin powers                                4
quotient, 16 bits from a radix-2 divider  16
step and convergence test                 2
NCO restart                               2
total                                     34
========================================  ======

A pass is therefore planned at 546 cycles, 14 below its budget. The
implementation differs in three stages. The rotation takes one more cycle
because its products are split into two stages for 1.0 GHz, the bin powers one
more because two squarer pairs serve the three bins in turn, and the restart
one less. A pass with the divider takes 544 cycles, and the last pass of a
return, which runs on to the first read of its cancellation, 548 cycles (bench
workload run, table of results in the README). A wider quotient would
break the budget, and the step needs no more than 16 bits because it is clamped
to half a bin. The phase accumulator and each bin accumulator close in one
cycle, and every other path is pipelined. ``sts_pass_cycles`` counts from the
cycle of a pass's first SRAM read to the cycle of the next first read, of the
next pass or of the cancellation.

The worst case is three returns of six passes in each segment, as the budget
below shows.

===================================================================  ======
Step                                                                 Cycles
===================================================================  ======
one pass, 512 streaming cycles and at most 48 of overhead            560
cancellation, 256 reads and 256 writes alternating, and pipeline     544
one return, six passes and one cancellation                          3,904
one segment, three returns                                           11,712
one chirp pair, two segments                                         23,424
worst pair, down seeds at the end of their window (12,800 + 11,712)  24,512
capture time of a chirp pair (1,024 samples at 25 cycles)            25,600
===================================================================  ======

Processing starts when the down segment is stored. Its seeds can arrive up to
12,800 cycles later, while the up segment takes at most 11,712 cycles, so the
down segment starts by cycle 12,800 and the pair ends by cycle 24,512. That is
1,088 cycles inside the capture time of the next pair.

4.6  Status outputs
-------------------

The partition reports the counters below. All are 0 after reset and saturate.

===================  =====  ===================================================================
Output               Width  Counts
===================  =====  ===================================================================
``sts_pair_cycles``  16     longest pair time since reset (section 4.3), saturating at 0xFFFF
``sts_pass_cycles``  10     longest pass time since reset (section 4.5), saturating at 1023
``sts_pairs``        16     pairs that ended processing
``sts_discards``     16     segments discarded by capture (section 4.1)
``sts_seed_misses``  16     seed words discarded and seed sets closed short (section 4.2)
``sts_drops``        16     pairs whose results were dropped (section 4.4)
``sts_saturations``  16     samples with a saturated component after cancellation (section 5.7)
``sts_unconverged``  16     returns that ended at the pass limit without converging
===================  =====  ===================================================================

5  Estimator arithmetic
=======================

The arithmetic is bit exact and written for any W from 14 to 18. K is
2^(W-1) - 1, ``>>>`` is an arithmetic shift right (floor division by a power of
two), and ``sat16`` clamps to -32768 to 32767. Signed values are two's
complement.

5.1  Sine table and NCO
-----------------------

The table holds 257 entries, and an index p of 10 bits folds onto it::

    T[i]   = round_half_away(K * sin(2*pi*i/1024)),  i = 0 .. 256
    sin(p) = T[p]          for p = 0 .. 256
           = T[512 - p]    for p = 257 .. 511
           = -T[p - 512]   for p = 512 .. 768
           = -T[1024 - p]  for p = 769 .. 1023
    cos(p) = sin((p + 256) mod 1024)

The frequency word fw is 32-bit signed in units of 2^-23 bin, so it spans
plus and minus 256 bins. A return starts at fw = bin << 23 from its seed. The
phase accumulator restarts at 0 for each pass and each cancellation::

    ph[0]   = 0
    ph[n+1] = ph[n] + fw  (mod 2^32)
    p[n]    = ph[n][31:22],  C[n] = cos(p[n]),  S[n] = sin(p[n])

5.2  Mixer
----------

Sample n is I + jQ in the stored 16-bit values. The mixer multiplies it by the
conjugate NCO output::

    mr[n] = (I*C[n] + Q*S[n]) >>> W
    mi[n] = (Q*C[n] - I*S[n]) >>> W

Both fit 16 bits signed, so no saturation is needed.

5.3  Half-bin rotation and accumulators
---------------------------------------

The rotation by half a bin uses the same table at index n = 0 to 511, that is
the angle pi*n/512::

    c = cos(n),  s = sin(n)
    ac = mr*c,  bs = mi*s,  bc = mi*c,  as = mr*s
    pr = (ac + bs) >>> (W-1),  pi = (bc - as) >>> (W-1)     bin at +1/2
    qr = (ac - bs) >>> (W-1),  qi = (bc + as) >>> (W-1)     bin at -1/2

Three 26-bit signed accumulators start at 0 for each pass and sum the zero bin
(mr, mi), the bin at plus half (pr, pi) and the bin at minus half (qr, qi) over
n = 0 to 511. Their sums stay below 2^24, which leaves one bit of headroom.

5.4  Bin powers and Newton step
-------------------------------

Each of the six accumulator components is reduced to 17 bits signed,
v = A >>> 9, and the powers are 34-bit unsigned::

    Pm = vmr^2 + vmi^2,  P0 = v0r^2 + v0i^2,  Pp = vpr^2 + vpi^2
    N  = Pp - Pm
    D  = 2*P0 - Pp - Pm
    Newton condition:  P0 >= Pp  and  P0 >= Pm  and  D > (P0 >> 3)

If the Newton condition holds, X = 3*abs(N). If X >= 4*D the quotient is
q = 32768, otherwise q = floor(X * 2^13 / D). The radix-2 divider computes 16
quotient bits of floor(X * 2^14 / D) in 16 cycles and drops the last bit, which
gives the same q. The step has the sign of N (+ for N >= 0).

If the condition fails, q = 32768 and the sign is + when Pp > Pm and -
otherwise. The divider is not started. It therefore never sees a denominator
that is not positive, and an all-zero segment, whose powers are all 0, takes a
half-bin step downward at every pass and never converges.

The step is step = +/-(q << 7) in units of fw, which is q in units of 2^-16
bin, and fw_next = fw + step with 32-bit wrap. A quotient of 32768 is the clamp
at half a bin.

5.5  Step gain and margin
-------------------------

The parabola through the powers at minus half, zero and plus half a bin has its
vertex at x = N/(4D) bins. For a clean tone at offset delta from the estimate,
x is about 0.68 delta near the tone (0.6815 in the limit), because the DFT main
lobe is flatter than a parabola. A gain of 1/0.68 = 1.47 would reach the tone
in one step. The gain is set to 3/2, because 3*abs(N) is one addition and the
factor 1/8 of step = 3N/(8D) bins is a shift. Near the tone the error after a
step is then (1 - 1.5 * 0.6815) delta = -0.022 delta, so each pass reduces it
about 45-fold.

The zero bin holds the largest power only within a quarter bin of the tone,
and there D is at least 0.89 P0. The margin D > P0/8 therefore never rejects a
clean tone inside that range. It rejects a flat or noise-dominated set of
powers, where the vertex is unreliable, and the empty segment. A seed can be
half a bin from its tone, and beyond a quarter bin the zero bin is no longer
the largest, so the step moves half a bin toward the larger neighbour. That
brings the offset within a quarter bin, where the Newton step holds. Without
the guard, the curvature changes sign 0.445 bin from the tone and the step
points away from it.

5.6  Convergence
----------------

A return converges when the Newton condition holds and q is below the
threshold (``cfg_threshold`` as latched, in units of 2^-16 bin). It ends when
it converges or after the pass limit (``cfg_max_passes`` as latched, where 0
counts as 1 and 7 as 6). The reported frequency is fw_final, the fw_next of the
last pass. The last pass's own frequency, before its step, is fw_last, and its
zero bin (v0r, v0i) is used by the cancellation and the amplitude.

5.7  Cancellation
-----------------

The canceller rebuilds the tone at fw_last with the phase accumulator
restarted at 0, using the last pass's zero bin as the amplitude. That frequency
and that bin are the least-squares fit of one tone, whereas the bin of one
frequency with the tone rebuilt at the next would leave a larger residual. The
tone is subtracted in place::

    tr[n] = (v0r*C[n] - v0i*S[n]) >>> (W-2)
    ti[n] = (v0r*S[n] + v0i*C[n]) >>> (W-2)
    I'[n] = sat16(I[n] - tr[n])
    Q'[n] = sat16(Q[n] - ti[n])

The zero bin is the mean of the mixed samples and carries the gain K/2^W, about
one half, which the shift by W-2 restores. The SRAM is accessed on alternating
read and write cycles, 256 reads and 256 writes. ``sts_saturations`` counts
each sample with a saturated component, and the result's saturated flag is set
when any sample of its cancellation saturated.

5.8  Amplitude
--------------

The amplitude is an alpha-max beta-min estimate of the last pass's zero bin::

    a = abs(v0r),  b = abs(v0i)
    amp = min(65535, max(a, b) + (min(a, b) >> 2))

5.9  Reference model figures
----------------------------

Findings R1 and R5 of the design review are settled by sweeps of the reference
model. The table below gives each quantity as derived in ideal arithmetic, for
a clean tone, a 512-point DFT, the gain and margin of section 5.5, a threshold
of 0.01 bin and six passes. The reference model repeats these sweeps in the
bit-exact arithmetic of this section (``make model``), and its measured values
are kept in the run records.

==========================================================  =============  =======
Quantity                                                    Derived value  Finding
==========================================================  =============  =======
vertex slope near the tone, x/delta                         0.6815         R1
offset at which D falls to P0/8                             0.427 bin      R1
offset at which D changes sign                              0.445 bin      R1
D/P0 at 0.25 bin, where P0 stops being largest              0.89           R1
returns ending over 0.1 bin off without the guard (gain 1)  11.1%          R1
worst final error over start offsets of -0.5 to +0.5 bin    0.00022 bin    R1
largest number of passes                                    5              R1
residual after cancellation, last pass 0.01 bin off         -34.8 dB       R5
residual after cancellation, last pass 0.005 bin off        -40.8 dB       R5
==========================================================  =============  =======

The bit-exact model at ``MIXER_WIDTH`` = 14 gives the figures below
(``python3 model/figures.py``, a tone of 1000 LSB, 804 starts over -0.5 to
+0.5 bin in steps of 0.005 bin at four phases, threshold 655).

========================================================  ===============
Quantity                                                  Model, W = 14
========================================================  ===============
largest number of passes                                  5
starts that do not converge                               0
worst final frequency error                               0.000458 bin
residual, rebuilt at the last pass's frequency (worst)    -35.0 dB
residual, rebuilt at the stepped frequency (worst)        -30.1 dB
residual at threshold 66, last pass's frequency (worst)   -51.9 dB
========================================================  ===============

A seed that lies one to two bins from its tone is outside the range that the
guard and gain are designed for. Of 1,608 such starts, 686 converge on the
tone, 464 are flagged converged on a sidelobe (up to 1.55 bin off) and 458 end
unconverged. The front end's coarse peak must therefore be within half a bin
of the tone.

6  Top level
============

6.1  Seed router and stations
-----------------------------

The seed router registers the seed word and decodes its beam field into eight
valid bits, so each seed reaches only its own partition. The north station
above partition b carries that partition's lane data, markers, seeds,
configuration and reset, and the south station below it carries its results,
credits and status. The result stations pass results on credits without a
bubble.

6.2  Signed beats
-----------------

Beat frequencies are signed. The up-chirp beat is the Doppler term minus the
range term, and the down-chirp beat is their sum::

    f_up   = f_D - f_R
    f_down = f_D + f_R
    range    = (f_down - f_up) / 2
    velocity = (f_up + f_down) / 2

A static target at 100 bins gives f_up = -100 bins and f_down = +100 bins. In
the 24-bit frequency field (2^-15 bin) these are -3,276,800 and +3,276,800, so
with both scales at 4096 the record holds range = (6,553,600 * 4096) >>> 22 =
6,400, which is 100 bins in units of 2^-6 bin, and velocity 0.

6.3  Pair solver
----------------

The solver has an input buffer of six entries per beam, filled from the south
station. A beam's pair is complete when its result with last set has arrived.
Complete pairs are taken one at a time, beams in round-robin order starting
after the last beam served (beam 0 first after reset). The solver latches
``DOPPLER_LIMIT``, ``RANGE_SCALE`` and ``VELOCITY_SCALE`` from the core copy at
the edge at which it takes a pair and uses them for the whole pair.

For one pair, U is the list of its up results with converged set and D the list
of its down results with converged set, both in slot order. Each u in U is
taken in ascending slot. For every unused d in D its velocity is computed and
clamped to 18 bits. The candidates are those with abs(velocity) at most
``DOPPLER_LIMIT``, where abs is taken without overflow, so -131072 never
passes. The candidate with the smallest abs(velocity) is chosen, ties going to
the lower down slot, a record is written and d is marked used. The matching
does not depend on the order in which results arrived. Every result of the
pair that is not used in a record, converged or not, counts once in
``UNMATCHED``. All entries of the pair are then freed, and one ``res_credit``
pulse is returned for each, one per cycle.

With the 24-bit frequency fields f_up and f_down the record values are::

    range     = clamp18(((f_down - f_up) * RANGE_SCALE) >>> 22)
    velocity  = clamp18(((f_up + f_down) * VELOCITY_SCALE) >>> 22)
    intensity = (amp_up + amp_down) >> 1

clamp18 limits to -131072 to 131071 and sets the record's clamp flag for that
field. Range and velocity are in units of 2^-6 bin times the scale over 4096.

6.4  Point FIFO
---------------

Records wait in a FIFO of 32 entries for ``pt_ready``, and the solver stalls
while the FIFO is full. The FIFO presents its head on ``pt_valid`` and
``pt_data`` from the ``pt_*`` output register. ``RECORDS`` counts records written
into the FIFO and ``UNMATCHED`` counts unused results. Both are 16 bits, 0 after
a core reset, and saturate at 0xFFFF.

6.5  Register ring node
-----------------------

The ring node answers accesses in its 256-word window of the register ring,
forwards every word after exactly one ``ring_clk`` cycle, and holds the
configuration registers and the status shadow. Configuration crosses into the
core domain by a handshake that loads the whole register set, and status
crosses back by a snapshot handshake, so a ring read always completes in one
``ring_clk`` cycle from a ring-domain register. The protocol, the register map
and both handshakes are specified in the Kolding-FEU interface, sections 7 to
9.

7  Floorplan
============

The block is a strip between the front-end to the north and the point-cloud
processor to the south. The main sizes are as follows.

=======================================  =====================================
Item                                     Size
=======================================  =====================================
strip                                    755 um by 182 um
partition                                78 um by 156 um
channel between neighbouring partitions  10 um
central section                          40 um wide, 10 um from each neighbour
north and south bands                    13 um high
SRAM ``fakeram_256x64``                  16.72 um by 42 um
=======================================  =====================================

The partitions sit in a row, beams 0 to 3 west of the central section and
beams 4 to 7 east of it, all in the same orientation. The strip is 8 x 78 um of
partitions, 8 x 10 um of channels and 40 um of central section, which is 744
um, and about 11 um of margin at the two ends make 755 um. Its height is
the partition's 156 um plus two 13-um bands, 182 um, which makes it about 4.1
times as long as it is tall. The channels carry only routing and power.

The partition outline follows from its contents at 54% utilization, counted as
placed standard cells, taps and macros over the core area. The four SRAMs take
4 x 16.72 x 42 = 2,809 um2. An outline of 78 x 156 = 12,168 um2 at 54% holds
6,571 um2, which leaves 3,762 um2 for standard cells and taps, 0.145 um2 per
cell at 26,000 cells. That allows for 8 to 24% of cell-area growth from the scan
netlist to routing. The outline is set from the first synthesis. The central
section of 40 x 156 um holds the top's 10,500 cells outside the stations in
about a quarter of its area at the same average cell area (estimate).

Inside a partition, two SRAMs are stacked on the west edge, mirrored so that
their pins face east, and two on the east edge with their pins facing west,
flush with the core edge. This leaves a 44.6 um column between the stacks for
the estimator. Capture lies along the north edge below the sample pins, and the
sequencer and result buffer along the south edge. Partition pins are on M5 on
the north edge (clock, reset, samples, seeds, configuration, scan) and the
south edge (results, credits, status), with ``clk`` at the middle of the north
edge.

The layers are used as follows.

======  ============================  =======================================================
Layer   Partition                     Top
======  ============================  =======================================================
M1, M2  signals, followpin rails      signals, followpin rails
M3, M4  signals (SRAM pins on M4)     signals
M5      signals, pins, supply straps  signals
M6      none                          signals, macro grid straps onto the partition M5 straps
M7      none                          signals, supply straps
M8, M9  none                          supply only
======  ============================  =======================================================

The partition's grid is M1 and M2 followpins with M5 straps that also cross
the SRAMs' M4 supply pins. The top joins the partition straps with M6 straps in
a macro grid and carries M7, M8 and M9 above. The M6 and M7 straps that bring
power down to the partitions and bands take at most a fifth of those layers'
tracks.

8  Clock plan
=============

The clock enters at the middle of the north edge. The top tree is a balanced
trunk along the north band that reaches the ``clk`` pin of every partition with
the same delay. The end partitions are about 330 um from the entry, so the
trunk is balanced by construction and not left to the stock tree builder. The
partition's own tree is built once and is the same in all eight placements,
so it works under eight top-level arrivals within the spread below.

The top's station flops beside a partition are clocked at that partition's pin
arrival plus its internal latency to the port flops they face. That latency is
taken from the routed partition's reported port-flop arrivals, not from the
arcs of its timing view. The central section's flops are padded to the
stations' mean arrival, since the clock enters right beside them. Registers that exchange data are hung on branches that
share as much of the trunk as their positions allow.

Each SRAM clock pin (25 fF, as much as 56 flop clock pins) is a sink of the
same tree as the flops, on its own leaf buffer, tapped where its arrival matches
the flops' mean.

Insertion delay and skew are propagated arrivals with extracted parasitics and
without derates, measured flat across both levels at SS and at FF, and both
corners must meet the limits. The budgets at SS are given in the following
table. All are targets until the flat clock and timing scripts report them.

==================================================================  =============================  ======
Item                                                                Budget at SS                   Limit
==================================================================  =============================  ======
top trunk to a partition ``clk`` pin                                180 to 200 ps
spread of the eight partition pin arrivals                          20 ps
partition pin to its flops and SRAM clock pins                      180 to 220 ps
skew inside a partition, SRAM pins included                         40 ps
SRAM clock pins against the flops' mean                             plus or minus 10 ps
station flops against the partition port flops they face            plus or minus 10 ps
central section against the stations' mean                          plus or minus 10 ps
every core sink                                                     360 to 430 ps, at most 440 ps
insertion delay, flat, worst sink                                   430 ps                         600 ps
skew, flat, every core flop and SRAM clock pin                      80 ps                          100 ps
==================================================================  =============================  ======

The worst sink is a station flop facing a late port flop of the latest
partition, 200 + 220 + 10 = 430 ps, which meets the 600 ps limit with room for
the growth that routing brings. The flat skew runs from the earliest partition
flop at about 350 ps to that sink, 80 ps against the 100 ps limit.

The port budgets of the top count from the mean clock arrival at the block's
own registers, as the sign-off timing check measures them. The SoC's clock tree
delivers the clock of the front-end and of the point-cloud processor balanced
to that arrival, so the insertion delay inside the block is part of the SoC's
balanced tree and is not spent from the data budgets. With 1000 ps of period,
30 ps of setup uncertainty and 5% OCV, the budgets leave the following time
inside the block.

===================================================  ===============================
Port path                                            Time inside the block at SS
===================================================  ===============================
``smp_*``, ``seed_*`` to the first input flops       1000 - 400 - 30 = 570 ps
``pt_ready`` to the point FIFO                       1000 - 500 - 30 = 470 ps
point FIFO to ``pt_valid``, ``pt_data``              1000 - 500 - 30 = 470 ps
``ring_in_*`` to the ring node, ring node to pins    10,000 - 4,000 - 30 = 5,970 ps
===================================================  ===============================

Each path also carries the skew between its register and the mean arrival, at
most 50 ps at the 80 ps flat skew budget. With a minimum input and output delay
of 0 against the mean arrival, hold at the ports needs only the delay that
covers this skew and the 10 ps hold uncertainty. The input flops of the sample
lanes sit in the north band at their pins and the ``pt_*`` output flops in the
central section at the south edge, so each port path is a short wire.

The timing views of the partition are written from an SDC without a driving
cell on the clock, because that cell adds about 25 ps to every arc. Each view
is written in a session with a single corner.

9  Budgets and checks
=====================

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and a
10% derate on the SRAMs, whose view is typical only. The clock uncertainty is
30 ps for setup and 10 ps for hold. The top's port budgets are 400 ps of input
delay on ``smp_*`` and ``seed_*``, 500 ps of output delay on ``pt_valid`` and
``pt_data``, 500 ps of input delay on ``pt_ready``, and 4.0 ns each way on the
ring, counted from the mean clock arrival at the block's registers (section 8).
Minimum input and output delays are 0.

The partition's budgets are one set for all eight placements. They count from
the clock at the partition's port flops, which the stations follow within their
window. The partition's budgets are as follows.

===========================================  ==============================================
Item                                         Value
===========================================  ==============================================
input delay outside the partition, maximum   550 ps
output delay outside the partition, maximum  550 ps
distance from a port flop to its pin         at most 10 um
minimum input delay                          fastest station clock-to-output - 10 ps - 5 ps
minimum output delay                         -(station hold time + 10 ps + 5 ps)
===========================================  ==============================================

The minimum delays keep flat hold at the boundary in every placement. A station
launches at most 10 ps before the port flop it faces, so the input data
changes no earlier than its fastest clock-to-output less that window. A station
captures at most 10 ps after the port flop, so the output must hold for the
station's hold time and that window. Both keep 5 ps of margin, and the clock
figures are those of the fast corner. Where a tool counts the budgets from the
mean arrival at the registers, the port flops' offset from that mean is added
to the window.

Crossings between ``clk`` and ``ring_clk``, and the raw resets, are bounded by
``set_max_delay`` of at most 1.0 ns with the hold check removed. In ``shift``,
``scan_en`` is timed as an input at 100 MHz so that its transitions at every
scan-enable and clock-gate test pin are checked.

The static IR drop limit of 3% of the supply on each rail is shared between the
levels, because their drops add. The other limits are listed below and hold on
each level.

====================================================  ===================================
Item                                                  Limit
====================================================  ===================================
static IR drop inside the partition                   1.0% of the supply per rail
static IR drop at the top                             2.0% of the supply per rail
SRAM power counted in the drop                        2.5 mW each
hold buffers, each level                              under 10% of the standard-cell area
SLVT cells, each level                                at most 35% of the cells
partition utilization                                 54%
channel between partitions                            at most 12 um (10 um planned)
longest ``set_max_delay`` on a crossing or raw reset  1.0 ns
longest pair (``FIGURE pair_cycles``)                 25,600 cycles
longest pass (``FIGURE pass_cycles``)                 560 cycles
====================================================  ===================================

The project's own scripts measure utilization, channel widths, flat clock
insertion and skew, flat setup and hold with extracted parasitics, hold-buffer
area, the Vt mix and scan shift through every chain. The sign-off
configurations are ``signoff/feu_channel.toml`` and ``signoff/kolding_feu.toml``,
each including its locked limits. The workload run of the testbench reads
``PAIR_CYCLES_b`` and ``PASS_CYCLES_b`` over the ring after a snapshot, since
the testbench cannot look inside the design, and prints their maxima over the
beams as ``FIGURE pair_cycles N`` and ``FIGURE pass_cycles N``.

10  Implementation flow
=======================

Synthesis runs hierarchically in OpenROAD-flow-scripts for the ASAP7 platform,
with the clock set and scan-capable flops only. The later stages are the
project's own Tcl scripts in OpenROAD: floorplan and pins, power grid, scan
insertion and stitching, placement, clock tree, routing, ECO and views. Each
stage saves a database and finds objects by query. The partition is built
first, its abstract and timing views are written, and the top is built on them.
Flat timing reads both levels' netlists and parasitics in OpenSTA.

Hold at the band stations is the first place where the eight placements
differ. The single-cycle loops of the NCO and the bin accumulators, and the
SRAM read of 218 ps plus derate, bound the pipeline. Routing on M1 to M5 inside
a partition with 64-bit SRAM buses on both sides is the main congestion risk.
