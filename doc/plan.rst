Sapajou-RFS implementation plan
===============================

Sapajou-RFS is the AV1 warped-motion reference fetch unit of a transcoder's decode core. It
takes a job per prediction block, checks the block's affine model, projects each 8x8 subblock
into its reference plane, and streams a 15x15 window of 10-bit samples per subblock to one of
four warp-filter lanes. It is built in ASAP7 for a 952 ps clock (1.05 GHz) at SS, 0.63 V,
100 C, as four instances ``u_lane0`` to ``u_lane3`` of one hardened partition ``rfs_lane``
under a top level ``sapajou_rfs`` that holds the warp setup, the registers, a shared 64 KB L2
and the AXI4 read master. The ports, formats and registers are specified in
:doc:`interface`; the unit notes (:doc:`lane_geometry`, :doc:`lane_memory`,
:doc:`top_control`, :doc:`l2`) give each unit's pipeline, and :doc:`model_check` the protocol
proofs.

Data flow
---------

#. A job enters at the west edge. The job input register captures it together with the
   reference's parameters and geometry, so later register writes cannot reach it.
#. The warp setup runs the AV1 shear check and derives alpha, beta, gamma and delta, then
   the job waits in a four-entry queue as a 320-bit lane job.
#. The dispatcher sends the queue head to a lane with a free job slot, round-robin.
#. In the lane, the footprint projects each subblock and makes a window descriptor: the
   clamped tile rectangle (1 to 3 tile columns, 1 to 5 tile rows), the first tile's address
   and the output geometry that replicates edge samples.
#. A prefetch walker runs ahead of the window being assembled, across job boundaries, and
   looks up each descriptor's tiles in the L1 tags. The coalescer drops the tiles that the
   previous subblock of the same job already covered. A prefetch miss requests the tile from
   the L2 and fills the L1; it holds no line-buffer slot.
#. Demand lookups copy each window's tiles from the L1 into one of three window buffers, one
   lookup per bank per cycle. A miss waits in its bank's miss table (32 entries a lane) for the
   fill, which returns the tile's row and column bits with its address.
#. The L2 arbitrates the four lanes' miss ports, looks up its four-way tags and returns hits
   on the fill bus seven cycles after the lane's miss register. A miss takes one of 64 miss
   entries, marks its victim way pending and issues one 64-byte AXI read.
#. The window output streams a complete window as a header and 15 rows, one beat per cycle.

Partition and top
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Macros
     - Planned cells
   * - ``rfs_lane``
     - footprint, descriptor queue, prefetch and coalescer, L1 banks, miss table, window
       buffers and output
     - 8 fakeram7_64x256 (L1 data), 4 fakeram7_64x28 (L1 tags)
     - 65,000
   * - ``sapajou_rfs``
     - reset synchronizers, APB bridge, registers, job input, warp setup, job queue,
       dispatcher, invalidate control, L2, AXI master, fill bus
     - 8 fakeram7_256x256 (L2 data), 4 fakeram7_256x32 (L2 tags)
     - 30,000 of its own

The macros' Liberty is typical only and sign-off derates it by 10%. Every figure that rests
on it is an estimate.

``L1_BANKS`` is 4 as planned. The choice against 2 is made on the first synthesis of both
(see Size below).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Enters
   * - ``clk``
     - 952 ps
     - 10 ns
     - south-west corner
   * - ``pclk``
     - 5 ns
     - 10 ns
     - west edge, beside the APB pins

The clocks are asynchronous. The only crossing is the APB bridge, a four-phase request and
acknowledge through two-flop synchronizers with the address, write data and read data held
while the handshake is open. Each crossing path has a ``set_max_delay`` of one core period
with ``-ignore_clock_latency`` and a ``set_false_path -hold``. The lanes have one clock and
no crossing, because the top delivers the core reset to each through a register.

The clock enters at the south-west corner. A trunk of BUFx24 stages about 150 um apart runs
along the south edge to the pin channel and parts there into two branches, one east along
channel A and one up the pin channel and east along channel C, each ending in a tap that drives
the two lane clock pins facing each other across its channel. Channel A's branch is 240 um
shorter and carries four more buffers at its tap. The tree builder makes the register tree
from the same root behind a chain of buffers, which brings the top's registers to the lanes'
registers, and the SRAM clock pins hang on the register tree. The long nets take 0.16 um wires
and 0.072 um spacing on M6 and M7 (run 020). The budget was 300 ps to a lane pin and 300 ps inside a lane; the
routed unit reaches the lane pins at 307 to 335 ps and the lanes' registers 244 to 301 ps
later, and flat timing gives 639.7 ps of insertion and 88.9 ps of skew at SS against the caps
of 650 and 120 ps (run 016).

Floorplan
---------

