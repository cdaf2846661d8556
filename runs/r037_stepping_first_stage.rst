R037 Low-power stepping, first stage: ECO (b) on the routed low-power layout
============================================================================

The first stage, `astern_cms_lp_eco_b`, applies ECO (b) to the routed
database of the low-power level (run R034, DEF e8151aa8...7bcd) as a script
(`make eco-lp_b`, flow/eco.tcl). Its RTL is the low-power RTL with revision
b's patches, made by `make eco-src-lp_b` into build/eco/lp_b/src, and its
synthesized netlist is matched against the routed low-power netlist, whose
instance names differ from the base's. The run was made on the working tree
of commit 7926bd3, whose stage settings are the ones committed.

Patch
-----

The patch computation found the five new flops of the revision, one changed
input (`u_regs.snapshot_q[0]`) and a cone of 39 gates, and three gates of the
low-power netlist that the patched cone no longer uses (`_42277_`,
`_42278_` and `rebuffer2360`). Five spare gates of the sweeper's and the
decoder's sets took five of the new gates. The decoder's spare flop, which
took `u_regs.overrun_q` on the base, lies 34.6 um from the flop's first place
here, beyond the stage's reach of 20 um, so the flop is a new cell.

.. code-block:: text

   [INFO FLW-0081] patch: 44 cells added, 3 removed
   [INFO FLW-0085] scan chains before: 1298, 1298, 1298, 1299, 1298, 1298, 1299, 3 flops
   [INFO FLW-0088] scan chains after: 1298, 1298, 1298, 1299, 1298, 1298, 1304, 3 flops
   [INFO FLW-0103] repair leaves 36954 nets as they were
   [INFO FLW-0090] cells: 39 added, 3 removed, 0 resized, 1 moved, 5 spares used; 40 of 300
   [INFO FLW-0095] extracted after round 4: setup WNS 49.6 ps, hold WNS 11.3 ps
   [INFO FLW-0093] router violations: 0, antenna violations: 0

The five flops join the nearest clock leaves, on chain 6, which then holds
1,304 flops against 1,298 on the shortest chain. That spread of 6 is within
the scan check's bound, so the rule that sends a flop to a shorter chain did
not act here (it acts in the second stage, run R038).

The repair aimed at 12 ps of hold and 20 ps of setup on the changed nets
alone, with the 36,954 nets that the change left as they were held
dont_touch, and found nothing to mend. The worst new hold ends at FF in
sign-off are `u_sweep.pass_advances_q[1]` (scan input, +18.2 ps) and
`u_regs.overrun_q` (scan input, +43.6 ps), and the block's worst hold is
still the low-power level's shift path at +10.7 ps.

Hold buffer on the worst setup path
-----------------------------------

In the low-power layout the three worst setup paths at SS run from
`g_row[5].u_row.result_q[30]` through the hold buffer `hold6138` into the
repeater `rebuffer1775`, whose net feeds the window sum (`_33156_`), bit 30
of the four banks' write data and `history1_q[30]`. The buffer delays the
sum by 46 ps at SS for the sake of the write data, whose hold at FF it holds
at +28.2 to +31.5 ps. `make lp-report-hold-on-setup HOLD_PATH_COUNT=200` on
the low-power level's sign-off parasitics lists it on ranks 1 to 3 (+43.6 to
+53.9 ps) and no other hold buffer within 30 ps of the worst. The next ones,
`hold7328` and three more in row 4, lie at +82.5 to +85.1 ps.

The stage (`ECO_HOLD_MOVE_WINDOW` of 30 ps) gives the buffer's input to the
repeater, and moves the buffer behind the repeater, onto every load whose
setup slack is outside the window: the four write-data pins and
`history1_q[30]`. The sum's two pins stay on the repeater. The buffer moved
3.2 um east and 3.8 um south, one moved cell in the budget.

