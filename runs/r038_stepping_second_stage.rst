R038 Low-power stepping, second stage: ECO (a) on the first stage's layout
==========================================================================

The second stage, `astern_cms_lp_eco_ab`, applies ECO (a) to the routed
database of the first stage (run R037, DEF 8c50e980...e7ad8) as a script
(`make eco-lp_ab`). Revision a's patches were written against the base and
stop on a reject on top of revision b's (DR-28), so the stage has its own
patch set in eco/lp_ab, written against the first stage's patched copy. The
RTL patch adds the mirror flop to the ingress and the mirror input to the
sweeper beside the epoch advance, and leaves revision b's lines as they are.
The merged model passes its 44 tests, and the merged bench holds the runs
`overrun` and `mirror`, whose mirrored updates take their sweep slots as
updates do, so that the bench predicts the overrun bit with mirrored
traffic. The run was made on the working tree of commit 7926bd3.

Patch
-----

.. code-block:: text

   [INFO FLW-0081] patch: 4 cells added, 2 removed
   [INFO FLW-0083] input ing_mirror buffered
   [INFO FLW-0085] scan chains before: 1298, 1298, 1298, 1299, 1298, 1298, 1304, 3 flops
   [INFO FLW-0102] u_ingress.mirror_q$_DFF_P_: chain 6 of the nearest leaf would take the spread past 6
   [INFO FLW-0087] u_ingress.mirror_q$_DFF_P_ on clock leaf clknet_leaf_81_core_clk, ahead of g_row[1].u_hash.s3_index_q[1]$_DFF_P_ on chain 1, 45.4 um away
   [INFO FLW-0088] scan chains after: 1298, 1299, 1298, 1299, 1298, 1298, 1304, 3 flops
   [INFO FLW-0090] cells: 8 added, 2 removed, 0 resized, 0 moved, 0 spares used; 8 of 300
   [INFO FLW-0093] router violations: 0, antenna violations: 0

The patch took the mirror flop, three gates of the six rows' `s1_op_q[0]`
cone and the input buffer of `ing_mirror`, and left two gates of that cone
unused (`_32759_` and `_52814_`). The flop's nearest leaf is on chain 6,
which the first stage took to 1,304 flops, so the flop went to the nearest
flop of a chain that keeps the spread at 6 or less, on chain 1 at 45.4 um. A
first run, before the spread was counted over the chains of the clock port
through its gates, put it on chain 6 at 1,305, a spread of 7 that the scan
check refuses.

The flop's clock pin is reached over the longer wire to that leaf, so the
path from `ing_mirror` to its data input missed hold by up to 13.2 ps before
repair. The repair, with the first stage's 37,035 unchanged nets held
dont_touch, put three hold buffers on that path, two in the first round and
one after the first extraction, which had left +1.5 ps. The stage then
extracted at +11.3 ps of hold, the start's own worst.

Sign-off
--------

`signoff run signoff/astern_cms_lp_eco_ab.toml -j 6` passed every check and
goal but the record, which had no row yet:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  bench        16 of 16 items passed
   PASS  goals        7 of 7 items passed
   figures: synth_cells=30455 cell_area_um2=6354.9 power_mw=91.558 setup_slack_ns=0.056758 hold_slack_ns=0.010708 eco_cells=8
   SIGNOFF FAIL astern_cms_lp_eco_ab (not signed off): 29 passed; failed: record

The bench's 12 runs pass, 28 of 30 mutants and 20 of 20 control mutants are
caught, and the runs cover 256 of 256 lines and 91 of 91 branches; the first
stage's bench gives 28 of 30, 20 of 20, 253 of 253 and 89 of 89. The two
survivors are the base's listed ones (testbench notes, Open items). Sign-off
takes at most 12 runs, so `random` with seed 2 runs as the first part of
`mirror`, which then repeats the base runs and five short overrun tests with
`ing_mirror` high on queries and register packets. Sign-off's draw puts no
mutant in the new ECO (a) logic, so faults were made by hand in copies of
the RTL. A mirrored update in the slot of cell 0 that starts a sweep pass
survived the first merged bench, and the part `mirror_overrun` was added for
it: at EPOCH_LEN 8, 16 mirrored updates hold the sweep of cell 0 back across
the 13th advance. The bench then catches that fault, a sweep index that
advances on a mirrored slot, the bad merge of DR-27 (638 errors in `mirror`
alone) and the first stage's RTL, which ignores the flag. No run holds
`ing_mirror` low throughout: the fillers and pacing updates carry a random
flag, so the interface's case of every first-stage run with the flag low is
met only as the runs draw it, as in revision a's bench. Setup at SS is the first stage's
+56.8 ps on the same path, and hold at FF the level's +10.7 ps. The worst
hold of a changed end at FF is +18.7 ps, at the mirror flop's data input
from `ing_mirror`.

Against the low-power database the two stages together add 47 cells, move
one and remove five (`make eco-cells-lp_ab`), 48 of the 300 allowed:

.. code-block:: text

   build/lp/final/astern_cms.def -> build/eco/lp_ab/layout/astern_cms.def
   added: 47
   removed: 5
   resized: 0
   moved: 1
     hold6138 BUFx2_ASAP7_75t_R
   cells added, resized or moved: 48

Power by class, from `make lp-power-report`, `make lp-eco-b-power-report` and
`make lp-eco-ab-power-report` (cells, mW):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - Low-power level
     - First stage
     - Second stage
   * - macros
     - 24, 73.605
     - 24, 73.605
     - 24, 73.270
   * - flops
     - 9,112, 7.863
     - 9,117, 7.871
     - 9,118, 7.872
   * - clock buffers
     - 685, 3.552
     - 685, 3.556
     - 685, 3.560
   * - clock gates
     - 250, 0.385
     - 250, 0.385
     - 250, 0.383
   * - repair buffers
     - 2,627, 1.338
     - 2,626, 1.335
     - 2,627, 1.332
   * - hold buffers
     - 1,071, 0.435
     - 1,071, 0.438
     - 1,074, 0.438
   * - other logic
     - 20,950, 4.703
     - 20,982, 4.704
     - 20,983, 4.703
   * - total
     - 91.881
     - 91.894
     - 91.558

The second stage draws 0.336 mW less than the first, 0.335 mW of it in the
macros: the workload's mirrored updates (one in 50) now run as queries and
write no bank.

Own checks
----------

`make eco-own-lp_ab` passed: the scan shift through all eight chains, the
four-state reset run of the merged RTL and bench, the floorplan check against
the base's macros, grid, rows and tracks, the SLVT share (1.03%), the clock
check (47.8 to 54.2 ps at SS, 28.0 to 43.0 ps at FF) and the bank read check
in the 12 runs of the stage's design file. `make lp-eco-ab-views
lp-eco-ab-check-views`, with `ing_mirror` timed, came within 0.84 ps of flat
timing at every port at SS, TT and FF. The worst hold at a port under the
views is +15.9 ps at `egr_rdata[20]` at FF, as in the level. A picture of the
stage's layout with the 48 cells marked is doc/images/astern_cms_lp_eco_ab_changed.png
(`make eco-image-lp_ab`).
