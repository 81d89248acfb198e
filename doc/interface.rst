Petunia-QHE interface specification
===================================

Petunia-QHE is the adaptive-quantile histogram engine of a stacked SPAD lidar
receiver. The engine (``qhe_engine``) takes eight 48-bit timestamp lanes from
the front-end die in ``fe_clk``, passes each lane to one of eight identical
slices (``qhe_slice``, instances ``u_slice_0`` to ``u_slice_7``, lane i feeds
slice i) and sends the slices' results on one 128-bit valid/ready stream to the
depth processor in ``core_clk``. Each slice serves 16 pixels. It bins every
event of a pixel into one of 256 fine bins, counts the bins for the frame, and
at each frame-end marker moves the pixel's 15 bin edges to the equal-count
points of that histogram for the next frame.

This document states what you see at the ports and registers of both levels.
Bits are numbered from 0 at the least significant end, and a range is written
high:low. Cycle counts are in ``core_clk`` cycles unless a clock is named.

Conventions
-----------

On every valid/ready port a word transfers at a rising clock edge at which
valid and ready are both high. The sender must hold valid high and the data
stable until the transfer. Every ready and valid output of the slice and of
the engine comes from a flop, so it never depends on the other side's signal
in the same cycle. Every slice input is registered at the slice edge, and
``cfg_valid`` also feeds the slice's choice of the next port slot.

``scan_en`` must be low in functional operation. When it is high, every clock
gate is open and the scan chains shift.

Engine ports
------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``fe_clk``
     - in
     - 1
     -
     - Lane clock, 500 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low, synchronized inside.
   * - ``fe_rst_n``
     - in
     - 1
     - asynchronous
     - Lane reset, active low, synchronized inside.
   * - ``fe_lane_valid``
     - in
     - 8
     - ``fe_clk``
     - Bit i qualifies lane i. A lane word with its bit low is ignored.
   * - ``fe_lane_data``
     - in
     - 384
     - ``fe_clk``
     - Lane i at bits 48i+47:48i.
   * - ``dp_valid``
     - out
     - 1
     - ``core_clk``
     - Output beat valid.
   * - ``dp_ready``
     - in
     - 1
     - ``core_clk``
     - Depth processor ready. It is registered before use.
   * - ``dp_data``
     - out
     - 128
     - ``core_clk``
     - Record beats and frame summaries.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 72
     -
     - Chain c of slice s at bit 8s+c. Bits 64 to 67 are the top's
       ``core_clk`` chains, bits 68 to 71 its ``fe_clk`` chains.
   * - ``scan_out``
     - out
     - 72
     -
     - Same numbering as ``scan_in``.

Lane words
----------

A lane word is 48 bits. Bits 47:46 give its kind.

.. list-table::
   :header-rows: 1
   :widths: 10 30 25 35

   * - Bits
     - Event pair (kind 01)
     - Frame-end marker (kind 10)
     - Configuration (kind 11)
   * - 47:46
     - 01
     - 10
     - 11
   * - 45:44
     - valid flag of event 1 (bit 45) and event 0 (bit 44)
     - 0 (ignored)
     - target: 0 slice, 1 top
   * - 43:32
     - ignored
     - frame number
     - register address
   * - 31:16
     - event 1: pixel 31:28, timestamp 27:16
     - 0 (ignored)
     - data 31:16
   * - 15:0
     - event 0: pixel 15:12, timestamp 11:0
     - 0 (ignored)
     - data 15:0

Event 0 of a pair is binned before event 1. A pair whose two valid flags are
both 0 is passed to the slice and bins nothing.

The lane parser handles the words of a lane strictly in order.

* An event pair goes to the slice's ``ev_`` port with ``ev_mask`` = bits 45:44
  and ``ev_data`` = bits 31:0.
* A marker goes to the ``ev_`` port with ``ev_frame_end`` high and the frame
  number in ``ev_data[11:0]``.
* A configuration word with target 0 goes to the slice's ``cfg_`` port with
  ``cfg_addr`` = bits 39:32 and ``cfg_data`` = bits 31:0. It is presented only
  after every earlier word of the lane has transferred at ``ev_``, and no later
  word of the lane is presented until it has transferred.
* A configuration word with target 1 writes the top registers when the parser
  takes it from the FIFO, even while an earlier word of the lane still waits
  at the slice port.

