019 Sign-off from a clean checkout
==================================

``make signoff`` on a new clone of commit 30ec0bb, beside the repository, with an empty build
folder and an empty ``HOME``. It rebuilt the lane from synthesis to GDS and its views, ran the
lane's whole sign-off, rebuilt the top from synthesis to GDS, ran the top's whole sign-off and
then the own checks. It ended with exit status 0 after 9,198 s on fifteen cores::

  SIGNOFF PASS rfs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sapajou_rfs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs also passed ``record``, which compares their figures with ``runs/signoff.csv``
(runs 017 and 018) within 2%. The flow repeats exactly at its pinned thread counts, so every
figure below equals the earlier run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (017)
     - Lane (019)
     - Top (018)
     - Top (019)
   * - Setup slack, SS ``func``
     - +50.6 ps
     - +50.6 ps
     - +31.4 ps
     - +31.4 ps
   * - Hold slack, FF
     - +10.9 ps
     - +10.9 ps
     - +1.2 ps
     - +1.2 ps
   * - Static drop, worst rail
     - 0.376%
     - 0.376%
     - 2.478%
     - 2.478%
   * - Power
     - 79.8 mW
     - 79.8 mW
     - 432.9 mW
     - 432.9 mW
   * - Mutants caught, all / control
     - 93.3% / 95.0%
     - 93.3% / 95.0%
     - 86.7% / 90.0%
     - 86.7% / 90.0%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

The routed top's DEF hashes to ``1bccd463...`` and the lane's to ``b876a75e...`` in this build.
Stage times were about 5 minutes for the lane's flow and 4 for the top's. The two sign-off
runs took about 23 minutes and 118 minutes, most of the latter in single-threaded timing
audits.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lane-scan``
     - 4 chains, 22,730 scan flops, 5,699 shift cycles, no mismatch
   * - ``top-scan``
     - 21 chains, 105,110 scan flops (lanes included), no mismatch
   * - ``l2-latency``
     - 7 cycles against at most 9
   * - ``vt-share``
     - SLVT 6.3% of cells (top 9.0%, lane 5.6%), against at most 35%
   * - ``lane-utilization``
     - 62.84% against 63% within 2 points
   * - ``flat-timing``
     - SS ``func`` between registers setup +15.7 ps, hold +22.2 ps; FF hold +9.7 ps;
       insertion 643.8 ps (SS) and 461.0 ps (FF); skew 93.1 and 87.3 ps; all four sessions
       pass

The four-state reset check was not among the own checks of this run. It was run on its own
(pass), and ``make signoff`` and ``make check`` now include it as ``xreset`` (commit
faaba43), which was seen to fail with 51 unknown control outputs on a copy of the APB bridge
whose PSLVERR register has no reset.

What the run found
------------------

The top's synthesis stamp hashed the lane's abstract and ideal-clock model before they
existed, so the stamp of a clean build lacked them and a second ``make`` redid synthesis.
Synthesis now waits for those views (commit 8abbd12). In the clean build the next ``make
top-gds`` redid synthesis once, wrote the same netlist, and rebuilt nothing after it. A
third one did nothing.

The DRC deck ran on 91 of the lane's 451 windows and 574 of the top's 2,867, as the command
samples them. The kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
pins, and the lane's GDS was traced to its pins and not inside at the top. Paths and power
that touch the SRAMs rest on their typical-only models and are estimates.

Bench changes after this run
----------------------------

The benches gained checks for the mutant survivors of this run and the protocol model's
cases 3 and 5 (commits e54a53a to 4dd43a0). Commit 68a6cf9 then moved the hold, accept and
release sequence of cases 1 and 3 into one task, after which ``test=cases`` and
``test=directed`` print the same lines as before in the four-state simulator and the top's
lock, design and bench checks pass again. The layout is untouched by them, so they were
checked with the sign-off command's function checks alone, on the same build:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Result
   * - ``rfs_lane``
     - lock, design, bench, coverage, mutants (commit da3a31b)
     - pass; coverage 100% / 100%; mutants 93.3% / 100% (survivors 8 and 11, which no output
       shows)
   * - ``rfs_lane``
     - gatesim (commit 896075d, on this run's netlists)
     - pass, 24 of 24
   * - ``sapajou_rfs``
     - lock, design, bench, coverage, mutants (commit 896075d)
     - pass; coverage 100% / 100%; mutants 90.0% / 95.0%; ``cycles_per_window`` 40
   * - ``sapajou_rfs``
     - gatesim (commit 896075d, on this run's netlists)
     - pass, 24 of 24
   * - ``sapajou_rfs``
     - lock, design, bench, coverage, mutants (commit 4dd43a0)
     - pass; coverage 100% / 100%; mutants 90.0% / 100%; ``cycles_per_window`` 40
   * - ``sapajou_rfs``
     - gatesim (commit e2445a9, the same bench, on this run's netlists)
     - pass, 24 of 24

At the top, four of this run's six survivors were caught by the bench of commit 896075d and
two are shown to change no output (doc/verification.rst, Mutant survivors). That bench let
two mutants of the prefetch walker through that this run had caught in ``test=planes``: 7
(``rfs_prefetch.sv`` line 55, a pointer bit of ``held_ty0`` stuck at 1) and 106 (line 134,
the next value of ``loaded`` stuck at 1 out of reset, which stops the look-ahead). Both had
been caught there only by the rule that each tile of the 2048-wide area is read once, which
failed on the unchanged design with seed 3, since an L2 set that five tiles share must evict.
The workload run now fails when the worst lane needs more than the specification's 64 cycles
per window, which catches 106 (lane 1 at 73 cycles). Mutant 7 changes only which tiles the
look-ahead skips, and is listed as a survivor that no port shows. The three survivors left at
the top (2, 7 and 20) are all of that kind.
