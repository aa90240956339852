018 Top whole sign-off
======================

``signoff run signoff/sapajou_rfs.toml`` on the routed top of 016, with the lane's views and
GDS from 015 and 017. The first run (a trial on seven cores, with its own output folder) was
stopped once it had shown what the layout and the configuration lacked:

.. list-table::
   :header-rows: 1

   * - Check
     - Trial
     - Fix
   * - structure
     - 19 constant outputs and 22 unread inputs not listed
     - ``[[allow]]`` for the fixed AXI fields (one 64-byte beat a read), the word address
       bits, PENABLE, RLAST and the reserved job bits, each with its reason
   * - crossings
     - 98 crossings with no entry
     - ``[[crossing]]`` for the bridge's two synchronizers, both resets, the bridge's held words
       (qualified) and the scan inputs passed to the lanes (static)
   * - slack
     - hold in ``shift`` at SS, TT and FF, -50.2 ps from ``scan_in[16]``
     - the route stage times the scan inputs for hold with 20 ps of margin
   * - lvs
     - 15,314 n-wells without a tap
     - the route stage fills every row
   * - grid
     - 94 supply pins on no net (the trunk's and repair's cells)
     - ``global_connect`` after the fill

The second run, at commit 04b870e on fourteen cores with ``--record``, is the top's
sign-off::

  SIGNOFF PASS sapajou_rfs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went into ``runs/signoff.csv``. The ``levels`` check found the lane's run of 017
PASS on the same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / FF, ``func``
     - +31.4 / +225.2 ps
   * - Hold slack, SS / FF, ``func``
     - +20.7 / +1.2 ps
   * - Clock arrival at the top's registers, SS / TT / FF
     - 577.9 / 450.4 / 381.1 ps
   * - Static drop, VDD / VSS
     - 2.34% / 2.48% against 2.5%, fed at the 540 VDD and 495 VSS strap points under the bumps
   * - Power (workload, typical corner)
     - 432.9 mW, 408.7 mW of it in the SRAMs (the lanes at 79.79 mW each, their own run's)
   * - Coverage, lines / branches
     - 100% / 100%
   * - Mutants caught, all / control
     - 86.7% / 90.0%
   * - Bench
     - 12 runs pass, ``cycles_per_window`` 40
   * - DRC, LVS
     - 0 violations; clean
   * - Cells, cell area
     - 45,686 synthesized; 10,732 um2 in the sign-off's count
   * - Wall time
     - 8,348 s; the single-threaded timing audits take about 15 minutes a mode and corner

Of the DRC deck, 527,347 markers lie in 14 rules that stock blocks break too, and the deck ran
on 574 of the die's 2,867 windows (``--seed`` draws others).

The mutant check passed at its bars with survivors listed by the command, among them an
inverted term of the dispatcher's lane search (``rfs_dispatch.sv`` line 27), a stuck bit of a
window slot, a bit of the window's column compare, the footprint's ``job_ready`` term and the
prefetch's ``remaining`` test. They need sharper bench cases.

Open
----

* Hold at FF is +1.2 ps and the drop on VSS 2.48% against 2.5%: both pass without margin.
* Flat insertion is 643.8 ps against 650 ps (016).
