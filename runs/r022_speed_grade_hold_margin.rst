R022 Speed grade: hold repair margin of 15 ps
=============================================

Run R021 met every target of the speed grade, but left +4.9 ps of hold at
FF, where the base keeps +9.8 ps for the chip top. The repair's estimate had
lost up to 5 ps against extraction on the paths into the macros, which the
setup repair at 800 ps had made faster. The second attempt keeps everything
of R021 and raises the grade's hold repair margin from 10 to 15 ps
(flow/s1250/config.mk), so that the margin covers the estimate's loss and
the top's 4 to 6 ps. The macro clock lead was left alone: a lead 5 ps
larger at FF needs about 8 ps more at SS, past the window's 60 ps.

.. code-block:: text

   [INFO RSZ-0032] Inserted 1194 hold buffers.
   [INFO FLW-0055] after repair at SS: mean flop arrival 298.9 ps, macro clock pins 49.6 to 54.7 ps ahead
   [INFO FLW-0055] after repair at FF: mean flop arrival 185.8 ps, macro clock pins 27.7 to 32.3 ps ahead

Sign-off passed every check but the record of figures, as in R021:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 271 s
   figures: ... cell_area_um2=6437.3 power_mw=105.76 period_ns=0.8 setup_slack_ns=0.035699
            hold_slack_ns=0.009314 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R011, 888 ps)
     - R021
     - R022
   * - Setup at SS (sign-off)
     - +52.8 ps
     - +46.4 ps
     - +35.7 ps
   * - Hold at FF (sign-off)
     - +9.8 ps
     - +4.9 ps
     - +9.3 ps
   * - Endpoints under 10 ps of hold at FF (own session)
     - not counted
     - 18
     - 1
   * - Hold buffers (shift, macro inputs, other)
     - 1,321 (307, 256, 758)
     - 989 (213, 168, 608)
     - 1,701 (654, 236, 811)
   * - Placed cells
     - 36,412
     - 36,345
     - 37,083
   * - SLVT share
     - 2.02%
     - 2.42%
     - 2.52%
   * - Power (bench workload, TT)
     - 95.5 mW
     - 105.6 mW
     - 105.8 mW
   * - IR drop, VDD and VSS
     - 1.68%, 1.73%
     - 1.85%, 1.97%
     - 1.85%, 1.97%
   * - Global route overflow after the last repair (edges)
     - 10
     - not recorded
     - 23
   * - Macro clock lead, SS and FF
     - 47.9 to 57.4, 27.1 to 32.3 ps
     - 52.2 to 57.1, 30.0 to 33.6 ps
     - 51.8 to 56.7, 29.3 to 33.2 ps

The worst hold path at FF is still a macro input, `wdata_in[52]` of row 1,
bank 0, from `g_row[1].u_row.result_q[52]` on an early leaf. Of the 712
added buffers, 441 went onto the shift paths, whose hold the repair raises
to the same margin. Setup fell by 10.7 ps, on the window sums and the loops:
ten of the twenty worst setup paths now pass a hold buffer, against six in
R021, and the first gates of the worst path are RVT where R021 has LVT.
Worst setup path of each class at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - R021
     - R022
   * - S6 loop
     - +51.5
     - +36.6
   * - S7 window sum
     - +46.0
     - +35.3
   * - S8/S9 minimum and egress
     - +65.8
     - +36.4
   * - Register readback
     - +75.3
     - +65.7
   * - Ports
     - +111.9
     - +105.7

The own checks pass on this layout: the chains (1,298 or 1,299 flops on each
core chain, 3 on ref_clk) and their shift simulation, the four-state reset
run at 796 ps, the floorplan (47.63% at global placement, where the base
reads 47.64%), the SLVT share, the clock tree with the base's window, and
the equivalence of the routed netlist with the RTL (EQUIVALENT). The views'
comparison with flat timing comes within 0.86 ps at every port. This is the
layout of the speed grade.

Hold at FF stays 0.5 ps under the base's. The margin could be raised again,
but each step costs setup on the shift paths and buys a fraction of its
size on the macro inputs, which hang on flops of early leaves. That is left
as it is and listed.
