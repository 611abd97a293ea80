=====================
Kolding-FEU interface
=====================

1  Top-level ports
==================

The top, ``kolding_feu``, has the ports below. Each group enters on the edge
of the strip that faces its neighbour. Every sample and seed input passes two
top register stages on its way to a partition, and every output comes straight
from a flop.

==================  =====  ===  =============  ===============================  ==================================================
Port                Width  Dir  Clock          Edge                             Function
==================  =====  ===  =============  ===============================  ==================================================
``clk``             1      in                  north center                     core clock
``rst_n``           1      in   async          north center                     core reset, active low
``smp_data``        192    in   clk            north, lane b above partition b  sample lanes (section 3.1)
``smp_valid``       1      in   clk            north center                     one sample on every lane
``smp_up``          1      in   clk            north center                     1 during an up segment
``seed_valid``      1      in   clk            north center                     seed word valid
``seed_data``       32     in   clk            north center                     seed word (section 3.2)
``pt_valid``        1      out  clk            south center                     point record valid
``pt_data``         64     out  clk            south center                     point record (section 3.4)
``pt_ready``        1      in   clk            south center                     point-cloud processor takes the record
``ring_clk``        1      in                  west end                         ring clock
``ring_rst_n``      1      in   async          west end                         ring reset, active low
``ring_in_valid``   1      in   ring_clk       west end                         ring word valid
``ring_in_write``   1      in   ring_clk       west end                         1 for a write, 0 for a read
``ring_in_addr``    16     in   ring_clk       west end                         ring address
``ring_in_data``    32     in   ring_clk       west end                         ring data
``ring_out_valid``  1      out  ring_clk       east end                         forwarded word valid
``ring_out_write``  1      out  ring_clk       east end                         forwarded write flag
``ring_out_addr``   16     out  ring_clk       east end                         forwarded address
``ring_out_data``   32     out  ring_clk       east end                         forwarded or read data
``scan_en``         1      in   clk            north center                     scan shift enable, test enable of every clock gate
``scan_in``         35     in   clk, ring_clk  north                            chain inputs
``scan_out``        35     out  clk, ring_clk  north                            chain outputs
==================  =====  ===  =============  ===============================  ==================================================

The scan chains are numbered as follows. Chain 4b+k of the top is chain k of
``u_channel_b``.

=======================  ====================  ============================
Chains                   Domain                Pins
=======================  ====================  ============================
4b to 4b+3 (b = 0 to 7)  partition b, ``clk``  north edge above partition b
32, 33                   top, ``clk``          north center
34                       top, ``ring_clk``     north center
=======================  ====================  ============================

``scan_en`` is 0 in ``func``. In ``shift`` it is 1, every flop outside the two
reset synchronizers shifts from its chain input, and ``scan_in`` and
``scan_out`` carry the chains.

2  Partition ports
==================

The channel partition, ``feu_channel``, has one clock and the ports below.
Every input is captured by a flop next to its pin and every output comes
straight from a flop. The status outputs are defined in the Kolding-FEU
specification, section 4.6.

===================  =====  ===  =============  ==================================
Port                 Width  Dir  Edge           Function
===================  =====  ===  =============  ==================================
``clk``              1      in   north, middle  core clock
``rst_n``            1      in   north          synchronous reset, active low
``smp_valid``        1      in   north          sample valid
``smp_up``           1      in   north          segment marker, 1 for up
``smp_data``         24     in   north          I in [23:12], Q in [11:0]
``seed_valid``       1      in   north          seed word for this beam
``seed_data``        32     in   north          seed word, beam field ignored
``cfg_threshold``    16     in   north          THRESHOLD, latched at pair start
``cfg_max_passes``   3      in   north          MAX_PASSES, latched at pair start
``res_valid``        1      out  south          one result in this cycle
``res_data``         48     out  south          result word (section 3.3)
``res_credit``       1      in   south          one pulse returns one credit
``sts_pair_cycles``  16     out  south          status output
``sts_pass_cycles``  10     out  south          status output
``sts_pairs``        16     out  south          status output
``sts_discards``     16     out  south          status output
``sts_seed_misses``  16     out  south          status output
``sts_drops``        16     out  south          status output
``sts_saturations``  16     out  south          status output
``sts_unconverged``  16     out  south          status output
``scan_en``          1      in   north          scan shift enable
``scan_in``          4      in   north          chain inputs
``scan_out``         4      out  north          chain outputs, tied low in the RTL
===================  =====  ===  =============  ==================================

