R004 Minimum compare and synthesis aim
======================================

The S9 path of run R003 ran the last two minimum levels and the heavy-hitter
compare in series. Commit 3e3985d compares all first-level candidates side by
side and sets the flag when every candidate is at or above the threshold,
which is the same as the minimum being so.

Placed again with the synthesis aim at 90% of the period, the block missed by
35.3 ps. The worst paths had moved to the first minimum level in S8:

.. code-block:: text

   -35.3  g_row[2].u_row.sum_q[1] -> u_min.level_q[1][9]
          800 + 11 ps, 14 cells: INVx2 INVx1 AO221x1 OA332x1 (x7) OA21x2 MAJx2 INVx1 AO32x1

Synthesis had built that 17-bit compare as a ripple of seven OA332 gates,
because its estimate of the path fitted the 90% aim. The placed paths come
out up to about 90 ps later than the estimate, so the aim was lowered to 85%
(commit 63bc7fb). The compare is then built faster, and the worst path is the
window sum in S7.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Placed cells
     - Cell area (um2)
     - SLVT
   * - S9 split, aim 0.9
     - -35.3
     - -548.5
     - +8.4
     - not recorded
     - not recorded
     - not recorded
   * - S9 split, aim 0.85
     - +19.7
     - 0
     - +8.4
     - 34,041
     - 6,068.5
     - 5.59%

The run at 63bc7fb used 21.0% of the tracks at global-route estimate with no
overflow, and the floorplan check read 47.52% utilization. The worst paths
left are the window sums of rows 3, 0 and 4 (+19.7 to +30.3 ps) as chains of
MAJ gates. Clocks were ideal; hold at FF and the macro inputs of DR-1 are not
judged before the clock tree.
