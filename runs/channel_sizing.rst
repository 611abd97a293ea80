Channel partition: first synthesis and the mixer width
======================================================

The first full-size synthesis of ``feu_channel`` (ORFS, slow corner, LVT, RVT
and SLVT allowed, ``-noabc``, no adder map, DFFHQx4 excluded) was repeated at
three values of ``MIXER_WIDTH`` on the same RTL, with single-cycle multipliers.

=============  ======================================
MIXER_WIDTH    Synthesized cells, SRAMs included
=============  ======================================
14             47,014
16             48,450
18             48,033
=============  ======================================

The width moves the count by about 3%, so no value in the accepted range of 14
to 18 comes near the planned 26,000 cells. The sizing rule takes the value
nearest to the plan, so ``MIXER_WIDTH`` is set to 14. The model figures at 14
bits (specification, section 5.9) show no loss in convergence, with a worst
final error of 0.000458 bin.

After the multipliers were split into two stages (record ``channel_place``),
the partition synthesizes to 45,255 cells and 8,015 um2. The units that
exceed their plan most are the update unit (12,648 cells against 4,000), the
bin accumulator (10,362 against 5,500) and the mixer (8,320 against 3,500).
Their squarers and rotation products map to ripple adders in this flow, and
the result buffer holds 540 flops. The sign-off size limit (52,000 cells,
1.5 times that for the synthesized netlist) holds.

The larger partition does not fit the planned 78 x 156 um outline at 54%. The
floorplan sets the core to 92.88 x 185.76 um, for a projected routed
utilization of 51.0 to 56.0% at 8 to 24% cell growth.

The top synthesizes to 23,030 cells against the planned 14,000 (pair solver
8,719, ring node 5,310, point FIFO 4,321, stations 4,448, seed router 97). Its
9,860 flops are set by the buffers that the specification fixes: the solver's
48 result entries, the ring node's capture and shadow registers, the 32-entry
point FIFO and the stations.

Not done: a smaller architecture for the update unit and the bin accumulator
(shared squarers over more cycles) was not tried, and the adder mapping was
left at the flow's default.
