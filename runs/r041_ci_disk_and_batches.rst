R041 CI on a full disk, CI in fewer steps, make signoff in three batches
========================================================================

The CI run of commit 7d2f2d4 (release 1.5's README) ended with exit 1 after
1,351 s. In the step of the revisions' benches beside the speed grade's and
the derivative's layouts, the bench builds of revisions a and b stopped in
the C++ compiler, and sign-off's own report could not be written
(`OSError: [Errno 28] No space left on device`). The disk that CI shares with
the build folders held about 4 GB: the working build folder, the build
folders of the clean rebuilds of releases 1.4 and 1.5 and a CI clone took
114 GB of the machine's about 120 GB. No check of the design failed; the checks that ran before the
disk filled had passed.

Changes
-------

- The old working build folder, the release 1.4 rebuild's and the CI clone
  were removed, which left 81 GB free. The working build folder is now the
  release 1.5 rebuild's.
- The CI driver (scripts/ci.py) prints the free disk at the start, after each
  step and at its lowest during each parallel step (commit 5f25463), so a
  full disk is named in CI's own output.
- CI in ten steps (commit 310152f): the base's bench, mutants and coverage
  run side by side, with the simulator's own runs (model check, random
  resets, four-state run, fault cases) after the bench; the proofs of the
  base RTL at six rows against release 1.2 and of the low-power RTL against
  the frozen RTL, with their fault cases, run beside the metal-only revision
  and the stepping's RTL proofs. Every check of the 17 steps is still run.
  The proofs of the base at six rows read the base's netlist of synthesis,
  which the flow step makes before them.

CI
--

Both runs on a clean clone with an empty HOME and no other environment than
PATH, sampled every 20 s for memory in use (total less available) and the
clone's size on disk.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Commit
     - Steps
     - Time
     - Memory in use, peak
     - Clone on disk, peak
   * - 7d2f2d4
     - 17 passed, 0 failed
     - 43.1 min, alone on the machine
     - 7.6 GB
     - 10.5 GB
   * - 310152f
     - 10 passed, 0 failed
     - 36.2 min, beside the first batch of make signoff below, with
       `nice -n 5`
     - 16.6 GB with that batch
     - 10.5 GB
   * - 02d72cc
     - 10 passed, 0 failed
     - 30.6 min, alone on the machine
     - 7.7 GB
     - 10.5 GB

At 7d2f2d4 the steps took, in minutes: model 0.0, bench 1.6, mutants 2.5,
coverage 1.6, the simulator's four runs 0.3, flow 5.6, the proofs of the
base at six rows and of the low-power RTL 3.7, chains, shift and SLVT 0.4,
revisions' benches with the speed grade's and the derivative's layouts 7.1,
the revisions' layouts with the derivative's bench 4.9, the metal-only
revision with the stepping's proofs 5.0, and the low-power level with the
stepping 10.4. At 310152f the base's bench, mutants and coverage with the
simulator's runs took 2.3, flow 5.8, chains, shift and SLVT 0.4, the
revisions' benches with the speed grade and derivative 8.0, the revisions'
layouts with the derivative's bench 5.2, the metal-only revision with all
RTL proofs 5.1, and the low-power level with the stepping 9.3. At 02d72cc,
whose CI is that of 310152f (the commits between change the record and the
README), alone: 1.6, 3.9, 0.4, 6.3, 4.6, 5.0 and 9.0 minutes.

make signoff
------------

`make signoff` ran on a clean checkout of commit 310152f with an empty build
folder and the lock beside it, from 17:27 to 20:38 (UTC), 191 minutes, with
the CI run above beside its first batch:

.. code-block:: text

   === layout: PASS in 14.2 min, 64.6 GB of disk free
   === eco-layout: PASS in 4.2 min, 63.0 GB of disk free
   === lp-eco-layout: PASS in 2.8 min, 61.9 GB of disk free
   === signoff: peak memory in use 30.1 of 47.2 GB, least free disk 58.0 GB
   === signoff: PASS in 48.6 min, 58.2 GB of disk free
   === signoff-levels: peak memory in use 24.2 of 47.2 GB, least free disk 54.5 GB
   === signoff-levels: PASS in 43.8 min, 54.5 GB of disk free
   === signoff-lp: peak memory in use 27.0 of 47.2 GB, least free disk 50.2 GB
   === signoff-lp: PASS in 57.4 min, 50.2 GB of disk free
   SIGNOFF PASS astern_cms: 28 passed
   SIGNOFF PASS astern_cms_eco_a: 29 passed
   SIGNOFF PASS astern_cms_eco_b: 29 passed
   SIGNOFF PASS astern_cms_eco_a_metal: 29 passed
   SIGNOFF PASS astern_cms_s1250: 29 passed
   SIGNOFF PASS astern_cms_r4: 28 passed
   SIGNOFF PASS astern_cms_lp: 29 passed
   SIGNOFF PASS astern_cms_lp_eco_b: 29 passed
   SIGNOFF PASS astern_cms_lp_eco_ab: 29 passed
   === scan-chains: PASS in 0.1 min, 50.2 GB of disk free
   === scan-shift: PASS in 0.0 min, 50.2 GB of disk free
   === sim-xcheck: PASS in 0.0 min, 50.2 GB of disk free
   === floorplan: PASS in 0.1 min, 50.2 GB of disk free
   === slvt: PASS in 0.1 min, 50.2 GB of disk free
   === clock: PASS in 0.1 min, 50.2 GB of disk free
   === views: PASS in 0.4 min, 50.0 GB of disk free
   === eco-own-checks: PASS in 0.7 min, 50.0 GB of disk free
   === eco-equiv: PASS in 9.6 min, 49.8 GB of disk free
   === s1250-own-checks: PASS in 0.8 min, 49.7 GB of disk free
   === s1250-views: PASS in 0.6 min, 49.5 GB of disk free
   === r4-own-checks: PASS in 0.8 min, 49.4 GB of disk free
   === r4-views: PASS in 0.6 min, 49.3 GB of disk free
   === lp-own-checks: PASS in 0.8 min, 49.2 GB of disk free
   === power: PASS in 1.6 min, 48.2 GB of disk free
   === lp-views: PASS in 0.6 min, 47.9 GB of disk free
   === lp-eco-own-checks: PASS in 0.9 min, 47.9 GB of disk free
   === lp-eco-reports: PASS in 0.3 min, 47.9 GB of disk free
   === lp-eco-views: PASS in 0.8 min, 47.4 GB of disk free
   === eco-views: PASS in 1.3 min, 46.7 GB of disk free
   26 passed, 0 failed

The three batches of three sign-off runs, four jobs each, took at most
30.1 GB (the first, with CI beside it), 24.2 GB and 27.0 GB, against 45.4 GB
for the batch of five of run R040. A batch lasts as long as its slowest run:
in the second batch the metal-only revision's run took 43.8 minutes, and the
derivative's and the speed grade's had ended after 17 and 23, so most of the
machine stood idle for the batch's last 20 minutes. The nine runs took 23,
49 and 43 minutes (base, revisions a and b), 44, 23 and 17 (metal-only
revision, speed grade, derivative) and 18, 32 and 57 (low-power level, first
and second stage), 306 minutes together: a queue that starts the next run as
one ends, at most three at a time, would have needed about as much memory
and, by that count, about 100 minutes in place of 150. make signoff keeps
the batches that ran here; the queue has not been written or run.

The rebuilt routed DEFs and GDSs have the digests of run R040: the DEFs of
the base (89da8d6c...7aca), the speed grade (22a65aec...ff84), the
derivative (52ab533e...0eec), the low-power level (e8151aa8...7bcd), revisions
a (5c8f3632...8740) and b (304d3c1f...09f1), the metal-only revision
(c32a74fe...dfcd) and the two stages (8c50e980...e7ad8, 53239671...0a76),
the GDSs of the base (d37e308c...c57e), the derivative (c878b1b0...6d52) and
the two stages (4058eac4...d036, 79091fcb...b676). runs/signoff.csv came out
unchanged, so every figure of run R040 stands. The build folder took 25 GB.

The release runs (`make release`) were not run again: the layouts and the
record they are judged against are byte-equal to run R040's, whose release
runs passed on all nine.
