001 Repeated wires at SS
========================

The lane's port budgets rest on the time that the top takes to bring a signal from its own
register to a lane pin. We timed a register followed by a buffered wire in OpenROAD, with the
kit's wire values (``setRC.tcl``), LVT cells at SS and the 5% late derate, on wires estimated
from the placement.

.. list-table::
   :header-rows: 1

   * - Wire
     - Repeaters
     - Arrival at the far register (ps)
   * - 250 um on M4
     - BUFx4 every 50 um
     - 323
   * - 250 um on M6
     - BUFx4 every 50 um
     - 304
   * - 400 um on M4
     - BUFx12f every 100 um
     - 285
   * - 400 um on M6
     - BUFx12f every 65 um
     - 263

The register's own clock to output takes about 57 ps of these. Strong repeaters far apart
beat small ones close together, because at SS a buffer stage costs more than the wire
between. With BUFx12f the wire costs 0.51 ps per um on M6 and 0.57 ps per um on M4; the
budgets take 0.6 ps per um, for bends and shared channels (see the lane port budget note).

Nothing here was routed or extracted, and the test ignores crosstalk.
