R030 Clock trees of the base, the speed grade and the four-row derivative
=========================================================================

The derivative's tree reached its flops about 50 ps later than the base's at
SS on a die a third smaller (run R025), and the low-power level needs a tree
with fewer and smaller buffers in the same slew, skew and DR-1 window. This
run measures the `core_clk` trees of the three routed layouts of release 1.3
(run R029) on the parasitics that sign-off extracted from them, with no new
layout.

`make report-clock-tree` (`s1250-`, `r4-` and `lp-` for the other levels)
reads a routed database and its own sign-off run's SS and FF parasitics, one
corner a session (flow/report_clock_tree.tcl). It traces the tree from the
clock port through buffers and clock gates to every flop clock pin and
reports the insertion delay at the flops, the part of it spent in cells, the
cells from the port to each flop, the buffers by size and the clock gates.
Arrivals are the midpoint of early and late, as the clock check takes them,
and the means come within 0.1 ps of sign-off's clock latency. A leaf buffer
drives at least one flop clock pin. The upper tree is every other buffer,
the macro clock branches included, which is also how `make power-report`
counts it. Power is sign-off's on the bench workload at TT, split by
`make power-report`. The report fails on a missing database or parasitics,
on parasitics of another layout and on a trace without flops or buffers,
and `make r4-report-clock-tree-fault` saw the first two:

.. code-block:: text

   [ERROR FLW-0140] build/clock_trees/astern_cms_r4/faults/missing/SS.spef does not exist
   [ERROR FLW-0142] 23174 drivers are partly annotated by build/signoff/astern_cms/parasitics/SS.spef

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Speed grade
     - Four-row derivative
     - Low-power level (run R034)
   * - Flop clock pins on `core_clk`
     - 9,107
     - 9,107
     - 6,302
     - 9,107
   * - Insertion delay at SS, mean (range)
     - 270.7 ps (254.8 to 286.0)
     - 290.2 ps (271.3 to 318.4)
     - 316.0 ps (298.3 to 336.3)
     - 280.6 ps (264.4 to 304.9)
   * - Of the mean at SS, in cells and in wires
     - 220.6 and 50.1 ps
     - 228.7 and 61.5 ps
     - 247.2 and 68.8 ps
     - 220.8 and 59.8 ps
   * - Insertion delay at FF, mean (range)
     - 164.8 ps (152.5 to 175.5)
     - 179.6 ps (167.6 to 195.7)
     - 191.7 ps (179.5 to 206.5)
     - 172.1 ps (159.5 to 189.3)
   * - Cells from the port to a flop, min, max, typical
     - 7, 8, 8
     - 7, 8, 7
     - 6, 8, 7
     - 6, 8, 7
   * - Flops behind a clock gate
     - 6,710
     - 6,710
     - 4,631
     - 6,710
   * - Clock buffers
     - 773
     - 770
     - 628
     - 684
   * - Upper tree by size (BUFx)
     - 313: x4 45, x6f 100, x8 19, x10 4, x12f 144, x16f 1
     - 317: x4 67, x6f 126, x8 7, x10 9, x12f 108
     - 216: x3 1, x4 19, x6f 66, x8 7, x10 2, x12f 120, x16f 1
     - 260: x4 67, x6f 79, x8 7, x10 3, x12f 100, x16f 4
   * - Leaves by size (BUFx)
     - 460: x4 9, x6f 213, x8 74, x12f 164
     - 453: x4 37, x6f 249, x8 18, x12f 149
     - 412: x4 142, x6f 163, x8 18, x12f 89
     - 424: x4 38, x6f 206, x8 13, x12f 167
   * - Clock gates
     - 250: 202 ICGx1, 48 ICGx8DC
     - 250: 202 ICGx1, 48 ICGx8DC
     - 174: 142 ICGx1, 32 ICGx8DC
     - 250: 202 ICGx1, 48 ICGx4
   * - Clock buffer power, `ref_clk`'s buffer included
     - 3.911 mW (774)
     - 4.181 mW (771)
     - 2.698 mW (629)
     - 3.552 mW (685)
   * - Of it the upper tree
     - 1.817 mW
     - 1.968 mW
     - 1.236 mW
     - 1.585 mW
   * - Clock gate power, of it ICGx8DC
     - 0.459 mW, 0.295 mW
     - 0.513 mW, 0.331 mW
     - 0.326 mW, 0.204 mW
     - 0.385 mW, ICGx4 0.216 mW
   * - Clock power, buffers and gates
     - 4.370 mW
     - 4.694 mW
     - 3.024 mW
     - 3.937 mW
   * - Clock pin slew at TT (sign-off)
     - 46.8 ps
     - 41.3 ps
     - 42.7 ps
     - 48.0 ps
   * - Macro clock lead at SS and at FF (make check-clock, run R029)
     - 47.9 to 57.4 ps, 27.1 to 32.3 ps
     - 51.8 to 56.7 ps, 29.3 to 33.2 ps
     - 44.3 to 57.2 ps, 25.2 to 34.5 ps
     - 47.7 to 54.2 ps, 28.0 to 43.0 ps (run R034)
   * - Hold at FF (sign-off)
     - +9.8 ps
     - +9.3 ps
     - +5.9 ps
     - +10.7 ps

The clock power of each level agrees with sign-off's clock figure to the
microwatt, and it is 0.48 uW a flop in the base and in the derivative alike.

