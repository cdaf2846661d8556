R002 Placement at five rows: the window sum adder
=================================================

The first placement of the five-row netlist (commit 651bcbb) on the designed
floorplan missed the target of 44 ps by far.

The worst paths ran from each row's result register to its window sum
register. Synthesis had built the 17-bit sum of four segments as chains of
full-adder cells (FAx1), which are slow at the slow corner. With FAx1 barred
in synthesis and layout, the sum is built from simple gates and the worst
slack after global placement improved as below, for 4.5% more area.

.. list-table::
   :header-rows: 1

   * - Setting
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - FAx1 allowed
     - -83
     - not recorded
     - not recorded
   * - FAx1 barred
     - -22.9
     - -48.3
     - 6

The remaining worst paths after the change were:

.. code-block:: text

   -22.9  g_row[1].u_row.result_q[10] -> g_row[1].u_row.sum_q[16]   window sum
   -18.5  u_min.level_q[1][4]         -> u_egress.egr_heavy_q       heavy compare
    -3.0  g_row[3].u_row.result_q[34] -> g_row[3].u_row.sum_q[15]   window sum
    -1.9  g_row[3].u_row.match_q[1]   -> g_row[3].u_row.result_q[17] loop

Timing was read after global placement at SS with derates, uncertainty, scan
flops and clock gates in, with ideal clocks. No fast corner and no macro hold
were checked at this stage.
