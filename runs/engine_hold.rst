Hold buffers and port-register skew at the top
==============================================

Run engine-hold: the top laid out again from the floorplan on the routed
slice's views (those of run engine-7) through the ECO, fill and GDS, at the
commit ``d73ad82``, with 3 layout threads. It compares with run
engine-7, the top of the last whole sign-off.

Hold buffers by class
---------------------

Repair names each hold buffer ``hold<n>``, and ``scripts/hold_buffers.tcl``
counts them. It times the fast corner alone on the layout's own extraction,
walks every endpoint's worst hold path, worst first, and gives each hold
buffer on the path the path's class. A buffer on no worst path takes the
class of the worst endpoint that it reaches. Scan hops and paths inside the
top are split by whether both registers hang on one leaf clock net. Run it
in the layout tool with ``LEVEL``, ``DB_FILE``, ``SDC_FILE``, ``FLOW_DIR``,
``PLATFORM_DIR``, ``SLICE_VIEWS`` and ``OUT_FILE`` set (and ``PLACED_ONLY=1``
on a layout before routing, which then takes the placement estimate).

The top of run engine-7 holds 40,708 cells, of which 15,209 are hold buffers.
Another 2,606 buffers come from slew repair at global routing and are not
counted here.

.. list-table:: Hold buffers on the final layout, by the class of their worst path
   :header-rows: 1

   * - Class
     - Endpoints
     - engine-7
     - engine-hold
   * - Lane inputs (``fe_lane_*``)
     - 392
     - 1,316
     - 870
   * - Scan hops between clock branches
     - 5,281 / 471
     - 7,285
     - 215
   * - Scan hops on one branch
     - 3,774 / 8,584
     - 2,714
     - 0
   * - Inside the top, between branches
     - 7,065 / 7,061
     - 2,005
     - 1,073
   * - Inside the top, on one branch
     - 701 / 705
     - 4
     - 0
   * - Into the slices
     - 696
     - 0
     - 0
   * - From the slices
     - 1,025 / 1,024
     - 1,870
     - 177
   * - Other ports (``dp_*``, ``scan_*``)
     - 214 / 215
     - 15
     - 3
   * - All
     - 19,148
     - 15,209
     - 2,338

Where the endpoint count differs, the first figure is engine-7's and the
second this run's. The top now holds 27,880 cells.

.. list-table:: Hold buffers after each stage
   :header-rows: 1

   * - Stage
     - engine-7
     - engine-hold
   * - Clock tree
     - 7,204
     - 1,540
   * - Global routing
     - 14,438
     - 2,314
   * - ECO (clock split, fast-corner hold)
     - 15,209
     - 2,338

Causes and fixes
----------------

Three causes made most of the buffers.

The hold margin was 20 ps at the clock tree and global routing. A direct
scan hop between two flops on one leaf clock net keeps only about 15 ps of
hold at FF (29 ps from clock to QN, less 6 ps of hold time and 8 ps of
uncertainty), so every such hop took a buffer once the global route was
timed. The margin is back at 10 ps. The routed ECO repairs, at the fast
corner on the extraction, the few picoseconds that the extraction loses
against the global route's estimate. It found 21 ends below its 8 ps margin
and added 24 buffers.

The chains were stitched by location after global placement, before the
clock tree, so consecutive flops hung on different gated branches at most
hops. Such a hop sees the skew between the branches, which is up to 30 ps
behind the integrated clock gates. The clock tree stage now stitches the
top's chains again once the tree is built: the flops of each leaf clock net
stay together, the branches are cut into strips of equal flop count (one a
chain), each chain runs up the west half of its strip and down the east
half, and inside a branch each flop goes to the nearest one left. The chains
keep their ports and port buffers, and the 65 buffers left driving nothing
are removed. The 8 chains now cross 471 branch boundaries in all, against
5,281 hops between branches before. The longest chain holds 1,307 flops
(limit 1,400).

The router's hold repair also pads ends that already meet the margin, most
of all the top registers that the slices drive, which took 2 or 3 buffers
each at global routing and kept 40 to 60 ps of hold after extraction. The
top's hold repair now works only on ends that miss the margin. The slice
keeps its own repair unchanged.

