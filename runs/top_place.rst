Top level: floorplan and placed timing
======================================

The top is placed on the abstract of the placed partition (LEF, and Liberty
written from an SDC without a driving cell on the clock, one corner a
session). The outline follows the partition's size: eight partitions of
95.04 x 187.92 um in a row with 10.032 um channels, a 40 um central section
and 13.23 um bands, 891.6 x 214.4 um in all (4.16 to 1).

Two runs decided the placement script. In the first, the sixteen station
fences existed from the floorplan, and global placement stopped on divergence
(message GPL-0307; that run's log was not kept). The station fences are now created after global placement, and their cells
are pulled into them before legalization. Real placement blockages in the
channels made the placer count every blockage against each fence (GPL-0304),
so the channels are kept clear by cutting the rows there instead. In the
second run, shift mode missed by 309 ps on ``scan_en`` to the ring node's
scan-enable pins (235 um, unbuffered), so placement now ends with
``repair_timing -setup`` and a fanout limit of 32 on ``scan_en``.

==================================  ==============  ==============
Figure at SS, placed, ideal clocks  func            shift
==================================  ==============  ==============
WNS                                 +0.3 ps         +0.4 ps
TNS                                 0               0
worst hold                          +9.3 ps         +9.3 ps
==================================  ==============  ==============

The worst func paths run from ``pt_ready`` to the point FIFO's output register
(5 levels, 56 um), which the 500 ps input budget leaves under 500 ps. The top
has 27,863 placed cells (LVT 45.8%, RVT 37.4%, SLVT 16.8%), and global
placement ended at an overflow of 0.097. Three slew violations remain after
the final legalization, the worst 351 ps against 320 ps. The margins are thin,
and global placement is not timing driven because that diverged with fences.
Not run: clock trees, routing, the drop analysis and the via cut-pitch checks
above M6.
