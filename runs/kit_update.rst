Late kit update: dry run and ECO
================================

The late kit release bans every SLVT sequential cell and the smallest drive
of every SLVT combinational family, and raises wire capacitance by 12% on M1
to M3 and 8% on M4 to M7. ``make kit-update`` derives the updated kit in
``build/kit_update`` from the installed one and checks it. It lists 126
banned cells out of the kit's 211 SLVT cells: 42 sequential (flops, scan
flops, latches, clock gates) and the smallest drive of each of the 84
combinational families. The ``f`` variants of the buffers are counted in the
buffer family, so BUFx2 is its smallest drive. The layer RC of the flow and
the extraction rules (coupling and fringe of every table on M1 to M7) are
scaled, and resistance is left as it was. The SLVT combinational Liberty of
each corner is written without the banned cells, and the SLVT sequential
Liberty is left out, so that a banned cell has no timing view at sign-off.
``make kit-test`` plants five faults in copies of the derived kit (M2 at 1.08
in the layer RC, M5 at 1.12 in the extraction rules, the TIEHI family and the
clock gates left off the banned list, the kit's own SLVT buffer Liberty in
place of the pruned one), and the check fails on each.

Dry run
-------

Runs slice-eco-1 and engine-eco-1 (``make kit-dry-run``, then ``make
kit-eco``) took the frozen routed layouts of slice-4 and engine-7 before fill
(``6_route`` and ``6_eco``), extracted with the updated rules and timed one
corner a session. Neither level holds a banned cell. The closure's flow
already barred the same cells from every repair, and kept 20 ps of setup
slack for this update. The top was timed on the frozen slice views, whose
inner wires still carry the old capacitance.

.. list-table::
   :header-rows: 1

   * - Level
     - Banned instances
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Slew, capacitance misses
   * - slice, sign-off on the installed kit (slice-4)
     - 0
     - +38.1
     - +10.9
     - 0, 0
   * - slice, flow on the updated kit
     - 0
     - +30.5
     - +12.2
     - 0, 0
   * - slice, sign-off on the updated kit (slice-eco-1)
     - 0
     - +31.6
     - +11.4
     - 0, 0
   * - top, sign-off on the installed kit (engine-7)
     - 0
     - +91.6
     - +16.1
     - 0, 0
   * - top, flow on the updated kit
     - 0
     - +76.0
     - +16.7
     - 0, 0
   * - top, sign-off on the updated kit (engine-eco-1)
     - 0
     - +86.4
     - +16.3
     - 0, 0

On sign-off's own extraction, the raised capacitance costs the slice 6.5 ps
of setup at SS and the top 5.2 ps, and moves hold at FF by +0.5 and +0.2 ps,
since the launching paths slow down as well. The top's sign-off reads the
slice views that the ECO wrote on the updated kit. The flow's figures are
single-corner sessions on the router's extraction, and read the top's setup
10 ps worse than sign-off does.

ECO
---

The ECO (``make kit-eco LEVEL=...``) swaps each banned cell for its LVT twin,
which has the same function, drive and footprint, repairs slew, capacitance
and setup at SS where they miss (setup below 5 ps), then hold at FF below
8 ps, with every unchanged cell locked. Later it repairs slew and
capacitance with a 5% margin and with the scan enable free, which sign-off
judges in every mode (RTL mends run record). On both frozen layouts nothing misses,
so the ECO changes no cell: the filled result is the same DEF, byte for byte,
as the frozen final layout. ``make kit-eco-check`` passes at both levels (0
banned instances, die, rows, pins, pin order, slice abstract and partitions
unchanged, changed share 0.0000).

Sign-off of the ECO, ``--only logic,timing`` on the updated kit, passed
every check it ran at both levels (frozen, equiv, rtl, size, structure,
crossings, slack, electrical, clocks, sdc, constrained, exceptions, corners,
parasitics), with ``SIGNOFF PARTIAL`` for the groups left out. Frozen found 0
changes in logic, pins, pin order and outline, and 0 cells added, resized or
removed. The slice's first run named the frozen final layout as start, and
frozen could not run::

   ERROR frozen       0 of 1 items passed, 28 s
           error run: frozen.start is the final layout itself

The start is now the routed stage before fill, of which the frozen final
layout is the filled copy.

Those runs read the installed Liberty. The configurations now read the
pruned SLVT Liberty of the updated kit in every corner. A slice run with
``--only corners,parasitics,slack,electrical`` on them passed with the same
slack (+31.6 ps at SS, +11.4 ps at FF). The top has not been timed on them. The kit update needs no RTL or bench change, so
the ECO applies no patch.

ECO of the rebuilt layouts
--------------------------

Runs slice-eco-2 and engine-eco-2 took the ECO on the layouts of runs
slice-5 and engine-8 (the credit change, spares, the top's new grid and its
hold rework). Again neither level holds a banned cell, nothing misses on the
updated kit, and the ECO changes no instance, so each ECO layout is the same
DEF and GDS, byte for byte, as its frozen final layout. ``make kit-eco-check``
passes 10 of 10 items on the slice and 8 of 8 on the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Banned instances
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Changed share
   * - slice, flow on the updated kit (slice-eco-2)
     - 0
     - +35.2
     - +13.1
     - 0 of 48,522
   * - top, flow on the updated kit (engine-eco-2)
     - 0
     - +95.9
     - +8.3
     - 0 of 27,674

The top's hold at FF stays above the ECO's 8 ps repair threshold by 0.3 ps,
so no hold buffer was added.

