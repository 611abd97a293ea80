Top-level sign-off: run T10
===========================

Run T10 is the first full sign-off run of the top (``signoff run
signoff/kolding_feu.toml -D build=build/kolding_feu_t10 -j 7 --record``),
on T10's routed database without the ECO stage (record ``top_route``), on
the views of partition run P8 and P8's own sign-off report. A first
attempt was stopped after 14 minutes: the copied build folder lacked the
synthesized netlist (``gatesim`` stopped on the missing ``files.synth``),
and ``crossings`` failed with 1,081 crossings in the functional mode and
1,085 in shift mode that had no ``[[crossing]]`` entry, since the top's
configuration listed only the raw resets in the functional mode. The
configuration now lists the ring node's two handshakes and the core reset
flag (four synchronized request and acknowledge flops and ``core_reset``,
each through ``feu_sync``; the held configuration words and the status
capture as qualified data) and the raw resets in shift mode, and the run
was started again.

Results
-------

The run ended in 63 minutes with SIGNOFF FAIL: 21 checks passed, six
failed (``rtl``, ``ir``, ``drc``, ``lvs``, ``slack``, ``electrical``), and
``routing`` and ``mutants`` are open, since ``signoff/pending`` lists them.
It wrote its figures to ``runs/signoff.csv``.

==============  =======  =====================================================================
Check           Verdict  Figure or first miss
==============  =======  =====================================================================
lock            PASS
size            PASS
design          PASS
structure       PASS
equiv           PASS     routed netlist equal to the synthesized one
bench           PASS
coverage        PASS
crossings       PASS     9 of 9 items, with the new entries
gatesim         PASS     20 of 20
grid            PASS
power           PASS
placement       PASS
macros          PASS
parasitics      PASS
corners         PASS
clocks          PASS     16 of 16
constrained     PASS
exceptions      PASS
sdc             PASS
lvs             FAIL     7 shorts, the router's leftovers in the central section's column at
                         x = 434 um (one to VDD)
electrical      FAIL     slew: 474 pins over 320 ps at SS, worst 490.7 ps into
                         ``u_ring_node/capture[336]``; 7 at TT, 2 at FF
slack           FAIL     setup -9.3 ps at SS (4 endpoints, ``pt_ready`` into the point FIFO);
                         hold -12.1 ps at FF in both modes (130 and 131 endpoints, worst
                         ``scan_in[20]`` to ``u_channel_5/scan_in[0]``), -1.1 ps and -9.3 ps at
                         TT
rtl             FAIL     170 registers differ from the RTL, 329 unmatched and one undecided,
                         all but ten in the pair solver
ir              FAIL     3.76% on VDD and 3.81% on VSS against 2%, worst at ``u_channel_6``
                         (710.8, 117.7)
routing         OPEN     4 of 20 items pass: the router's 135 leftovers, 87 of them Rect Only
                         on the station and central feeds on M4 to M6, the rest spacing,
                         end-of-line and cut spacing in the central column at x = 434 um
drc             FAIL     3 of 11 items pass: 'may not bend' on M4 (14) and M5 (8), widths
                         that are an even multiple of the minimum on M4 (7), M5 (6) and M6
                         (6), all on the double-width trunk and feed wires, and M4 and V4
                         spacing (5) in the central column at x = 434 um
mutants         OPEN     24 of 30 caught over all modules (bar 85%, 80%), one more proved
                         equivalent; control logic passes
==============  =======  =====================================================================

The ``rtl`` miss stands beside a pass of ``equiv``, which proves the routed
netlist equal to the synthesized one, so the difference lies between the
RTL and the synthesized netlist as the check reads them. The unmatched
registers, such as ``u_pair_solver.best_magnitude``, are present in the
synthesized netlist under their RTL names (``best_magnitude[0]$_DFFE_PP_``);
why the check does not match them has not been found. The top's RTL
comparison had not been run before this run.

