R026 Four-row derivative: setup and hold repaired apart
=======================================================

Run R025 left two findings: hold at FF of +6.8 ps on an ingress port, and
nine of the twenty worst setup paths through a hold buffer that only the
macros' write data needed. The repair of the flow fixes setup and hold in
one call with no setup margin, so its hold pass may delay a shared driver
as long as the paths behind it keep zero slack. In this attempt the
derivative repairs setup first and hold apart, and the hold pass keeps 60 ps
of setup slack (flow/r4/hold_repair.tcl, run after the tree by
flow/r4/cts_post.tcl and before the global route's repair), with a hold
margin of 15 ps as the speed grade has (flow/r4/config.mk). The base and the
speed grade keep their repair.

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -setup -verbose
       final | ... |   78.536 |        0.0 |      0 | g_row\[1\].u_row.sum_q\[15\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1138 hold buffers.
   (global route) [INFO RSZ-0032] Inserted 19 hold buffers.  [INFO RSZ-0032] Inserted 414 hold buffers.

Sign-off again passed every check but the record:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 136 s
   figures: ... cell_area_um2=4416.3 power_mw=64.485 period_ns=0.888 setup_slack_ns=0.11142
            hold_slack_ns=0.005943 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - R025
     - R026
   * - Setup at SS, TT and FF (sign-off)
     - +81.2, +285.2, +335.8 ps
     - +111.4, +272.9, +326.5 ps
   * - Hold at FF, TT and SS (sign-off)
     - +6.8, +11.9, +15.2 ps
     - +5.9, +18.1, +31.2 ps
   * - Worst setup paths of the 20 worst endpoints passing a hold buffer
     - 9
     - 8
   * - Hold buffers (shift, macro inputs, output, other)
     - not counted
     - 1,572 (403, 308, 1, 860)
   * - Placed cells, cell area
     - not counted, 4,383.7 um2
     - 25,253, 4,416.3 um2
   * - SLVT share
     - 2.62%
     - 2.78%
   * - Macro clock lead, SS and FF
     - 44.5 to 59.3 ps, 25.4 to 35.7 ps
     - 44.3 to 57.2 ps, 25.2 to 34.5 ps
   * - Power on the bench workload at TT
     - 64.44 mW
     - 64.49 mW
   * - IR drop, VDD and VSS
     - 1.11%, 1.19%
     - 1.26%, 1.31%

Setup rose by 30 ps, since the hold buffers no longer sit in the setup
repair's way, but the count of hold buffers on the worst paths hardly moved.
The setup repair leaves the window sums 78.5 ps of slack after the tree,
above the hold pass's 60 ps, so the hold pass may still delay a result bit
ahead of its repeater, and after routing those paths keep 111 ps or more.
The worst hold path at FF is now `ing_key[38]` into `u_ingress.key_q[38]`,
at +5.9 ps after two hold buffers. That path's hold check sets the early
arrival at the port's reference register against the late arrival at the
capturing flop, 35 ps apart at FF with the derates, and the extraction
clocks the flop about 9 ps later than the repair's estimate, which takes
most of the 15 ps margin.

The own checks pass on this layout, the clock check with 0.2 ps over the FF
floor on row 0 and 2.8 ps inside the SS bound on row 1. Per row, the lead
after extraction differs from the trim's estimate by up to 5 ps either way
(rows 0 and 2 lose about 3 ps at FF, rows 1 and 3 gain 2 to 4 ps), which
the trim cannot see. This layout is kept for the release, and a clean
rebuild gives the same database (final DEF SHA-256 52ab533e...).
