Runs P3 to P8: partition clock tree, routing, GDS and sign-off
==============================================================

Run P3 takes the placed partition of run P2 through the clock tree, global
and detailed routing, fill, extraction and GDS, and runs the full sign-off
command on it. Run P4 repeats the flow from the floorplan with the fixes that
P3's misses call for, and run P5 adds a timing repair on P4's routed database
as a stage of its own.

Clock tree
----------

The tree is built once by ``clock_tree_synthesis`` with SLVT buffers
(BUFx12f root, BUFx4 to BUFx12f below) and clock wires estimated on M5. The
four SRAM clock pins are taken off the clock net before the tree is built,
since the tool would otherwise put them on a macro tree of their own. Each is
then hung on a leaf buffer of its own beside the pin. The script tries the two
feed nets nearest the pin and the nets one level above them, with seven
buffer sizes, and keeps the pair whose arrival lies nearest the flops' mean.
The estimate after placement in P3 (``cts/sram_clock.rpt``):

::

  sram                 buffer     tap net                        arrival (ps)  offset (ps)
  u_bank_0/u_macro     BUFx12f    clknet_2_2__leaf_clk_regs             263.8         -2.3
  u_bank_1/u_macro     BUFx8      clknet_2_3__leaf_clk_regs             267.1          1.0
  u_bank_2/u_macro     BUFx4      clknet_1_1_0_clk_regs                 263.0         -3.1
  u_bank_3/u_macro     BUFx10     clknet_2_1__leaf_clk_regs             265.7         -0.3
  flop mean                                                             266.1

These estimates include the driving cell on the clock port (BUFx2 and the
wire to the root buffer, about 70 ps). The arrivals that the top uses count
from the clk pin without it. With extracted parasitics and no derates, run P3
gives (``final/clock_arrival.rpt``):

=======  ===========  =====  =========  ========  ========
Corner   Sinks        Count  Mean (ps)  Min (ps)  Max (ps)
=======  ===========  =====  =========  ========  ========
SS       flops        2,968  175.9      154.9     191.1
SS       SRAM pins    4      171.1      164.9     176.5
SS       north ports  63     185.4      173.9     191.1
SS       south ports  172    170.3      162.4     180.9
FF       flops        2,968  119.3      109.0     139.7
FF       SRAM pins    4      119.7      113.1     123.7
=======  ===========  =====  =========  ========  ========

Insertion at SS is 191 ps at most, inside the 240 ps budget, and the skew
over flops and SRAM pins is 36 ps (budget 40). One SRAM pin lies 11.0 ps
before the flops' mean at SS, against the plan's 10 ps.

Repair and routing
------------------

Timing is repaired after the tree with both corners loaded, setup at SS and
hold at SS and FF, and again on global-route parasitics. Scan enable is freed
in the functional session so that the chain paths get hold repair. Global
routing (layer adjustment 0.25 on M2 to M5) had no overflow, with M2 at 36%
and M3 at 34% of their capacity. Setup at global route was -12.1 ps (TNS
-24.3 ps) and hold -2.8 ps, so detailed routing was started. It converged
from 11,206 violations to 2 in six iterations and kept those 2 to the end.
Run P3 placed 1,131 hold buffers.

Sign-off of run P3
------------------

The full ``signoff run signoff/feu_channel.toml`` took 26 minutes and failed
four checks. The figures below are from that run.

==============  =======  =============================================================
Check           Result   Figure or cause
==============  =======  =============================================================
slack           FAIL     setup func SS -9.1 ps (one endpoint, u_bins sine to rs_low);
                         hold shift SS -27.1 ps, TT -16.0 ps, FF -9.9 ps
                         (scan_en to SE pins)
routing         FAIL     2 M4 spacing markers, read data bit 0 of the upper SRAM of each
                         stack against the SRAM below
electrical      FAIL     scan_en and scan_out[3:0] meet logic without a buffer
structure       FAIL     18 unread inputs, bits 31 to 14 of seed_data
clocks          PASS     latency 222 ps (with the driving cell), skew 36.3 ps,
                         port skew 20.7 ps, clock slew 39.8 ps
