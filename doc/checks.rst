Own checks
==========

The sign-off command measures most of the specification's targets. The checks below cover
what it leaves out: equivalence of the last netlist of each level's flow in continuous
integration, the L2 hit latency, the top's use of its reset synchronizers as data, the SLVT
share, the routed lane's utilization, the insertion delay and skew across both levels, and flat
timing across both levels. Each runs from make, prints a ``FIGURE`` line
and exits 1 on a miss. A check that finds nothing to read fails as well.

Three variables of the Makefile name what the checks read of the top: its build folder
(``TOP_CHECK_BUILD``, ``build/sapajou_rfs``), the root of the sources whose file lists the
simulator checks read (``TOP_CHECK_SOURCE``, ``.``) and its sign-off folder
(``TOP_CHECK_SIGNOFF``, ``build/signoff/sapajou_rfs``). Each check prints a ``reads`` line for
every file it reads and fails on a missing one, and with a copy of the sources named as the
root the simulator checks also fail on a file of the checkout's ``rtl/``, ``tb/`` or
``model/``. Each own check and the clock-tree target was seen to fail with an empty folder
named in place of its input.

In ``make check``, a miss of an own check that ``signoff/pending`` lists under the check's
name (the first word of its row) prints ``LISTED MISS`` with the row and does not fail the
target, as the sign-off command treats its own rows; ``make signoff`` takes no such row. With
the ``flat-timing`` row removed from a copy of the list, the same miss printed ``CHECK FAILED
flat-timing`` and the target exited 2, and with the row it printed the row and exited 0.
The target now runs its steps side by side. On one core, with every step but two emptied and
databases of an earlier design, a missing top netlist printed ``LISTED MISS top-equiv`` and
its step passed, while the lane's early sign-off failed on constraints naming ports that the
old database lacks, printed ``CHECK FAILED lane-early``, and the target exited 2 after
printing both steps' logs.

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
   * - ``reset-data``
     - ``flow/checks/reset_data.py``
     - the top's RTL files of ``designs/sapajou_rfs.json``
     - at most one register bit other than plain copies per synchronizer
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
   * - ``flat-timing``
     - ``flow/checks/flat_timing.tcl``
     - both levels' final netlists and parasitics, flat, at SS and FF in both modes
     - setup and hold met, every loaded net annotated, every SRAM derated by 10%, insertion at
       most 650 ps, skew at most 120 ps
   * - ``views-check``
     - ``flow/checks/views_check.tcl``, ``flow/checks/views_compare.tcl``
     - both levels' hand-off views at SS, TT and FF, and the project's constraints
     - each port's slack on the timing model and on the routed netlist within the tolerances
       of the integration notes, and the hand-off SDC's slack equal to the project's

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

The top's DEF is proven in two steps, and both must pass. The synthesized netlist is proven
equal to the RTL, with registers free to be matched by behaviour, and then the DEF's netlist
is proven equal to the synthesized netlist register by register. The DEF has to be made from
that synthesized netlist, or the second step fails. In one step from the RTL, the checker
found no relation between the registers of the per-bank top's routed netlist and ended
undecided after 686 s. The registers named in its report (``u_shear.gamma_bias_4[13:0]`` and
``u_shear.gamma_sum_5[13:0]``) are removed by synthesis because nothing reads them, and the
synthesized netlist without them is proven equal to the RTL, so they were not the cause. The
routed netlist differs from the synthesized one by about 23,000 hold and rebuffering cells,
32 remapped gates and the clock tree, and only the routed netlist stops the single search. On
two cores the two steps take 19 s and 5 s, about a minute in all with writing the DEF as
Verilog. The top's crossings and pulses are left to the sign-off command in either form,
since it has two clocks. The lane keeps its single step, which passes in 29 s on the
per-bank lane's clock tree DEF.

When a DEF is written as Verilog, a net that carries a port bit's name without reaching that
port would join the port. The placed lane has one (a constant net that synthesis named after
the tied ``scan_out[3]``), so such nets are renamed first.

