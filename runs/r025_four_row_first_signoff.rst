R025 Four-row derivative: first routed layout and sign-off
=========================================================

The layout of R024 with the macro rule routed clean, but the clock check
failed at FF on row 3, whose macro clock pins led the mean flop by only 23.5
and 23.6 ps against the floor of 25 ps:

.. code-block:: text

   CLOCK ff macro pins 32 advance min 23.5 max 33.0 slew 20.2 ps
   FAIL: ff: g_row[3].u_row.g_bank[0].u_bank.u_macro/rclk is 23.6 ps ahead of the mean flop, under 25

The tree of the derivative reaches its flops 315 ps after the clock port at
SS, against 266 ps in the base, and of the nets of the upper tree only the
root is early enough to feed a row's macro branch. Row 3 lies at the east
end, 95 um from the root's nearest load, and its branch took the root net
with two repeaters, which led by 68.4 ps at SS and 29.0 ps at FF (42% of the
lead). The trim then added two delay buffers of BUFx4, each of which takes
about 15 ps of lead at SS but only 7 ps at FF, and stopped once the SS bound
was met, 6 ps short of the FF floor. A row that ends short of its bounds with
delay buffers now tries them in five sizes with every pair of row buffer and
last repeater (flow/cts_post.tcl). Row 3 took BUFx6f in three delay buffers
and came within 3.8 ps of the trim's floor, which lies 3 ps inside the
check's. The base's rows all meet their bounds, and its tree database is
byte-equal to that of release 1.2.

With that change the clock check passes, and sign-off passes every check but
the record of figures, which a run with `--record` writes:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 163 s
   PASS  ir           2 of 2 items passed, 588 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... die_area_um2=19257 core_area_um2=18292 cell_area_um2=4383.7 power_mw=64.44
            setup_slack_ns=0.081234 hold_slack_ns=0.006814 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - R025
   * - Setup at SS, TT and FF (sign-off)
     - +81.2, +285.2, +335.8 ps
   * - Hold at FF, TT and SS (sign-off)
     - +6.8, +11.9, +15.2 ps
   * - Macro clock lead, SS and FF (make r4-check-clock)
     - 44.5 to 59.3 ps, 25.4 to 35.7 ps
   * - Cells (sign-off's count, buffers and ties aside)
     - 20,263
   * - SLVT share
     - 2.62%
   * - Power on the bench workload at TT
     - 64.44 mW
   * - IR drop, VDD and VSS
     - 1.11%, 1.19%
   * - Worst setup paths of the 20 worst endpoints passing a hold buffer
     - 9

The worst hold path at FF is the ingress port `ing_handle[7]` into
`u_ingress.handle_q[7]`, 3 ps under the base's 9.8 ps, so flat timing at a
chip top, which reads a block's hold 4 to 6 ps worse, would keep little of
it. `make r4-report-hold-on-setup` on sign-off's SS parasitics counts the
repair's hold buffers on the worst setup path of each of the 20 worst
endpoints. Nine of them pass one, all on the window sums of rows 0 to 3
(`sum_q[13]` to `sum_q[16]`), through five buffers on the outputs of four
`result_q` bits (`hold3690`, `hold3692`, `hold4610`, `hold3673` and
`hold3674`), and the worst path, +77.6 ps in that session, is one of them.
The same count on the speed grade's layout gives 5 of 20, each through a
buffer on a `result_q` output ahead of the repeater that feeds the four
macros' `wdata_in` pins, `history1_q` and the window sum, where only the
macro pins need the delay. The repair had buffered those branches at the
flop's output, which its zero setup margin allows, and some of them met hold
at FF before it by 22 ps, inside its margin. Run R026 answers both findings.