The IR drop is that of the top's grid with the partitions' currents; the
partition alone drops 0.41% (P8). The top's grid has not been sized for
this yet.

Own checks on T10
-----------------

The project's own checks ran on T10's final netlist, SPEF and database with
P8's (``make -k flat-timing flat-clock hold-vt-top channel-width
scan-sim-top`` with ``TOP_NETLIST``, ``TOP_SPEF`` and ``TOP_DB`` of
``build/kolding_feu_t10/final``):

==========================  ==================================================  =======
Key                         Figure                                              Verdict
==========================  ==================================================  =======
flat_setup                  -18.0 ps at SS, functional mode, 4 endpoints;       FAIL
                            +58.6 ps in shift mode
flat_hold                   -7.5 ps at FF in both modes, 20 endpoints;           FAIL
                            +11.7 ps at SS
flat_clock_insertion        433.3 ps at SS, 294.0 ps at FF (limit 600)          PASS
flat_clock_skew             83.8 ps at SS, 77.8 ps at FF (limit 100)            PASS
hold_buffer_area_top        5.52% of the cell area, 5,088 buffers               PASS
vt_mix_top                  13.67% SLVT                                         PASS
channel_width               10.064 um (limit 12)                                PASS
scan_shift_top              35 chains, 33,604 flops, 8,832 cycles at 10 ns      PASS
==========================  ==================================================  =======

The flat clock's latest sink at SS is a flop of south station 3, one of the
stations clocked late in the routing; its widest pair is a point FIFO entry
register against that flop. As a probe before routing, the same flat
scripts ran on T10's global-route database with parasitics estimated from
the global route; they gave setup +11.4 ps and hold +9.1 ps at SS, hold
-9.4 ps at FF, insertion 454.2 ps and skew 68.3 ps at SS. That probe is not
a check result.

The ``drc`` miss shows that the double-width rule on the clock trunk and
station feeds cannot stand in ASAP7: the deck forbids a width that is an
even multiple of the minimum, and bends in such wires, which are also the
router's Rect Only leftovers. The trunk and feeds need another width or
spacing only.


RTL comparison of the pair solver (after T10)
---------------------------------------------

Run T10's ``rtl`` check proved every output, clock, reset and macro input of
the routed top equal to the RTL, but failed on register correspondence::

  499 of 9831 registers' next states differ from the RTL: u_pair_solver.beam[0],
  u_pair_solver.beam[1], u_pair_solver.beam[2], u_pair_solver.limit[0],
  u_pair_solver.limit[10] and 494 more
  30 registers of the RTL have no partner: solver_credit[6], solver_credit[5], ...
  41 registers of the final netlist have no partner:
  u_pair_solver.gen_beam[0].head[0], u_pair_solver.gen_beam[0].head[1], ...

Cause
~~~~~

The list of points gives ``u_pair_solver.state[0]`` to ``state[3]`` as
different and ``state[4]`` to ``state[15]`` as present only in the netlist.
Yosys had extracted the solver's 4-bit state register as a state machine
(``FSM_RECODE pass (re-assigning FSM state encoding)`` in
``1_2_yosys.log``) and recoded its 16 states to one-hot. The 16 new flops keep
the name ``state`` (``\state[15]$_DFF_P_``). It is the only recoded register of
the top. The check paired the netlist's ``state[0]`` to ``state[3]`` by name with
the RTL's binary bits, and every solver register whose next state reads the
state then differed. The credit registers, the head pointers and the south
stations' credit valid bits failed through the same pairing.

The partition's sequencer is recoded in the same way, and its own run
matches it.

Fix
~~~

Synthesis of the top sets ``fsm_encoding`` to ``none`` on the solver's state
register before Yosys runs (``flow/kolding_feu/synth_attributes.tcl``, read
through ``SYNTH_CANONICALIZE_TCL``). The register keeps its RTL encoding of
four flops, and the RTL is unchanged. The top was synthesized again alone, its
netlist was loaded into a database without placement, and only the ``rtl``
check was run on it (``--only rtl -D build=...``).