To see the check fail, we changed one AND2 cell (instance ``_052197_``) of a copy of the lane's
synthesized netlist into an OR2 and passed it by ``EQUIV_NETLIST``. The checker found the
netlists different after 127 s, first at the address input of the bank 0 tag macro, and the
target exited 1. At the top, the same change to cell ``_050863_`` in a copy of the routed DEF
failed the second step after 5 s at lane 1's ``miss_ready``, and in a copy of the synthesized
netlist it failed the first step after 10 s at the same pin.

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

Resets as data
--------------

The top has two reset synchronizers, instances of ``rfs_reset_sync``: ``core_reset_sync_n``
from ``rst_n`` on ``clk`` and ``apb_reset_sync_n`` from ``presetn`` on ``pclk``. Their outputs
fall with the reset pin at any time and rise on a clock edge. A register that takes such an
output as data can see it change inside its setup window. One flop resolves to one value, but
several flops that take the same fall can resolve differently, and a multi-bit value is then
left as a mix of old and new bits.

The script reads the top's RTL files as ``designs/sapajou_rfs.json`` lists them, from the tree
that ``RESET_DATA_SOURCE`` names (``TOP_CHECK_SOURCE`` unless set), and elaborates them in full
with yosys, lanes included, with assertions left out. Every instance of ``rfs_reset_sync`` keeps
its boundary, and from its ``rst_sync_n`` the script walks forward through combinational logic
to every register input other than the clock and the asynchronous set and reset:

- D, enable and synchronous reset all count as data.
- Bitwise gates and multiplexer data inputs are followed bit by bit, and other operators from
  any input bit to every output bit, so the count can only be too high.
- Kit cells and SRAM macros are black boxes whose pins are taken from their Liberty. A clock
  pin or a pin of the cell's clear or preset ends the walk. Any other input of a flop, latch or
  clock gate counts as one bit, and each input bit of an SRAM counts as one bit. A
  combinational cell passes every input to every output.
- A memory write counts every word of each column it reaches.
- The lane inputs that the walk crosses are listed.

Each synchronizer may reach at most one register bit that is not a plain copy. A plain copy
is a register whose D is the synchronizer output through buffers and inverters alone, with no
enable or synchronous reset (``top_reset_n``, ``l2_reset_n``, ``lane_reset_n[3:0]``,
``bridge_reset_stage``). We exempt these because a copy carries nothing but the reset and is
itself the synchronous reset of its own group of registers. A copy that resolves a cycle late
moves that group's reset by a cycle, and no value is built from bits of two cycles. The output
ports gated by a synchronizer output (``job_ready``, ``win0_valid`` to ``win3_valid``,
``m_axi_arvalid``, ``m_axi_rready``, ``apb_pready``) hold no state and are only listed.

For each reset the check prints the registers it reaches, then one line such as ``FIGURE
reset_data_bits apb_reset_sync_n 1 core_reset_sync_n 1``, and exits 1 with ``RESET DATA FAIL``
when a reset reaches more than one bit. It also fails on a missing file, a yosys error, a
design without a synchronizer, and when no register is reached at all. It takes about 25 s of
one core and writes the netlist and yosys's log to ``build/checks/reset_data/``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_reset_sync_n``
     - ``apb_reset_sync_n``
     - Outcome
   * - commit f5d1165
     - 6 copy bits, 1 other (``miss_event``)
     - 1 copy bit, 1 other (``u_bridge.request``)
     - pass
   * - commit 9f780e8
     - 6 copy bits, 2,656 other
     - 1 copy bit, 0 other
     - fail

