Setup reading of the routed top: run T15H
=========================================

On run T15H the worst setup path of the top is the same in every reading,
``pt_ready`` into ``u_point_fifo/pt_data[47]$_DFFE_PP_`` at SS, but its slack
was +13.7 ps in the ECO stage and in the flat own check, +30.4 ps in the final
stage's report (``final/timing_func.rpt``) and +19.3 ps in the sign-off
command. Each reading was repeated on T15H's databases in a session of its own
and traced with ``report_checks -format full_clock_expanded``.

Cause
-----

The data path, the capture clock and every setting other than one are the
same in all four readings. From ``pt_ready (in)`` to the D pin each cell has
the same slew, load and delay to 0.1 ps, the capture clock reaches the flop
at 381.0 ps through the central section's delay chain, the uncertainty is
30.0 ps, the reconvergence pessimism 0.0 ps and the setup time 28.1 ps. Every
reading uses the SDC's 5% derates on cells and nets, propagated clocks,
the SS view of the partition and path pessimism removal at its default
(``same_pin``). The final stage's SPEF and the command's own extraction give
the same delays. The command's copy of the sequential Liberty, whose clock
gates drop their ``when`` conditions, clocks the same 8,627 registers as the
kit's.

The difference is the reference register of the port delays. The SDC counts
the 500 ps input delay of ``pt_ready`` from ``at_mean_arrival clk``, which
takes the register whose clock arrival, early and late averaged, lies
nearest the mean over every register of the session and every loaded
corner. The setup path then starts at that register's late arrival, which
lies 28 to 33 ps above the average depending on the branch, so two registers
equally near the mean can move the slack by several picoseconds. The four
sessions chose four registers:

======================  ==========================  ===============================================  ==========  ========
Reading                 Arrivals seen by the SDC    Reference register (``CLK`` pin)                 Late at SS  Slack
======================  ==========================  ===============================================  ==========  ========
ECO stage               SS and FF, extracted        ``u_point_fifo/gen_entry[26].entry_data[54]``    423.3 ps    +13.7 ps
flat own check          SS, both levels flat        ``u_pair_solver/gen_beam[1].gen_entry[4]``       423.3 ps    +13.7 ps
                                                    ``.payload[34]``
final stage's report    SS and FF, no parasitics    ``u_ring_node/capture[498]``                     406.5 ps    +30.4 ps
sign-off command        SS alone, extracted         ``u_south_3/data_out[77]``                       417.6 ps    +19.3 ps
======================  ==========================  ===============================================  ==========  ========

The final stage's report read the SDC before the SPEF, so the register was
chosen on arrivals without wire delay. With SS alone and the same order the
slack is +30.5 ps (``u_ring_node/capture[513]``), so the order accounts for
+11.2 ps of the +11.1 ps gap and the second corner for -0.1 ps. The ECO stage
reads the SPEF first, but with SS and FF loaded together the register is the
one nearest both means (0.8 ps off at SS, 0.7 ps at FF), whose late arrival is
5.7 ps above that of the register nearest the SS mean alone, so it reads
5.6 ps low. The flat check loads SS alone, but its mean runs over the 32,403
registers of both levels (391.2 ps against 389.6 ps over the top's 8,627),
because the partitions are no longer blocks there. Its register's late
arrival is also 423.3 ps, so it also reads 5.6 ps low.

With SS alone, the SPEF read before the SDC and again after it, as in the
command's own script, a session chooses ``u_south_3/data_out[77]`` and reads
+19.3 ps. At FF it chooses ``u_north_7/data_out[10]``, as the command does.

Change
------

``corner_timing.tcl``, which writes the timing reports of the tree and final
stages, now runs itself once for each corner. Each session loads only its
own corner (``corners.tcl`` takes ``session_corners``, which is SS and FF when
unset, so every other stage is unchanged), reads the parasitics, then the
SDC, then the parasitics again, and writes ``timing_MODE_ss.rpt`` or
``timing_MODE_ff.rpt`` with both checks, full clock paths and the reference
registers. The calling session joins the two tables into
``timing_MODE.rpt``. The final stage's own script, ``final.tcl``, is
unchanged: its only timing output is the clock arrival report, which takes no
port delay.

Readings
--------

The timing part of the final stage was rerun on hardlinked copies of T15H's
final database and SPEF in ``build/setup_reading/kolding_feu_t15h``. The
readings before and after the change compare with the sign-off command's run
on T15H as follows.

=======  ========  ==========  ==========  ==========
Mode     Check     Before      After       Sign-off
=======  ========  ==========  ==========  ==========
func     SS setup  +30.4 ps    +19.3 ps    +19.3 ps
func     SS hold   +21.1 ps    +21.1 ps    +21.1 ps
func     FF setup  +228.2 ps   +219.4 ps   +219.4 ps
func     FF hold   +2.1 ps     +2.1 ps     +2.1 ps
shift    SS setup  +71.3 ps    +60.2 ps    +60.2 ps
shift    SS hold   +21.1 ps    +21.1 ps    +21.1 ps
shift    FF setup  +374.1 ps   +365.3 ps   +365.3 ps
shift    FF hold   +2.1 ps     +2.1 ps     +2.1 ps
=======  ========  ==========  ==========  ==========

The worst functional path at SS now equals the command's ``setup.rpt`` line
for line (47 lines, every time equal to 0.1 ps). The tree stage's report
was also rerun on T15H's tree database with placement estimates (setup
+21.9 ps at SS, hold +4.0 ps at FF); no earlier reading of that database was
kept to compare with.

Not changed or not run
----------------------

The ECO stage now chooses its faster swaps (setup paths and slew drivers)
in a session of SS alone, with the SPEF read before and after the SDC, and
then runs itself again on both corners with those swaps for the hold work,
whose 25 ps setup reserve is read with the shared register and so about
5.6 ps low, on the safe side. Rerun on a copy of T15H's routed database
(``build/eco_test``), the first session reads setup +19.3 ps, the command's
figure, and swaps nothing faster; the second reads +13.7 ps and makes the
same 29 hold swaps as T15H, ending at hold +2.1 ps. The flat check's port
delays still count from the mean over the registers of both levels, not of
the top alone, and keep that difference.

The final stage's fill, extraction and clock report were not rerun. The command also times TT, which the flow's reports do not.