ir              PASS     0.48% (limit 1.0%)
power           PASS     28.4 mW, 21.3 mW of it the four SRAMs
drc, lvs        PASS     drc on 38 of 190 windows; lvs traces metal and vias to pins
mutants         PASS     27 of 30 (90%), 19 of 20 in control logic
coverage        PASS     lines 99.77%, branches 99.81%
placement       PASS     utilization 49.0%, 5,580 um2 of cells
==============  =======  =============================================================

Causes and fixes, all in run P4:

- The SRAMs of each stack abutted, and the lowest read-data pin of the upper
  SRAM sits 48 nm above its edge, too close to the obstruction below for any
  M4 wire. The floorplan now leaves 1.2 um between them (the next point of
  the 2.16 um grid), and the floorplan check requires a gap between 1.0 um and
  the halo.
- Scan enable had no input delay in the functional session, so its paths to
  the SE pins were never repaired for hold. The repair sessions now give it
  the shift mode's minimum input delay.
- The stitched scan ports had no port buffer. The placement stage now puts
  one behind scan_en and one between each chain's last flop and its
  scan_out pin.
- The beam field and the reserved bits of the seed word are not read by
  design, since the top's seed router decodes them. They are listed under
  ``[[allow]]`` with that reason.
- The one setup miss is a sine-table fan-out path in the bin accumulator
  that repair closed to +5.0 ps on global-route parasitics and lost after
  routing. The setup margin of repair is raised from 5 to 20 ps.

Runs P4 and P5
--------------

P4 ran the flow again from the floorplan (its global placement on the new
floorplan, then placement, tree, routing and GDS). Detailed routing ended with
no violation. Its sign-off run passes routing, electrical, structure and
setup (+25.7 ps), and fails two checks:

::

  fail hold/func/FF: -0.011005 ns, scan_in[1] to threshold_port[3]$_DFF_P_/SI; 38 of 6233 endpoints miss
  fail port_skew/func/SS/clk: 0.053718 ns (at most 0.05), sample_data[9]$_DFF_P_/CLK at 0.2763, mean 0.2226
  fail slew/func/TT: 93.966 ps (at most 60), u_bank_3/read_active$_SDFF_PP0_/CLK; 1 of 2968 pins over

The hold misses are input and scan paths into the north port registers, which
the tree of P4 clocks late: one leaf buffer (``clkbuf_leaf_7_clk_regs``, 24
sinks along the north edge) takes 110 ps from its feed, against about 20 ps
for the others, so those registers sit 47 ps after the mean. P3's tree, built
by the same settings on a placement that differs only by the SRAM gap and the
port buffers, kept them within 21 ps. The cause in the tree builder was not
found in this pass.

The ECO stage (``flow/feu_channel/eco.tcl``) was added for the hold misses. It
reads the routed database with its extracted parasitics at SS and FF, repairs
setup and hold, places only new and resized cells, reroutes the nets that
touch them and fills again. On P4's database it inserted 97 hold buffers, and
detailed routing ended with no violation (P5). P5's sign-off run passes every
check but the clocks:

==============  ===========  ===========
Figure          P4           P5
==============  ===========  ===========
setup, SS       +25.7 ps     +25.7 ps
hold, worst     -11.0 ps     +5.4 ps
clock latency   222.6 ps     222.5 ps
clock skew      83.6 ps      83.6 ps
port skew       54.3 ps      54.4 ps
clock slew, TT  94.0 ps      94.1 ps
IR drop         0.68%        0.68%
power           28.5 mW      28.5 mW
utilization     48.9%        48.9%
==============  ===========  ===========

The partition's own checks on P5: utilization 48.9% (FAIL, band 52 to 56%),
hold buffers 1.86% of the cell area, SLVT 22.2% of the cells, scan shift of
the routed netlist PASS on all four chains. The SRAM clock pins of P5 lie
-17.8 to +28.3 ps from the flops' mean at SS, outside the plan's 10 ps, as
the tap search judges on placement estimates at SS only.

Not fixed in P3 to P5: the routed utilization is 49.0%, below the 54% that
the outline was sized for (own check ``channel_utilization``).

Run P6: clock tree leaves
-------------------------

