Integration notes
=================

These notes are for the chip team that places Sapajou-RFS in the decode core. The unit is a
hard macro, ``sapajou_rfs``, with four copies of the hardened partition ``rfs_lane`` inside it.
Ports, formats, registers and the outcome of every collision are specified in the
*Sapajou-RFS interface specification*; the floorplan and clocking are derived in the
*Sapajou-RFS implementation plan*.

The figures below are those of release 1.0, both levels signed off from a clean checkout of
commit e40f4f0 in run 033 with their views read back on that build, unless a section names
release 1.2. Run 026 is the first reading of the views, on earlier databases.

Release 1.2
-----------

Release 1.2 adds four event counters to the register file (JOB_COUNT, INVALID_COUNT,
L2_LOOKUP_COUNT and L2_MISS_COUNT at 0x020 to 0x02C, in the interface specification's Event
counters) and repairs the APB bridge's behaviour around both resets. Only the top changes, and
it is laid out again from its sources, so for the chip team:

- The ports, pin order, outline and lane placement are those of release 1.0. The floorplan
  and pin-order tables below, written again from release 1.2's floorplan, are unchanged.
- The lane's netlist, layout and views are release 1.0's. The top's netlist, GDS, timing
  models, SPEF and SDC are new, and ``make views`` writes them.
- Software that wants the counters reads or writes them as any register. A read of 0x020 to
  0x02C completes with PSLVERR on release 1.0, which tells the two apart.
- An APB access near a reset completes as the interface specification's Reset behaviour
  table states. An access whose setup phase ends after ``presetn`` falls is not carried out,
  and one that the core performs on the first ``clk`` edge after ``rst_n`` falls completes
  normally, its write then cleared by the reset.
- ``make views-check`` read both levels' views back at SS, TT and FF with every port within
  its tolerance, on run 036's layout (the same DEFs). At the top the worst port setup under
  the project's constraints is +8.0 ps at SS and the worst port hold +9.2 ps at FF, and the
  timing model differs from the netlist by at most 1.6 ps.
