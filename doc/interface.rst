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
``scan_en``         1      in                  north center                     scan shift enable, test enable of every clock gate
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
high for one cycle. A segment is 512 valid samples with a constant ``smp_up``,
and an up segment followed by a down segment is a chirp pair of 25,600 cycles.
A change of ``smp_up`` inside a segment ends that segment as an error.

A seed word is transferred at each edge at which ``seed_valid`` is 1, in any
cycle. The seeds of a segment are presented after its last sample and at most
12,800 cycles later. Ownership, windows and counting of seeds are specified in
the Kolding-FEU specification, section 4.2, and the first edge at which both
streams are taken after a reset in section 2.3.

5  Result port and credits
==========================

The partition presents a result by setting ``res_valid`` for one cycle with
``res_data``. The top takes every result presented and needs no ready. The
partition presents a result only while it holds a credit, and it holds six
after reset. The top returns one credit by a one-cycle pulse on ``res_credit``
for each result that it frees, at most one pulse per cycle. A pair's results
come in the order up slots ascending, then down slots ascending, with last set
on the final one, and the results of one pair are never interleaved with those
of another.

6  Point stream
===============

A record leaves at an edge at which ``pt_valid`` and ``pt_ready`` are both 1.
Records leave in the order in which the solver wrote them. While ``pt_valid``
is 1 and ``pt_ready`` is 0, ``pt_data`` is stable and ``pt_valid`` stays 1,
except at a core reset. ``pt_ready`` may change in any cycle and is not needed
before ``pt_valid`` rises.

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

The single-bit fields of CONTROL and STATUS are as follows.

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
``req_s`` through ``feu_sync`` on ``clk``.

The ring side works as follows:

- The pending flag is set by every write to 0x10 to 0x14, while the ring
  logic is in reset, and while ``c`` is 1.
- When pending is set and ``req``, ``ack_s`` and ``c`` are 0, ``hold`` takes
  the five registers, ``req`` rises and pending clears.
- When ``ack_s`` is 1, ``req`` falls. The load is finished when ``ack_s`` has
  returned to 0.
- When ``c`` is 1, ``req`` falls and pending is set.

The core side works as follows:

- When ``req_s`` is 1 and ``ack`` is 0, the core copy takes ``hold`` and
  ``ack`` rises.
- When ``req_s`` is 0, ``ack`` falls.
- A core reset sets the core copy to the reset values and ``ack`` to 0.

STATUS[1] reads 1 while pending, ``req`` or ``ack_s`` is 1. The core copy
reaches the partitions as ``cfg_threshold`` and ``cfg_max_passes`` through the
north stations, and the solver uses ``DOPPLER_LIMIT``, ``RANGE_SCALE`` and
``VELOCITY_SCALE`` directly.

9  Status snapshot handshake
============================

The status registers cross into the ring domain by a four-phase snapshot. The
ring side keeps ``busy``, the request ``sreq``, the shadow, SNAP_COUNT and the
discard bit STATUS[2], and sees the acknowledge as ``sack_s`` through
``feu_sync``. The core sees ``sreq`` as ``sreq_s``.

The ring side works as follows:

- A write of 1 to CONTROL[0] is taken when ``busy`` and ``sack_s`` are both 0,
  which STATUS[0] shows. Then ``busy`` and ``sreq`` rise and STATUS[2] clears.
  Otherwise the write is ignored.
- When ``sack_s`` is 1, ``busy`` is 1 and ``c`` is 0, the shadow takes the
  capture register, SNAP_COUNT increments, and ``sreq`` and ``busy`` fall.
- When ``c`` is 1 while ``busy`` is 1, ``sreq`` and ``busy`` fall, STATUS[2] is
  set and the shadow keeps its values.
- A ring reset clears the shadow, SNAP_COUNT, ``busy``, ``sreq`` and STATUS[2].

The core side works as follows:

- When ``sreq_s`` is 1 and ``sack`` is 0, the capture register takes every
  status input at one edge and ``sack`` rises. The inputs are the eight
  partitions' ``sts_*`` after their south stations, RECORDS and UNMATCHED.
- When ``sreq_s`` is 0, ``sack`` falls.
- A core reset clears ``sack``. The capture register has no reset.

10  Requests that meet
======================

The table below gives the outcome wherever two requests can meet on one
register or resource, or states that their order is free.

