016 Top clock trunk and routing
===============================

The top's clock stage and routing stage, rebuilt on the lane's routed views (015) with the
offer register in the dispatcher, until the top routed to GDS. Each row below is one run of
the clock stage and the routing stage from the same synthesis; timing is the stages' own, with
the lanes as timing models, and flat timing is the own check of ``flow/checks/flat_timing.tcl``
on both levels' netlists with extracted parasitics.

Clock trunk
-----------

In 010 the tree builder took the lanes' clock pins through channel B at 350 ps, and the top's
registers were padded to 660 ps to meet the lanes' registers. The lanes' pins now leave the
builder's net for a trunk of our own (``flow/sapajou_rfs/cts.tcl``): BUFx24 stages from the
clock entry to one tap in channel A and one in channel C, each tap driving the two pins that face
each other across its channel. The top's register tree starts behind a chain of BUFx4 buffers
that brings its registers' mean to the lanes' registers, and the SRAMs may hang on any net of
the register tree.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Lane pins A / C at SS, extracted (ps)
     - Insertion, stage report at SS (ps)
     - Detailed route
   * - BUFx16f about 80 um apart, split at channel B
     - estimate 379 / 379 before the trunk rule, 311 after
     - 729 (clock stage)
     - not run
   * - BUFx24 about 200 um apart
     - 280 / 357
     - 669
     - 60 violations left
   * - BUFx24 about 150 um apart, split in the pin channel
     - 245 / 337
     - 672
     - clean
   * - the same, split at the south edge
     - 241 / 334
     - 618
     - clean
   * - the same, four more buffers at tap A (kept)
     - 307 / 335
     - 640
     - clean

The stage report counts a lane's registers at its pin plus the model's insertion. The trunk's
vertical wires up the pin channel route at their default width (every segment of
``lane_trunk_c6_net`` is a taper in the DEF), and took 41 ps for 150 um against 14 ps for a
horizontal stage of 104 um in channel A. So the estimate, which takes the double width,
placed channel C's pins 30 ps early. Flat timing of the fourth run showed where each group's
clock lands at SS::

  clk top registers: 14109 sinks, 574.8 to 616.4 ps, mean 592.6 ps
  clk u_lane0 registers: 22730 sinks, 484.7 to 541.2 ps, mean 512.8 ps
  clk u_lane2 registers: 22730 sinks, 578.6 to 635.1 ps, mean 606.8 ps

Lanes 0 and 1 were 94 ps ahead, which put the flat skew at 150.5 ps. Four more BUFx24 at tap A
close the gap; the kept run reads::

  clk top SRAMs: 24 sinks, 602.2 to 624.8 ps, mean 613.3 ps
  clk top registers: 14109 sinks, 598.0 to 639.7 ps, mean 615.4 ps
  clk u_lane0 registers: 22730 sinks, 550.8 to 607.3 ps, mean 579.0 ps
  clk u_lane2 registers: 22730 sinks, 579.6 to 636.1 ps, mean 607.8 ps
  FIGURE flat SS func ... insertion_ps 639.7 skew_ps 88.9
  FIGURE flat FF func ... insertion_ps 453.9 skew_ps 80.2

Routing
-------

With the pin channel at 20 um (15 um in 011) the global route had 11 to 19 gcells over
capacity at the lane pins in its first pass and none after repair. The first detailed route
left 60 violations:

* 55 shorts and spacing faults at the lanes' east edge, where window ports on M6 at the heights
  of the lanes' M6 pins met the ends of the port strip's M6 straps. The window ports are now on
  M4, and the top's M5 and M6 straps stop 1 um east of each lane, so a route drops to M4 before
  them.
* 6 spacing faults at the seams of the abutted L2 data macros, from wires to the pins next to
  the seam. The ways now stand one macro grid step (2.16 um) apart.
* 4 end-of-line faults and one open, which went with the first group.

The kept run routed with no violation after 7 passes of the router.

.. list-table::
   :header-rows: 1

   * - Figure (kept run)
     - Value
   * - Die
     - 602.992 x 460.080 um (1.31:1), 277,425 um2
   * - Top cells, cell area, utilization
     - 87,047, 11,205 um2, 74.5% with the lanes and SRAMs
   * - Setup / hold at global route, after repair
     - +18.5 / +24.5 ps at SS, +206.8 / +9.6 ps at FF
   * - Setup / hold extracted
     - +19.1 / +24.1 ps at SS, +221.5 / -1.0 ps at FF
   * - Flat, between registers of both levels
     - SS func +15.7 / +24.1 ps, FF func +370.7 / +9.2 ps, both shift modes met
   * - Hold buffers, clock stage
     - 110 and 8,062 in two passes
   * - Stage times (7 threads)
     - clock 103 s, route 63 s

The stage's own hold at FF reads -1.0 ps on a port path; flat timing between registers reads
+9.2 ps there, and the sign-off judges the ports.

Open
----

* Insertion is 640 ps at SS against a cap of 650, with lanes 2 and 3's registers the latest.
  The trunk's wires at their default width cost about 40 ps.
* Flat timing reports port paths without judging them, since a flat session's registers' mean
  takes in the lanes' registers: ``m_axi_arvalid`` reads -3.8 ps there against the lanes' mean.