On the current RTL, ``miss_event`` registers the AR handshake after the port's gating and
``u_bridge.request`` takes the APB synchronizer on its rise, one flop each. On the RTL of
commit 9f780e8, exported with ``git archive`` and named by ``RESET_DATA_SOURCE``, the check
failed. There the core synchronizer reached the bridge's ``response_data[31:0]`` and
``response_error``, all ten register arrays of ``u_regs`` (2,422 bits) with its four event
counters and error registers through the write enable, and ``u_queue.count``,
``input_valid``, ``job_open`` and ``job_event`` through the job queue's accept. In a copy of
the current RTL with ``lane_reset_n`` taken straight from the synchronizer, it failed with
3,417 bits behind the ``rst_n`` inputs of all four lanes. With an empty folder named as the
source it failed on the first missing file, and with the synchronizer module renamed it failed
with ``no instance of rfs_reset_sync``.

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

No layout had a clock tree when it was written. On the placed netlists of both levels without
parasitics it found all 104,914 sinks (60 of them macros) without a tree and failed, with an
insertion delay of 20,889.5 ps and a skew of 5,881.1 ps on ideal wires from the clock port's
driver. The flat timing check below now measures insertion and skew with the extracted
parasitics of both levels, and ``make signoff`` runs that one. ``clock-tree`` stays for a
layout without parasitics, where it fails with ``no parasitics`` and gives the estimate (on
the routed top 471.2 ps and 185.2 ps on pin loads alone).

Flat timing
-----------

The sign-off command times the top with each lane as its timing model. This check times the
whole unit flat instead. It links the lane's routed netlist (``build/views/rfs_lane/rfs_lane.v``)
under the top's final netlist, which is written from ``build/sapajou_rfs/route.odb``, so the
four instances ``u_lane0`` to ``u_lane3`` are expanded. It reads the top's SPEF and the
lane's SPEF once for each instance (``read_spef -path``), then the mode's constraints with the
clocks propagated, and the parasitics once more so that the port loads are timed with the
wires, as the top's sign-off does. Each session loads the kit's Liberty of one corner and the
SRAM views, because several corners in one session would mix their clock latencies. The four
sessions (SS and FF, ``func`` and ``shift``) run one after the other on cores 0 to 3 with four
threads, and each log ends with its wall time.

The SRAMs have a typical view only, so each level's constraints derate its own SRAMs by 10%,
on both sides of their delays and on the late side of their checks. The top's constraints name
only the top's 12 SRAMs, because the top's sign-off reads the lanes as timing models. The
session therefore derates the lanes' 48 SRAMs itself: every master whose Liberty file does
not name the session's corner takes the same 10%. It then measures every SRAM instance as
timed, its first clock-to-output arc late and early and the setup time at its worst input,
each against the library's figure. A ratio more than 0.002 away from 1.10 (late), 0.90
(early) or 1.10 (setup) fails the check.

For each session, ``build/checks/flat/CORNER_MODE/`` receives:

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``slack.txt``
     - setup and hold WNS and TNS for each capture clock
   * - ``setup_paths.txt``, ``hold_paths.txt``
     - the worst 20 paths of each clock, with the clock paths expanded
   * - ``setup_lane_boundary.txt``, ``hold_lane_boundary.txt``
     - the worst 20 paths that start in a lane and end outside it, or the other way round
   * - ``annotation.txt``, ``unannotated.txt``
     - the tool's annotation report, and the nets that fail the check
   * - ``clock.txt``
     - insertion delay and skew for each clock root, over every register and SRAM clock pin
   * - ``sram_derate.txt``
     - the three ratios of every SRAM instance

A driver without a load (the unused bits of the SRAM outputs, spare adder outputs) carries no
path and is not counted, and neither is the net of a top port. Any other unannotated or partly
annotated net fails the check. The insertion and skew limits are taken from a ``[[goal]]`` of
the top's limits file whose figure names the flat insertion or skew, and are otherwise the
specification's 650 ps and 120 ps. Each session prints one line such as
``FIGURE flat SS func setup_wns_ps ... hold_wns_ps ... insertion_ps ... skew_ps ...`` and exits
1 on negative slack, a limit missed, an unannotated net, an SRAM without its derate, or an
input that is missing or a report that cannot be read.

