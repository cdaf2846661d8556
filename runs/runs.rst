Runs
====

Each row is one run of the flow. Stage is the last stage reached. Timing is
at SS in functional mode with derates, uncertainty, scan flops and clock
gates, and with ideal clocks before the clock tree. Overflow is the global
route estimate. Cells and area are placed standard cells without fill, taps
or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - R001
     - 1bd10bb
     - synthesis, 5 rows
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 25,388
     - 4,881.5
     - r001_first_synthesis
   * - R002a
     - 651bcbb with FAx1
     - global placement, 5 rows
     - -83
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - not recorded
     - r002_five_row_placement
   * - R002b
     - 651bcbb
     - global placement, 5 rows
     - -22.9
     - -48.3
     - +8.0
     - not run
     - not run
     - 29,272
     - 5,143.3
     - r002_five_row_placement
   * - R003a
     - 2902ad4
     - global placement, 6 rows
     - -87.7
     - -1198.5
     - not recorded
     - not run
     - not run
     - not recorded
     - not recorded
     - r003_six_row_placement
   * - R003b
     - 712bff5
     - global placement, 6 rows
     - +3.3
     - 0
     - +8.3
     - 0
     - not run
     - 34,304
     - 6,085.7
     - r003_six_row_placement
   * - R004a
     - 3e3985d, aim 0.9
     - global placement, 6 rows
     - -35.3
     - -548.5
     - +8.4
     - not recorded
     - not run
     - not recorded
     - not recorded
     - r004_min_compare_and_aim
   * - R004b
     - 63bc7fb
     - global placement, 6 rows
     - +19.7
     - 0
     - +8.4
     - 0
     - not run
     - 34,041
     - 6,068.5
     - r004_min_compare_and_aim

   * - R005
     - before ee1e63a
     - GDS, full sign-off
     - +67.0
     - 0
     - -24.3 (removal, shift)
     - not recorded
     - 1,690
     - 39,024
     - 6,727.3
     - r005_first_routed_signoff
   * - R006
     - ee1e63a
     - GDS, full sign-off
     - +39.6
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 38,684
     - 6,564.1
     - r006_routed_signoff
   * - R007
     - ee1e63a, scan_mode free in the flow
     - GDS, full sign-off
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 19
     - not recorded
     - not recorded
     - r007_scan_mode_slew
   * - R008
     - 8e60bbc
     - GDS, full sign-off
     - +47.3
     - 0
     - +7.0 (FF)
     - 15
     - 0
     - 39,427
     - 6,648.0
     - r008_power_clock_closure
   * - R009a
     - fdc8075 with a first clock trim
     - GDS
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - 36,478
     - not recorded
     - r009_scan_chain_order
   * - R010a
     - fdc8075 with the pair trim
     - GDS, clock check
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - not recorded
     - not recorded
     - r010_macro_clock_lead
   * - R010b
     - fdc8075 with bounds and delay on the aim
     - GDS, clock check
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - not recorded
     - not recorded
     - r010_macro_clock_lead
   * - R010c
     - 4bb180e
     - GDS, sign-off without DRC and LVS
     - +70.2
     - 0
     - +9.8 (FF)
     - 6
     - 0
     - 36,512
     - 6,408.6
     - r010_macro_clock_lead
   * - R011
     - 7199aed
     - GDS, full sign-off
     - +52.8
     - 0
     - +9.8 (FF)
     - 10
     - 0
     - 36,412
     - 6,398.5
     - r009_scan_chain_order
   * - R012
     - 984346d, ECO (a) on R011
     - ECO to GDS, full sign-off
     - +52.8
     - 0
     - +9.6 (FF)
     - not run
     - 0
     - 36,416
     - 6,399.1
     - r012_eco_a_mirror
   * - R013
     - 984346d, ECO (b) on R011
     - ECO to GDS, full sign-off
     - +52.8
     - 0
     - +9.8 (FF)
     - not run
     - 0
     - 36,442
     - 6,402.5
     - r013_eco_b_overrun
   * - R014
     - 984346d, base and both revisions
     - release runs of the three configurations
     - +52.8
     - 0
     - +9.6 (FF, ECO a)
     - not run
     - 0
     - 36,412 to 36,442
     - 6,398.5 to 6,402.5
     - r014_release
   * - R017
     - bbb600a, metal-only ECO (a) on R011
     - ECO to GDS, sign-off without the function group
     - +52.8
     - 0
     - +9.8 (FF)
     - not run
     - 0
     - 36,412
     - 6,398.5
     - r017_eco_a_metal
   * - R018
     - b4e713a, base and three revisions
     - clean rebuild, full sign-off and release runs of the four
       configurations
     - +52.8
     - 0
     - +9.6 (FF, ECO a)
     - not run
     - 0
     - 36,412 to 36,442
     - 6,398.5 to 6,402.5
     - r018_release
   * - R020
     - b4e713a layout, 800 ps limits
     - timing of the base layout at 800 ps
     - -35.2
     - -402
     - +9.8 (FF)
     - not run
     - not run
     - 36,412
     - 6,398.5
     - r020_speed_grade_measure
   * - R021
     - fe4fb80, speed grade
     - GDS, full sign-off
     - +46.4
     - 0
     - +4.9 (FF)
     - not recorded
     - 0
     - 36,345
     - 6,383.4
     - r021_speed_grade_first_layout
   * - R022
     - speed grade, hold margin 15 ps
     - GDS, full sign-off
     - +35.7
     - 0
     - +9.3 (FF)
     - 23
     - 0
     - 37,083
     - 6,437.3
     - r022_speed_grade_hold_margin
   * - R023
     - 15857b6, base, three revisions and speed grade
     - clean rebuild, full sign-off and release runs of the five
       configurations
     - +52.8 (base), +35.7 (speed grade)
     - 0
     - +9.3 (FF, speed grade)
     - not run
     - 0
     - 36,412 to 37,083
     - 6,398.5 to 6,437.3
     - r023_release
   * - R024
     - 3c3489c and 3ab1562, four-row derivative
     - placement, then detailed route
     - -6.3 (scan flops, ideal clocks)
     - -6.3
     - not timed
     - 6
     - 1,496 before the macro rule, 0 after
     - 22,942
     - 4,115.5
     - r024_four_row_floorplan
   * - R025
     - c56284e, four-row derivative
     - GDS, full sign-off
     - +81.2
     - 0
     - +6.8 (FF)
     - not recorded
     - 0
     - not counted
     - 4,383.7
     - r025_four_row_first_signoff
   * - R026
     - ad167e2, four-row derivative, setup and hold repaired apart
     - GDS, full sign-off
     - +111.4
     - 0
     - +5.9 (FF)
     - 5
     - 0
     - 25,253
     - 4,416.3
     - r026_four_row_hold_repair
   * - R027
     - ad167e2 with hold margins of 20 and 100 ps, four-row derivative
     - GDS, sign-off's timing and clocks
     - +133.3
     - 0
     - +14.1 (FF)
     - not recorded
     - 0
     - not counted
     - not counted
     - r027_four_row_hold_margins
   * - R029
     - 24e76ab, base, three revisions, speed grade and four-row derivative
     - clean rebuild, full sign-off and release runs of the six
       configurations
     - +52.8 (base), +35.7 (speed grade), +111.4 (derivative)
     - 0
     - +5.9 (FF, derivative)
     - not run
     - 0
     - 25,253 to 37,083
     - 4,416.3 to 6,437.3
     - r029_release
   * - R030
     - 24e76ab layouts of the base, the speed grade and the four-row
       derivative
     - clock trees measured on sign-off's parasitics, no new layout
     - as R029
     - as R029
     - as R029
     - not run
     - as R029
     - as R029
     - as R029
     - r030_clock_trees
   * - R031
     - 23a9b7a, RTL of the base, the revisions and the low-power level
     - equivalence, no layout
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not run
     - r031_equivalence_budgets
   * - R032
     - 7c20b40, RTL of the base and the four-row derivative
     - bank read check in every bench run and proof of the held read
       enable, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r032_bank_read_enable
   * - R033
     - 69928b3 with the trim's tap options of 5e12553, low-power level
     - GDS, sign-off of power, slack, clocks and goals
     - +59.7 (first layout), +70.1 (taps)
     - 0
     - +9.7, +9.3 (FF)
     - 23, 4
     - not run
     - 36,418, 36,349
     - 6,379.8, 6,366.6
     - r033_low_power_first_layout
   * - R034
     - 5e12553, low-power level, ICGx4 bank gates and hold margin 12 ps
     - GDS, full sign-off
     - +44.2
     - 0
     - +10.7 (FF)
     - 12
     - 0
     - 36,379
     - 6,349.5
     - r034_low_power_clock_gates
   * - R035
     - 5e12553 with placement settings or the gate in each row, low-power
       level
     - placement; GDS and sign-off of power for the gate in each row
     - +18.3 to +58.2 at placement; +48.9 (gate in each row)
     - 0
     - +11.0 (FF, gate in each row)
     - 4 to 12 at placement; 0 at placement for the gate in each row
     - not run
     - 36,941 (gate in each row)
     - not measured
     - r035_low_power_placed_overflow
   * - R036
     - 804342d, base, three revisions, speed grade, four-row derivative and
       low-power level
     - clean rebuild, full sign-off and release runs of the seven
       configurations
     - +52.8 (base), +35.7 (speed grade), +111.4 (derivative), +44.2
       (low-power)
     - 0
     - +5.9 (FF, derivative), +10.7 (FF, low-power)
     - 12 (low-power)
     - 0
     - 25,253 to 37,083
     - 4,416.3 to 6,437.3
     - r036_release
   * - R037
     - 7926bd3, low-power stepping, first stage (ECO b)
     - ECO stage on the routed low-power database, full sign-off
     - +56.8
     - 0
     - +10.7 (FF)
     - not run (ECO)
     - 0
     - 36,415
     - 6,354.1
     - r037_stepping_first_stage
   * - R038
     - 7926bd3, low-power stepping, second stage (ECO a)
     - ECO stage on the first stage's database, full sign-off
     - +56.8
     - 0
     - +10.7 (FF)
     - not run (ECO)
     - 0
     - 36,421
     - 6,354.9
     - r038_stepping_second_stage
   * - R039
     - 868c049, low-power stepping
     - equivalence of the stages' RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r039_stepping_equivalence
   * - R040
     - 20810bb, base, three revisions, speed grade, four-row derivative,
       low-power level and both stages of its stepping
     - clean rebuild, full sign-off and release runs of the nine
       configurations
     - +52.8 (base), +35.7 (speed grade), +111.4 (derivative), +44.2
       (low-power), +56.8 (both stages)
     - 0
     - +5.9 (FF, derivative), +10.7 (FF, low-power and stages)
     - 12 (low-power)
     - 0
     - 25,253 to 37,083
     - 4,416.3 to 6,437.3
     - r040_release
   * - R041
     - 310152f, the nine configurations
     - CI on a full disk, CI in ten steps, make signoff in three batches
     - as R040
     - 0
     - as R040
     - as R040
     - 0
     - as R040
     - as R040
     - r041_ci_disk_and_batches
   * - R042
     - b3d31f7, the nine configurations
     - clean rebuild and full sign-off with `scan_en` timed in shift mode
     - as R040
     - 0
     - as R040
     - as R040
     - 0
     - as R040
     - as R040
     - r042_scan_en_shift_timing

