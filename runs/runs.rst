Kolding-FEU runs
================

Each run that decided something has a record in this folder. Figures are at
SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty. Placed timing
uses ideal clocks, and the two WNS figures of T2 are for func and shift.
Overflow is that of global placement up to T3 and of global routing from P3
on. From P3 on, WNS and hold are the sign-off command's, on extracted
parasitics, hold over SS, TT and FF in both modes; T4 gives placement
estimates after its clock tree. ``signoff.csv`` holds the figures that the
sign-off command recorded (``--record``) for the last run of each level made with it, R2 for both; runs R3 and R4 were judged against them.

====  ===========  ===============  =========================  =========  ===========  =======  ========  ======  ====================  ==================
Run   Level        Stage reached    RTL                        WNS (ps)   TNS (ps)     Hold     Overflow  DRC     Area                  Record
====  ===========  ===============  =========================  =========  ===========  =======  ========  ======  ====================  ==================
S1    feu_channel  synthesis        W 14, 16, 18, one stage    n/a        n/a          n/a      n/a       n/a     47,014 to 48,450      channel_sizing
                                                                                                                  cells
P1    feu_channel  detail place     W 16, one-stage products   -128.1     -7,965.8     n/a      n/a       n/a     53,096 cells,         channel_place
                                                                                                                  6,245.5 um2
P2    feu_channel  detail place     W 14, two-stage products   +11.7      0            -0.2     0.194     n/a     44,033 cells,         channel_place
                                                                                                                  5,453.4 um2
S2    kolding_feu  synthesis        as P2                      n/a        n/a          n/a      n/a       n/a     23,030 cells,         channel_sizing
                                                                                                                  4,071.9 um2
T1    kolding_feu  global place     as P2                      n/a        n/a          n/a      diverged  n/a     n/a                   top_place
T2    kolding_feu  detail place     as P2                      +0.3/+0.4  0            +9.3     0.097     n/a     27,863 cells          top_place
T3    both         bench, mutants   as P2                      n/a        n/a          n/a      n/a       n/a     pair 24,131 cycles,   yosys_read
                                                                                                                  pass 548 cycles
C1    both         coverage         frozen (beab8e4)           n/a        n/a          n/a      n/a       n/a     lines 99.84%,         coverage
                                                                                                                  branches 99.56%
P3    feu_channel  GDS, sign-off    frozen                     -9.1       -9.1         -27.1    0         2       45,489 cells,         channel_route
                                                                                                                  5,580 um2
P4    feu_channel  GDS, sign-off    frozen, P3 fixes           +25.7      0            -11.0    0         0       SRAM gap, port        channel_route
                                                                                                                  buffers
P5    feu_channel  GDS, sign-off    frozen, P4 with ECO        +25.7      0            +5.4     0         0       5,562 um2, fails      channel_route
                                                                                                                  clocks only
T4    kolding_feu  global route     frozen, on P3 views        +21.4      0            +4.5     8,766     n/a     6,565 um2 cells,      top_route
                                                                                                                  no GDS
T5    kolding_feu  global route     T4, 27 um south band       +11.7      0            +0.7     0         n/a     6,705 um2 cells       top_route
P6    feu_channel  GDS, sign-off    frozen, leaf balancing     +13.9      0            +5.3     0         0       5,580 um2, sign-off   channel_route
                                                                                                                  PASS
M1    kolding_feu  mutants          frozen, solver test        n/a        n/a          n/a      n/a       n/a     24 of 30, 19 of 20    top_mutants
T6    kolding_feu  detailed route   frozen, on P5 views        +10.7      0            -1.2     0         98      routing unfinished    top_route
                                                                                                                  at iteration 12
T7    kolding_feu  global route     frozen, on P6 views        +10.3      0            -1.4     0         n/a     stopped before        top_route
                                                                                                                  detailed routing
P7    feu_channel  GDS, sign-off    frozen, core for +4%       +10.1      0            +5.7     0         0       52.5% utilization,    channel_route
                                                                                                                  fails record only
T8    kolding_feu  detailed route   frozen, on P6 views,       +9.1       0            +2.5     0         26,933  stopped in second     top_route
                                    scan_en in ring domain                                                        iteration
T9    kolding_feu  detailed route   frozen, on P7 views, M2    +10.6      0            -29.9    0         16,270  met after the tree;   top_route
                                    and M3 kept freer                                                             routing unfinished
P8    feu_channel  GDS, sign-off    frozen, P7 rebuilt         +16.6      0            +6.3     0         0       52.5% utilization,    channel_route
                                                                                                                  SIGNOFF PASS
T10   kolding_feu  GDS, sign-off    frozen, on P8 views,       -9.3       -22.2        -12.1    0         135     sign-off fails        top_route,
                                    three-part route stage                                                        timing, slew, IR,     top_signoff
                                                                                                                  shorts, rtl
