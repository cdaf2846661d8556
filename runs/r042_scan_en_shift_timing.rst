R042 scan_en timed in shift mode
================================

Before this run no signed-off mode timed `scan_en`. The functional
constraints hold it at 0 by case analysis, and the shift-mode constraints
held it at 1, so no path from the port to the SE pin of a scan flop or clock
gate was checked, in any of the nine configurations, which share both files.
The layout flow's functional constraints (with `FLOW_SCAN_EN_FREE`) leave it
free for hold repair and false-path its setup, with a comment that named a
shift-mode check of its setup that did not exist, and the integration notes
said that its settling was not checked.

Changes
-------

- Shift mode (constraints/astern_cms.shift.sdc, commit b3d31f7) no longer
  holds `scan_en` at 1. It gives it the test ports' budget, an input delay of
  4,000 ps (max) and 0 (min) against the mean `core_clk` arrival, so that
  sign-off times setup and hold from the port to the SE pin of every scan
  flop and clock gate against the next edge of that register's clock, and
  every functional path at the 10 ns shift period with it.
- The flow's false setup path from `scan_en` keeps its place, with its true
  reason: `scan_en` changes only in test, at the 10 ns shift period, where
  shift mode times it; at the functional periods a `core_clk`-timed input
  meets the `ref_clk` flops 8 ps after an edge. The flow's inputs are
  otherwise unchanged, so every layout is the same.
- The interface (Test mode), the specification (Clocks, resets and
  crossings; Budgets) and the integration notes (Port budgets) state the
  bound as a requirement on the test program: with both clocks at 10 ns,
  `scan_en` changes at the port no earlier than the mean `core_clk` arrival
  after an edge and no later than 4 ns after it, and the next edge comes a
  shift period later.
- `make report-scan-en-all` (commits f8e1304 and e4b8be2, step `scan-en` of
  make signoff) traces the `scan_en` net of each layout from the port to the
  SE pins and reports the latest arrival after the port and the worst setup
  slack at SS on the parasitics of the layout's own sign-off run. It fails
  on `scan_en` held at 1 as before (no setup check from `scan_en`), on
  another layout's parasitics and on a missing layout
  (`make report-scan-en-fault`), and was seen to fail on each.

make signoff
------------

`make signoff` ran on a clean checkout of commit b3d31f7 with an empty
build folder, from 03:17 to 08:06 (UTC), 289 minutes, with CI of commit
488d22b beside the layouts and the first batch:

.. code-block:: text

   SIGNOFF PASS astern_cms: 28 passed
   SIGNOFF PASS astern_cms_eco_a: 29 passed
   SIGNOFF PASS astern_cms_eco_b: 29 passed
   SIGNOFF PASS astern_cms_eco_a_metal: 29 passed
   SIGNOFF PASS astern_cms_s1250: 29 passed
   SIGNOFF PASS astern_cms_r4: 28 passed
   SIGNOFF PASS astern_cms_lp: 29 passed
   SIGNOFF PASS astern_cms_lp_eco_b: 29 passed
   SIGNOFF PASS astern_cms_lp_eco_ab: 29 passed
   === layout: PASS in 24.6 min
   === eco-layout: PASS in 7.6 min
   === lp-eco-layout: PASS in 4.0 min
   === signoff: peak memory in use 32.2 of 47.2 GB
   === signoff: PASS in 69.0 min
   === signoff-levels: peak memory in use 28.2 of 47.2 GB
   === signoff-levels: PASS in 57.3 min
   === signoff-lp: peak memory in use 29.0 of 47.2 GB
   === signoff-lp: PASS in 87.5 min
   (17 own-check, proof, report and view steps: PASS, 37.8 min together)
   26 passed, 0 failed

Every routed DEF and GDS has run R040's digest (base DEF 89da8d6c...7aca,
GDS d37e308c...c57e; speed grade 22a65aec...ff84; derivative 52ab533e...0eec,
GDS c878b1b0...6d52; low-power level e8151aa8...7bcd; revisions a
5c8f3632...8740 and b 304d3c1f...09f1; metal-only c32a74fe...dfcd; stages
8c50e980...7ad8 and 53239671...0a76, GDSs 4058eac4...d036 and
79091fcb...b676), so no layout changed and no ECO was needed. In
runs/signoff.csv only two figures of each configuration moved:
`exceptions` from 10 to 9 (the case analysis on `scan_en` in shift mode is
gone) and `timed_endpoints`, by the SE pins that shift mode now times (base
40,874 to 50,216; derivative 28,238 to 34,703). Setup, hold, power, IR drop
and every other recorded figure came out as in run R040. Shift mode's worst
setup at SS is 739.6 ps in the base (631.1 in the speed grade), on the tick
crossing's bound, not on `scan_en`; its hold at FF equals functional mode's
in all nine (9.8 ps in the base, 5.9 in the derivative, 10.7 in the
low-power level and its stages).

The three sign-off batches took 69.0, 57.3 and 87.5 minutes against R041's
48.6, 43.8 and 57.4. The first ran beside CI; the last ran alone. Shift mode
now times every functional path as well, which adds to each run's timing;
how much of the added time that is was not measured.

CI on a clean clone of commit 488d22b with an empty HOME: 10 passed, 0
failed; its steps took 71.0 minutes together, beside the layouts and the
first batch.

The release runs (`make release`) were not run under the new constraints.

scan_en at SS
-------------

`make report-scan-en-all` and `make report-scan-en-fault` ran as make
signoff's step `scan-en` (`python3 scripts/ci.py signoff scan-en`) on a clean
checkout of commit 98ccaff whose build folder was that of the make signoff
run above, after every layout's sign-off run had extracted its parasitics:
1 passed, 0 failed in 0.6 minutes. Times are in ps at SS, from the port:

.. code-block:: text

   astern_cms SE pins 9342 (scan flops 9092, clock gates 250), buffers and inverters 531
   astern_cms latest SE pin g_row[2].u_row.history2_q[61]$_DFF_P_/SE (flop, 18 cells from the port): 1646.8 ps after the port, slack 4229.2 ps
   astern_cms worst setup at SE pin g_row[2].u_row.g_bank[2].u_bank.u_write_gate.u_icg/SE (gate): 1536.3 ps after the port, slack 4190.9 ps
   astern_cms_eco_a SE pins 9343 (scan flops 9093, clock gates 250), buffers and inverters 531
   astern_cms_eco_a latest SE pin g_row[2].u_row.read_q[61]$_DFF_P_/SE (flop, 18 cells from the port): 1646.7 ps after the port, slack 4229.1 ps
   astern_cms_eco_a worst setup at SE pin g_row[2].u_row.g_bank[2].u_bank.u_write_gate.u_icg/SE (gate): 1536.3 ps after the port, slack 4190.9 ps
   astern_cms_eco_b SE pins 9347 (scan flops 9097, clock gates 250), buffers and inverters 531
   astern_cms_eco_b latest SE pin g_row[2].u_row.read_q[61]$_DFF_P_/SE (flop, 18 cells from the port): 1646.8 ps after the port, slack 4229.2 ps
   astern_cms_eco_b worst setup at SE pin g_row[2].u_row.g_bank[2].u_bank.u_write_gate.u_icg/SE (gate): 1536.4 ps after the port, slack 4191.0 ps
   astern_cms_eco_a_metal SE pins 9343 (scan flops 9093, clock gates 250), buffers and inverters 531
   astern_cms_eco_a_metal latest SE pin g_row[2].u_row.history2_q[61]$_DFF_P_/SE (flop, 18 cells from the port): 1646.8 ps after the port, slack 4226.8 ps
   astern_cms_eco_a_metal worst setup at SE pin g_row[2].u_row.g_bank[2].u_bank.u_write_gate.u_icg/SE (gate): 1536.3 ps after the port, slack 4188.6 ps
   astern_cms_s1250 SE pins 9342 (scan flops 9092, clock gates 250), buffers and inverters 592
   astern_cms_s1250 latest SE pin g_row[4].u_row.history1_q[6]$_DFF_P_/SE (flop, 16 cells from the port): 1329.3 ps after the port, slack 4538.2 ps
   astern_cms_s1250 worst setup at SE pin g_row[4].u_row.history1_q[6]$_DFF_P_/SE (flop): 1329.3 ps after the port, slack 4538.2 ps
   astern_cms_r4 SE pins 6465 (scan flops 6291, clock gates 174), buffers and inverters 418
   astern_cms_r4 latest SE pin g_row[2].u_row.s4_index_q[5]$_DFF_P_/SE (flop, 15 cells from the port): 1196.4 ps after the port, slack 4656.3 ps
   astern_cms_r4 worst setup at SE pin g_row[3].u_row.g_bank[1].u_bank.u_write_gate.u_icg/SE (gate): 1184.4 ps after the port, slack 4575.0 ps
   astern_cms_lp SE pins 9342 (scan flops 9092, clock gates 250), buffers and inverters 580
   astern_cms_lp latest SE pin g_row[3].u_row.read_q[7]$_DFF_P_/SE (flop, 13 cells from the port): 1302.1 ps after the port, slack 4574.8 ps
   astern_cms_lp worst setup at SE pin g_row[3].u_row.result_q[12]$_DFF_P_/SE (flop): 1288.6 ps after the port, slack 4558.2 ps
   astern_cms_lp_eco_b SE pins 9347 (scan flops 9097, clock gates 250), buffers and inverters 580
   astern_cms_lp_eco_b latest SE pin g_row[3].u_row.result_q[7]$_DFF_P_/SE (flop, 13 cells from the port): 1301.3 ps after the port, slack 4575.8 ps
   astern_cms_lp_eco_b worst setup at SE pin g_row[3].u_row.result_q[12]$_DFF_P_/SE (flop): 1288.8 ps after the port, slack 4558.1 ps
   astern_cms_lp_eco_ab SE pins 9348 (scan flops 9098, clock gates 250), buffers and inverters 580
   astern_cms_lp_eco_ab latest SE pin g_row[3].u_row.read_q[5]$_DFF_P_/SE (flop, 13 cells from the port): 1299.9 ps after the port, slack 4565.4 ps
   astern_cms_lp_eco_ab worst setup at SE pin g_row[3].u_row.result_q[12]$_DFF_P_/SE (flop): 1288.9 ps after the port, slack 4555.4 ps

The worst slack from `scan_en` is 4,188.6 ps (metal-only revision), and
sign-off's own shift-mode report of the base gives the same path, into the
write clock gate of row 2's bank 2, 4,187.9 ps. The nets are built by the
flow's design repair with no delay target: the base's latest SE pin is 18
cells from the port (1,646.8 ps), the low-power level's 13 (1,302.1 ps).
The spare flops' SE pins are tied (15 or 16 in the six-row layouts, 12 in the
derivative). The first version of the report (commit f8e1304) followed
buffers and inverters by the names BUF, INV and HB only, stopped at a
CKINVDCx20 on the derivative's net and found 6,448 of its 6,465 SE pins; it
listed the inverter as an other load and passed. Commit fb213b1 follows clock
inverters too, fails on any other load and on an SE pin that is neither on
the net nor tied, and has a fault case with inverters left out of the trace;
the derivative's latest arrival and worst slack came out the same.
