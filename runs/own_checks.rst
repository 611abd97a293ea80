Own checks: first run on the placed databases
=============================================

The project's own checks were run with ``make own-checks`` on the placed
partition (P2) and the placed top (T2), because no routed database exists yet.
Netlists were written from the two placed databases, and parasitics estimated
from placement (``estimate_parasitics -placement -spef_file``) stand in for the
extracted SPEF. Both go to the checks through the make variables
``TOP_NETLIST``, ``TOP_SPEF``, ``CHANNEL_NETLIST`` and ``CHANNEL_SPEF``, and the
databases through ``CHANNEL_DB`` and ``TOP_DB``. Without clock trees each clock
is one net from its port to every sink, so the flat timing and clock figures
below show only that the scripts run from end to end.

The first flat session read the top's SPEF a second time after the SDC, so
that the SDC's output loads would be timed. That dropped the partition side of
every net that crosses a partition pin::

   unannotated u_north_7\/_169_/Y
   unannotated load u_channel_7/sample_data\[15\]$_DFF_P_/D
   ...
   Error: flat_timing.tcl, 203 14287 nets or loads have no parasitics

Each SPEF is now read once, the top's first and then the partition's for each
of the eight instances. A separate session on the top alone showed that the
output load set after ``read_spef`` is timed without a second read
(``output381/Y``, 10.22 fF in both cases).

=================================================  =====================  ===================
Flat session, SS, func                             Top SPEF read twice    Each SPEF read once
=================================================  =====================  ===================
drivers or loads without parasitics                14,287                 6
drivers without any load (listed, not counted)     40                     40
setup WNS                                          -32,053.7 ps           -62,852.9 ps
=================================================  =====================  ===================

The six that remain are a fault of the placed top. Its netlist drives
``scan_out[32]`` to ``scan_out[34]`` twice, from the stitched chain ends
(``output457`` and its neighbours) and from the tie buffers ``_16_`` to ``_18_``
that the RTL left on those ports. In the database the tie buffers drive a net
without a load that carries the port's name, and ``write_verilog`` joins it to
the port. The flat checks therefore fail on this netlist, as they should,
until the top's scan stage removes the tie buffers. The scan shift simulation
of the top reports the same fault on its own::

   FAULT kolding_feu: net scan_out[33] has 2 drivers (_17_/Y, <assign>/scan_out[33]458)

With the three buffers taken out of a scratch copy of the netlist and its
SPEF, every flat session writes its figures, and the four flat checks fail on them as follows.

==========================  ===============  ==================  ======
Key                         SS               FF                  Limit
==========================  ===============  ==================  ======
flat_setup                  -62,852.9 ps     not checked         0 ps
flat_hold                   -63,170.0 ps     -34,404.9 ps        0 ps
flat_clock_insertion        96,901.7 ps      45,507.8 ps         600 ps
flat_clock_skew             84,937.4 ps      41,844.3 ps         100 ps
==========================  ===============  ==================  ======

The verdicts of the run on the netlists as written are given in the
following table. The last three rows are the simulation targets, which the
runner calls by name.

==========================  =============  =========  =======  ==================================
Key                         Figure         Limit      Verdict  Note
==========================  =============  =========  =======  ==================================
flat_setup                  none           0 ps       FAIL     scan_out nets unannotated
flat_hold                   none           0 ps       FAIL     scan_out nets unannotated
flat_clock_insertion        none           600 ps     FAIL     scan_out nets unannotated
flat_clock_skew             none           100 ps     FAIL     scan_out nets unannotated
channel_utilization         48.3%          52..56%    FAIL     placed, before tree and repair
channel_width               10.064 um      12 um      PASS
hold_buffer_area_channel    0%             10%        PASS     no hold repair yet
vt_mix_channel              22.03%         35%        PASS
hold_buffer_area_top        0%             10%        PASS     no hold repair yet
vt_mix_top                  16.76%         35%        PASS
scan_shift_channel          none                      PASS     ``make scan-sim-channel``
scan_shift_top              none                      FAIL     same double-driven scan_out ports
four_state                  none                      PASS     ``make four-state``
==========================  =============  =========  =======  ==================================

