Top clock tree and routing
==========================

Run engine-5: the top from a fresh placement on the routed slice's views
(written from the slice's final layout) through clock tree, global and
detailed routing, fill and GDS, at commit ``080485c``.

Both clock trees start at the south centre with LVT buffers and are balanced
to the slices' insertion delay taken from their timing views. The strip
regions that hold the lane input registers and the output stage were first
kept through the tree; the legalizer then put those registers' clock buffers
in a channel up to 180 um away, with 320 ps of slew. The regions are now lifted
before the tree. A BUFx4 goes ahead of a slice's clock pin where that slice's
registers arrive early at both corners (two slices). The stage stops if a port
register is more than 30 ps from its clock's mean arrival; it did once, at
45.5 ps, while the tree was tuned. The hold margin was raised from 10 to 20 ps
because 10 and 15 left hold misses of a few ps after extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - Worst setup (ps)
     - Worst hold (ps)
     - Other
   * - placement
     - 22,669
     - 1.7%
     - +67.8
     - -0.7 (ideal clocks)
     -
   * - clock tree
     - 30,532
     - 0.4%
     - +34.2
     - +13.2
     -
   * - global route
     - 39,657
     - 1.2%
     - +60.8
     - +20.0
     - overflow 0
   * - detailed route and final
     - 39,657
     - 1.2%
     - +64.3
     - +10.6
     - 0 router markers, 0 clock cells off LVT

Sign-off's slack and electrical checks on the routed top (32 minutes)::

   setup, func: SS +74.4 ps, TT +216.8 ps, FF +269.2 ps
   hold,  func: SS +34.7 ps, TT +18.9 ps, FF +8.7 ps
   FAIL  electrical  port_buffers: fe_lane_valid[1] drives an AND2 directly

About 17,000 of the cells are hold buffers, most in front of the lane input
registers (minimum input delay 0 against the mean arrival, with 5% derates)
and on scan hops between gated clock branches. The lane port's missing buffer
was removed by repair at placement and is open. The clock rule of double width
finds no 2x width among the kit's allowed widths on M4 to M7, so clock wires
are drawn at minimum width (16,303 um at the top, 5,873 um in the slice); this
is open. Not run yet: the top's whole sign-off, its IR drop with bump feed
points from this layout, and flat timing across the hierarchy.
