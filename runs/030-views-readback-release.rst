030 Hand-off views read back on the release databases
=====================================================

``make views views-check integration-tables`` ran on the build of run 029 at commit 7d65db6:
the lane of run 028 and the top routed in run 029, with their route-stage SPEF. The check is
the one of run 026, unchanged. Both levels passed at every corner::

    VIEWS CHECK PASS rfs_lane SS / TT / FF
    VIEWS CHECK PASS sapajou_rfs SS / TT / FF

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Model against netlist, largest difference
     - Hand-off SDC against the project's, largest difference
     - Worst setup, hold (hand-off SDC, netlist)
     - Timer's credit for shared clock paths
   * - lane SS
     - 1.05 ps
     - 0.00 ps
     - +35.16, +30.92 ps
     - 18.24 ps
   * - lane TT
     - 1.05 ps
     - 0.01 ps
     - +95.01, +22.43 ps
     - 13.87 ps
   * - lane FF
     - 0.75 ps
     - 0.01 ps
     - +107.92, +10.55 ps
     - 9.30 ps
   * - top SS
     - 0.79 ps
     - 0.01 ps
     - +3.62, +27.46 ps
     - 42.85 ps
   * - top TT
     - 0.72 ps
     - 0.01 ps
     - +145.02, +15.80 ps
     - 42.67 ps
   * - top FF
     - 0.65 ps
     - 0.01 ps
     - +209.34, +8.95 ps
     - 25.72 ps

The tolerances are those of run 026 (3 ps at the lane, 7 ps at the top for the model, 0.1 ps
for the SDC). The worst top slack at SS (+3.62 ps) is the path from the ``win2_ready`` input into
lane 2, with lane 3's at +4.61 ps. At TT and FF the worst top setup is a port
path, where the project's constraints read 13.4 and 16.0 ps more from the timer's credit for
the shared clock path, which the hand-off SDC does not take. The log's second line for the
project's constraints at each corner repeats the reading with that credit off for every path,
internal ones included (the top at SS then reads -42.62 ps of setup and -46.20 ps of hold); it
is reported for comparison and not judged.

The lane boundary lines of the top's netlist reading give worst setups at SS of +43.18,
+86.17, +3.62 and +4.61 ps at lanes 0 to 3, and a worst hold over the three corners of
+24.51 ps (lane 3's ``win_data`` at FF). The top keeps its side of the one set of lane budgets
in all four placements, where run 026 on the development databases missed at lanes 0 and 3.

The integration tables written from this top's floorplan database equal the committed ones
byte for byte.
