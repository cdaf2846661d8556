R006 Routed layout at commit ee1e63a under the full sign-off
============================================================

The flow of commit ee1e63a stitches the chains in the resize step, builds the
clock tree with the macro clock pins set 50 ps early, and routes on M2 to M7.
The stage figures below are the flow's own reports (estimated parasitics up
to the route, extracted at the end):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Area (um2)
     - Hold buffers
   * - scan, ideal clocks
     - +45.1
     - +19.1 / -9.9
     - 32,629
     - 6,005.5
     - 0
   * - clock tree
     - +22.2
     - +21.5 / +10.0
     - 36,247
     - 6,407.8
     - 2,733
   * - global route
     - +29.1
     - +23.2 / +9.5
     - 37,087
     - 6,494.2
     - 3,603 in all
   * - final, extracted
     - +36.9
     - +21.7 / +7.4
     - 37,087
     - 6,494.2
     - 3,603

The global route left 29 gcell edges over their adjusted capacity, all with
free tracks, at 25.2% of the tracks used. Detailed routing ended with no
violation and no antenna violation, on 509 mm of wire. The clock tree has 884
buffers on `core_clk`.

`signoff run` with every group but the decks (24 passed) and the decks alone
(both passed) gave:

.. code-block:: text

   PASS  routing      5 of 5 items passed
   PASS  slack        45 of 45 items passed   setup +39.6 ps, hold +7.3 ps (FF)
   PASS  clocks       16 of 16 items passed   latency 353 ps, skew 46 ps, slew 44.5 ps at TT
   FAIL  electrical   slew/func/SS: 2 pins over; worst _32306_/A 0.3341 ns (at most 0.32),
                      _32307_/A 0.3203 ns
   FAIL  ir           drop/VDD: 9.4423 % (at most 2.5), 66.1 mV at clkbuf_leaf_351_core_clk
                      drop/VSS: 38.131 % (at most 2.5), 267 mV at clkbuf_7_35__f_core_clk
   PASS  drc          in 59 of 294 windows
   PASS  lvs

The two slew misses are on the net of an inverter behind `scan_mode`. The flow
held `scan_mode` constant by case analysis, and slew repair passes over a
constant net. Run R007 leaves it free in the flow.

The drop comes from two causes. The upper grid is too weak for feed points
50 um apart: M8 and M9 are thin, and the straps are 1.6 um wide every 25 um.
And the power on the workload was 209.7 mW, of which 184.8 mW are the macros,
because sign-off adds the 1.5 mW per macro of the limits to the 6.2 mW per
macro that the macro's Liberty gives at this clock, where the specification
assumes 1.5 mW in all.

The project's clock check (`make check-clock`) fails on the macro clock
advance of DR-1: at SS the 48 macro clock pins lead the mean flop by 37.5 to
72.3 ps, 15 of them outside 40 to 60 ps, and at FF by 14.8 to 38.3 ps, 18
under 25 ps. Hold at the macro inputs is met all the same, with 3,603 hold
buffers in the design.