+-----------------------------+--------------------------------------------------------------------+
| Requests that meet          | Outcome                                                            |
+=============================+====================================================================+
| Ring write to 0x10 to 0x14  | The write sets pending, so a second load follows. The core never   |
| while a load is in progress | sees part of a set, and the write is in the core copy after the    |
|                             | load that starts after it.                                         |
+-----------------------------+--------------------------------------------------------------------+
| Ring write to 0x10 to 0x14  | The load carries the values before that edge. The write keeps      |
| at the ring edge at which a | pending set, and the next load carries it.                         |
| load starts                 |                                                                    |
+-----------------------------+--------------------------------------------------------------------+
| Ring read of a register at  | The read returns the value before the edge. This holds for the     |
| the edge at which the       | snapshot registers at the edge at which the shadow loads, and for  |
| register changes            | STATUS and SNAP_COUNT.                                             |
+-----------------------------+--------------------------------------------------------------------+
| Write to a read-only        | Nothing changes. The word is forwarded unchanged.                  |
| register (ID, STATUS,       |                                                                    |
| SNAP_COUNT, snapshot        |                                                                    |
| registers) or to an         |                                                                    |
| unmapped offset             |                                                                    |
+-----------------------------+--------------------------------------------------------------------+
| CONTROL[0] = 1 while        | The request is ignored and not queued. SNAP_COUNT increments once  |
| STATUS[0] is 1              | for the snapshot in progress. The shadow loads before STATUS[0]    |
|                             | falls, and a request made after STATUS[0] reads 0 is always taken. |
+-----------------------------+--------------------------------------------------------------------+
| CONTROL[0] = 1 while the    | The snapshot starts and is discarded when the core-reset flag is   |
| core is in reset            | seen, with STATUS[2] set.                                          |
+-----------------------------+--------------------------------------------------------------------+
| Shadow load and core-reset  | The snapshot is discarded.                                         |
| flag at the same ring edge  |                                                                    |
+-----------------------------+--------------------------------------------------------------------+
| Configuration load landing  | The pair uses the values from before that edge. The next pair uses |
| at the edge at which a pair | the new set.                                                       |
| starts, or at which the     |                                                                    |
| solver takes a pair         |                                                                    |
+-----------------------------+--------------------------------------------------------------------+
| Seed at the last edge of    | The seed belongs to that segment. A seed at e0+12,801 is discarded |
| its segment's window (port  | and counted in sts_seed_misses, and a half that closed short       |
| edge e0+12,800)             | counts once more.                                                  |
+-----------------------------+--------------------------------------------------------------------+
| Seed that completes the     | The seed is stored and the half closes at that edge. The further   |
| declared count, and a       | word is surplus, discarded and counted.                            |
| further word of the same    |                                                                    |
| segment                     |                                                                    |
+-----------------------------+--------------------------------------------------------------------+
| Seed in the same cycle as   | The seed belongs to the older segment, whose window is still open. |
| the end of a new complete   | If both share a slot's set, the older one has been discarded, the  |
| segment of its kind         | new segment's clear takes precedence and the seed is dropped       |
|                             | without a count.                                                   |
+-----------------------------+--------------------------------------------------------------------+
| Seed while a segment of its | The seed goes to the last complete segment of its kind while that  |
| kind ends in error          | window is open, and is counted as a miss otherwise.                |
+-----------------------------+--------------------------------------------------------------------+
| res_credit pulse at the     | The credit is counted. The drop depends only on the send half      |
| edge at which a pair is     | holding results, not on the credit count.                          |
| dropped                     |                                                                    |
+-----------------------------+--------------------------------------------------------------------+
| res_credit pulse at the     | The credit count is unchanged.                                     |
| edge of a send              |                                                                    |
+-----------------------------+--------------------------------------------------------------------+
| Pair ends at the edge at    | The order is free. The new pair is either sent whole or dropped    |
| which the older pair's last | whole and counted.                                                 |
| result is sent              |                                                                    |
+-----------------------------+--------------------------------------------------------------------+
| pt_ready falls at the edge  | No record leaves at that edge. The solver holds its next record    |
| at which the FIFO becomes   | until a place is free, and no record is lost or reordered. The     |
| full                        | edge at which the solver resumes is free.                          |
+-----------------------------+--------------------------------------------------------------------+
| pt_ready high at the edge   | The order is free. The FIFO takes the record at that edge or at a  |
| at which a full FIFO        | later one, and records stay in order.                              |
| receives a record           |                                                                    |
+-----------------------------+--------------------------------------------------------------------+

11  Resets during a transfer
============================

A reset of one domain can arrive in the middle of every transfer. The outcome
of each is given below, and the edges at which each reset takes effect and ends
are given in the Kolding-FEU specification, sections 2.3 and 2.4.

+----------------------------+---------------------------------------------------------------------+
| Transfer and reset         | Outcome                                                             |
+============================+=====================================================================+
| Configuration load, core   | The core copy takes its reset values and ack falls. The ring side   |
| reset                      | sees the core-reset flag, drops req and sets pending. After the     |
|                            | release a new load carries the current ring registers.              |
+----------------------------+---------------------------------------------------------------------+
| Configuration load, ring   | The ring registers take their reset values, req falls and pending   |
| reset                      | stays set through the reset. The core sees req fall and drops ack.  |
|                            | After the release a load carries the reset values.                  |
+----------------------------+---------------------------------------------------------------------+
| Status snapshot, core      | If the acknowledge reaches the ring side before the core-reset      |
| reset                      | flag, the snapshot completes with the values captured before the    |
|                            | reset. Otherwise it is discarded, the shadow keeps its values and   |
|                            | STATUS[2] is set.                                                   |
+----------------------------+---------------------------------------------------------------------+
| Status snapshot, ring      | The shadow, SNAP_COUNT and STATUS clear. The core sees sreq fall    |
| reset                      | and drops sack, and the next request is taken once the handshake is |
|                            | idle.                                                               |
+----------------------------+---------------------------------------------------------------------+
| Result and credit, core    | Partition, stations and solver are reset at the same edge. The      |
| reset                      | credit count restarts at six and no result or credit in flight      |
|                            | survives.                                                           |
+----------------------------+---------------------------------------------------------------------+
| Point stream, core reset   | The FIFO is emptied and pt_valid falls, also while pt_ready is low. |
|                            | This is the only case in which a presented record is withdrawn.     |
+----------------------------+---------------------------------------------------------------------+
| Point stream, ring reset   | No effect.                                                          |
+----------------------------+---------------------------------------------------------------------+
| Segment capture, core      | The segment, its bank contents and its seeds are lost. The first    |
| reset                      | valid sample after the release starts a new segment.                |
+----------------------------+---------------------------------------------------------------------+
| Ring word, ring reset      | Handled as given in the Kolding-FEU specification, sections 2.3 and |
|                            | 2.4.                                                                |
+----------------------------+---------------------------------------------------------------------+
