R008 Gated macro clocks, the upper grid, macro clock branches and the row 4 pin edge
===================================================================================

Run R006 left three misses: static IR drop of 9.4% on VDD and 38.1% on VSS
against 2.5%, two slew misses behind `scan_mode`, and the macro clock advance
of DR-1 (15 of 48 pins outside 40 to 60 ps at SS, 18 under 25 ps at FF). Run
R007 mended the slew misses but shorted at the pin edge of row 4 bank 2. This
run takes each cause in turn on the same RTL plus one change, and ends with
the whole sign-off passing.

IR drop
-------

Two faults made the VSS figure. The VSS feed points lay on M9 midway between
two M8 crossings, and the drop analysis takes current in only at a node of the
grid, which the VDD points happened to hit. Moved onto crossings, the same
grid dropped 10.1% on VSS. The rest is the thin upper grid and the power:

.. code-block:: text

   VSS, feed points moved onto M8 crossings       Percentage drop  : 10.14 %
   all M9 crossings fed (lower grid alone)        Percentage drop  :  0.88 %

So nearly all of the drop lay in 25 um of M8 and M9 between a load and a feed
point. M8 and M9 carry no signals, and their straps were widened to 1.92 um at
a 6 um pitch per rail, near the layers' limits of 2 um width and 1 um
spacing, with M7 straps every 10 um in place of 25. On the R006 database,
with each macro taken at 3 mW as an estimate of the gated clocks below, this
grid dropped 1.7% on VDD and 1.8% on VSS.

Of the 209.7 mW of run R006, 184.8 mW were the macros. Their Liberty view
charges 1.345 pJ on each edge of each clock pin, 6.2 mW a macro with
free-running clocks, and sign-off adds the 1.5 mW of the locked limits to
that. Each macro port is now clocked through its own gate, enabled by the
port's read or write enable (`cms_bank`), the one RTL change before freeze.
Power fell to 95.6 mW, of which 73.6 mW are the macros.

Macro clock advance
-------------------

With the ports gated, each macro clock pin sits behind a clock gate. The tree
builder balanced the 48 new gates with the flops, and the pins came out -1 to
53 ps ahead of the mean flop at SS. Two further faults showed in the tree:

- The row channels are exclusive fences for each row's engine, and the tree's
  buffers could not be placed in them. The engine registers hung on wires of
  up to 70 um from leaf buffers in the north band or the west end strip.
- A gate driving the 25 fF macro clock pin directly took 143 ps at SS as
  ICGx1 and 36 ps as ICGx8DC.

The fences are now lifted while the tree is built and set again after it,
with the clock buffers that fell into a channel. The bank gates are ICGx8DC,
taken off the tree before it is built, and hung per row on a buffer at the
centre of the row's gates. The buffer is fed from the upper tree by repeaters
at most 50 um apart, so that the branch is made of cells like the register
tree and keeps its share of the lead at FF. A first attempt that fed the row
buffers over long unbuffered wires led by 44 to 57 ps at SS but only 10 to
23 ps at FF, since wire delay does not shrink at FF. Each early net is tried
at its nearest point by measurement, and the row buffer is then sized and
delay buffers added until the row leads by 50 to 56 ps with placement
estimates. Tapping the clock port's net slowed the whole tree by 48 ps, so
that net is left alone.

Pin edge of row 4 bank 2
------------------------

With `scan_mode` free in the flow, detailed routing again left three
violations at x = 159.258 um, one of them a short to VSS:

.. code-block:: text

   violation type: Short
       srcs: net:VSS net:net1903
       bbox = (159.2400, 19.1040) - (159.2760, 19.1280) on Layer M4

The router had put an M4 to M5 via at x = 159.228 um, on the M5 track that
passes 36 nm inside the macro edge, in the 24 nm between the pins and the
macro's M4 VSS stripes, and its M4 landing touched a stripe. An M3 track also
crosses those pins. The macro placement now moves a column by one site when
an M3 track crosses its pins and an M5 track passes in that gap. Rows 2 and
4 moved, and detailed routing ended with no violation.

The first layout of this run was checked with a parasitics file left over
from an earlier layout, since the final report writes none when routing
leaves violations, and showed a flop skew of 94 ps. A stale file is now
removed by the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R006
     - R008
   * - Setup slack, SS (ps)
     - +39.6
     - +47.3
   * - Hold slack, FF / SS (ps)
     - +7.3 / +22.5
     - +7.0 / +17.5
   * - Power on the workload (mW)
     - 209.7
     - 95.6
   * - IR drop, worst rail
     - 38.1%
     - 1.73%
   * - Slew misses at SS
     - 2
     - 0
   * - Macro clock lead at SS (ps)
     - 37.5 to 72.3
     - 49.5 to 59.8
   * - Macro clock lead at FF (ps)
     - 14.8 to 38.3
     - 28.7 to 33.5
   * - Clock latency / skew at SS (ps)
     - 353 / 46
     - 274 / 29
   * - Hold buffers
     - 3,603
     - 4,223
   * - Placed cells
     - 38,684
     - 39,427
   * - Router violations
     - 0
     - 0

Of the 4,223 hold buffers, 228 drive macro inputs and the others are on scan
shift paths between neighbouring flops. The lead at SS reaches 59.8 ps on row
5, 0.2 ps inside the limit: extraction adds 2 to 5 ps to the estimate that
the clock step aims with, and a 1 ps lower aim moved row 5 by one buffer size
(8 ps) to 46.6 ps at SS and 24.4 ps at FF, which fails at FF, so the aim was
kept. Two more sizes of row buffer (BUFx12 and BUFx24) with a trim window of
2 or 1.5 ps in place of 3 gave 58.8 and 59.8 ps at SS, since row 5's estimate
already lay inside those windows; they were not kept. The extraction offset
differs by row, with the length of the repeater wires, and is not yet
modelled by the clock step.

The sign-off ran as two calls, every group but the decks and the decks alone:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           ir_drop_pct=1.73, ir_drop_mv=12.1
   PASS  routing      5 of 5 items passed
   PASS  drc          on 59 of 294 windows
   PASS  lvs          7 of 7 items passed

`make signoff` then rebuilt the layout from a clean checkout of commit
fec5bfa, with the same figures, and ran the whole sign-off in one call:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS astern_cms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on the same layout: scan shift through all
eight chains, the four-state reset run, the floorplan (46.02% at the
floorplan), SLVT 1.62%, and the clock check at SS, FF and TT.
