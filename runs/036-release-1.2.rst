036 Release 1.2: the counters in the top's sources, reset repairs, both levels signed off
========================================================================================

``make signoff SIGNOFF_FLAGS="--record -j 6" CPUS=7-14 TOP_CPUS=8-14`` ran on a new checkout of
commit 5334981 with an empty build folder and an empty home. It built both levels from their
RTL to GDS, signed off the lane and the top, and then ran the own checks. It ended with exit 0
after 4 h 12 min (lane layout and views about 10 min, lane sign-off 71 min, top layout 10 min,
top sign-off 2 h 38 min, own checks 12 min)::

    SIGNOFF PASS rfs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sapajou_rfs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed, and ``signoff/pending`` was empty. The run wrote both levels' figures to
``runs/signoff.csv`` (``--record``).

Before the run
--------------

The event counters of release 1.1 were merged into ``rtl/``, ``tb/`` and ``model/`` from the
ECO's patches (commit 9f780e8), and the top was laid out again from its sources. The RTL then
took four repairs (commit f5d1165):

- The APB bridge's request rises only while the APB reset synchronizer's output is high, so
  a setup phase that ``presetn`` cuts raises no request. Before, the two ``pclk`` flops
  behind the synchronizer left the handshake out of reset for two edges, and the write was
  carried out. The bench's new cases (``test=reset_apb``, 13 fall times from 1 ps to
  4.75 ns) read 0x8d96becd from REF1_WM0 on the earlier RTL and 0 on the repaired one.
- The bridge's response flops and the register write enable select on the registered top
  reset alone, and the job queue accepts on ``job_open``. Before, 33 response flops, the
  write enable and the job queue's accept took the core reset synchronizer's asynchronous fall
  as data. The own check ``reset-data`` fails on the earlier RTL (2,656 register bits reached
  from ``core_reset_sync_n``) and passes on the repaired one (one bit from each
  synchronizer, ``miss_event`` and ``u_bridge.request``).
- The lane's ``fill_has_entry`` and the L2's four assertions wait until their reset, a
  register of the top, has been applied once. From random starts (seeds 1 to 12 of
  ``+verilator+rand+reset+2``) the earlier RTL fired one of them at the first edge from 8 of
  12 starts; the bench's three reset runs now start that way.
- Flat timing derates all 60 SRAMs by 10% and measures the derate on every instance. Without
  the lanes' derate it reports 48 SRAMs at 1.05 late, 0.95 early and 1.00 on setup, and fails.

The first layout of the merged top failed two sign-off items in a partial run (slack,
electrical, clocks): setup repair at placement had taken out ``m_axi_rvalid``'s port buffer
(``port_buffers``), and an L2 tag macro hung straight on a leaf of 24 registers took that
leaf's clock-pin slew to 62.3 ps at TT, against 60. The top's repairs now note the input
ports that have a buffer and put back those they took out, and every L2 macro hangs on the
register tree through one buffer at least (commit edea497). The partial run on that layout
passed electrical, slack and clocks; this run's DEFs are the same, byte for byte.

Lane
----

The lane's RTL changed only in the assertion, which synthesis leaves out. Its synthesized
netlist and routed DEF are those built from release 1.0's sources (route DEF SHA-256
a84baeb7047589d3...), and its figures are run 033's::

    SIGNOFF PASS rfs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.050072 hold_slack_ns=0.008491 ...

The lane's sign-off took 71 minutes, against 39 in run 035.

Top
---

The top's synthesized netlist and its DEFs from the floorplan to the routed database are
those of the partial run on commit edea497 (route DEF SHA-256 728c1de225d8049c...). From the
top's sign-off report::

    PASS  equiv        6 of 6 items passed, 120 s
    PASS  bench        16 of 16 items passed, 1396 s
    PASS  rtl          7 of 7 items passed, 1680 s
    PASS  coverage     3 of 3 items passed, 1786 s
    PASS  gatesim      24 of 24 items passed, 1816 s
    PASS  crossings    8 of 8 items passed, 3684 s
    PASS  mutants      2 of 2 items passed, 3808 s
    PASS  slack        42 of 42 items passed, 5161 s
    PASS  drc          3 of 3 items passed, 6514 s
            note: the deck ran on 596 of the die's 2976 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 7586 s
    PASS  ir           2 of 2 items passed, 8710 s
    PASS  routing      6 of 6 items passed, 9269 s
    figures: bench_cycles_per_window=39 synth_cells=46921 ... power_mw=428.49 period_ns=0.952
      setup_slack_ns=0.004938 hold_slack_ns=0.00189 timed_endpoints=71332 ...

