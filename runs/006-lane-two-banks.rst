006 Lane with two L1 banks
==========================

The same lane RTL as 005 with ``L1_BANKS`` = 2, through synthesis and placement, to compare
the sizes and to see that the floorplan groups the macros right when each bank holds two
rows. The floorplan puts each tag macro with the two data macros of its own row, so bank 0
fills strips 0 and 1 and bank 1 strips 2 and 3::

  bank strip 0: g_bank\[0\].u_bank.g_row\[0\].u_data_high.u_macro MY, g_bank\[0\].u_bank.g_row\[0\].u_tag.u_macro R0, ...
  bank strip 1: g_bank\[0\].u_bank.g_row\[1\].u_data_high.u_macro MY, g_bank\[0\].u_bank.g_row\[1\].u_tag.u_macro R0, ...

.. list-table::
   :header-rows: 1

   * - ``L1_BANKS``
     - Cells after synthesis
     - Registers
     - Placed WNS / TNS
     - Hold WNS
     - Utilization
     - Placement time
   * - 4 (005)
     - 48,710
     - 22,730
     - +82.7 ps / 0
     - +12.0 ps
     - 59.44%
     - 17 s
   * - 2
     - 48,715
     - 22,710
     - +58.9 ps / 0
     - +12.0 ps
     - 59.62%
     - 21 s

The floorplan check passes on both. The two counts differ by five cells, so the choice does
not move the lane toward the planned 65,000.

With two banks the worst path is no longer in the footprint but the write data to the far
data macros::

  q_samples[301] -> g_bank[1].u_bank.g_row[1].u_data_high.u_macro/wd_in[225]   +58.9 ps

One register drives the line to all eight data macros, up to 300 um east of it, and the repair
strung INVx1 and BUFx2 stages with slews up to 220 ps. It meets at placement; a copy of the
register for each pair of strips, placed by its strips, would take the long wire out of the
cycle in the RTL.
