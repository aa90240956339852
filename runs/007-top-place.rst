007 Top synthesis and placement
===============================

The top level through synthesis, floorplan, power grid, scan replacement and stitching, and
placement with timing repair, with the four lanes as hardened blocks. The lanes' abstract and
SS timing model were written from the lane's placed database (405 x 105.984 um), so every
figure that crosses a lane pin rests on the lane's estimated wires and ideal clock. Timing is
at SS with scan flops, the 327 clock gates, 5% derates (10% on the SRAMs) and 30 ps setup
uncertainty, on ideal clocks and wires estimated from the placement.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of the top's own logic
     - 44,753 (planned 30,000), beside 12 SRAMs and 4 lanes
   * - Registers
     - 13,874, of which 4 reset synchronizer flops
   * - Standard cell area
     - about 7,260 um2
   * - Estimated slack
     - -26 ps on the layout estimate, from the core reset synchronizer to ``job_ready``

The L2 holds most of the registers (its valid and pending bits, 64 miss entries and five
512-bit line registers), and the registers for the seven references most of the rest.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Worst path
   * - first pass
     - -49.0
     - -156.6
     - +11.7
     - core reset synchronizer to ``win0_valid``
   * - synchronizer in channel B, scan inputs off the functional paths
     - +9.5
     - 0
     - +14.2
     - core reset synchronizer to ``win0_valid``
   * - synchronizer 30 um further east
     - -40.5
     - -105.2
     - +13.3
     - core reset synchronizer to ``job_ready``
   * - synchronizer back in place, constant window bits, M9 straps on the bumps
     - +36.5
     - 0
     - +10.6
     - warp setup stage 5 sum (``u_shear.delta_high_5[33]``)

In the first pass the placer left the core reset synchronizer at the east side of the top
column, mid-height (183, 176 um). Its output closes ``job_ready`` on the west edge, the AXI
handshakes on the north edge and all four window valids on the east edge, and the valids of
lanes 0 and 3 stand at the south-east and north-east corners::

  u_reset.u_core_sync.u_stage2/QN ... remap26565/Y (AND2x4) ... win0_valid   -48.98
  u_reset.u_core_sync.u_stage2/QN ... win3_valid                             -46.75
  scan_in[14] ... u_lane3/scan_in[2]                                          -24.71
  u_reset.u_core_sync.u_stage2/QN ... job_ready                               -19.18

The placement script now fixes the two synchronizer flops in channel B, 13 um east of the
lanes' west edge, which puts every port gate within about 620 um. The functional constraints
no longer time the scan inputs and outputs, which carry no data while ``scan_en`` is low.
Moving the synchronizer 30 um further east, to even out the east and west paths, lost 50 ps:
the repair of these long paths moves by tens of picoseconds with small changes, so the first
spot stays. The last run came out 27 ps better again after changes elsewhere (the grid's M9
straps and the constant window bits), which shows the same spread.

.. list-table::
   :header-rows: 1

   * - Figure (last run)
     - Value
   * - Cells placed
     - 73,741, of which 16,274 taps and end caps and 3,055 buffers
   * - Cell area
     - 9,573 um2
   * - Utilization of the top column
     - 14.9% (cells over the column's core less the L2 macros)
   * - SLVT share
     - 21.3% of the cells other than taps
   * - Scan chains
     - 16 through the lanes; top chains of 3,446, 3,447, 3,447 and 3,447 ``clk`` flops and
       one of 83 ``pclk`` flops, none ending on a synchronizer's first stage
   * - Run time (7 threads)
     - synthesis 7 s, floorplan 1 s, grid 1 s, placement and global route 45 s

Worst paths
-----------

The twenty worst endpoints lie within 45 ps of each other and fall in four groups.

* Warp setup stage 5 (``u_shear.delta_high_low_4[8]`` to ``u_shear.delta_high_5[33]``,
  +36.5 ps): a ripple chain of 16 full adders and four majority gates through a 34-bit sum.
  The setup needs one job per eight cycles, so splitting this sum over two stages, or
  keeping it in carry-save form one stage longer, costs no throughput.
* Job input (``job_valid`` to ``u_queue.job_open``, +37.4 ps): after the 475 ps input budget
  the accept term feeds the queue's count adder and the comparison that forms the next
  ``job_open``. Forming ``job_open`` from the registered count alone (open while two
  entries are free) takes the port off this path.
* Core reset synchronizer to the port gates (``job_ready`` +37.9 ps, window valids and AXI
  handshakes within 60 ps): about 420 to 620 um of wire from one flop. A synchronizer for
  each port edge (west, north, east) would leave each gate within 100 um of its own. They
  could release a cycle apart, which changes nothing outside, since the logic behind every
  port still waits one more cycle for its registered reset.
* L2 miss ports of the far lanes (``u_lane0/miss_valid`` and ``u_lane3/miss_valid`` to
  ``u_l2.r1``, +75.6 and +76.7 ps): 184 ps inside the lane, about 210 ps of wire to the strip
  middle, and 340 ps of hold-register, round-robin and admission logic before the R1 choice.
  Lanes 1 and 2 have +150 and +143 ps. The fill bus has more room (+149 ps to lane 3's
  ``fill_addr``, +188 ps to lane 0), so if the clock tree and routing take more than about
  70 ps, the first of the two spare stations of the L2 hit path belongs on the miss ports of
  lanes 0 and 3: a register at the strip's south and north ends ahead of the arbitration,
  which makes their round trip 8 cycles against the limit of 9.

Not run: clock tree, routing, extraction, hold at FF, IR drop, equivalence. The placed
database is judged by the sign-off command's early run in 008.