The slack that is judged is that of the paths from a register or SRAM to a register or SRAM,
on either level. Port budgets count from the registers' mean clock arrival, and in one flat
session that mean takes in the lanes' 90,920 registers as well as the top's 14,109, so a port
path there is timed against another reference than the top's sign-off uses. The session
reports the worst slack with the ports (``with ports: ...``) and leaves them to each level's
sign-off. ``clock.txt`` also gives the arrivals of the top's registers and SRAMs and of each
lane's, apart.

The top is not routed yet, so the check was developed in run ``flat_dev``
(``build/flat_dev/``) on the top's clock-tree database, built against an older lane abstract,
and the lane's routed views. That run has no top SPEF and sets ``FLAT_DEVELOPMENT=1``, which
lets the top's wires go unannotated and labels the figures ``flat_development``; without the
flag the same run fails with ``no top parasitics``. The top's wires carry only pin loads, so its
paths and its clock tree are optimistic here, and these figures are estimates:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Boundary setup, hold (ps)
     - Insertion (ps)
     - Skew (ps)
     - Wall (s)
   * - SS ``func``
     - 29.7
     - -47.6
     - 145.1, 11.3
     - 509.9
     - 172.1
     - 19
   * - SS ``shift``
     - 798.4
     - -47.6
     - 9154.0, 11.3
     - 509.9
     - 172.1
     - 27
   * - FF ``func``
     - 219.0
     - -57.6
     - 316.9, -13.7
     - 318.1
     - 101.3
     - 21
   * - FF ``shift``
     - 868.2
     - -57.6
     - 9345.8, -13.7
     - 318.1
     - 101.3
     - 15

Every session fails. The worst hold paths are inside the top (an L2 line register into an L2
data macro), and at FF 13.7 ps of hold is missing across the lane boundary. The clock's skew
at SS comes from its 104,829 sinks arriving between 337.8 and 509.9 ps. The flat design has
352,961 cells and 104,914 clock sinks (60 SRAMs), and every lane net with a load was annotated.
Of the 74,400 unannotated drivers, 857 are top ports, 3,378 have no load and 71,062 are top
wires, and 897 lane outputs are annotated only on their lane side.

To see the check fail we ran SS ``func`` on run ``flat_dev`` as follows:

.. list-table::
   :header-rows: 1

   * - Input
     - Printed
   * - lane SPEF for ``u_lane0`` to ``u_lane2`` only (``FLAT_SPEF_LANES``)
     - ``FLAT TIMING FAIL SS func: 72813 nets unannotated, first u_lane3/_051619_/Y; ...``
   * - no top SPEF and no development flag
     - ``FLAT TIMING FAIL SS func: no top parasitics``
   * - lane netlist missing
     - ``FLAT TIMING FAIL SS func: no file build/flat_dev/missing/rfs_lane.v``
   * - clock period 900 ps in a copy of the constraints (``FLAT_CONSTRAINTS``)
     - ``FLAT TIMING FAIL SS func: setup -22.3 ps; ...`` (``clk`` WNS -22.3 ps, TNS -732.2 ps)

Each target exited 1.

On the routed top (run 016) every lane output's net is annotated on both sides of its pin,
and 3,182 drivers without a load are the only unannotated ones. All four sessions pass:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup, between registers (ps)
     - Hold, between registers (ps)
     - With ports, setup / hold (ps)
     - Boundary setup, hold (ps)
     - Insertion (ps)
     - Skew (ps)
   * - SS ``func``
     - 15.7
     - 24.1
     - -3.8 / 17.1
     - 48.1, 42.9
     - 639.7
     - 88.9
   * - SS ``shift``
     - 689.7
     - 24.1
     - 666.4 / -69.3
     - 8686.6, 42.9
     - 639.7
     - 88.9
   * - FF ``func``
     - 370.7
     - 9.2
     - 198.3 / 6.9
     - 256.6, 17.8
     - 453.9
     - 80.2
   * - FF ``shift``
     - 817.5
     - 9.2
     - 795.2 / -38.7
     - 9055.2, 17.8
     - 453.9
     - 80.2

