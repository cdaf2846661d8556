R029 Release 1.3
================

Release 1.3 is the design of commit 24e76ab: the base layout, the two
full-layer ECO revisions, ECO (a) as a metal-only change of the base masks,
the 1.25 GHz speed grade and the four-row derivative. `make signoff` on a
clean checkout of that commit, with an empty build folder, rebuilt all six
to GDS, signed off the first five side by side and the derivative after
them, and ran the project's own checks, the equivalence proofs, and the
views of all six with their comparison against flat timing: 18 steps passed,
0 failed, in 73 minutes.

.. code-block:: text

   === layout: PASS in 8.1 min
   === eco-layout: PASS in 3.2 min
   === signoff: PASS in 44.3 min
   SIGNOFF PASS astern_cms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_a_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_s1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   === signoff-r4: PASS in 7.6 min
   SIGNOFF PASS astern_cms_r4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   === scan-chains: PASS in 0.1 min
   === scan-shift: PASS in 0.0 min
   === sim-xcheck: PASS in 0.0 min
   === floorplan: PASS in 0.1 min
   === slvt: PASS in 0.1 min
   === clock: PASS in 0.1 min
   === views: PASS in 0.5 min
   === eco-own-checks: PASS in 0.8 min
   === eco-equiv: PASS in 4.0 min
   === s1250-own-checks: PASS in 0.6 min
   === s1250-views: PASS in 0.7 min
   === r4-own-checks: PASS in 0.7 min
   === r4-views: PASS in 0.5 min
   === eco-views: PASS in 1.5 min
   18 passed, 0 failed

The record check was not applicable in these runs because they wrote the rows
of runs/signoff.csv (`--record`), the first for the derivative. The rows of
the five release 1.2 configurations came out unchanged, and the lock check
passed in all six runs. The rebuilt databases (final DEF) of the base, ECO
(a), ECO (b), the metal-only ECO (a) and the speed grade are byte-equal to
those of release 1.2, and the derivative's DEF and GDS to those of run R026
(DEF SHA-256 52ab533e...0eec, GDS c878b1b0...6d52). The base's GDS is
d37e308c...4c57e, the digest of run R028, so the merge with fixed dates gives
the same file on a clean rebuild.

The sign-off command refuses `--release` together with `--record` ("CI and
releases compare figures with the record; write it in a run of your own"),
so the release bars were run on each configuration in the same checkout
without it, against the record that `make signoff` wrote, with nothing
pending. The six ran side by side, two jobs each:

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

The derivative's own checks in `make signoff`, lines of its log:

.. code-block:: text

   chain 6 on core_clk: 899 flops
   chain 7 on ref_clk: 3 flops
   PASS: scan chains
   chain 6 on core_clk: 899 flops, odd inversion, 908 bits compared: pass
   chain 7 on ref_clk: 3 flops, odd inversion, 1804 bits compared: pass
   SCAN PASS
   core 166.050 x 110.160 um, aspect 1.507, utilization 47.68% (cells 4227.6 um2, macros 4494.3 um2), 6291 scan flops, 184 north pins
   FLOORPLAN CHECK PASS
   SLVT CHECK PASS: 2.78% within 25.0%
   CLOCK ss macro pins 32 advance min 44.3 max 57.2 slew 37.9 ps
   CLOCK ff macro pins 32 advance min 25.2 max 34.5 slew 20.6 ps
   CHECK PASS tt
   paths with hold buffers: 8 of 20

The equivalence check proved the routed netlist equal to the RTL at four
rows in the same run.

Worst paths of the derivative in its sign-off, functional mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup at SS
     - +111.4 ps
     - `g_row[1].u_row.result_q[0]` to `g_row[1].u_row.sum_q[15]`, the S7
       window sum (arrival 1,040.4 ps, required 1,151.8 ps)
   * - Setup at FF
     - +326.5 ps
     - `ing_key[21]` to `u_ingress.key_q[21]`
   * - Hold at FF
     - +5.9 ps
     - `ing_key[38]` to `u_ingress.key_q[38]`, through its input buffer and
       two hold buffers
   * - Hold at SS
     - +31.2 ps
     - `g_row[3].u_hash.s2_partial_q[2][0]` to the SI of
       `g_row[3].u_hash.g_word[8].word_q[13]`, a shift path

By pipeline stage at SS, on sign-off's parasitics (`make r4-report-paths
PATHS_SLACK_MAX=160`), the worst setup paths are the S7 window sum at
+111.4 ps, the register readback at +138.1 ps, the S0 and S1 control at
+141.2 ps, the S8 and S9 minimum and egress at +147.0 ps and the S6 loop at
+152.6 ps, all cell delay with 6 to 36 ps of wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four-row derivative
   * - Setup at SS, TT, FF
     - +111.4, +272.9, +326.5 ps
   * - Hold at FF, TT, SS
     - +5.9, +18.1, +31.2 ps
   * - Cells (sign-off's count), placed cells, hold buffers
     - 20,263 of 51,400, 25,253, 1,572
   * - Die, core, starting utilization
     - 19,256.7 um2 (goal 19,900), 166.05 x 110.16 um, 46.00%
   * - Power on the bench workload at TT
     - 64.49 mW: macros 49.07, sequential 6.64, combinational 5.75, clock
       3.02, leakage 2.10
   * - IR drop, VDD and VSS
     - 1.26% (8.8 mV), 1.31% (9.2 mV)
   * - SLVT share
     - 2.78%
   * - Bench, mutants, coverage
     - 15 of 15, 28 of 30 and 19 of 20, 241 of 241 lines and 83 of 83
       branches
   * - Views against flat timing
     - within 1.15 ps at every port

The base, the revisions and the speed grade give the figures of release 1.2
(run R023). Not run in this release: antennas (the kit has no antenna
rules), and DRC beyond the windows that the command draws (41 of the
derivative's 204). Power, IR drop and every path through a macro rest on
the macro's typical-only Liberty view and are estimates.
