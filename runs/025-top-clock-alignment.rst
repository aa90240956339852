025 Top around the faster lane, with its registers at the lanes' mean
=====================================================================

The top was taken from synthesis to GDS around the lane of run 024, at commit 5d7751a and then
again from its clock stage at commit 1afad3f. Run 023 had left the routed top at -20.3 ps of
setup and -0.6 ps of hold, and flat timing at 738.8 ps of insertion and 169.3 ps of skew.

Cause and fix
-------------

Three changes, each with the figure that called for it:

- The top's clock gates are x1 RVT cells too, and its register tree spread over 94 ps at the
  routing stage of run 023. The tree builder may now size them in SLVT, as in the lane.
- The routing stage had no repair after detailed routing. Its first detailed route reads
  -69.6 ps at SS in this run, on paths from the dispatcher and the L2's fill register to lane
  3. One round of setup and hold repair on extracted wires now follows, with the changed nets
  routed again.
- The first pass of this run (commit 5d7751a) met setup at the routing stage, +6.1 ps, but flat
  timing failed on skew, 141.5 ps against 120. Its clock report showed the cause: the top's
  registers stood at 552.9 to 634.0 ps (mean 577.0) and the lanes' at 492.5 to 561.4 ps (means
  519.8 to 532.7). The clock stage brought the top's register mean to the latest lane pin plus
  the lane's latest register, so the whole top tree stood one lane tree spread late. It now aims
  at the lanes' registers' mean: the lane pins' mean plus the middle of the lane model's
  min_clock_tree_path and max_clock_tree_path (195.2 and 260.6 ps at SS). That also moves
  launch earlier on the tightest paths, from the top into lane 3.

From the second pass's clock stage::

    lane pins 284.9 284.9 248.3 248.2 ps, lane registers 494.5 ps, top registers 329.0 ps,
    then 505.8 ps behind 8 buffers at SS

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - First pass
     - Second pass
   * - Routed: setup at SS, hold at FF
     - -20.3, -0.6 ps
     - +6.1, +8.6 ps
     - +6.2, +9.1 ps
   * - Routing stage's clock: insertion, skew at SS
     - 738.8, 124.4 ps
     - 634.0, 101.8 ps
     - 590.0, 80.8 ps
   * - Flat timing at SS (func): setup, hold
     - -81.9 ps, n/a
     - +7.9, +28.9 ps
     - +5.2, +28.1 ps
   * - Flat timing at SS: insertion, skew
     - 738.8, 169.3 ps
     - 634.0, 141.5 ps
     - 590.0, 98.9 ps
   * - Flat timing at FF (func): setup, hold, skew
     - n/a, -1.4 ps, n/a
     - +151.5, +8.6, 59.4 ps
     - +151.5, +10.5, 60.6 ps
   * - Flat verdict
     - fail
     - fail (skew at SS)
     - pass at SS and FF, both modes
   * - Router violations
     - 0
     - 0
     - 0

The second pass's routed top holds 85,228 cells (10,977 um2, 11.09% SLVT), 74.51% of the core
with the lanes and macros counted. Flat timing is the project's own check (``make
flat-timing``), on both levels' routed netlists and extracted parasitics. The sign-off command
was not run in this step.
