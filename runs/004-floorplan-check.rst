004 Floorplan check on a bad input
==================================

``flow/check_floorplan.tcl`` holds a placed DEF and the flow's settings to the floorplan and
scan targets. On the placed lane of 003 it passes::

  PASS utilization            59.60% of 41984 um2 (target 61 to 65% when routed)
  PASS macros                 8 data and 4 tag macros in one row, pins facing their strips
  PASS keep-outs              0 cells within 2.16 x 1.08 um of a macro
  PASS pin sides              1081 pins: clk at the middle of the top edge, the rest west or east on M4 and M6
  PASS scan chains            4 chains of 5686 5686 5686 5686 flops, SE from scan_en
  PASS routing layers         flow routes up to 'M6' against M6; 0 nets or pins above it
  CHECK PASS

To see it fail, we gave it two bad inputs. The placed DEF with one data macro turned from
MY to R0, so that its pins face the back of its neighbour::

  FAIL macros                 g_bank\[1\].u_bank.g_row\[0\].u_data_high.u_macro faces no tag strip
  CHECK FAIL: 1 targets missed

and the DEF of the floorplan, before the chains are stitched::

  FAIL scan chains            chain 0 ends at '' after 0 flops; chain 1 ends at '' after 0 flops; chain 2 ends at '' after 0 flops; chain 3 ends at '' after 0 flops; 22744 scan flops on no chain
  CHECK FAIL: 1 targets missed

Both exit with status 1, and ``make lane-check`` stops there. The lower utilization bound
(61%) is held only on a routed DEF (``CHECK_STAGE=final``), since the clock tree and the hold
buffers are still to come at placement.
