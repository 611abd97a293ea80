=============================
Kolding-FEU integration notes
=============================

1  Block
========

Kolding-FEU is the beat-frequency estimator and chirp pair solver of the FMCW
lidar SoC, which has one of these blocks for its eight receive beams. It is a
hard block in ASAP7 of about 755 um by 182 um, placed between the receive
front-end to the north and the point-cloud processor to the south, and it is
one node of the register ring, entered from its west neighbour and left toward
its east neighbour. It holds eight channel partitions of four
``fakeram_256x64`` SRAMs each. Its function, clocking and floorplan are given in
the Kolding-FEU specification, and what is seen at its ports and registers in
the Kolding-FEU interface.

2  Pins
=======

Each pin group sits on the edge that faces the block it connects to, as listed
below. The exact pin positions and layers are those of the LEF view.

=====  ==================================================  ========================================================================================================================================
Edge   Position                                            Pins
=====  ==================================================  ========================================================================================================================================
north  above partition b (beams 0 to 3 west, 4 to 7 east)  ``smp_data[24b+23:24b]``, ``scan_in[4b+3:4b]``, ``scan_out[4b+3:4b]``
north  center                                              ``clk``, ``rst_n``, ``smp_valid``, ``smp_up``, ``seed_valid``, ``seed_data[31:0]``, ``scan_en``, ``scan_in[34:32]``, ``scan_out[34:32]``
south  center                                              ``pt_valid``, ``pt_data[63:0]``, ``pt_ready``
west   end                                                 ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_write``, ``ring_in_addr[15:0]``, ``ring_in_data[31:0]``
east   end                                                 ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr[15:0]``, ``ring_out_data[31:0]``
=====  ==================================================  ========================================================================================================================================

The sample lanes enter straight above the partition that uses them, so the SoC
should route each lane of the front-end to its own stretch of the north edge
rather than to the center.

3  Clocks and resets
====================

``clk`` runs at 1.0 GHz in ``func`` and 100 MHz in ``shift`` and enters at the
middle of the north edge. ``ring_clk`` runs at 100 MHz in both modes, is
asynchronous to ``clk`` and enters at the west end. No path in the hand-off
views crosses between the two clocks, because every crossing is inside the
block.

The port budgets below are the delays outside the block. They count from the
mean clock arrival at the block's own registers, so the SoC's clock tree must
deliver the clocks of the front-end, the point-cloud processor and the ring
neighbours balanced to that arrival. The arrival is reported for every
partition and macro clock pin once the clock trees are built.

=========================  ============  =====================  =====================
Ports                      Clock         Maximum delay outside  Minimum delay outside
=========================  ============  =====================  =====================
``smp_*``, ``seed_*``      ``clk``       400 ps input           0
``pt_ready``               ``clk``       500 ps input           0
``pt_valid``, ``pt_data``  ``clk``       500 ps output          0
``ring_in_*``              ``ring_clk``  4.0 ns input           0
``ring_out_*``             ``ring_clk``  4.0 ns output          0
=========================  ============  =====================  =====================

Both resets are active low and asynchronous. Each is synchronized inside the
block, asserts within a few edges of its own clock and releases a fixed number
of edges after it rises. The minimum low time of each reset, the edge at which
each port takes its first transfer after a release, and what a reset of one
domain does to the other are given in the Kolding-FEU specification, sections
2.3 to 2.6. Either reset can be applied alone while the other domain runs.

In ``shift`` both clocks run at 100 MHz and ``scan_en`` is high. The block has
35 scan chains, numbered as in the Kolding-FEU interface, section 1. The flops
of the two reset synchronizers are not on any chain. ``scan_en`` is launched
on ``clk`` with an input delay of at most 100 ps from the mean clock arrival,
and reaches the ``ring_clk`` flops within the 1.0 ns crossing bound. The
``scan_in`` and ``scan_out`` ports get 4.0 ns each way against the clock of
their chain.

4  Register ring
================

The block answers ring accesses whose address lies in 0x4B00 to 0x4BFF and
forwards every word, changed or not, exactly one ``ring_clk`` cycle after it
arrives. A word outside the window passes through unchanged, so the block adds
one cycle of ring latency and no other effect for the rest of the ring. While
the ring logic is in reset, the block drives ``ring_out_valid`` low and does not
forward. The register map is given in the Kolding-FEU interface, section 7.2.

Because every word is forwarded, ``ring_in_write`` and the data of an idle
word reach ``ring_out_*`` one cycle later as they came in. The ring neighbour
must therefore drive ``ring_in_write`` to a known value while
``ring_in_valid`` is low, or ``ring_out_write`` is unknown in simulation.

5  Power grid and supply layers
===============================

The block has one supply, VDD and VSS. M8 and M9 carry only power, and the
block's supply pins are its M9 straps, on which the SoC grid lands. The top
brings power down to the partitions and the register bands on M6 and M7 straps,
which take at most a fifth of those layers' tracks, and signals use M1 to M7.
Inside each partition the grid is M1 and M2 followpins and M5 straps.

The block's static IR drop limit is 3% of the supply on each rail, shared as
2.0% at the top and 1.0% inside a partition, with 2.5 mW counted for each SRAM.
It is measured from the block's M9 supply pins, so the drop of the SoC grid
above them comes on top.

6  Hand-off views
=================

The block is handed over with the views below, which ``make views`` builds
from the routed databases of the partition and the top. The partition's views
are built first, under ``build/feu_channel/views/``, because the top is built
on them.

============  ============================================================================
View          Content
============  ============================================================================
GDS           merged layout of the top with the eight partitions and 32 SRAMs
LEF           abstract with outline, pins, routing blockages on M1 to M7 and supply pins
Liberty       timing view of the block, one file per corner (SS, TT and FF)
netlist       Verilog of the top and of the partition after routing, scan included
SPEF          extracted parasitics of the top and of the partition (ASAP7 has one RC set)
SDC           constraints of the modes ``func`` and ``shift``
clock report  clock arrival at every partition ``clk`` pin and SRAM clock pin at SS and FF
============  ============================================================================

Each Liberty view is written in a session with a single corner loaded. With
several corners loaded, the fast view would carry the slow clock-to-output and
hide hold misses at the next level up.

7  Timing abstract caveats
==========================

The Liberty views are written from an SDC without a driving cell on the clock.
The driving cell would add about 25 ps to every arc, and a level that balances
its tree against those arcs would miss hold flat. The SoC must therefore time
the block's clock pins with its own clock driver.

The arcs of the views count from the ``clk`` pin and include the block's
insertion delay. Timing on the views leaves out every path inside the block.
Flat timing across both levels, with each level's netlist and parasitics, is
what the block is signed off on.

The SRAM model is typical only and is timed with a 10% derate. Every figure
that rests on it is an estimate.

8  Sign-off status
==================

The first full sign-off (``make signoff``) is still to be run. Until it gives
SIGNOFF PASS at both levels and the project's own scripts pass, the block is not
signed off, and any view handed over comes from the best routed database. No
figure of the routed block is given here. The run records carry the figures as
they are measured.
