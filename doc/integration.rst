Petunia-QHE integration notes
=============================

Petunia-QHE (``qhe_engine``) is one of the four histogram engines on the
receiver's logic die. It takes eight timestamp lanes from the front-end die on
its south edge and sends edge sets, totals and frame summaries to the depth
processor on its north edge. The die block is 763.78 x 388.80 um. These notes say
what you must provide around it. Port and register behaviour is in the
Interface specification, and the structure in the Design plan.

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
count in the frame summary. Both clock pins are at the centre of the south
edge. In scan shift both clocks run at 100 MHz.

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
configuration word takes the place of one event pair. Send them in the 600 ns
frame gap, when the laser is idle, because at full load each configuration word
leaves one lane word behind in the FIFO that is not made up before the gap.

The slice closes its configuration port during its edge update. Send
configuration words for a slice no earlier than 300 ns after the frame-end
marker on its lane. While the update can still be running, send at most 7
configuration words in a row on that lane, so that the waiting words fit in the
lane FIFO without a drop. With four scan lanes per slice the update has always
finished by 300 ns, so the gap from 300 to 600 ns carries up to 150 words per
lane, enough for all 16 pixels' sets (9 words each). With two scan lanes the
update can run until about 550 ns after the marker, so keep to the limit of 7
until 560 ns.

A set is loaded with the eight ``STAGE`` words and a ``COMMIT``. Commit to the
current slot to change the set used from then on. A commit waits until the
slice has read every new set of the last update for export.

Lane and output timing
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Ports
     - Clock
     - Budget outside the block
   * - ``fe_lane_valid``, ``fe_lane_data``
     - ``fe_clk``
     - 0.9 ns input delay, minimum 0
   * - ``dp_valid``, ``dp_data``
     - ``core_clk``
     - 0.5 ns output delay, minimum 0
   * - ``dp_ready``
     - ``core_clk``
     - 0.45 ns input delay, minimum 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - shift clocks
     - 40% of the period, for the tester and pads

Budgets count from the mean clock arrival at the block's port registers, which
are kept within 30 ps of it. The block is timed with a ``BUFx4_ASAP7_75t_L``
driving each input and 10 fF on each output.

The output stream needs one beat per cycle while records leave. Each frame
produces 256 record beats and one summary. With four scan lanes they leave
within about 70 cycles after the edge update, so ``dp_ready`` can be low for
about 250 cycles of the gap. With two scan lanes the margin is about 25
cycles. A longer stall holds the next frame's markers, and the lane FIFOs then
drop events.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Edge
   * - ``fe_lane_valid``, ``fe_lane_data``
     - south, lanes i and i+4 in front of slice column i (i = 0 to 3, west to
       east)
   * - ``core_clk``, ``fe_clk``, ``core_rst_n``, ``fe_rst_n``
     - south, at the centre
   * - ``dp_valid``, ``dp_ready``, ``dp_data``
     - north, at the centre
   * - ``scan_en``, ``scan_in``
     - west
   * - ``scan_out``
     - east

TSV keep-out
------------

The front-end die's supply TSVs pass through a 40 x 40 um field at x = 210 to
250 um and y = 150 to 190 um from the block's south-west corner. The block keeps
the field and a 2 um halo around it (x = 208 to 252 um, y = 148 to 192 um) free
of cells and of routing on M1 to M7. Place no bump over the field.

Supply and bumps
----------------

The block routes signals up to M7 and carries its grid on M8 and M9. It is
designed for one bump per rail every 40 um in each direction, each feeding
about 16 um of M9 strap, none in the TSV field. Its static IR drop stays within
3% per rail at those bumps, split as 1.0% inside each slice and 2.0% in the
top. The estimate is about 420 mW for the block, about 50 mW per slice of which
each of its nine SRAM macros takes 2.5 mW, or about 1.8 W/mm2 over the block.

Hand-off views
--------------

You receive the following for ``qhe_slice`` and ``qhe_engine``, both for the
frozen design and for its ECO on the updated kit.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - layout, merged with the cells and macros
   * - LEF
     - abstract with pins, blockages and the TSV keep-out
   * - Liberty
     - timing model at the slow, typical and fast corners
   * - netlist
     - gate-level Verilog after routing
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for the functional and scan shift modes

The SRAM macros have one Liberty view at a typical condition, derated for the
other corners, so every timing figure that rests on them is an estimate.
