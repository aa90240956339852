027 Whole lane sign-off on the per-bank lane
============================================

The sign-off command ran on the lane of run 024 (commit 9f4274a, its bench before the tests
added for the mutant survivors), with ``--record``, on seven cores. The run was stopped after
2,416 s, once its two failures were known and their fixes written; the routing, goals, faults,
levels and record checks had not reported.

Result
------

Every check that reported passed (lock, size, design, structure, placement, crossings, equiv,
grid, lvs, parasitics, corners, slack, coverage, bench, rtl, macros, power, gatesim, drc,
mutants, exceptions, clocks, constrained, sdc) but two::

    FAIL  electrical   7 of 13 items passed, 1176 s
            fail slew/func/SS: 3 pins over; worst _086959_/B2 0.4765 ns (at most 0.32), rebuffer22836/A 0.4073 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed, 1821 s
            fail drop/VSS: 0.50371 % (at most 0.5), 3.53 mV at g_bank[3].u_bank.g_row[0].u_tag.u_macro (339.253, 104.028)

The mutant check kept the four survivors that the README lists (13, 97, 104 and 109), and the
bench check passed all 15 runs.

Causes and fixes
----------------

- Slew. The three pins lie on the chain of buffers that the routing stage's setup round of run
  024 put on the bank 0 data macro's output, 75 to 82 um a stage. Its routed wires gave them
  up to 482 ps of slew against 320 ps, which the stage's own report (``route_drv.txt``) also
  shows. The round now repairs slew after setup, before hold.
- Static drop. All four tag macros read 3.52 to 3.53 mV on VSS, and the next worst point
  1.42 mV. In run 017 the tag macros read 2.63 mV: each bank's tag macro is now read every
  cycle, so it draws more. A tag macro is 6 um tall and stood at the data macros' top edge,
  101.028 to 107.028 um, where one pair of the M6 supply straps (every 3.78 um from 1.2 um)
  crosses it; the next pair starts at 107.04 um. The floorplan now puts each tag macro one macro
  grid step (2.16 um) lower, 98.868 to 104.868 um, which two pairs cross, and its pins stay on
  their tracks.

Both fixes are in commit e8a0432 and were judged by the whole run that follows them.
