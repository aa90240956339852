032 Two-bank lane: bench runs and equivalence
=============================================

The lane's sizing parameter takes 4 or 2, and only the four-bank lane is signed off. This run
put the two-bank lane through the lane bench and the equivalence check, on the lane RTL and
bench of the release.

Bench
-----

``make lane-two-bank`` runs the twelve runs that sign-off lists for the lane, each with
``+l1_banks=2`` and a defparam module that sets ``L1_BANKS`` = 2 on the lane under the
bench::

    lane under test: 2 L1 banks
    +test=hit: BENCH PASS              (FIGURE hit_cycles_per_window 16.00)
    +test=miss,+seed=1: BENCH PASS
    +test=collide: BENCH PASS          (issue cycles: 23 trials over 2 banks)
    ...
    +test=random,+seed=3: BENCH PASS

All twelve pass in 19 s. With the window buffers' slot compare shifted by the wrong bank width
(a scratch copy of ``rtl/lane/rfs_window_buffer.sv``), all twelve fail.

Equivalence
-----------

Synthesis at ``L1_BANKS`` = 2 gives 53,497 cells (22,187 registers), against 58,085 at four
banks. The equivalence check now passes the synthesis parameters to its reference::

    netlist: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 12
    netlist: proven in 21 s
    EQUIV PASS rfs_lane: synth.v equals the RTL

The same netlist against the four-bank RTL ended without a proof after 389 s (exit 2,
``g_bank[1].u_bank.g_row[0].u_tag.u_macro.we_in differs``), so the check fails there.

Not run
-------

Coverage and mutants of the two-bank lane, and its layout, were not run.
