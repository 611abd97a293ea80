Hand-off views
==============

The views of release 1.0 are those of run R2, in the last section. The
sections before it record how the views were first made, on runs T15H
and P8, and the views of later runs.

``make views`` writes the hand-off views of both levels from their routed
runs, here top run T15H on partition run P8, into ``VIEWS_DIR`` (default
``build/views``). The build folders are make variables (``TOP_BUILD``,
``CHANNEL_BUILD``), and ``TOP_RUN`` and ``CHANNEL_RUN`` put the run names
into the headers. The run recorded here wrote into a folder of its own::

   make views VIEWS_DIR=build/views_work/views TOP_BUILD=build/kolding_feu_t15h \
        CHANNEL_BUILD=build/feu_channel TOP_RUN=T15H CHANNEL_RUN=P8 VIEW_THREADS=2

Make would otherwise rebuild both runs from synthesis, since their scripts
have changed since, so the run folders' final files were passed to make as
old files (``-o``). The views of each level are listed below.

==================================  ====================================================
File                                Source
==================================  ====================================================
``NAME.gds``, ``.def``, ``.v``      the run's final stage, copied
``NAME_ss.spef``, ``_tt``, ``_ff``  the run's extraction. ASAP7 has one set of rules, so
                                    the three are one file under three names
``NAME.lef``, ``NAME_CORNER.lib``   partition: the views that the top was built on
                                    (``channel-views``); top: ``flow/kolding_feu/views.tcl``,
                                    one OpenROAD session for each corner
``NAME_func.sdc``, ``_shift.sdc``   ``scripts/standalone_sdc.tcl`` from ``constraints/``
``clock_arrival.rpt``               flat and partition clock arrival (``runs/clock_arrival.rst``)
==================================  ====================================================

Timing model of the top
-----------------------

The top's SDC drives every input with BUFx2, ``clk`` and ``ring_clk``
included, and ``write_timing_model`` counts that driver into every arc.
The views script now leaves the clock ports out of ``set_driving_cell``
while it reads the SDC, since OpenSTA cannot remove a driving cell once it
is set. The partition's SDC already skips the clock's driver when the
views script sets ``timing_views``.

A comparison with flat timing (below) then showed every clock-to-output
arc 23 to 29 ps slower than flat. The views script had read the SPEF before
the SDC, whose ``set_load`` on the outputs the extracted output nets then
did not see. Neither the SDC's derates nor its clock uncertainty changed
the model at all, which was tried first. The SPEF is now read after the
SDC. The following table shows both changes on the SS model.

==============================  ================  ================  ================
Model at SS                     Clock driver,     No clock driver,  No clock driver,
                                SPEF first        SPEF first        SPEF after SDC
==============================  ================  ================  ================
``clk`` tree path, min and max  200.8, 435.3 ps   188.8, 420.0 ps   188.8, 420.0 ps
``smp_data[0]`` setup, hold     -11.5, +13.9 ps   +0.5, -1.4 ps     +0.5, -1.4 ps
``pt_ready`` setup, hold        -9.7, +13.1 ps    +2.2, -2.3 ps     +2.2, -2.3 ps
``pt_valid`` latest, earliest   +43.9, +67.0 ps   +28.5, +51.7 ps   -0.5, +26.9 ps
==============================  ================  ================  ================

The first row gives the model's own clock arcs, the others the model less
flat timing, from the comparison below.

Standalone SDC
--------------

The committed SDC sources the sign-off command's helper file and sets its
port delays against ``[at_mean_arrival clk]``, which returns
``-clock clk -reference_pin PIN`` for the register nearest the mean clock
arrival at every corner. The generator reads the SDC on the run's database
with its SPEF at SS, TT and FF, records what each helper call returns, and
writes the SDC again with the result in place of the call and without the
``source`` line. The header names the generator, the source, the database
and each replacement, with the mean arrival and the reference pin's
arrival at each corner as plain numbers.

===========  ========  =====================================================  ====================
Level        Clock     Reference register (its CLK pin)                       Mean SS, TT, FF (ps)
===========  ========  =====================================================  ====================
feu_channel  clk       ``u_capture/slot$_SDFFE_PP0P_``                        220.9, 164.8, 135.4
kolding_feu  clk       ``u_point_fifo/gen_entry[26].entry_data[54]$_DFF_P_``  389.6, 295.1, 242.5
kolding_feu  ring_clk  ``u_ring_node/shadow[915]$_DFF_P_``                    418.8, 322.0, 269.1
===========  ========  =====================================================  ====================

The means include the clock port's BUFx2, as the sign-off command reads
them. The port delays stay on the reference pin rather than on a number,
because a number holds at one corner only: the top's mean moves by 147 ps
from SS to FF.