Two classes remain. The lane inputs need most of their buffers, because the
input's least delay of 0 counts from the mean clock arrival (the reference
register's early arrival) while each lane register's late arrival carries the
5% derate of its whole clock path. Of the 197 lane endpoints with hold
buffers, 71 keep 20 ps or more after extraction, and that excess was not
traced. Paths inside the top between gated and free branches keep about
1,000 buffers for the skew that the tree builder leaves between them.

Port-register skew
------------------

The ECO splits one ``fe_clk`` net whose far load saw 112.9 ps of slew at
typical. A buffer half-way along then drives the far branch, and the driver,
relieved of the long wire, clocked its other load some 15 ps earlier at SS.
Three lane 6 input registers under that load fell up to 31.9 ps before the
mean of the ``fe_clk`` port registers. The ECO now puts the driver's other loads
behind a BUFx12f of their own beside the driver, so that both branches of
the split net gain one buffer. The project's clock check (``make
clock-checks LEVEL=qhe_engine``) passes 20 of 20:

.. list-table:: Worst port register against its clock's mean, functional and shift modes (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - engine-7
     - engine-hold
   * - ``fe_clk``
     - SS
     - -31.89
     - -14.42
   * - ``fe_clk``
     - TT
     - -21.52
     - -10.93
   * - ``fe_clk``
     - FF
     - -16.38
     - -9.37
   * - ``core_clk``
     - SS
     - -14.21
     - +10.74
   * - ``core_clk``
     - TT
     - -10.27
     - +10.60
   * - ``core_clk``
     - FF
     - +10.28
     - +10.87

The worst clock pin at typical is an ICG's clock input on ``core_clk``
(``u_output.u_out_gate.u_icg/CLK``), at 53.62 ps against the 54 ps rule
(51.67 ps in engine-7). It lies on no net that the ECO touched, and the
margin is thin.

Timing
------

Sign-off's slack check on this layout (``signoff run signoff/qhe_engine.toml
--only slack``, 29 minutes) passes 36 of 36 items:

.. list-table:: Worst slack by sign-off (ps)
   :header-rows: 1

   * - Check
     - Mode
     - SS
     - TT
     - FF
     - engine-7
   * - Setup
     - func
     - +117.0
     - +247.0
     - +305.5
     - +91.6 (SS)
   * - Hold
     - func
     - +13.9
     - +10.0
     - +4.9
     - +16.1 (FF)
   * - Setup
     - shift
     - +769.4
     - +841.8
     - +881.1
     -
   * - Hold
     - shift
     - +13.9
     - +10.0
     - +4.9
     -

The worst hold path at FF runs between two registers of the collection tree
(``u_summary.a_hold_q[85]`` to ``g_second[0].u_node.b_hold_q[4]``). Hold keeps
less slack than in run engine-7 (+16.1 ps), since no end is padded past its
margin any more.

The ECO's fast-corner session reads hold +8.2 ps after its repair. The final
stage, which loads all three corners in one session, reads a worst hold of
+2.4 ps and a worst setup of +111.9 ps.

Checks
------

The scan shift check (``make scan-flush LEVEL=qhe_engine``) passes all 72
chains on this layout, with the top's chain record written by the clock tree
stage. Flat timing (``make flat-timing``) passes. Its worst hold at the fast
corner is +8.2 ps in the top's own timing, +11.7 ps inside a slice and
+16.4 ps from a slice into the top (+30.4 ps in run engine-7), and its worst
setup at the slow corner is +36.2 ps, inside a slice. The flow's extraction
reads the top's worst hold 3.3 ps better than sign-off's. The targets check
(``make targets LEVEL=qhe_engine``) passes 22 of 22. The slice, laid out from the floorplan to the final stage with and
without these changes (2 layout threads each), came out with identical DEF
files and netlists at every stage.

Not run on this layout: the whole sign-off (DRC, LVS, IR drop, power, the
clock and electrical checks and the others) and the four-state check.
Timing rests on the typical-only SRAM views and is an estimate.
