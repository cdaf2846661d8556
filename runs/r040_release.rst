R040 Release 1.5
================

Release 1.5 adds the two stages of the low-power stepping to the seven
configurations of release 1.4. `make signoff` ran on a clean checkout of
commit 20810bb, with an empty build folder beside the locked limits, and
the release runs followed on the same checkout against the record that it
wrote.

make signoff
------------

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
   === layout: PASS in 9.8 min
   === eco-layout: PASS in 3.0 min
   === lp-eco-layout: PASS in 2.1 min
   === signoff: PASS in 46.7 min
   === signoff-r4-lp: PASS in 85.3 min
   === scan-chains: PASS in 0.2 min
   === scan-shift: PASS in 0.0 min
   === sim-xcheck: PASS in 0.0 min
   === floorplan: PASS in 0.1 min
   === slvt: PASS in 0.1 min
   === clock: PASS in 0.2 min
   === views: PASS in 0.8 min
   === eco-own-checks: PASS in 1.4 min
   === eco-equiv: PASS in 11.2 min
   === s1250-own-checks: PASS in 0.8 min
   === s1250-views: PASS in 0.8 min
   === r4-own-checks: PASS in 0.9 min
   === r4-views: PASS in 0.7 min
   === lp-own-checks: PASS in 1.0 min
   === power: PASS in 2.3 min
   === lp-views: PASS in 0.7 min
   === lp-eco-own-checks: PASS in 1.4 min
   === lp-eco-reports: PASS in 0.4 min
   === lp-eco-views: PASS in 1.6 min
   === eco-views: PASS in 1.8 min
   25 passed, 0 failed

The first batch of five sign-off runs, three jobs each, took 45.4 GB of the
machine's 47.2 GB at its peak (memory in use, total less available, sampled
every 5 s), and the second, of four runs with four jobs each, 36.1 GB. The
run took 173 minutes, with CI and the first release runs beside its later
steps.
The first batch came within 2 GB of the machine's memory, so make signoff
now runs its sign-off in three batches of three, as make release does.

The rebuilt routed DEFs of the base (89da8d6c...7aca), the speed grade
(22a65aec...ff84), the derivative (52ab533e...0eec), the low-power level
(e8151aa8...7bcd), revision a (5c8f3632...8740), revision b
(304d3c1f...09f1) and the metal-only revision (c32a74fe...dfcd), and the GDS
of the base (d37e308c...c57e) and the derivative (c878b1b0...6d52), have the
digests of release 1.4, and the two stages' DEFs and GDSs those of runs R037
and R038 (DEFs 8c50e980...e7ad8 and 53239671...0a76, GDSs 4058eac4...d036
and 79091fcb...b676). The run
wrote the stages' rows of runs/signoff.csv, and the seven rows of release
1.4 came out unchanged.

Sign-off's figures of the two stages repeat runs R037 and R038:

.. code-block:: text

   astern_cms_lp_eco_b:  power_mw=91.894 setup_slack_ns=0.056758 hold_slack_ns=0.010708 eco_cells=40
   astern_cms_lp_eco_ab: power_mw=91.558 setup_slack_ns=0.056758 hold_slack_ns=0.010708 eco_cells=8

The equivalence step ran the stepping's proofs and fault cases on four
threads, with the verdicts of run R039:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Job
     - Verdict
     - Steps or frame, time
   * - first stage, link and equiv
     - EQUIVALENT
     - 231,529,224 and 231,532,907 steps, 10 s each
   * - first stage, fault
     - NOT-EQUIVALENT at `egr_rdata[0]`
     - frame 3,940, 72 s
   * - second stage, link and equiv
     - EQUIVALENT
     - 228,262,989 and 231,038,096 steps, 11 s each
   * - second stage, fault
     - NOT-EQUIVALENT at a bank's `wen_in`
     - frame 1,069, 46 s
   * - DR-27 mutants, connection deleted and tied low
     - no answer under the step budget
     - 724,339,570 and 834,581,303 steps, 31 and 29 s
   * - DR-27 mutant tied low, wall budget
     - NOT-EQUIVALENT at `egr_rdata[0]`
     - frame 4,616, 75 s

make release
------------

.. code-block:: text

   SIGNOFF PASS astern_cms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS astern_cms_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS astern_cms_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS astern_cms_eco_a_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS astern_cms_s1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS astern_cms_r4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS astern_cms_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS astern_cms_lp_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS astern_cms_lp_eco_ab: 30 passed; not applicable: antenna, rebuilt, levels, faults

`make release` began with its first batch (the base and revisions a and b)
beside make signoff's last steps. To finish within the session, its driver
was stopped once that batch had started, and the other six runs were started
by hand with the same commands, each as a slot freed, at most five at a time
and with two jobs for the speed grade and the derivative. The runs took at
most 37.2 GB together (memory in use sampled every 5 s), beside CI and make
signoff's last steps at first. The second stage's run took 65 minutes, most
of it in the bench's build under that load, and the others 18 to 43 minutes.
The release bars passed in all nine runs against the record that make
signoff wrote, with the placement overflow of the low-power level pending as
the project's own row.

CI
--

On a clean clone of commit 0502522 with an empty HOME and no other
environment than PATH, `.ci/run` gave 17 passed, 0 failed in 51.8 minutes.
It ran beside the second batch of make signoff's sign-off runs, its own
checks and the first release runs, so its steps took longer than alone: the
low-power step, with both stages' layouts, checks and benches, 14.8 minutes,
and the step of the metal-only revision with the stepping's proofs and fault
cases 5.7 minutes. Since that run the two stages' benches run side by side.