T12   kolding_feu  global route     frozen, on P8 views,       +12.2      0            +1.8     0         n/a     probe, 1,024 mm;      top_route
                                    spacing-only trunk NDR                                                        clock out of balance
T14   kolding_feu  global route     T13 placement, trunk 3x    n/a        n/a          n/a      n/a       n/a     probe; south 118 ps   top_route
                                    wide on M6, M7                                                                late, dropped
T13   kolding_feu  GDS, sign-off    frozen, state encoding     -16.7      -130.2       +2.4     0         9       sign-off fails only   top_route,
                                    kept, empty edge row                                                          on stale pending      top_signoff
                                                                                                                  rows; setup, slew,
                                                                                                                  1 short open
T13E  kolding_feu  ECO, part of     T13 routed, flavour-swap   +3.7       0            +2.4     0         9       slack, clocks and     top_route
                   sign-off         ECO                                                                           electrical only;
                                                                                                                  12 pins over slew
T15   kolding_feu  GDS, sign-off    frozen, on P8 views, cut   +19.3      0            -2.7     0         1       fails hold at FF      top_route,
                                    edge rows, repair margins                                                     only (4 scan-in       top_signoff
                                                                                                                  pins); stale rows
T15H  kolding_feu  GDS, sign-off    T15 routed, ECO with hold  +19.3      0            +2.1     0         1       SIGNOFF OPEN:         top_route,
                                    swaps                                                                         mutants, ir (tool)    top_signoff
T15B  kolding_feu  ECO              T15H routed, 8 hold        +13.6      0            +2.9     0         0       8 buffers routed in   eco_insert
                                    buffers added                                                                 13 min, ECO reading
B1    both         bench            frozen, nine gaps closed   n/a        n/a          n/a      n/a       n/a     ten runs, 35.8 s      verification
B2    both         bench            as B1                      n/a        n/a          n/a      n/a       n/a     ten runs, 35.2 s      verification
M2    kolding_feu  mutants          B1 bench                   n/a        n/a          n/a      n/a       n/a     24 of 30, 19 of 20    top_mutants
M3    kolding_feu  mutants          proof patience 64          n/a        n/a          n/a      n/a       n/a     24 of 30, same        top_mutants
                                                                                                                  survivors
M4    kolding_feu  mutants          four modules kept,         n/a        n/a          n/a      n/a       n/a     23 of 30, probe only  top_mutants
                                    probe
M5    kolding_feu  mutants          B2 bench                   n/a        n/a          n/a      n/a       n/a     24 of 30, 19 of 20    top_mutants
P9    feu_channel  GDS, sign-off    frozen, core for 54%,      +10.2      0            +4.2     0         0       54.76% utilization,   channel_route
                                    SRAM clocks sized at ECO                                                      15,992 um2, SIGNOFF
                                                                                                                  PASS
T16   kolding_feu  GDS, sign-off    frozen, on P9 views,       +20.5      0            +2.2     0         0       185,537 um2; SIGNOFF  top_route,
                                    smaller strip, SLVT                                                           OPEN: mutants, ir     top_signoff
                                    chains, roots moved off                                                       (tool), slew, clock
                                    the M5 straps                                                                 slew
T16E  kolding_feu  ECO, GDS,        T16 routed; clock tree     +20.9      0            +2.1     0         0       flat skew 88.8 ps;    top_eco,
                   sign-off         balanced again by 105                                                         SIGNOFF OPEN:         top_signoff
                                    flavour swaps                                                                 mutants, ir (tool),
                                                                                                                  slew, clock slew
R1    both         make signoff,    clean clone of 5a9e2c6;    +15.0      0            +4.5     0         54      partition SIGNOFF     make_signoff
                   stopped in top   partition rebuilt, top                                                        PASS in 74 min; top
                   detailed route   on its route views                                                            stopped after 5.2 h
X1    kolding_feu  global route     R1 placed; entry trees     +8.05      0            -7.08    0         n/a     50.3 min global       top_route
                                    set out after the tree                                                        route stage
                                    builder
X1g   kolding_feu  GDS, sign-off    X1's trees; slew repaired  +29.7      0            +2.0     0         0       route stage 100.4     top_route,
                                    first on placement                                                            min; SIGNOFF FAIL on  make_signoff
                                    estimates, hold on the                                                        stale pending rows
                                    second route only                                                             and record; open:
                                                                                                                  mutants, ir (tool)
R2    both         make signoff,    clean clone of a4496fb     +29.7      0            +2.0     0         0       release 1.0 in 4 h    make_signoff,
                   release 1.0                                                                                    06 min; partition     top_signoff
                                                                                                                  SIGNOFF PASS; top
                                                                                                                  SIGNOFF OPEN:
                                                                                                                  mutants, ir (tool)
