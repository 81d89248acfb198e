Petunia-QHE integration notes
=============================

Petunia-QHE (``qhe_engine``) is one of the four histogram engines on the
receiver's logic die. It takes eight timestamp lanes from the front-end die on
its south edge and sends edge sets, totals and frame summaries to the depth
processor on its north edge. The block is 763.78 x 388.80 um and holds eight
hardened slices (``qhe_slice``) in two rows around a central band. These notes
say what you must provide around it. Port and register behaviour is in the
Interface specification, and the structure in the Design plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 12 24 35

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget outside the block
   * - ``core_clk``
     - in
     - 1
     -
     - south, at the centre
     -
   * - ``fe_clk``
     - in
     - 1
     -
     - south, at the centre
     -
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south, at the centre
     -
   * - ``fe_rst_n``
     - in
     - 1
     - asynchronous
     - south, at the centre
     -
   * - ``fe_lane_valid``
     - in
     - 8
     - ``fe_clk``
     - south, in front of the lane's slice column
     - 0.9 ns input delay, minimum 0
   * - ``fe_lane_data``
     - in
     - 384
     - ``fe_clk``
     - south, in front of the lane's slice column
     - 0.9 ns input delay, minimum 0
   * - ``dp_valid``
     - out
     - 1
     - ``core_clk``
     - north, at the centre
     - 0.5 ns output delay, minimum 0
   * - ``dp_data``
     - out
     - 128
     - ``core_clk``
     - north, at the centre
     - 0.5 ns output delay, minimum 0
   * - ``dp_ready``
     - in
     - 1
     - ``core_clk``
     - north, at the centre
     - 0.45 ns input delay, minimum 0
   * - ``scan_en``
     - in
     - 1
     - both
     - south, at the centre
     - 40% of the period
   * - ``scan_in``
     - in
     - 72
     - the chain's clock
     - beside the chain's slice, or south at the centre
     - 40% of the period
   * - ``scan_out``
     - out
     - 72
     - the chain's clock
     - beside the chain's slice, or south at the centre
     - 40% of the period
   * - ``VDD``, ``VSS``
     - inout
     -
     -
     - grid straps over the block
     -

Lane i is at bits 48i+47:48i of ``fe_lane_data`` and is qualified by bit i of
``fe_lane_valid``. Lanes i and i+4 enter in front of slice column i (i = 0 to
3, west to east), lane i in the western half of the column and lane i+4 in the
eastern half. The scan pins of slice s (bits 8s to 8s+7) sit in the eastern
half of its column, on the south edge for slices 0 to 3 and on the north edge
for slices 4 to 7. The top's own chains (bits 64 to 71) sit at the south
centre with the clocks, the resets and ``scan_en``.

Budgets count from the mean clock arrival at the block's port registers, and
the plan keeps every port register within 30 ps of that mean. The
project's own clock check of run slot-1 reads at most 28.6 ps for the
``fe_clk`` port registers and 24.9 ps for those of ``core_clk``, at the slow
corner. The block is timed with a ``BUFx4_ASAP7_75t_L``
driving each input and 10 fF on each output. The scan budgets are 40% of the
clock period in each mode, which leaves room for the tester and the pads.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 1.0 GHz
     - Setup uncertainty 30 ps and hold uncertainty 8 ps are budgeted inside.
   * - ``fe_clk``
     - 500 MHz
     - Frequency-locked to half of ``core_clk``, from the same reference. The
       phase between the two is free. Setup uncertainty 60 ps and hold
       uncertainty 8 ps are budgeted inside.

The engine treats the clocks as asynchronous, and every crossing goes through
its own synchronizers. You must still lock their frequencies, because at full
load a lane delivers exactly the rate that its slice consumes. A lane whose
``fe_clk`` runs fast, even by a few ppm, builds up words in its FIFO over a
frame, and once the FIFO is full the engine drops event pairs and reports the
count in the frame summary. In scan shift both clocks run at 100 MHz.