``rst_n`` is taken by its port flop, and every other register of the partition
follows that flop. When ``rst_n`` is sampled low at edges a to b, the
partition's registers are reset at edges a+1 to b+1, and its input ports take
their first transfer at edge b+2. The partition has no other reset.

3  Formats
==========

3.1  Sample lanes
-----------------

``smp_data`` carries one complex sample for each of the eight lanes, lane b
for beam b, in the fields below. The partition's ``smp_data`` is one lane in
the same layout.

====================  ==========================
Bits of ``smp_data``  Field
====================  ==========================
[24b+23:24b+12]       I of lane b, 12-bit signed
[24b+11:24b]          Q of lane b, 12-bit signed
====================  ==========================

3.2  Seed word
--------------

A seed word carries one coarse peak in the fields below.

=======  ========  ===========================================================
Bits     Field     Values
=======  ========  ===========================================================
[8:0]    bin       signed, -256 to 255, coarse frequency in DFT bins of 512
[10:9]   slot      0 to 2, 3 is surplus
[12:11]  count     0 to 3 seeds in this segment, 0 for a segment without peaks
[13]     segment   1 for up, 0 for down
[16:14]  beam      0 to 7
[31:17]  reserved  ignored
=======  ========  ===========================================================

3.3  Result word
----------------

The partition sends each result as ``res_data`` in the fields below.

=======  =========  ======================================================
Bits     Field      Values
=======  =========  ======================================================
[23:0]   frequency  signed, 2^-15 bin, bits [31:8] of fw_final
[39:24]  amplitude  unsigned
[41:40]  slot       0 to 2
[42]     segment    1 for up
[44:43]  pair tag   number of the pair, 0 for the first after reset, wraps
[45]     last       final result of its pair
[46]     converged  the return converged within the pass limit
[47]     saturated  its cancellation saturated at least one sample
=======  =========  ======================================================

3.4  Point record
-----------------

A point record ``pt_data`` holds the fields below. Their arithmetic is given in
the Kolding-FEU specification, section 6.3.

=======  ================  ==========================================
Bits     Field             Values
=======  ================  ==========================================
[17:0]   range             signed, 2^-6 bin times RANGE_SCALE/4096
[35:18]  velocity          signed, 2^-6 bin times VELOCITY_SCALE/4096
[51:36]  intensity         (amp_up + amp_down) >> 1
[53:52]  up slot           return slot of the up result
[55:54]  down slot         return slot of the down result
[57:56]  pair tag          pair tag of both results
[60:58]  beam              0 to 7
[61]     saturated         either result's saturated flag
[62]     range clamped     range was limited to 18 bits
[63]     velocity clamped  velocity was limited to 18 bits
=======  ================  ==========================================

4  Sample and seed streams
==========================

A sample on every lane is transferred at each edge at which ``smp_valid`` is
1. Samples are specified at one per 25 cycles (40 MS/s), with ``smp_valid``
high for one cycle. ``smp_valid`` may be high in any cycle. Above one sample per
25 cycles the cycle budgets of the specification, section 4.5, do not hold, and
a pair can meet processing busy (section 10.3). A segment is 512 valid samples
with a constant ``smp_up``, and an up segment followed by a down segment is a
chirp pair of 25,600 cycles. A valid sample with the other value of ``smp_up``
ends the segment as an error, and ``smp_up`` is ignored while ``smp_valid`` is 0.

A seed word is transferred at each edge at which ``seed_valid`` is 1, in any
cycle, and only the partition of its beam field sees it. The seeds of a segment
are presented after its last sample and at most 12,800 cycles later. Below, e0
is the edge at which a segment's last sample is presented at the top. Ownership,
windows and counting of seeds are specified in the Kolding-FEU specification,
section 4.2, the path of both streams to the partitions in section 3, and the
first edge at which both streams are taken after a reset in section 2.3.

5  Result port and credits
==========================

