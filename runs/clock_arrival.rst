Clock arrival report
====================

The report of release 1.0 is that of run R2, in the last section. The
sections before it give earlier runs' reports, first that of runs T15H
and P8.

The clock arrival report is handed over with the views. ``make views``
writes it as ``clock_arrival.rpt`` in the views folder. It gives the arrival
of ``clk`` at the clock pin of each of the eight partitions and of each of
the 32 SRAMs at SS and FF, flat across both levels with extracted
parasitics, propagated and without derates, and beside each SRAM pin the
arrival that the partition's own extraction gives. The flat figures come
from the sessions of the own check ``flat_clock`` (``scripts/flat_clock.tcl``)
on the routed top of run T15H with the eight copies of partition run P8.
The partition's own figures come from P8's clock report
(``flow/feu_channel/clock_report.tcl``), which counts from the partition's
``clk`` pin without a driving cell. The report below was made with::

   make views VIEWS_DIR=build/views_work/views TOP_BUILD=build/kolding_feu_t15h \
        CHANNEL_BUILD=build/feu_channel TOP_RUN=T15H CHANNEL_RUN=P8

Insertion and skew
------------------

Insertion delay and skew are taken over every core sink of ``clk``, which
are 32,403 register clock pins of both levels, 32 of them SRAM clock pins.
The limits are the specification's.

======  =========  ===============  ==========  =========  ===================================================
Corner  Insertion  Limit            Earliest    Skew       Latest sink
======  =========  ===============  ==========  =========  ===================================================
SS      435.3 ps   600 ps, 100 ps   354.0 ps    81.3 ps    ``u_point_fifo/gen_entry[21].entry_data[18]$_DFF_P_``
FF      294.1 ps   600 ps, 100 ps   221.6 ps    72.6 ps    ``u_channel_5/u_sequencer/results[63]$_DFFE_PP_``
======  =========  ===============  ==========  =========  ===================================================

Partition pins
--------------

The partition pin is read at the first cell input behind it, the
partition's root buffer, as the flat script reads it. This is 7.8 ps after
the pin itself at SS, where the top's final stage of T15H gives 205.9 to
225.7 ps. The eight pins spread over 19.8 ps at SS and 16.6 ps at FF
against the plan's 20 ps.

===============  ========  ==========  ========  ==========
Pin              SS (ps)   SS offset   FF (ps)   FF offset
===============  ========  ==========  ========  ==========
u_channel_0/clk  213.7     -9.9        145.0     -8.3
u_channel_1/clk  213.7     -9.9        144.9     -8.4
u_channel_2/clk  222.4     -1.2        152.3     -1.0
u_channel_3/clk  221.9     -1.8        151.9     -1.5
u_channel_4/clk  232.6     +9.0        160.7     +7.4
u_channel_5/clk  233.5     +9.9        161.5     +8.2
u_channel_6/clk  226.4     +2.8        155.8     +2.5
u_channel_7/clk  224.8     +1.1        154.3     +1.0
===============  ========  ==========  ========  ==========

SRAM clock pins
---------------

Every copy has the same tree, so each bank's pin sits at the same place in
all eight partitions, within 0.3 ps. The table gives each bank's range over
the eight copies: its offset from the partition's flop mean, flat, and its
arrival from the partition's ``clk`` pin, flat and in the partition's own
extraction.

====  ============  ============  ===============  =======  ===============  =======
Bank  Offset SS     Offset FF     SS flat (ps)     SS own   FF flat (ps)     FF own
====  ============  ============  ===============  =======  ===============  =======
0     +6.6          +7.4          182.0 to 182.2   180.5    122.6 to 122.8   124.6
1     -4.4          -2.8          171.8 to 172.0   169.5    112.9 to 113.1   114.4
2     -4.0 to -3.9  -0.4          171.3 to 171.5   169.9    114.7 to 114.9   116.8
3     -11.7 to      -7.1          163.9 to 164.2   162.2    108.3 to 108.5   110.1
      -11.6
====  ============  ============  ===============  =======  ===============  =======

Flat and own arrivals agree within 2.5 ps: flat is 1.4 to 2.5 ps later at
SS and 1.3 to 2.1 ps earlier at FF, which is what the top's leaf driver and
wire at the partition pin change. Bank 3 lies 11.7 ps before the flop mean
at SS, outside the plan's 10 ps, as the partition's own report of P8
already showed (-12.0 ps). Some lines of the report::

   pin                                         SS    offset        FF    offset
   u_channel_5/clk                          233.5      +9.9     161.5      +8.2
   u_channel_5/u_bank_0/u_macro/clk         415.6      +6.6     284.2      +7.4
   u_channel_5/u_bank_3/u_macro/clk         397.6     -11.6     269.9      -7.1

   pin                                   SS flat   SS own  SS diff  FF flat   FF own  FF diff
   u_channel_5/u_bank_3/u_macro/clk        164.1    162.2     +1.9    108.4    110.1     -1.7

