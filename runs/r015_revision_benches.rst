R015 Revision benches: every new case in the main bench
=======================================================

Each revision's main bench held the eleven base runs and one run of its own
(`mirror_workload` for ECO (a), `overrun_traffic` for ECO (b)). Its other runs
stood in `[[extra_bench]]` blocks of its sign-off configuration, which count
for coverage and mutants in a plain run but not at a release. At a release
the mirrored updates at distances 1 to 4, the mirrored register packets, the
aging case, the clearing rules of SWEEP_OVERRUN and the bit around each reset
therefore counted for nothing.

Change
------

The bench of each revision takes one combined run, `+test=mirror` and
`+test=overrun`, whose parts are the former extra runs and the former new run
of the main bench. A part starts at a time at which both clocks stand as at
time 0 and the tick register is low, with the random numbers that its own run
starts from, and applies both resets as that run's startup does. Its counters
start again on the edge on which the core reset acts, so every check of the
part judges the same cycles as the run of that name does alone. A part must
check at least one result and ends with the 12 idle cycles that end a run. The
eleven base runs stay in both benches as they were, the `[[extra_bench]]`
blocks are gone, and the base bench (tb/ and the root design file) is not
touched. The change is in eco/a/tb.patch and eco/b/tb.patch, whose model and
RTL patches are unchanged.

.. list-table:: ECO (a), 27 runs before (12 main, 15 extra), 12 after
   :header-rows: 1

   * - Run before
     - Bench before
     - Now
   * - workload, collisions, epochs, saturation, sweep, registers, core_reset,
       ref_reset, both_resets, random with seeds 1 and 2
     - main
     - main, unchanged
   * - mirror_collisions, mirror_aging, mirror_saturation, mirror_registers
     - extra
     - parts 1 to 4 of `mirror`
   * - mirror_workload
     - main
     - part 5 of `mirror`
   * - the eleven base runs with `+mirror_high`
     - extra
     - parts 6 to 16 of `mirror`

.. list-table:: ECO (b), 17 runs before (12 main, 5 extra), 12 after
   :header-rows: 1

   * - Run before
     - Bench before
     - Now
   * - the eleven base runs
     - main
     - main, unchanged
   * - overrun_traffic
     - main
     - part 1 of `overrun`
   * - overrun_edges, overrun_clear, overrun_resets
     - extra
     - parts 2 to 4 of `overrun`
   * - overrun_margin at EPOCH_LEN 380 and 512
     - extra
     - parts 5 and 6 of `overrun`

The main bench of ECO (a) now holds mirrored updates 1 to 4 cycles ahead of
and behind an update, a query and a sweep, in every row and in each row
alone (all 168 meetings), the aging and aliasing cases, saturation, every
register read and written with `ing_mirror` high, mirrored queries, the flag
on idle cycles and on packets offered while `ing_ready` is low, and the
workload with a quarter of its updates mirrored. That of ECO (b) holds the
set edge under traffic, passes of exactly 12 and 13 advances, each clearing
rule (writes of 0x00000001 and 0xFFFFFFFF, writes with bit 0 low and to other
addresses, reads, a clear on the set edge and one edge later, a clear late
in a pass, an EPOCH_LEN cut), the bit around a core reset, a ref reset and
both, its readback in every STATUS read, and three passes at EPOCH_LEN 380
and 512.

Checks on the way
-----------------

Each part was compared with its former run in Verilator, from the `+trace`
lines shifted by the part's start: accepted packets, results, ref_clk edges
and reset pins are equal line for line in all 16 parts of `mirror` and all 6
of `overrun`, and so are the NOTE and FIGURE lines that each part prints. The
eleven base runs print what they printed before. All 12 runs of each bench
pass in Verilator and in the simulator, the four-state run `first_packets`
of each patched bench passes, and the reference model of each revision
replays the trace of the combined run with no mismatch (276,027 and 200,568
packets).

The combined runs fail where they must:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ECO (a) bench on the base RTL
     - `mirror`: BENCH FAIL 46153 errors, in parts 1 to 5 and in the
       `+mirror_high` parts of workload and epochs
   * - ECO (b) bench on the base RTL
     - `overrun`: BENCH FAIL 134 errors, in parts 1 to 4
   * - ECO (a) RTL with a mirrored query taken as an update
     - `mirror`: BENCH FAIL 187692 errors from part 4 on; the base run
       `collisions` passes
   * - A part that checks no result (both random parts skipped)
     - BENCH FAIL, `no result checked in part random +seed=1 +mirror_high`
   * - A part that hangs after its startup
     - BENCH FAIL, `watchdog: test sweep +mirror_high still running after
       18000 cycles`

Sign-off
--------

Both revisions were run at the release bars, side by side, on their existing
layouts. A release runs every check and refuses `--only`, so these
are whole runs, of which the function checks are shown.

.. code-block:: text

   signoff run signoff/astern_cms_eco_a.toml -j 4 --release
   PASS  design       14 of 14 items passed, 100 s
   PASS  bench        16 of 16 items passed, 1633 s
   PASS  coverage     3 of 3 items passed, 1712 s
   PASS  gatesim      24 of 24 items passed, 2305 s
   PASS  mutants      2 of 2 items passed, 2399 s
   SIGNOFF PASS astern_cms_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_b.toml -j 4 --release
   PASS  design       14 of 14 items passed, 98 s
   ERROR drc          0 of 1 items passed, 112 s
           error run: files.gds: there is no file build/eco/b/layout/astern_cms.gds
   ERROR lvs          0 of 1 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 1289 s
   PASS  bench        16 of 16 items passed, 1511 s
   PASS  gatesim      24 of 24 items passed, 1618 s
   PASS  mutants      2 of 2 items passed, 1648 s
   SIGNOFF FAIL astern_cms_eco_b (not signed off): 28 passed; failed: drc, lvs; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release)
     - ECO (a)
     - ECO (b)
   * - Runs in the main bench
     - 11
     - 12
     - 12
   * - Time of the runs on the RTL, sign-off's bench check
     - about 2.9 s
     - 6.1 s, `mirror` 3.4 s
     - 6.3 s, `overrun` 3.6 s
   * - Lines and branches covered
     - 241 of 241, 83 of 83
     - 244 of 244, 85 of 85
     - 253 of 253, 89 of 89
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The two surviving mutants are those of the base (Astern-CMS testbench, Open
items).

What failed or stayed open
--------------------------

ECO (b) failed only drc and lvs, which could not run because its layout
folder holds the database but no GDS. Its DEF is equal byte for byte to the
one from which the flow's merge step last wrote the revision's GDS, so the
GDS is to be merged again from the same database, with the layout kept, and
the release run of ECO (b) repeated. Its function checks above passed at the
release bars.

An earlier draft of the combined runs cleared each part's counters 100 ps
before its startup reset was asserted, about three cycles before the reset
acts. Sweeps and epoch advances still ran in those cycles, so a pass or a set
could be counted into the next part, and the age of each cell was measured
from the epoch count of the parts before. The draft also let a part end
without a result checked and without the idle cycles that end a run, and
counted a part's watchdog from before its wait for the clocks. Each of these
was put right before the runs above.

In the simulator the bench draws a different workload from Verilator,
because the two evaluate the three `random32()` calls of a key in a
different order. Each simulator repeats its own sequence and every run passes
in both, but the heavy-flag counts of `workload` differ (8,878 and 8,875).

The waits for the clocks add 9,842 cycles to `mirror` (316,761 against
306,919 for its parts alone) and 3,800 to `overrun` (219,402 against
215,602). A combined run gives one verdict, and its `NOTE part` lines tell
which part failed.
