003 Lane placement
==================

The lane through floorplan, power grid, scan replacement and stitching, and placement with
timing repair, on the netlist of 002 (``L1_BANKS`` = 4) and the 405 x 106 um outline. The
timing has scan flops, the 190 clock gates, 5% derates (10% on the SRAMs) and 30 ps setup
uncertainty, at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS
     - +42.4 ps / 0 ps (target -48 ps or better)
   * - Hold WNS (SS, ideal clocks)
     - +12.9 ps
   * - Utilization
     - 59.60% (cells 12,224 um2, macros 12,800 um2, core 41,984 um2)
   * - Cells
     - 60,764, of which 4,526 taps and end caps
   * - SLVT share
     - 4.8% of the cells
   * - Scan chains
     - 4 of 5,686 flops
   * - Placement density overflow
     - 0.099; routing estimate of the placer 1.21 of capacity in the worst 1%
   * - Run time (8 threads)
     - floorplan 1 s, grid under 1 s, placement 18 s

Worst paths
-----------

All of the 20 worst paths end in the footprint, in two groups::

  u_footprint.high_y5[5]  -> u_footprint.g_slot[0].top_q[35]    +42.4 ps
  u_footprint.source_x[3] -> u_footprint.low_x2[25]             +43.2 ps
  u_footprint.high_x2[2]  -> u_footprint.g_slot[1].left_q[23]   +50.0 ps

The first group is the window origin: the registered product halves and the slot's origin
enter one 36-bit sum of six terms, 21 cells deep (seven full adders, a carry chain and the
slot's load choice). The second is the 18 x 8 product half, whose multiplicand passes the
choice between the two job slots inside the same cycle. Both meet at placement but have the
least margin for the clock tree and routing. The RTL fixes that we suggest:

* register the sum of each product's two halves, or the x and y terms in carry-save form,
  and add the origin one cycle later; the footprint needs only one descriptor per four
  cycles, so the extra stage costs no throughput;
* register the source slot's matrix terms one cycle ahead of the products, which takes the
  slot choice off the multiplier's path.

Checks
------

The floorplan check passes (004). The sign-off command's early run on the placed DEF, with a
configuration of our own that holds every port to the budgets of the SDC, passed lock, taps,
exceptions, constraints and the SDC rules in both modes in 2 min 26 s.

Not run: clock tree, routing, extraction, hold at FF, IR drop. Utilization at the end is the
estimate of 002.