The floorplan below is the one fixed at RTL freeze, from the first full pass (runs 015 and
016). The lane's trial synthesis gave 9,705 um2 of cells; scan, the clock tree, repair and hold
buffers brought the routed lane to 13,581 um2, 40% more, which with the 12,800 um2 of macros is
62.84% of the outline's core, within the 63% +/- 2 points the plan asks.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Lane outline
     - 405 x 105.984 um (42,924 um2)
     - the routed lane's 26,381 um2 of cells and macros at 63% of the core, rounded to whole
       rows; the height is 552 steps of 0.192 um, so the mirrored lanes' M4 and M6 pins stay on
       the top's tracks
   * - Channels A, B, C
     - 11.904 um each
     - clock trunk taps, the core reset synchronizer and a few control nets
   * - Top column
     - 192 um wide
     - two L2 macro columns of 33.25 um, a 105.5 um strip between them, and the 20 um pin
       channel in front of the lanes (15 um left 10 gcells over capacity, run 011)
   * - Port strip
     - 5.992 um
     - window output buffers along the east edge
   * - Die
     - 602.992 x 460.080 um (277,425 um2), 1.31:1
     - 192 + 405 + 5.992 wide, 4 x 105.984 + 3 x 11.904 high, and one row at the north edge
       kept free of rails

.. image:: images/rfs_lane_layout.png
   :width: 100%

The routed lane at its re-derived outline (run 022), drawn by ``make lane-layout-image``
without wires: data macros green, tag macros yellow, the bank strips' cells red, the cells west
of the macro row (footprint, coalescer, miss tables) cyan, those east of it (window output)
magenta, and the window buffers and banks' logic under the row grey.

The lanes stand in one column along the east edge, so each window output leaves its own
lane's east edge and crosses no channel. Lanes 0 and 2 are R0 and lanes 1 and 3 MX, so lanes
0 and 1 face each other across channel A with their north edges, as do lanes 2 and 3 across
channel C. The L2 data macros form two columns of four facing the strip (west column MY with
pins east, east column R0 with pins west), way w in row w, one macro grid step (2.16 um)
apart. The tag macros sit in the middle of
the strip with the L2 pipeline, the miss entries and the fill register. The south end of the
top column holds the clock entry, APB, registers, job input, setup and dispatch, and the north
end the AXI interface.

Inside a lane the L1 macros form one row along the north edge, each bank's two data macros
facing a bank strip with its tag macro. The footprint, coalescer and miss table sit at the
west end next to the job and fill pins, the window buffers under the banks, and the window
output at the east end. Lane pins are on M4 and M6 on the west edge (from south to north: scan, reset,
invalidate and idle, job, miss, fill), on the east edge (window), and ``clk`` on M5 at the
middle of the north edge. The M6 pins keep 0.3 um clear of the supply straps, which stand
every 3.78 um. The top's window ports sit on M4 at the heights of the lanes' pins.

Lanes route on M1 to M6 and bring their supply pins out on M6. The top routes to M7 and uses
M8 and M9 for power only. The top grid is fed at bump sites on M9, one VDD and one VSS bump
every 50 um, each modelled as the strap points under a 16 um pad.

L2 hit path
-----------

The requirement is at most 9 cycles from the lane's miss output register to its fill input
register without contention. We plan 7 and keep 2 for stations:

.. list-table::
   :header-rows: 1

   * - Register
     - Where
     - Contents
   * - R0
     - lane, west edge
     - miss output register
   * - R1
     - strip middle
     - L2 request register, drives the tag macros
   * - R2
     - tag macros
     - set captured
   * - R3
     - strip
     - hit and way register, drives the data macros
   * - R4
     - data macros
     - set and way captured
   * - R5
     - strip
     - way read register
   * - R6
     - strip middle
     - fill register
   * - R7
     - lane, west edge
     - fill input register

The longest wires, about 250 um between the strip and lanes 0 and 3, are in the R0 to R1 and
R6 to R7 stages.

Misses in flight
----------------

By Little's law, entries in flight = miss rate x time held. Blocks of 32x32 need about 3.8 new
tiles per window, so four lanes at one window per 64 cycles make about 0.24 L2 misses per
cycle. At 200 cycles of AXI latency plus about 20 of pipeline each is held 220 cycles, so
about 52 entries are open against 64. A lane at that rate holds about 13 tiles in flight
against its prefetch cap of 24 of its 32 entries, leaving 8 for demand misses. The workload
run measures the tiles per window and ``cycles_per_window`` to check these figures.

Power and IR drop
-----------------

The 3% static IR-drop limit per rail is shared between the levels, because their drops add:
0.5% inside a lane and 2.5% at the top. SRAM power for IR analysis is taken at full-rate
reads: 3 mW for each 64x256, 0.6 mW for each 64x28, 6 mW for each 256x256 and 1.5 mW for each
256x32 macro.

Vt and timing
-------------

Cells are LVT by default, with SLVT on critical paths up to 35% of the cells and RVT free.
Placed timing at SS, with scan flops, clock gates, 5% OCV and 30 ps setup uncertainty, must be
within 5% of the period (WNS of -48 ps or better) before routing. Sign-off must meet setup and
hold at SS and FF at both levels and flat.