The following words are format errors. They are dropped and flag the lane in
the next frame summary: kind 00, kind 11 with target 2 or 3, and kind 11 with
target 0 whose address bits 43:40 are not all 0.

A lane whose enable bit is 0 discards its event pairs and markers. These are
not counted as drops. Its configuration words and format errors are handled as
on an enabled lane.

Top registers
-------------

Configuration words with target 1 address the top registers with bits 43:32.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Address
     - Name
     - Reset
     - Function
   * - 0x000
     - ``LANE_ENABLE``
     - 0xFF
     - Data bit i enables lane i. Data bits 31:8 are ignored.

Writes to other addresses are ignored and are not format errors. A write
applies to the next word of its own lane, and in every other lane to the words
that its parser takes from the FIFO from the third cycle after the writing
parser took the write. When several lanes write ``LANE_ENABLE`` in the same
cycle, only the lowest-numbered lane's write takes effect, also for the next
word of each other writing lane.

Lane FIFO, drops and flags
--------------------------

Each lane passes through an asynchronous FIFO of 8 words. The write side,
counting the entries in use as it sees them, drops an event pair when 7 or
more entries are in use and drops a marker or configuration word only when all
8 are in use. For this rule every word with bit 47 = 0 counts as an event pair,
including a kind 00 word.

* Every dropped event pair is counted in the lane's drop counter (16 bits,
  wrapping) and reported in the frame summaries. A kind 00 word dropped at the
  FIFO is counted as a dropped event pair and is not a format error.
* A dropped marker or configuration word sets the lane's bit in the
  control-dropped field of the next summary.
* A format error sets the lane's bit in the format-error field of the next
  summary.

A drop reaches ``core_clk`` within 6 ``core_clk`` cycles, so a drop in the
last 6 cycles before a summary is formed can be reported in that summary or in
the next. As long as no field saturates and no reset intervenes, the drop
fields of all summaries add up to the number of event pairs that were presented
on the lane and never reached its parser.

At full load the lane sends one pair every ``fe_clk`` cycle and the slice
takes one event per ``core_clk`` cycle, so the rates match only when
``fe_clk`` runs at exactly half the ``core_clk`` frequency. Any offset, and
any event slot that the slice loses, shows as dropped and counted pairs.

Output stream
-------------

The ``dp_`` stream carries two kinds of items: a record of two beats per pixel
and frame, and a one-beat frame summary. Bits 127:126 give the beat type.

Record beat 0:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 127:126
     - 01
   * - 125:123
     - slice number (0 at the slice port, written by the collector)
   * - 122:119
     - pixel
   * - 118:107
     - frame number from the marker
   * - 106:87
     - event total T of the pixel for the frame
   * - 86
     - 1 on the last record of the frame for this slice
   * - 85:84
     - 0
   * - 83:0
     - edges 1 to 7 of the pixel's new set, edge k at 12(k-1)+11:12(k-1)

Record beat 1:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 127:126
     - 10
   * - 125:96
     - 0
   * - 95:0
     - edges 8 to 15, edge k at 12(k-8)+11:12(k-8)

Frame summary:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 127:126
     - 11
   * - 125:114
     - frame number P
   * - 113:106
     - missing slices, bit 106+i for slice i
   * - 105:98
     - lanes that dropped a marker or configuration word since the previous
       summary, bit 98+i for lane i
   * - 97:90
     - lanes with a format error since the previous summary, bit 90+i
   * - 89:64
     - 0
   * - 63:0
     - event pairs dropped per lane since the previous summary, lane i at
       8i+7:8i, saturating at 255

The drop field of lane i is min(255, (D - D\ :sub:`prev`) mod 65536), where D
is the lane's drop counter as seen in ``core_clk`` when the summary is formed
and D\ :sub:`prev` its value at the previous summary, or 0 after either reset.
A lane reset clears the lane's drop field also in a summary that has been
formed and still waits in the collector. A summary that has passed to the
output stage keeps its fields.

The two beats of a record are adjacent on ``res_`` and on ``dp_``. The records
of one slice keep their order on ``dp_``. Records of different slices
interleave at record boundaries in an order that is free, and a summary never
sits between the beats of a record.

Frame summaries
---------------

The collector follows the beat 0 of every record in the order it leaves on
``dp_``. For the pending frame P it keeps a done flag and a missing flag per
slice. For the next frame N, the frame of the first record that is not of P,
it keeps per slice a next-done flag and a beyond flag. For a record of slice i
with frame number f:

1. When no frame is pending, f becomes P.
2. If f = P, the record makes slice i done when it is the last record of the
   frame (bit 86).
3. If f differs from P, the record makes slice i done and missing unless it is
   already done. If no next frame is noted yet, f becomes N. If f = N, the
   record sets slice i's next-done flag when it is the last record of N. If f
   differs from N, it sets slice i's beyond flag.

When every slice whose ``LANE_ENABLE`` bit is 1 is done, the summary of P is
formed. Its missing field shows the missing slices among those enabled then.
If a next frame was noted, it becomes P, a slice is done with it when its
next-done or beyond flag is set, and missing when only its beyond flag is set.
Otherwise no frame is pending. The next-frame flags are then cleared.

The summary leaves at the next record boundary, a few beats after the record
that completed P. Records of later frames can precede it. Disabled slices are
never waited for, and a ``LANE_ENABLE`` write that leaves every enabled slice
done completes P as well. A slice that gets more than one frame ahead of the
pending frame is judged for the frames in between only by the flags above, so
it can be reported missing in a frame that it did complete.

Slice ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered once more at the slice edge.
   * - ``ev_valid``, ``ev_ready``
     - in, out
     - 1, 1
     - Event port handshake.
   * - ``ev_data``
     - in
     - 32
     - Event 1 in bits 31:16 and event 0 in bits 15:0 (pixel 15:12 and
       timestamp 11:0 of each half), or the frame number in bits 11:0 of a
       marker. Bits 31:12 are ignored for a marker.
   * - ``ev_mask``
     - in
     - 2
     - Bit 0 is event 0 valid, bit 1 is event 1 valid. Ignored for a marker.
   * - ``ev_frame_end``
     - in
     - 1
     - High for a marker.
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1, 1
     - Configuration port handshake.
   * - ``cfg_addr``, ``cfg_data``
     - in
     - 8, 32
     - Register address and data.
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - Record port handshake.
   * - ``res_data``
     - out
     - 128
     - Record beats, as on ``dp_`` with slice number 0.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Eight scan chains. ``scan_out`` is 0 until the chains are stitched.

The slice offers one port slot at a time. In a slot exactly one of
``ev_ready`` and ``cfg_ready`` is high for one cycle, and no slot is offered in
the cycle after one, so the slice takes at most one word per two cycles over
both ports, which at one pair per word is one event per cycle. Each slot is
decided in the cycle before it. It goes to the configuration port when
``cfg_valid`` is high in that cycle, except that the first slot after an edge
update goes to the event port, and to the event port otherwise. A sender that
presents each word in the cycle after the previous transfer therefore gets a
slot every two cycles at either port. No slot is offered while a word
that has transferred is still waiting to be admitted. A pair is admitted only
when each bank that its valid events target counts at most 9 events, where a
bank's count holds the events admitted to it less those whose release it
signalled at least two cycles earlier (see the Design plan, section Bank
units). The slots therefore
slow down under a load that is skewed towards one bank, and stall rarely when
pixels are drawn uniformly. No word transfers in the cycle after a marker.

Configuration registers of the slice
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - ``cfg_addr``
     - Name
     - Reset
     - Function
   * - 0x00
     - ``CONTROL``
     - 1
     - Bit 0 is ``adapt_enable``. Bits 31:1 are ignored.
   * - 0x01
     - ``MIN_TOTAL``
     - 16
     - Bits 19:0 are the minimum stored total for an edge update. Bits 31:20
       are ignored.
   * - 0x08 to 0x0F
     - ``STAGE0`` to ``STAGE7``
     - 0
     - ``STAGEi`` holds bits 32i+31:32i of the 256-bit staging register.
   * - 0x10
     - ``COMMIT``
     - none
     - Writes the staging register into the edge-table word of pixel
       ``cfg_data[3:0]`` in slot ``cfg_data[4]`` (0 current, 1 next). Bits
       31:5 are ignored.

A write to any other address is accepted and has no effect. The registers
cannot be read. ``CONTROL`` and ``MIN_TOTAL`` take effect at the next marker's
edge update. The staging register keeps its contents after a commit.

"Current" and "next" mean the slots as they are when the commit takes effect.
The next slot is rewritten at every edge update, so a commit to it has no
lasting effect. A commit to the current slot changes the set used to bin every
later event of the pixel and the set from which the next update starts.

