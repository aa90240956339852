035 Release 1.1: sign-off of the counters ECO from a clean checkout
==================================================================

``make signoff SIGNOFF_FLAGS="--record -j 6" CPUS=7-14 TOP_CPUS=8-14`` ran on a new checkout of
commit bbcfa11 with an empty build folder and an empty home. It rebuilt the lane and release
1.0's top from their RTL, applied the ECO, signed off the lane and the ECO'd top, and then ran
the own checks on the ECO'd top. It ended with exit 2 after 2 h 53 min (lane layout and views
7 min, lane sign-off 39 min, top layout and ECO 12 min, top sign-off 1 h 52 min, own checks
5 min)::

    SIGNOFF PASS rfs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sapajou_rfs_counters (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record

Every own check passed. ``signoff/pending`` now lists the gate-level miss, so that the top
reads SIGNOFF OPEN rather than FAIL; the run was not repeated with the row.

Two starts before it did not get that far:

- With ``--release`` beside ``--record`` the command refused each level at once: "CI and
  releases compare figures with the record; write it in a run of your own".
- On commit 4c87c84 the top's size and equiv checks stopped with "files.synth: there is no
  file build/sapajou_rfs_counters/synth.v": ``make signoff`` built the ECO's routed top but
  not its spliced netlist. Commit bbcfa11 has ``make signoff`` and CI build it.

Release 1.0 rebuilt, and the ECO
--------------------------------

Both levels' DEFs, from the synthesized netlist to the routed database, are those of run 033
(the same hash with the tool's header lines taken out), and so are the lane's sign-off
figures. The ECO's routed DEF, its spliced netlist and its list of removed gates are those of
run 034's last stage, byte for byte.

Lane
----

::

    SIGNOFF PASS rfs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.050072 hold_slack_ns=0.008491 ...

ECO'd top
---------

From the top's sign-off report::

    PASS  frozen       6 of 6 items passed, 604 s
    PASS  equiv        6 of 6 items passed, 496 s
    PASS  rtl          7 of 7 items passed, 1154 s
    PASS  bench        16 of 16 items passed, 516 s
    PASS  coverage     3 of 3 items passed, 1072 s
    PASS  mutants      2 of 2 items passed, 3320 s
    FAIL  gatesim      12 of 24 items passed, 1523 s
            fail synth/test=workload: fails from seed3: %Error: rfs_miss_table.sv:266: Assertion
            failed in sapajou_rfs_tb.dut.u_u_lane1.g_bank[0].u_miss_table.fill_has_entry
    PASS  slack        42 of 42 items passed, 4080 s
    PASS  ir           2 of 2 items passed, 4409 s
    PASS  drc          3 of 3 items passed, 4791 s
            note: the deck ran on 596 of the die's 2976 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 6025 s
    PASS  routing      6 of 6 items passed, 6732 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... cells_added=2741 cells_removed=1853 cells_resized=0 cells_moved=0 nets_rerouted=9720

.. list-table:: Against release 1.0 (run 033, same kit, same checks)
   :header-rows: 1

   * - Figure
     - Release 1.0, run 033
     - Release 1.1, this run
   * - Setup, worst mode and corner (sign-off)
     - +27.8 ps (``func``, SS)
     - +21.1 ps (``func``, SS)
   * - Hold, worst (sign-off)
     - +6.6 ps (FF)
     - +8.0 ps (FF)
   * - Flat setup between registers, SS ``func``; across lane boundaries
     - +7.4 ps; +5.8 ps
     - +4.4 ps; +5.0 ps
   * - Flat hold, FF ``func``
     - +10.4 ps
     - +9.6 ps
   * - Flat insertion and skew, SS
     - 615.7 ps, 98.0 ps
     - 617.4 ps, 99.6 ps
   * - Flat insertion and skew, FF
     - 412.4 ps, 71.4 ps
     - 412.4 ps, 70.6 ps
   * - Top's own clock latency and skew (sign-off)
     - 520.4 ps, 53.1 ps
     - 522.3 ps, 53.1 ps
   * - Static drop, worst rail
     - 2.35%
     - 2.35% (16.45 mV)
   * - Power on the workload, TT (estimate)
     - 428.7 mW
     - 429.0 mW
   * - Cells synthesized (files.synth), placed
     - 48,383, 71,648
     - 49,210, 72,536
   * - Cells added, removed, moved, resized
     - n/a
     - 2,741, 1,853, 0, 0
   * - Nets routed again
     - n/a
     - 9,720 (the command's count)
   * - Mutants, all and control; coverage
     - 93.3%, 100%; 100%, 100%
     - 93.3%, 100%; 100%, 100%

Setup at SS lost 6.7 ps at sign-off and 3.0 ps in flat timing; the ECO's repairs closed the
new logic and the frozen paths that share nets with it to +3.5 ps at the stage, and the rest
of release 1.0's margin is unchanged.

Own checks
----------

::

    SCAN PASS: 21 chains, 5890 shift cycles           (108,778 scan flops at the top)
    BENCH PASS                                        (four-state reset check, the copy's RTL)
    L2 LATENCY PASS: 7 cycles against at most 9
    VT SHARE PASS: SLVT 6.4% of cells, at most 35%
    UTILIZATION PASS: 62.35% against 63% +- 2
    FLAT TIMING PASS SS func, SS shift, FF func, FF shift

Each printed the files it read, all from ``build/sapajou_rfs_counters`` and its copy of the
sources for the top (for example ``reads build/sapajou_rfs_counters/route.spef``).

The bench compiled in about 5 minutes against 17 before the reference model's loops were
rewritten (the bench's 12 runs ended 516 s into the run, 1,296 s in release 1.0's CI).

Gate-level runs from random starts
----------------------------------

Every run on the routed netlist passed, from three random starts and from all ones. On the
spliced netlist (``files.synth``) all twelve runs failed from start 3, at time 0, in the
lane's protocol assertion ``fill_has_entry`` (``rfs_miss_table.sv``, frozen with release 1.0's
lane). Its ``disable iff`` reads the lane's reset pin, which a register of the top drives, and
at time 0 that register and the lane's pipeline hold their random start values. The
compiled runs were repeated by hand on ``test=reset_both`` from other starts:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Starts tried
     - Failing at time 0
   * - ECO's spliced netlist
     - 1 to 8
     - 3 and 6 (lanes 1 and 3)
   * - ECO's routed netlist
     - 1 to 8
     - none
   * - release 1.0's synthesized netlist (run 033's build)
     - 1 to 12
     - none

No edge has come when the assertion fails, so no reset can have acted. We did not find why the
spliced netlist, whose lane connections are those of release 1.0's, draws such starts more
often. The fix is in the lane (the assertion waits until the lane's reset has been seen), and
the lane is frozen with release 1.0, so the miss stands in ``signoff/pending`` and release
1.1 is not signed off.

Pictures
--------

.. image:: ../doc/images/sapajou_rfs_counters_route.png
   :width: 480

The ECO'd top as routed (the database of this run, drawn from run 034's build, which is the
same byte for byte), and the ECO's own cells over the top column's south end, new registers
green, copied gates yellow and the repairs' buffers cyan:

.. image:: ../doc/images/sapajou_rfs_eco_cells.png
   :width: 360