The flat sessions print their slack before the annotation check stops them.
Setup WNS is -62,852.9 ps in func and -54,798.0 ps in shift at SS, and hold WNS
is -63,170.0 ps at SS and -34,404.9 ps at FF, all set by the unbuilt clock nets.
The clock arrival report (``build/checks/flat_clock/clock_arrival.rpt``) has
one line for each of the 8 partition pins and 32 SRAM clock pins at both
corners.
The boundary groups ``into_partition`` and ``out_of_partition`` hold the paths
that cross a partition pin, for example ``u_north_1/data_out[58]`` to
``u_channel_1/threshold_port[1]`` (-18,082.9 ps). Each flat session, timing or clock, took 230 to
255 s and 4.8 GB on one thread, and the whole run 18 minutes with two
sessions at a time.

Each check was also run on a bad input with ``make own-checks-bad``, which
passes only when every check fails, and all ten failed (12 minutes). The
top's SPEF less the net ``_00_`` (the output of ``ring_retime_first``) stops
all four flat sessions at the annotation step with one unannotated driver. In
the partition, cells added by hand over a tenth of the core area raise the
utilization to 58.3%. At the top, ``u_channel_1`` moved 5 um east widens a
channel to 15.032 um. Hold buffers added by hand bring both levels to 11.11% of
the cell area, and cells swapped to SLVT bring the partition to 53.86% and the
top to 45.16%.

Not checked: every figure on a routed database with extracted parasitics, the
station window on a built tree, and the clock budgets of the specification,
section 8, which the clock script reports but does not judge. OpenSTA 3.1
stopped with a segmentation fault when arrivals were read while the path ends
of a search were still in use, so the clock script reads the path ends by name
first. OpenSTA's own path groups ``path delay`` and ``gated clock`` cannot be
named in a query, so their paths count in WNS and TNS but not in the table of
worst paths.

Partition checks on the routed databases
----------------------------------------

The partition's own checks were run again on the routed databases of runs P3
and P5 (``CHANNEL_DB`` and ``CHANNEL_NETLIST`` of each final stage). The flat
checks, the top's checks and the top's scan shift need the routed top, which
run T4 did not reach, and are listed in ``signoff/pending``.

===========================  ===========  ===========  ==========
Key                          P3           P5           Limit
===========================  ===========  ===========  ==========
channel_utilization          49.0% FAIL   48.9% FAIL   52 to 56%
hold_buffer_area_channel     1.48%        1.86%        10%
vt_mix_channel               21.84%       22.2%        35%
scan_shift_channel           PASS         PASS         4 chains
four_state                   PASS (RTL)   PASS (RTL)
===========================  ===========  ===========  ==========

P3 has 1,131 hold buffers (82.4 um2), P5 1,418 after its ECO stage.


Top IR drop with the partition current along its straps (run T10)
-----------------------------------------------------------------

The sign-off command's ``ir`` item failed on run T10 at 3.76% on VDD and
3.81% on VSS against the top's 2.0%, both at ``u_channel_6``. PSM takes a
macro as one node joined at 1 mOhm to a terminal at the middle of each
rectangle of its supply pin. The partition's pin has 21 full-height M5 straps
for each net, so each partition's 40.6 mA enters the top's grid at 21 points
on the row y = 117.72 um, and that node sets the figure.

The project's check ``top_ir_drop`` (``scripts/top_ir.tcl``, ``make
top-ir-drop``) repeats the command's analysis in OpenROAD and cuts each strap
at every M6 strap of the same net that crosses the partition. These are 34
straps, 5.4 um apart, so each strap has 35 pieces, and each piece has its
terminal halfway between two via stacks. The master is changed only in
memory, and only reports and voltage files are written. The other inputs are
those of the command, as follows.

- database ``build/kolding_feu_t10/final/kolding_feu.odb``
- power from ``build/signoff/kolding_feu_t10/power/instances.tsv``, 236.60 mW
  on 1,214,731 instances, with each partition at 28.45 mW from its own
  sign-off run (P8)
