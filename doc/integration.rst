=============================
Kolding-FEU integration notes
=============================

1  Block
========

Kolding-FEU is the beat-frequency estimator and chirp pair solver of the FMCW
lidar SoC, which has one of these blocks for its eight receive beams. It is a
hard block in ASAP7 for a 1.0 GHz core clock, placed between the receive
front-end to the north and the point-cloud processor to the south, and it is
one node of the register ring, entered from its west neighbour and left toward
its east neighbour. It contains eight placements of the channel partition
``feu_channel`` with four ``fakeram_256x64`` SRAMs each. Its function is given
in the Kolding-FEU specification and what is seen at its ports and registers in
the Kolding-FEU interface.

Every figure in these notes names the run that produced it. The block is
release 1.0, and its figures come from run R2, the ``make signoff`` run
from a clean checkout of the release commit, ``a4496fb``, that
rebuilt both levels, with the views written from its final databases
(run records ``make_signoff`` and ``views``). The partition of R2 is
signed off (SIGNOFF PASS). The block is not: its sign-off run ends
SIGNOFF OPEN on two open items, the mutant draw of its testbench (24 of 30
against 26) and the static IR drop item, which the sign-off command's
lumped partition model cannot judge (section 8). Every other check
passes. The runs named below are these.

=====  ===========  ==========================================================
Run    Level        Result
=====  ===========  ==========================================================
R2     feu_channel  routed to GDS on the 54% outline, 90.288 x 177.120 um,
                    SIGNOFF PASS (27 checks; 29 with ``--release``)
R2     kolding_feu  routed to GDS on R2's partition views, 853.632 x
                    217.350 um, SIGNOFF OPEN (mutants, IR drop); flat clock
                    skew 76.9 ps at SS, 71.3 ps at FF
T16    kolding_feu  an earlier run with the same die, pins and grid as R2
T15H   kolding_feu  an earlier run, for its IR figure in section 8
=====  ===========  ==========================================================

The hand-off figures below are R2's unless a row names another run. R2's
top has T16's die, pins and power grid (its DEF's pin section and M8 and
M9 straps are the same as T16's). R2's views were written by ``make
views`` into ``build/views_r2`` (record ``views``).

2  Hand-off views
=================

``make views`` collects the views of both levels from their routed runs, the
partition's in ``build/views/feu_channel/`` and the block's in
``build/views/kolding_feu/``. The partition's views are made first, because
the top is built and timed on them. The integrator needs the block's views, and
the partition's are needed only to time the block flat. The views of
release 1.0 are run R2's (run record ``views``). Each level gets the
files below, named after the level.

====================  ===================================  ======================================================
View                  File                                 Made by
====================  ===================================  ======================================================
layout                ``LEVEL.gds``                        final stage, KLayout stream-out of the routed DEF with
                                                           the kit's cell layouts and, at the top, the
                                                           partition's GDS merged in
placed and routed     ``LEVEL.def``                        final stage
netlist               ``LEVEL.v``                          final stage, ``write_verilog`` without fill, taps and
                                                           other physical-only cells
abstract              ``LEVEL.lef``                        the level's ``views.tcl``,
                                                           ``write_abstract_lef -bloat_occupied_layers``
timing                ``LEVEL_ss.lib``, ``LEVEL_tt.lib``,  the level's ``views.tcl``, ``write_timing_model``, one
                      ``LEVEL_ff.lib``                     corner per session
parasitics            ``LEVEL_ss.spef``,                   final stage, ``extract_parasitics`` with the kit's
                      ``LEVEL_tt.spef``,                   rules
                      ``LEVEL_ff.spef``
constraints           ``LEVEL_func.sdc``,                  ``scripts/standalone_sdc.tcl`` from the level's SDC of
                      ``LEVEL_shift.sdc``                  that mode on the routed database
