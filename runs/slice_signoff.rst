Slice sign-off, first whole run
===============================

Run slice-3: the whole sign-off command on the routed slice of commit
``b89fc74`` (clock tree, routing, fill and GDS), every group, both modes, at the
slow, typical and fast corners. It took 33 minutes on 6 jobs.

Verdict: ``SIGNOFF FAIL``. Every failing item but one was the pending list's own
rule that a row under which nothing fails must go: every check of the routed
slice passed except the mutant draw (66.7% against 85%) and the run record,
which a first run cannot have. The pending list now holds only those two rows.

Excerpt of the report::

   PASS  slack        36 of 36 items passed
           note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  electrical   13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        11 of 11 items passed
   PASS  goals        2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 66.667 % (at least 85), 20 of 30 caught
   OPEN  record       0 of 1 items passed
   FAIL  drc, lvs, ir, power, routing, grid, macros, placement, crossings, equiv, rtl,
         gatesim, structure, antenna, corners, parasitics, clocks, sdc, constrained,
         exceptions: each "nothing fails under the pending row: remove the row"

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - setup slack, SS / TT / FF (func)
     - 0
     - +38.1 / +154.5 / +200.6 ps
   * - hold slack, SS / TT / FF (func)
     - 0
     - +34.5 / +20.6 / +10.9 ps
   * - clock skew, latency at SS
     -
     - 24.5 ps, 183.0 ps
   * - port-register skew
     - 30 ps
     - 8.7 ps
   * - clock-pin slew at typical
     - 60 ps (54 ps own rule)
     - 27.8 ps
   * - static IR drop
     - 1.0%
     - 0.48% (3.35 mV)
   * - power, workload
     -
     - 52.9 mW, 48.1 mW of it in the SRAMs
   * - router violations, DRC markers judged
     - 0
     - 0, 0
   * - lines, branches covered
     - 90%
     - 99.5%, 97.4%
   * - edge-update slack
     - 0 cycles
     - 14 cycles
   * - utilization after routing
     -
     - 52.8%

Timing, power and IR drop rest on the SRAMs' typical-only views and are
estimates. The DRC deck ran on 61 of the die's 304 windows, and 22,481 markers
in 12 rules that stock blocks also break were not judged. LVS traced metal and
vias to the cells' pins; ASAP7 has no device-level deck, and the SRAMs are black
boxes taken as their LEF pins. The equivalence and RTL checks compared the
design with ``scan_en`` at 0; the RTL check rests on 20,000 random cycles for
329 of 17,787 points (the bank totals).

Second whole run: SIGNOFF PASS
------------------------------

Run slice-4: the same routed slice, at commit ``e1e1686`` with the run record
committed and the pending list empty for the slice, on 10 jobs in 23
minutes::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS qhe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of the first run (setup +38.1 ps at SS, hold +10.9 ps
at FF, IR drop 0.48%, 52.9 mW). Timing, power and IR drop rest on the SRAMs'
typical-only views and remain estimates; the DRC and LVS notes of the first
run apply unchanged.

Run slice-5: the slice after the credit change and with spares
----------------------------------------------------------------

The slice was built again from synthesis at commit ``40ff644``: the bank
queues' credit bound of 9 (RTL), about 1% spare cells placed after the first
legalization, the SRAM clock buffers hung where their branch net passes
nearest (a relay halves a stub over 50 um), and a GDS streamed without time
stamps. The whole sign-off took 51 minutes on 5 jobs, beside other runs::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR power        0 of 1 items passed
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   SIGNOFF FAIL qhe_slice (not signed off): 26 passed; failed: power, ir

The locked limits then set each SRAM's added power to 0.0 mW (``macro_mw``),
meaning its Liberty power alone, and the command refuses a macro power that
is not above zero by its own rule: the limit was misstated. Power and IR
drop stood in ``signoff/pending``, with the own check ``make power-ir`` in
their place, until the limits were corrected (Release 1.0 run record). Every other check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-4
     - slice-5
   * - setup slack, SS / TT / FF (func)
     - +38.1 / +154.5 / +200.6 ps
     - +47.0 / +156.4 / +205.0 ps
   * - hold slack, SS / TT / FF (func)
     - +34.5 / +20.6 / +10.9 ps
     - +29.3 / +20.0 / +9.5 ps
   * - clock skew, latency at SS
     - 24.5 ps, 183.0 ps
     - 28.1 ps, 170.2 ps
   * - port-register skew, clock-pin slew at typical
     - 8.7 ps, 27.8 ps
     - 6.7 ps, 25.3 ps
   * - placed cells, of them spares
     - 47,752, none
     - 48,513, 468
   * - utilization after routing
     - 52.8%
     - 53.0%
   * - DRC markers judged (stock markers not judged)
     - 0
     - 0 (22,058)
   * - lines, branches covered
     - 100%, 98.7%
     - 100%, 98.7%
   * - mutants caught, all and control
     - 86.7%, 90%
     - 93.3%, 95%
   * - edge-update slack at two scan lanes
     - 14 cycles
     - 10 cycles (530 of 540)

Timing rests on the SRAMs' typical-only views and is an estimate. The hold
slack at FF fell by 1.4 ps, the edge-update slack by 4 cycles, since a marker
now waits for the banks' credits.
