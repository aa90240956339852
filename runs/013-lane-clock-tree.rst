013 Lane clock tree
===================

The lane's clock stage (``flow/rfs_lane/cts.tcl``) on the placed lane of 005, with the side
pins and bank spacing of 014. The tree grows from ``clk`` at the middle of the north edge
with leaves of at most 24 registers within 30 um and a skew bound of 40 ps. Clock wires are
estimated at M5's resistance (19 ohm/um) and routed on M4 to M6, where the platform's clock
estimate of 51 ohm/um would have built for wires almost three times slower. The SRAM clock
pins leave the clock net for the build and are hung on the register tree after it. The port
budgets are then read again against the registers' mean arrival, and setup and hold are
repaired at SS and FF together with 10 ps of hold in hand.

First tries
-----------

The first build used LVT buffers and gave each SRAM a copy of the leaf buffer nearest its
clock pin, driven from that leaf's net. Three faults showed::

  Latency 308.8 - 338.3 ps, skew 29.5 ps                          (registers, the builder's view)
  FIGURE SS insertion_ps 466.5 ...                                  (macros 212 to 456 ps)
  Found 17645 endpoints with hold violations.
  Inserted 25484 hold buffers.  Max buffer count reached.

* Banks 2 and 3 have no ungated leaf within 80 um (the window buffers under them sit behind
  clock gates), so their macros were fed over 100 to 190 um of wire and came 110 ps late or
  110 ps early. Each macro is now fed from the net, among the twelve of the ungated tree
  nearest its pin, and through the chain of one to eight buffers laid along the way, that
  brings its arrival at SS nearest the registers' mean. Each choice is timed.
* The chains were stitched by place at placement, so most scan links joined flops of
  different leaves and missed hold at FF by up to 50 ps. Each chain is now stitched again
  leaf by leaf after the tree (``scan_reorder`` in ``flow/lib/scan.tcl``): the flops of one
  leaf follow each other, the leaves in the band order of the placement stitching. The four
  chains keep their flops, ends and lengths (5,682 and 5,683).
* The register latency was over the 300 ps that the plan gives the lane. SLVT buffers took
  the builder's figure from 309 to 338 ps down to 279 to 306 ps, for 2,983 cells (4% of the
  lane; SLVT stays at 5.1% in all).

Cloning the clock gates toward the leaves was tried too; it took only 9 ps off (292 to 319 ps)
and was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First build
     - Scan links by leaf
     - SLVT, macros timed
   * - Hold endpoints missed before repair
     - 17,645
     - 4,486
     - 4,127
   * - Hold buffers
     - over 25,484 (stopped)
     - 7,958
     - 7,359
   * - Macro arrival at SS (ps)
     - 212 to 456
     - 212 to 456
     - 307 to 347
   * - Register arrival at SS (ps)
     - 325 to 380
     - 325 to 380
     - 307 to 343
   * - Skew at SS / FF (ps)
     - 244 / 136
     - 244 / 136
     - 40.7 / 26.1
   * - Setup WNS at SS (ps)
     - failed
     - +6.5
     - +7.2
   * - Hold WNS at SS / FF (ps)
     - failed
     - +14.2 / +10.0
     - +16.2 / +10.0
   * - Utilization
     - failed
     - 62.2%
     - 61.8%

Arrivals are the latest late arrival (5% derate included) at the farthest sink of each of
the 2,483 nets that clock registers or macros, so they read about 15 ps over the mean
arrival that the sign-off reports. The stage takes 105 s on 8 threads, most of it in timing
the macros' feeds.

Setup at SS falls from +88.3 ps at placement to +7.2 ps, on the clock gates' enables: a gate
is clocked about 170 ps before its registers, and the enable comes from registers of the
gated clock. The routed lane gains it back (014).

Not checked here: the sign-off's own clock figures, which 014 gives for the routed lane.
