008 Top global route at the lane pins and early sign-off
=========================================================

The design review found that the lanes' west pins could only be reached on M6 when the east
L2 macro column stood against the lanes (finding 12). The floorplan leaves a 15 um channel of
cells between that column and the lanes, and the placement stage ends with a global route of
the placed top on M2 to M7, to count the congestion there. The route reads the lanes'
abstract, which blocks M1 to M6 over each lane outside its pins.

.. list-table::
   :header-rows: 1

   * - Round
     - Gcells over capacity
     - Of them at the lane pins (x 171 to 188.5 um)
   * - 5
     - 1,033
     - 413
   * - 10
     - 302
     - 107
   * - 20
     - 26
     - 14
   * - end (35 rounds)
     - 1
     - 1

The one gcell left is on M4 at (186.96, 184.11) um, where a net meets lane 1's miss pins: the
gcell that holds the pins lies almost wholly inside the lane's outline and has no capacity of
its own. The run before it (007, second row) ended with no overflow at all. Layer use is M2
6%, M3 18%, M4 13%, M5 15%, M6 13% and M7 6%. The router puts the tightest spot at the lanes'
west edge or in the channel in front of it in every run (121% of what detailed routing can
fill, 3.1% of the die above 100%), so the lane pins are the first thing to watch when the
routing stage is written. Two changes would give them room, if detailed routing shows it is
needed: the lanes' fill pins spread over the whole west edge rather than 61 um of it, or a
channel of 20 um.

Early sign-off
--------------

The sign-off command's early run on the placed DEF, with a trial configuration that gives the
lane its abstract and its SS, TT and FF models and the scan ports their budgets in both
modes, failed twice before it passed:

.. list-table::
   :header-rows: 1

   * - Try
     - Failed items
     - Fix
   * - 1
     - ``constrained``: 40 unconstrained endpoints, ``winN_data[159:150]``; ``sdc``: the lanes
       derated 5% with a typical view only
     - the constraints hold those bits constant; a model for each corner
   * - 2
     - none: lock, placement (taps), constrained, exceptions and sdc pass in both modes
     -

The window bits 159 to 150 are 0 in every beat, and the lanes' models give those pins no arcs,
so the ports had no arrival. A single model counts as a typical-only view, which needs the
10% derate, so the lane's views are now written at SS, TT and FF, each in a session of its own
corner. The run took 1 min 39 s on 7 cores.