====================  ===================================  ======================================================

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, and FF at 0.77 V and 0 C. The Liberty views are written from
the functional SDC with propagated clocks, no source latency and extracted
parasitics read after the SDC, so that the SDC's output loads reach the
extracted output nets. Each is written in a session with only its own corner loaded,
because with several corners loaded every view would carry the slow corner's
clock-to-output and hide hold misses at the next level up. The SDC is read
without a driving cell on the clock ports, because ``write_timing_model`` would
count that cell (about 25 ps) into every arc, and the next level's clock tree
drives the pin. The partition's Liberty and LEF views are its final ones, on
which the top's ECO and final stages time it; ``make signoff`` places and
routes the top on the views of the partition's first routed database, whose
LEF is the same. The abstract blocks every layer that the block uses over its
whole outline, so nothing can be routed across the block, and it carries the
signal pins and the M9 supply pins.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction under each corner's name. The kit has no layout for
``fakeram_256x64``, so the GDS holds an empty cell of that name at each of the
32 SRAM positions, which the SoC must fill with the memory's own layout. On run R2
the sign-off DRC deck found no error in the 379 windows that it draws (of
the die's 1,892; 198,413 markers of 19 rules that stock blocks break too
are not judged), and the router's own report is empty.

The project's constraints call a procedure of the sign-off command,
``at_mean_arrival``, which names the register nearest the mean clock arrival
as the reference of the port budgets. The stand-alone SDC replaces each such
call by its result on the routed run, so each port delay names that register's
clock pin, and its header records the mean arrival and the reference pin's
arrival at SS, TT and FF. Each written SDC is then read on the level's netlist
alone, and ``make views`` fails if it reports an error or a warning or defines
a procedure.

``make views`` also writes ``build/views/clock_arrival.rpt`` from flat sessions
of the clock script (``scripts/flat_clock.tcl``) at SS and FF on both levels'
routed netlists and parasitics. It gives the arrival at every partition ``clk``
pin and SRAM clock pin, each SRAM clock pin's arrival from its partition's pin
beside the partition's own extracted figure, and the partition's own report.

3  Pins
=======

The block is 853.632 um by 217.350 um (run R2, as T16). Each
pin group sits on the edge that faces the block it connects to, as listed
below with the pin centres of run T16's DEF (``build/kolding_feu_t16/final``),
whose pin section R2's DEF repeats exactly. The LEF view is the reference for the
exact shapes.

==================================================  =====  ======  ===========================================
Pins                                                Edge   Layer   Position (um, pin centres)
==================================================  =====  ======  ===========================================
``smp_data[24b+23:24b]``, lane b                    north  M5      lane 0 at x = 93.5 to 95.7, lane 7 at
                                                                   757.8 to 760.0, each above its partition
``scan_in[4b+3:4b]``, ``scan_out[4b+3:4b]``         north  M5      beam 0 at x = 64.5 to 66.5, beam 7 at
                                                                   816.8 to 818.8, each above its partition
``clk``                                             north  M5      x = 426.8
``rst_n``, ``smp_valid``, ``smp_up``,               north  M5      x = 423.9 to 427.6
``seed_valid``, ``seed_data[31:0]``
``scan_en``, ``scan_in[34:32]``                     north  M5      x = 446.5 to 446.8
``scan_out[34:32]``                                 north  M5      x = 425.3 to 426.3
``pt_valid``, ``pt_data[63:0]``, ``pt_ready``       south  M5      x = 426.1 to 432.3
``ring_clk``, ``ring_rst_n``, ``ring_in_*``         west   M4      y = 204.2 to 209.1
``ring_out_*``                                      east   M4      y = 204.2 to 208.9
``VDD``, ``VSS``                                    above  M9      section 8
==================================================  =====  ======  ===========================================

The sample lanes enter straight above the partition that uses them, so each
lane of the front-end should be routed to its own stretch of the north edge
rather than to the center.

4  Clocks and port budgets
==========================

4.1  Clock entry
----------------

``clk`` enters at the middle of the north edge and runs at 1.0 GHz in ``func``
and 100 MHz in ``shift``. ``ring_clk`` enters at the north end of the west edge
and runs at 100 MHz in both modes. The two clocks are asynchronous. Every
crossing between them lies inside the block and is bounded there by a
``set_max_delay`` of 1.0 ns, so no path of the hand-off views runs from one
clock to the other.