- resistances from the kit's RC table in ohm per square, with M8 and M9 at
  M7's 0.401 and V9 at V8's 6.3, because the table has no entry for them (the
  database holds the flow's 0.336 and 0.356 for M8 and M9)
- sources at the 22 M9 pin shapes of each net, and 0.7 V

``make top-ir-lumped`` runs the same setup without the cut, which is the
command's own model, and gives its figures to the last digit. The results on
run T10 are given in the following table.

======  ========  =================================  ==========================================
Net     Sign-off  Lumped, worst place                Spread, worst place
======  ========  =================================  ==========================================
VDD     3.76%     3.76%, 26.31 mV, ``u_channel_6``   0.69%, 4.80 mV, ``clkbuf_0_clk_south_0``
                  at (710.83, 117.72) um             at (91.31, 18.09) um
VSS     3.81%     3.81%, 26.65 mV, ``u_channel_6``   3.57%, 24.96 mV, ``clkbuf_3_0_0_clk_north_2``
                  at (710.64, 117.72) um             at (257.36, 208.44) um
======  ========  =================================  ==========================================

With the current spread, the eight partition nodes are at 2.02 to 2.45 mV on
VDD and 1.98 to 2.45 mV on VSS (0.28 to 0.35%), so VDD passes. VSS still
fails, at a row of the top's own cells. The lowest VSS rail of the north
band, y = 208.44 um, lies on the partitions' north edge. Over the width of
each partition the band's M5 straps start at y = 208.957 um, above that rail,
so the rail gets via stacks only from the straps in the channels, about 97 um
apart. The VDD rail above it (y = 208.71 um) is reached by straps that start
at 208.687 um. Around ``u_channel_2`` the database holds::

   VSS M2  270    208431  863730  208449     rail, whole strip
   VSS M5  207410    517  207530  220883     channel strap, reaches the rail
   VSS M5  218210 208957  218330  220883     band strap over the partition, stops above it

In the spread model 150 logic cells on that row are over 2%, and the
command's own VSS voltage file already has the same row at up to 24.01 mV,
behind the partition nodes. The miss on VSS is therefore a fault of the top's
grid and not only of the lumped model. It is fixed in the top's power grid,
which was not changed here.

The bad input (``BAD_INPUT=1``) puts every partition at ten times its power,
284.5 mW. The check fails on it with 3.45% on VDD (24.13 mV at
``u_channel_3``) and 5.33% on VSS (37.32 mV at ``clkbuf_3_0_0_clk_north_3``).
Each analysis took 151 to 165 s and 4.6 GB on one thread, and ``make
top-ir-drop`` took 5 min 10 s with one at a time.

The check leaves the following out.

- The drop inside the partition, which is the partition's own sign-off item
  (0.41% in run P8). The figure here is the top's share only.
- PSM still joins every piece's terminal to one node at 1 mOhm, so the pieces
  act as if they were shorted, and the current goes where the top's grid is
  stiffest. Under ``u_channel_6`` on VDD the 693 M5 to M6 via stacks carried
  14 to 298 uA (mean 58.6 uA), and the M6 rows 0.71 to 3.29 mA against an even
  share of 1.23 mA. The partition figures are therefore close to a weighted
  mean of the grid voltage under the partition rather than its worst point,
  and are estimates. Each piece takes its current at its middle, which is
  pessimistic against current that enters at every followpin.
- odb cannot remove a rectangle from a frozen master, so the pieces are added
  over the full straps, and each strap keeps its one terminal at the middle
  (21 of 756 terminals for each net).
- The partition's 28.45 mW counts its four SRAMs at their Liberty figures,
  21.29 mW of macro power, above the 2.5 mW each that the limit counts.
- Only run T10's database was checked.

Flat timing on run T13E
-----------------------

``make flat-timing`` on run T13E's final netlist and SPEF (T13's routed
database after the flavour-swap ECO; ``CHECK_DIR=build/checks_t13e``)
passes both figures: ``flat_setup`` +3.9 ps at SS in the functional mode
(+82.6 ps in shift), ``flat_hold`` +2.4 ps at FF and +16.7 ps at SS in both
modes, with no violating endpoint. The other own checks were not run on
T13E.

Own checks on run T15H
----------------------

``make -k flat-timing flat-clock hold-vt-top channel-width scan-sim-top``
and ``make top-ir-drop`` ran on run T15H's final netlist, SPEF and
database with P8's views (``CHECK_DIR=build/checks_t15h``,
``TOP_CHAINS=build/kolding_feu_t15h/scan/chains.txt``, the power of T15H's
sign-off run). Every check passes.

==========================  ==================================================  =======
Key                         Figure                                              Verdict
==========================  ==================================================  =======
flat_setup                  +13.7 ps at SS, func (+54.6 ps in shift)            PASS
flat_hold                   +2.1 ps at FF, +21.1 ps at SS, both modes           PASS
flat_clock_insertion        435.3 ps at SS, 294.1 ps at FF                      PASS
flat_clock_skew             81.3 ps at SS, 72.6 ps at FF                        PASS
hold_buffer_area_top        7.46%, 7,362 buffers                                PASS
vt_mix_top                  12.95% SLVT                                         PASS
channel_width               10.064 um                                           PASS
top_ir_drop                 0.72% VDD, 0.79% VSS                                PASS
scan_shift_top              35 chains, 33,592 flops                             PASS
==========================  ==================================================  =======