.. code-block:: text

   [INFO FLW-0100] hold buffer hold6138 moved behind rebuffer1775 onto 5 loads of net1775, off the setup path to _33156_/A3, _33156_/A2
   [INFO FLW-0089] after the hold buffers moved at SS: setup WNS 49.4 ps, TNS 0.0 ps, hold WNS 33.0 ps, TNS 0.0 ps

A first version kept only the pin of the reported path (`A3`) on the
repeater and moved `A2` behind the buffer with the write data, which took
setup at SS to -18.2 ps before repair. The loads are therefore chosen by
their own setup slack.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off figure
     - Low-power level (R034)
     - First stage
   * - Setup at SS, worst path
     - +44.2 ps, `result_q[30]` to `sum_q[16]` of row 5, through `hold6138`
     - +56.8 ps, `result_q[15]` to `sum_q[16]` of row 5, no hold buffer
   * - Hold at FF of the write data `wdata_in[30]`, row 5
     - +28.2 to +31.5 ps
     - +48.9 to +49.3 ps
   * - Setup at TT and FF
     - +276.7, +327.7 ps
     - as R034 within 1 ps (+327.2 ps at FF)
   * - Hold at FF, block
     - +10.7 ps
     - +10.7 ps

After the move, `make lp-eco-b-report-hold-on-setup HOLD_PATH_COUNT=40` finds
hold buffers on four of the 40 worst paths, the row 4 ones at +82.5 to
+85.1 ps, 26 to 28 ps from the new worst. They were outside the window on the
start database, and the worst path passes no hold buffer, so moving them
would add four moved cells and gain nothing at the worst. They stay.

Sign-off
--------

`signoff run signoff/astern_cms_lp_eco_b.toml -j 6` passed every check and
goal but the record, which had no row yet:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           note: clock_tree: frozen.except allows 5 changes
           note: placement: frozen.except allows 4 changes
   PASS  goals        7 of 7 items passed
   figures: synth_cells=30476 cell_area_um2=6354.1 power_mw=91.894 setup_slack_ns=0.056758 hold_slack_ns=0.010708 eco_cells=40
   SIGNOFF FAIL astern_cms_lp_eco_b (not signed off): 29 passed; failed: record

Its bench ran the revision's 12 runs at the revision bars, with 93.3% of the
mutants and all control mutants caught. The two survivors are the tick
synchronizer's first stage inverted and one row's S2 valid held during reset,
the base's two listed survivors (testbench notes, Open items).

Power by class, from `make lp-power-report` and `make lp-eco-b-power-report`
on the two sign-offs (mW):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Low-power level (cells, mW)
     - First stage (cells, mW)
   * - macros
     - 24, 73.605
     - 24, 73.605
   * - flops
     - 9,112, 7.863
     - 9,117, 7.871
   * - clock buffers
     - 685, 3.552
     - 685, 3.556
   * - clock gates
     - 250, 0.385
     - 250, 0.385
   * - repair buffers
     - 2,627, 1.338
     - 2,626, 1.335
   * - hold buffers
     - 1,071, 0.435
     - 1,071, 0.438
   * - other logic
     - 20,950, 4.703
     - 20,982, 4.704
   * - total
     - 91.881
     - 91.894

The stage adds 0.013 mW, 0.008 mW of it in the five flops, and leaves
0.106 mW under the goal of 92.0 mW.

Own checks
----------

`make eco-own-lp_b` passed: the scan shift through all eight chains (chain 6
at 1,304 flops), the four-state reset run of the patched RTL and bench, the
floorplan check against the base's macros, grid, rows and tracks, the SLVT
share (1.03%), the clock check (macro clock pins 47.8 to 54.2 ps ahead at SS
and 28.0 to 43.0 ps at FF, as the low-power level's) and the bank read check
in all 12 runs. `make lp-eco-b-views lp-eco-b-check-views` came within
0.84 ps of flat timing at every port at SS, TT and FF, with the low-power
level's clock arrivals. The clock tree (`make lp-eco-b-report-clock-tree`)
is the level's, 684 buffers and 250 gates, with 9,112 flops on it.