R3    both         make signoff,    clean clone of 159d429     +29.7      0            +2.0     0         0       release 1.0 judged    make_signoff
                   judged against   (release 1.0's design)                                                        against R2's
                   signoff.csv                                                                                    figures in 4 h 42
                                                                                                                  min; record passes
                                                                                                                  at both levels;
                                                                                                                  partition SIGNOFF
                                                                                                                  PASS; top SIGNOFF
                                                                                                                  OPEN: mutants, ir
                                                                                                                  (tool)
B3    both         bench            frozen; configuration      n/a        n/a          n/a      n/a       n/a     ten runs, 55 s and    verification
                                    written in a pair                                                             45 s, over 40 s on
                                                                                                                  this machine
R4    both         make signoff,    clean clone of 565d8b9     +29.7      0            +2.0     0         0       4 h 35 min; record    make_signoff
                   judged against   (release 1.0's design),                                                       passes at both
                   signoff.csv      bench trial of a                                                              levels; partition
                                    configuration written in                                                      SIGNOFF PASS; top
                                    a pair                                                                        SIGNOFF OPEN:
                                                                                                                  mutants, ir (tool)
====  ===========  ===============  =========================  =========  ===========  =======  ========  ======  ====================  ==================

The placed partition (P2) is coloured by unit: bins orange, mixer blue,
update purple, sequencer green, NCO yellow, canceller cyan, capture red. The
SRAM stacks are dark grey and the M5 straps green.

.. image:: feu_channel_place.png
   :width: 250

The placed top (T2) shows the eight partition abstracts, the central section
and the north and south station bands.

.. image:: kolding_feu_place.png
   :width: 800

Run T3 is the bench and the mutant check on the final RTL. The partition's
draw catches 27 of 30 mutants over all modules and 19 of 20 in control logic.
The top's draw catches 24 of 30 over all modules, below the bar of 26, and 18
of 20 in control logic. Its survivors are listed in ``signoff/pending``.

Runs P3 to P5 take the partition to GDS and through the full sign-off
command. P3 fails slack, routing, electrical and structure; P4 and P5 fix
those and fail only the clock check, because the tree of P4 clocks the north
port registers up to 54 ps after the mean. The top (T4) is built on P3's
views, so its partition level is P3. Its clock trees meet their budgets on
placement estimates, but global routing does not converge (record
``top_route``). T5 raises the south band to 27.0 um and routes globally
without overflow. P6 changes the partition's clock tree and passes the full
sign-off run. T6 rebuilds the top on P5's views
and T7 on P6's; both route globally without overflow, and T6's detailed
routing had 98 violations open after twelve iterations and 4.2 hours when
this table was written. T6 to T8 figures are on global-route parasitics, and
their DRC column counts the router's open violations. P7 sizes the
partition's core for the growth that P6 showed and routes at 52.5%
utilization. T8 repeats T7 with ``scan_en`` timed into the ``ring_clk``
flops; its first detailed-routing iteration left 26,933 violations, 94% of
them on M1 to M4, and it was stopped. T9 builds the top on P7's views with
M2 and M3 kept freer for the cell pins; it meets every mode and corner after
the tree; its repair in the incremental route stopped on a router fault,
and its figures are those of the second attempt, which repairs first and
routes again in full. Its first detailed-routing iteration left 16,270
violations, and routing had not ended when this table was written. P8
rebuilds P7 from the same files and passes its full sign-off run. T10
builds the top on P8's views and is the first routed top: it has a GDS and a
full sign-off run, which fails on the items in ``signoff/pending``; its
figures are the sign-off command's, on extracted parasitics, and its DRC
column counts the router's open violations. R1 is ``make signoff`` on a
clean checkout; its WNS and hold are its partition's sign-off figures, and
its DRC column the markers that the top's detailed route had left when the
run was stopped (record ``make_signoff``). X1 and X1g run the top's later
stages again from R1's placed database with the changes that R1's times
called for; X1's figures are on global-route parasitics, X1g's the
sign-off command's, whose verdict failed only on two pending rows that no
longer had a failure under them and on the recorded wire length (record
``make_signoff``). R2 is the ``make signoff`` run of release 1.0 on a clean
clone of commit ``a4496fb``: its WNS and hold are the top's sign-off
figures (the partition's: +15.0 and +4.5 ps, as in R1), its DRC column
the top's router markers (record ``make_signoff``). R3 and R4 are
``make signoff`` runs judged against R2's figures, and their columns are
taken in the same way. The picture below is R2's routed partition.

.. image:: feu_channel_route.png
   :width: 250

The congestion map of T4's second global route shows the overflow in the
south band and over the lower part of the partitions nearest the center.

.. image:: kolding_feu_congestion.png
   :width: 800

