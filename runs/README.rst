Runs
====

Each run that decided something has a record beside this table. Slack is at SS in ps, from
the stage's own timing (ideal clocks before the clock tree, wires estimated from the
placement). Area is the standard cells' (taps and buffers included) over the macros'.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`001-port-wires`
     - wire test
     - timing only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`002-lane-synthesis`
     - ``rfs_lane``
     - synthesis
     - +5 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,705 / 12,440
   * - :doc:`003-lane-place`
     - ``rfs_lane``
     - placement
     - +42.4
     - 0
     - +12.9
     - not routed
     - not routed
     - 12,224 / 12,800
   * - :doc:`004-floorplan-check`
     - ``rfs_lane``
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`005-lane-strip-blockage`
     - ``rfs_lane``
     - global route (trial)
     - +46.5
     - 0
     - +12.0 (placement)
     - 0
     - not routed
     - 12,155 / 12,800
   * - :doc:`006-lane-two-banks`
     - ``rfs_lane`` (``L1_BANKS`` = 2)
     - placement
     - +58.9
     - 0
     - +12.0
     - not routed
     - not routed
     - 12,232 / 12,800
   * - :doc:`007-top-place`
     - ``sapajou_rfs``
     - placement
     - +36.5
     - 0
     - +10.6
     - not routed
     - not routed
     - 9,573 / 195,443 (lanes and SRAMs)
   * - :doc:`008-top-lane-pins`
     - ``sapajou_rfs``
     - global route (trial)
     - +36.5 (placement)
     - 0
     - +10.6 (placement)
     - 1 gcell, at the lane pins
     - not routed
     - 9,573 / 195,443 (lanes and SRAMs)
   * - :doc:`009-top-grid`
     - ``sapajou_rfs``
     - global route (trial)
     - +16.0 (placement)
     - 0
     - +6.8 (placement)
     - 2 gcells, at the lane pins
     - not routed
     - 9,550 / 195,443 (lanes and SRAMs)
   * - :doc:`010-top-cts`
     - ``sapajou_rfs``
     - clock tree
     - +2.0
     - 0
     - +20.9 (SS), +10.1 (FF)
     - not routed
     - not routed
     - 10,866 / 195,443 (lanes and SRAMs)
   * - :doc:`011-top-route`
     - ``sapajou_rfs``
     - global route
     - -43.1
     - -117.8
     - +20.2 (SS), +6.4 (FF)
     - 10 gcells, at the lane pins
     - not routed
     - 11,317 / 195,443 (lanes and SRAMs)
   * - :doc:`012-lane-signoff`
     - ``rfs_lane``
     - whole sign-off, SIGNOFF PASS
     - +48.7 (extracted)
     - 0
     - +3.0 (extracted, SS and FF)
     - 0
     - 0
     - 13,203 / 12,800
   * - :doc:`013-lane-clock-tree`
     - ``rfs_lane``
     - clock tree
     - +7.2
     - 0
     - +16.2 (SS), +10.0 (FF)
     - not routed
     - not routed
     - 13,140 / 12,800
   * - :doc:`014-lane-route`
     - ``rfs_lane``
     - detailed route, GDS and views
     - +51.6 (extracted)
     - 0
     - +31.5 (SS), +10.0 (FF), extracted
     - none short of tracks
     - 0
     - 13,473 / 12,800
   * - :doc:`015-lane-grid`
     - ``rfs_lane``
     - supply grid, to detailed route
     - +39.7 (extracted)
     - 0
     - +28.9 (SS), +11.3 (FF), extracted
     - 0
     - 0
     - 13,581 / 12,800
   * - :doc:`016-top-route`
     - ``sapajou_rfs``
     - clock trunk, detailed route and GDS
     - +19.1 (extracted); flat +15.7
     - 0
     - +24.1 (SS), -1.0 (FF, a port); flat +24.1 (SS), +9.2 (FF)
     - 0
     - 0
     - 11,205 / 195,443 (lanes and SRAMs)
   * - :doc:`017-lane-signoff`
     - ``rfs_lane``
     - whole sign-off, SIGNOFF PASS
     - +50.6 (extracted)
     - 0
     - +27.1 (SS), +10.9 (FF), extracted
     - 0
     - 0
     - 13,449 / 12,800
   * - :doc:`018-top-signoff`
     - ``sapajou_rfs``
     - whole sign-off, SIGNOFF PASS
     - +31.4 (extracted, SS)
     - 0
     - +20.7 (SS), +1.2 (FF), extracted
     - 0
     - 0
     - 11,205 / 195,443 (lanes and SRAMs)
   * - :doc:`019-clean-signoff`
     - both levels
     - ``make signoff`` from a clean checkout, SIGNOFF PASS at both levels
     - +50.6 lane, +31.4 top (extracted, SS)
     - 0
     - +10.9 lane, +1.2 top (FF), extracted
     - 0
     - 0
     - 13,449 / 12,800 lane; 10,732 / 195,443 top (sign-off's count)
   * - :doc:`020-top-trunk-width`
     - ``sapajou_rfs``
     - clock trunk at the wide rule, detailed route; flat timing
     - +27.3; flat +15.7
     - 0
     - +9.7 (SS), +1.1 (FF); flat +8.6 (SS), +9.5 (FF)
     - 0
     - 0
     - 11,296 / 195,443 (lanes and SRAMs)
   * - :doc:`021-top-floorplan-check`
     - ``sapajou_rfs``
     - placement (floorplan check only)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`022-lane-per-bank`
     - ``rfs_lane``
     - detailed route, extracted
     - +35.7
     - 0
     - +12.9
     - 0
     - 0
     - 14,698 / 12,800
   * - :doc:`023-top-per-bank`
     - ``sapajou_rfs``
     - detailed route and GDS
     - -20.3
     - -28.8
     - -0.6
     - 0
     - 0
     - 11,536 / 202,626 (lanes and SRAMs)
   * - :doc:`024-lane-clock-gates`
     - ``rfs_lane``
     - detailed route, extracted
     - +54.6
     - 0
     - +10.5
     - 0
     - 0
     - 14,308 / 12,800
   * - :doc:`025-top-clock-alignment`
     - ``sapajou_rfs``
     - detailed route and GDS, flat timing
     - +6.2
     - 0
     - +9.1
     - 0
     - 0
     - 10,977 / 202,626 (lanes and SRAMs)
   * - :doc:`026-views-readback`
     - both, hand-off views of 022 and 023
     - views read back
     - -81.7 (top's netlist, hand-off SDC)
     - n/a
     - +15.0
     - n/a
     - n/a
     - n/a
   * - :doc:`027-lane-signoff-per-bank`
     - ``rfs_lane``
     - sign-off (stopped after two failures)
     - +54.6
     - 0
     - +10.5
     - 0
     - 0
     - 14,308 / 12,800
   * - :doc:`028-clean-signoff-lane`
     - both, clean checkout of 840c828
     - lane sign-off (PASS); top global route
     - +50.1 (lane sign-off); -27.0 (top, global route)
     - 0; -30.2
     - +8.5 (lane, FF)
     - 0
     - 0 (lane)
     - 14,263 / 12,800 (lane)
   * - :doc:`029-release-top`
     - ``sapajou_rfs`` on the lane of 028, commit 7d65db6
     - detailed route, GDS, own checks, flat timing
     - +5.0 (routing stage); flat +7.6
     - 0
     - +9.0 (FF); flat +10.4
     - 0
     - 0
     - 11,255 / 202,626 (lanes and SRAMs)
   * - :doc:`030-views-readback-release`
     - both, release databases
     - views read back
     - +3.62 (top's netlist, hand-off SDC)
     - n/a
     - +8.95 (top, FF)
     - n/a
     - n/a
     - n/a
   * - :doc:`031-top-wide-wire-bends`
     - ``sapajou_rfs``, databases of run 029
     - routed database read; one net routed again
     - +4.9
     - 0
     - +9.0 (FF)
     - n/a
     - 0
     - n/a
   * - :doc:`032-two-bank-lane`
     - ``rfs_lane`` at ``L1_BANKS`` = 2
     - synthesis; bench runs and equivalence
     - -84.3 (synthesis estimate)
     - -2,636.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`033-release-1.0`
     - both, clean checkout of e40f4f0
     - whole sign-off at both levels (SIGNOFF PASS), own checks
     - +50.1 (lane), +27.8 (top), sign-off; flat +7.4
     - 0
     - +8.5 (lane, FF), +6.6 (top, FF); flat +10.4
     - 0
     - 0
     - 14,263 / 12,800 (lane); 10,772 / 202,626 (top)
   * - :doc:`034-eco-counters`
     - ``sapajou_rfs`` with release 1.1's counters, ECO on release 1.0's routed top
     - ECO routed, filled and extracted; frozen, equivalence, early sign-off and scan checks
     - +3.5
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 11,397 / 202,626 (route stage; release 1.0 11,256)
   * - :doc:`035-release-1.1`
     - both, clean checkout of bbcfa11
     - whole sign-off of the lane (SIGNOFF PASS) and of the ECO'd top (29 passed; gate-level
       runs of the spliced netlist fail from one start), own checks
     - +50.1 (lane), +21.1 (top), sign-off; flat +4.4
     - 0
     - +8.5 (lane, FF), +8.0 (top, FF); flat +9.6
     - 0
     - 0
     - 14,263 / 12,800 (lane); 10,913 / 202,626 (top)
   * - :doc:`036-release-1.2`
     - both, clean checkout of 5334981
     - whole sign-off of the lane and of the top (SIGNOFF PASS both), own checks
     - +50.1 (lane), +4.9 (top), sign-off; flat +8.0
     - 0
     - +8.5 (lane, FF), +1.9 (top, FF); flat +9.5
     - 0
     - 0
     - 14,263 / 12,800 (lane); 10,754 / 202,626 (top)
   * - :doc:`037-release-bars`
     - both, run 036's built files on f455bba
     - the sign-off command's ``--release`` bars on both levels (SIGNOFF PASS both)
     - +50.1 (lane), +4.9 (top), sign-off
     - 0
     - +8.5 (lane, FF), +1.9 (top, FF)
     - 0
     - 0
     - 14,263 / 12,800 (lane); 10,754 / 202,626 (top)
