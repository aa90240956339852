002 Lane trial synthesis
========================

Synthesis of ``rfs_lane`` at SS with LVT and SLVT, registers kept by name, clock gates held
and no flop kind that the scan step cannot swap, on the lane RTL as it first elaborated whole
(commit e64f27c with the lane's working files). It took 5 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - ``L1_BANKS``
     - Cells
     - Registers
     - Clock gates
     - Area (um2)
     - Cell area (um2)
     - Estimated slack (ps)
   * - 4
     - 48,473
     - 22,744
     - 190
     - 22,145
     - 9,705
     - +5
   * - 2
     - 48,099
     - 22,620
     - 190
     - 22,090
     - 9,650
     - +6

Area includes the 12,440 um2 of macros by their Liberty. Both counts lie under the planned
65,000, and 4 banks is the nearer. SLVT takes 0.8% of the cells after synthesis, since it is
priced a quarter larger than LVT.

Outline
-------

The registers make up 47% of the cells, more than the plan assumed, so scan costs 17% of the
cell area (0.073 um2 for each of 22,744 flops) rather than 12%. From the floorplan and
placement runs (003):

.. list-table::
   :header-rows: 1

   * - Step
     - Cell area (um2)
   * - synthesis
     - 9,705
   * - scan flops (+1,658) and taps (+132)
     - 11,495
   * - port buffers and repair at placement (+6.3%)
     - 12,224
   * - clock tree, about one buffer for 25 flops and the upper levels (estimate)
     - +150
   * - hold buffers on the 2,256 SRAM inputs at 0.37 um2 (plan)
     - +835
   * - hold buffers on the scan links, 0.28 per flop as seen on another ASAP7 block (estimate)
     - +550
   * - final estimate
     - 13,760

With 12,800 um2 of macros this is 63.3% of the 41,984 um2 core of the 405 x 106 um outline,
within the 63% target and its 2 points, so we keep the first estimate. The clock tree and hold
figures are estimates until the first pass through routing measures them.
