R019 DR-14: an aliased cell while SWEEP_OVERRUN stays 0
=======================================================

SWEEP_OVERRUN counts the epoch advances between two sweeps of cell 0
(Astern-CMS interface, Sweep-overrun status (ECO b)). A cell whose sweeps
fall early in one pass and late in the next can therefore go more than 15
epochs without a rewrite while neither pass reaches 13 advances, and its tag
age then wraps (Astern-CMS interface, Epochs and ticks). Review finding DR-14
asks for a directed case of this. It is now part `overrun_alias` of the
combined run `overrun` in the ECO (b) bench. Only eco/b/tb.patch changes.
The RTL and the reference model of the revision are as they were.

Case
----

The part writes the identity matrices, so that a key takes the cell of its
bits 8:0 in every row, and EPOCH_LEN 16. An epoch then lasts 16 ticks of
6.4 ns, which is 102.4 ns or 115.3 core cycles. From the next sweep of cell 0
on, the bench fills every slot itself for two passes. In the first pass cells
0 to 255 are swept in consecutive slots, and each sweep of a cell from 256 up
is followed by three updates or queries, so those cells are swept in every
fourth slot. The second pass is the reverse. The three slots after the first
sweep of cell 256 hold three updates of a key whose bits 8:0 are 256, and the
other updates and queries never reach that cell. Once cell 256 has been swept
in the second pass and 18 epochs have passed since the updates, the next slot
holds a query of that key. STATUS reads share a free slot with its sweep at
each pass boundary and in every 32nd free slot.

Expected values
---------------

The interface gives these values for the case:

- The first pass holds 256 + 4 x 256 = 1,280 slots (11.1 epochs), so it spans
  11 or 12 advances. The second holds one slot more, which the query takes.
  Neither reaches 13, so every STATUS read returns bit 0 as 0.
- Cell 256 is swept in slot 256 of the first pass and slot 1,024 of the
  second, 2,048 cycles (17.8 epochs) apart, which is 17 or 18 advances.
- The updates leave tag E and a count of 3 in segment E mod 4. The second
  sweep, in epoch E + 17 or E + 18, finds an age of 1 or 2 and clears only
  the segments after the tag, so it keeps the count. The query in epoch
  E + 18 finds an age of 1 or 0 and keeps it as well. The estimate is 3,
  although the window (epochs E + 15 to E + 18) holds none of the updates.

The scoreboard predicts every result and STATUS read from these rules. The
part also fails unless the passes hold at most 12 advances and no set, the
two sweeps of cell 256 lie more than 15 epochs apart, the query comes
exactly 18 epochs after the updates, its expected estimate is the aliased
3, and STATUS was read during the pattern.

Result
------

The RTL does what the interface states. In the run of the part alone
(`+test=overrun_alias`), the reference model replaying the trace gives the
epochs and the contents of cell 256 of row 0 below. In the combined run every
edge lies 20,000 edges later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
     - Epoch (advances since the reset)
     - Cell 256 after the edge
   * - 1122
     - Sweep of cell 0, the first pass starts
     - 3 (3)
     -
   * - 1378
     - Sweep of cell 256
     - 6 (6)
     - 0x6000000000000000
   * - 1379 to 1381
     - Three updates of cell 256, estimates 1, 2 and 3
     - 6 (6)
     - 0x60000000C0000000
   * - 2402
     - Sweep of cell 0, the first pass ends after 11 advances
     - 14 (14)
     -
   * - 3426
     - Sweep of cell 256, 17 epochs after the first
     - 7 (23)
     - 0x70000000C0000000
   * - 3446
     - Query of cell 256, 18 epochs after the updates, estimate 3 on
       edge 3455
     - 8 (24)
     - 0x70000000C0000000
   * - 3683
     - Sweep of cell 0, the second pass ends after 12 advances
     - 10 (26)
     -

.. code-block:: text

   NOTE overrun alias: passes of 11 and 12 advances, cell 256 swept on edges 21378 and 23426, 17 epochs apart, query on edge 23446, 18 epochs after the updates, estimate 3, 32 STATUS reads at 0
   NOTE part overrun_alias: 4638 cycles, 1734 results checked, 0 errors

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - `signoff run signoff/astern_cms_eco_b.toml -j 4 --only design,bench`
     - `PASS design 14 of 14 items passed`, `PASS bench 16 of 16 items
       passed`, every one of the 12 runs `BENCH PASS`
   * - The 12 runs in the simulator, and `first_packets`
     - All pass
   * - Reference model on the trace of `overrun`
     - 202,302 packets, 202,292 results checked, 0 mismatches
   * - `signoff run signoff/astern_cms_eco_b.toml -j 4 --only
       coverage,mutants`
     - Lines 253 of 253, branches 89 of 89. Mutants 28 of 30 and 20 of 20.
       The survivors are the two of the base (the tick synchronizer's first
       stage inverted, the S2 valid of row 3 stuck at 1).

With `--release` the sign-off command refuses `--only` ("a release runs
every check: drop --only"). Coverage and mutants were therefore run without
it. The bars are the same, the configuration has no extra bench, and no item
is pending, so the plain run judges the same runs against the release
figures.

Bad inputs
----------

Each was run as the part alone, on a scratch copy of the patched sources
outside the repository.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - RTL whose count sets the bit on the 12th advance of a pass
       (`pass_advances_q == 4'd11`)
     - `BENCH FAIL 2 errors`. The STATUS reads accepted on edges 3683 and
       3685 return bit 0 as 1. The reference model reports the same two
       mismatches and exits with 1.
   * - Bench that expects the window count of 0 for the query
     - `BENCH FAIL 1 errors`: `result handle=db40 estimate=3 heavy=0
       rdata=00000000, expected handle=db40 estimate=0 heavy=0
       rdata=00000000 (accepted on edge 3446)`

Run times
---------

Times are those of sign-off's bench check in Verilator, while other jobs ran
on the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cycles of `overrun`
     - 219,402
     - 223,402
   * - Time of `overrun`
     - 3.02 s
     - 3.66 s
   * - Time of the 12 runs
     - 6.71 s
     - 6.67 s
   * - Bench check with the build
     - 279 s
     - 222 s
   * - Coverage and mutants, finished after
     -
     - 450 s and 506 s

Seven more runs of each build of `overrun` took 2.2 to 4.0 s before and 2.8
to 3.9 s after, so the difference is within the spread. The part alone takes
3,709 cycles and 0.08 s. The 12 runs stay far below the budget of 40 s.

What stayed open
----------------

The case is one phase of the ticks against the slot pattern. It gives passes
of 11 and then 12 advances and a sweep interval of 17 epochs. Passes of 12
and then 11, and an interval of 18 epochs, are not run. The bit still cannot
see this aliasing, which DR-14 accepts. A change of eco/b/tb.patch makes
the ECO (b) layout stale, so it is rebuilt at the next build of that
revision. That layout was not rebuilt here.
