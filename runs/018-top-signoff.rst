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

The second run, at commit 04b870e on fourteen cores with ``--record``, read::

  PASS  structure    7 of 7 items passed
  PASS  bench        16 of 16 items passed   (FIGURE cycles_per_window 40)
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  crossings    8 of 8 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  grid         7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed     (VDD 2.34%, VSS 2.48% against 2.5%)
  PASS  placement    4 of 4 items passed

together with lock, size, design, equiv, rtl, electrical, parasitics and corners. The drop is
fed at the 540 VDD and 495 VSS strap points under the bumps, with each lane at the 79.79 mW of
its own run. Of the DRC deck, 527,347 markers lie in 14 rules that stock blocks break too, and
the deck ran on 574 of the die's 2,867 windows.

The mutant check passed at its bars with survivors listed by the command, among them an
inverted term of the dispatcher's lane search (``rfs_dispatch.sv`` line 27), a stuck bit of a
window slot, a bit of the window's column compare, the footprint's ``job_ready`` term and the
prefetch's ``remaining`` test. They need sharper bench cases.

Open
----

* The run's timing audits are single-threaded and took about 15 minutes a mode and corner;
  macros, routing, clocks, sdc, constrained, exceptions, levels, goals and record had not
  reported when this record was written, so the run has no verdict here.
* The drop at the top is 2.48% against its 2.5% share, with no margin.