The partition presents a result by setting ``res_valid`` for one cycle with
``res_data``. The top takes every result presented and needs no ready. The
partition presents a result only while it holds a credit, and it holds six
after reset. It sends the results of a pair at consecutive edges while its
credits last. The top returns one credit by a one-cycle pulse on
``res_credit`` for each result that it frees, at most one pulse per cycle. A
pair's results come in the order up slots ascending, then down slots
ascending, with last set on the final one, and the results of one pair are
never interleaved with those of another.

6  Point stream
===============

A record leaves at an edge at which ``pt_valid`` and ``pt_ready`` are both 1.
Records leave in the order in which the solver wrote them. While ``pt_valid``
is 1 and ``pt_ready`` is 0, ``pt_data`` is stable and ``pt_valid`` stays 1,
except at a core reset. ``pt_ready`` may change in any cycle and is not needed
before ``pt_valid`` rises. ``pt_valid`` can be low for one cycle between two
records while more records wait (section 10.5), so a low ``pt_valid`` does not
show an empty FIFO.

7  Register ring
================

7.1  Protocol
-------------

``ring_in_*`` is sampled at every ``ring_clk`` edge and ``ring_out_*`` is a
register loaded at the same edge, so every word appears on ``ring_out_*``
exactly one ``ring_clk`` cycle after it was presented. The node's window is
``ring_in_addr[15:8]`` = 0x4B (0x4B00 to 0x4BFF), and the offset is
``ring_in_addr[7:0]``. A valid word is handled as follows:

- Outside the window, it is forwarded unchanged.
- A write inside the window is taken by the addressed writable register and
  forwarded unchanged.
- A read inside the window is forwarded with ``ring_out_data`` replaced by the
  register value as it was before this edge, or 0 for an unmapped or
  write-only offset.

A word with ``ring_in_valid`` = 0 is forwarded with ``ring_out_valid`` = 0 and
its write flag, address and data copied. While the ring logic is in reset,
every field of ``ring_out_*`` is 0.

7.2  Register map
-----------------

The offsets in the node's window are listed below. Writable registers read
back the value written, masked to their width, with the upper bits 0. Snapshot
registers read the ring-domain shadow, which changes only when a snapshot
completes and reads 0 after a ring reset until the first one. The counters
behind them are defined in the Kolding-FEU specification, sections 4.6 and
6.4. Offsets 0x48 + 16b to 0x4F + 16b and every other offset not listed are
unmapped.

==========  ==============  ============  ==========  ===================================================
Offset      Name            Access        Reset       Bits
==========  ==============  ============  ==========  ===================================================
0x00        ID              RO            0x4B464555  [31:0]
0x01        CONTROL         WO, reads 0   0           [0] SNAPSHOT
0x02        STATUS          RO            0           [2:0]
0x03        SNAP_COUNT      RO            0           [15:0] snapshots completed since ring reset, wraps
0x10        THRESHOLD       RW            655         [15:0] convergence threshold, 2^-16 bin
0x11        MAX_PASSES      RW            6           [2:0] pass limit, 0 counts as 1 and 7 as 6
0x12        DOPPLER_LIMIT   RW            0x1FFFF     [16:0] largest accepted abs(velocity), record units
0x13        RANGE_SCALE     RW            0x1000      [15:0] unsigned, 4096 is 1.0
0x14        VELOCITY_SCALE  RW            0x1000      [15:0] unsigned, 4096 is 1.0
0x20        RECORDS         RO, snapshot  0           [15:0]
0x21        UNMATCHED       RO, snapshot  0           [15:0]
0x40 + 16b  PAIR_CYCLES_b   RO, snapshot  0           [15:0] ``sts_pair_cycles`` of beam b
0x41 + 16b  PASS_CYCLES_b   RO, snapshot  0           [9:0] ``sts_pass_cycles``
0x42 + 16b  PAIRS_b         RO, snapshot  0           [15:0] ``sts_pairs``
0x43 + 16b  DISCARDS_b      RO, snapshot  0           [15:0] ``sts_discards``
0x44 + 16b  SEED_MISSES_b   RO, snapshot  0           [15:0] ``sts_seed_misses``
0x45 + 16b  DROPS_b         RO, snapshot  0           [15:0] ``sts_drops``
0x46 + 16b  SATURATIONS_b   RO, snapshot  0           [15:0] ``sts_saturations``
0x47 + 16b  UNCONVERGED_b   RO, snapshot  0           [15:0] ``sts_unconverged``
==========  ==============  ============  ==========  ===================================================

