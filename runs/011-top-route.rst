011 Top global route
====================

The routing stage routes the top globally on M2 to M7, repairs setup and hold at SS and FF on
the global routes, routes the repaired die again in full to count its overflow, and goes on to
detailed routing only when no gcell is over capacity and setup at SS is within 20 ps. Neither
run met that, so the top has no detailed route yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow, first route (at the lane pins)
     - Setup WNS / TNS at SS before repair (ps)
     - Setup WNS / TNS at SS after repair (ps)
     - Hold at SS / FF after repair (ps)
     - Overflow after repair
   * - on the first tree of 010
     - 1 (1)
     - -167.7 / -9,663
     - +11.3 / 0
     - +25.5 / +8.1
     - not counted (see below)
   * - on the last tree of 010
     - 2 (2)
     - -259.4 / -16,564
     - -43.1 / -117.8
     - +20.2 / +6.4
     - 10 (10)
   * - the same, overflow counted on the repaired incremental route (trial)
     - 2 (2)
     - -259.4 / -16,564
     - -44.4 / -71.5
     - +20.2 / +8.7
     - 3 (3)

The first run's stage read its setup for the decision after the stage report had estimated
the wires from the placement again (-44.5 ps there), and it counted overflow from the
incremental route's report, which keeps the markers of the route before when a route ends
clean. The stage now reads setup on the global routes and routes the die again in full, with
the old markers cleared, for the count.

The trial counted the overflow of the incremental route that the repair leaves, with the old
markers cleared, instead of routing the die again in full. It left 3 gcells over capacity, all
at the lane pins, and the same setup miss, so either count stops the stage. The stage keeps
the full route, whose guides are the ones it saves.

Congestion
----------

Rounds of the last run's first route::

  congestion route-5.rpt: 1440 gcells over capacity, 539 of them at the lane pins
  congestion route-20.rpt: 384 gcells over capacity, 162 of them at the lane pins
  congestion route-35.rpt: 25 gcells over capacity, 25 of them at the lane pins
  congestion route.rpt: 2 gcells over capacity, 2 of them at the lane pins

After repair the full route leaves 10 gcells over capacity, every one in the pin channel: at
the lanes' west edge (x 186.96 um, y 180 to 184 and 278) and at the east macro column's edge
(x 171.57 um, y 238 to 260, in front of lanes 1 and 2). The repair on global routes added
1,721 buffers and 2,882 hold buffers. The 2 gcells of 009 are now 2 before repair and 10 after
it.

Timing and clock
----------------

The worst paths after repair are the dispatch to lane 3 (``u_queue.head[0]`` to ``u_lane3``
job pins, -43.1 ps, and ``u_queue.head[1]`` -36.2 ps): the job queue sits at the south end
of the top column and lane 3's west pins about 400 um away to the north-east. On global routes the clock is later than on the placement estimate::

  FIGURE SS insertion_ps 791.5 skew_ps 86.0 register_mean_ps 724.8 register_range_ps 705.6 760.3 sram_range_ps 752.9 791.5 lane_pin_range_ps 399.4 404.1 lane_inside_ps 306.4
  FIGURE FF insertion_ps 528.5 skew_ps 58.3 register_mean_ps 483.8 register_range_ps 470.1 507.5 sram_range_ps 501.0 528.5 lane_pin_range_ps 278.4 281.0 lane_inside_ps 200.0

Memory before the stage was 36 GB free of 47. The stage took 44 s on 7 threads.

Open
----

* Overflow at the lane pins: the pin channel needs more room (a 20 um channel, or the lanes'
  fill pins spread over the whole west edge, as 008 proposed) before detailed routing.
* The dispatch to lane 3 needs a register stage near the lane, or the queue's head copied
  toward the north end.
* Insertion (792 ps at SS on global routes) and the lanes' pins (400 ps) miss the limits of 650
  and 300 ps; see 010.

Not run: detailed routing, extraction, DRC, the sign-off's checks.
