012 Lane whole sign-off
=======================

The first whole run of the sign-off command on ``rfs_lane``, on the routed lane (zero router
violations, 72,371 cells, 62.25% utilization) and the RTL at 6ec767a, with 4 cores. It took
47 minutes.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2168 s
           fail drop/VDD: 2.1184 % (at most 0.5), 14.8 mV at g_bank[3].u_bank.g_row[0].u_tag.u_macro
           fail drop/VSS: 2.1107 % (at most 0.5), 14.8 mV at g_bank[3].u_bank.g_row[0].u_tag.u_macro
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_hit_cycles_per_window=16 synth_cells=48698 cell_area_um2=13203 power_mw=79.131
            setup_slack_ns=0.04871 hold_slack_ns=0.003016
   SIGNOFF FAIL rfs_lane (not signed off): 27 passed; failed: ir, record

Every other check passed: bench, coverage, mutants, gate simulation on both netlists,
equivalence and the RTL match, structure, placement, grid, routing, DRC, LVS, parasitics,
setup and hold in both modes at SS and FF (+48.7 ps and +3.0 ps), clocks, electrical,
constraints and the goal of 16 cycles per window.

The drop is four times the lane's share. Its worst point is the tag macro of bank 3, at the
north edge, where the macro row takes the whole width of the M5 and M6 straps' reach and the
SRAMs draw their full-rate read power. The fix is a denser strap pattern over the macro row
and more supply pins on M6 along the north edge; it has not been run yet. The record fails
because the run was not made with ``--record``.