Each standalone SDC is then read in OpenSTA on its level's view netlist,
the top's with the partition's view Liberty, with no helper loaded. The
check fails on an error, on a warning (a name that matches nothing) and on
a procedure that the SDC defines. All four files pass. On the bad inputs of
``make views-sdc-check-bad`` it fails as it must::

   CHECK standalone_sdc FAIL constraints/feu_channel_func.sdc
     procedure mean_clock_arrival defined by the SDC
     procedure at_mean_arrival defined by the SDC
   CHECK standalone_sdc FAIL build/views_work/views/bad/helper_call.sdc
     read_sdc stopped: Error: helper_call.sdc, 66 invalid command name "at_mean_arrival"

Accuracy of the top's SS model
------------------------------

The SS model of T15H was compared with flat timing of T15H and P8 (both
netlists, each level's extracted SPEF) on a few ports of each group. Both
sessions read the same short SDC: ``clk`` at 1 ns and ``ring_clk`` at 10 ns
on their ports, propagated, without a clock driver, BUFx2 on the other
inputs, 10 fF on the outputs, and zero input and output delays. The model
was placed in a wrapper netlist. For an input the table gives the setup and
hold constraint against the clock port (period less setup slack, and minus
hold slack), for an output the clock-to-output time of the latest and the
earliest path. A positive difference is a model later or stricter than flat
timing.

=================  ======  =============  ======  =============  ======
Port               Kind    Setup or max   Model    Hold or min    Model
                           flat (ps)      - flat   flat (ps)      - flat
=================  ======  =============  ======  =============  ======
smp_data[0]        in      -79.5          +0.5    139.2          -1.4
smp_data[96]       in      -76.1          +0.8    139.2          -1.7
smp_data[191]      in      -88.5          +0.9    144.8          -1.9
smp_valid          in      -138.5         +3.3    189.1          -3.8
seed_data[0]       in      -128.6         +4.5    183.2          -5.1
seed_valid         in      -118.3         +3.2    199.8          -3.1
pt_ready           in      6.6            +2.2    248.6          -2.3
pt_valid           out     694.0          -0.5    659.6          +26.9
pt_data[0]         out     592.7          -0.4    560.4          +20.7
pt_data[63]        out     630.3          -0.7    609.5          +18.9
ring_in_data[0]    in      154.1          +4.9    0.3            -5.6
ring_in_addr[15]   in      363.5          +5.0    8.8            -5.7
ring_out_valid     out     855.4          -1.0    826.4          +21.9
ring_out_data[0]   out     973.9          -0.8    923.1          +26.1
=================  ======  =============  ======  =============  ======

Without derates the model is within 6 ps of flat timing on every input
constraint and on the latest clock-to-output time, slightly strict on
setup and slightly lenient on hold. It has one clock-to-output table for
each output, from the latest path, so an earliest output time read from it
is 19 to 27 ps late, which is lenient on hold at the receiver. With the 5%
derates on cells and nets in both sessions the flat constraints move by 26
to 51 ps and the model's by less than 1 ps, since a constraint arc takes no
derate, so the model is then 26 to 51 ps lenient on every input. An
integrator must keep that margin on inputs or derate the model's
constraints. None of these paths reaches an SRAM, so no figure here rests
on the typical-only SRAM model. The partition's model was not compared.

Run times
---------

The first full run took 19 minutes on two cores. The run after the views
script's SPEF change remade the top's models, the four SDCs and the clock
report in 14 minutes. The sessions of that run are given below.

=========================================  ==============  ============
Session                                    Time            Memory
=========================================  ==============  ============
Standalone SDC, partition, each mode       92 to 104 s     2.3 GB
Standalone SDC, top, each mode             115 to 123 s    3.0 GB
Top model and abstract, SS, TT, FF         39 to 50 s      1.7 to 2.0 GB
SDC read check, each file                  7 to 10 s       0.4 GB
Flat clock arrival, SS and FF together     243 and 246 s   4.8 GB each
Flat comparison session at SS              279 s           4.3 GB
=========================================  ==============  ============

The comparison was then a one-off pair of OpenSTA sessions, not kept in
the repository (it is now the target ``views-accuracy``, below). Not done: the partition's Liberty was not written again
(it is P8's, from ``channel-views``), the partition's model was not
compared with its own flat timing, and the TT and FF models were not
compared at all. The standalone SDC is checked for a clean read, not for
equal timing against the committed SDC.

Views of runs T16 and P9
------------------------

``make views`` wrote the views of T16 on P9 into ``build/views_t16`` (the
command is given in record ``clock_arrival``): for both levels GDS, DEF,
LEF, netlist, Liberty at SS, TT and FF (one corner a session), SPEF for
each corner and an SDC for each mode. Each of the four SDCs passes its
standalone read check (``CHECK standalone_sdc PASS``, two clocks on the
top's netlist, one on the partition's). The comparison of the SS model
with flat timing above was made on T15H and P8 only and was not repeated
on T16.

Views of runs T16E and P9
-------------------------

``make views`` wrote the views of T16E on P9 into ``build/views_t16e``
(command in record ``clock_arrival``), as for T16: both levels' GDS, DEF,
LEF, netlist, Liberty at SS, TT and FF one corner a session, SPEF for each
corner and an SDC for each mode. All four SDCs pass the standalone read
check (two clocks on the top's netlist, one on the partition's).

The comparison of the SS model with flat timing is now part of ``make
views`` (``views-accuracy``: ``scripts/model_accuracy.tcl`` for the two
sessions, ``scripts/model_accuracy.py`` for the wrapper netlist and the
table), and ``make views-accuracy-bad`` shows the table stop when one side
lacks a port (``ports differ between the two sides: [('none',
'pt_ready'), ('ocv', 'pt_ready')]``). On T16E it gives
(``build/views_t16e/accuracy/model_accuracy.rpt``, model minus flat, ps):

==================================  ====================  ====================
Ports compared (20, as for T15H)    Without derates       With the 5% derates
==================================  ====================  ====================
inputs, setup constraint            -0.4 to +5.9          -49.7 to -22.2
inputs, hold constraint             -6.1 to -0.5          -43.5 to -29.4
outputs, latest clock-to-output     -1.1 to -0.4          -1.2 to -0.4
outputs, earliest clock-to-output   +20.1 to +30.1        +19.1 to +28.6
==================================  ====================  ====================

As on T15H, the model is within 6.1 ps of flat timing without derates on
every input constraint and on the latest output time; its earliest output
time is 20 to 30 ps late, and with the derates it is 22 to 50 ps lenient on
every input, since a constraint arc takes no derate. None of the compared
paths reaches an SRAM. The TT and FF models and the partition's model were
not compared.

Views of run R2 (release 1.0)
-----------------------------

``make views`` wrote the views of both levels of run R2, the ``make
signoff`` run of commit ``a4496fb`` (record ``make_signoff``), into
``build/views_r2`` in that run's clone, from 04:57 to 05:13 UTC beside
R2's top sign-off run (command in record ``clock_arrival``; a dry run
showed first that make would rebuild nothing of either level). For both
levels: GDS, DEF, LEF, netlist, Liberty at SS, TT and FF (one corner a
session), SPEF for each corner and an SDC for each mode, and the clock
arrival report beside them. All four SDCs pass the standalone read check
(``CHECK standalone_sdc PASS``, two clocks on the top's netlist, one on the
partition's). The means that the standalone SDCs record:

===========  ========  ===================================================  ====================
Level        Clock     Reference register (its CLK pin)                     Mean SS, TT, FF (ps)
===========  ========  ===================================================  ====================
feu_channel  clk       ``sample_data[23]$_DFF_P_``                          229.7, 170.8, 139.9
kolding_feu  clk       ``u_pair_solver/input_data[243]$_DFF_P_``            406.9, 308.8, 254.4
kolding_feu  ring_clk  ``u_ring_node/shadow[377]$_DFF_P_``                  436.8, 333.2, 277.4
===========  ========  ===================================================  ====================

The SS model's ``clk`` tree path runs from 200.0 to 428.1 ps (rising).
Sessions: standalone SDC 85 to 86 s (partition, 2.3 GB) and 114 to 116 s
(top, 2.9 GB) a mode, top model and abstract 37 to 47 s a corner (1.7 to
2.0 GB), flat clock arrival 245 s a corner (4.8 GB), all at two threads
or one.

The comparison of the SS model with flat timing
(``build/views_r2/accuracy/model_accuracy.rpt``, model minus flat, ps):

==================================  ====================  ====================
Ports compared (20)                 Without derates       With the 5% derates
==================================  ====================  ====================
inputs, setup constraint            -0.1 to +7.1          -48.4 to -23.8
inputs, hold constraint             -6.3 to -0.9          -44.6 to -30.4
outputs, latest clock-to-output     -1.1 to -0.4          -1.1 to -0.4
outputs, earliest clock-to-output   +20.4 to +28.6        +19.4 to +27.3
==================================  ====================  ====================

Without derates the model is within 7.1 ps of flat timing on every input
constraint and on the latest output time (``ring_in_valid`` setup +7.1
ps, the largest); its earliest output time is 20 to 29 ps late, lenient
on hold at the receiver, and with the derates it is 24 to 48 ps lenient on
every input, since a constraint arc takes no derate. None of the compared
paths reaches an SRAM, so no figure here rests on the typical-only SRAM
model. The TT and FF models and the partition's model were not compared.
