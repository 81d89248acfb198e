Slice placement
===============

Run slice-1, at the commit that added the layout flow, with ``SCAN_LANES`` = 2.

The core is sized from the scan netlist at 52% utilization: 5,846 um2 of
cells and 7,174 um2 of macros give a core of 177.12 x 146.88 um (the height a
whole number of 4.32 um steps, so that macros flush with either edge keep
their pins on the M4 tracks). Three bank tiles stand along the north edge and
one in the south-west corner, each with set A mirrored and set B upright
around a 25.6 um channel; the edge table sits in the south-east corner beside
the pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
   * - floorplan
     - 42,250
     - 50.4%
     - 0 (+45.8)
     - 0
     - -8.5
     - 0%
   * - global placement
     - 43,188
     - 50.8%
     - -10.9
     - -17.1
     - -10.1
     - 6.8%
   * - placement with repair
     - 43,913
     - 51.3%
     - 0 (+76.8)
     - 0
     - +7.7
     - 11.5%

Eight chains of 700 or 701 flops were stitched after global placement. The
worst path after repair runs from a bank SRAM's read data through the scan
lane's fold and four-count sum::

   u_histogram.g_bank[3].u_bank.g_set[0].u_sram.u_macro/rd_out[8]  239.80
   ...
   u_histogram.g_lane[1].u_lane.c_prefix_q[3][16]/D

The bank read-modify-write loops, SRAM clock back to the same SRAM's write
data, have 149 to 223 ps of slack. The target checks pass 13 of 13 on this
database (utilization 51.3% after repair, 50.8% at global placement, chains
at most 701 flops, pins on the eastern half of the south edge, macros facing
their channels, SLVT 11.5%, banned classes 0%).

Not run yet: clock tree, routing and any sign-off check beyond the early
constraint checks.

slice-2: record port handshake
------------------------------

The record port now holds ``res_valid`` until a beat is taken, with
``res_ready`` loading the output register directly (the slice bench's
``res_stall`` run had found beats never taken under an alternating ready).
Synthesis gives 42,350 cells with 5,599 registers. Placed: 43,402 cells, 51.1%
utilization (50.9% at global placement, overflow 0.100), WNS 0 with the worst
endpoint at +49.8 ps, hold +10.1 ps, SLVT 8.3%, chains of at most 700 flops.
The worst path now runs inside the scan lane, from its position counter to the
placement stage's count register. The read-modify-write loops keep at least
96 ps. The target checks pass 13 of 13.