Size
----

The first synthesis of each level sets ``L1_BANKS`` (4 or 2) to come nearest the planned
65,000 lane cells, and its area sets the lane outline. The figures and the runs that made
them are in the run table.

Change after the first full pass
--------------------------------

The first full pass signed off a lane that issued one L1 lookup per cycle in all, with sets
from a hash of the tile address. The hash left two tiles of a window in one L1 line for about a
fifth of the windows of a 1080p plane, and five tiles of a 64x64 footprint in one four-way L2
set at strides of 120, 240 and 480 tiles. The change reopens the RTL freeze for three reasons
from that review: per-bank lookups as the requirements describe them, sets from the tile's row
and column at both levels (:doc:`lane_memory`, :doc:`l2`), and the removal of the window
buffer bits that no window reads. Findings 22 to 32 of :doc:`design_review` come from two
reviews of the change.

.. list-table:: Flip-flops of the change, per lane with four banks
   :header-rows: 1

   * - Item
     - Bits
     - Derivation
   * - Window buffers
     - 14,400 to 12,480
     - 3 buffers x 4 groups x (32 + 32 + 24 + 16) samples x 10 bits, against 3 x 15 x 320
   * - L1 tag bits beside the valid bits
     - +768
     - addr[5] and addr[1:0] for each of 256 lines
   * - Miss entries
     - 0
     - row and column (+6 bits each) against a waiter index of 2 bits in place of a 4-bit slot
   * - Bank pipelines
     - +1,920
     - the rest of the measured +768: A, Q, R and W registers and a 320-bit W sample register
       in each of three more banks, and the request register moved out of the table

Synthesis of the changed lane (commit a3f07d0) gives 58,222 cells, 23,498 registers and
23,163 um2 with macros at four banks, and 53,497 cells at two, against 48,710 and 48,715
before. Four banks are nearer the planned 65,000 cells, so ``L1_BANKS`` stays 4. The cells
grow more than the registers, since each bank now has its own address adders, miss table
compare and write bus, and the window output's select is decoded per tile column. At four
banks a bank has one macro row, and its row select needs no register (commit 66c470f), which
leaves 58,097 cells and 23,494 registers (sign-off counts
58,085 in run 028), 11% under the planned 65,000. That lane routes at 62.35% of its core.

The routed lane in the old outline (run 022) held 14,679 um2 of cells, 65.45% of its core,
outside the 63% +/- 2 points. The outline is re-derived from it. The height rises by one
2.16 um macro grid step, which needs 563 steps of 0.192 um at least; we take 565 (108.48 um),
since at 563 the top's north edge fell 0.15 um outside its last M8 strap and the strap's vias
to the M7 straps shut 18 AXI pins in. The width rises to 412.236 um. The routed lane then
reads 63.03% (run 022). The die becomes 192 + 412.236 + 5.992 = 610.228 um wide and 470.07 um high
(three lane pitches of 120.384 um and a lane, in whole rows, and one row more), 286,850 um2
at 1.30:1, within the specification's bound of 305,000 um2. The lane is 44,719 um2 against
its bound of 48,000.

RTL freeze
----------

The RTL is frozen at commit 7249693, which drives the lanes' job wires from an offer register
(the queue head missed setup to lane 3 by 43 ps on global routes, run 011). The first full
pass called for no other change. The hand-off items fixed with it are the lane outline and the
die above, the lane pin order of ``flow/rfs_lane/floorplan.tcl``, and one set of lane port
budgets (the lane's sign-off configuration) for all four placements. In flat timing the paths
across the lanes' boundaries keep +48.1 ps of setup at SS and +17.8 ps of hold at FF in the
routed unit (run 016). From freeze on, an RTL change needs a reason from a report, a review or
a failing test, and coverage runs in continuous integration.

Event counters
--------------

Four 32-bit event counters in the register file (JOB_COUNT, INVALID_COUNT, L2_LOOKUP_COUNT and
L2_MISS_COUNT at 0x020 to 0x02C) let software profile the unit's job rate and the L2's hit
rate. They change only the top, and the top is laid out again from its sources with them.

- Each event is registered by one flop in the unit that decides it: the job handshake and the
  shear verdict in the job queue, the arbiter's grant in the L2, and the AR handshake at the
  top's AXI port logic. The counter adds the flop in the next cycle, so a count trails its
  event by two cycles.
- Each counter carries a flag per nibble that the nibble holds 0xF, so the carry into a
  nibble is the event and the flags below it and no carry ripples across 32 bits. A write is a
  plain load in every cycle.
- The counters join the read data behind the register multiplexer, which reads 0 and an
  address error at their offsets, and the APB response registers take the result.

The counters were first made as an ECO on release 1.0's routed top (release 1.1, runs 034 and
035). The patches and scripts of that ECO stay in ``eco/`` and ``flow/eco/``, outside the build,
and run at commit 237300f.
