015 Lane supply grid
====================

The whole lane sign-off of 012 failed its static drop, 2.12% on VDD and 2.11% on VSS against
the lane's share of 0.5%. The drop is judged at the typical corner (0.7 V) with the lane fed
over its M6 supply pins. We rebuilt the grid in two steps and judged each with a scratch
estimate of our own on the routed lane (the lane's power per instance from the last sign-off
run, the kit's layer resistances, the M6 pins as sources). The estimate is not a check and
reads somewhat high.

Cause
-----

The worst points were the four tag macros, 14.8 mV down at the bank 3 tag. A tag macro is
6 um tall, so one M6 pair crosses it, and the core's M5 straps every 7.56 um gave it two
M5-M6 vias of two cuts each for 5.1 mA. The next worst were the cells at the ends of the bank
strips' short rows, which sit up to 7 um along 18 nm rails (28 ohm/um on M1 and M2 together)
from a strap.

.. list-table::
   :header-rows: 1

   * - Grid
     - Estimate, worst (mV, %)
     - Sign-off drop
     - Worst point
     - Routed
   * - 012: M5 and M6 every 7.56 um, no macro straps
     - 13.9, 1.98
     - 2.12% (run 012)
     - bank 3 tag macro
     - clean, +51.6 ps at SS
   * - macro grid of M5 straps every 0.96 um over each SRAM, M5 and M6 every 3.78 um
     - 1.7, 0.25 (power of 012)
     - 0.509% VDD (below)
     - cells at the west end of bank 3's strip row under its tag macro (332.4, 97.47)
     - clean, +29.7 ps at SS, +10.8 ps hold at FF
   * - the same with M5 every 1.89 um
     - 1.1, 0.15 (power of the run above; that grid read 0.59 there)
     - see 017
     - cells of the window buffer
     - clean, +39.7 ps at SS, +11.3 ps hold at FF

The 3.78 um M6 pitch put straps on M6 pin tracks, and the first route stopped with 52 pins
without access (DRT-0073). The floorplan now takes the strap pitch from ``setup.tcl`` and keeps
the M6 pins clear of every pair.

Sign-off on the second grid
---------------------------

The whole lane run on the second grid (commit f21bd41) passed 27 checks and missed the drop by
0.009 points::

  OPEN  ir  1 of 2 items passed
        fail drop/VDD: 0.50943 % (at most 0.5), 3.57 mV at sram_clock_64395 (332.424, 97.47)
  FAIL  record  nothing fails under the pending row rfs_lane:record: remove the row

The rows under a tag macro begin 2.16 um east of the data macro beside it, 2.8 um short of the
next VDD strap at a 3.78 um pitch, and the voltage rises along the row towards that strap. M5
straps every 1.89 um halve that distance. M5 carries the lane's vertical wires, and the pairs
now take 17% of its tracks; the lane still routed clean.

Not run on the third grid: the whole lane sign-off, which is 017.
