014 Lane routing, GDS and views
===============================

The lane's routing stage (``flow/rfs_lane/route.tcl``) on the clock tree of 013: global
route, repair on the global routes, detailed route, a hold round on extracted wires, fill,
then the GDS (``flow/gds.py``) and the views for the top (``flow/rfs_lane/views.tcl``).

Global route at the pin faces
-----------------------------

The trial of 005 rated the data macros' pin faces at 122% of what detailed routing fills
with ease. Every M4 track along 12.3 um of each face holds a pin (256 read and 256 write
pins a face), and two faces meet across each 19 um strip, so the pins themselves take the
tracks. We judged three remedies at global route, on the same clock tree:

.. list-table::
   :header-rows: 1

   * - Global route
     - Tightest spot
     - Die over 100%
     - Edges over the kept-back capacity
     - Placed WNS
   * - no capacity kept back
     - 123%
     - 18.5%
     - 0
     - +82.7 ps
   * - strips 27 um wide, west zone 22 um (trial floorplan)
     - 122%
     - 19.1%
     - 0
     - +52.5 ps
   * - a fifth of M2 to M6 kept back
     - 111%
     - 5.3%
     - 50 (42 on M6)
     - +82.7 ps
   * - a fifth of M2 to M5, a tenth of M6 (kept)
     - 123%
     - 13.4%
     - 7, none short of tracks
     - +88.3 ps

Wider strips left the pin faces as tight, since the limit is the face's own pin pitch, and
cost 30 ps of setup, so the floorplan kept its 19 um strips. Keeping capacity back spreads
the other wires away from the faces; M6 carries the long wires over the macro row and
overflowed at a fifth, so it keeps a tenth. The seven gcell edges that still use part of the
kept-back capacity all have free tracks.

Detailed route
--------------

The first detailed route stopped before it began::

  [ERROR DRT-0073] No access point for PIN/fill_data[209]. 47 pins have none.

The M6 supply straps run to both side edges (pairs every 7.56 um), and ``place_edge_pins``
had put M6 pins on tracks within 0.02 um of them. The floorplan now spreads each layer's
pins over its tracks outside 0.3 um of every strap pair. The second route left 12 markers::

  violation type: Metal Spacing  ... u_data_low.u_macro inst:g_bank[1]...u_data_high.u_macro
  bbox = (125.5360, 58.3320) - (125.5500, 105.1320) on Layer M1

Neighbouring banks' macros stood back to back 14 nm apart on the site grid; they now keep
four sites (0.216 um) between them. The third route converged in six iterations (9,736,
3,433, 2,195, 1,349, 800, 0 violations) and the hold round's route left none.

Hold
----

Repaired with 15 ps in hand on the global routes, hold at FF came out +4.6 ps after
extraction, on register paths in the window buffers, since routed clock nets move the
leaves' arrivals. A margin of 25 ps on every path instead took 23,318 hold buffers and 66.3%
utilization, so it was not kept. A round on extracted wires, with 10 ps in hand and the
changed nets routed again, added 789 buffers and left +10.0 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route, repaired
     - Routed, extracted
   * - Setup WNS / TNS at SS (ps)
     - +88.3 / 0
     - +7.2 / 0
     - +50.3 / 0
     - +51.6 / 0
   * - Hold WNS at SS (ps)
     - +11.9 (ideal clocks)
     - +16.2
     - +22.8
     - +31.5
   * - Setup WNS at FF (ps)
     - not timed
     - +222.8
     - +242.8
     - +237.1
   * - Hold WNS at FF (ps)
     - not timed
     - +10.0
     - +15.0
     - +10.0
   * - Latest clock arrival / skew at SS (ps)
     - ideal
     - 347.2 / 40.7
     -
     - 338.2 / 53.1
   * - Latest clock arrival / skew at FF (ps)
     - ideal
     - 220.2 / 26.1
     -
     - 223.0 / 41.1
   * - Overflow
     -
     -
     - none short of tracks
     -
   * - Router violations
     -
     -
     -
     - 0
   * - Utilization
     - 59.48%
     - 61.79%
     -
     - 62.58%
   * - SLVT share of cells
     - 4.8%
     - 5.07%
     -
     - 5.32%
   * - Run time (8 threads)
     - 18 s
     - 105 s
     -
     - 34 s

The routed lane holds 73,963 cells (13,473 um2 with taps, tree, repair and hold buffers,
fill excluded) and 12,800 um2 of macros in the 41,984 um2 core, 62.58%, inside 61 to 65%,
so the outline of 405 x 106 um stands. Signal wire is 892 mm; the detailed router peaked
at 2.4 GB. The kit's LEF has no antenna rules, so the antenna check finds nothing.

The sign-off command on this routed DEF and its GDS (``--only
placement,macros,grid,routing,antenna,drc,lvs,timing``):

.. code-block:: text

   PASS  placement, grid, lvs, electrical, parasitics, corners, slack, macros, routing, drc,
         exceptions, constrained, clocks, sdc      (antenna N/A: the kit has no antenna rules)
   figures: cell_area_um2=13341 utilisation_pct=62.58 wire_length_um=8.9187e+05
            setup_slack_ns=0.062982 hold_slack_ns=0.007868 clock_latency_ns=0.2927
            clock_skew_ns=0.0477 port_skew_ns=0.0270 clock_slew_ps=27.9 drc_violations=0
   SIGNOFF PARTIAL rfs_lane (not signed off): 14 passed

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Mean clock arrival (ps)
   * - SS
     - +63.0
     - +31.6
     - 292.7
   * - TT
     - +182.9
     - +21.8
     - 225.8
   * - FF
     - +246.5
     - +7.9
     - 190.8

The run took 21 minutes on cores 7 to 14. The sign-off's mean arrival of 293 ps at SS meets
the plan's 300 ps inside the lane, and its skew of 48 ps the 120 ps limit with room for the
top's trunk. Port skew, 27.0 ps against ASAP7's 30 ps, has the least room. IR drop, power
and the logic checks were left out of this run; 012 ran them on the first routed lane.

GDS and views
-------------

``flow/gds.py`` reads the routed DEF in KLayout with the platform's layer map (pins on
datatype 251, labels on 2, and the pins drawn on datatype 0 as well) and the kit's cell
layouts for LVT, SLVT and RVT. The kit has no layout for fakeram7_64x256 or 64x28, so these
stay empty cells, which the sign-off takes as black boxes by their LEF pins. It takes 10 s.

``flow/rfs_lane/views.tcl`` writes, in one session a corner, the timing model from the
functional constraints without ``set_driving_cell`` and the routed lane's parasitics:
``rfs_lane_ss.lib``, ``rfs_lane_tt.lib`` and ``rfs_lane_ff.lib``, and from the SS session
the abstract ``rfs_lane.lef``, the netlist ``rfs_lane.v`` and ``rfs_lane.spef``. The mean
clock arrival that the models carry is 273.6 ps at SS, 213.5 ps at TT and 181.7 ps at FF.

Open
----

* IR drop, which 012 measured at 2.1% against the lane's 0.5%, is unchanged by this run.
* The register latency at SS meets 300 ps by the mean (293 ps); the latest late arrival, with
  the 5% derate, is 338 ps, which leaves the top 312 ps to the lane pin within the 650 ps cap.
* Hold at FF, +7.9 ps at sign-off, keeps little of the 4 to 6 ps that timing across the
  levels takes from a block; flat timing decides whether the lane needs more.
