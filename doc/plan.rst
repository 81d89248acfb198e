Petunia-QHE design plan
=======================

Petunia-QHE serves 128 macro-pixels of a stacked SPAD lidar receiver. It is
built on ASAP7 as eight identical slice partitions (``qhe_slice``) under a top
(``qhe_engine``), is closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C),
and then takes a late kit update by ECO. The engine holds about 229,000 cells
and 72 SRAM macros in the plan. What the ports and registers do is stated in
the Interface specification. This plan gives the structure that delivers it,
with its floorplan, clocking and the derivation of its sizes and margins.

Data flow
---------

Each of the eight lanes is captured in ``fe_clk`` at the south edge, crosses
into ``core_clk`` through its own asynchronous FIFO in the band between the
slice rows, and is split by its parser into event pairs and markers for the
slice's ``ev_`` port and configuration words for the slice's ``cfg_`` port or
the top register. Lane i feeds slice i.

Inside a slice, the input stage splits each pair into single events, the binner
looks up the pixel's current edge set in the edge table and forms the fine bin,
and the dispatcher sends the event to one of four bank units. Each bank unit
counts in its own pair of 256x64 SRAMs, one per count set, and the count sets
alternate by frame. At a marker the slice stops taking events, freezes the bank
queues, and the scan lanes read the finished count set, place the new edges and
write the next sets into the edge table. Export reads each new set as it is
written and sends a two-beat record on ``res_``. The finished set is cleared
while the other set counts the next frame.

The collector merges the eight ``res_`` streams in a tree of two-input
round-robin nodes, adds a frame summary after each frame, and feeds the output
stage at the north edge, which drives ``dp_``.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Lane input register (x8)
     - Captures ``fe_lane_valid[i]`` and the lane's 48 bits in ``fe_clk`` in
       the south strip.
   * - Lane FIFO (x8)
     - Eight words of 48 bits, Gray-coded pointers, each pointer through a
       ``qhe_sync`` into the other clock. The write side applies the drop rule
       and keeps the 16-bit drop counter, which reaches ``core_clk`` as a Gray
       code through ``qhe_sync``. A control-word drop toggles a flag that
       reaches ``core_clk`` the same way.
   * - Lane parser (x8)
     - Decodes each word in order, holds a configuration word until the slice
       has taken every earlier event word, discards pairs and markers of a
       disabled lane, and flags format errors.
   * - Top register
     - ``LANE_ENABLE``.
   * - Collector
     - First stage merges slices (0, 4), (1, 5), (2, 6) and (3, 7) and writes
       the slice number into beat 0. Node (0, 4) sits west of the TSV field,
       so only one record stream passes the field. Second stage merges the
       pairs, and the root feeds the output stage. Each node has an output
       register and keeps a record's beats together. The summary tracker sits
       at the root, so it sees records in their ``dp_`` order.
   * - Output stage
     - Two-entry skid buffer and output register at the north edge.
       ``dp_ready`` is registered first.
   * - Reset control
     - One ``qhe_sync`` reset synchronizer per clock, two further pipeline
       stages of synchronous reset to the slices, and the cross-domain resets
       of the FIFOs.

Slice units
-----------