Resets
------

``core_rst_n`` and ``fe_rst_n`` are active low. You can assert and release each
at any time, without regard to either clock, because each is synchronized
inside. Hold each low for at least 32 ns, which is 32 ``core_clk`` and 16
``fe_clk`` cycles, with both clocks running. The two resets can overlap in any
way.

A core reset restarts the whole engine, including the slices, their edge sets
and ``LANE_ENABLE``, and empties the lane FIFOs. A lane reset empties the lane
FIFOs and clears the drop counters but leaves the slices, the collector and the
output stream running. Words in flight in a FIFO are then lost, and a lost
frame-end marker shows as a missing slice in a later summary.

After a core reset the slices initialize for up to 280 ``core_clk`` cycles
after ``core_rst_n`` rises. Send no lane traffic before then, or event pairs
will be dropped and counted.

Configuration
-------------

Configuration words travel on the lanes with the events. A word for a slice
waits until that slice has taken every earlier event of the lane, and every
configuration word takes exactly the place of one event pair, alone or in a
run. At full load configuration words therefore leave nothing behind in the
lane FIFO. Send a set that must be in place for a frame's first event in the
600 ns frame gap, when the laser is idle.

The slice closes its configuration port during its edge update. Send
configuration words for a slice no earlier than 300 ns after the frame-end
marker on its lane. While the update can still be running, send at most 7
configuration words in a row on that lane, so that the waiting words fit in the
lane FIFO without a drop. With four scan lanes per slice the update has always
finished by 300 ns, so the gap from 300 to 600 ns carries up to 149 words per
lane and the next frame's first event pair on time, enough for all 16 pixels'
sets (9 words each). With two scan lanes the
update can run until about 550 ns after the marker, so keep to the limit of 7
until 560 ns.

A set is loaded with the eight ``STAGE`` words and a ``COMMIT``. Commit to the
current slot to change the set used from then on. A commit waits until the
slice has read every new set of the last update for export.

Output stream
-------------

The output stream needs one beat per cycle while records leave. Each frame
produces 256 record beats and one summary. With four scan lanes they leave
within about 70 cycles after the edge update, so ``dp_ready`` can be low for
about 250 cycles of the gap. With two scan lanes the margin is about 25
cycles. A longer stall holds the next frame's markers, and the lane FIFOs then
drop events.

Scan
----

Every flop is a scan flop, and ``scan_en`` high opens every clock gate and
shifts the chains. Keep ``scan_en`` low in functional operation. In shift mode
both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 63
     - ``core_clk``
     - chain c of slice s at bit 8s+c, passed straight through the top
   * - 64 to 67
     - ``core_clk``
     - the top's own core flops
   * - 68 to 71
     - ``fe_clk``
     - the top's own lane flops, most of them FIFO words

No chain mixes the two clocks, and every chain shifts on the rising edge of
its clock. The slices' chains hold at most 700 flops and the top's at most
1,300, against a limit of 1,400, so one load takes 13 us at 100 MHz. The
project's own scan check (``make scan-flush``) shifts a pattern through every
chain of the routed netlists in the simulator, without delays, and sees every
bit come out.

Constraints are given for the functional mode and for shift.

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``. The slices carry their supply
pins on M6, and the top joins them through M7 to its own grid on M8 and M9,
above its signal routing on M2 to M7. The grid's supply pins are the straps of
its top layer. Take their positions from the LEF of the views you integrate,
because the grid can differ between hand-offs.

