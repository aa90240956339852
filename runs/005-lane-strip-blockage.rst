005 Lane placement, global routing trial and a strip blockage
=============================================================

The lane on its RTL after the idle register and the footprint's scan enable were added
(48,710 cells, 22,730 registers after synthesis), through placement as in 003, then a global
route of the placed database in a session of its own to see whether the floorplan routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
   * - Setup WNS / TNS
     - +82.7 ps / 0 ps
     - +46.5 ps / 0 ps
   * - Hold WNS (SS, ideal clocks)
     - +12.0 ps
     -
   * - Utilization
     - 59.44%
     -
   * - Overflow
     -
     - 0 after 9 rounds (72,883 tracks in the first routes)
   * - Layer use
     -
     - M2 15%, M3 21%, M4 31%, M5 12%, M6 39%

The router's estimate of what detailed routing can fill puts the tightest spot at
(263.3, 78.7) um, 122% of capacity, and 17.4% of the die over 100%. That spot is the pin face
of bank strip 2's R0 data macro, where the 523 pins take every M4 track.

Blockage in the strips
----------------------

To give the pin faces room we kept half the rows of each bank strip free (a placement
blockage of 50% density between the macros' halos). The first try stopped in
``check_placement`` because the end caps at the rows' ends lay under the blockage
(DPL-9532), so it was cut back to stop short of them.

.. list-table::
   :header-rows: 1

   * - Strips
     - WNS at placement
     - WNS at global route
     - Tightest spot
     - Die over 100%
   * - free
     - +82.7 ps
     - +46.5 ps
     - 122%
     - 17.4%
   * - 50% blockage
     - -225.2 ps
     - -372.3 ps
     - 123%
     - 14.1%

The blockage pushed the tag compare out of the strips, and the path from ``r_tile`` to
``w_hit`` (the lookup tile register to the hit flag, through the four banks' compares) became
the worst by far. The pin face stayed as tight as before, since its tracks are taken by the
pins themselves, not by cells. We took the blockage out again. Detailed routing of the pin
faces is still unproven: it is the first thing to watch when the routing stage is written.