Flat, at the top, the SRAM clock pins lie -11.7 to +6.6 ps from their
partition's flop mean at SS and -7.1 to +7.4 ps at FF in every partition
(``flat_clock/SS_func.rpt``), so one of four stays outside the plan's
10 ps window at SS, as in P8 alone.

Own checks on run T16
---------------------

``make -k flat-timing flat-clock hold-vt-top channel-width scan-sim-top``
ran on run T16's final netlist, SPEF and database with P9's final netlist,
SPEF and views (``CHECK_DIR=build/checks_t16``,
``GATE_BUILD=build/gate_sim_t16``,
``TOP_CHAINS=build/kolding_feu_t16/scan/chains.txt``). The partition's own
checks on P9 are ``channel_utilization`` (54.76%), ``hold_buffer_area_channel``
(1.43%), ``vt_mix_channel`` (22.1% SLVT) and ``scan_shift_channel`` (4 chains
of 742 flops), all PASS (``build/checks_p9``, ``build/gate_sim_p9``).

==========================  ==================================================  =======
Key                         Figure                                              Verdict
==========================  ==================================================  =======
flat_setup                  +10.2 ps at SS, func (+72.1 ps in shift)            PASS
flat_hold                   +0.2 ps at SS, +2.2 ps at FF, both modes            PASS
flat_clock_insertion        463.8 ps at SS, 292.6 ps at FF                      PASS
flat_clock_skew             125.0 ps at SS, 67.4 ps at FF                       FAIL
hold_buffer_area_top        7.72%, 7,683 buffers                                PASS
vt_mix_top                  13.47% SLVT                                         PASS
channel_width               10.064 um                                           PASS
scan_shift_top              35 chains, 33,592 flops                             PASS
==========================  ==================================================  =======

``flat_clock_skew`` fails at SS: the latest sink is a pair solver entry
register at 463.8 ps and the earliest a south station register at 338.8 ps.
The central section lies +34.1 ps from the stations' mean once extracted,
against +9.5 ps on the placement estimates that tuned its chain (record
``top_route``). The miss is listed in ``signoff/pending``. Flat hold at SS
is +0.2 ps, 20.9 ps below T15H's: its worst paths run from the south
station of beam 3 into the ring node's capture registers in the central
section (``flat_timing/SS_func.rpt``), which capture late for the same
reason.

Own checks on run T16E
----------------------

``make -k flat-timing flat-clock hold-vt-top channel-width scan-sim-top
top-ir-drop top-ir-lumped`` ran on run T16E's final netlist, SPEF and
database with P9's final netlist, SPEF and views
(``CHECK_DIR=build/checks_t16e``, ``GATE_BUILD=build/gate_sim_t16e``,
``TOP_CHAINS=build/kolding_feu_t16/scan/chains.txt``, the chains of T16's
scan stage, which the ECO does not change;
``TOP_POWER=build/signoff/kolding_feu_t16e/power/instances.tsv``). The
partition's checks on P9 are as for T16 above.

==========================  ==================================================  =======
Key                         Figure                                              Verdict
==========================  ==================================================  =======
flat_setup                  +10.2 ps at SS, func (+72.1 ps in shift)            PASS
flat_hold                   +0.2 ps at SS, +2.1 ps at FF, both modes            PASS
flat_clock_insertion        442.1 ps at SS, 292.6 ps at FF                      PASS
flat_clock_skew             88.8 ps at SS, 58.0 ps at FF                        PASS
hold_buffer_area_top        7.72%, 7,683 buffers                                PASS
vt_mix_top                  13.58% SLVT                                         PASS
channel_width               10.064 um                                           PASS
scan_shift_top              35 chains, 33,592 flops                             PASS
top_ir_drop                 0.83% VDD, 0.74% VSS (spread); 2.97% and 3.07%      PASS
                            with the command's lumped model, listed apart
==========================  ==================================================  =======

The clock skew at SS runs from a partition register of beam 7 (353.2 ps)
to a pair solver entry register (442.1 ps); at FF from a pair solver
register (234.5 ps) to a partition register (292.6 ps). The top flops now
face the partitions' port flops within -15.9 to +18.2 ps at SS (T16: -35.7
to +18.2 ps). Flat hold at SS stays +0.2 ps, on the same path as T16's
(south station 3 into the ring node's capture registers), since neither
end's clock changed; south station 3 runs +9.8 ps late against its target
and has no faster pad left.
