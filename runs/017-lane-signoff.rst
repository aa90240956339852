017 Lane whole sign-off
=======================

``signoff run signoff/rfs_lane.toml --record`` on the lane of 015's third grid (M5 straps
every 1.89 um), eight cores. The first run on this layout (commit f21bd41 plus the grid)
passed every check of the design and failed only through ``signoff/pending``: the rows for the
drop and the record, written for run 012, were read before they were taken out, and the
command asks for a row to go once nothing fails under it. The second run, at commit 53e7c7b
with the rows removed, is the lane's sign-off::

  SIGNOFF PASS rfs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went into ``runs/signoff.csv``, which the next run compares within 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF, ``func``
     - +50.6 / +175.6 / +242.2 ps
   * - Hold slack, SS / TT / FF, ``func``
     - +27.1 / +20.8 / +10.9 ps
   * - Clock latency and skew at SS (the lane's own registers)
     - 276.0 ps, 47.3 ps
   * - Static drop, VDD / VSS
     - 0.344% / 0.376% (2.63 mV at the bank 0 tag macro), against 0.5%
   * - Power (workload, typical corner)
     - 79.8 mW, 62.3 mW of it in the SRAMs at their full-rate figures
   * - Coverage, lines / branches
     - 100% / 100%
   * - Mutants caught, all / control
     - 93.3% / 95.0%
   * - DRC, LVS
     - 0 violations; clean
   * - Cells, cell area, die
     - 48,698 synthesized; 13,449 um2; 42,924 um2
   * - Wall time
     - 1,980 s for the last check group

Of the 94,853 markers of the kit's stock deck, none is a violation that the command keeps. The
drop falls from 0.51% (015) to 0.38%, and its worst point is now the tag macros again, fed
through the M5 macro straps.