- Flat timing of the top with its four lanes, every SRAM derated by 10%, met at SS and FF in
  both modes on run 036's layout: setup +8.0 ps between registers and +25.0 ps across the
  lane boundaries at SS, hold +9.5 ps at FF, insertion 606.8 ps and skew 82.9 ps at SS. The
  top's own sign-off, which times the lanes by their models, reads setup +4.9 ps (a lane 0
  miss request into the L2) and hold +1.9 ps (the dispatch's job bits into lane 0 at FF).

Hand-off views
--------------

``make views`` writes both levels' views from their routed databases into
``build/views/rfs_lane`` and ``build/views/sapajou_rfs``. Each timing model and each SDC is
written in a session of its own corner, so that no corner's clock arrival leaks into another.

.. list-table::
   :header-rows: 1

   * - View
     - Files (``LEVEL`` is ``rfs_lane`` or ``sapajou_rfs``)
     - Notes
   * - Layout
     - ``LEVEL.gds``
     - the top's GDS holds the routed lane as one cell
   * - Abstract
     - ``LEVEL.lef``
     - signal pins on M4 to M6 (lane) and M4 to M7 (top), supply pins, obstructions
   * - Netlist
     - ``LEVEL.v``
     - routed, without fill; taps and decaps stay
   * - Timing model
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - written with the tree built and without port drivers; the SRAMs behind it are typical
       views derated by 10%, so its arcs are estimates
   * - Parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the route stage's extraction; ASAP7 has one set of rules, so the three are the same
   * - Constraints
     - ``LEVEL_CORNER.func.sdc``, ``LEVEL_CORNER.shift.sdc``
     - stand-alone, one file a corner and mode (below)

Signed-off layout and flat timing
---------------------------------

``make views`` links each level's GDS into the views. Those that run 033 signed off come from
commit e40f4f0, and a rebuild from that commit gives the same routed DEFs. Flat timing
of that build, both routed netlists with their extracted parasitics and the lanes at their
four placements (the lanes' SRAMs then took the 5% derate of the cells, see *Own checks*,
section Flat timing):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup between registers, across lane boundaries
     - Hold between registers, across lane boundaries
     - Insertion, skew
   * - SS ``func``
     - +7.4 ps, +5.8 ps
     - +27.5 ps, +35.8 ps
     - 615.7 ps, 98.0 ps
   * - SS ``shift``
     - +681.5 ps, +8,704.2 ps
     - +27.5 ps, +35.8 ps
     - 615.7 ps, 98.0 ps
   * - FF ``func``
     - +118.8 ps, +225.3 ps
     - +10.4 ps, +19.4 ps
     - 412.4 ps, 71.4 ps
   * - FF ``shift``
     - +812.9 ps, +9,094.2 ps
     - +10.4 ps, +19.4 ps
     - 412.4 ps, 71.4 ps

Top floorplan
-------------

The lanes stand in one column along the east edge, lanes 1 and 3 mirrored about the x axis
(MX), so that every lane keeps its pins on the same edges and the same budgets hold for all
four. The channels between them are under the specification's 12 um. The L2 data macros are
in two columns at the west edge with the tag macros between them, and the pin channel runs
north to south between the L2 and the lanes. Job input and APB pins are on the west edge,
AXI on the north edge and the window outputs on the east edge, each beside its lane. The
clock pin is at the south end of the west edge.

.. include:: generated/top_floorplan.rst

Lane pin order
--------------

The lane's pins are on its west edge (toward the pin channel), its east edge (window output)
and its north edge (clock). Each bus alternates between M4 and M6 bit by bit. In the mirrored
lanes the order along the west and east edges is reversed: a pin at y in the table is at
108.480 um - y.

.. include:: generated/lane_pins.rst

Lane port budgets
-----------------

One set of budgets holds for all four copies of ``rfs_lane``; it is derived in *Lane port
budgets*, section Budgets, and stands in the lane's functional constraints. Each figure is the
part of the 952 ps period that the top takes, counted from the mean clock arrival at the
lane's registers. The early side of every budget is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Top's share (ps)
   * - ``rst_n``
     - in
     - 200
   * - ``invalidate``
     - in
     - 400
   * - ``idle``
     - out
     - 400
   * - ``job_valid``, ``job_data``
     - in
     - 450
   * - ``job_ready``
     - out
     - 450
   * - ``miss_valid``, ``miss_addr``, ``miss_row``, ``miss_column``
     - out
     - 400
   * - ``miss_ready``
     - in
     - 450
   * - ``fill_valid``, ``fill_addr``, ``fill_row``, ``fill_column``, ``fill_data``,
       ``fill_error``
     - in
     - 400
   * - ``win_valid``, ``win_data``
     - out
     - 440
   * - ``win_ready``
     - in
     - 440
   * - ``scan_in``, ``scan_out``
     - in, out
     - 400

The lane's own side meets every budget at every corner (its read-back in run 033 shows no
negative port slack). At the top, the worst slack at each lane's pins, with the lanes timed by
their model, shows where the top's side stands in each placement. In run 033 the worst setup
at SS is +43.20, +87.51, +5.09 and +6.08 ps at lanes 0 to 3 (lanes 2 and 3 at ``win_ready``),
and the worst hold over the three corners +24.96 ps (lane 3's ``win_data`` at FF), so the one
set of budgets holds in all four placements. Flat timing across both levels agrees: +5.8 ps of
setup and +35.8 ps of hold across the lane boundaries at SS (run 033).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Notes
   * - ``clk``
     - 952 ps (``func``), 10 ns (``shift``)
     - south end of the west edge, where the core's clock spine ends
   * - ``pclk``
     - 5 ns (``func``), 10 ns (``shift``)
     - west edge beside the APB pins, asynchronous to ``clk``
   * - ``rst_n``
     - asynchronous, active low
     - also the AXI port's ARESETn
   * - ``presetn``
     - asynchronous, active low
     - resets the APB half of the bridge

The minimum reset lengths are those of the *Sapajou-RFS interface specification*, section
Clocks and resets: ``rst_n`` alone at least 8 ``clk`` cycles, ``presetn`` alone at least 4
``pclk`` cycles, and at power-up both low together for at least 8 ``clk`` and 4 ``pclk``
cycles with both clocks running. A job or an APB access may start in the first cycle after a
reset releases. While ``rst_n`` or its synchronizer holds the core in reset, ``job_ready``,
every ``winN_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` are low.

The unit's own tree balances every register and SRAM of both levels. Its mean clock arrival
at the registers, counted from the ``clk`` pin, is what the chip's tree must allow for; the
timing models carry it in their clock tree path arcs.

.. list-table::
   :header-rows: 1

   * - Mean arrival at the registers (run 033)
     - SS
     - TT
     - FF
   * - ``sapajou_rfs``, from its ``clk`` pin
     - 518.7 ps
     - 396.0 ps
     - 327.9 ps
   * - ``rfs_lane``, from its ``clk`` pin
     - 269.5 ps
     - 211.2 ps
     - 180.3 ps

These are without a port driver, as the models are written. With the constraints' BUFx4
driver on the pin the top's figures are 530.6, 403.6 and 333.6 ps. Flat timing reads the
latest register or SRAM at 615.7 ps at SS and the spread over both levels at 98.0 ps, against
the specification's 650 and 120 ps (run 033).

Job source and window consumers
-------------------------------

* Give every job in flight a different TAG. Windows come back on the output of whichever
  lane took the job, and the TAG is the only way to tell them apart.
* Blocks larger than 64x64 are sent as several jobs of at most 64x64.
* Finish programming a reference before sending the first job that uses the new values. A
  job keeps the values it was accepted with.
* Before reusing a reference buffer for a new frame, stop sending jobs that read it, write
  CTRL.INVALIDATE, wait for STATUS.DRAINING to read 0, change the memory, and only then send
  jobs on the new frame. The unit closes ``job_ready`` while it drains.
* Window output N leaves at the east edge beside lane N. Each window is 16 beats, header
  first. A consumer that holds ``winN_ready`` low stalls only lane N outside a drain. A drain
  waits for every lane's windows, so while an output is held after a write of
  CTRL.INVALIDATE, ``job_ready`` stays low and DRAINING reads 1. Windows of one output arrive
  in job order and subblock order. Bits 159 to 150 of every beat are 0.

AXI slave
---------

* The master issues single-beat 64-byte reads (ARLEN 0, ARSIZE 6, ARBURST INCR) with a 6-bit
  ARID, up to 64 reads open at once, and accepts them back in any order.
* RREADY may be low while the L2 has no room for a beat. An error response is passed to the
  waiting windows, flagged, and never cached.
* The unit holds its stated throughput with 100 to 200 cycles of read latency.
* Reset the slave with ``rst_n``: reads that are open when it asserts are forgotten.
* The AXI port runs on ``clk``. The slave's side may take 430 ps of the period in each
  direction, counted from the unit's mean register arrival.

APB
---

* APB3 slave on ``pclk``, 12 address bits, 32 data bits, with the wait states that the
  *Sapajou-RFS interface specification*, section APB registers, gives (five or six for an
  access that starts as soon as the previous one completes). An unmapped address reads 0 and
  completes with PSLVERR.
* An access that the core performs while it is in reset completes with PSLVERR and no
  effect. Around the edges of ``rst_n`` the outcome depends on the ``clk`` edge on which the
  core performs it (*Sapajou-RFS interface specification*, section Clocks and resets).
  PREADY is never held for the length of a reset.
* The bridge crosses to ``clk`` through two-flop synchronizers, with address and data held
  while the handshake is open. The master may take 2.0 ns of the ``pclk`` period in each
  direction.

Power
-----

Sign-off reports power from the testbench's sustained workload at the typical corner, with
extracted parasitics (figures ``power_mw``, and ``internal_``, ``switching_``, ``leakage_``,
``clock_``, ``sequential_``, ``combinational_``, ``macro_`` and ``pad_power_mw``, with
``workload_ns`` and ``workload_energy_nj``). Each SRAM is taken at the specification's
full-rate read figure on top of its typical view, and each lane at its own run's total, so
every figure that includes them is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top (whole unit)
     - Source
   * - Total power at TT (estimate)
     - 78.5 mW
     - 428.7 mW
     - run 033
   * - Of it in SRAMs and lanes (estimate)
     - 62.5 mW
     - 403.7 mW, the four lanes at 78.53 mW each
     - run 033
   * - Internal, switching and leakage power
     - 43.5, 6.9 and 1.8 mW
     - 48.8, 10.0 and 1.8 mW
     - run 033
   * - Clock network
     - 4.4 mW
     - 6.8 mW
     - run 033
   * - Workload simulated
     - 7,355 ns, 578 nJ
     - 17,461 ns, 7,486 nJ
     - run 033
   * - SRAM figures added for IR analysis
     - 8 x 3 mW (64x256) and 4 x 0.6 mW (64x28)
     - 8 x 6 mW (256x256) and 4 x 1.5 mW (256x32)
     - the specification
   * - Static IR drop, worst rail
     - 0.376% of 0.5%
     - 2.35% of 2.5%
     - run 033

The specification's 3% drop per rail is shared out as 0.5% inside a lane and 2.5% at the top,
because the drops add (*Sapajou-RFS implementation plan*, section Power and IR drop). The top
routes signals to M7 and uses M8 and M9 for power. Its grid is fed at bump sites on M9, one
VDD and one VSS bump every 50 um, VSS half a pitch from VDD on both axes; the chip's bumps
must sit on that grid.

Hand-off SDC and the project's constraints
------------------------------------------

The project's constraints (``constraints/LEVEL.MODE.sdc``) are what the flow and sign-off
read. They count every port budget from the mean clock arrival at the level's registers
through the sign-off command's helper, which names one register's clock pin inside the level
as the reference. The hand-off SDC is the same set of constraints as the timer holds them
after reading these on the routed database, written out in full, with two changes:

* Nothing is sourced, and every budget is a number from the clock edge at the port. The
  reference register's arrival at that corner is added to input delays and taken from output
  delays (the late arrival for an input's maximum and an output's minimum, the early one for
  the other two). The registers and arrivals used are listed at the head of each file. Since
  the arrivals differ between corners, each corner has its own file.
* The comments of the project's constraints, among them the reason for each exception, are
  not carried over. The exceptions are the resets' and the APB crossing's maximum delays of
  one core period with ``-ignore_clock_latency`` and their hold false paths, the scan ports'
  false paths in ``func``, ``scan_en`` held at 0 in ``func``, and the window bits 159 to 150
  held at 0.

Both files keep the same clocks, uncertainties (30 ps setup, 8 ps hold), 5% derates, port
drivers (BUFx4) and 5 fF loads. Each level's files derate its own SRAMs by 10% on both sides
of their delays and by 10% late on their setup times: ``fakeram7_64x256`` and
``fakeram7_64x28`` in the lane's, ``fakeram7_256x256`` and ``fakeram7_256x32`` in the top's.
The top's files do not name the lanes' SRAMs, because they time each lane by its model, whose
arcs already carry the lane's derate. A flat analysis that links the lane's netlist under the
top must derate the lanes' SRAMs itself, as our flat timing does. The read-back check below
shows that the
hand-off SDC gives the routed netlist the same slack as the project's constraints at every
port, with one known difference: the timer credits an output path with the early and late
spread of the clock path that it shares with the reference register, a credit that the
hand-off SDC does not give, because the outside register shares no part of the unit's tree.
In run 033 the credit reaches 18.2 ps at the lane and 42.8 ps at the top at SS, so the
hand-off SDC is the stricter of the two at output ports. At the top at TT and FF the worst
setup path is such a port path, and reads 151.9 and 213.8 ps with the hand-off SDC against
159.4 and 225.8 ps with the project's constraints; at every other level and corner the worst
setup and hold agree.

The resets ``rst_n`` and ``presetn`` of the top are bounded by a maximum delay that ignores
clock latency, which a timing model can't honour: its check arcs on these pins hold the
unit's insertion. Judge these two ports on the netlist.

Read-back check
---------------

``make views-check`` reads the views again at SS, TT and FF, each reading in a session of its
own, and fails on any port whose slack differs beyond its tolerance, or on a missing report
line or file. For each level and corner it:

* compares the abstract's signal pins with the netlist's ports;
* times the timing model, as the one instance of a wrapper with the netlist's ports, against
  the hand-off SDC of the corner, and reports each port's worst setup and hold slack;
* times the routed netlist with its SPEF against the same SDC and reports the same, with the
  worst slack at each lane's pins on the top (the lanes by their hand-off model);
* times the routed netlist against the project's constraints, with and without the credit
  above.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Tolerance
     - Reason
   * - model against netlist, each port
     - 3 ps (lane), 7 ps (top)
     - the model keeps each arc as a table over 8 slews and 5 to 8 loads, good to about 1% of
       an arc between its points; the longest port arcs are about 300 ps (lane) and 700 ps
       (top)
   * - hand-off SDC against project constraints without the credit, each port
     - 0.1 ps
     - the delays are written to 0.1 fs and the reports to 10 fs
   * - worst setup and hold slack of the netlist
     - 0.1 ps
     - or else a port path that reads less only by the credit, and never more

A port that no path constrains must read "none" on both sides. The check was seen to fail on a
lane model with a setup arc of ``miss_ready`` raised by 25 ps (model against netlist, 24.6 ps
over) and on a hand-off SDC with ``job_valid``'s maximum input delay raised by 10 ps (10.0 ps
against the project's constraints); run 026 gives the commands.
