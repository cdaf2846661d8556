R021 Speed grade, first layout: synthesis and repair at 800 ps
==============================================================

Run R020 found the 1.125 GHz layout short by 35.2 ps at 800 ps on 29
endpoints, all of them paths of cell delay in the loop, the window sums, the
register readback and the minimum, whose cells a repair to 888 ps had left
RVT and small. The first attempt answers that cause alone: the base flow and
floorplan with synthesis, repair and constraints at 800 ps (commit fe4fb80,
`make s1250-gds`, flow settings equal to the base's). Synthesis gave 30,449
cells against the base's 30,452, and the repair after the clock tree resized
5,017 cells, 3,728 of them by threshold voltage, and inserted 635 buffers.

Sign-off (`signoff run signoff/astern_cms_s1250.toml`) passed every check but
the record of figures, which a run without `--record` cannot give:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 243 s
   figures: ... cell_area_um2=6383.4 power_mw=105.61 period_ns=0.8 setup_slack_ns=0.046353
            hold_slack_ns=0.004868 ...
   SIGNOFF FAIL astern_cms_s1250 (not signed off): 29 passed; failed: record

Results by class
----------------

Worst setup path of each class at SS on sign-off's parasitics
(`make s1250-report-paths`), in ps. No endpoint of the hash, the macro
address and write, the read data or the bank select lies within 120 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - R020 (base layout)
     - R021
     - Clock skew
     - Cell delay
     - Wire
     - Cells LVT/RVT/SLVT
   * - S6 loop
     - -35.2
     - +51.5
     - 24.5
     - 676.8
     - 5.1
     - 8/7/1
   * - S7 window sum
     - -28.0
     - +46.0
     - 21.7
     - 678.6
     - 2.8
     - 5/4/11
   * - Register readback
     - -26.6
     - +75.3
     - 34.6
     - 617.9
     - 32.4
     - 7/3/6
   * - S8/S9 minimum and egress
     - -17.9
     - +65.8
     - 36.1
     - 644.4
     - 5.9
     - 5/9/1
   * - Ports
     - over +120
     - +111.9
     - 52.8
     - 191.8
     - 0.4
     - 0/5/0

The loop's worst path lost 90 ps of cell delay (767 to 677 ps) and 10 ps of
wire, from larger drives and LVT cells on the forward select. The SLVT share
rose from 2.02% to 2.42% of cells.

Hold at FF
----------

Hold at FF fell to +4.9 ps, against +9.8 ps in the base, on the paths into
the macros. Eighteen endpoints lay under 10 ps in an own session on
sign-off's FF parasitics, twelve of them macro inputs:

.. code-block:: text

   g_row[5].u_row.g_bank[0].u_bank.u_macro/waddr_in[2]   4.86 (MET)
   g_row[1].u_row.g_bank[3].u_bank.u_macro/raddr_in[6]   5.98 (MET)
   g_row[5].u_row.g_bank[2].u_bank.u_macro/waddr_in[4]   6.52 (MET)
   g_row[4].u_row.g_bank[1].u_bank.u_macro/wdata_in[3]   6.56 (MET)

The worst runs from `g_row[5].u_row.s6_index_q[2]`, whose leaf clocks it at
163.7 ps where the macro's write clock arrives at 161.6 ps, so the macro
lead gives this flop 2 ps and the path's 58 ps of delay (a flop and an
INVx4 rebuffer that the setup repair at 800 ps put there) must cover the
macro's hold time. The repair held it above its margin of 10 ps on its own
estimate, and extraction took 5 ps of that. Flat timing at the chip top takes
a block 4 to 6 ps more (Astern-CMS integration notes, Hold margin for flat
timing), so this layout leaves the top nothing. The macro clock lead was
51.8 to 57.1 ps at SS and 30.0 to 33.6 ps at FF, within its window, and the
hold buffers numbered 989 (base 1,321).

Every other figure met its target: SLVT 2.42%, IR drop 1.85% on VDD and
1.97% on VSS at 1.67 mW a macro, 36,345 placed cells. The next attempt
raises the hold repair margin (run R022).
