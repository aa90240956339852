031 Top clock wires: the M6 bend and the slew round
===================================================

The top's sign-off of run 029 (commit 7d65db6) failed on two slew pins at SS and on two DRC
markers of rule M6.AUX.3 ('M6 may not bend') at (179.49, 277.97) and (179.49, 278.00) um.
This run read the cause of the markers from the routed databases and tried the fix of both
misses on them. It made the routing stage of commit 30de1c0.

Cause of the markers
--------------------

The GDS of run 029 holds, on M6 at y 277.98 um, a wide wire (0.16 um, the clock trunk rule)
from x 178.624 to 179.488 um and, in line with it, a 0.032 um wire from 179.392 to 179.548 um
with a via down to M5 at its end. Both belong to ``clknet_9_6__f_clk``, a net of the top's
register tree that drives eight leaf buffers near the pin channel. The router draws a net of a
non-default rule at the layer's own width near its pins (the DEF's ``TAPER``), and here the
taper runs on 60 nm past the end of the wide wire: the net's metal on M6 is not a rectangle,
which the kit forbids on M2 to M7. The router's own check passed it.

The trial route of run 029 (slew repair added, same build) had the same fault on M7 on the
same net: a taper from y 278.368 to 283.296 um in line with a wide wire from 283.296 to
283.808 um, which the router did report as its one violation ('Rect Only', M7, at
(178.656, 283.184) um).

A new procedure, ``wide_wire_bends`` (``flow/lib/wires.tcl``), takes each net of a
non-default rule, gathers its metal on the rule's wide layers (M6 and M7), vias' plates
included, and reports each connected piece that does not fill its bounding box. Read on
both databases, it finds exactly the two faults and no other among the 36 nets of the rule::

    route.odb of run 029:         clknet_9_6__f_clk M6 at (178.642, 277.984) um
    route.odb of the trial route: clknet_9_6__f_clk M7 at (178.704, 281.115) um

Of the six places where a taper meets a wide wire in line on either database, the other four
end inside the wide wire's end and are rectangles, and the procedure passes them.

Fix tried
---------

On the trial route's database, in one session: the rule taken off ``clknet_9_6__f_clk``, its
wire destroyed, an incremental global route and a detailed route (20 s on seven threads)::

    before  SS setup +5.0 ps, hold +27.5 ps; FF setup +227.8 ps, hold +9.0 ps
    after   SS setup +4.9 ps, hold +27.5 ps; FF setup +227.8 ps, hold +9.0 ps
    router violations 0; wide-wire shapes that are not rectangles: none; no slew violator

The routing stage (commit 30de1c0) now repairs slew after the setup round on extracted wires,
as the lane's does, and after the detailed route runs the same check, routes each net that it
finds again without the rule, and stops if any such shape is left. The whole sign-off of this
stage's top is the clean run that follows.