The table compares the two runs of the check.

===============================  ==========================  ===========================
Figure                           T10, routed                 new synthesis, unplaced
===============================  ==========================  ===========================
``state`` flops                  16, one-hot                 4, binary
cells, area                      23,030, 4,071.9 um2         22,971, 4,067.6 um2
registers                        499 differ, 1 undecided     9,853 of 9,854 proved
registers without a partner      30 in the RTL, 41 in the    none
                                 netlist
random runs                      not run                     0 differences in 64 runs
                                                             of 20,000 cycles
check time                       1,459 s                     85 s
===============================  ==========================  ===========================

The one point left to the random runs is ``u_pair_solver.best_magnitude[17]``.
The check now reports that nothing fails under the pending row
``kolding_feu:rtl:registers``, which goes when a routed run passes.

Not checked
~~~~~~~~~~~

The routed top has not been rebuilt on the new netlist, so ``equiv``, timing
and the whole sign-off run are still to be run on it. The binary state decode
has not been timed.

Top-level sign-off: run T13
---------------------------

Run T13 (``signoff run signoff/kolding_feu.toml -D build=build/kolding_feu_t13
--out build/signoff/kolding_feu_t13 -j 12 --record``) judges T13's database
taken to the final stage from detailed routing without the ECO stage
(``TOP_FINAL_FROM=route``), on P8's views and P8's own report. It ended in
37 minutes with SIGNOFF FAIL: 21 checks passed, three failed and five are
open. The three failures are items that no longer fail while
``signoff/pending`` still listed them (register correspondence, hold at FF
and TT in both modes, and DRC), and those rows are now removed, with the
setup miss the only one left open in ``slack``. Its figures are in
``runs/signoff.csv``.

The table compares the items that failed on T10.

==============  ========================================  ==========================================
Check           T10                                       T13
==============  ========================================  ==========================================
rtl             499 registers differ or unmatched         9,853 of 9,854 registers proved, one on
                                                          20,000 random cycles
drc             46 (width and bends of the double-width   none in the 401 windows drawn
                trunk and feeds, central column)
lvs             7 shorts                                  1 short (central column, x = 434.3 um)
routing         135 router violations                     9, all in the central column
slack setup SS  -9.3 ps, 4 endpoints                      -16.7 ps, 12 endpoints (pt_ready to the
                                                          point FIFO)
slack hold FF   -12.1 ps, 130 endpoints                   +2.4 ps
electrical      474 pins over the slew limit at SS        19 pins (worst 418.8 ps), TT and FF pass
ir              3.76% VDD, 3.81% VSS (lumped)             3.76%, 3.81% (lumped, the same figure)
==============  ========================================  ==========================================

The setup miss follows from the clock: the point FIFO's registers are
clocked 46 ps before the stations' mean (record ``top_route``, run T13),
and ``pt_ready``'s budget counts from that mean. The ``routing`` item also
lists, on both runs, VSS's M2 rail on each partition's south edge
(y = 27.005 um) over the partition's M2 obstruction, eight shorts that the
T10 record did not name.

Own checks on T13
~~~~~~~~~~~~~~~~~

The own checks ran on T13's final netlist, SPEF and database
(``CHECK_DIR=build/checks_t13``). The first scan trace compared the
netlist's chains with the main build folder's chain list, which belongs to
another netlist, and failed on three chains; with
``TOP_CHAINS=build/kolding_feu_t13/scan/chains.txt`` it passed.

