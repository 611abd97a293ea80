Channel partition: placed timing
================================

The first placed partition (``MIXER_WIDTH`` = 16, single-cycle multipliers)
missed the 1.0 GHz target at SS by 128 ps. Every failing path ran through one
of the 17 x 16 products or squares, 25 to 34 logic levels deep.

::

   slack levels  startpoint                     endpoint
  -128.1     28  u_mixer/sum_b[9]               u_bins/product_is[31]
  -100.8     29  u_bins/minus_imag[16]          u_update/square_minus_imag[31]
   -80.3     30  u_nco/cos_magnitude[1]         u_mixer/product_ic[32]

Each multiplier and squarer was split into two stages, a low and a high
partial product registered separately and added in the next stage. The mixer's
latency stays the same, the rotation gains one cycle and the pass grows from
547 to 548 cycles. The arithmetic stays bit exact, and the bench passes on the
new RTL. The width was set to 14 at the same time (record ``channel_sizing``).

=========================  ==============  ==============
Figure at SS, placed       Single stage    Two stages
=========================  ==============  ==============
MIXER_WIDTH                16              14
placed standard cells      53,096          44,033
standard-cell area         6,245.5 um2     5,453.4 um2
utilization                50.7%           48.3%
WNS                        -128.1 ps       +11.7 ps
TNS                        -7,965.8 ps     0
farthest port flop         3.20 um         3.31 um
=========================  ==============  ==============

The worst paths now start at the rotation operands and the NCO table outputs,
23 to 25 levels, with 11.7 ps to spare. The bin accumulators and the phase
accumulator close in one cycle.

Timing is at SS with 5% OCV, 10% on the SRAMs, 30 ps setup uncertainty and
ideal clocks. Hold before the clock tree is -0.2 ps with ideal clocks. Global
placement ended at an overflow of 0.194. Not run at this stage: the clock tree,
global routing and its congestion map, and the drop analysis. In the picture
the capture logic sits between the SRAM stacks rather than along the north edge
as planned, since placement follows its paths to the SRAM pins.

The threshold-voltage mix of the placed partition, from ``scripts/vt_mix.tcl``
on P2, is 9,699 SLVT, 6,642 LVT and 27,692 RVT cells, so SLVT is 22.0% against
the 35% limit. Run with ``SLVT_LIMIT=20`` on the same database, the script
fails with exit code 1, as it should.
