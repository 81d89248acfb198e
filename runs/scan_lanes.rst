Scan lanes at the first synthesis
=================================

The plan sets ``SCAN_LANES`` at the first synthesis, to the value that comes
nearest the estimate of 27,000 cells per slice. Both values were synthesized
from the same RTL with the slow LVT libraries at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - ``SCAN_LANES``
     - Cells
     - Registers
     - Edge update bound (cycles)
     - Measured worst update (cycles)
   * - 4
     - 68,103
     - 7,849
     - 280
     - 270
   * - 2
     - 42,259
     - 5,602
     - 540
     - 526

Both counts lie far above the estimate. Each scan lane carries the threshold
count, the edge placement, the prefix-maximum clamp and the shift derivation
for 15 edges, about 11,000 cells a lane at 4 lanes, where the plan had
counted the whole slice at 27,000. Two lanes come nearest the estimate, so
the slice is built with two (the default of the parameter). The update then
has 14 cycles of slack against its bound, and eight scan chains hold at most
701 flops each, within the plan's 800. At four lanes the chains would need
981 flops each.

The update figures come from the unit benches of the histogram back end with
a full queue at the marker (four lanes: 269 cycles from ``marker_seen`` plus
the front end's cycle; two lanes: up to 526). The slice bench measures the
same figure for sign-off.

Open: the slice is still about 57% above the estimate. Sharing one clamp
between the lanes, which start on different cycles, would save about 2,900
cells a lane and has not been built.