==========================  ==================================================  =======
Key                         Figure                                              Verdict
==========================  ==================================================  =======
flat_setup                  -16.4 ps at SS, func, 12 endpoints, TNS -127.3 ps   FAIL
flat_hold                   +2.4 ps at FF, +16.7 ps at SS, both modes           PASS
flat_clock_insertion        425.2 ps at SS, 295.5 ps at FF                      PASS
flat_clock_skew             65.7 ps at SS, 75.1 ps at FF                        PASS
hold_buffer_area_top        7.52%, 7,319 buffers                                PASS
vt_mix_top                  12.11% SLVT                                         PASS
channel_width               10.064 um                                           PASS
top_ir_drop                 0.68% VDD, 0.79% VSS (T10: 0.69%, 3.57%)            PASS
scan_shift_top              35 chains, 33,592 flops, 8,820 cycles at 10 ns      PASS
==========================  ==================================================  =======

Top-level sign-off: runs T15 and T15H
-------------------------------------

Run T15 (``signoff run signoff/kolding_feu.toml -D build=build/kolding_feu_t15
--out build/signoff/kolding_feu_t15 -j 12 --record``) judges T15's
database through the ECO stage as it was then, with no hold step (record
``top_route``). It ended in about 44 minutes with SIGNOFF FAIL: hold at FF missed
by 2.7 ps in both modes on four scan-in pins of the point FIFO's output
registers (TNS -4.8 ps), and four pending rows no longer failed (setup at
SS, slew, the LVS short and routing), which are now removed. Setup at SS
passed with +19.3 ps.

Run T15H judges the same routed database after the ECO stage's hold step
(29 point FIFO flops one flavour slower), by the same command with
``build=build/kolding_feu_t15h``. It ended in about 49 minutes with SIGNOFF OPEN:
27 checks passed and two are open, both on rows of ``signoff/pending``;
``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record`` had nothing
to judge. Its figures are in ``runs/signoff.csv``.

==============  ========================================  ==========================================
Check           T13                                       T15H
==============  ========================================  ==========================================
slack setup SS  -16.7 ps, 12 endpoints                    +19.3 ps (``pt_ready`` to
                                                          ``u_point_fifo/pt_data[47]``)
slack hold FF   +2.4 ps                                   +2.1 ps, both modes
electrical      19 pins over the slew limit at SS         0 (worst 284.2 ps against 320 ps)
lvs             1 short                                   no short, no open
routing         9 router violations                       pass, 0 violations as the command reads
                                                          them
drc             none in the 401 windows drawn             none in the 401 windows drawn
clocks          pass                                      pass; clk port skew 34.5 ps at SS
ir              3.76% VDD, 3.81% VSS (lumped)             3.76%, 3.81% (lumped, the same figure)
mutants         24 of 30, 19 of 20                        24 of 30, 19 of 20 (the same draw)
==============  ========================================  ==========================================

The router's own report keeps one M2 spacing fault on a clock net with a
double-spacing rule (record ``top_route``); the command's routing check
holds nets with such a rule to the LEF's spacing. The ``drc`` deck ran on
401 of the die's 2001 windows, as the command draws them. The two open
items stand in ``signoff/pending``: the top's mutant draw, and the ``ir``
item with its ``tool:`` reason, for which the own check ``top_ir_drop``
reads 0.72% on VDD and 0.79% on VSS on T15H (record ``own_checks``).

IR item run again with version 1.6d
-----------------------------------

The command's ``ir`` item was run again on T13's database with version
1.6d (``signoff run signoff/kolding_feu.toml -D build=build/kolding_feu_t13
--only power,ir --out build/signoff/t13_ir``): 236.49 mW, and a drop of
3.7576% on VDD and 3.8061% on VSS at ``u_channel_6``, the figures of the
full run to the last digit. The ``tool:`` row stays.

Top-level sign-off: run T16
---------------------------