4.2  Insertion delay
--------------------

The port budgets count from the mean clock arrival at the registers of the
block's top level, outside the partitions, as the sign-off timing check
measures it. Every port register is one of these. The SoC's tree must
therefore deliver the clocks of the front-end, the point-cloud processor and
the ring neighbours balanced to the arrival at the block's clock pin plus that
mean, and the insertion delay inside the block is not spent from the data
budgets. The measured arrivals are as follows. All are propagated arrivals
with extracted parasitics and without derates, and the sign-off command takes
each register midway between its early and late arrival.

=================================================  =================  ========  =================  ==========
Quantity                                           SS                 TT        FF                 Run
=================================================  =================  ========  =================  ==========
mean ``clk`` arrival at the top's registers        406.9 ps           308.8 ps  254.4 ps           R2
mean ``ring_clk`` arrival at the top's registers   436.8 ps           333.2 ps  277.4 ps           R2
``clk`` port registers from the mean, worst        11.3 ps            14.2 ps   17.1 ps            R2
``ring_clk`` port registers from the mean, worst   20.1 ps            16.2 ps   15.1 ps            R2
latest ``clk`` sink, flat across both levels       443.3 ps                     302.1 ps           R2
``clk`` skew, flat, every flop and SRAM clock pin  76.9 ps                      71.3 ps            R2
arrival at the eight partition ``clk`` pins        224.9 to 234.8 ps            154.8 to 163.0 ps  R2
arrival at the 32 SRAM clock pins                  403.0 to 416.2 ps            269.4 to 285.1 ps  R2
``clk`` clock tree path of the SS timing model     200.0 to 428.1 ps                                   R2
=================================================  =================  ========  =================  ==========

The mean arrivals are those that the stand-alone SDCs of R2 record in
their headers (``build/views_r2``), the port registers' offsets the
sign-off command's (run R2, ``clocks`` item ``port_skew``, functional mode), both on the
top with the partition's timing view, and they include the ``BUFx2_ASAP7_75t_R`` that the constraints
put on the clock port (section 4.3). The next four are the flat clock
script's, on both levels' netlists and parasitics, and the clock arrival
report of the views lists every pin. The script reads a partition's pin at
the input of the partition's root clock buffer, just behind the pin. The last
row is the minimum and maximum rising insertion that the block's SS Liberty
view of R2 gives its ``clk`` pin.

4.3  Port budgets
-----------------

The budgets below are the delays outside the block, counted from the mean
arrival of section 4.2 at the same corner. They assume a
``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output, and they
are written in ``constraints/kolding_feu_func.sdc`` and
``constraints/kolding_feu_shift.sdc``.

=====================================  ============  =========================  =========================  =========
Ports                                  Clock         ``func``                   ``shift``                  Minimum
=====================================  ============  =========================  =========================  =========
``smp_*``, ``seed_*``                  ``clk``       400 ps input               400 ps input               0
``pt_ready``                           ``clk``       500 ps input               500 ps input               0
``pt_valid``, ``pt_data``              ``clk``       500 ps output              500 ps output              0
``scan_in[33:0]``                      ``clk``       400 ps input               4.0 ns input               0
``scan_out[33:0]``                     ``clk``       500 ps output              4.0 ns output              0
``scan_en``                            ``clk``       held at 0                  100 ps input               0
``ring_in_*``, ``scan_in[34]``         ``ring_clk``  4.0 ns input               4.0 ns input               0
``ring_out_*``, ``scan_out[34]``       ``ring_clk``  4.0 ns output              4.0 ns output              0
=====================================  ============  =========================  =========================  =========

In ``func`` the scan ports carry no data and are timed with the sample and
point budgets only so that no port is left unconstrained. ``scan_en`` gets
100 ps in ``shift``, because it is launched on ``clk`` and must also reach the
``ring_clk`` flops within the 1.0 ns crossing bound. The resets are
asynchronous and need no budget (section 5).