Configuration words and event words take effect in the order of their
transfers. Events that transferred before a commit are binned with the old set,
and events after it with the new set. Every configuration word takes exactly one port
slot, the place of one event pair, whether it stands alone among event words
or in a run, and a change of port costs no slot (see Slice ports).

Edge-table word
---------------

The staging register and each edge-table word hold one pixel's edge set in
this format.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 12(k-1)+11 : 12(k-1)
     - edge e\ :sub:`k`, k = 1 to 15 (bits 179:0)
   * - 180+4s+3 : 180+4s
     - shift sh\ :sub:`s` of segment s, s = 0 to 15 (bits 243:180)
   * - 255:244
     - ignored

Write 0 to bits 255:244. Edges e\ :sub:`0` = 0 and e\ :sub:`16` = 4096 are
implied. After reset every pixel's current set has e\ :sub:`k` = 256k and every
shift 4. A committed set need not be increasing, and the rules below give a
defined result for any set.

Binning
-------

An event with timestamp t of a pixel whose current set is e, sh falls in
segment s, the largest k in 1 to 15 with e\ :sub:`k` <= t, or 0 if there is
none. Its sub-bin is j = min(15, (t - e\ :sub:`s`) >> sh\ :sub:`s`) and its
fine bin is b = 16s + j, from 0 to 255.

Counting and totals
-------------------

Each pixel has 256 counts of 16 bits for the frame. Every event binned into bin
b adds one to count b, saturating at 65535. The counts start at 0 in every
frame.

For each pixel and frame the slice also forms two totals of 20 bits.

* The event total T is the number of events binned for the pixel, saturating
  at 1,048,575. It is exported in the record.
* The stored total S is min(1,048,575, sum over the 256 bins of the final
  count). It leaves out the events lost to count saturation and sets the
  thresholds of the update.

Both totals and all counts depend only on the events of the frame, never on
how the events met inside the slice. For example, if bins 0 and 200 of a pixel
each receive 70,000 events, T = 140,000 and S = 131,070, and threshold 8
crosses in bin 0.

Edge update
-----------

At a marker each pixel's next set is formed from its final counts and from its
current set, the set in the current slot when the marker is accepted. The
values of ``adapt_enable`` and ``MIN_TOTAL`` at acceptance apply.

**Adaptation off or too few events.** If ``adapt_enable`` is 0, or S is below
max(1, ``MIN_TOTAL``), the next set is an exact copy of the current set
(edges and shifts).

**Crossings.** Otherwise let R\ :sub:`b` be the running sum of the final counts
of bins 0 to b, saturating at 1,048,575. Threshold k (k = 1 to 15) crosses in
the first bin b with 16 R\ :sub:`b` >= k S. Every threshold crosses exactly
once, because R\ :sub:`255` = S.

**Placement.** Bin b = 16s + j of the current set covers timestamps
lo\ :sub:`b` to hi\ :sub:`b`, with

* lo\ :sub:`b` = e\ :sub:`s` + (j << sh\ :sub:`s`),
* hi\ :sub:`b` = e\ :sub:`s+1` - 1 if j = 15, and otherwise
  min(e\ :sub:`s` + ((j+1) << sh\ :sub:`s`) - 1, e\ :sub:`s+1` - 1).

The arithmetic is signed and does not overflow. Let r\ :sub:`k` be the number
of thresholds k' < k that cross in the same bin as k. The candidate of
threshold k is c\ :sub:`k` = min(lo\ :sub:`b` + ((r\ :sub:`k` << sh\ :sub:`s`)
>> 4), hi\ :sub:`b`), and the new edge is

  e\ :sub:`k` = min(max(c\ :sub:`k`, e\ :sub:`k-1` + 1), 4080 + k), with
  e\ :sub:`0` = 0.

This equals e\ :sub:`k` = k + min(4080, max(0, max over i <= k of
(c\ :sub:`i` - i))). The new edges are strictly increasing, with e\ :sub:`1`
>= 1 and e\ :sub:`15` <= 4095.

**Shifts.** With W\ :sub:`s` = e\ :sub:`s+1` - e\ :sub:`s` of the new edges
(e\ :sub:`0` = 0, e\ :sub:`16` = 4096), the new shift sh\ :sub:`s` is the
smallest n >= 0 with (16 << n) >= W\ :sub:`s`.

Worked examples
~~~~~~~~~~~~~~~

