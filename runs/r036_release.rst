R036 Release 1.4
================

Release 1.4 is the design of commit 804342d: the base layout, the two
full-layer ECO revisions, ECO (a) as a metal-only change of the base masks,
the 1.25 GHz speed grade, the four-row derivative and the low-power
implementation. `make signoff` on a clean checkout of that commit, with an
empty build folder, rebuilt all seven to GDS, signed off the first five side
by side and the derivative and the low-power level side by side after them,
and ran the project's own checks, the equivalence proofs, the power and
clock tree reports, and the views of all seven with their comparison against
flat timing: 21 steps passed, 0 failed, in 89 minutes.

.. code-block:: text

   === layout: PASS in 9.9 min
   === eco-layout: PASS in 3.4 min
   SIGNOFF PASS astern_cms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_a_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_s1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   === signoff: PASS in 46.4 min
   SIGNOFF PASS astern_cms_r4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   === signoff-r4-lp: PASS in 14.4 min
   === scan-chains: PASS in 0.2 min
   === scan-shift: PASS in 0.0 min
   === sim-xcheck: PASS in 0.0 min
   === floorplan: PASS in 0.1 min
   === slvt: PASS in 0.1 min
   === clock: PASS in 0.1 min
   === views: PASS in 0.6 min
   === eco-own-checks: PASS in 1.5 min
   === eco-equiv: PASS in 6.0 min
   === s1250-own-checks: PASS in 0.6 min
   === s1250-views: PASS in 0.6 min
   === r4-own-checks: PASS in 0.7 min
   === r4-views: PASS in 0.6 min
   === lp-own-checks: PASS in 0.8 min
   === power: PASS in 1.6 min
   === lp-views: PASS in 0.6 min
   === eco-views: PASS in 1.4 min
   21 passed, 0 failed

The record check was not applicable in these runs because they wrote the rows
of runs/signoff.csv (`--record`), the first for the low-power level. The rows
of the six release 1.3 configurations came out unchanged, and the lock check
passed in all seven runs. The rebuilt routed DEFs of the base, the speed
grade and the derivative, and the base's GDS, have the SHA-256 digests of
release 1.3 (base DEF 89da8d6c...7aca, GDS d37e308c...c57e, speed grade
22a65aec...ff84, derivative 52ab533e...0eec), and the low-power level's DEF
that of run R034 (e8151aa8...7bcd).

The release bars were run on each configuration in the same checkout, with
two jobs each, against the record that `make signoff` wrote, with the
placement overflow of the low-power level pending as the project's own row.
The seven ran side by side at first, beside the last steps of `make
signoff`, and the machine's memory ran out: the runs of the base and of the
metal-only revision were stopped by the kernel after their placement checks,
and ran again afterwards, beside the CI run below.

.. code-block:: text

   signoff run signoff/astern_cms.toml -j 2 --release --out build/release/astern_cms
   SIGNOFF PASS astern_cms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_a.toml -j 2 --release --out build/release/astern_cms_eco_a
   SIGNOFF PASS astern_cms_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_b.toml -j 2 --release --out build/release/astern_cms_eco_b
   SIGNOFF PASS astern_cms_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_a_metal.toml -j 2 --release --out build/release/astern_cms_eco_a_metal
   SIGNOFF PASS astern_cms_eco_a_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_s1250.toml -j 2 --release --out build/release/astern_cms_s1250
   SIGNOFF PASS astern_cms_s1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_r4.toml -j 2 --release --out build/release/astern_cms_r4
   SIGNOFF PASS astern_cms_r4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_lp.toml -j 2 --release --out build/release/astern_cms_lp
   SIGNOFF PASS astern_cms_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The low-power level's own checks in `make signoff`, lines of its log:

.. code-block:: text

   chain 6 on core_clk: 1299 flops
   chain 7 on ref_clk: 3 flops
   PASS: scan chains
   chain 6 on core_clk: 1299 flops, odd inversion, 1308 bits compared: pass
   SCAN PASS
   core 202.230 x 135.000 um, aspect 1.498, utilization 47.66% (cells 6271.1 um2, macros 6741.5 um2), 9092 scan flops, 184 north pins
   reference build/flow/place/astern_cms.def: 24 macros, grid of 37066 VDD and 37758 VSS shapes and vias, 2299 rows, 32 tracks
   FLOORPLAN CHECK PASS
   SLVT CHECK PASS: 1.02% within 25.0%
   CLOCK ss macro pins 48 advance min 47.7 max 54.2 slew 66.3 ps
   CLOCK ff macro pins 48 advance min 28.0 max 43.0 slew 33.3 ps
   CHECK PASS tt
   POWER REPORT PASS astern_cms_lp: 113,748 cells, 91.881 mW, sign-off's 91.881 mW within 0.01 mW
   STAGE POWER build/lp/cts: 92.11 mW estimated, 36.0 mW of it added for the macros
   COMPARE ff hold: 199 ports, largest difference +0.43 ps at ing_key[0] (flat 23.39, model 23.82)

