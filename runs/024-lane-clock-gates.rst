024 Lane clock tree through sized clock gates
=============================================

The per-bank lane of run 022 reached its registers 320.9 to 349.0 ps after its clock pin,
50 ps more than the first freeze's lane, with paths 9 to 13 buffers deep. This run found the
cause and took the lane again from synthesis to detailed routing, at commit d567994 (RTL of
commit 66c470f).

Cause and fix
-------------

Traced clock paths of the placed lane showed two kinds of branch. Registers behind a clock gate
were reached through four or five buffers, the gate and three more, while ungated registers
hung ten or eleven buffers deep, several of them driving a single buffer. The RTL instantiates
every clock gate as an x1 RVT cell, and the placement flow kept all clock gates out of repair.
The change added gates with heavy loads (the W stage of each bank, the window buffers' slots
by storage group), whose 35 to 45 ps of gate delay made the gated branches the long ones, and
the tree builder padded the rest of the tree to meet them.

Trials of the clock stage alone on the same placement, each with a report of latency after
the build, gave:

.. list-table::
   :header-rows: 1

   * - Clock stage setting
     - Tree depth
     - Latency at placement (SS)
   * - as in run 022
     - 7 to 11
     - 253.6 to 325.4 ps
   * - 40 sinks a leaf within 50 um
     - 8 to 12
     - 271.8 to 344.7 ps
   * - gates sized by the tree builder in SLVT
     - 7 to 8
     - 219.0 to 279.1 ps
   * - gates sized in any flavour
     - 7 to 8
     - 219.5 to 279.3 ps

The tree builder now may size the clock gates in SLVT while it builds the tree, and the gates
are kept out of repair again after it. Of 210 gates, 182 took a larger or faster cell.

The first routing of the new tree read -28.8 ps at SS on one path: a data macro's output of
bank 0 drives its W-stage register 297 um away, and its detailed route came out 88 ps slower
than its global route. The round on extracted wires after detailed routing repaired hold
alone; it now repairs setup first, and the path met. The macro-row select register that
run 022 named is gone from the RTL at four banks (commit 66c470f), 125 cells fewer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - This run
   * - Synthesis cells, registers
     - 58,222, 23,498
     - 58,097, 23,494
   * - Clock insertion at SS (routed), skew
     - 385.9 ps, 66.6 ps
     - 302.6 ps, 55.7 ps
   * - Register clock range at SS (routed)
     - 319.3 to 385.9 ps
     - 246.9 to 302.6 ps
   * - Routed, extracted: setup at SS, hold at FF
     - +35.7, +12.9 ps
     - +54.6, +10.5 ps
   * - Routed cells, cell area, utilization
     - 87,192, 14,698 um2, 63.03%
     - 82,661, 14,308 um2, 62.14%
   * - Router violations
     - 0
     - 0

From the routing stage's log::

    first detailed route SS: setup -28.8 ps, hold 20.8 ps
    extracted SS: setup 54.6 ps (TNS 0.0), hold 33.1 ps (TNS 0.0)
    extracted FF: setup 140.6 ps (TNS 0.0), hold 10.5 ps (TNS 0.0)
    FIGURE SS insertion_ps 302.6 skew_ps 55.7 register_mean_ps 276.4

The same database was written by the clock stage before and after its SRAM clock chains moved
into one procedure shared with the top (flow/lib/clock.tcl), byte for byte. The sign-off
command was not run in this step.