The slice is split into a front end (``qhe_slice`` itself) and one histogram
back end (``qhe_histogram``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Input stage
     - Port registers, the offer of one port slot at a time, a hold register
       for a word that waits, pair admission by bank credits, and the split of
       a pair into single events.
   * - Binner
     - Reads the pixel's current set from the edge table, compares the
       timestamp with the 15 edges to find the segment, and forms the sub-bin
       and fine bin.
   * - Credit counters (x4)
     - Count the events of each bank that have been admitted and not yet
       released by the bank.
   * - Event totals
     - One 20-bit saturating counter per pixel.
   * - Configuration
     - ``CONTROL``, ``MIN_TOTAL``, the staging register and the commit.
   * - Edge-table controller
     - The ``qhe_sram_64x256`` and the slot register ``cur_slot``. It
       arbitrates the single port between binner, commit, scan lanes and
       export.
   * - Export and record output
     - Reads each new set, builds the record, and drives ``res_``.
   * - Bank unit (x4)
     - Queue of 8 entries, read-modify-write on two ``qhe_sram_256x64`` (sets
       A and B), forwarding, the stored totals of its four pixels, and the
       probe and clear of the finished set.
   * - Scan lane (x ``SCAN_LANES``)
     - Reads the finished set, folds in the frozen queue's increments, forms
       the running sum, finds the crossings, places edges and shifts, and
       writes the next set.
   * - Update control
     - Sequences freeze, probe, swap, scan, writes and clear, and the clear
       after reset.

Slice internal interface
~~~~~~~~~~~~~~~~~~~~~~~~

All signals are in ``core_clk``, and directions are those of
``qhe_histogram``. ``rst_n`` is the reset already registered at the slice
edge. L is ``SCAN_LANES``.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Signal
     - Dir
     - Function
   * - ``core_clk``, ``rst_n``, ``scan_en``
     - in
     -
   * - ``bin_valid``, ``bin_pixel[3:0]``, ``bin_index[7:0]``
     - in
     - One binned event per cycle, always taken.
   * - ``credit_release[15:0]``
     - out
     - Bank b at bits 4b+3:4b, the number of events (0 to 8) whose entry
       started its read, or that joined the write in flight, in the cycle
       before.
   * - ``marker_seen``
     - in
     - One-cycle pulse in the cycle after a marker is accepted. The banks start
       no new read-modify-write from then on.
   * - ``freeze``
     - in
     - One-cycle pulse. Every event of the frame has been presented on
       ``bin_*`` in this cycle or earlier.
   * - ``adapt_enable``, ``min_total[19:0]``
     - in
     - Stable from ``marker_seen`` until ``update_done``.
   * - ``lane_rd_req[L-1:0]``, ``lane_rd_pixel[4L-1:0]``
     - out
     - A lane asks for the current set of a pixel.
   * - ``lane_rd_gnt[L-1:0]``
     - in
     - Granted this cycle. The data arrive on ``et_rdata`` in the next cycle.
   * - ``et_rdata[255:0]``
     - in
     - Edge-table read data.
   * - ``lane_wr_req[L-1:0]``, ``lane_wr_pixel[4L-1:0]``,
       ``lane_wr_data[256L-1:0]``
     - out
     - Write of a next set.
   * - ``lane_wr_gnt[L-1:0]``
     - in
     - Written this cycle. Request and data may drop in the next cycle.
   * - ``update_done``
     - out
     - One-cycle pulse when all 16 next sets have been granted. The front end
       flips ``cur_slot`` and reopens the ports in the next cycle.
   * - ``clear_busy``
     - out
     - High while the finished set is being cleared.
   * - ``init_busy``
     - out
     - High from reset until the eight SRAMs are cleared.

During an update the front end grants the edge-table port to lane writes, then
lane reads, then export reads, the lowest lane first within each kind. Outside
an update the binner has priority and export reads take the free cycles. The
front end takes at most 6 cycles from marker acceptance to ``freeze`` and 1
cycle from ``update_done`` to ``ev_ready`` high. The back end takes at most 272
cycles from ``marker_seen`` to ``update_done`` with four lanes and 532 with
two.

Bank units
~~~~~~~~~~

Event b of pixel p goes to bank p[1:0], word {p[3:2], b[7:2]} and count b[1:0]
(bits 16j+15:16j of the word). A queue entry holds one word address and four
increments, and events for a queued word merge into its entry.

The input stage keeps a credit count per bank: the events it has admitted to
the bank and that the bank has not yet released. A bank releases an entry's
events when it starts that entry's read, and an event that joins the write in
flight at once. A release reaches the count two cycles later, because it is
registered in the bank unit and again in the input stage. The input stage
admits a pair only when every bank that its valid events target counts at most
9 events, and accepts a marker only when every bank counts at most 9. Every
admitted event then finds a free entry when it reaches its queue, so the binner
never stalls. Outside an update a queue holds at most 7 entries at a clock
edge, since an entry whose read starts in a cycle is taken again only in the
next; the frozen queue at a marker can hold all 8.

A pair that finds a bank above the bound waits in the input stage's hold
register, and no port slot is offered until it is admitted, so each cycle it
waits delays the lane's later words by one cycle. At matched rates the lane
FIFO gains half a word for each such cycle (section Lane FIFO depth at matched
rates). A marker that finds a bank above the bound waits in the same way, for
a few cycles at most, because nothing is admitted behind it while the banks
drain.

The bound of 9 rests on the timing between admission and the queue. An event
reaches its bank 5 cycles after admission, the second event of a pair 6 cycles
after it, and the next pair is admitted 2 cycles later at the earliest.

* A bank whose queue stays occupied starts a read in every two cycles, so it
  starts at least two reads before the first event of the pair arrives and
  three before the second. Of the at most 9 events counted at admission, at
  most 7 are then left ahead of the first event, and with the first event at
  most 7 are left ahead of the second.
* A bank whose queue runs empty in that time holds only events that reached it
  afterwards, at most 6 of them.
* From the cycle after a marker's acceptance the banks start no reads. At
  acceptance a bank counts at most 9 events. Either it started a read in the
  cycle before, whose events are still counted, or it starts one in the cycle
  of acceptance, or its queue is empty and at most 5 events are on their way.
  At most 8 events therefore freeze.

The count of a bank reaches at most 11. Its queue never holds more than 8
events, since at most 7 are left ahead of an arriving event, so an entry holds
at most 8 increments, a release is at most 8, and the frozen entries hold at
most 8 events. The bank unit asserts that no arriving event finds all 8
entries taken.

A bank does one read-modify-write per two cycles on the counting set. An event
for the word in flight joins the write data if it arrives in time and is
queued otherwise. A read started while a write to its word is pending takes the
pending data. The path from the SRAM clock through read data, forwarding mux,
the saturating add of four counts and the merge mux back to the SRAM write data
closes within one cycle. The stored increment of each write, the sum over four
counts of min(q, 65535 - c), is added to the pixel's stored total in a
registered stage off that path.

Edge update sequence
~~~~~~~~~~~~~~~~~~~~

1. Cycle 0 is marker acceptance. The ports close.
2. From cycle 1 the banks start no new read-modify-write, the one in flight
   finishes, and the events ahead of the marker enter their queues. The
   queues then freeze.
3. Each bank reads once the counting-set word of every frozen entry, one read
   per cycle from the first free cycle, and stores per count the headroom
   min(15, 65535 - c). With all entries probed, each entry's net increment is
   the sum of min(q, headroom) and S of each pixel is known.
4. The count sets swap.
5. Scan lane l reads bank l (with two lanes, bank l then bank l+2) words 0 to
   255, one per cycle, in pixel order l, l+4, l+8, l+12. It adds the frozen
   increments of each word from a lookup on the queue's word addresses, forms
   the running sum, and takes the pixel's current set from the edge table
   ahead of the pixel.
6. The lane applies the crossing, placement and shift rules and writes the
   next set as soon as it is complete.
7. After the 16th write ``cur_slot`` flips and the ports reopen. The queues
   are empty and the frozen entries are discarded.
8. Each bank's finished set is cleared with 256 writes once its lane has read
   it, in parallel across banks, while the other set counts.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 20 20

   * - Macro
     - Use
     - Per slice
     - Size (um)
     - Pins
   * - ``fakeram_256x64``
     - count banks, sets A and B of four banks
     - 8
     - 16.72 x 42.0
     - M4, west edge
   * - ``fakeram7_64x256``
     - edge table, word {0, slot, pixel}
     - 1
     - 33.25 x 46.8
     - M4, west edge

Both are single-port, without write masks, and give the old word on every
enabled access about 218 ps after the clock (240 ps derated by 10%). The
design uses read data only in the cycle after a read. Their one Liberty view is
at a typical condition, so every figure that rests on it is an estimate. Each
sits behind a wrapper (``qhe_sram_256x64``, ``qhe_sram_64x256``) with the
project's own behavioural model.

Clocking
--------

``core_clk`` and ``fe_clk`` enter at the centre of the south edge.
``core_clk`` runs up the middle channel to the centre of the band, then east
and west along the band to the eight slice clock pins and the top's registers,
and north up the middle channel to the output stage. The top's tree is
balanced to the slices' internal insertion delay from their timing views, so
flops at both ends of a crossing path see the same arrival. ``fe_clk`` serves
the south strip and the FIFO write sides in the band. Port registers are kept
within 30 ps of their clock's mean arrival. Clock nets use a non-default rule
of double spacing at minimum width on M4 and above. The width is not doubled,
because the kit's table of wire widths has no width of twice the minimum on M4
to M7 (M4 and M5 allow 24 nm and then 120 nm, M6 and M7 32 nm and then
160 nm). Scan shift runs both clocks at 100 MHz.

The two clocks are asynchronous in the constraints. The only paths between
them are the Gray-coded pointers, the drop counters, the control-drop flags and
the resets, each through a ``qhe_sync``.

Resets
------

Each domain has its own active-low reset. It is sampled as data by a
``qhe_sync`` in its own clock, and all logic resets synchronously, because the
ASAP7 scan flops have no asynchronous reset. The core reset reaches the
slices through two more pipeline stages and the slice's own edge register. The
synchronized core reset also passes through a ``qhe_sync`` into ``fe_clk`` to
reset each FIFO's write side, and the synchronized lane reset passes through a
``qhe_sync`` into ``core_clk`` to reset each read side.

The minimum lengths come from the longest chain that a reset must clear while
the other side is still held. A synchronizer passes an edge in up to 3 cycles
of its clock.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chain after ``core_rst_n`` falls
     - Elapsed, worst case
     - Condition
   * - core synchronizer
     - 3 ``core_clk``
     -
   * - write side reset through ``fe_clk`` synchronizer
     - + 3 ``fe_clk`` (9 ns)
     -
   * - write pointer and drop count at 0
     - + 1 ``fe_clk`` (11 ns)
     -
   * - read side sees them through its synchronizer
     - + 3 ``core_clk`` (14 ns)
     - read side still in reset
   * - needed low time
     - about 12 ``core_clk``
     - planned 32, so the margin is about 20 cycles

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chain after ``fe_rst_n`` falls
     - Elapsed, worst case
     - Condition
   * - lane synchronizer
     - 3 ``fe_clk`` (6 ns)
     -
   * - read side reset through ``core_clk`` synchronizer
     - + 3 ``core_clk`` (9 ns)
     -
   * - read pointer at 0
     - + 1 ``core_clk`` (10 ns)
     -
   * - write side sees it through its synchronizer
     - + 3 ``fe_clk`` (16 ns)
     - write side still in reset
   * - needed low time
     - about 6 ``fe_clk``
     - planned 16, so the margin is about 10 cycles

Each reset is counted in both clocks because it crosses into the other domain,
and the lengths in the Interface specification, section Resets, take both. The
same margin covers the reported drop count, whose reset crosses the same way
as the pointers. The slice needs only one edge of reset, since its
initialization after reset is a sequence of its own.

Scan and clock gating
---------------------

Every flop is a scan flop. Chains never mix clock domains and never end on a
synchronizer's first stage. Each slice has 8 chains. With about 6,400 scan
flops in the plan, a chain holds about 800 flops, and a load at 100 MHz takes
about 8 us. The top passes the slice chains straight through as
``scan_in[8s+c]`` and adds four ``core_clk`` chains (64 to 67) and four
``fe_clk`` chains (68 to 71). The top's ``fe_clk`` side holds about 3,900 flops
in the plan, most of them FIFO words (8 lanes x 8 words x 48 bits), and its
``core_clk`` side about 3,700 by a count of its registers, so each top chain
holds about 1,000. Flops are
swapped to scan flops after the floorplan and stitched by location after
global placement. The top's own chains are stitched again once its clock tree
is built, with the flops of each leaf clock net kept together, so that few
hops cross between clock branches. The flop counts and chain lengths are set
at the first synthesis.

Register groups with a common enable (edge-set registers, totals, staging,
record registers, FIFO words) are gated through ``qhe_clock_gate`` on the
kit's integrated clock-gate cell. ``scan_en`` drives the gate's test enable and
forces every gate open.

Floorplan
---------

The die is 763.78 x 388.80 um (1.96:1), with the origin at its south-west
corner. The slices set its size: each slice outline is 181.44 x 151.20 um
(core 177.12 x 146.88 um). Slice origins lie on a 1.728 x 8.64 um step, a
common multiple of the track pitches and the rows, so that the slices' tracks
and straps line up with the top's in either orientation.

.. list-table::
   :header-rows: 1
   :widths: 32 22 22 24

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - south strip
     - 0 to 763.78
     - 0 to 8.64
     - lane pins and buffers, ``fe_clk`` input registers, clock and reset
       pins at the centre
   * - south row, slices 0 to 3 (MX)
     - 3.46, 195.26, 387.07, 578.88, each 181.44 wide
     - 8.64 to 159.84
     -
   * - band
     - 0 to 763.78
     - 159.84 to 224.64
     - FIFOs, parsers, top register, collector, reset distribution, clock
       trunks, TSV field
   * - north row, slices 4 to 7 (R0)
     - as the south row
     - 224.64 to 375.84
     -
   * - north strip
     - 0 to 763.78
     - 375.84 to 388.80
     - output stage, ``dp_`` pins at the centre
   * - channels
     - 10.37 wide, east of each of the first three columns
     - both rows
     - repeaters only
   * - TSV field
     - 234.59 to 274.59
     - 174.40 to 214.40
     - none
   * - TSV blockage with 2 um halo
     - 232.59 to 276.59
     - 172.40 to 216.40
     - none, and no routing on M1 to M7

The field is centred a third of the way in from the west edge
(x = 254.6) and at half height (y = 194.4), inside the band above slice 1.
Its halo leaves 8.24 um of band above and below it. The band is not a plain
channel, since it holds the top's logic, and the plain channels between
partitions are 10.37 um, within the 12 um limit.

Every slice has all its pins in the eastern half of the edge that faces the
band. The north row uses the slice as drawn, with its pin edge south,
and the south row mirrors it about the x axis (MX), so its pin edge faces
north. Slice 1's pins lie east of x = 286, clear of the halo, which ends at x = 276.6. Lane pins sit on the
south edge in front of their own column (lanes i and i+4 in front of column i),
so a lane runs north on M7 over the south row, or in a channel, into the band
and its FIFO. The scan pins of slice s (``scan_in`` and ``scan_out`` bits 8s to 8s+7) sit
on the die edge next to that slice, in the eastern half of its column, so the
scan paths through the slices stay short. ``scan_en``, the top's own chains,
the clocks and the resets sit at the south centre.

Inside the slice, as drawn, the eight bank macros stand as four tiles of two,
one tile per bank. In each tile set A is mirrored (MY, pins east) and set B is
as drawn (R0, pins west), so both pin edges face a channel of 25.6 um that
holds the bank unit and its scan lane, and the read-modify-write path stays
within a few micrometres of the SRAM pins. Three tiles stand back to back along
the north edge, flush with it, and the fourth sits in the south-west corner.
The edge table (R0) sits in the south-east corner, flush with both edges, with
its pin edge facing west towards the input stage and binner. The slice pins lie
in the eastern half of the south edge, west of the edge table, on M3 and M5.
Macros are flush with a core edge or at least 14 um from it, and the channels
are at least 14 um wide, so no row beside a macro is left without taps. In the
south row the same macros appear at the top as R180 (set A) and MX (set B and
the edge table).

The slice floorplan leaves 2.16 um between the core and the outline for the
edge pins, so each slice outline is 4.32 um wider and taller than its core.

Layers and power
----------------

Slices route on M1 to M6 and have their supply pins on M6 straps. The top
routes signals up to M7 and carries its grid on M8 and M9, joined to the
slices' M6 pins through M7 and to its own rows through M5 and M6. The TSV field
is a placement blockage and a routing blockage on M1 to M7.

Supply enters from the die's bump array. The plan takes one bump per rail every
40 um in each direction, each feeding about 16 um of M9 strap, and none in the
TSV field, which gives about 135 bumps per rail. The top's IR analysis feeds
only at those points. The 3% static-drop limit per rail is split as 1.0%
inside a slice and 2.0% in the top, since the drops of the two levels add.
Each SRAM counts 2.5 mW, which its Liberty view already carries (about
2.7 mW at 1.0 GHz), so a slice's nine macros take about 24 mW of its roughly
30 mW, and the engine draws about 250 mW. At 0.63 V that is about 3 mA per
bump.

The analysis loads each slice at the centre lines of its M6 supply pins, so
the top's grid is sized from a slice's current per strap. An M7 strap of each
rail runs either side of every slice's centre line, at a pitch of 10.656 um
(a column step over 18), which takes the current off the M6 pins within a
few microns. M8 is packed with 2.0 um straps at 3 um pitch, the rails
alternating, and M9 carries 2.0 um straps, 10 um apart on each rail, out to
the die edge so that the north row of bumps lands. 2.0 um is the kit's
largest width on M8 and M9. Each 40 um bump column lands on its rail's
nearest M9 strap, which gives 188 VDD and 160 VSS bumps.

Sizes and margins
-----------------

Slice outline from utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization counts standard cells, taps and macros over the slice core, on
the placed scan netlist before repair. The macros take 8 x 16.72 x 42.0 +
33.25 x 46.8 = 7,174 um2. The plan's 27,000 cells include about 6,400 scan
flops at 0.36 um2 (2,330 um2) and about 20,600 other cells at about 0.07 um2
(1,440 um2), and taps add about 100 um2, so the placed area is about
11,040 um2. At 52% the core is about 21,240 um2, which gives 162 x 131 um
(21,222 um2). That was the plan's estimate. The first synthesis of the slice
at two scan lanes gave 42,259 cells with 5,602 registers and 5,846 um2 of
cells as scan flops, so at 52% with the macros the core is 26,015 um2, or
177.12 x 146.88 um at the plan's aspect, and the die follows at
763.78 x 388.80 um.

The top's 13,000 cells take only a small part of the band and strips. The band
height is set by the TSV field and the routing around it, not by cell area.
About 350 to 400 nets pass the field. Each 9 um gap above and below it gives
about 187 M4 and 140 M6 tracks, about 650 in both gaps before power straps.

Lane FIFO depth at matched rates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At full load a lane writes one word per ``fe_clk`` cycle and its slice reads
one per two ``core_clk`` cycles, the same rate. The write side sees a word
leave only after a round trip of about 4 to 5.5 ``fe_clk`` cycles: the write
pointer's synchronizer into ``core_clk`` (up to 1.5), the read (0.5), and the
read pointer's synchronizer back (up to 3). The write side therefore counts
about 3 to 5 entries in use in steady state while fewer are actually held.
With the event-drop threshold at 7, about 2 to 3 words remain for event slots
that the slice loses during a frame. A lost slot leaves half a word behind,
and at matched rates it is not made up before the frame gap, so a frame can
lose about 4 to 6 slots without a drop. The eighth entry is kept for markers
and configuration words. A lane whose clock runs 50 ppm fast gains one word on
its slice every 40 us and uses up that margin in about 100 us, which is why
the clocks must be frequency-locked (see the Integration
notes, section Clocks).

Bank queue depth
~~~~~~~~~~~~~~~~

A bank completes one read-modify-write per two cycles, a capacity of 0.5
events per cycle, and under an even load it sees 0.25. Short bursts to one
bank are what fill a queue. The plan's cycle model of an 8-entry queue gave
about 4.5e-8 stalls per event for a uniformly random pixel stream, against
4e-7 at 7 entries. The credits cover the events in the binner's pipeline as
well as the queue, about five at a time, and the bound of 9 credits (section
Bank units) lets the reads that a busy bank starts meanwhile make room for
them, so a busy queue runs with up to 7 entries and freezes with up to 8. A frame whose events go mostly to one bank is
limited to half the lane rate and overflows the lane FIFO by design.

The stall rate of the built slice and the longest frame that a lane sends at
full load without a drop are measured on the RTL, against the accounting of
the RTL freeze (commit ``6b47c57``), which admitted a pair only while each of
its banks counted at most 8 events with it.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure, uniformly random pixels at full load
     - At most 8 with the pair (``6b47c57``)
     - At most 9 before the pair
   * - Stall cycles per event
     - 6.9e-5 (2 x 10^7 events)
     - 5.2e-7 (1.2 x 10^8 events)
   * - Longest frame without a lane drop
     - 15,000 words a lane (30 us); 20,000 words dropped in 4 of 96
       lane-frames
     - no drop up to 500,000 words a lane (1 ms), the longest run; about
       9 x 10^6 words on average from the stall rate (estimate)

The figures come from ``make stall-rate`` and ``make long-frame`` and are
derived in the run record Bank stalls and lane margin at full load. The
engine runs show that a lane holds about 4 to 5 spare words, 8 to 10 stall
cycles, at the exact ratio, more than the 2 to 3 that section Lane FIFO depth
at matched rates estimates.

Edge-update cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~

The queues are frozen rather than drained, because a skewed frame can end with
a full queue, and draining it would not fit.

.. list-table::
   :header-rows: 1
   :widths: 55 22 23

   * - Stage
     - Four lanes
     - Two lanes
   * - acceptance to freeze, and the probes of up to 8 frozen entries
     - about 12
     - about 12
   * - scan reads, one word per cycle per lane
     - 256
     - 512
   * - tail: fold, four-count sum, running sum, compare, placement, shifts and
       the edge-table writes
     - about 12
     - about 12
   * - total against the limit
     - about 280 of 280
     - about 536 of 540

The allotment between the halves is tighter, with 1 cycle to ``marker_seen``,
272 (532) in the back end and 1 to reopen, or 274 (534) cycles in all. The
stage estimates are 6 (2) cycles over it, because a queue that freezes with all
8 entries taken needs 8 probes, so the tail has to come in under its estimate.
The limit that is checked is the 280 (540) of the Interface specification,
counted from the marker's transfer at ``ev_``, so a wait for bank room before
acceptance counts against it. The
slice bench reports ``FIGURE edge_update_cycles`` as the worst frame of a run,
including a frame whose last events all go to one bank in distinct words, which
freezes all 8 entries of that bank's queue, and ``FIGURE scan_lanes``.

Record bandwidth in the laser gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The laser idles for 600 ns between frames. With four lanes a lane finishes a
pixel every 64 cycles, so each slice writes a group of four sets at about 86,
150, 214 and 278 cycles after acceptance. The eight slices then offer 64 beats
per 64 cycles, exactly the output rate, and the last records and the summary
leave about 70 cycles after the update, some 250 cycles before the gap ends.
With two lanes the groups are of two sets and the rate is half, and the last
group, written at about 534 cycles, leaves in about 35 cycles, so a frame's
output ends about 25 cycles before the gap ends. A ``dp_ready`` stall longer
than that margin delays the next frame's markers, and the lane FIFOs then drop
events.

Configuration in the frame gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A marker takes about 8 cycles from the lane pins to the slice (input register,
FIFO write, pointer synchronizer, parser, slice input register). With four
lanes the update therefore ends within about 288 cycles of the marker leaving
the front end, so configuration words sent 300 ns after it never wait. With two
lanes the update can end as late as about 550 ns after the marker, and the
front end keeps to the limit of 7 waiting words until 560 ns. Seven waiting
words keep the FIFO below all 8 entries even before the parser takes the first,
so no control word is dropped.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at SS, 0.63 V, 100 C
   * - bank read-modify-write, from SRAM clock back to its write data
     - SRAM access 240 ps (derated), wire 30, forward mux 35, saturating add
       of four counts 170, merge mux 35, SRAM setup 55, uncertainty 30, OCV
       15, about 610 ps of 1000, or about 730 ps from the kit's SS tables for
       these cells. The path starts and ends on one SRAM clock pin, so it has
       no skew.
   * - binner, edge-table data to segment register
     - access 240, 15 comparators of 12 bits and priority encode about 200,
       uncertainty and setup about 100, about 665 ps when recomputed with
       wire
   * - scan lane running sum
     - the four-count sum is formed a stage earlier, so the loop is one 20-bit
       saturating add, about 430 ps
   * - top to slice and slice to top
     - flop to flop across at most about 250 um with repeaters in the channels
       and band, about 355 ps
   * - lane pins to input registers
     - 0.9 ns taken outside, 1.04 ns of the 2 ns period left after 60 ps
       uncertainty
   * - output register to ``dp_`` pins
     - 0.5 ns taken outside, about 0.47 ns left
   * - ``dp_ready`` pin to its register
     - 0.45 ns taken outside, about 0.52 ns left

Placed timing at SS with scan flops, clock gates, 5% OCV and uncertainty must
come within 5% of the period before the RTL is frozen. Long paths are fixed in
the RTL.

Vt plan and the late kit update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LVT is the default for every cell. Flops, clock gates and clock-tree cells are
LVT only, so hold at the fast corner never rests on the fastest sequential
cells and the update's ban on SLVT sequential cells touches no flop. Timing
repair may use SLVT combinational cells, at most 35% of cells, and after
routing a recovery pass returns SLVT cells with slack to LVT. About 1% spare
cells are placed after global placement, once the cells are legal, in
clusters named ``spare_*`` spread over each level's logic. A cluster holds
NAND, NOR, inverter, buffer, AOI, OAI and AO22 gates (the kit has no mux, so
an AO22 and an inverter stand in for one) and one flop. Every input is on the
cluster's own low tie, and the flop is clocked like the nearest register.
Optimization leaves the gates and ties alone, and the flop stays free for the
clock tree.

The update bans the smallest drive of every SLVT combinational cell (every
SLVT instance of a family with one drive) and raises wire capacitance by 12% on
M1 to M3 and 8% on M4 to M7. The ECO may change at most 10% of a level's
instances. The frozen design is held to three rules from the first layout,
and the project's own scripts report them on every layout.

* At most 5% of a level's instances are in the banned classes, so the forced
  swaps leave at least half of the ECO's allowance for timing repair.
* Setup slack is at least 20 ps at SS, to absorb the capacitance rise on the
  wire share of a long path and the slower cells that replace banned ones.
* Clock-pin slew is at most 54 ps at the typical corner, because 8 to 12% more
  load brings it to the sign-off limit of 60 ps (60 / 1.12 = 54).

First synthesis results
-----------------------

The first synthesis, at the slow corner with the LVT libraries, replaced the
plan's estimates as follows. ``SCAN_LANES`` is 2, the value whose cell count
comes nearest the 27,000 estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
   * - slice cells at ``SCAN_LANES`` = 4
     - 27,000
     - 68,103
   * - slice cells at ``SCAN_LANES`` = 2
     -
     - 42,259
   * - slice registers (scan flops)
     - 6,400
     - 5,602, in 8 chains of at most 701
   * - top cells without slices
     - 13,000
     - 19,211, with 9,063 registers in 72 chains of at most 1,300
   * - slice core
     - 162 x 131 um
     - 177.12 x 146.88 um
   * - die
     - 690 x 340 um
     - 763.78 x 388.80 um

Each scan lane carries its own threshold count, edge placement, clamp and shift
derivation for 15 edges, which the estimate did not count. The top holds a
128-bit hold register at each collector input, because ready is registered
over long wires. The engine's ``FIGURE events_per_cycle`` and the slice's
figures come from the benches' workload runs.
