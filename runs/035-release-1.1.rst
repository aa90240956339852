035 Release 1.1: sign-off of the counters ECO from a clean checkout
==================================================================

``make signoff SIGNOFF_FLAGS="--record -j 6" CPUS=7-14 TOP_CPUS=8-14`` ran on a new checkout of
commit bbcfa11 with an empty build folder and an empty home. It rebuilt the lane and release
1.0's top from their RTL, applied the ECO, signed off the lane and the ECO'd top, and then ran
the own checks on the ECO'd top.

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

From the top's sign-off report, the ECO's own checks first::

    PASS  frozen       6 of 6 items passed, 604 s
    PASS  equiv        6 of 6 items passed, 496 s
    PASS  rtl          7 of 7 items passed, 1154 s
    PASS  bench        16 of 16 items passed, 516 s
    PASS  coverage     3 of 3 items passed, 1072 s
    PASS  mutants      2 of 2 items passed, 3320 s
    FAIL  gatesim      12 of 24 items passed, 1523 s
            fail synth/test=workload: fails from seed3: %Error: rfs_miss_table.sv:266: Assertion
            failed in sapajou_rfs_tb.dut.u_u_lane1.g_bank[0].u_miss_table.fill_has_entry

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
