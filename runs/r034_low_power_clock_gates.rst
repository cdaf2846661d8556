R034 Low-power level: bank gates sized to their loads, and the hold margin
==========================================================================

The layout of run R033 drew 92.11 mW, 0.11 mW over the goal. Of the layout's
own levers, the plan names the clock tree, the drive strengths and the
repair (Astern-CMS design specification, Low-power implementation). This run
tried each on the placement of R033, kept what recovered power without
taking a target, and measured the rest so that it is not tried again.

The 48 bank gates are ICGx8DC, the strongest gate, each driving one 25 fF
macro clock pin, and drew 0.30 mW, 2.89 uW a gate in internal power alone.
An ICGx4 drives the same pin with a slew of 44.7 ps at TT, within the
60 ps that sign-off and the clock check allow, with 1.23 uW of internal
power, and the trim sets the rows' macro clock lead around its longer delay
with the same 7 delay buffers. The bank
gate's cell is set by `BANK_GATE_CELL` (flow/cts_pre.tcl), which the base
leaves at ICGx8DC. With it, hold at FF came out at +8.95 ps, under the 9 ps
goal, on a shift path between two leaf buffers:

.. code-block:: text

   g_row[1].u_row.history2_q[41]$_DFF_P_/QN -> g_row[1].u_row.history1_q[40]$_DFF_P_/SI
   0.0090   slack (MET)      (0.008951 in sign-off's figures)

The repair aims 10 ps beyond each hold end, and extraction takes about 1 ps
of it on this path, so the level repairs hold with a margin of 12 ps, which
added 34 hold buffers and left +10.7 ps.

The other levers were tried and not kept:

- Leaf buffers aimed at a slew of 50 ps in place of 37.5 ps
  (`-load_ratio 0.8`) built the tree with 622 buffers in place of 684, but
  the slower edges raised the flops' and buffers' internal power and the
  skew, which took 170 more hold buffers: +0.23 mW.
- Leaf slew at 50 ps with BUFx12f kept off the tree built it with 1,292
  buffers (not signed off).
- Slack given to area and power in placement and repair (the layout tool's
  own option, tools notes) cost 0.02 mW more and 20 ps of setup.
- The layout tool's power recovery resized nothing in the flow, where both
  the slow and the fast corner are loaded, with any setup margin from 0 to
  25 ps; with the slow corner alone it resized 2,851 cells, 1,165 of them
  upward. The flow's own recovery step stopped on its power report
  (STA-0103, no corner named).
- Most of the base's 263 SDFHx2 are the rows' key copies (151), whose
  outputs keep about 400 ps of setup slack but drive nine AND terms each. In
  the kept layout an SDFHx2 key copy draws 2.17 uW of internal power and an
  SDFHx1 2.05 uW, so sizing them down was not pursued.

.. list-table::
   :header-rows: 1

   * - Class (cells, mW), after routing
     - R033
     - Leaf slew 50 ps
     - ICGx4 bank gates
     - ICGx4, slack for power
     - ICGx4, hold margin 12 ps (kept)
   * - flops
     - 9,112, 7.89
     - 9,112, 7.92
     - 9,112, 7.87
     - 9,112, 7.90
     - 9,112, 7.86
   * - clock buffers
     - 684, 3.62
     - 622, 3.73
     - 685, 3.56
     - 689, 3.52
     - 685, 3.55
   * - of them upper tree
     - 259, 1.66
     - 212, 1.72
     - 260, 1.59
     - 249, 1.57
     - 260, 1.59
   * - clock gates
     - 250, 0.47
     - 250, 0.46
     - 250, 0.39
     - 250, 0.38
     - 250, 0.39
   * - repair buffers
     - 2,547, 1.34
     - 2,516, 1.28
     - 2,612, 1.36
     - 2,483, 1.28
     - 2,627, 1.34
   * - hold buffers
     - 1,167, 0.49
     - 1,337, 0.66
     - 1,037, 0.41
     - 1,203, 0.55
     - 1,071, 0.43
   * - other logic
     - 20,905, 4.70
     - 20,898, 4.69
     - 20,908, 4.72
     - 20,958, 4.66
     - 20,950, 4.70
   * - total, with 73.6 mW of macros
     - 92.11
     - 92.34
     - 91.90
     - 91.90
     - 91.88
   * - setup at SS, hold at FF
     - +70.1, +9.3 ps
     - +60.5, +9.2 ps
     - +70.0, +9.0 ps
     - +24.2, +11.6 ps
     - +44.2, +10.7 ps

At the tree stage the kept layout reads 92.11 mW by `make lp-stage-power
STAGE=cts` (R033's 92.33), with clock buffers 3.68 mW, clock gates 0.39 mW
and hold buffers 0.32 mW. Its full sign-off passed every check but the
record, which had no row yet, and every goal:

.. code-block:: text

   figures: bench_pkts_per_kcycle=1000 bench_latency_cycles=9 synth_cells=30405 die_area_um2=28476
            core_area_um2=27301 cell_area_um2=6349.5 power_mw=91.881 period_ns=0.888
            setup_slack_ns=0.044223 hold_slack_ns=0.010707
   SIGNOFF FAIL astern_cms_lp (not signed off): 29 passed; failed: record

The own checks passed on it: the chains and the scan shift, the four-state
reset run, the floorplan against the base's macros, grid, rows and tracks,
the SLVT share (1.02%), the clock check (macro clock pins 47.7 to 54.2 ps
ahead at SS and 28.0 to 43.0 ps at FF), the bank read check and the
equivalence of the routed netlist with the low-power RTL, and the views came
within 0.82 ps of flat timing at every port at SS, TT and FF.

Setup fell from +70.0 to +44.2 ps with the wider hold margin, on a window sum
whose result register drives a hold buffer ahead of the repeater that the
sum shares with the macros' write data, the pattern of run R025. Setup is
not a lever here, and the target is met.

The global route at placement of this layout still shows 12 tracks of
overflow, which run R035 takes up.