5  Resets
=========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous, and each is synchronized inside the block, so
either can be applied and released at any time, alone or with the other, while
the other domain runs. Both clocks must run while a reset is low, because every
register outside the two synchronizers has a synchronous reset. The minimum low
time of each reset, derived in the Kolding-FEU specification, section 2.6, is
as follows.

==============  ==============================================  ========  =========
Reset           Minimum low time                                ``func``  ``shift``
==============  ==============================================  ========  =========
``rst_n``       longer of 4 ``ring_clk`` and 32 ``clk`` cycles  40 ns     320 ns
``ring_rst_n``  longer of 4 ``ring_clk`` and 32 ``clk`` cycles  40 ns     320 ns
==============  ==============================================  ========  =========

The start-up sequence is as follows:

1. Start both clocks and hold both resets low for at least the time above.
2. Release both resets. The ring takes words from ``ring_clk`` edge 5 after
   ``ring_rst_n`` rises, and the sample and seed ports take transfers from
   ``clk`` edge 8 after ``rst_n`` rises, counted as in the specification,
   section 2.3. ``rst_n`` should rise at least 100 ps before a ``clk`` edge,
   or every count is one edge later.
3. Write the configuration registers over the ring. Each write starts a load
   into the core domain, which is complete when STATUS bit 1 reads 0. A load
   that is complete before a chirp pair's last down sample applies to the
   whole of that pair (Kolding-FEU interface, section 10).
4. Send samples and seeds. ``pt_valid`` stays low until the first record.

A core reset alone empties the block's core state, records in the point FIFO
included, and reloads the configuration from the ring registers. A ring reset
alone returns the configuration registers to their reset values, which the
core then loads (Kolding-FEU interface, section 11). A simulation should lower
the resets after time 0. A level held low from time 0 gives the synchronizer
models no falling edge, and they then assert one clock edge late.

6  Register ring
================

The block answers ring accesses whose address lies in 0x4B00 to 0x4BFF
(``ring_in_addr[15:8]`` = 0x4B) and forwards every word exactly one
``ring_clk`` cycle after it arrives, so it adds one cycle of ring latency and no
other effect for the rest of the ring. A read in the window leaves with its
data replaced by the register value. While the ring logic is in reset, every
field of ``ring_out_*`` is 0. The register map is given in the Kolding-FEU
interface, section 7.2.

A word with ``ring_in_valid`` low is forwarded as it came, with its write flag,
address and data copied. ``ring_out_write``, ``ring_out_addr`` and
``ring_out_data`` of an idle word are therefore only as known as the west
neighbour drives them. The west neighbour should drive every ``ring_in_*``
field to a known value (0) on idle words, or ``ring_out_write`` is unknown in a
four-state simulation.

7  Scan
=======

The block has full scan with 35 chains. ``shift`` runs both clocks at 100 MHz
with ``scan_en`` high, which also opens every clock gate through its test
enable. The four flops of the two reset synchronizers are the only flops
outside the chains, so both resets should be held high through shift and
capture, as the scan shift simulation holds them. The chains are listed below.

===========================  ============  ===========  =============  ==========================================
Chains                       Clock         Flops        Polarity       Ports
===========================  ============  ===========  =============  ==========================================
4b to 4b+3, beam b = 0 to 7  ``clk``       742 each     non-inverting  ``scan_in[4b+3:4b]``, ``scan_out[4b+3:4b]``
                                                                       above partition b
32                           ``clk``       4,312        non-inverting  north center
33                           ``clk``       4,313        inverting      north center
34                           ``ring_clk``  1,223        inverting      north center
===========================  ============  ===========  =============  ==========================================

The lengths and polarities are those of run R2 (the same as T16E, T16 and
T15H), traced through the routed netlist and measured by the scan shift simulation, which shifts all
33,592 flops correctly in 8,820 cycles at 10 ns. An inverting chain delivers
the complement of the bits shifted in. Chain k of a partition is chain 4b+k of
the block. The flow writes the flop order of the partition's chains to
``build/feu_channel/global_place/chains.rpt`` and that of the top's own chains
to ``build/kolding_feu/scan/chains.txt``.