The equivalence step proved the routed netlist equal to the low-power RTL,
and the low-power RTL equal to the frozen RTL through both netlists of
synthesis, register by register with clock gates read as enables, and saw
the copy that gates the threshold's data fail at `u_regs.threshold_q`
(`check-lp-equiv`, 42 s). ECO (b)'s new fault case ended NOT-EQUIVALENT in
53 s (run R031).

Worst paths of the low-power level in its sign-off, functional mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup at SS
     - +44.2 ps
     - `g_row[5].u_row.result_q[30]` to `g_row[5].u_row.sum_q[16]`, the S7
       window sum, through a hold buffer on the result bit
   * - Setup at FF
     - +327.7 ps
     - `ing_valid` to `u_ingress.valid_q`
   * - Hold at FF
     - +10.7 ps
     - `g_row[4].u_hash.g_word[23].word_q[9]` to the SI of
       `g_row[4].u_hash.g_word[22].word_q[8]`, a shift path
   * - Hold at SS
     - +31.7 ps
     - the same shift path

Power by class on the bench workload at TT, sign-off's instance tables split
by `make power-report` and `make lp-power-report`, and the tree stage's
estimate by `make lp-stage-power STAGE=cts`:

.. list-table::
   :header-rows: 1

   * - Class (cells, mW)
     - Base
     - Low-power level
     - Low-power level, tree stage (estimate)
   * - macros
     - 24, 73.61
     - 24, 73.60
     - 24, 73.62
   * - flops
     - 9,112, 9.42
     - 9,112, 7.86
     - 9,112, 7.96
   * - of them matrix words
     - 5,184, 1.68
     - 5,184, 0.03
     - 5,184, 0.03
   * - clock buffers
     - 774, 3.91
     - 685, 3.55
     - 685, 3.68
   * - of them upper tree
     - 313, 1.82
     - 260, 1.59
     - 260, 1.61
   * - clock gates
     - 250, 0.46
     - 250, 0.39
     - 250, 0.39
   * - repair buffers
     - 2,372, 2.40
     - 2,627, 1.34
     - 2,568, 1.36
   * - hold buffers
     - 1,321, 0.64
     - 1,071, 0.43
     - 726, 0.32
   * - other logic
     - 20,899, 5.06
     - 20,950, 4.70
     - 20,911, 4.80
   * - total
     - 95.49
     - 91.88
     - 92.11

Of the 3.61 mW that the level saves, the matrix words give 1.64 mW, the
repair buffers 1.07 mW, the clock buffers and gates 0.43 mW, the other logic
0.36 mW and the hold buffers 0.20 mW, while the other flops draw 0.09 mW more
and the macros the same. By unit,
each row's hash draws 1.14 to 1.15 mW against the base's 1.43 to 1.46 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power level
   * - Setup at SS, TT, FF
     - +44.2, +276.7, +327.7 ps
   * - Hold at FF, TT, SS
     - +10.7, +19.2, +31.7 ps
   * - Power, goal
     - 91.88 mW, at most 92.0 mW, over the 30,136 ns of the workload run
   * - Placed cells, hold buffers
     - 36,379, 1,071
   * - Die, core, routed utilization
     - 28,475.6 um2, 202.23 x 135.0 um, 48.5%
   * - IR drop, VDD and VSS
     - 1.66% (11.6 mV), 1.70% (11.9 mV)
   * - Bench, mutants, coverage
     - 15 of 15, 28 of 30 and 20 of 20, 241 of 241 lines and 83 of 83
       branches

The low-power level's placement still leaves 12 tracks of global-route
overflow (run R035), which stands in signoff/pending as the project's own
row. CI on a clean clone of commit fb51317 with an empty HOME gave 17 passed, 0
failed in 27.4 minutes, beside the last two release runs.
