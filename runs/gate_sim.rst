Scan shift and four-state simulations
=====================================

The scan shift simulation runs the gate-level netlists of both levels at
100 MHz on ``clk`` and ``ring_clk`` with ``scan_en`` high and both resets held
released. The routed netlists do not exist yet, so both runs used the placed
ones: ``build/feu_channel/place/feu_channel.v`` (46,287 instances) and a
netlist written from ``build/kolding_feu/place/kolding_feu.odb`` (31,514
instances), which instantiates the partition netlist eight times, 401,802
instances flat. The cell models are written from the SS Liberty of the kit by
Yosys at run time. The ICG cells, which Liberty describes by a state table, are
modelled by hand, and ``fakeram_256x64`` uses the kit model with its write
corrected from an OR to a plain write, as the sign-off bench does. Verilator
5.046 builds the bench with three threads.

Each chain is first traced through the netlist from ``scan_in`` to
``scan_out``, through buffers, inverters and partition instances, and the trace
is compared with the flow's own lists (``chains.rpt`` of the partition and
``chains.txt`` of the top). The simulation then measures each chain. It
flushes a constant, shifts a pseudo-random pattern of its own into every chain,
and takes the length and polarity from the first output change. The run starts
from random flop states and shifts 1,678 cycles at the partition and 8,832 at
the top, so every chain shows at least 129 bits of its pattern.

The measured chains are as follows. Every length and polarity equals the trace
and the flow's lists, and no chain has a wrong bit.

============  ======================  =====  =========  ==========
Chains        Domain                  Flops  Polarity   Shift
============  ======================  =====  =========  ==========
0 to 3        partition alone, clk    742    true       PASS
0 to 31       partitions at the top   742    true       PASS
32            top, clk                4318   true       PASS
33            top, clk                4319   inverting  PASS
34            top, ring_clk           1223   inverting  PASS
============  ======================  =====  =========  ==========

In the partition, 1,814 of the 2,968 scan flops are clocked through the
engine's clock gate, so the gate model and its ``SE`` pin are exercised.

Top netlist with three driven ports
-----------------------------------

``scan-sim-top`` fails on the trace, although every chain shifts correctly::

    FAULT kolding_feu: net scan_out[32] has 2 drivers (_16_/Y, <assign>/scan_out[32]457)
    FAULT kolding_feu: net scan_out[33] has 2 drivers (_17_/Y, <assign>/scan_out[33]458)
    FAULT kolding_feu: net scan_out[34] has 2 drivers (_18_/Y, <assign>/scan_out[34]459)
    TRACE FAIL: 35 chains, 33604 flops, 3 faults

The RTL ties ``scan_out[34:32]`` low, and the synthesized top drives them from
one ``TIELOx1`` (``_15_``) through three ``BUFx2`` cells. The top's scan script
moves each port onto its chain's last net, but it removes the old driver only
when that driver is a tie cell, so the three buffers stay behind on nets that
keep the names ``scan_out[32]`` to ``scan_out[34]``. In the database they load
nothing, but ``write_verilog`` prints those names as the port bits, so the
written netlist drives each of the three ports twice. Verilator lets the
``assign`` win, which is why the shift passes, while a four-state simulator or
any other tool that reads this netlist sees two drivers. The scan script of
the top must remove the buffers up to the tie cell, or the old nets
themselves. With the four cells deleted from a scratch copy of the netlist
the trace passes.

=============================  ==============  ============================
Top netlist                    Trace faults    Shift
=============================  ==============  ============================
as written from the database   3               35 of 35 chains PASS
``_15_`` to ``_18_`` deleted   0               not rebuilt (same chains)
=============================  ==============  ============================

The check on a broken netlist
-----------------------------

``scan-sim-broken`` writes a copy of the partition netlist in which the SI of
flop 100 of chain 2 (``u_mixer/word[55]``, counted from 0) is moved to the
net that feeds flop 99, so flop 99 drops out of the chain. The trace rejects
the copy, and the shift, checked against the intact netlist's chains, fails
on chain 2 alone::

    chain  2  length   741 (expected  742)  polarity inverting (expected true     )  pattern bits  130  errors    0  FAIL
    SCAN SHIFT FAIL: 1 of 4 chains failed