The late north port registers of P4 and P5 come from one register that the
tree builder left directly on a level-2 net (``clknet_2_2__leaf_clk_regs``,
``u_bank_3/read_active``). The global router takes a clock net with a
register on it as a leaf net, routes it as a signal net on M2 to M5 and not
on the clock layers M4 and M5, and the placement estimate gives it signal
resistance. That net runs the whole height of the partition to the leaves at
the north edge, and its guides put 174 um on M3. The same register saw the
94 ps clock slew at TT.

The tree stage now moves every register off a net that also feeds buffers,
onto the nearest leaf net behind the same clock gate, and then feeds each
leaf again whose registers lie more than 10 ps from the flops' mean: from its
own feed net or one or two levels up, directly with the same or a larger
size, or through a branch buffer halfway along, keeping the choice nearest
the mean. Arrivals are updated by estimating only the changed nets, which
gives the same parasitics as a whole estimate in half a second against ten,
so the SRAM tap search uses it too. In P6 the move took one register, and
six leaves were fed again (``build/feu_channel/cts/leaf_balance.rpt``):
three through new branch buffers, two on those branches and one resized.
On placement estimates the north leaves already lay within 10 ps of the mean
but for one, so most of the gain after routing comes from the moved
register and the clock layers that its net now gets. On the
global route the net is on M4 and M5 (141 um on M5).

Another of the level-2 nets (``clknet_2_1__leaf_clk_regs``) still has 111 um
of M3 in its guides, although no register hangs on it. The reason was not
found in this pass.

P6 ran from P5's placement. Its first sign-off run passed the clock check and
failed electrical, with 20 pins of the sine and cosine tables at up to
326.7 ps against the 320 ps slew limit at SS (343.4 ps at FF). The ECO stage
now repairs design rules on the extracted parasitics first, which inserted one
buffer, and the second run failed only on the five pending rows of the clock
check that had nothing left to fail. With those rows removed, P6's third run
is the partition's record:

==============  ===========  ===========
Figure          P5           P6
==============  ===========  ===========
setup, SS       +25.7 ps     +13.9 ps
hold, worst     +5.4 ps      +5.3 ps
clock latency   222.5 ps     221.7 ps
clock skew      83.6 ps      37.5 ps
port skew       54.4 ps      26.2 ps
clock slew, TT  94.1 ps      37.2 ps
IR drop         0.68%        0.57%
power           28.5 mW      28.5 mW
utilization     48.9%        49.0%
==============  ===========  ===========

The extracted arrivals at SS from the clk pin (``clock_report.tcl``, no
derates) show where the spread went:

===========  ======================  ======================
Sinks        P5 (ps)                 P6 (ps)
===========  ======================  ======================
flops        147.3 to 230.9          159.2 to 196.6
north ports  175.3 to 230.9          176.7 to 196.6
SRAM pins    159.6 to 205.7          160.0 to 184.3
===========  ======================  ======================

