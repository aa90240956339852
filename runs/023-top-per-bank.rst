023 Top with the per-bank lanes
===============================

The top was taken from synthesis to detailed routing and GDS around the per-bank lane of run
022 (412.236 x 108.48 um), with the L2's row-and-column sets and the trunk width of run 020, at
commit 5a3342f and its successors up to the lane outline of 108.48 um. The die is 610.228 x
470.07 um, lanes at a pitch of 120.384 um.

A first try at a lane height of 108.096 um stopped in detailed routing with 18 AXI pins
without access (DRT-0073). The top's last M8 strap ended 0.15 um inside the north edge there,
and its vias to the M7 straps shut in the pins beside them. The lane height of 108.48 um puts
the edge 1.8 um clear of the strap, and every pin then had access.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS
     - Hold
   * - placement
     - 76,702
     - +10.8 ps
     - +11.9 ps
   * - clock tree
     - 85,680
     - +12.9 ps
     - +10.0 ps
   * - global route
     - 90,233
     - -72.1 ps
     - -29.9 ps
   * - detailed route
     - 90,233
     - -20.3 ps (TNS -28.8 ps)
     - -0.6 ps

The router left no violation, and the layout reached GDS. Utilization is 74.71% of the top's
core with the lanes and macros counted, SLVT 9.00% of the top's cells.

The clock stage's figures show the cause of the misses. The lane's own tree now reaches its
registers 320.9 to 349.0 ps after its clock pin (271.5 to 301.7 ps in the first freeze's
lane), although it has fewer leaf buffers (2,260 against 2,536): its paths are 9 to 13 buffers
deep against 7 to 10, with 23,498 sinks against 22,730. Why the tree builder goes three levels
deeper (the per-bank clock gates are the first suspects) is not yet found. The top's register tree is
brought to the lanes' registers, at the lane pins' latest arrival plus the lane's insertion,
629.8 ps, behind 14 buffers at the entry. The clock stage reads 714.1 ps of insertion and
126.2 ps of skew at SS, over the specification's 650 and 120 ps. The worst setup path in the
routing stage's report, -81.7 ps, runs from the L2's fill register, clocked at 667 ps, to lane
3's ``fill_data`` pin, clocked at 237 ps, over 690 ps of wire and repair buffers.

Not done: a lane tree with less insertion, which is the next step, and any sign-off run on this
layout. Flat timing on it is in the README.
