029 Release top on the signed-off lane
======================================

The build of run 028 was moved to commit 7d65db6, which differs from 840c828 in the top's
routing gate alone among the design, flow and bench files, so the lane's stamps held and only
the top's routing stage and its GDS were made again. The top's sign-off, the own checks and
flat timing then ran on that build, with the lane of run 028.

Layout
------

::

    first detailed route SS: setup -23.1 ps        (global route -27.0 ps, now let through)
    detailed route: SS setup 5.0 ps (TNS 0.0), hold 27.5 ps
    detailed route: FF setup 227.8 ps (TNS 0.0), hold 9.0 ps
    FIGURE SS insertion_ps 615.8 skew_ps 73.4 register_mean_ps 570.0

The routed top holds 88,234 cells (11,255 um2, 9.81% SLVT), 74.61% of the core with the lanes
and macros counted, with no router violation.

Own checks
----------

All pass on this build (doc/checks.rst gives the table): equivalence of both routed netlists
with the RTL, scan shift at both levels (4 and 21 chains), the four-state reset check, L2 hit
latency (7 cycles), SLVT share (6.3%), lane utilization (62.35%), and flat timing:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup between registers, across lanes
     - Hold between registers, across lanes
     - Insertion, skew
   * - SS ``func``
     - +7.6, +5.1 ps
     - +27.5, +63.3 ps
     - 615.8, 97.9 ps
   * - FF ``func``
     - +118.8, +226.3 ps
     - +10.4, +20.3 ps
     - 412.4, 71.4 ps

Sign-off
--------

The first sign-off run of the top on this build was killed by the kernel's out-of-memory
handler after 2,621 s, with its checks passing up to then (lock, size, structure, design,
rtl). A second clean ``make signoff`` of 7d65db6 had been started beside it on other cores;
the same handler killed its lane sign-off, the two runs and other jobs on the machine having
taken its 47 GB. Its lane and top databases came out byte for byte the same as this
build's (route DEFs of both levels), and it was stopped. The top's sign-off then ran again
alone on this build, with ``-j 6``.

Its checks that had reported when this record was written::

    PASS  lock, size, structure, design, equiv, coverage (3 of 3), bench (16 of 16),
          crossings (8 of 8), rtl (7 of 7), gatesim (24 of 24), mutants (2 of 2), power,
          grid, lvs, parasitics, slack (42 of 42), corners, placement
    FAIL  electrical   11 of 13 items passed, 7296 s
            fail slew/func/SS: 2 pins over; worst rebuffer20620/A 0.3256 ns (at most 0.32), u_lane2/fill_data[56] 0.3209 ns (at most 0.3199)
            fail slew/shift/SS: 2 pins over; worst rebuffer20620/A 0.3256 ns (at most 0.32), u_lane2/fill_data[56] 0.3209 ns (at most 0.3199)

Later in the same run::

    PASS  ir           2 of 2 items passed, 8943 s
    FAIL  drc          3 of 4 items passed, 9781 s
            fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (179.49, 277.97) in sapajou_rfs, (179.49, 278.00) in sapajou_rfs; stock blocks have none

Then, at about 10,050 s::

    PASS  clocks (16 of 16), exceptions (3 of 3), constrained (19 of 19), sdc (23 of 23)

The routing check was running when the session's machine was stopped, so routing, levels,
goals, faults and record did not report, and the run wrote no verdict and no report.json.
The static drop of the top read 2.35% on VDD (``ir/VDD.log``, against 2.5%), and the mutant
draw gave 28 caught, 2 survivors (2 and 13), 3 equivalent and 2 set aside in ``all``, and
18 caught, 2 hung and 1 equivalent in ``control`` (``mutants/mutants.csv``).

The two DRC markers stand in the pin channel (x 179.5 um). Read from the layout (run 031),
they are one shape of the register tree's clock net ``clknet_9_6__f_clk``: its wide M6 wire
ends at x 179.488 um, and the narrow taper to a via towards a leaf buffer's pin runs on in line
to 179.548 um, so the net's M6 metal there is not a rectangle.

The mutant check keeps survivors 2 and 13 of the top, which the verification notes argue
change no output. The routing stage's own report (``route_drv.txt``) lists the same two pins
and two more within 1.3 ps; the stage's round on extracted wires repairs setup and hold and
not slew, as the lane's did before run 027.

A trial of the routing stage with slew repair after the setup round, on the clean build of
7d65db6 whose databases equal this one's, ended with no slew violation and the same slack
(+5.0 ps at SS, +9.0 ps at FF, 88,236 cells), but with one router violation after 64 rounds::

    violation type: Rect Only
        srcs: net:clknet_9_6__f_clk
        bbox = (178.6560, 283.1840) - (178.7520, 283.2480) on Layer M7

The change was not committed then; run 031 found the cause of both the DRC markers and this
violation and committed the slew repair with a fix for them.