7.3  Control and status bits
----------------------------

The single-bit fields of CONTROL and STATUS are as follows. Only bit 0 of a
CONTROL write is used.

========  ===  ===================================================================================
Register  Bit  Meaning
========  ===  ===================================================================================
CONTROL   [0]  writing 1 requests a status snapshot (section 9)
STATUS    [0]  snapshot busy, from the accepted request until the acknowledge has returned to 0
STATUS    [1]  configuration load pending or in progress (pending, req or synchronized ack)
STATUS    [2]  the last snapshot was discarded by a core reset, cleared when a new snapshot starts
========  ===  ===================================================================================

8  Configuration handshake
==========================

The five writable registers (0x10 to 0x14) cross into the core domain as one
set by a four-phase handshake, and the core holds a copy of the set. The ring
side keeps a pending flag, the request ``req`` and a transfer register ``hold``.
It sees the core's acknowledge as ``ack_s`` and the core reset as the flag
``c``, both through ``feu_sync`` on ``ring_clk``. The core sees ``req`` as
``req_s`` through ``feu_sync`` on ``clk``. The synchronizers have no reset, so
``ack_s``, ``req_s`` and ``c`` always follow their source.

The ring side works as follows:

- The pending flag is set by every write to 0x10 to 0x14, while the ring
  logic is in reset, and while ``c`` is 1.
- When pending is set and ``req``, ``ack_s`` and ``c`` are 0, ``hold`` takes
  the five registers, ``req`` rises and pending clears.
- When ``ack_s`` is 1, ``req`` falls. The load is finished when ``ack_s`` has
  returned to 0.
- When ``c`` is 1 or the ring logic is in reset, ``req`` falls and pending is
  set.

The core side works as follows:

- When ``req_s`` is 1 and ``ack`` is 0, the core copy takes ``hold`` and
  ``ack`` rises.
- When ``req_s`` is 0, ``ack`` falls.
- A core reset sets the core copy to the reset values and ``ack`` to 0.

STATUS[1] reads 1 while pending, ``req`` or ``ack_s`` is 1. The core copy
reaches the partitions as ``cfg_threshold`` and ``cfg_max_passes`` through the
north stations, two ``clk`` edges after it changes, and the solver uses
DOPPLER_LIMIT, RANGE_SCALE and VELOCITY_SCALE from the copy directly.

9  Status snapshot handshake
============================

The status registers cross into the ring domain by a four-phase snapshot. The
ring side keeps ``busy``, which is also the request ``sreq``, the shadow,
SNAP_COUNT and the discard bit STATUS[2], and sees the acknowledge as
``sack_s`` through ``feu_sync``. The core sees ``sreq`` as ``sreq_s``.

The ring side works as follows:

- A write of 1 to CONTROL[0] is taken when ``busy`` and ``sack_s`` are both 0,
  which STATUS[0] shows. Then ``busy`` rises and STATUS[2] clears. Otherwise
  the write is ignored.
- When ``busy`` and ``c`` are 1, ``busy`` falls, STATUS[2] is set and the
  shadow keeps its values.
- Otherwise, when ``sack_s`` and ``busy`` are 1, the shadow takes the capture
  register, SNAP_COUNT increments and ``busy`` falls.
- A ring reset clears SNAP_COUNT, ``busy`` and STATUS[2], and the snapshot
  registers read 0 until the next snapshot completes.

The core side works as follows:

- When ``sreq_s`` is 1, ``sack`` is 0 and the core is not in reset, the capture
  register takes every status input at one edge and ``sack`` rises. The inputs
  are the eight partitions' ``sts_*`` after their south stations, RECORDS and
  UNMATCHED.
- When ``sreq_s`` is 0, ``sack`` falls.
- A core reset clears ``sack``. The capture register has no reset.

10  Requests that meet
======================

The tables below give the outcome wherever two requests can meet on one
register or resource, or state that their order is free. The Test column names
the testbench run (``+test=NAME``) or the model case of ``tests/cases`` that
exercises the case. The cases ``workload``, ``reset_core`` and ``pairing`` run
in ``+test=workload``, ``+test=reset_core`` and ``+test=solver``, and
``r3_window`` and ``r6_errors`` in ``+test=errors``. A case marked untested is
not aimed at by any run, or not at the edge named.