The grid is designed for one bump per rail every 40 um in each direction, with
none over the TSV field. Each bump column lands on its rail's nearest M9
strap, which gives 188 ``VDD`` and 160 ``VSS`` bumps and about 3 mA per bump at
0.63 V. The static IR-drop budget is 3% per rail at those bumps,
split as 1.0% inside each slice and 2.0% in the top, because the drops of the
two levels add.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Budget
     - Slice (runs slice-rec-1, slice-eco-rec-1)
     - Top (runs engine-power-1, engine-eco-power-1)
   * - Static IR drop
     - 1.0% slice, 2.0% top, each SRAM at 2.5 mW or more
     - ``VDD`` 0.440%, ``VSS`` 0.421% (both states)
     - ``VDD`` 0.616%, ``VSS`` 0.676% (frozen); ``VDD`` 0.618%, ``VSS``
       0.696% (eco)
   * - Power at TT on the bench's workload
     - about 30 mW a slice, about 250 mW in all (plan)
     - 30.47 mW (frozen), 30.54 mW (eco); the nine SRAMs 25.56 mW, each
       2.82 to 2.97 mW
     - 251.81 mW (frozen), 252.53 mW (eco), each slice at its own run's
       power

Both levels meet their shares of the IR-drop budget at sign-off, the top
with every slice drawing its own run's current. The figures in this table
are estimates (see Estimates below).

TSV keep-out
------------

The front-end die's supply TSVs pass through a 40 x 40 um field at x = 234.59
to 274.59 um and y = 174.40 to 214.40 um from the block's south-west corner,
a third of the way in from the west edge at half height. The block keeps the
field and a 2 um halo around it (x = 232.59 to 276.59 um, y = 172.40 to
216.40 um) free of cells and of routing on M1 to M7. Place no bump over the
field.

The abstract obstructs the whole block on every layer it uses, the field
included, so the field has no shape of its own in the LEF. Use the
coordinates above for your own TSV placement.

Hand-off views
--------------

Views are written for ``qhe_slice`` and ``qhe_engine`` in two states. The
frozen state is the design closed on the original kit. The eco state is the
same design after the ECO for the late kit update. Each state of each level
has its own folder, written by ``make handoff LEVEL=<level> STATE=<state>``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Folder
     - State
     - Taken from
   * - ``build/handoff/<level>/frozen/``
     - before the ECO
     - the finished layout in ``build/<level>/``
   * - ``build/handoff/<level>/eco/``
     - after the ECO
     - the ECO's finished layout in ``build/<level>_eco/``

Every folder holds the same views.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``<level>.gds``
     - layout, merged with the cells (and, at the top, the slices)
   * - ``<level>.lef``
     - abstract with pins and obstructions
   * - ``<level>_<corner>.lib``
     - timing model at the slow, typical and fast corners, each written in a
       session of its own corner from the functional constraints without
       their driving cells
   * - ``<level>.v``
     - gate-level netlist after routing
   * - ``<level>_<corner>.spef``
     - extracted parasitics at each corner
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of the functional and shift modes
   * - ``manifest.txt``
     - each view with its sha256, the hand-off run and commit that wrote it,
       and the database it came from with that file's sha256
   * - ``<level>.sha256``
     - the views' hashes, for ``sha256sum -c``

Use the frozen views while you integrate against the original kit, and the eco
views once the chip moves to the updated kit. Take every view of one state
together. The top's GDS and timing models contain the slices of their own
state, so mixing states gives a layout and a timing model that do not match.
The eco state can be written only after the ECO's layout exists, and
``make handoff`` fails on a missing layout instead of writing part of a
folder. Check a folder against its manifest before you use it: the database
hashes tell you which layout each view came from, and the commit tells you
which scripts wrote it.

The constraint files read the sign-off environment's SDC helper for the mean
clock arrival (``at_mean_arrival``). Your timing tool needs that helper, or
the same budgets written against your own clock arrival.

Estimates
---------

The SRAM macros have a single Liberty view at a typical condition, derated by
10% for the other corners. Every figure that rests on it is an estimate. These
are the setup and hold slacks at every corner, the flat timing across the
hierarchy, the workload power and the IR drop above, and the delays through
SRAM paths in the hand-off timing models of both levels. The GDS, LEF, netlist
and parasitics do not depend on that view.