The gate-level runs pass from every start, the synthesized netlist's included, where release
1.1's spliced netlist had failed from start 3 on the lane assertion. The worst setup path is a
lane 0 miss request into the L2's first stage (``u_lane0/miss_valid`` to ``u_l2.r1[47]``,
+4.9 ps at SS), and the worst hold path the dispatch's job bits into lane 0 at FF (+1.9 ps),
both across the lane boundary and timed by the lane's models. Flat timing reads those
boundaries with more to spare (+25.0 ps setup at SS, +11.7 ps hold at FF).

.. list-table:: Against releases 1.0 and 1.1 (runs 033 and 035, same kit, same checks)
   :header-rows: 1

   * - Figure
     - Release 1.0, run 033
     - Release 1.1, run 035
     - Release 1.2, this run
   * - Setup, worst mode and corner (sign-off)
     - +27.8 ps
     - +21.1 ps
     - +4.9 ps
   * - Hold, worst (sign-off, FF)
     - +6.6 ps
     - +8.0 ps
     - +1.9 ps
   * - Flat setup between registers; across lane boundaries (SS)
     - +7.4 ps; +5.8 ps
     - +4.4 ps; +5.0 ps
     - +8.0 ps; +25.0 ps
   * - Flat hold (FF)
     - +10.4 ps
     - +9.6 ps
     - +9.5 ps
   * - Flat insertion and skew, SS
     - 615.7 ps, 98.0 ps
     - 617.4 ps, 99.6 ps
     - 606.8 ps, 82.9 ps
   * - Static drop, worst rail
     - 2.35%
     - 2.35%
     - 2.35% (16.45 mV)
   * - Power on the workload, TT (estimate)
     - 428.7 mW
     - 429.0 mW
     - 428.5 mW
   * - Cells synthesized, placed (top)
     - 48,383, 71,648
     - 49,210, 72,536
     - 46,921, 69,506
   * - Mutants, all and control; coverage
     - 93.3%, 100%; 100%, 100%
     - 93.3%, 100%; 100%, 100%
     - 93.3%, 100%; 100%, 100%

The flat figures of runs 033 and 035 were taken with the lanes' SRAMs at 5%; those of this run
with every SRAM at 10%. The sign-off margins at the lane boundary are the thinnest of the three
releases, since the top's repairs met the lanes' models with little in hand; they pass, and no
change was made for them.

Own checks
----------

::

    SCAN PASS: 4 chains, 5890 shift cycles             (lane, 23,494 scan flops)
    SCAN PASS: 21 chains, 5890 shift cycles            (top, 108,778 scan flops with its lanes)
    BENCH PASS                                         (four-state reset check)
    RESET DATA PASS: 2 synchronizers, none reaches more than one register bit as data
    L2 LATENCY PASS: 7 cycles against at most 9
    VT SHARE PASS: SLVT 6.0% of cells, at most 35%
    UTILIZATION PASS: 62.35% against 63% +- 2
    FLAT TIMING PASS SS func, SS shift, FF func, FF shift

``make views-check`` on the same layout (the main build, same DEFs) read both levels' views
back at SS, TT and FF with every port within its tolerance.

Not run
-------

The sign-off command's ``--release`` bars were not run: the command refuses them beside
``--record``, and a second whole run of both levels did not fit before the end of the session.
Run 037 ran them later on this run's built files.
``.ci/run`` was not run on a clean clone of this commit; its items were run one by one on the
main build (``top-check``, ``top-early``, ``reset-data``) or inside this run.