Each row is one frame with equal numbers of events at each listed timestamp, no
count saturated, S at least ``MIN_TOTAL`` and ``adapt_enable`` = 1, starting
from the set of the row above. The first row starts from the reset set.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Timestamps
     - New edges e\ :sub:`1` to e\ :sub:`15`
     - New shifts
   * - 1000 to 1003
     - 992 to 1006, step 1
     - sh\ :sub:`0` = 6, sh\ :sub:`1..14` = 0, sh\ :sub:`15` = 8
   * - 1000 to 1003
     - 1000 to 1014, step 1
     - sh\ :sub:`0` = 6, sh\ :sub:`1..14` = 0, sh\ :sub:`15` = 8
   * - 1100 to 1103
     - 1014 + 16(k-1), that is 1014 to 1238
     - sh\ :sub:`0` = 6, sh\ :sub:`1..14` = 0, sh\ :sub:`15` = 8
   * - 1100 to 1103
     - 1100 to 1114, step 1
     - sh\ :sub:`0` = 7, sh\ :sub:`1..14` = 0, sh\ :sub:`15` = 8

A steady return at the top of the range stays ordered. All events at t = 4095
give edges 4080 to 4094 from the reset set (sh\ :sub:`0` = 8, other shifts 0),
then 4081 to 4095 in every later frame.

Frame end at the slice
----------------------

The slice accepts a marker once every earlier event of its port has been
admitted, every bank counts at most 9 events in that sense, and
the previous frame's clear and export have finished. A marker
that transfers earlier is held until then, and the words behind it wait. The
update starts in the cycle of acceptance. From then on ``ev_ready`` and
``cfg_ready`` are low until every pixel's next set has been written and the
slots have swapped. The first slot then goes to the event port. ``ev_ready``
is high no later than 280 cycles after the cycle in which the marker
transferred at ``ev_`` with ``SCAN_LANES`` = 4, or 540 cycles with
``SCAN_LANES`` = 2, any wait for bank room included, for a marker sent 256
cycles or more after the previous update ended and after the previous frame's
last record has left ``res_``. The figure ``edge_update_cycles`` counts from
the marker's transfer to ``ev_ready`` high. Acceptance is the cycle before the
back end's ``marker_seen`` pulse (see the Design plan, section Slice internal
interface).

The previous frame's clear ends no later than 256 cycles after ``ev_ready``
returned from its update, and its export ends when its last record has left
``res_``. A marker that arrives 256 cycles or more after the
previous update ended, and after the previous frame's last record has left
``res_``, is therefore held only while earlier events wait for bank room and
until the banks have come down to 9 events each, a few cycles after a burst to
one bank.

The slice sends one record per pixel for every marker, also when the next set
is a copy. It exports each pixel's new set as soon as it has been written, so
records leave during the update. The record's frame number is the marker's,
its event total is the T of the frame, and its edges are the new set.

A slice's records of one frame come in groups, in the order the sets are
written. With ``SCAN_LANES`` = 4 the groups are pixels 0 to 3, 4 to 7, 8 to 11
and 12 to 15. With ``SCAN_LANES`` = 2 they are pixels {0, 1}, {4, 5}, {8, 9},
{12, 13}, {2, 3}, {6, 7}, {10, 11} and {14, 15}. The groups come in this order
and the order within a group is free. Bit 86 is set on the sixteenth record.

Throughput
----------

A slice takes up to one event per cycle when its events spread over the four
banks. Offered one pair every two cycles without a break, with pixels and
timestamps drawn uniformly, it accepts at least 0.99 events per cycle
(``FIGURE events_per_cycle`` of the slice bench, accepted events over cycles).
The engine bins at least 7.95 events per ``core_clk`` cycle at full load on all
eight lanes (``FIGURE events_per_cycle`` of the engine bench, from the records'
event totals over the workload window).

Resets
------

Each reset is asserted and released asynchronously at the engine port and
synchronized inside. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Leaves running
   * - ``core_rst_n``
     - All ``core_clk`` logic: slices, lane parsers, ``LANE_ENABLE``,
       collector, summary state with the flags recorded for the next summary,
       output stage, the read side of each lane FIFO and its reported drop
       count. Through a synchronizer into
       ``fe_clk`` it also clears each FIFO's write side with its lane input
       register, drop counter and control-drop flag.
     - The ``fe_clk`` reset synchronizer.
   * - ``fe_rst_n``
     - All ``fe_clk`` logic: lane input registers, the write side of each lane
       FIFO, its drop counter and control-drop flag. Through a synchronizer
       into ``core_clk`` it also clears each FIFO's read side and reported drop
       count.
     - Slices, lane parsers (a word already taken from a FIFO is still
       delivered), ``LANE_ENABLE``, collector, summary state, the
       control-dropped and format-error flags recorded for the next summary,
       and output stage.

