Lane port budgets
=================

One set of port budgets holds for all four copies of ``rfs_lane``. Each budget is the part
of the 952 ps period that the top takes, counted from the mean clock arrival at the
registers, and the lane gets the rest less the 30 ps setup uncertainty. The early side of
every budget is 0 ps, since a top register may stand right at a lane pin.

Wire and register figures
-------------------------

A register at SS with the 5% derate gives its output after about 60 ps. A repeated wire on M6
with BUFx12f every 65 um costs about 0.55 ps per um, and on M4 with BUFx12f every 100 um
about 0.6 ps per um (the wire run in the run table: a register and 400 um of wire time at
263 ps on M6 and 285 ps on M4). We take 0.6 ps per um, so that a wire may bend and share the
channel. The clock skew between a top register and a lane register is planned at 80 ps, and a
budget allows half of it, since both sides count from their mean arrival.

Distances come from the floorplan of the die (598 x 460 um, lanes 106 um high in one column
at x 187 to 592 with 12 um channels). The L2 strip middle, which holds the request and fill
registers, is about 250 um from lanes 0 and 3. The job queue and the invalidate and drain
control at the south end of the top column are up to 450 um from lane 3's west edge.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's path
     - Top needs (ps)
     - Budget (ps)
     - Lane keeps (ps)
   * - ``fill_valid``, ``fill_addr``, ``fill_data``, ``fill_error`` (in)
     - fill register R6, 250 um to the lane's fill input register R7
     - 60 + 150 + 40 = 250
     - 400
     - 522
   * - ``miss_valid``, ``miss_addr`` (out)
     - 250 um, four-port arbitration and a 4:1 choice (120), setup (25), into R1
     - 150 + 120 + 25 + 40 = 335
     - 400
     - 522
   * - ``miss_ready`` (in)
     - admission and grant from registers (160), 250 um
     - 60 + 160 + 150 + 40 = 410
     - 450
     - 472
   * - ``job_valid``, ``job_data`` (in)
     - queue head and its 4:1 read (40), 450 um
     - 60 + 40 + 270 + 40 = 410
     - 450
     - 472
   * - ``job_ready`` (out)
     - 450 um, round-robin dispatch and queue pop (100), setup (25)
     - 270 + 100 + 25 + 40 = 435
     - 450
     - 472
   * - ``rst_n`` (in)
     - the lane's reset register, placed within 50 um of the pin
     - 60 + 30 + 40 = 130
     - 200
     - 722
   * - ``invalidate`` (in)
     - invalidate control, 450 um
     - 60 + 270 + 40 = 370
     - 400
     - 522
   * - ``idle`` (out)
     - 450 um, the AND of all idle flags (40), setup (25)
     - 270 + 40 + 25 + 40 = 375
     - 400
     - 522
   * - ``win_valid``, ``win_data`` (out)
     - the top's output budget of 380 ps, the port buffer and the reset AND (40), 10 um
     - 380 + 40 + 6 = 426
     - 440
     - 482
   * - ``win_ready`` (in)
     - the top's input budget of 380 ps, the port buffer (25), 10 um
     - 380 + 25 + 6 = 411
     - 440
     - 482
   * - ``scan_in``, ``scan_out``
     - passed straight from and to the top's west pins; timed in shift at 10 ns
     - under 400
     - 400
     - 522

What the lane keeps covers its own path. Every lane port is registered at the pin or behind a
few gates, except ``rst_n`` and ``win_ready``, whose trees reach many registers and therefore
keep the most time. The fill and miss budgets leave the top more than the figures ask,
because the 512-bit fill bus also branches to four lanes, and because the two spare stations
of the L2 hit path can go on these wires if the layout needs them.

The lane's outline is mirrored (MX) for lanes 1 and 3, which keeps every pin on its edge and
reverses the order along it, so the budgets do not depend on the copy.
