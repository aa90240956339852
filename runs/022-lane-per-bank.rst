022 Lane with per-bank lookups, and its outline
===============================================

The lane RTL of per-bank lookups, row-and-column sets and group-stored window buffers (commit
a3f07d0) was taken from synthesis to detailed routing, first in the outline of the first
freeze and then in a re-derived one, with the flow of the first pass unchanged except for the
new pins (``miss_row``, ``miss_column``, ``fill_row``, ``fill_column``, placed beside their
address bits on the west edge) and their budgets.

Cause and fix
-------------

Synthesis gave 58,222 cells, 23,498 registers and 10,363 um2 of cells (48,710, 22,730 and
9,384 before). In the old outline of 405 x 105.984 um the routed lane held 14,679 um2 of
cells, 65.45% of the core, outside the 63% +/- 2 points that the plan asks. We re-derived the
outline: one 2.16 um macro grid step more in height, first at the least height on the top's
tracks that adds a row band (563 steps, 108.096 um), and 412.236 um in width, which brought the
routed lane to 62.79%. At that height the top's north edge fell 0.15 um outside its last M8
strap, whose vias to the M7 straps left 18 AXI pins with no access point in the top's detailed
routing (DRT-0073). Two more steps (565, 108.48 um) move the edge 1.8 um clear of the strap and
leave the lane's core as it was.

The placed lane's worst path in the old outline ran from the R-stage macro row select of bank
1 through 17 inverters of repair to its hit register (+5.4 ps at placement). With four banks
each bank has one macro row, so that select is a register that never changes; synthesis keeps
it, since registers are kept for the equivalence check, and it fans out to 540 AND gates. It
costs area and slack but no function, and the RTL keeps it for the two-bank case.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - 405 x 105.984 um
     - 412.236 x 108.096 um
     - 412.236 x 108.48 um
   * - Placement: utilization, setup, hold
     - 62.15%, +5.4, +11.9 ps
     - 59.83%, +42.4, +12.1 ps
     - 59.80%, +72.3, +12.1 ps
   * - Clock tree: utilization, setup, hold
     - 64.41%, +3.5, +10.0 ps
     - 61.83%, +17.3, +10.0 ps
     - 61.75%, +26.9, +10.0 ps
   * - Routed, extracted: setup, hold
     - +34.6, +10.7 ps
     - +38.8, +14.6 ps
     - +35.7, +12.9 ps
   * - Routed cells, cell area, utilization
     - 87,585, 14,679 um2, 65.45%
     - 86,824, 14,591 um2, 62.79%
     - 87,192, 14,698 um2, 63.03%
   * - Router violations
     - 0
     - 0
     - 0

Not run here: the sign-off command at either level, the lane's views for all corners, and the
two-bank lane past synthesis.