Not covered: the TT corner, arrivals with the 5% derates, and the ring
clock, which the report gives only as a summary (1,225 sinks, skew 51.6 ps
at SS and 33.7 ps at FF). The budget lines that ``flat_clock.tcl`` prints
still carry an earlier plan's ranges (trunk 180 to 200 ps, sinks 360 to
430 ps).

Runs T16 and P9
---------------

The same report was made for the routed top of run T16 with the eight
copies of partition run P9::

   make views VIEWS_DIR=build/views_t16 TOP_BUILD=build/kolding_feu_t16 \
        CHANNEL_BUILD=build/feu_channel_p9 TOP_RUN=T16 CHANNEL_RUN=P9 \
        CHANNEL_LEF=build/feu_channel_p9/views/feu_channel.lef \
        CHANNEL_LIB=build/feu_channel_p9/views/feu_channel_ss.lib \
        CHANNEL_LIB_FF=build/feu_channel_p9/views/feu_channel_ff.lib \
        CHANNEL_ARRIVAL=build/feu_channel_p9/final/clock_arrival.rpt \
        CHANNEL_GDS=build/feu_channel_p9/final/feu_channel.gds

======  =========  ===============  ==========  =========  ===================================================
Corner  Insertion  Limit            Earliest    Skew       Latest sink
======  =========  ===============  ==========  =========  ===================================================
SS      463.8 ps   600 ps, 100 ps   338.8 ps    125.0 ps   ``u_pair_solver/gen_beam[0].gen_entry[5].payload[31]$_DFF_P_``
FF      292.6 ps   600 ps, 100 ps   225.2 ps    67.4 ps    ``u_channel_0/u_sequencer/results[445]$_DFFE_PP_``
======  =========  ===============  ==========  =========  ===================================================

Skew at SS is over the limit: the central section ends late against the
stations once extracted (record ``top_route``; ``signoff/pending``). The
eight partition pins lie at 212.2 to 228.8 ps at SS (spread 16.6 ps) and
144.9 to 159.4 ps at FF (14.5 ps). Every SRAM clock pin lies within -2.0 to
+1.2 ps of its partition's flop mean at SS and -4.3 to +3.1 ps at FF, within
the plan's 10 ps window in every partition. An excerpt for u_channel_0
(``build/views_t16/clock_arrival.rpt``)::

   pin                                         SS    offset        FF    offset
   u_channel_0/clk                          228.8      +6.8     159.4      +6.0
   u_channel_0/u_bank_0/u_macro/clk         409.5      +1.2     276.8      -0.9
   u_channel_0/u_bank_1/u_macro/clk         406.6      -2.0     279.8      +2.0
   u_channel_0/u_bank_2/u_macro/clk         407.6      -0.7     273.4      -4.2
   u_channel_0/u_bank_3/u_macro/clk         407.8      -0.8     280.9      +3.1

Runs T16E and P9
----------------

The report was made again for run T16E, T16 after the ECO stage's clock
balance (record ``top_eco``), with the same partition run::

   make -j1 views VIEWS_DIR=build/views_t16e TOP_BUILD=build/kolding_feu_t16n \
        CHANNEL_BUILD=build/feu_channel_p9 TOP_RUN=T16E CHANNEL_RUN=P9 \
        CHANNEL_LEF=build/feu_channel_p9/views/feu_channel.lef \
        CHANNEL_LIB=build/feu_channel_p9/views/feu_channel_ss.lib \
        CHANNEL_LIB_FF=build/feu_channel_p9/views/feu_channel_ff.lib \
        CHANNEL_ARRIVAL=build/feu_channel_p9/final/clock_arrival.rpt \
        CHANNEL_GDS=build/feu_channel_p9/final/feu_channel.gds

with ``-o`` for the databases of both levels up to T16E's final stage, so
that make takes them as they are.

======  =========  ===============  ==========  =========  ===================================================
Corner  Insertion  Limit            Earliest    Skew       Latest sink
======  =========  ===============  ==========  =========  ===================================================
SS      442.1 ps   600 ps, 100 ps   353.2 ps    88.8 ps    ``u_pair_solver/gen_beam[1].gen_entry[3].payload[31]$_DFF_P_``
FF      292.6 ps   600 ps, 100 ps   234.5 ps    58.0 ps    ``u_channel_0/u_sequencer/results[445]$_DFFE_PP_``
======  =========  ===============  ==========  =========  ===================================================