10.1  Ring registers and configuration
--------------------------------------

The configuration registers and their load meet ring accesses and the start of
a pair as follows.

+------------------------------+----------------------------------------------------------+----------------------------+
| Requests that meet           | Outcome                                                  | Test                       |
+==============================+==========================================================+============================+
| Ring write to 0x10 to 0x14   | The register takes the value at once, and a read one     | ``+test=ring`` (write      |
| while a load is in progress  | ring cycle later returns it. The write sets pending, so  | during a load, seen        |
| (``req`` or ``ack_s`` is 1)  | a second load starts once ``ack_s`` has returned to 0,   | through STATUS only)       |
|                              | and STATUS[1] stays 1 until that load ends. The running  |                            |
|                              | load carries the set that ``hold`` took at its start, so |                            |
|                              | the core copy never holds part of a set.                 |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Ring write to 0x10 to 0x14   | ``hold`` takes the values from before that edge. Pending | untested (can occur among  |
| at the ring edge at which a  | stays set, and the next load carries the write.          | the writes of              |
| load starts                  |                                                          | ``+test=ring``)            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Ring read of a register at   | The read returns the value from before that edge. This   | untested at that edge      |
| the ring edge at which it    | holds for STATUS, for SNAP_COUNT and for the snapshot    | (``+test=ring`` and        |
| changes                      | registers at the edge at which the shadow loads.         | ``+test=resets`` poll      |
|                              |                                                          | STATUS)                    |
+------------------------------+----------------------------------------------------------+----------------------------+
| Write to a read-only         | Nothing changes. The word is forwarded unchanged.        | ``+test=ring``             |
| register (ID, STATUS,        |                                                          |                            |
| SNAP_COUNT, snapshot         |                                                          |                            |
| registers) or to an unmapped |                                                          |                            |
| offset                       |                                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Word inside the window with  | Nothing changes. The word is forwarded with its fields   | ``+test=ring``             |
| ``ring_in_valid`` = 0        | copied.                                                  |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Configuration load and the   | The partition latches THRESHOLD and MAX_PASSES at        | ``+test=ring``: a load     |
| start of a pair              | ``clk`` edge e0+4, where e0 is the edge at which the     | that ends 204 cycles       |
|                              | pair's last down sample is presented at the top. Its     | after e0 applies to the    |
|                              | inputs follow the core copy two edges late, so a load    | next pair. Untested near   |
|                              | that lands in the core copy at edge e0+1 or earlier      | e0 (in ``+test=resets``    |
|                              | applies to the pair, and a later one to the next pair. A | and the ``pairing`` case   |
|                              | load that STATUS[1] shows finished before edge e0        | loads land before the      |
|                              | therefore applies. For a load still in progress at edge  | pair)                      |
|                              | e0 the order is free, and the pair uses one set or the   |                            |
|                              | other whole.                                             |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Configuration load and the   | The solver latches DOPPLER_LIMIT, RANGE_SCALE and        | untested                   |
| solver taking a pair         | VELOCITY_SCALE from the core copy at the edge at which   |                            |
|                              | it takes the pair, with the values from before that      |                            |
|                              | edge. A load that lands after the pair has started       |                            |
|                              | applies to its records but not to its THRESHOLD and      |                            |
|                              | MAX_PASSES. Every record of a pair uses one set.         |                            |
+------------------------------+----------------------------------------------------------+----------------------------+

10.2  Status snapshot
---------------------

Snapshot requests meet each other, the status counters and the core reset as
follows.