Run T16 is judged by ``signoff run signoff/kolding_feu.toml -D
build=build/kolding_feu_t16 -D channel=build/feu_channel_p9 -D
channel_report=build/signoff/feu_channel_p9/report.json -j 11 --record``,
on the ECO and final stages' database (record ``top_route``) with P9's
final views. The first run (``--out build/signoff/kolding_feu_t16``, 39
minutes) ended with SIGNOFF FAIL: its failures were the ``electrical`` and
``clocks`` slew items below, which had no pending row when it started, and
the die goal's pending row, under which nothing failed any more (185,537
um2 against 187,500 um2). The rows were then written (``signoff/pending``)
and the die row removed, and the run was made again with ``--out
build/signoff/kolding_feu_t16_2``, 40 minutes): SIGNOFF OPEN, 25 checks
passed and four open, each on a row of ``signoff/pending`` (mutants, ir,
clocks, electrical); ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and
``record`` had nothing to judge. Its figures are in ``runs/signoff.csv``.

==============  ========================================  ==========================================
Check           T15H                                      T16
==============  ========================================  ==========================================
slack setup SS  +19.3 ps (``pt_ready`` to                 +20.5 ps (``pt_ready`` to
                ``u_point_fifo/pt_data[47]``)             ``u_point_fifo/pt_data[24]``)
slack hold FF   +2.1 ps, both modes                       +2.2 ps, both modes, inside the pair
                                                          solver
electrical      0 (worst 284.2 ps against 320 ps)         3 pins over 320 ps at SS (worst 336.4 ps),
                                                          2 at TT and FF: open
clocks          pass; clk port skew 34.5 ps at SS         clock slew 65.05 ps at TT on 6 of 9,852
                                                          pins (limit 60): open; clk port skew
                                                          28.1 ps at SS
routing         pass, 0 violations as the command reads   pass, 0 shorts, 0 opens, 0 violations
                them
drc             none in the 401 windows drawn             none in the 379 windows drawn
ir              3.76% VDD, 3.81% VSS (lumped)             2.97% VDD, 3.07% VSS (lumped): open,
                                                          ``tool:``
mutants         24 of 30, 19 of 20                        24 of 30, 19 of 20 (the same draw): open
goals           die 191,523 um2 over 187,500              die 185,537 um2: pass
power           236.56 mW                                 238.01 mW
==============  ========================================  ==========================================

The router's own report of T16 is empty, and the command's routing check
finds no short, open or rule violation. The ``ir`` item's ``tool:`` row
stays: run again on T16 the command reads 2.97% on VDD and 3.07% on VSS,
which the own check's lumped model gives to the same digits, while the own
check's spread model (``top_ir_drop``) reads 0.83% and 0.74% (record
``own_checks``). The slew misses are new with T16: the data pins' drivers
are SLVT already, so the ECO stage's swaps cannot mend them, and the
clock pins are the leaves of one pair solver entry tree, which the flow
does not judge at TT. Neither has had a repair attempt yet.

Top-level sign-off: run T16E
----------------------------

Run T16E (record ``top_eco``: T16's routed database after the ECO stage's
clock balance, 105 flavour swaps, no new cell) is judged by ``signoff run
signoff/kolding_feu.toml -D build=build/kolding_feu_t16n -D
channel=build/feu_channel_p9 -D
channel_report=build/signoff/feu_channel_p9/report.json --out
build/signoff/kolding_feu_t16e -j 8 --record`` (57 minutes, beside the own
checks and the views): SIGNOFF OPEN, 25 checks passed and four open, each
on a row of ``signoff/pending`` (mutants, ir, clocks, electrical);
``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record`` had
nothing to judge. Its figures are in ``runs/signoff.csv``. An earlier run on
the attempt with slew repeaters (``build/signoff/kolding_feu_t16z``,
stopped after its routing item) failed the routing check on three
corner-spacing markers, and is not a sign-off of T16E.