Both corners are within the limits. The earliest sink at SS is now a
partition register of beam 7; the latest is still in a pair solver entry
tree, 21.7 ps earlier than on T16. The partition pins and the SRAM clock
pins move by 0.1 ps at most from T16 (212.2 to 228.8 ps at SS, 144.9 to
159.4 ps at FF; SRAM pins 390.0 to 409.5 ps at SS, -2.0 to +1.2 ps and
-4.3 to +3.1 ps from their partition's flop mean), since the ECO changes no
cell on the trunk. Excerpt for
u_channel_0 (``build/views_t16e/clock_arrival.rpt``)::

   pin                                         SS    offset        FF    offset
   u_channel_0/clk                          228.8      +6.8     159.4      +6.0
   u_channel_0/u_bank_0/u_macro/clk         409.5      +1.1     276.8      -0.9
   u_channel_0/u_bank_1/u_macro/clk         406.6      -2.0     279.8      +2.0
   u_channel_0/u_bank_2/u_macro/clk         407.6      -0.7     273.3      -4.2
   u_channel_0/u_bank_3/u_macro/clk         407.8      -0.8     280.9      +3.1

Run R2 (release 1.0)
--------------------

The report of release 1.0 was made from run R2, the ``make signoff`` run
of commit ``a4496fb`` (record ``make_signoff``), in its clone, with the
partition views on which R2's top was built and timed::

   make views VIEWS_DIR=build/views_r2 TOP_RUN=R2 CHANNEL_RUN=R2 VIEW_THREADS=2 \
        CHANNEL_LEF=build/feu_channel/route_views/feu_channel.lef \
        CHANNEL_LIB=build/feu_channel/route_views/feu_channel_ss.lib \
        CHANNEL_LIB_FF=build/feu_channel/route_views/feu_channel_ff.lib \
        CHANNEL_ARRIVAL=build/feu_channel/route_views/clock_arrival.rpt \
        CHANNEL_FINAL_LIB=build/feu_channel/views/feu_channel_ss.lib \
        CHANNEL_FINAL_LIB_FF=build/feu_channel/views/feu_channel_ff.lib \
        CHANNEL_FINAL_ARRIVAL=build/feu_channel/final/clock_arrival.rpt

A dry run (``make -n``) showed first that make would run only the views'
sessions and rebuild nothing of either level.

======  =========  ===============  ==========  =========  ===================================================
Corner  Insertion  Limit            Earliest    Skew       Latest sink
======  =========  ===============  ==========  =========  ===================================================
SS      443.3 ps   600 ps, 100 ps   366.5 ps    76.9 ps    ``u_point_fifo/gen_entry[21].entry_data[58]$_DFF_P_``
FF      302.1 ps   600 ps, 100 ps   230.7 ps    71.3 ps    ``u_channel_6/u_sequencer/stream_count[8]$_SDFF_PP0_``
======  =========  ===============  ==========  =========  ===================================================

Both corners are within the limits, over all 32,403 core sinks of
``clk`` (32 of them SRAM clock pins). The eight partition pins lie at
224.9 to 234.8 ps at SS (spread 10.0 ps) and 154.8 to 163.0 ps at FF (8.2
ps), within the plan's 20 ps. The SRAM clock pins lie at 403.0 to 416.2 ps
at SS and 269.4 to 285.1 ps at FF, and within -1.5 to +2.1 ps of their
partition's flop mean at SS and -3.4 to +3.6 ps at FF, inside the plan's
10 ps window in every partition. Flat arrivals from the partition pin are
1.1 to 2.1 ps later than the partition's own extraction at SS and 1.8 to
2.6 ps earlier at FF. The ring clock has a tree of its own: 1,225 sinks,
skew 60.8 ps at SS and 41.8 ps at FF. Excerpt for u_channel_0
(``build/views_r2/clock_arrival.rpt``)::

   pin                                         SS    offset        FF    offset
   u_channel_0/clk                          227.1      -2.7     157.1      -1.8
   u_channel_0/u_bank_0/u_macro/clk         408.4      +2.1     274.5      -0.6
   u_channel_0/u_bank_1/u_macro/clk         405.2      -1.5     277.6      +2.1
   u_channel_0/u_bank_2/u_macro/clk         407.4      +1.4     271.6      -3.4
   u_channel_0/u_bank_3/u_macro/clk         406.9      +0.1     279.1      +3.6

   pin                                   SS flat   SS own  SS diff  FF flat   FF own  FF diff
   u_channel_0/u_bank_0/u_macro/clk        181.3    179.9     +1.4    117.4    119.9     -2.5

These figures equal those of the own checks ``flat_clock_insertion`` and
``flat_clock_skew`` on X1g (443.3 and 76.9 ps at SS, 302.1 and 71.3 ps at
FF), whose top stages R2 repeats. Not covered, as before: the TT corner,
arrivals with the 5% derates, and the ring clock beyond its summary.