The low-power level's column was measured later, with `make
lp-report-clock-tree` on the layout of run R034 and its own sign-off
parasitics. Its tree builder put the first branch at x = 102 um, so that the
root net runs 115 um from the clock pin where the base's runs 78 um, and the
flops are clocked 9.9 ps later at SS. It has 89 fewer buffers than the base,
53 of them in the upper tree, and its clock power is 0.43 mW lower, 0.08 mW
of it in the bank gates (ICGx4 in place of ICGx8DC, run R034).

Cause of the derivative's longer insertion
------------------------------------------

The derivative's 45.3 ps over the base at SS (26.9 ps at FF) lie at the top
of the tree, between the clock pin and the output of the first buffer that
branches. Below that point its tree is shorter than the base's, 181.2 ps
against 189.5 ps at SS, with 7 cells on most paths against 8. The speed
grade's 19.5 ps come from the same place:

.. list-table::
   :header-rows: 1

   * - Top of the tree at SS
     - Base
     - Speed grade
     - Four-row derivative
   * - Clock pin on the west edge
     - y = 68.6 um
     - y = 68.6 um
     - y = 56.2 um
   * - Wire to the root buffer, with the port's driving cell
     - 7.6 um, 9.8 ps
     - 7.2 um, 10.1 ps
     - 30.7 um, 18.6 ps
   * - Root buffer, BUFx12f
     - at (1.8, 74.2) um, 23.9 ps
     - at (1.5, 74.2) um, 24.0 ps
     - at (17.2, 42.7) um, 27.4 ps
   * - Root net, wire into the first branch
     - 78.4 um, 16.4 ps
     - 110.9 um, 26.7 ps
     - 142.6 um, 28.0 ps
   * - First branch and the net it drives
     - BUFx12f at (68.7, 85.0) um, 31.0 ps, 80.0 um to 3 buffers
     - BUFx12f at (101.7, 82.6) um, 36.7 ps, 127.6 um to 4 buffers
     - BUFx8 at (97.4, 104.0) um, 60.8 ps, 165.7 um to 4 buffers
   * - Arrival at its output
     - 81.2 ps
     - 97.5 ps
     - 134.8 ps
   * - From there to the mean flop
     - 189.5 ps
     - 192.7 ps
     - 181.2 ps

The derivative's clock pin lies at mid-height of its west edge, beside the
west macro of row 0 and 14.1 um below the top of the tile row, where the
base's lies 1.7 um below it. The tree builder placed the root buffer 17.2 um
east of the pin and 13.6 um below it, in row 0's channel, which is open to
the tree while it is built, and the first branch in the top strip. The root
net therefore runs 80 um east and 61 um north, and the first branch drives
166 um of wire with a BUFx8, where the base's drives 80 um with a BUFx12f.
These two nets and two cells, with the load of the first branch's net, take
53.6 ps more than the base's (33.1 ps at FF). Why the builder chose these
places was not found. The margin beside the pin had free sites, and the
base's root buffer stands within 8 um of its pin. Fewer flops did not
shorten the tree, and its longer top costs almost no power, since it is wire
and a handful of cells.

What it means for a low-power tree
----------------------------------

The low-power level has the base's outline, pins and macro places, so its
tree starts from the base's top, and the lower tree is where power can be
saved. Every level there costs about 32 ps at SS and 18 ps at FF, and the
lower tree takes 181 to 193 ps at SS in all three layouts, whatever their
flop count.

The DR-1 window bounds how much earlier the flops may be clocked. Every
row's macro clock branch already hangs on the root net, the earliest that
can feed it, and the trim can only add delay. In the base, row 4 leads by
27.1 ps at FF, 2.1 ps over the floor of 25 ps, with three repeaters and no
delay buffer that it could give up. A tree that reached the flops more than
about 2 ps earlier at FF would therefore need faster macro branches, whose
repeaters draw power too. Levels removed on the way to the flops must be
paid back by slower cells on the levels that remain, and smaller buffers,
which are slower, suit the window. A later tree costs only delay buffers in
the trim, of which the base's rows 0 to 3 carry one each.

The leaves draw 2.094 mW of the base's 3.911 mW of clock buffers, and the
upper tree, 144 of whose 313 buffers are BUFx12f, 1.817 mW. The tree builder
sizes the leaves for a slew of 37.5 ps at the registers, where the clock
pins may reach 60 ps at TT and read 46.8 ps in sign-off. A leaf slew nearer
the limit lets each leaf drive more flops, so that fewer and smaller leaves
and fewer buffers above them serve the same registers. The 48 bank gates are
ICGx8DC, each for one macro clock pin of 25 fF, and draw 0.295 mW of the
gates' 0.459 mW. A smaller gate is slower and takes lead from its branch,
which at FF has 2.1 ps to give in row 4, so the gates can only be made
smaller together with the branch repeaters that the trim chooses. Skew must
not grow: the base reads 31.2 ps at SS in sign-off, and its hold at FF keeps
+9.8 ps against the level's goal of at least 9 ps.

Not checked
-----------

Only `core_clk` in functional mode was measured. The `ref_clk` tree (five
flops and one buffer) is left out, and its buffer is counted in the power
report's clock buffers. The macro clock lead is the clock check's, on the
flow's parasitics, and not measured here. The low-power level's column
follows once its layout has been signed off (`make lp-report-clock-tree`).