==============  ==========================================  ==========================================
Check           T16                                         T16E
==============  ==========================================  ==========================================
slack setup SS  +20.5 ps                                    +20.9 ps
slack hold FF   +2.2 ps, both modes                         +2.1 ps, both modes
clock skew      99.8 ps (the command's reading)             54.7 ps
port skew       clk 28.1 ps at SS (57.3 ps in shift)        clk 24.8 ps at SS (34.2 ps in shift)
electrical      3 pins over 320 ps at SS (worst 336.4 ps),  the same 3 pins (336.4 ps), 2 at TT and
                2 at TT and FF: open                        FF: open
clocks          clock slew 65.05 ps at TT on 6 of 9,852     clock slew 64.109 ps at TT on 5 of 9,852
                pins: open                                  pins: open
routing         pass, 0 shorts, 0 opens, 0 violations       pass, 0 shorts, 0 opens, 0 violations
drc             none in the 379 windows drawn               none in the 379 windows drawn
ir              2.97% VDD, 3.07% VSS (lumped): open,        2.97% VDD, 3.07% VSS (lumped): open,
                ``tool:``                                   ``tool:``
mutants         24 of 30, 19 of 20: open                    24 of 30, 19 of 20 (the same draw): open
goals           die 185,537 um2: pass                       die 185,537 um2: pass
power           238.01 mW                                   238.00 mW
==============  ==========================================  ==========================================

The clock balance took the command's clock skew from 99.8 to 54.7 ps and
the flat own check's from 125.0 to 88.8 ps at SS. The clock slew item stays
open on the one pair solver leaf whose slew is its wire's, and the data
slew item on the three long single-load wires; record ``top_eco`` gives the
attempts on each.

IR item run again on T16E
-------------------------

The command's ``ir`` item was run again on T16E's database with version
1.6d (``signoff run signoff/kolding_feu.toml -D
build=build/kolding_feu_t16n -D channel=build/feu_channel_p9 -D
channel_report=build/signoff/feu_channel_p9/report.json --only power,ir
--out build/signoff/kolding_feu_t16e_ir -j 2``, 10 minutes): 238 mW, and a
drop of 2.9697% on VDD at ``u_channel_5`` and 3.0736% on VSS at
``u_channel_1``, the full run's figures to the last digit (SIGNOFF PARTIAL,
the item open on its pending row). Its configuration keys (``signoff help
layout``, section ``ir``) still offer no way to spread a hardened block's
current along its straps, so the ``tool:`` row stays.

Top-level sign-off: run R2 (release 1.0)
----------------------------------------

Run R2 is the ``make signoff`` run of release 1.0 (record
``make_signoff``). Its step 4 ran ``signoff run signoff/kolding_feu.toml
-D build=build/kolding_feu -D channel=build/feu_channel -D
channel_report=build/signoff/feu_channel/report.json --out
build/signoff/kolding_feu -j 12 --record`` in the run's clone (40.3
minutes, beside the own checks): SIGNOFF OPEN (not signed off), 26 checks
passed and two open, each on its row of ``signoff/pending``; none failed.
``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record``
had nothing to judge. Its figures are in ``runs/signoff.csv``.

==============  ==============================================================
Check           R2
==============  ==============================================================
slack           36 of 36 items; setup +29.7 ps at SS, hold +2.0 ps at FF,
                setup +74.0 ps in shift
clocks          16 of 16 items; clock slew 38.41 ps at TT, port skew 11.3 ps
                (``clk``, func, SS) and 23.7 ps (shift)
electrical      13 of 13 items; worst data slew 0.2799 ns at SS
routing         0 shorts, 0 opens, 0 violations
drc             none in the 379 windows drawn
lvs             7 of 7 items
ir              2.9706% VDD at ``u_channel_5``, 3.0744% VSS at ``u_channel_1``
                (lumped): open, ``tool:``
mutants         24 of 30 (80% against 85%), 19 of 20 in control: open
goals           die 185,537 um2: pass
power           238.02 mW
==============  ==============================================================

Every figure equals X1g's (record ``make_signoff``). The ``ir`` item was
tried again in this run with the command's version 1.6d: its figures are
those of T16E and X1g to four digits, and its configuration keys still
offer no way to spread a hardened block's current, so the ``tool:`` row
stays, with the own check ``top_ir_drop`` (0.85% VDD, 0.79% VSS) standing
in.