The misses with ports are ``m_axi_arvalid`` against the flat mean in ``func`` and
``scan_in[16]`` into its chain's first flop in ``shift``. A session takes about 22 s and
1.5 GB. With a 900 ps clock in a copy of the constraints, SS ``func`` reads -36.3 ps between
registers (TNS -506.0 ps) and fails.

The figures above and in the results below were taken before the session derated the lanes'
SRAMs. Their delays then took the cells' 5%, about 11 ps less each way on a clock-to-output
arc of 218 ps, and their setup times no derate at all. ``FLAT_SRAM_DERATE=0`` leaves the
session's derate out, as the check then was. On the top laid out again with the event
counters in its sources (routed DEF ``728c1de2``), and the lane of the same build, SS ``func``
then printed::

   typical-only SRAMs: 60 instances of 4 masters, 48 without the 10% derate
   FLAT TIMING FAIL SS func: 48 SRAMs without the 10% derate, first u_lane0/g_bank[0].u_bank.g_row[0].u_data_high.u_macro fakeram7_64x256 late 1.050 early 0.950 setup 1.000

and exited 1, with the same slack, insertion and skew as the run with the derate. In that run
all 60 SRAMs read 1.100, 0.900 and 1.100, and every session passed, each in 86 to 92 s on
one core:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup, between registers (ps)
     - Hold, between registers (ps)
     - With ports, setup / hold (ps)
     - Boundary setup, hold (ps)
     - Insertion (ps)
     - Skew (ps)
   * - SS ``func``
     - 8.0
     - 28.4
     - 8.0 / 28.4
     - 25.0, 49.2
     - 606.8
     - 82.9
   * - SS ``shift``
     - 710.3
     - 28.4
     - 682.8 / 28.4
     - 8746.2, 49.2
     - 606.8
     - 82.9
   * - FF ``func``
     - 107.9
     - 9.5
     - 107.9 / 9.2
     - 240.2, 11.7
     - 412.8
     - 84.8
   * - FF ``shift``
     - 828.9
     - 9.5
     - 803.7 / -10.7
     - 9082.1, 11.7
     - 412.8
     - 84.8

The worst setup path lies inside the top's warp setup (``u_shear``), and the worst hold at FF
between two bits of the L2's fill register. The misses with ports are ``scan_out[17]`` and
``scan_out[16]`` in ``shift``, which the top's sign-off judges.

Results
-------

Runs on the databases of run 033 (commit e40f4f0, both levels signed off), with the check
scripts of that commit.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Figure
     - Outcome
   * - ``lane-equiv``
     - ``build/rfs_lane/route.def``, 23,494 scan flops
     - proved in 19 s
     - pass
   * - ``top-equiv``
     - ``build/sapajou_rfs/route.def`` through the synthesized netlist
     - proved in two jobs (14 s and 2 s)
     - pass
   * - ``lane-scan``, ``top-scan``
     - routed DEFs; 4 chains of the lane, 21 of the top with the lanes
     - 5,890 shift cycles, 23,494 and 108,618 flops
     - pass
   * - ``xreset``
     - top RTL in the four-state simulator
     - no unknown after reset
     - pass
   * - ``l2-latency``
     - top RTL, 24 L2 hits on lane 1, no AXI read
     - 7 cycles (at most 9)
     - pass
   * - ``vt-share``
     - top routed (12.1% SLVT of 71,648 cells), lane routed (5.0% of 78,631) four times
     - 6.3% (at most 35%)
     - pass
   * - ``lane-utilization``
     - ``build/rfs_lane/route.def``, 83,311 cells
     - 62.35% (63% within 2 points)
     - pass
   * - ``flat-timing``
     - both routed netlists with their SPEF, SS and FF, ``func`` and ``shift``
     - SS: setup +7.4 ps, hold +27.5 ps, insertion 615.7 ps, skew 98.0 ps; FF: hold +10.4 ps
     - pass
   * - ``views-check``
     - hand-off views of both levels at SS, TT and FF
     - see run 033
     - pass
