Kolding-FEU runs
================

Each run that decided something has a record in this folder. Figures are at
SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty. Placed timing
uses ideal clocks, and the two WNS figures of T2 are for func and shift. Overflow is that of global placement, since no run has been
routed yet.

====  ===========  ===============  =========================  =========  ===========  =======  ========  =====  ====================  ==================
Run   Level        Stage reached    RTL                        WNS (ps)   TNS (ps)     Hold     Overflow  DRC    Area                  Record
====  ===========  ===============  =========================  =========  ===========  =======  ========  =====  ====================  ==================
S1    feu_channel  synthesis        W 14, 16, 18, one stage    n/a        n/a          n/a      n/a       n/a    47,014 to 48,450      channel_sizing
                                                                                                                 cells
P1    feu_channel  detail place     W 16, one-stage products   -128.1     -7,965.8     n/a      n/a       n/a    53,096 cells,         channel_place
                                                                                                                 6,245.5 um2
P2    feu_channel  detail place     W 14, two-stage products   +11.7      0            -0.2     0.194     n/a    44,033 cells,         channel_place
                                                                                                                 5,453.4 um2
S2    kolding_feu  synthesis        as P2                      n/a        n/a          n/a      n/a       n/a    23,030 cells,         channel_sizing
                                                                                                                 4,071.9 um2
T1    kolding_feu  global place     as P2                      n/a        n/a          n/a      diverged  n/a    n/a                   top_place
T2    kolding_feu  detail place     as P2                      +0.3/+0.4  0            +9.3     0.097     n/a    27,863 cells          top_place
T3    both         bench, mutants   as P2                      n/a        n/a          n/a      n/a       n/a    pair 24,131 cycles,   yosys_read
                                                                                                                 pass 548 cycles
====  ===========  ===============  =========================  =========  ===========  =======  ========  =====  ====================  ==================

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

