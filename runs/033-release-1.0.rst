033 Release 1.0: clean sign-off of commit e40f4f0
=================================================

``make signoff SIGNOFF_FLAGS="--record -j 6" CPUS=0-7 TOP_CPUS=0-6`` ran on a new checkout of
commit e40f4f0 with an empty build folder and an empty home. It rebuilt both levels from
their RTL to GDS, ran the whole sign-off at each level and then the own checks, and ended
with exit 0 after 3 h 54 min (lane layout and views 6 min, lane sign-off 48 min, top layout 7 min,
top sign-off 2 h 50 min, own checks 4 min)::

    SIGNOFF PASS rfs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sapajou_rfs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's layout came out as that of run 028 (same DEFs and figures). The top's differs from
run 029 by the routing stage of run 031: the slew repair after the setup round added two
cells, and the trunk rule came off ``clknet_9_6__f_clk``::

    wide wire not a rectangle: clknet_9_6__f_clk on M7 at (178.704, 281.115) um
    trunk rule taken off and routed again: clknet_9_6__f_clk
    detailed route: SS setup 4.9 ps (TNS 0.0), hold 27.5 ps
    detailed route: FF setup 227.8 ps (TNS 0.0), hold 9.0 ps

The router's report after the stage is empty, and the stage's slew report lists no pin.
From the top's sign-off report, the checks that failed in run 029 and the last ones::

    PASS  electrical   13 of 13 items passed, 6538 s
    PASS  slack        42 of 42 items passed, 6541 s
    PASS  drc          3 of 3 items passed, 7675 s
            note: the deck ran on 596 of the die's 2976 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 9877 s
    PASS  routing      6 of 6 items passed, 10202 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, run 029
     - Top, this run
     - Lane, this run
   * - Setup, worst mode and corner
     - passed (not recorded)
     - +27.8 ps (``func``, SS)
     - +50.1 ps
   * - Hold, worst mode and corner
     - passed (not recorded)
     - +6.6 ps (FF)
     - +8.5 ps (FF)
   * - Slew
     - 2 pins over at SS
     - none over
     - none over
   * - DRC, rules that stock blocks keep
     - 2 markers (M6.AUX.3)
     - none
     - none
   * - Clock latency, skew (the level's own registers)
     - n/a
     - 520.4 ps, 53.1 ps
     - 287.2 ps, 62.5 ps
   * - Static drop, worst rail
     - 2.35% (VDD)
     - 2.35% (16.45 mV)
     - 0.376% (2.63 mV)
   * - Power on the workload, TT (estimate)
     - not reported
     - 428.7 mW, 403.7 mW of it in SRAMs and lanes
     - 78.5 mW, 62.5 mW of it in SRAMs
   * - Mutants, all and control
     - survivors 2 and 13
     - 93.3%, 100% (survivors 2 and 13)
     - 100%, 95.0% (survivor 104)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Bench
     - 16 of 16
     - 16 of 16, 39 cycles a window at the worst lane
     - 15 of 15, 16 cycles a window
   * - Cells: synthesized, routed
     - 48,399, 88,234
     - 48,383, 88,236 (279,695 synthesized over both levels)
     - 58,085, 83,311

With ``--record`` the run wrote both levels' figures to ``runs/signoff.csv``. The lane's rows
did not change. The top's replace those of run 019, the last design signed off before the
per-bank change. Against run 019 the top's hold rose from +1.2 to +6.6 ps and its setup fell
from +31.4 to +27.8 ps. The worst setup path now runs inside the warp setup's shear stage
(``u_shear.mat3_1[13]`` to ``u_shear.w_high_2[25]``), whose logic the change left alone, with
the lane-to-L2 fill paths next at +34.3 ps. The die grew from 277,425 to 286,850 um2 with the
taller lanes, and the routing stage repairs setup to its 5 ps margin, not to run 019's figure.

The sign-off notes name what the checks left out or estimated. The top's DRC deck ran on 596
of the die's 2,976 windows, the routing check held the trunk rule's nets to the LEF's spacing
rather than the rule's, the rtl check rests 151 of its 50,526 compare points on 20,000 random
cycles, and power and drop count the SRAMs at their stated figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lane-scan``, ``top-scan``
     - 4 chains (23,494 flops) and 21 chains (108,618 flops), 5,890 shift cycles, pass
   * - ``xreset``
     - pass
   * - ``l2-latency``
     - 7 cycles (at most 9), pass
   * - ``vt-share``
     - 6.3% SLVT (at most 35%), pass
   * - ``lane-utilization``
     - 62.35% (63% within 2 points), pass
   * - ``flat-timing``, SS
     - ``func`` setup +7.4 ps between registers, +5.8 ps across the lane boundaries, hold
       +27.5 ps, insertion 615.7 ps, skew 98.0 ps, pass; ``shift`` pass
   * - ``flat-timing``, FF
     - ``func`` setup +118.8 ps, hold +10.4 ps (+19.4 ps across the boundaries), insertion
       412.4 ps, skew 71.4 ps, pass; ``shift`` pass
   * - ``lane-equiv``, ``top-equiv`` (run on the same build after the sign-off)
     - both routed DEFs proven equal to the RTL, in 19 s and in two jobs of 14 s and 2 s
   * - ``views-check`` (run on the same build during the top's sign-off)
     - pass at SS, TT and FF at both levels; the top's worst setup on its hand-off SDC at SS
       is +5.09 ps (+3.62 ps in run 030), and its worst hold +8.95 ps at FF

Not run
-------

The sign-off command's release bars (``--release``) were not run. The top's routed picture
(``doc/images/sapajou_rfs_route.png``) was drawn again from this build.
