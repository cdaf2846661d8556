R009 Scan chains ordered by clock leaf
=====================================

Run R008 placed 4,223 hold buffers, about one in nine placed cells. Counted
by the pin at the end of each buffer chain (scripts/hold_buffers.py on the
routed netlist), 3,462 of them sat on scan shift connections, 152 at macro
inputs and 609 on other functional paths. The layout flow repairs hold with
`scan_en` free, so every shift connection is a hold path at both corners,
with the 8 ps uncertainty and the repair margin of 10 ps on top.

Cause
-----

The chains were stitched by location after global placement, in strips of
3 um from south to north, before the clock tree existed. The tree builder
then grouped the flops into 431 leaves by its own clustering, so that
consecutive flops of a chain mostly hung on different leaves. On the R008
database after the tree (placement parasitics, FF, functional constraints
with `scan_en` free) the 9,084 shift connections between flops split as
follows.

.. list-table::
   :header-rows: 1

   * - Connection
     - Count
     - With hold buffers
     - Hold slack without buffers
   * - launch and capture flop on one leaf
     - 3,257
     - 12
     - 12.3 ps and more
   * - on different leaves
     - 5,827
     - 2,403
     - 0.3 ps and more

On one leaf the clock-to-QN of the launching flop and the short wire clear
the SI hold time, the uncertainty and the margin, with at least 12.3 ps of
slack and no skew. Across leaves the capture clock arrived up to 163 ps
after the launch (2.3 ps on average for the buffered connections), and the
5% derate applies to both branches below their common point, so 41% of
those connections fell under the margin.

Fix
---

flow/scan_order.tcl, called from the clock tree step before the timing
repair, stitches the chains again by leaf. The flops of each clock are
grouped by the clock net at their pin, the leaves are cut into strips of
equal flop count from south to north (14 strips for the seven `core_clk`
chains), and each strip is run east and west in turn, taking every flop of a
leaf in a row. The ordered list is then cut into seven chains of equal
length, so each chain still starts and ends near the west scan pins. The
`ref_clk` chain is ordered the same way. No chain mixes clocks, spares and
the tick synchronizer's first stage stay off the chains, and the chain check
now also holds the chains of one clock to within one flop of each other
(`make check-scan-final`).

.. code-block:: text

   [INFO FLW-0062] scan chains by clock leaf: 1298, 1298, 1298, 1299, 1298, 1298, 1299, 3 flops,
                   8624 of 9083 shift connections within a leaf

The repair margin stays at 10 ps. In R008 the worst hold path at FF had
+7.0 ps at sign-off after the repair had held it above 10 ps on its own
estimate, so the estimate lost about 3 ps against extraction, and flat timing
at the chip top is expected to cost a block 4 to 6 ps more. A smaller margin
would leave the top nothing.

Results
-------

Run R009a took the flops of a leaf by position along the strip (commit
fdc8075, with the first clock lead trim of R010). The zig-zag across each
leaf stretched the shift connections to 57,200 um flop to flop, about
34,000 um more than the placement order of R008, and sign-off's wire length
rose from 475,841 to 510,130 um on the layout of R010c. Run R011 (commit
7199aed) takes the nearest flop not yet taken inside each leaf, which brings
them to 26,700 um. Hold buffers are counted on the routed netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - R008
     - R009a
     - R011
   * - Endpoints under the margin at the tree step
     - 2,279
     - 263
     - 315
   * - Hold buffers placed at the tree step and at global route
     - 3,047 and 1,176
     - 697 and 635
     - 850 and 471
   * - Hold buffers on shift paths
     - 3,462
     - 267
     - 307
   * - Hold buffers at macro inputs
     - 152
     - 295
     - 285
   * - Hold buffers on output ports and other functional paths
     - 609
     - 770
     - 758

Run R009a's macro clock trim left two rows late at FF, which is where its
extra macro-input buffers came from (R010). The 307 shift-path buffers that
remain sit on the 459 steps from one leaf to the next and on a few long hops
inside a leaf. The full sign-off of R011 against R008:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R008
     - R011
   * - Placed cells (routed netlist, macros aside)
     - 39,427
     - 36,412
   * - Standard-cell area
     - 6,648.0 um2
     - 6,398.5 um2
   * - Wire length
     - 475,841 um
     - 487,390 um
   * - Power on the bench workload (TT)
     - 95.6 mW
     - 95.5 mW
   * - Setup slack at SS, both modes
     - +47.3 ps
     - +52.8 ps
   * - Hold slack at FF, func and shift
     - +7.0 ps
     - +9.8 ps (an SI path of the egress register)
   * - Hold slack at SS, func and shift
     - +17.5 ps
     - +25.0 ps
   * - Global route overflow after the last repair
     - 1 track
     - 10 edges over the adjusted capacity, all with free tracks
   * - Router violations
     - 0
     - 0

The first global route overflowed more than in R008 (100 against 15 edges
after its last pass). The leaf order puts longer hops between leaves than the
3 um strips did, and the detailed router still ended without a violation. The
hold slack is sign-off's worst over all endpoints. The shift and functional
modes share it because the worst path at FF runs into an SI pin, which
functional mode times too with `scan_en` held low.