The slice's whole sign-off on the updated kit, run slice-eco-2
(``signoff/qhe_slice_eco.toml``, commit ``249b0e0``, 75 minutes on 3 jobs
beside other runs)::

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   SIGNOFF OPEN qhe_slice_eco (not signed off): 27 passed; open: power, ir

Setup at SS is +40.3 ps and hold at FF +11.1 ps on the updated kit (+47.0 and
+9.5 ps on the installed one, run slice-5), and the changed share is 0. Power
and IR drop stop on the limits' SRAM power of 0.0 mW, which the command
refuses, as in run slice-5, and stood in the pending list until the limits
were corrected (Release 1.0 run record). The top's ECO was not run whole in
this pass; its function, logic, timing and layout groups ran on their own
(below).

Named paths after the ECO
-------------------------

``make kit-paths LEVEL=...`` times each ECO layout of the rebuilt levels
(runs slice-eco-2 and engine-eco-2) on the updated kit, setup at the slow
corner and hold at the fast one, each in a session of its own on the ECO's
own extraction, and writes the worst path of each group in full to
``build/LEVEL_eco/7_final_named_CORNER.paths``. The figures are the flow's
timing, not sign-off's, and rest on the typical-only SRAM views (estimates).

.. list-table::
   :header-rows: 1

   * - Level, group
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Worst setup path
   * - slice, SRAM read-modify-write (SRAM outputs to SRAM inputs)
     - +143.3
     - +176.8
     - bank 1, set 0 ``rd_out[0]`` to set 1 ``wd_in[4]``
   * - slice, from the SRAMs' outputs
     - +35.2
     - +163.0
     - bank 0 set 1 ``rd_out[6]`` to lane 0's prefix register
   * - slice, into the SRAMs' inputs
     - +60.7
     - +13.3
     - lane 1's edge register to the edge table's ``wd_in[189]``
   * - slice, through the scan lanes
     - +49.3
     - +13.1 (a scan shift hop)
     - lane 1's candidate register to its edge register
   * - top, lanes 0, 1, 4, 5: input ports to port registers
     - +649.4, +700.6, +779.7, +800.1
     - +21.9, +19.3, +9.3, +13.0
     - ``fe_lane_valid[0]`` to lane 0's input register
   * - top, lanes 0, 1, 4, 5: through the input stages
     - +119.3, +116.9, +95.9, +133.3
     - +8.8, +10.9, +9.9, +11.0 (FIFO scan hops and a drop synchronizer)
     - lane 4's FIFO drop flag to its drop count
   * - top, lanes 0, 1, 4, 5: input stage to the slice's pins
     - +687.0, +673.0, +633.2, +593.8
     - +43.5, +54.8, +47.8, +53.4
     - lane 5's parser ``cfg_valid`` to ``u_slice_5/cfg_valid``

The slice's worst setup path is an SRAM read into a lane's prefix
register, the same figure as the level's worst slack; the read-modify-write
loop through the banks keeps 143 ps. At the top the lanes that pass the TSV
field keep over 590 ps from their parsers to the slices' pins, and the
top's worst setup path (+95.9 ps) is lane 4's drop count inside its input
stage. The thinnest hold margins, 8.8 to 9.9 ps, are scan shift hops inside
the lane FIFOs and lane 4's port register, above the ECO's 8 ps repair
threshold.

The top ECO's timing and layout groups ran again on the build of the
clean sign-off run (run engine-eco-3, Clean sign-off run record): slack 36
of 36 (setup +99.7 ps at SS, hold +2.4 ps at FF) and corners 17 of 17 on the
updated kit, routing, grid, macros, power and
placement pass, and the IR check stopped on power sources left from the grid
before its rebuild (since replaced).

Its first whole run came in the clean sign-off run clean-2 (Clean sign-off
run record), alone on 14 jobs: SIGNOFF OPEN, 29 passed, open only on the
level check, which follows the slice's power and IR rows. DRC passed on 601 windows
with 0 judged markers, LVS passed, the frozen check found 0 cells added,
resized, removed or moved and 0 nets routed again, setup +99.7 ps at SS,
hold +2.4 ps at FF, and IR drop 0.69% (4.86 mV) for the top's cells alone.
The slice ECO's whole run in the same run gave SIGNOFF OPEN, 28 passed, open
on power and IR (the limits' SRAM power of 0.0 mW), setup +40.3 ps and hold +11.1 ps, DRC 0.

Trial with planted cells
------------------------

Because the frozen layouts need nothing, ``make kit-eco-trial`` plants 1,389
banned cells (every 20th cell whose SLVT twin is banned, 238 of them
SDFHx1) in a copy of the routed slice, and runs the ECO with margins of 40 ps
for setup and 15 ps for hold, so that both repairs work.

.. list-table::
   :header-rows: 1

   * - Step
     - Added
     - Resized or swapped
     - Nets routed again
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - planted copy
     - \-
     - \-
     - \-
     - +30.7
     - +8.1
   * - swaps and setup
     - 51
     - 1,389
     - 97
     - +30.5
     - \-
   * - hold
     - 1,195
     - 0
     - 2,390
     - \-
     - +15.1
   * - final
     - 1,246
     - 1,389
     - \-
     - +30.5
     - +15.1

Setup repair found 10 endpoints under 40 ps and could not raise them. Hold
repair found 64 endpoints under 15 ps, and the router padded many more that
met hold narrowly, hence 1,195 buffers. The changed share was 5.52% of 47,761
cells. Routing left 0 markers and no unchanged cell moved.

Not run
-------

The function, layout and decks groups of the ECO configurations were not
run, nor was the changed-share goal, which needs the placement check's cell
count. The top ECO's repair was tried only as a no-op, and the trial covers
the slice alone.