From R005 on, timing is sign-off's on the extracted layout and DRC is the
count of markers of sign-off's routing check; cells and area are sign-off's
placed cells. R006 was run again at commit 2b0eb16 with the
same figures. Run R008's full sign-off wrote runs/signoff.csv. From R009a on,
cells are counted on the routed netlist with macros aside, and overflow is the
count of global-route edges over their adjusted capacity after the last
repair. The ECO runs route only the changed nets, with no global route of the
whole block.

R028 is not a run of the flow either: it records the GDS merge that runs
only when its inputs change (runs/r028_gds_merge.rst). Nor is R030, which
measures the clock trees of the released layouts (runs/r030_clock_trees.rst). R015, R016 and R019 are not runs of the flow: R019 records the directed case
of DR-14 in the ECO (b) bench (runs/r019_dr14_overrun_alias.rst), R015 the revisions' benches
at the release bars (runs/r015_revision_benches.rst), and R016 the
comparison of each corner's timing view with flat timing of the block
(runs/r016_integration_timing.rst). The metal-only run R017 routes its
changed nets alone, and its cells are the base's, spares included. R032 is not
a run of the flow either: it proves the derivative's surviving control
mutant unobservable and adds a check that catches it
(runs/r032_bank_read_enable.rst). Nor is R031, which records the equivalence
checker's budgets and the proof of the low-power RTL against the frozen RTL
(runs/r031_equivalence_budgets.rst), or R039, which records the equivalence of
the stepping's RTL (runs/r039_stepping_equivalence.rst), or R041, which
records a CI run stopped on a full disk, CI in ten steps and make signoff in
three batches of three on byte-equal layouts
(runs/r041_ci_disk_and_batches.rst). R042 rebuilt the nine layouts byte-equal to
R040's and signed them off under the new shift-mode constraints
(runs/r042_scan_en_shift_timing.rst).
R033 and R035 ran sign-off's power, slack, clocks and goals checks alone on
layouts built in folders of their own, and R035's placement trials went no
further than placement.
