009 Top power grid: the north edge row and the strap pitch
==========================================================

The sign-off's drop check needs the whole flow, so we estimated the static drop of the placed
top (007) in the layout tool's own grid analysis to choose the grid. It is an estimate: every
cell at the tool's default activity at 1.05 GHz, each lane taken at 60 mW (its twelve SRAMs at
full rate are 26.4 mW), the L2 SRAMs at the full-rate figures of the specification (6 and
1.5 mW), SS at 0.63 V, M8 and M9 at 0.4 ohm a square, and each bump a 16 um source at the
bump sites of the grid stage. The total came to 355 mW. The top's share of the limit is 2.5%,
15.75 mV at 0.63 V.

North edge row
--------------

The first estimate read 70 mV of drop on VDD, all of it in the 624 cells of the top row: the
core ran up to the die's north edge, so that row's VDD rail lay on the edge and the M5 straps,
which stopped inside the core, never reached it. Taking the M5 and M6 straps out to the die
edge alone lost the rail altogether (353 mV). The die is now one row taller than the core
(598 x 460.08 um, core 459.81 um high), and no rail lies on an edge.

Strap pitch
-----------

With the edge row mended, the worst drop sat at the strip's south end, where the L2 pipeline
and the job logic draw the most current per area (103, 87 um). Taking M8 and M9 to no
resistance there removed only 6 of its 28.6 mV, so the lower layers carry most of it. We tried
denser straps, each from the same floorplan through placement and the global route.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop (mV)
     - VSS drop (mV)
     - WNS (ps)
     - Overflow at the end
     - Gcells over capacity in round 5
   * - M5, M6 every 7.56 um, M7 every 10.8 um
     - 28.6
     - 29.8
     - +16.0
     - 1
     - 1,033
   * - M7 every 5.4 um
     - 26.5
     - 24.9
     - +7.2
     - 2
     -
   * - M5 every 3.78 um
     - 18.4
     - 18.4
     - +26.5
     - 1
     - 947
   * - M5 every 3.78 um, M7 every 5.4 um
     - 15.1
     - 17.3
     - +16.3
     - 5
     - 1,652
   * - M5 and M6 every 5.04 um
     - 20.7
     - 18.9
     - -12.6
     - 3
     - 1,267
   * - M5 and M6 every 3.78 um (kept)
     - 15.0
     - 14.8
     - +16.0
     - 2
     - 1,713

Only the grid with M5 and M6 both at 3.78 um stays under 15.75 mV on both rails (2.4% and 2.3%);
the lanes' pins see at most 9.7 mV. It costs the lane pins room: the denser M6 crosses the east
macro column and the pin channel, the router's tightest spot rose from 121% to 131% of what
detailed routing can fill, and the route ends with 2 gcells over capacity, both at lane pins,
against 1. The slack figures of the table move by tens of picoseconds from one grid to the
next with no pattern, as the placement and repair do (007). The drop is to be judged again by
the sign-off with the workload's activity and the lanes' own power, and the channel in front of
the lanes is the first place to thin the straps if detailed routing there fails.

Final placement
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS
     - +16.0 ps / 0 ps, ``u_shear.w_low_2[9]`` to ``u_shear.w_3[31]`` (the warp setup's
       product, a ripple chain of 12 full adders)
   * - Hold WNS (SS, ideal clocks)
     - +6.8 ps
   * - L2 miss ports of lanes 0 and 3 into R1
     - +59.5 and +58.8 ps (lanes 1 and 2 +139 and +144 ps)
   * - Fill bus into the lanes
     - +135.7 ps (lane 3) to +294.8 ps (lane 2)
   * - Reset gates at the ports
     - ``job_ready`` +37.8 ps, ``win0_valid`` +45.0 ps, ``m_axi_arvalid`` +54.4 ps
   * - Cells, buffers, SLVT share
     - 73,711, of which 16,274 taps and 3,157 buffers; SLVT 22.4% of the others
   * - Top column utilization
     - 14.9%
   * - Early sign-off (trial configuration, 008)
     - lock, placement, constrained, exceptions and sdc pass in both modes, 1 min 50 s
   * - Scan shift check (``make top-scan``)
     - SCAN PASS, 21 chains, 5,699 shift cycles, with the lane's netlist after its clock tree

Not run: clock tree, routing, the sign-off's own drop check, hold at FF.
