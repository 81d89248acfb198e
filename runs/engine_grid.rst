Top grid and static IR drop
===========================

Run engine-7 failed only its static IR drop: 3.52% on VDD (24.6 mV at
u_slice_7) and 4.50% on VSS (31.5 mV at u_slice_3) against 2.0%, with every
slice above 2.39% and the top's own cells at 2.0% and 3.0%, worst at the
north edge. Its grid had M7 straps of 0.544 um at 10.8 um pitch, M8 of 1.6 um
at 20 um and M9 of 1.6 um at 40 um, and the north row of bumps was left out
where the M9 straps ended short of their pads. The locked limits have since
dropped the 2.5 mW that was added to each SRAM on top of its Liberty power,
so a slice draws about 30 mW; scaled by power alone the drop would still be
about 2.0% and 2.6%.

Breakdown
---------

``make grid-drop`` (``scripts/grid_drop.py``) builds the grid's own resistor
network from M6 up and follows the largest current from the worst slice back
to its bump. This is the old grid at the new power (slices 30.41 mW, the top's
cells 8.08 mW):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VDD (mV, u_slice_7)
     - VSS (mV, u_slice_3)
   * - M9 strap, bump to M8 crossing
     - 0.50
     - 1.82
   * - M9 to M8 via arrays
     - 0.08
     - 0.05
   * - M8
     - 3.76
     - 6.35
   * - M8 to M7 via arrays
     - 0.08
     - 0.09
   * - M7
     - 0.42
     - 0.23
   * - M7 to M6 pin via arrays
     - 0.29
     - 0.24
   * - M6 pins, run to their midpoints
     - 9.21
     - 6.33
   * - total (network)
     - 14.35
     - 15.11
   * - OpenROAD's solver (``make grid-ir``)
     - 14.2 (2.02%)
     - 18.1 (2.58%)

The analysis loads a slice at the midpoints of its 28 M6 pin straps, tied
together, so its 43 mA enters on the slice's centre line. The nearest M7
strap stood about 5 um off that line, so the M6 pins carried the current
sideways, the largest part, and M8 then crowded it toward the centre. With the
M6 pins made ideal the solver reads 1.5 and 4.0 mV. On run engine-7's layout
at the old power the network gives 24.9 mV on VDD against sign-off's 24.6 mV,
and 26.3 mV on VSS against 31.5 mV, so it reads VSS about 3 mV low.

VSS was worse because every VDD bump had its feed point on an M8 to M9 via
array while the VSS points stood 1.1 to 1.9 um off along M9, and the south
slices had three VSS bump rows against four VDD rows. Via counts are not the
cause: VSS has slightly more at every level.

Variants
--------

Each variant was judged with OpenROAD's solver on the placed top, with the
same bump sources, and each has its reason from the breakdown:

.. list-table::
   :header-rows: 1

   * - Variant
     - Reason
     - VDD
     - VSS
   * - old grid
     - reference
     - 2.02%
     - 2.58%
   * - M7 at 10.656 um pitch, a strap of each rail either side of every
       slice's centre line
     - remove the run along M6
     - 1.65%
     - 2.21%
   * - as above, with M8 and M9 at 2.0 um and 10 um a rail, M9 to the die edge
     - M8 became the largest part (7.5 mV)
     - 0.86%
     - 0.88%
   * - as above, with M8 packed at 2.0 um on a 3 um pitch, rails alternating
     - M8 still the largest part
     - 0.62%
     - 0.62%

The last variant was built. On the routed top it also reads 0.62% on both
rails in OpenROAD's solver. The north row of bumps now lands: 348 bumps in
all, 188 on VDD and 160 on VSS, none left out, and the worst top cell in the
north strip drops 1.9 mV (VDD) and 2.3 mV (VSS).

Routing
-------

Global routing of the new top reports no overflow, and its total congestion
is 3 against 5 in run engine-7. After repair, 2 gcell edges are 2 tracks
over the adjusted capacity with free tracks beside them, at the same places
in the south and north strips as in run engine-7, and none beside the TSV
field. M7 capacity fell 1.1% and M7 use is 2.7%; the lanes that detour round
the field keep their M7 tracks (1,046 um of M7 wire on 112 nets within 20 um
of the field, against 1,061 um on 121 nets). Detailed routing and the final
stage left 0 markers.

Sign-off on the routed top with the new grid, at the slices' old power of
52.9 mW (``--only ir,grid,routing``): VDD 1.07% (7.49 mV at u_slice_6) and
VSS 1.08% (7.59 mV at u_slice_3) against 2.0%, grid and routing pass.

The new grid moved the clock tree's routes: the lane registers of fe_clk came
29 ps after the clock's mean at the slow corner on average, 36.8 ps at worst,
over the 30 ps rule, and the tree stage stopped. The clock stage now delays
the fe_clk leaves that run more than 15 ps ahead of the lane registers by a
buffer each (164 leaves), which brings them within 16.6 ps at the slow corner
and 13.0 ps at the fast one.

Own check at the slices' own power
----------------------------------

The sign-off command takes a slice's power at the top from the slice's own
run, and the slice's power check stopped on the limits' SRAM power of
0.0 mW (a misstated limit, which the command refuses), so the top's sign-off
drop then left the slices' current out. ``make grid-ir-check`` stood in
(since the corrected limits it is a cross-check of the sign-off drop,
Release 1.0 run record): it solves both rails of the
routed top in OpenROAD with every slice at the total power of its own check
(``make power-ir LEVEL=qhe_slice``: 41.13 mW, vectorless at TT, above the
roughly 30 mW expected) and the top's cells at 8.08 mW, and judges the drop
against the locked 2.0%. On the routed top of run engine-8 (the layout that
the later commits rebuild unchanged): VDD 5.83 mV (0.83%), VSS 5.90 mV
(0.84%), PASS. ``make grid-ir-faults`` plants six faults in the judge's
inputs (a limit of 0.05%, no limit, no VSS row, an unparsed row, a drop of
3.5%, no summary) and each fails. ``make ir-map`` draws both rails
(``doc/images/qhe_engine_ir.png``, written by that target): VDD above, VSS
below, each top cell at its own drop and each slice over its outline at the
drop of its one load point, on one scale from 0 to 5.90 mV.

.. image:: ../doc/images/qhe_engine_ir.png

On VDD the slices of the two middle columns drop most; on VSS those of the
east column drop most and those of the second column least. The top's own
cells stay at about 2 mV or less, most under 1 mV. The
figures rest on the typical-only SRAM views and a flat activity, so they are
estimates.

Not checked here: the DRC deck on the new M8 (about two thirds metal, at the
kit's largest width) ran only in the whole sign-off run of the rebuilt top.
The figures rest on the typical-only SRAM views and are estimates.
