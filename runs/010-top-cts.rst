010 Top clock tree
==================

The top's clock tree, built on the placed top with the lanes as hardened blocks whose models
now come from the lane's clock tree stage. Timing is at SS and FF in one session, with 5%
derates, 30 ps setup and 8 ps hold uncertainty, and wires estimated from the placement.

Lane views
----------

The lane's views are now written from its clock tree database. Each corner gets two models.
The first has the lane's clock propagated, so its arcs count from the clock pin and the pin
carries the lane's own insertion as its clock tree path (279 to 328 ps at SS, by the edge at
the pin). The tree builder balances the lanes' registers against the top's through it, and
the clock and routing stages and the sign-off read it. The second has the lane on its ideal
clock and serves synthesis and placement, whose clocks are ideal too. With the first model in
synthesis every lane path stood 260 to 330 ps out of step with the top's registers, and
synthesis read -393 ps before its layout estimate, so that the model alone could not serve
both.

The lane's database changed while these runs went on (its mean insertion in the model rose
from 259 to 277 ps at SS), so the last run rebuilt the top from synthesis. Its placement reads
+18.1 ps of setup and +13.6 ps of hold at SS, with 4 gcells over capacity at the lane pins in
the placement stage's trial route (2 in 009).

Tree
----

The SRAM clock pins leave the clock net for the build and are hung on the register tree after
it, each from a leaf net near its pin through 0 or 1 buffer, whichever lands nearest the
registers' mean. The tree nets that drive no register and span more than 60 um (26 nets) get a
rule of double width and spacing and the layers M6 and M7.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS at SS (ps)
     - Hold at SS / FF (ps)
     - Insertion at SS (ps)
     - Lane pins at SS (ps)
     - Skew at SS / FF (ps)
   * - first run (views of the lane at 10:10)
     - -15.1 / -27.2
     - +20.0 / +10.0
     - 731.5
     - 389 to 390
     - 81.9 / 51.1
   * - SRAMs may hang on a leaf net with no buffer; clock gates may be copied
     - -11.7 / -11.7
     - +20.8 / +10.0
     - 730.9
     - 389 to 390
     - 81.3 / 50.8
   * - last run (the lane's newer views, top rebuilt from synthesis)
     - +2.0 / 0
     - +20.9 / +10.1
     - 742.6
     - 349 to 354
     - 96.7 / 61.6

Copying the clock gates changed nothing in the tree and was taken out again. Figures of the
last run, from its clock report::

  FIGURE SS insertion_ps 742.6 skew_ps 96.7 register_mean_ps 659.6 register_range_ps 645.9 685.7 sram_range_ps 687.3 742.6 lane_pin_range_ps 349.4 353.7 lane_inside_ps 306.4
  FIGURE FF insertion_ps 489.3 skew_ps 61.6 register_mean_ps 435.7 register_range_ps 427.7 453.2 sram_range_ps 452.6 489.3 lane_pin_range_ps 238.5 240.1 lane_inside_ps 200.0

The lanes' registers are taken as the pin's arrival plus the model's clock tree path at a sharp
edge (306 ps at SS, 200 ps at FF), which puts them at about 660 ps at SS, the top's registers'
mean. Skew is the spread over the top's registers, the SRAMs and the lanes' registers.

.. list-table::
   :header-rows: 1

   * - Figure (last run)
     - Value
   * - Clock buffers
     - 1,555 on ``clk``, 6 on ``pclk``
   * - Hold buffers
     - 317 and 11,224 in two passes of the hold repair at both corners
   * - Cells, cell area
     - 86,555, 10,866 um2
   * - Worst setup paths
     - core reset synchronizer to ``win0_valid`` +2.0 ps, ``win3_valid`` +2.3 ps, ``job_ready`` +3.3 ps
   * - Scan chains 16 to 19 and 20
     - stitched again leaf by leaf, 3,446, 3,447, 3,447, 3,447 and 83 flops

Diagnosis
---------

The insertion misses the limit of 650 ps by about 90 ps, and the lanes' pins get 350 ps
against the plan's 300. The tree is balanced: the lanes' pins wait for the top's registers, not
the other way round. In the first run's tree the path to lane 3's pin ran through channel B
and reached it at about 320 ps, and three buffers stood at the pin only to delay it. What sets
the depth is the top's register tree at about 660 ps: in the first run 23 levels from the
south-west corner to registers up to 460 um north, with clock gates reached about 175 ps ahead
of their last registers, so that the free registers were padded to the gated ones. The SRAMs land 30 to 80 ps behind the registers'
mean even from a leaf net with no buffer, because the leaf nets near the macros are the late
ones.

Hold repair takes 11,541 buffers in all (the lane's last clock tree took 7,359). Where they
go was not broken down.

Not run: the trunk as the plan draws it (buffers placed by script up the top column and along
channels A and C), a shallower register tree (larger leaves, stronger clock gates, which the
cell list bars today), and routing of the tree. The route stage is in 011.
