R020 The 1.125 GHz layout timed at 800 ps
=========================================

Before any change for the 1.25 GHz speed grade, the routed base layout of
release 1.1 (run R011, commit 7199aed, the database that `make gds` gives at
commit b4e713a) was timed against the grade's limits. The run is sign-off's
timing group on the base layout with the grade's configuration:

.. code-block:: text

   signoff run signoff/astern_cms_s1250.toml -D layout=build/flow --only timing --out build/signoff/s1250_measure

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 237 s
           fail setup/func/SS: -0.035234 ns (at least 0), g_row[0].u_row.match_q[1]$_DFF_P_/QN to
           g_row[0].u_row.result_q[12]$_DFF_P_/D; 29 of 20358 endpoints miss, by 0.4019 ns in all
   figures: period_ns=0.8 setup_slack_ns=-0.035234 hold_slack_ns=0.00978

Every other timing check passed: the clocks, the port budgets, slew and
capacitance, and hold at SS and FF, which does not depend on the period. The
worst setup path lost exactly the 88 ps by which the period shrank (+52.8 ps
at 888 ps, -35.2 ps at 800 ps).

Paths by pipeline stage
-----------------------

`make s1250-report-paths` times the same layout on sign-off's extracted
parasitics at SS and sorts the worst path to each endpoint within 120 ps by
the stage that it closes. It counts 32 failing endpoints where sign-off
counts 29, and 442 ps of total negative slack where sign-off gives 402 ps,
because it applies the constraints in its own session. The split of the
worst path of each class is in ps. Clock skew is the launch clock's arrival
less the capture clock's, after the common-path credit, cell delay includes
the launch flop's clock to output, and wire is the interconnect delay from
each driver to its load pin.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Within 25 ps
     - Worst slack
     - Clock skew
     - Cell delay
     - Wire
     - Cells LVT/RVT/SLVT
     - Worst path
   * - S6 loop
     - 9
     - 27
     - -35.2
     - 11.0
     - 766.6
     - 15.0
     - 7/9/0
     - `g_row[0].u_row.match_q[1]` to `g_row[0].u_row.result_q[12]`
   * - S7 window sum
     - 8
     - 16
     - -28.0
     - 18.3
     - 757.9
     - 3.3
     - 5/4/16
     - `g_row[5].u_row.result_q[31]` to `g_row[5].u_row.sum_q[16]`
   * - Register readback
     - 14
     - 32
     - -26.6
     - 39.9
     - 702.6
     - 41.2
     - 6/6/2
     - `u_regs.hash_word_q[3]` to `u_egress.g_stage[2].g_data.data_q[14]`
   * - S8/S9 minimum and egress
     - 1
     - 9
     - -17.9
     - 24.9
     - 719.4
     - 15.4
     - 11/5/0
     - `g_row[4].u_row.sum_q[0]` to `u_min.level_q[2][0]`
   * - S0/S1 ingress and control
     - 0
     - 0
     - +61.5
     - 128.0
     - 510.3
     - 27.1
     - 1/6/0
     - `u_ingress.key_q[1]` to the enable of the clock gate of
       `g_row[0].u_hash.g_word[4]`

No endpoint of the other classes lies within 120 ps: the S2/S3 hash, the S4
macro address, the S5 read data and bank select, the S7 macro write and the
ports. Into the macros the worst path keeps 189.7 ps (`ren_in` of row 2,
bank 2) and out of them 407.8 ps (to `g_row[1].u_row.read_q[54]`), so no path
of a macro takes any part of the 88 ps, and the macro clock lead has room on
both sides.

Diagnosis
---------

The misses are the paths that were the worst at 888 ps, each short by less
than the 88 ps that the period lost. They are cell delay almost alone: wire
is 3 to 41 ps of each, and the loop's worst path runs through sixteen cells,
nine of them RVT and none SLVT, with two rebuffers of the forward select
(BUFx5 and BUFx6f, 58 and 65 ps) on its way. The window sum's carry chain is
already mostly SLVT. The base layout was repaired to 888 ps and stopped
there, so these paths hold RVT cells and small drives that a repair to
800 ps would not leave. Nothing in the table calls for a change of the
floorplan, the macro places or the RTL: synthesis and repair at 800 ps are
the first step (specification, Speed grade).
