021 Floorplan check of the top
==============================

Until now ``flow/check_floorplan.tcl`` held only the lane to its floorplan and scan targets.
It now holds the top as well, and ``make top-check`` runs it in the test command next to
``make lane-check``. Every object is found by query: the SRAMs by master, the partitions as
the block instances that are not SRAMs, each macro's pin edge from its LEF pins and its
orientation, the ports by name pattern and the routing settings from the flow scripts.

The top's targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Held to
   * - Macros
     - the L2 data macros in a west and an east column, the tag macros inside the strip between
       them, and every L2 macro with its pins toward the strip's middle; every macro and
       partition fixed inside the core
   * - Keep-outs
     - no cell within 2.16 x 1.08 um of an SRAM or a lane
   * - Channels
     - the four lanes in one column, each gap between neighbours above 0 and at most 12 um,
       and no SRAM in a gap
   * - Pin sides
     - ``clk`` within 5 um of the south-west corner; resets, scan, job input, APB clock and
       APB port on the west edge (M4, M6); AXI on the north edge (M5, M7); window outputs on
       the east edge (M4)
   * - Scan chains
     - 21 chains, each from ``scan_in[k]`` to ``scan_out[k]``; chain 4n + m through lane n's
       chain m and no other lane chain; every top flop that has a scan twin on exactly one
       chain; SE of every scan flop and each lane's ``scan_en`` from the ``scan_en`` port;
       chains 16 to 19 balanced
   * - Routing layers
     - every ``-signal`` and ``-clock`` setting in ``flow/sapajou_rfs/`` at or below M7, the
       highest signal setting at M7, no signal pin or wire above M7, and supply straps on M8
       and M9

The lane's targets are as in run 004. Its data macros' pin edge now comes from the LEF in the
same way, and the keep-out and routing settings are read the same way at both levels.

On the placed top (``build/sapajou_rfs/place.def``, SHA-256 f0291dbb8e7c014b, commit
faa4a9e) it passes in 23 s on four cores::

  PASS macros                 4 and 4 data macros in two columns, 4 tag macros in the strip, pins toward its middle
  PASS keep-outs              0 cells within 2.16 x 1.08 um of 12 macros and 4 partitions
  PASS channels               4 partitions in one column, channels of 11.904 11.904 11.904 um (at most 12.0)
  PASS pin sides              1618 pins: clk at the south-west corner, the rest west on M4/M6, north on M5/M7, east on M4
  PASS scan chains            21 chains of 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 3526 3527 3527 3527 83 flops, 16 through partitions, SE from scan_en
  PASS routing layers         flow routes signals up to 'M7' against M7 in 2 settings; 0 nets, pins or settings above it; supply straps on M8 and M9
  CHECK PASS

The 16 lane chains hold no top flop, since the top passes them from its pins to the lanes
through port buffers only. The lane still passes on its placed DEF, with the same figures
as before.

Seen to fail
------------

We gave the check copies of the placed DEF, each with one edit, and the floorplan's DEF.
Every run printed ``CHECK FAIL`` and exited 1.

.. list-table::
   :header-rows: 1

   * - Input
     - Printed
   * - ``m_axi_arvalid`` moved to the west edge (``FIXED ( 12 300000 ) N``)
     - ``FAIL pin sides  1 wrong: m_axi_arvalid on the west edge in M5``
   * - L2 data macro 0 flipped from MY to R0 (``FN`` to ``N``)
     - ``FAIL macros  u_l2.g_data\[0\].u_data.u_macro in R0 has its pins west, away from the
       strip``
   * - ``u_lane1`` moved 0.48 um north
     - ``FAIL channels  12.384 um between u_lane0 and u_lane1``, and ``FAIL keep-outs  23
       cells within 2.16 x 1.08 um`` of it
   * - ``m_axi_rlast`` on M8 in place of M7
     - ``FAIL pin sides  m_axi_rlast on the north edge in M8`` and ``FAIL routing layers
       ... 1 nets, pins or settings above it``
   * - the floorplan's DEF, before the chains are stitched and the grid is built
     - ``FAIL scan chains  14190 scan flops on no chain; chain 0 ends at '' after 0 flops``
       (all 21 chains) and ``FAIL routing layers ... no straps on M8 and M9``

Not checked
-----------

The check reads a placed DEF, which holds no signal wires, so the layers of routed signal
wires are left to the router's settings (checked here) and to sign-off. The chains' clocks
and their shift are the scan shift check's (Scan chains, The check), not this one's. The top
has no utilization target.