The simulation has no cell delays and holds ``scan_en`` constant, so the capture
cycle and hold on the chains rest on the static timing of the ``shift`` mode.

8  Supply and IR drop
=====================

The block has one supply, VDD and VSS, at 0.7 V nominal. Its supply pins are
its M9 straps, on which the SoC grid lands. M8 below them carries only power,
and signals use M1 to M7. The straps of run T16, read from its DEF, are as follows;
R2's DEF has the same M8 and M9 straps.

=====  ===  ==========  ==========  =====  ===================================================================
Layer  Net  Direction   Width (um)  Count  Position (um)
=====  ===  ==========  ==========  =====  ===================================================================
M9     VDD  vertical    1.6         21     x = 13.47 + 40k (k = 0 to 20), y = 0.53 to 216.82
M9     VSS  vertical    1.6         22     x = 10.27 + 40k (k = 0 to 21), y = 0.53 to 216.82
M8     VDD  horizontal  1.6         11     y = 8.74 + 20k (k = 0 to 10), x = 3.70 to 846.65
M8     VSS  horizontal  1.6         11     y = 5.54 + 20k (k = 0 to 10), x = 3.00 to 851.07
=====  ===  ==========  ==========  =====  ===================================================================

The block's static IR drop limit is 3% of the supply on each rail, with 2.5 mW
counted for each SRAM. Because the drops of the levels add, it is shared as
1.0% inside each partition and 2.0% at the top. Both shares are measured from
the block's M9 pins, so the split leaves no part of the 3% to the SoC, and the
SoC grid's own drop to those pins must come out of the SoC's budget. The
measured figures are as follows.

===========================================  ==========================  ======
Item                                         Figure                      Run
===========================================  ==========================  ======
power, workload activity                     238.02 mW                   R2
power of one partition                       28.57 mW                    R2
IR drop inside a partition (limit 1.0%)      0.41%                       R2
IR drop at the top (limit 2.0%)              0.85% VDD, 0.79% VSS        R2
===========================================  ==========================  ======

The top's figure is the project's own check ``top_ir_drop``, which spreads each
partition's current along its M5 straps. The sign-off command's IR item joins
each partition at one row of nodes and reads 2.97% on VDD and 3.07% on VSS on the
same database (R2; T15H: 3.76% and 3.81%), and it stays open with a reason that names the tool.

9  Limits of the timing abstract
================================

The Liberty views describe the block from its pins. Without derates the SS
view of run R2 lies within 7.1 ps of flat timing across both levels on
every input constraint and on the latest clock-to-output time of the 20
ports compared (``make views-accuracy``, run record ``views``). The TT and
FF views and the partition's view were not compared. The views leave out
the items below.

- Every path inside the block. These are checked by the block's sign-off and
  by flat timing across both levels with each level's netlist and parasitics,
  which on run R2 gives setup +15.0 ps at SS and hold +2.0 ps at FF
  and +8.9 ps at SS in both modes.
- The ``shift`` mode. The views are written from the functional SDC, in which
  ``scan_en`` is held at 0, so scan shift at the SoC must be timed with the
  stand-alone ``shift`` SDC, the netlists and the SPEF.
- The clock crossings and the raw resets, which are timed inside the block
  only.
- The clock's driving cell. The arcs count from the ``clk`` and ``ring_clk``
  pins and include the block's insertion delay, so the SoC must time the clock
  pins with its own clock driver and must not add the insertion of section 4.2
  again.
- The 5% OCV derates. A constraint arc of the view takes no derate, so
  against flat timing with the derates the SS view of run R2 is 24 to 48 ps
  lenient on every input. The SoC must keep that margin on the inputs or
  derate the view's constraints.
- Early output times. The view has one clock-to-output table for each
  output, taken from the latest path, so its earliest output time is 20 to
  29 ps late on run R2, which is lenient on hold at the receiver.
- Clock uncertainty, which the SoC's constraints add, and coupling between
  nets, which OpenSTA does not analyse in this flow.
- An accurate SRAM. ``fakeram_256x64`` has a typical view only, which the
  block's constraints time with a 10% derate, so every figure that rests on it
  is an estimate.