+------------------------------+----------------------------------------------------------+----------------------------+
| Requests that meet           | Outcome                                                  | Test                       |
+==============================+==========================================================+============================+
| CONTROL[0] = 1 while         | The request is ignored and not queued. SNAP_COUNT        | ``+test=ring`` (second     |
| STATUS[0] is 1, the edge of  | increments once, for the snapshot in progress. The       | request while busy)        |
| the shadow load included     | shadow loads before STATUS[0] falls, so a request made   |                            |
|                              | after STATUS[0] reads 0 is always taken.                 |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| CONTROL written with bit 0 = | Nothing happens.                                         | ``+test=ring``             |
| 0                            |                                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Status counter that changes  | The capture register takes every status input at one     | untested at that edge      |
| at the edge of the core's    | ``clk`` edge, with the values from before that edge. The |                            |
| capture                      | partitions' counters reach it through their south        |                            |
|                              | stations one edge after they change, and RECORDS and     |                            |
|                              | UNMATCHED directly, so a snapshot holds the partitions'  |                            |
|                              | counters of one edge and the solver's of the next.       |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| CONTROL[0] = 1 while the     | The snapshot starts and is discarded when the core-reset | untested                   |
| core is in reset, or before  | flag is seen while it is busy. STATUS[2] is then set,    |                            |
| the ring side has seen its   | and SNAP_COUNT and the shadow keep their values. The     |                            |
| release                      | flag falls at the second or third ``ring_clk`` edge      |                            |
|                              | after core edge 7 of the release (specification, section |                            |
|                              | 2.3), and for a request inside that window the outcome   |                            |
|                              | is free.                                                 |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Snapshot while a             | The two handshakes are independent and run at the same   | untested                   |
| configuration load is in     | time.                                                    |                            |
| progress                     |                                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Shadow load and the          | The snapshot is discarded.                               | ``+test=resets`` (core     |
| core-reset flag at the same  |                                                          | reset in each cycle of a   |
| ring edge                    |                                                          | snapshot)                  |
+------------------------------+----------------------------------------------------------+----------------------------+

10.3  Segments and seeds
------------------------

Segments meet processing, and seeds meet the ends of segments and of their
windows, as follows.

+------------------------------+----------------------------------------------------------+----------------------------+
| Requests that meet           | Outcome                                                  | Test                       |
+==============================+==========================================================+============================+
| Pair completes while the     | Both segments are discarded and count twice in           | ``+test=errors`` (busy     |
| previous pair is still       | ``sts_discards``, and capture stays in its slot. This    | discard)                   |
| processed                    | happens only above the specified sample rate.            |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Marker change inside a       | The segment ends in error at that sample, which starts a | ``r6_errors`` case         |
| segment                      | segment of the other kind at index 0. The discards       |                            |
|                              | follow the specification, section 4.1.                   |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Seed at the edge e0 at which | The seed is not in the new window, which opens at e0+1.  | untested                   |
| a new complete segment of    | It is handled by the older segment's half, and the older |                            |
| its kind ends                | window ends at that edge. A closed half counts the seed, |                            |
|                              | and a half still short after it closes and counts once.  |                            |
|                              | If the older segment shares the new segment's set, it    |                            |
|                              | has been discarded, and the clear of the new segment     |                            |
|                              | removes what the seed stored. At the specified sample    |                            |
|                              | rate, two segments of one kind in a row end on the older |                            |
|                              | window's last edge.                                      |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Seed at e0+1 and at          | The seed belongs to the segment that ended at e0.        | ``r3_window`` and          |
| e0+12,800                    |                                                          | ``workload`` cases         |
+------------------------------+----------------------------------------------------------+----------------------------+
| Seed at e0+12,801            | The window has ended. The seed is discarded and counted, | ``r3_window`` case         |
|                              | and a half that closed short at the window's end counts  |                            |
|                              | once more.                                               |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Seed that completes the      | The seed is stored and the half closes by its count, so  | ``r3_window`` case         |
| declared count at the        | no short close is counted.                               |                            |
| window's last edge           |                                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Seed that completes the      | The seed is stored and the half closes at that edge. The | ``r6_errors`` case         |
| declared count, then a       | further word reaches a closed half, is discarded and     |                            |
| further word of the same     | counted once.                                            |                            |
| segment                      |                                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Seed while a segment of its  | An error segment opens no window. The seed goes to the   | ``r6_errors`` case         |
| kind ends in error           | last complete segment of its kind while that window is   |                            |
|                              | open, and is counted as a miss otherwise.                |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Seeds of a complete segment  | They are stored and dropped with the set, and not        | ``r6_errors`` case         |
| that capture discards later  | counted again. The half still closes at its count or at  |                            |
|                              | its window's end, and a short close still counts once.   |                            |
+------------------------------+----------------------------------------------------------+----------------------------+

