034 Release 1.1 counters: the ECO on release 1.0's routed top
=============================================================

Release 1.1 adds four event counters to the top's register file (the interface
specification's Event counters). The change was made as an ECO on release 1.0's routed top,
rebuilt by make from the frozen scripts. This record covers the runs that shaped the ECO
stage (``flow/eco/counters.tcl``), all on one build folder, before the release run.

Release 1.0 rebuilt
-------------------

After the commits that followed the tag, make took every stage of both levels again, since a
stage's stamp hashes ``flow/lib`` and its clock procedure had moved into a procedure of its
own. Every DEF from the synthesized netlist to the routed database came out as run 033's,
for the lane and for the top (the same hash with the tool's header lines taken out)::

    synth.v floorplan.def pdn.def place.def cts.def route.def   lane and top: equal to run 033

Splice
------

The patched copy is synthesized with the top's script. ``flow/eco/cones.tcl`` takes the cones
of the 160 new registers and of the 33 APB response registers from that netlist, back to
registers, ports, macros and lanes, which both netlists share by name, and the splice copies
every gate of them (2,437). The spliced netlist (``files.synth`` of the ECO's sign-off) was
proved equal to the patched RTL (``make eco-equiv``, step synthesis: ``EQUIVALENT``).

The splice first reused frozen nets whose structure matched a cone's net (88 of them, by a
digest of gate kinds and inputs down to the leaves). In the netlist that was sound, but in
the routed database the equivalence check of the layout step failed on the response bits
(``NOT-EQUIVALENT``, ``u_bridge.response_data[0]`` to ``[31]``). Signatures of the reused nets
in both showed why: release 1.0's repairs had rebuilt logic and moved names, so that
``_017343_`` in the routed database computes what ``_017344_`` computed after synthesis, and
``_017344_`` is gone. Nets are no longer reused; only registers, ports, macros and lanes are
shared, which a repair never renames.

A matching by function was also tried: signatures of 512 random leaf values, each candidate
then proved by its truth table over up to 16 leaves. It proved 49 candidates and saved 67
gates, and was dropped with the reuse. On its first try a signature was printed with
``format %x``, which keeps only the low 64 bits in Tcl, and only the equivalence check's
failure showed it.

What went wrong on the way
--------------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Seen
     - Cause and fix
   * - 1
     - Routed: SS setup -1,175.5 ps; after one repair round -443.9 ps, all on the counters
     - The patched synthesis built each 32-bit increment as a ripple of 16 OR gates, with
       70 to 125 ps a gate once placed. The RTL patch now keeps a flag per nibble that it
       holds 0xF, so the carry into a nibble is the event and the flags below it.
   * - 2
     - The new cells, left to settle on short wires (twenty rounds of each cell to the
       weighted middle of its pins), packed the register file's corner: the first detailed
       route left 27,238 violations, all within 40 to 100 um by 40 to 80 um
     - Each new cell stays at the middle of its pins, once, and is legalized there.
   * - 3
     - Repairs moved 99, then 336, then 80 of release 1.0's cells (its own buffers and gates),
       with dont_touch set on them
     - The repairs make room for their buffers by moving neighbours. Start cells are now fixed
       in their rows and dont_touch while the new cells are placed and repaired, and the
       stage counts moved start cells after every step.
   * - 4
     - A repair on wires estimated from the placement was taken back ("it cost hold slack"),
       and another buffered release 1.0's ports against estimated misses
     - Frozen paths read tens of ps worse on estimated wires than extracted. Repair now runs
       only on extracted wires, in up to three rounds with a detailed route each.
   * - 5
     - Routed: SS setup -1,693.4 ps, insertion 778.2 ps, 219.4 ps of slew at the clock pin of
       ``u_regs.job_counter[1]``
     - New flops were capped at the largest leaf's register count, so with the register
       file's leaves near that count they went to leaves across the die (``clkbuf_leaf_89``,
       at the AXI port). The cap is now eight new flops a leaf, nearest first.
   * - 6
     - A detailed route ended with 447 violations ("does not close the route")
     - The router ends a call that it finds slow; the stage calls it up to twice more and
       stops if the last route leaves any violation.

Every detailed route is followed by the routing stage's wide-wire check. On every run the
router redrew trunk-rule wires of the register tree near the register file, and the check
found bends on ``clknet_1_0_0_clk`` or ``clknet_8_6_0_clk`` (M6, for example at 54.6, 52.9 um
and 94.6, 52.3 um). Each was routed again without the rule, as the routing stage does, and no
bend remained.

Result
------

The last run of the stage, on commit 883ced5::

    splice: 160 registers and 2437 gates added, 1853 gates removed
    repaired ECO, round 1: SS setup -84.4 ps (TNS -4285.5), hold 26.8 ps
    repaired ECO, round 2: SS setup -4.7 ps (TNS -4.7), hold 26.7 ps
    repaired ECO, round 3: SS setup 3.5 ps (TNS 0.0), hold 26.7 ps
    repaired ECO, round 3: FF setup 223.5 ps (TNS 0.0), hold 9.1 ps
    FIGURE eco cells_added 2741 cells_removed 1853 cells_moved 0 cells_lost 0 nets_rerouted 5596 router_violations 0
    FIGURE SS insertion_ps 617.4 skew_ps 73.6

On that database, with the sign-off command and the project's checks:

- ``--only frozen,goals``: frozen PASS (pins, pin order, outline, placement and clock tree
  unchanged but for the 1,853 removed gates and 160 new registers that the exceptions list),
  cells added 2,741, moved 0, nets routed again 9,720 by the command's count.
- ``make eco-early``: SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and
  exceptions passed.
- ``make eco-equiv``: the spliced netlist equals the patched RTL, and the routed DEF equals the
  spliced netlist (``EQUIV PASS``).
- ``make top-scan``: 21 chains and 108,778 scan flops traced and shifted (pass).

.. list-table:: Against release 1.0's routed top (route stage, SS unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 033 build)
     - ECO
   * - Setup
     - +4.9 ps
     - +3.5 ps
   * - Hold (FF)
     - +9.0 ps
     - +9.1 ps
   * - Insertion, skew (the top's clock report)
     - 615.7 ps, 73.4 ps
     - 617.4 ps, 73.6 ps
   * - Insertion, skew at FF
     - 399.7 ps, 57.9 ps
     - 399.7 ps, 57.1 ps
   * - Cells added, removed, moved
     - n/a
     - 2,741, 1,853, 0
   * - Nets routed again (the stage's count, the command's)
     - n/a
     - 5,596, 9,720

The stage takes about four minutes on seven cores. The sign-off figures of the ECO'd top are
in run 035.
