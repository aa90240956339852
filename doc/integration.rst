Integration notes
=================

These notes are for the chip team that places Sapajou-RFS in the decode core. The ports,
formats and registers are specified in :doc:`interface`.

Clocks and resets
-----------------

* ``clk`` enters at the south-west corner, where the core's clock spine ends. The unit's own
  tree balances every register and SRAM of both levels to the lanes' registers.
* ``pclk`` enters at the west edge beside the APB pins. It is asynchronous to ``clk``.
* ``rst_n`` is also the AXI port's ARESETn. Reset the AXI slave with it, since reads that are
  open when it asserts are forgotten.
* At power-up hold both resets low together for at least 4 ``pclk`` cycles and 8 ``clk``
  cycles with both clocks running. Each alone needs 8 ``clk`` or 4 ``pclk`` cycles.

Job source
----------

* Give every job in flight a different TAG. Windows come back on the output of whichever
  lane took the job, and the TAG is the only way to tell them apart.
* Blocks larger than 64x64 are sent as several jobs of at most 64x64.
* Finish programming a reference before sending the first job that uses the new values.
  A job keeps the values it was accepted with.
* Before reusing a reference buffer for a new frame, write CTRL.INVALIDATE and wait for
  STATUS.DRAINING to read 0 before the memory under the old frame changes. The unit closes
  ``job_ready`` while it drains.

Window consumers
----------------

Window output N leaves at the east edge beside lane N. Each window is 16 beats, header first.
A consumer that holds ``winN_ready`` low stalls only lane N. Windows of one output arrive in
job order and subblock order.

AXI slave
---------

The master issues single-beat 64-byte reads (ARLEN 0, ARSIZE 6, ARBURST INCR) with a 6-bit
ARID, up to 64 reads open at once. The slave may return them in any order. An error response
is passed to the waiting windows and never cached. The unit runs at its stated throughput
with 100 to 200 cycles of read latency.

Physical hand-off
-----------------

The unit is delivered as a hard macro with its GDS, abstract LEF, Liberty at SS and FF, gate
netlist, SPEF and SDC, built by the make targets listed in the README. The top routes to M7
and uses M8 and M9 for power. The power grid is fed at bump sites on M9, one VDD and one VSS
bump every 50 um.
