Own checks
==========

The sign-off command measures most of the specification's targets. The checks below cover
what it leaves out: equivalence of the last netlist of each level's flow in continuous
integration, the L2 hit latency, the SLVT share, the routed lane's utilization, and the
insertion delay and skew across both levels. Each runs from make, prints a ``FIGURE`` line
and exits 1 on a miss. A check that finds nothing to read fails as well.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Bar
   * - ``lane-equiv``, ``top-equiv``
     - ``tools/equiv.tcl``
     - the level's latest netlist and the RTL files of ``designs/LEVEL.json``
     - a proof, within 1800 s
   * - ``l2-latency``
     - ``tests/l2_latency/l2_latency_tb.sv``
     - the top's RTL in the simulator
     - at most 9 cycles
   * - ``vt-share``
     - ``flow/checks/vt_share.tcl``
     - the latest DEF or netlist of the top and of the lane, counted four times
     - SLVT at most 35% of cells
   * - ``lane-utilization``
     - ``flow/checks/utilization.tcl``
     - the routed lane's DEF with the kit's LEFs
     - 63% within 2 points
   * - ``clock-tree``
     - ``flow/checks/clock_tree.tcl``
     - both levels' final netlists and slow parasitics, flat
     - insertion at most 650 ps, skew at most 120 ps

Equivalence
-----------

The equivalence checker proves a level's latest netlist equal to its RTL. The latest netlist
is the last stage's DEF, written as Verilog without fill, decap and taps, when the floorplan
was made from the current synthesized netlist (its stamp holds that netlist's hash).
Otherwise the synthesized netlist is taken. At the top, each lane is a black box compared at
its pins, as are the SRAM macros at both levels. A stage's DEF has its scan chains stitched,
so ``scan_en`` is held at 0 and ``scan_out`` is taken off both designs. The job runs on four
cores under the real path of ``build/``, because the checker refuses paths through symbolic
links. Its settings are described in ``tools/README.rst``.

When a DEF is written as Verilog, a net that carries a port bit's name without reaching that
port would join the port. The placed lane has one (a constant net that synthesis named after
the tied ``scan_out[3]``), so such nets are renamed first.

To see the check fail, we changed one AND2 cell (instance ``_052197_``) of a copy of the lane's
synthesized netlist into an OR2 and passed it by ``EQUIV_NETLIST``. The checker found the
netlists different after 127 s, first at the address input of the bank 0 tag macro, and the
target exited 1.

L2 hit latency
--------------

The bench instantiates ``sapajou_rfs`` with an AXI memory of 20 cycles' latency and watches
each lane's miss port and fill input register inside the top. Reference 0 is a 256x128 luma
plane. A 16x16 job with the identity model goes to lane 0 and fills the L2. Once every window
has left and the unit is quiet, the same job goes to lane 1, whose L1 is empty, so each of its
tiles misses in the L1 and hits in the L2. A request counts from the edge that takes it on
``miss_valid`` and ``miss_ready`` to the edge after the lane's fill input register was loaded
with its tile, which is the number of stations from R0 to R7. The bench fails when the worst
request takes more than 9 cycles, and also when any AXI read is made during the second job or
a request gets no fill, since the figure would then not be a hit without contention.

To see it fail, we ran the bench on a copy of the top with three more registers on the fill
bus between the L2 and the lanes. It measured 10 cycles and failed.

SLVT share
----------

The script counts cells by the flavour at the end of the master's name (``_SL``, ``_L``,
``_R``) in a DEF or a Verilog netlist. Macros and partitions have no flavour and are not
counted, and neither are taps, fill and decap, which have no function. The whole is the top's
cells plus four times the lane's. Each level and the whole must stay at or below 35%.

To see it fail, we renamed every second LVT cell of a copy of the lane's synthesized netlist
to its SLVT twin. The script read 50.1% and failed.

Utilization
-----------

The script reads the routed lane's DEF (``eco.def``, else ``route.def``) and sums the areas of
every cell except fill and decap (the kit's CORE SPACER class), so taps, tree, repair and hold
buffers count, and adds the macros. The sum over the core area must lie between 61% and 65%.
``UTIL_DEF`` gives another stage's DEF. The floorplan check holds the same bound on the placed
lane.

While no lane is routed, the target fails with no routed lane DEF. On the placed lane it reads
59.44% and fails, as expected before the tree and the hold buffers are added.

Insertion delay and skew
------------------------

The script links the lane's netlist under the top's, reads the top's functional constraints
and the slow parasitics of the top and of each lane instance (``read_spef -path``), propagates
the clocks and takes the rising-edge arrival at every flop and SRAM clock pin of both levels.
Insertion delay is the latest arrival and skew is the spread of arrivals, for each clock. It
fails when either misses its bar, when parasitics are missing, and when a sink's clock path
holds no buffer or inverter, since no tree has then been built to it. The netlists and
parasitics are the sign-off command's final ones. A level without a final netlist is written
from its latest DEF.

No layout has a clock tree yet. On the placed netlists of both levels without parasitics it
found all 104,914 sinks (60 of them macros) without a tree and failed, with an insertion delay
of 20,889.5 ps and a skew of 5,881.1 ps on ideal wires from the clock port's driver.

Results
-------

Runs at commit a8a53a7, on the placed DEFs of both levels and the top's RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Figure
     - Outcome
   * - ``lane-equiv``
     - ``build/rfs_lane/place.def``, 22,730 scan flops
     - proved in 14 s
     - pass
   * - ``top-equiv``
     - ``build/sapajou_rfs/place.def``, 13,870 scan flops, 16 boxes
     - proved in 55 s
     - pass
   * - ``l2-latency``
     - top RTL, 24 L2 hits on lane 1, no AXI read
     - 7 cycles
     - pass
   * - ``vt-share``
     - top placed (9.9% SLVT), lane placed (2.0%) four times
     - 3.7%
     - pass
   * - ``lane-utilization``
     - ``build/rfs_lane/place.def``, no routed DEF yet
     - 59.44%
     - fail, not routed
   * - ``clock-tree``
     - placed netlists, no parasitics
     - no tree
     - fail, no tree

Both synthesized netlists were also proved before placement (the lane in 16 s, the top in
11 s). The SLVT share and the L2 latency rest on the synthesized and placed netlists and on
the RTL, and will be run again on the routed ones. The utilization and the clock figures wait
for the routed lane and for both levels' sign-off parasitics.