The third run (``signoff run signoff/feu_channel.toml -D build=build/feu_channel_p6
-j 6``, 16 minutes) ends::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS feu_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` still holds P4's figures, which P6's lie within 2% of.

The SRAM clock pins still lie -16.5 to +7.8 ps from the flops' mean, outside
the plan's 10 ps for one of the four. The partition's own checks on P6:
utilization 49.0% (FAIL, band 52 to 56%), hold buffers 2.15% of the cell
area (1,643 buffers), SLVT 22.0% of the cells.

The top of run T6 was built on P5's views, before P6 existed.

P6 was built again on 2026-12-23 from commit ``9217544``, whose partition
scripts are those of the first P6, on a machine whose build folder had been
emptied (``make channel-final channel-views
CHANNEL_BUILD=build/feu_channel_p6``, 8 threads, 1 hour 50 minutes with
another run beside it). The arrivals repeat to the tenth of a picosecond
(flops 159.2 to 196.6 ps, north ports 189.2 ps and south ports 170.7 ps on
average at SS), and the full sign-off run (``-j 4``, 58 minutes beside other
runs) again ends ``SIGNOFF PASS feu_channel: 29 passed`` with the figures of
the table above. Run T8 is built on these views.

The routed partition of P6 (``make channel-pictures``) showed the SRAM
stacks on both edges, the M4 and M5 wires, and fill in the dark corners
that the logic left empty at 49% utilization. The picture kept in this
folder is now P9's (section on run P9).

Run P7: outline for the utilization target
------------------------------------------

P6 routed at 49.0% utilization, below the 54% that the outline was sized
for, because the floorplan allowed for 8 to 24% growth of the cell area from
the scan netlist to routing and P6 grew by about 1.2% (48.4% to 49.0%).
Run P7 sizes the core for 0 to 8% growth instead, with the core set for +4%
(``settings.tcl``); everything else is as in P6. The core shrinks from
92.880 x 185.760 um to 89.424 x 179.280 um (die 91.584 x 181.440 um). P7 was
built from P6's synthesized netlist, which the change does not touch
(``make channel-final channel-views CHANNEL_BUILD=build/feu_channel_p7``).

The full sign-off run (``signoff run signoff/feu_channel.toml -D
build=build/feu_channel_p7 -j 3``, 78 minutes beside other runs) passed 28
checks and failed only ``record``, on the two outline areas (core
16,032 um2 and die 16,617 um2 against the recorded 17,253 and 17,860). These
placement figures were then recorded (``--only placement,record --record``)
and ``runs/signoff.csv`` holds them; no full run has been made since.

==============  ===========  ===========
Figure          P6           P7
==============  ===========  ===========
setup, SS       +13.9 ps     +10.1 ps
hold, worst     +5.3 ps      +5.7 ps
clock latency   221.7 ps     221.0 ps
clock skew      37.5 ps      30.8 ps
port skew       26.2 ps      18.3 ps
clock slew, TT  37.2 ps      51.1 ps
IR drop         0.57%        0.41%
power           28.5 mW      28.5 mW
utilization     49.0%        52.5%
placed cells    45,956       45,393
==============  ===========  ===========

The extracted arrivals at SS (``final/clock_arrival.rpt``) are 155.9 to
187.1 ps at the flops (mean 174.5 ps), 175.1 ps on average at the north port
flops and 168.5 ps at the south ones. The SRAM clock pins lie at 161.3 to
181.2 ps, -13.2 to +6.7 ps from the flops' mean, so one of the four is still
outside the plan's 10 ps. The partition's own checks on P7: utilization 52.5%
(PASS, band 52 to 56%), hold buffers 1.26% of the cell area (957 buffers),
SLVT 22.5% of the cells, and the scan shift simulation of the final netlist
passes all four chains.

Run P8: P7 rebuilt, full sign-off
---------------------------------

The build folder of P7 did not survive into the next session, so P8 builds
the partition again from the same committed files (commit ``67a89a1``,
``make channel-final channel-views`` at 8 threads), from synthesis on. It
took 54 minutes to the views on an otherwise idle machine. Its extracted
arrivals differ from P7's by up to 0.4 ps: at SS the flops lie at 155.7 to
186.0 ps (mean 174.2 ps), the north port flops at 174.7 ps and the south
ones at 168.5 ps on average, and at FF the north and south port flops at
124.7 and 121.3 ps. The SRAM clock pins lie at 162.2 to 180.5 ps at SS,
-12.0 to +6.3 ps from the flops' mean, so one of the four is outside the
plan's 10 ps (``final/sram_arrival.rpt``).

The full sign-off run (``signoff run signoff/feu_channel.toml -j 8
--record``, 25 minutes) gave SIGNOFF PASS with 28 checks passed, and wrote
its figures to ``runs/signoff.csv``, so its ``record`` check compared
nothing:

==============  ===========
Figure          P8
==============  ===========
setup, SS       +16.6 ps
hold, worst     +6.3 ps (FF)
clock latency   220.9 ps
clock skew      29.8 ps
port skew       18.3 ps
clock slew, TT  50.5 ps
IR drop         0.41%
power           28.4 mW
utilization     52.5%
==============  ===========

The top of run T10 is built on P8's views.

Run P9: core for 54%, SRAM clocks on extracted parasitics
---------------------------------------------------------

P8 routed at 52.5% of a core sized for 4% of growth from the scan netlist,
and grew by 1.1% (5,479.7 to 5,540.4 um2). P9 sizes the core for 1% of
growth and rounds both sides down, so the routed partition cannot fall
below 54%: the core is 88.128 x 174.960 um (15,418.9 um2) and the die
90.288 x 177.120 um (15,991.8 um2, the goal is 16,200 um2). The SRAM stacks
and the pin order are as before. CI's floorplan check now takes a placed
share of 53.3% to 56.0% (53.8% on P9's global placement).

The SRAM clock pins of P8 lay -12.0 to +6.3 ps from the flops' mean, having
been balanced within 2.4 ps on placement estimates. The shift between the
estimate and the extraction differs from net to net: on P8's routed
database it was -9.6, -4.4, -2.1 and +7.1 ps at the four pins, larger than
the plan's 10 ps window leaves, so no estimate-time balance can hold. The
ECO stage therefore sizes each SRAM clock buffer again on the extracted
parasitics of the routed partition (``flow/feu_channel/sram_clock.tcl``), by
size and flavour, for the smallest offset at SS and FF together. On P9
(``eco/sram_clock.rpt``):

=========  ============  ============  ===============  ===============
SRAM       before        after         SS (ps)          FF (ps)
=========  ============  ============  ===============  ===============
u_bank_0   BUFx4 SLVT    BUFx4 SLVT    +1.1             -1.1
u_bank_1   BUFx8 SLVT    BUFx8 SLVT    -0.6             +3.1
u_bank_2   BUFx5 SLVT    BUFx4 SLVT    -9.1 to -0.6     -8.9 to -4.4
u_bank_3   BUFx12f SLVT  BUFx8 LVT     -13.3 to -1.2    -3.7 to +2.6
=========  ============  ============  ===============  ===============

The ECO's routing took four attempts. The first counted every cell as
changed through a variable that the sizing script overwrote, and was
stopped. The second routed the 13 changed nets and those of the 338 cells
beside them, and stopped with DRT-1231 on ``u_sequencer/set_bin[92]``'s
scan input, a net that the ECO did not touch. Restarted in the same
session, the router left 103 violations after 64 iterations. The third
held every other net as a special net, which crashed the router (signal
11) and, with the held pins' access points cleared, took the wires off all
46,104 held nets. The stage now routes every net again from the global
route's guides after its repairs, which took 20 minutes and ended with 0
violations.

Extracted (``final/clock_arrival.rpt``), the flops lie at 157.0 to 194.3 ps
at SS (mean 178.9 ps) and the SRAM pins at 176.5 to 179.6 ps, -2.4 to
+0.7 ps from the mean. At FF they lie -4.4 to +2.9 ps from the flops' mean
of 121.0 ps. The north and south port flops average 172.9 and 165.6 ps at
SS and 117.4 and 119.4 ps at FF.

The full sign-off run (``signoff run signoff/feu_channel.toml -j 6
--record``, 22 minutes) gave SIGNOFF PASS with 27 checks passed:

==============  ===========  ===========
Figure          P8           P9
==============  ===========  ===========
setup, SS       +16.6 ps     +10.2 ps
hold, worst     +6.3 ps      +4.2 ps (FF)
clock latency   220.9 ps     230.9 ps
clock skew      29.8 ps      36.8 ps
port skew       18.3 ps      21.6 ps
clock slew      50.5 ps      44.3 ps
IR drop         0.41%        0.33%
power           28.4 mW      28.6 mW
utilization     52.5%        54.76%
die area        16,617 um2   15,992 um2
placed cells    45,393       45,801
==============  ===========  ===========

The own check ``channel_utilization`` reads 54.76% and passes. The top of
run T16 was placed and routed on the views of P9's second ECO attempt,
whose routing had 103 violations. Its LEF is the same as the final one,
and its Liberty differs from the final views by at most 5.7 ps at SS,
2.5 ps at FF and 3.6 ps at TT in any table entry; its port-flop arrivals
differ by at most 0.5 ps. The top's sign-off reads the final views.

The routed partition of P9 (``make channel-pictures``) shows the SRAM stacks
on both edges, the M4 and M5 wires, and fill in the corners that the logic
leaves empty at 54.8% utilization.

.. image:: feu_channel_route.png
   :width: 300
