026 Hand-off views read back
============================

The hand-off views of both levels were written by ``make views`` and read back by
``make views-check`` at commit abf0eb2. The figures are from the development databases, not
from a final layout: the routed lane of run 022 (87,192 cells) and the routed top of run 023
(90,233 cells), with their route-stage SPEF and GDS, copied into this build. Neither level was
rebuilt, so the make calls named the copied files as old (``-o``).

Cause and fix
-------------

The hand-off SDC was the timer's own copy of the project's constraints. It sourced nothing,
but every port budget counted from one register's clock pin inside the level
(``-reference_pin``), a pin that the timing model does not have, and it was written at SS
only, while the register's arrival differs by corner (328.4 ps at SS and 210.2 ps at FF for the
lane). The views now turn each budget into a number from the clock edge at the port, with the
register's late or early arrival at that corner, and write one SDC for each corner and mode.

The check's first run failed at the top on two ports at every corner::

  VIEWS CHECK FAIL sapajou_rfs SS: model against netlist: presetn setup 984.80 ps against 940.31 ps;
    model against netlist: rst_n setup 1223.20 ps against 642.97 ps

Both resets are bounded by a maximum delay of one period that ignores clock latency. The
model's check arcs on these pins hold the top's insertion (about 580 ps at SS), which such a
bound can't take out. The check now judges their setup on the netlist alone and names them.

At FF it also failed on the top's worst setup slack, 205.94 ps with the hand-off SDC against
222.37 ps with the project's constraints. That path ends at an output port, where the project's
constraints get the timer's credit for the clock path shared with the reference register,
and the hand-off SDC does not. With that credit turned off, every port agreed within 0.01 ps.
The check now compares ports without the credit, and accepts a worst slack that differs only
by it, on a port path, and never in the hand-off's favour.

Results
-------

Setup and hold at each port were compared between the timing model and the routed netlist,
both against the hand-off ``func`` SDC of the corner, and between the hand-off SDC and the
project's constraints on the routed netlist. Tolerances and their reasons are in the
integration notes, section Read-back check.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Ports
     - Model against netlist
     - Hand-off against project
     - Credit (project only)
     - Worst setup / hold, hand-off SDC
     - Same with the project's
   * - lane SS
     - 1,092
     - 1.33 ps
     - 0.01 ps
     - 19.38 ps
     - +42.33 / +29.93 ps
     - +42.33 / +29.93 ps
   * - lane TT
     - 1,092
     - 1.32 ps
     - 0.01 ps
     - 14.99 ps
     - +130.76 / +22.32 ps
     - +130.76 / +22.32 ps
   * - lane FF
     - 1,092
     - 1.12 ps
     - 0.01 ps
     - 12.76 ps
     - +148.07 / +12.87 ps
     - +148.07 / +12.87 ps
   * - top SS
     - 1,616
     - 0.98 ps
     - 0.00 ps
     - 67.71 ps
     - -81.68 / +15.03 ps
     - -81.68 / +15.03 ps
   * - top TT
     - 1,616
     - 0.79 ps
     - 0.01 ps
     - 44.09 ps
     - +147.02 / +8.26 ps
     - +147.02 / +8.26 ps
   * - top FF
     - 1,616
     - 0.96 ps
     - 0.01 ps
     - 33.78 ps
     - +205.94 / -2.42 ps
     - +222.37 / -2.42 ps

Every abstract carried exactly its netlist's ports (1,093 at the lane, 1,618 at the top, the
clocks included). The whole check took 154 s on one core with two threads. The top's worst
setup at SS is the fill path into lane 3 that flat timing reports; the hold miss at FF is the
input ``job_data[131]``.

The top's reading also gives the worst slack at each lane's pins at SS::

  lane boundary u_lane0: worst setup -12.8 ps at fill_data, worst hold 38.59 ps at win_data
  lane boundary u_lane1: worst setup 26.53 ps at win_data, worst hold 38.57 ps at win_data
  lane boundary u_lane2: worst setup 10.0 ps at win_ready, worst hold 25.59 ps at miss_addr
  lane boundary u_lane3: worst setup -81.68 ps at fill_data, worst hold 42.32 ps at win_data

Lane 3 also reads -72.99 ps on ``job_data`` and -11.76 ps on ``fill_addr``. The lane's budgets
do not yet hold on the top's side in two of the four placements; at TT and FF every lane pin
meets.

The check seen failing
----------------------

Two copies of the lane's views, each with one file changed and the rest linked, were read at
SS::

  make views-check VIEWS_CHECK_DIR=build/checks/views_bad_arc VIEWS_CHECK_BUILD=build/checks/views_bad_arc/reports \
    VIEWS_CHECK_LEVELS=rfs_lane VIEWS_CHECK_CORNERS=SS

With 25 ps added to every value of the rising setup table of ``miss_ready`` in
``rfs_lane_ss.lib``::

  model against netlist: 1092 ports, largest difference 24.64 ps (miss_ready setup), tolerance 3.00 ps, 1 over
  VIEWS CHECK FAIL rfs_lane SS: model against netlist: miss_ready setup 139.90 ps against 164.54 ps

With 10 ps added to the maximum input delay of ``job_valid`` in ``rfs_lane_ss.func.sdc``::

  hand-off against project constraints: 1092 ports, largest difference 10.00 ps (job_valid setup), tolerance 0.10 ps, 1 over
  VIEWS CHECK FAIL rfs_lane SS: hand-off against project constraints: job_valid setup 105.89 ps against 95.89 ps

Both runs exited non-zero.

Not checked
-----------

The ``shift`` SDC is written for every corner but not read back. The GDS is not compared with
the abstract. The views, and every figure here, must be made again on the final databases.