The target passes only when both checks fail and chain 2 is the only failing
chain.

Four-state simulation
---------------------

``four-state`` runs the top RTL in Icarus Verilog 13 with the same cell and
SRAM models. Every input and both clocks start unknown. Both resets are
asserted at 2.2 ns, held a little over the 40 ns minimum of the Kolding-FEU
specification, section 2.6, and released half a period before an edge of
their own clock. Each is then asserted once more alone in mid-traffic. The
valid inputs stay unknown up to the last edge at which the ports ignore them
(core edge 7 and ring edge 4 after the release), and all data inputs stay
unknown whenever their valid is low, as does ``pt_ready`` while ``pt_valid``
is low. The run covers 300 ``ring_clk`` and 3,000 ``clk`` cycles with samples
every 25 cycles, random seeds and random ring words.

From edge f+7 after a fall of ``rst_n`` and f+4 after a fall of
``ring_rst_n`` (specification, section 2.4) to the end, every edge checks
``pt_valid``, ``ring_out_valid``, ``ring_out_write`` and every ``scan_out``,
``pt_data`` and ``ring_out_*`` while their valid is high, and inside the
partitions ``res_valid`` and the ``ce_in`` and ``we_in`` pins of all 32 SRAMs
(``addr_in`` while ``ce_in`` is high). The results are as follows.

=========================  ===========  ============  ===============  ==========  ======
Run                        Core edges   Ring edges    SRAM accesses    Unknowns    Result
=========================  ===========  ============  ===============  ==========  ======
both resets                2,997        297           464              0           PASS
``rst_n`` never asserted   2,996        297           0                11,984      FAIL
``ring_rst_n`` never       2,997        296           464              20          FAIL
=========================  ===========  ============  ===============  ==========  ======

Without the ring reset the ring controls still settle, because each ring
output register copies its input, and the failure shows as read data from the
unreset status shadow. ``four-state-broken`` passes only when both runs fail.

Later netlists
--------------

The same targets were run on later netlists, with the chain lists of the runs
that made them.

==========================================  ==========================  ======
Netlist                                     Chains                      Result
==========================================  ==========================  ======
partition P6, final (``scan-sim-channel``)  4 of 742                    PASS
top T6, written from its global-route       35, partitions from P5's    PASS
database (``scan-sim-top``)                 final netlist
==========================================  ==========================  ======

In T6 the trace finds no fault, so the scan stage's fix of the doubly driven
``scan_out[34:32]`` holds, and chains 32 to 34 shift 4,318, 4,319 and 1,223
flops as listed. A first T6 run given the partition chain list of P3 instead
of P5's failed in the trace (chains 0 and 3 end on other flops), as it
should. T6's routed netlist does not exist yet.

Run times
---------

The build and run times on this machine, with three threads for the builds,
are listed below.

=========================  =================  ===========  ========  ==========
Target                     Verilator build    Peak memory  Shift     Shift peak
=========================  =================  ===========  ========  ==========
``scan-sim-channel``       107 s              0.75 GB      0.09 s    7 MB
``scan-sim-top``           352 s              3.9 GB       0.45 s    6 MB
``four-state`` (Icarus)    under 1 s          n/a          1.7 s     22 MB
=========================  =================  ===========  ========  ==========

The shift itself is fast because ``scan_en`` is a constant of the bench, so
Verilator removes the functional logic in front of every scan multiplexer.

Not covered
-----------

The routed netlists (clock tree, hold buffers, fill) have not been simulated,
and the partition chain report dates from global placement. Only the shift is
simulated, without a capture cycle and without ``scan_en`` switching, and the
cell models have no delay, so hold on the chains is left to static timing.
Verilator is two-state, so an undriven scan input shows as a stuck chain and
not as an unknown. In the four-state run no chirp pair completes, so
``pt_valid`` and ``res_valid`` are only checked low, and neither reset is
released within 100 ps of an edge.
