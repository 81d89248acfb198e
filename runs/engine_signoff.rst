Top sign-off and the ECO
========================

First whole run on the routed top
---------------------------------

Run engine-6: the top laid out again from the floorplan at commit ``ad75003``
(the lane port's buffer restored after setup repair) and the whole sign-off
command started with the bump feed points made from this layout's M9 straps
(339 bumps), on 6 jobs. It was stopped after 2 h 0 min, with every check but
the IR drop, DRC, routing, level, goal and record checks done, because the DRC
deck had then covered 133 of the 578 windows it samples and would have needed
about three more hours. Its result::

   PASS  bench        13 of 13 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed (3 survivors)
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.005569 ns, fe_lane_data[320] to g_lane[6].u_input.data_q[32]/D;
                34 of 18947 endpoints miss, by 0.08 ns in all
           fail hold/shift/FF: the same
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed

The port buffer is fixed: the electrical check passes. The hold miss at the
lane inputs is one that the flow's own repair could not see. The flow times
the slow and fast corners together after the clock tree, and with several
corners loaded the port budgets count from one reference register picked for
all of them. Sign-off times one corner a session, with the register nearest
that corner's mean arrival as reference, and there the lane inputs lose about
20 ps of hold. The project's flat-timing check showed the same miss on the
same layout (-8.7 ps in the top's own timing, one corner a session).

The project's clock check of the final layout found a second miss that
sign-off does not judge, because its clock-pin slew counts only the
registers' pins: the input of one fe_clk buffer saw 117.4 ps of slew at
typical, against the 54 ps rule that the plan sets for every clock pin. Its
driver stands in the channel between slices 2 and 3, and the router took the
branch to the south strip up to the band and down 154 um of M7 over slice 3.

ECO on the routed database
--------------------------

Both misses are fixed by an ECO stage on the routed database (``make eco``,
``flow/stages/eco.tcl``), each step in a session of one corner on the
layout's own extraction, with every placed cell locked:

#. Clock: a BUFx12f half-way along each clock net whose worst load is over
   54 ps at typical, in the driver's channel. One net was split; its loads
   fell to 21 and 32 ps, and the worst clock pin of the top is now an ICG's
   at 51.7 ps.
#. Hold: repair at the fast corner alone with 8 ps of margin. With the clock
   split the worst hold read -0.2 ps before repair; 771 hold buffers went in.

The router wired the changed nets again with 0 markers left, and the final
stage filled the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (engine-6)
     - After (engine-7)
   * - hold at FF, one corner, top's own timing
     - -8.7 ps
     - +16.4 ps
   * - hold at FF, flat with the slices' netlists
     - -8.7 ps
     - +11.7 ps (inside a slice)
   * - setup at SS, top's own timing
     - +82.6 ps
     - +82.3 ps
   * - worst clock-pin slew at typical
     - 117.4 ps
     - 51.7 ps
   * - fe_clk port registers from their mean, slow
     - -27.0 ps
     - -31.9 ps (3 of 392 over 30 ps)
   * - cells
     - 39,936
     - 40,708

The split sped up the south strip's fe_clk branch by about 5 ps at the slow
corner, so three lane input registers of lane 6 now arrive 31.9 ps before the
mean of the fe_clk port registers, against the plan's 30 ps. This stays open
in the design review's weaknesses.

Whole run after the ECO
-----------------------

Run engine-7: the ECO'd top of commit ``8964754`` (no layout input changed
after it) with the engine bench of ``38c06f5``, the whole sign-off command on
12 jobs with ``--record``, in 2 h 6 min, most of the last hour in the DRC
deck::

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed (lines 99.4%, branches 96.8%)
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed (96.7% and 95%; survivors 18 and 94)
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.5159 % (at most 2), 24.6 mV at u_slice_7 (669.6, 300.597)
           fail drop/VSS: 4.5013 % (at most 2), 31.5 mV at u_slice_3 (669.6, 84.267)
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed (601 of 3,003 windows; 297,289 stock markers not judged)
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL qhe_engine (not signed off): 28 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - setup slack, SS / TT / FF (func)
     - 0
     - +91.6 / +216.0 / +275.0 ps
   * - hold slack, SS / TT / FF (func)
     - 0
     - +33.1 / +19.4 / +16.1 ps
   * - clock-pin slew at typical (sign-off, register pins)
     - 60 ps
     - 28.7 ps
   * - clock skew, port-register skew (sign-off)
     -
     - 42.4 ps, 24.6 ps
   * - static IR drop
     - 2.0%
     - 3.52% VDD, 4.50% VSS
   * - power, workload
     -
     - 431.3 mW, 423.3 mW of it in the slices
   * - DRC and router violations
     - 0
     - 0, 0
   * - cells placed (top alone), all levels
     -
     - 40,708, 355,994

Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates. Shift mode gives the same hold slacks; its setup is +774 ps at SS.

The IR miss is the top's grid. The drop is read at the slices' supply pins
and at the top's own cells, fed only at the 339 bumps: the eight slices draw
423 mW through M9 and M8 straps of 1.6 um at 40 and 20 um pitch, and M9 is
thin in sign-off's rules (0.4 ohm a square). Every slice reads over 2%, the
slices at the east end of each row worst, at 24.6 mV (VDD) and 31.5 mV
(VSS). The top's own cells read up to 13.8 mV and 20.8 mV, the worst
at the north edge, where the last row of bumps is left out because the M9
straps end short of its pads. The fix is a denser M8 and M9 grid that
reaches the north edge: the kit allows at most 2.0 um on both layers (a
trial at 4.0 um stopped the grid builder), so the straps must grow in number
rather than width. It needs the top laid out again and the whole run again,
and stands in the pending list.

The project's own checks on the same layout: targets 22 of 22, scan shift
PASS (72 chains), four-state check PASS on the netlist, flat timing PASS
(worst setup +36.2 ps at SS inside a slice, worst hold +11.7 ps at FF inside
a slice, +30.4 ps across the slice edge), and the clock check 18 of 20 with
the port-register skew miss described above.

Run engine-8: the rebuilt top
-----------------------------

The top was built again at commit ``c1de085`` on the slice of run slice-5:
the new grid (Top grid run record), the hold margin of 10 ps with the top's
chains stitched again by clock branch and repair of missed ends only (Top
hold buffers run record), the early fe_clk leaves delayed after the tree, and
spare cells. Its whole sign-off run was stopped after 79 minutes on 12 jobs,
with the DRC deck on about 100 of its 601 windows, since the deck would not
have ended for another two hours; every check that had ended passed::

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    5 of 5 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 18 (all), survivor 94 (control)
   PASS  lvs          7 of 7 items passed

An earlier start of the same run had failed gatesim: from an all-ones start
state, the slices (simulated from their RTL) met a bank queue that looked
full two cycles before their reset arrived, and the new queue-overflow
assertion stopped every run. The engine bench now holds the design's
assertions off until both resets have reached every register.

The timing and layout groups then ran on their own on the same layout
(``--only timing,layout``):

   PASS  power        4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed

At this commit the clocks, sdc and IR drop checks of that run had not
ended. The flow's final report of the same layout reads setup
+101.4 ps at SS and hold +6.9 ps at FF; OpenROAD's solver reads 0.62% on
both rails (``make grid-ir``).

The DRC deck was not run to its end on this layout, so the new M8 grid
(about two thirds metal, at the kit's largest width) has no DRC verdict in
this pass. The top's clock-pin slew at typical is 53.5 ps against the own
rule of 54 ps, and its hold buffers are 1,668 in the final layout (lane
inputs 759, scan hops between clock branches 208, paths inside the top
between branches 215, paths from the slices 484, other ports 2), against
15,209 in run engine-7.
