020 Top clock trunk at the width the layers allow
================================================

Flat insertion at SS was 643.8 ps against the specification's 650 ps, because the trunk's
wires up the pin channel took about twice their estimate (run 016). This run finds why and
rebuilds the top's clock and routing stages on the same placement, at commit bcebd8d.

Cause
-----

The trunk rule was on every trunk net. A query of ``getNonDefaultRule`` on the clock stage's
and the routing stage's databases found ``clock_trunk`` on all 37 nets that the clock stage
gives it: the 24 upper nets of the register tree and the 13 nets of the lane trunk, which are
built before the rule is assigned to them. The nets did not lose the rule, the router dropped
it. M6 and M7 take only the widths of their width tables (0.032, 0.16, 0.288 um and wider),
so the rule's 0.064 um is no legal width there, and the router drew every wire of the rule
at the least width without the rule's spacing. The routing log of the run before read::

  3864.0 um of wire of 34 nets could not keep their non-default rule away from pins and are written as taper.
  Wires of wide rules on M6 M7 keep the least width and are written as taper, without the rule's spacing, ...
  3886 um of the wire of nets with a non-default rule are written as TAPER.

Every M6 and M7 segment of the trunk nets in the routed DEF carries ``TAPER``, the horizontal
ones too. The estimates price these nets on M6 and M7 at the rule's width, so the clock stage
built the trunk for wires of half their routed resistance. The vertical runs of channel C's
branch also jog between M7 and M6, which made them the worst: ``lane_trunk_c9_net`` extracted
at 15.1 ohm/um over 177 um.

Fix
---

The rule now takes 0.16 um on M6 and M7, the first wide width of the tables, with the
0.072 um spacing that wide metal needs (``flow/sapajou_rfs/cts.tcl``). The router keeps it
on all but 33 um near pins::

  28.9 um of wire of 3 nets could not keep their non-default rule away from pins and are written as taper.
  33 um of the wire of nets with a non-default rule are written as TAPER.

``lane_trunk_c9_net`` now extracts at 7.8 ohm/um and ``lane_trunk_a2_net`` at 4.6 ohm/um
(13.3 before). The clock stage estimates the lane pins at 284 ps (channel A) and 247 ps
(channel C), and routed they read 283.7 and 287.7 ps, so the four extra buffers at tap A now
balance the two taps. The register tree behind the entry chain takes 10 buffers (11 before).

A trial with the wide rule on the lane trunk alone, the register tree's upper nets at the
default rule, failed the routing stage's gate at global route (-47.9 ps of setup at SS).

Results
-------

Stage figures are the routing stage's own, with the lanes as timing models. Flat figures are
from ``make flat-timing`` on both levels' netlists with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (faa4a9e)
     - After (bcebd8d)
   * - Trunk wire drawn at the least width
     - 3,886 um
     - 33 um
   * - Lane pins at SS, routed, channel A / C
     - 306.7 / 342.9 ps
     - 283.7 / 287.7 ps
   * - Global route, overflow and setup / hold at SS
     - 0, not kept
     - 0, +7.7 / +26.4 ps
   * - Routed setup / hold at SS
     - +19.4 / +16.3 ps
     - +27.3 / +9.7 ps
   * - Routed setup / hold at FF
     - +224.2 / -7.1 ps
     - +228.3 / +1.1 ps
   * - Router violations
     - 0
     - 0
   * - Stage insertion / skew at SS
     - 637.9 / 47.8 ps
     - 631.9 / 64.8 ps
   * - Flat insertion / skew at SS
     - 643.8 / 93.1 ps
     - 631.9 / 104.2 ps
   * - Flat insertion / skew at FF
     - 461.0 / 87.3 ps
     - 399.6 / 55.8 ps
   * - Flat setup / hold between registers, SS ``func``
     - +15.7 / +22.2 ps
     - +15.7 / +8.6 ps
   * - Flat port paths, SS ``func`` (reported, not judged)
     - +3.9 / +20.6 ps
     - -1.2 / -4.5 ps
   * - Top cells routed, cell area
     - 87,062
     - 88,744, 11,295.5 um2

Flat timing passes in both modes at both corners. At SS the clock now spans 527.7 to
631.9 ps, so the top's registers are the latest group and the lanes' registers the earliest.
The register tree routes about 30 ps later than the clock stage estimates it (568.8 ps mean
estimated, 599.0 ps routed), so one buffer fewer in the entry chain would bring the top's
registers to the lanes' and take both insertion and skew down further. That was not tried.

Not checked
-----------

* The sign-off command was not run on this layout. The flat session's port paths at SS read
  -1.2 ps of setup and -4.5 ps of hold, which the sign-off judges against the port budgets.
* DRC and LVS of the GDS with the wide trunk wires were not run. The router reports no
  violation against the layers' rules.
* The lane was not rebuilt. The own check ``clock-tree`` was not run again.
