037 Release bars: release 1.2's layouts under the sign-off command's --release
=============================================================================

``signoff run signoff/rfs_lane.toml --release -j 6`` and then ``signoff run
signoff/sapajou_rfs.toml --release -j 6``, each pinned to cores 7 to 14, ran on a checkout of
commit f455bba with a build folder that holds run 036's built files (the same synthesized
netlists, DEFs, parasitics, GDS and views; the sign-off folder emptied first). Between run
036's commit 5334981 and f455bba only the documents, the README's picture and
``runs/signoff.csv`` (run 036's record) changed. The two runs took 48 min and 2 h 12 min,
one after the other, and both ended with exit 0 (sign-off command 1.6d)::

    SIGNOFF PASS rfs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sapajou_rfs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the record (every main figure within its tolerance of
``runs/signoff.csv``: 15 of 15 at the lane, 16 of 16 at the top) and the goals (2 of 2 at each
level), with nothing open in ``signoff/pending``. The project lists no ``[[fault]]``, so the
faults check had nothing to run.

Lane
----

::

    PASS  bench        15 of 15 items passed, 1121 s
    PASS  gatesim      24 of 24 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 2184 s
            note: the deck ran on 93 of the die's 462 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2236 s
            note: survivor 104 (control): rtl/lane/rfs_miss_table.sv:159: g_bank[0].u_bank.rst_n
            stuck at 1 in 'if (!rst_n) begin', in the logic of g_bank[0].u_miss_table.request_valid
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_hit_cycles_per_window=16 synth_cells=58085 die_area_um2=44719 ...
      setup_slack_ns=0.050072 hold_slack_ns=0.008491 timed_endpoints=97768 ...

Top
---

::

    PASS  bench        16 of 16 items passed, 725 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 1575 s
    PASS  mutants      2 of 2 items passed, 3315 s
            note: survivor 2 (all): rtl/lane/rfs_window_out.sv:235: ...
            note: survivor 13 (all): rtl/lane/rfs_l1_bank.sv:273: ...
    PASS  slack        42 of 42 items passed, 3419 s
    PASS  drc          3 of 3 items passed, 5461 s
            note: the deck ran on 596 of the die's 2976 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 7540 s
    PASS  routing      6 of 6 items passed, 7891 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_window=39 synth_cells=46921 ... power_mw=428.49 period_ns=0.952
      setup_slack_ns=0.004938 hold_slack_ns=0.00189 timed_endpoints=71332 ...

Every figure that the two runs printed (the lines above, shortened here) equals run 036's in
``runs/signoff.csv`` to the digits printed, on the same layouts. The mutant survivors are run
036's, which the verification plan argues change no output.

Not run
-------

The own checks were not run again: they read the same built files as in run 036, where each
passed. No layout was rebuilt. ``.ci/run`` was not run on f455bba itself; it passed on a
clean clone of the later commit b7449b2, which adds only this record, its table row and
the README's and run 036's mentions of it.