10.4  Result buffer and credits
-------------------------------

The partition's result buffer and its credits meet as follows.

+------------------------------+----------------------------------------------------------+----------------------------+
| Requests that meet           | Outcome                                                  | Test                       |
+==============================+==========================================================+============================+
| ``res_credit`` pulse at the  | The credit is counted. The drop depends only on the send | untested at that edge      |
| edge at which a pair is      | half holding results, not on the credit count.           | (``+test=backpressure``    |
| dropped                      |                                                          | drops pairs with credits   |
|                              |                                                          | in flight)                 |
+------------------------------+----------------------------------------------------------+----------------------------+
| ``res_credit`` pulse at the  | The credit count is unchanged.                           | ``+test=backpressure``     |
| edge of a send               |                                                          | (credits spent as they     |
|                              |                                                          | return)                    |
+------------------------------+----------------------------------------------------------+----------------------------+
| Pair ends at the edge at     | At that edge the send half still holds that result, so   | untested                   |
| which the older pair's last  | the new pair is dropped whole and counted in             |                            |
| result is loaded into        | ``sts_drops``. A pair that ends one edge later is sent.  |                            |
| ``res_data``                 |                                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Pair ends while the send     | The new pair is dropped whole and counted.               | ``+test=backpressure``     |
| half waits for credits       |                                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Pair without results ends    | The pair is neither sent nor dropped, and ``sts_drops``  | untested                   |
| while the send half holds    | is unchanged.                                            |                            |
| results                      |                                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+

10.5  Pair solver and point FIFO
--------------------------------

The solver's input entries and the point FIFO meet as follows.

+------------------------------+----------------------------------------------------------+----------------------------+
| Requests that meet           | Outcome                                                  | Test                       |
+==============================+==========================================================+============================+
| Pairs of several beams       | They are taken one at a time in round-robin order,       | ``+test=solver``,          |
| complete while the solver    | starting after the beam served last (beam 0 first after  | ``pairing`` case           |
| works on another             | a core reset). The order in which they completed does    |                            |
|                              | not matter.                                              |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Result written into a beam's | Both take effect, and the freed entry's credit is        | ``+test=backpressure``     |
| solver entries at the edge   | returned.                                                | (all eight beams)          |
| at which the solver frees    |                                                          |                            |
| entries of that beam         |                                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| ``pt_ready`` low at the edge | No record leaves at that edge. The FIFO takes no further | ``+test=backpressure``     |
| at which the FIFO becomes    | record and the solver holds its next one until a place   | (``pt_ready`` low until    |
| full (32 records)            | is free. No record is lost or reordered.                 | the FIFO is full)          |
+------------------------------+----------------------------------------------------------+----------------------------+
| ``pt_ready`` high at an edge | The head record leaves at that edge. The FIFO takes the  | ``+test=backpressure``     |
| at which the FIFO is full    | held record at the next edge, because it takes records   | (``pt_ready`` toggled and  |
| and the solver holds a       | by its fill count alone.                                 | random)                    |
| record                       |                                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Record written into the FIFO | The record passes through the store, so ``pt_valid`` is  | ``+test=backpressure``     |
| at the edge at which the     | low for one cycle before it is presented.                |                            |
| head leaves, with no record  |                                                          |                            |
| stored behind it             |                                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+

11  Resets against traffic
==========================

A reset of one domain can arrive in the middle of every transfer, also of a
transfer on the other clock. The outcome of each is given below. The edges at
which each reset takes effect and ends are given in the Kolding-FEU
specification, sections 2.3 and 2.4, with f the last ``clk`` edge before
``rst_n`` falls.

