Top placement
=============

The top is placed with the abstract and timing views of the placed slice
(run slice-1), eight slices in two rows, the south row mirrored.

engine-1: scan pins by the lanes
--------------------------------

The first run put every slice's scan pins on the south edge beside its lane.
It missed by 7.5 ps on one path, from the north-east slice to its scan output
port, timed in functional mode because the scan flops check their scan input
there too::

   u_slice_7/scan_out[0] (qhe_slice)       215.53
   9 repeaters                              362.02
   scan_out[56] (out)                       577.55
   output external delay                   -400.00
   slack (VIOLATED)                          -7.55

The cause was the pin placement, not the budget: the wire ran from the north
row down to the south edge. The fix put each slice's 16 scan pins on the die
edge next to that slice (north slices on the north edge), in the eastern half
of its column.

engine-2 and engine-3: scan pins by their slice
-----------------------------------------------

engine-2 met timing (worst setup +9.1 ps). The target check then failed on the
channel width: rounding each column origin up to the 1.728 um step gave
12.10 um channels against the 12 um limit. engine-3 rounds the origins down,
which gives 10.37 um channels and a die of 763.78 x 388.80 um (1.96:1).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Channels (um)
     - Die (um)
   * - engine-1
     - -7.5
     - -10.0
     - +6.6
     - 12.10
     - 768.96 x 388.80
   * - engine-2
     - 0 (+9.1)
     - 0
     - +8.8
     - 12.10
     - 768.96 x 388.80
   * - engine-3
     - 0 (+20.3)
     - 0
     - +4.9
     - 10.37
     - 763.78 x 388.80

On engine-3 the target checks pass 19 of 19: aspect ratio, slice orientations,
channel widths, the TSV field (placement blockage over field and halo, M1 to
M7 blocked, no cell inside, 8.24 um of routing room beside it), pin edges, 72
chains with the longest at 1,300 flops, SLVT 1.3%.

The slices' views come from the placed slice with ideal clocks, so the top's
figures leave out the slices' clock insertion delay. They are estimates until
the top is built on the routed slice's views.

engine-4: on the views of slice-2
---------------------------------

Rebuilt on the views of slice-2: 22,667 cells, WNS 0 with the worst endpoint at
+11.0 ps, hold +12.5 ps, global placement overflow 0.099, SLVT 1.4%. The
target checks pass 19 of 19. The worst endpoint is under the 20 ps that the
frozen design must keep for the kit update, which the clock tree and routing
stages must recover.