After either reset every lane FIFO is empty. A word that was in a FIFO when the
reset arrived is delivered once and complete, or it is lost. Lost words are not
counted as drops. A marker lost in this way leaves its slice in the open frame,
which then also counts the next frame's events and is reported missing in the
summary of the frame whose marker it lost.

Minimum lengths:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum low time
     - At 1.0 GHz and 500 MHz
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and 16 ``fe_clk`` cycles
     - 32 ns
   * - ``fe_rst_n``
     - 16 ``fe_clk`` cycles and 32 ``core_clk`` cycles
     - 32 ns

No port accepts a transfer while the logic behind it is in reset or
initializing.

* Each synchronizer takes up to 3 cycles of its own clock to pass a reset edge.
  The top's core logic sees ``core_rst_n`` one cycle after its synchronizer,
  the slices two cycles after it, and a slice registers it once more.
* ``dp_valid`` is low from the fifth ``core_clk`` edge after ``core_rst_n``
  falls. A record whose beat 1 has not transferred by then is cut off, and the
  stream after the reset starts with a complete item.
* At the slice, words that transfer at the first two edges at which
  ``core_rst_n`` is sampled low are discarded, and ``res_valid`` is low from
  the second.
* Lane words are ignored while the write side of their FIFO is in reset. Once
  the write side is out of reset and the FIFO fills behind initializing
  slices, event pairs are dropped and counted.

Initialization after ``core_rst_n``
-----------------------------------

After the reset each slice writes the reset set into the current slot of all 16
pixels and clears all eight bank memories. ``ev_ready`` and ``cfg_ready`` stay
low until both are done. They rise no later than 270 cycles after the slice
first samples ``core_rst_n`` high, and no later than 280 cycles after
``core_rst_n`` rises at the engine port. A word offered in the first cycle
after a reset ends waits until then and transfers normally.

After initialization every register holds its reset value and no frame is
pending in the collector. The first marker after reset produces 16 records with
T = 0 and the reset set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Events for the same count word in a bank unit, queued, in the
       read-modify-write in flight, or frozen at a marker
     - They merge or are forwarded. Every event adds exactly one to its count
       with saturation, and no read sees stale data. The counts and totals
       are as the section Counting and totals states.
   * - Configuration word and event word both waiting
     - The configuration word gets the next slot, except for the first slot
       after an edge update, which goes to the event word.
   * - ``COMMIT`` against the binner's edge-table read
     - The commit takes one event slot. Events ordered before it use the old
       set, and events after it the new set.
   * - Configuration word during an edge update
     - Held off by ``cfg_ready`` low until the update is complete. At the
       engine, configuration words for a slice must be sent no
       earlier than 300 ns after the marker on its lane, and at most 7 in a row
       while the update can still run (with two scan lanes, until 560 ns after
       the marker), so that waiting words fit in the lane FIFO.
   * - ``COMMIT`` while a new set of the last update is still waiting to be
       read for export
     - The commit is held, and both ports stay closed, until export has read
       every set written so far. A record always carries the set that the
       update wrote.
   * - Export against the binner
     - During the update the binner is stopped, and the edge-table port serves
       the scan lanes' writes, then their reads, then export reads. After the
       update the binner has
       priority and export reads use cycles without an event.
   * - Marker while the previous clear or export is pending
     - The marker is held until both have finished (see Frame end at the
       slice). If export is waiting for free cycles, the held marker stops
       the binner, so export completes.
   * - Records of different slices
     - Interleave at record boundaries in a free order.
   * - Records within a slice
     - In the group order of Frame end at the slice, free within a group, the
       two beats of a record adjacent.
   * - Summary of P against records of a later frame
     - Those records can come first. They are noted for the next frame and
       count towards its summary (see Frame summaries).
   * - ``LANE_ENABLE`` written by several lanes in one cycle
     - The lowest-numbered lane's write takes effect.
   * - Configuration words that wait in a full lane FIFO
     - The write side drops a marker or configuration word only with all 8
       entries in use, and flags the lane.