+------------------------------+----------------------------------------------------------+----------------------------+
| Transfer and reset           | Outcome                                                  | Test                       |
+==============================+==========================================================+============================+
| Ring words, core reset       | Words are forwarded and answered in every ring cycle,    | ``+test=resets`` (ring     |
|                              | and the ring registers keep their values and take        | traffic through every      |
|                              | writes. STATUS[1] reads 1 from one ring cycle after the  | reset)                     |
|                              | core-reset flag is seen until the reload has finished.   |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Configuration load, core     | The core copy takes its reset values and ``ack`` falls.  | ``+test=resets`` (reset in |
| reset                        | The ring side sees the core-reset flag, drops ``req``    | and release beside each    |
|                              | and sets pending, and after the release a new load       | cycle of a transfer, copy  |
|                              | carries the current ring registers. A core that leaves   | shown by a pair),          |
|                              | reset while it still sees ``req`` takes ``hold`` once    | ``reset_core`` case        |
|                              | more before that reload, which always comes last.        |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Configuration load, ring     | The ring registers take their reset values, ``req``      | ``+test=resets`` (as       |
| reset                        | falls and pending stays set through the reset. The core  | above), ``pairing`` case   |
|                              | sees ``req`` fall and drops ``ack``. After the release a |                            |
|                              | load carries the reset values. The synchronizers are not |                            |
|                              | reset, so that load waits until ``ack_s`` is 0.          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Configuration load, both     | The load follows once both domains have been released    | ``+test=resets`` (as       |
| resets                       | and carries the reset values.                            | above)                     |
+------------------------------+----------------------------------------------------------+----------------------------+
| Status snapshot, core reset  | If the acknowledge reaches the ring side before the      | ``+test=resets`` (reset in |
|                              | core-reset flag, the snapshot completes with the values  | each cycle of a snapshot,  |
|                              | captured before the reset. Otherwise it is discarded,    | both outcomes seen)        |
|                              | the shadow keeps its values and STATUS[2] is set. Which  |                            |
|                              | of the two happens is free.                              |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Status snapshot, ring reset  | SNAP_COUNT and STATUS[2] return to 0 and the snapshot    | ``+test=resets`` (reset in |
|                              | registers read 0 until the next snapshot. The core sees  | every fourth cycle of a    |
|                              | ``sreq`` fall and drops ``sack``. STATUS[0] reads 0 once | snapshot)                  |
|                              | ``sack_s`` has fallen, and the next request is taken     |                            |
|                              | from then on.                                            |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Samples, seeds, results and  | No effect. A pair in processing keeps its THRESHOLD and  | untested for a pair in     |
| records, ring reset          | MAX_PASSES, and the solver uses the reset values for     | processing; ``pairing``    |
|                              | every pair that it takes after the reload has landed     | case for later pairs       |
|                              | (section 10.1).                                          |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Segment capture, core reset  | The segment, its bank contents and its seeds are lost.   | ``reset_core`` and         |
|                              | The first valid sample taken after the release starts a  | ``pairing`` cases,         |
|                              | new segment.                                             | ``+test=resets`` (reset at |
|                              |                                                          | up sample 300)             |
+------------------------------+----------------------------------------------------------+----------------------------+
| Seed, core reset             | Seed sets and windows are lost. A seed taken after the   | ``reset_core`` case        |
|                              | release while no window is open is counted as a miss.    |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Result and credit, core      | Partitions, stations and solver are reset at the same    | ``reset_core`` and         |
| reset                        | edge. The credit count restarts at six, and no result or | ``pairing`` cases          |
|                              | credit in flight survives.                               |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Point stream, core reset     | The FIFO is emptied and ``pt_valid`` is low after        | untested with ``pt_ready`` |
|                              | ``clk`` edge f+6 (f+7 when the fall is taken an edge     | low (``+test=resets``      |
|                              | late), also while ``pt_ready`` is low. This is the only  | checks ``pt_valid`` low    |
|                              | case in which a presented record is withdrawn. A record  | from f+7)                  |
|                              | presented at edge f+6 leaves when ``pt_ready`` is high.  |                            |
+------------------------------+----------------------------------------------------------+----------------------------+
| Point stream, ring reset     | No effect.                                               | ``+test=resets``,          |
|                              |                                                          | ``pairing`` case           |
+------------------------------+----------------------------------------------------------+----------------------------+
| Ring word, ring reset        | Handled as given in the specification, sections 2.3 and  | ``+test=resets`` (words at |
|                              | 2.4.                                                     | ring edges 4 and 5)        |
+------------------------------+----------------------------------------------------------+----------------------------+
| Sample and seed, core reset  | Handled as given in the specification, sections 2.3 and  | ``+test=resets`` (seeds at |
|                              | 2.4.                                                     | edges 7 and 8),            |
|                              |                                                          | ``reset_core`` case        |
+------------------------------+----------------------------------------------------------+----------------------------+
