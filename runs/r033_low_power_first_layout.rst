R033 Low-power level: gated matrix write data and the macro clock taps
======================================================================

The base spends 1.68 mW in the D pins of the 5,184 matrix-word flops and
about 1.0 mW in the cells that feed only them, because their write data is
bits 63:32 of the key register, which every packet changes (Astern-CMS design
specification, Low-power implementation). The low-power RTL (configuration
package rtl/lp) holds that branch at zero except on a matrix write, and the
first layout ran it through the base's scripts and settings unchanged
(flow/lp/config.mk held only the netlist path).

The first layout met every timing target at 92.30 mW, 0.30 mW over the
goal, but the clock check failed on rows 0 and 5:

.. code-block:: text

   FAIL: ss: g_row[0].u_row.g_bank[3].u_bank.u_macro/wclk is 35.8 ps ahead of the mean flop, under 40
   FAIL: ff: g_row[0].u_row.g_bank[0].u_bank.u_macro/rclk is 15.0 ps ahead of the mean flop, under 25
   FAIL: ff: g_row[5].u_row.g_bank[0].u_bank.u_macro/rclk is 22.6 ps ahead of the mean flop, under 25
   CLOCK ff macro pins 48 advance min 14.8 max 34.3 slew 18.2 ps

The tree builder put the first branch of this netlist's tree at x = 101.8 um,
in the middle of the band, where the base's sits at 68.7 um, so the root net
runs 100 um east from the clock pin. The trim takes a net's loads as its tap
points, and every row took the root net at its far end. Row 0's macro
clock then ran 84 um back west through three repeaters and reached its pins
31 ps ahead at SS. Row 5 took a delay buffer in the trim's first round that
the second round, after the other rows had loaded the shared net, no longer
needed, and it kept the FF lead 2.4 ps short.

Two options of the trim (flow/cts_post.tcl) answer this. With
`MACRO_CLOCK_DRIVER_TAPS` each net's driver is also a tap point, which gave
rows 0 and 1 a branch from the root buffer at the west edge, and with
`MACRO_CLOCK_DELAY_RELEASE` the second round takes a first-round delay buffer
out again when every pair of sizes then comes nearer the bounds. Both are
unset for the base, the speed grade and the derivative, whose trees come out
byte-equal (the base's routed DEF and GDS were rebuilt from this script with
the digests of release 1.3). The lead after extraction:

.. code-block:: text

   CLOCK ss macro pins 48 advance min 46.5 max 56.4 slew 35.5 ps
   CHECK PASS ss
   CLOCK ff macro pins 48 advance min 26.6 max 38.4 slew 18.2 ps
   CHECK PASS ff

Power by class, at the tree stage by `make lp-stage-power STAGE=cts` (an
estimate on placement parasitics and the simulator's activity of the
workload) and after routing by sign-off's power check, split by
`make lp-power-report`:

.. list-table::
   :header-rows: 1

   * - Class (cells, mW)
     - Base, tree stage
     - First layout, tree stage
     - With the taps, tree stage
     - Base, routed
     - First layout, routed
     - With the taps, routed
   * - flops
     - 9,112, 9.51
     - 9,112, 8.00
     - 9,112, 7.99
     - 9,112, 9.42
     - 9,112, 7.90
     - 9,112, 7.89
   * - of them matrix words
     - 5,184, 1.68
     - 5,184, 0.03
     - 5,184, 0.03
     - 5,184, 1.68
     - 5,184, 0.03
     - 5,184, 0.03
   * - clock buffers
     - 774, 4.04
     - 683, 3.78
     - 684, 3.75
     - 774, 3.91
     - 683, 3.65
     - 684, 3.62
   * - clock gates
     - 250, 0.46
     - 250, 0.47
     - 250, 0.47
     - 250, 0.46
     - 250, 0.47
     - 250, 0.47
   * - repair buffers
     - 2,343, 2.41
     - 2,520, 1.27
     - 2,521, 1.35
     - 2,372, 2.40
     - 2,561, 1.25
     - 2,547, 1.34
   * - hold buffers
     - 850, 0.43
     - 987, 0.61
     - 747, 0.37
     - 1,321, 0.64
     - 1,504, 0.80
     - 1,167, 0.49
   * - other logic
     - 20,893, 5.16
     - 20,908, 4.72
     - 20,905, 4.77
     - 20,899, 5.06
     - 20,925, 4.63
     - 20,905, 4.70
   * - total, with 73.6 mW of macros
     - 95.64
     - 92.47
     - 92.33
     - 95.49
     - 92.30
     - 92.11

The gate removed 1.65 mW from the words and 1.15 mW from the repair buffers
of their write data, which no longer switch. The taps removed 337 hold
buffers (0.31 mW), most of them on macro inputs that the late macro clocks
of rows 0 and 5 had left short of hold. With setup at +70.1 ps and hold at
+9.3 ps at FF, this layout still missed the power goal by 0.11 mW, and run
R034 takes the next step from it.

The sign-off runs of this record ran the power, slack, clocks and goals
checks only (`--only`), on layouts kept in folders of their own, and the
goals check failed only on the power goal and on the bench figures that such
a run does not measure.
