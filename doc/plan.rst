Astern-CMS design specification
===============================

Astern-CMS is a sliding-window count-min sketch for one ingress pipeline of a
switch ASIC. Every packet is hashed into one cell of each of `NUM_ROWS` rows.
An update increments the current epoch's count in each of its cells and
returns the estimate, which is the smallest window count over the rows. A
query returns the estimate without an increment. Register packets configure
the block in band. One packet is accepted in every core cycle, and its result
leaves 9 cycles later.

The block is one flat level, `astern_cms`, built in ASAP7 at 1.125 GHz
(888 ps) with six rows of four SRAM macros. A derivative of the same RTL at
four rows, `astern_cms_r4`, has 16 macros on an outline of its own (Four-row
derivative), and a low-power implementation, `astern_cms_lp`, keeps the base's
outline, pins and macro places with less power in the logic (Low-power
implementation). What is seen at the ports and registers is specified in the
interface document (Astern-CMS interface). This document gives the function,
the pipeline, the clocking and resets, the floorplan and the budgets behind
it.

Function
--------

A cell holds a 4-bit epoch tag and four 15-bit segments. Segment `e mod 4`
counts epoch `e`, so the four segments together cover the current epoch and
the three before it, which is the sliding window. Epoch numbers are kept
modulo 16, the range of the tag.

An access in epoch E first forms the age `a = (E - tag) mod 16`. The segments
of the `min(a, 4)` epochs after the tag hold counts from four or more epochs
before E, so they are cleared. An update then adds one to segment `E mod 4`,
saturating at 32767, and writes the cell back with tag E. The window count is
the sum of the four segments, at most 4 x 32767 = 131068, which needs 17 bits.
The estimate is the minimum window count over the rows after the packet's own
increment, and the heavy-hitter flag compares it with a programmable
threshold.

Each row hashes the 96-bit key with its own 96x9 XOR matrix. Index bit j is
the parity of the key bits selected by matrix row j. The two top index bits
select one of the row's four banks, and the low seven the word.

Sweeper and epoch length
------------------------

The age is only correct while it is below 16, so every cell must be rewritten
within 15 epochs of its last write. The sweeper takes every slot that carries
no update or query and rewrites one cell of every row in it, at the sweep
index. A sweep clears the stale segments and writes the cell back with the
current tag, so it never changes a window count.

The parser leaves at least one slot in any 64 consecutive cycles free of
updates and queries. One pass over 512 cells then takes at most 512 x 64 =
32,768 cycles, or 29.13 us at 1.125 GHz. The block is specified to rewrite
every cell within 12 epochs, which leaves three epochs of margin below the
aliasing limit for a pass that starts just after a cell's previous sweep. The
epoch must therefore last at least 29.13 us / 12 = 2.427 us, which is 379.3
periods of the 6.4 ns time reference. The minimum `EPOCH_LEN` is 380 ticks.
The reset value is 512 ticks (3.28 us), with which a pass takes at most 8.9
epochs and the window of four epochs spans 13.1 us.

After a core reset the sweeper runs a clear pass that writes a zero cell with
tag 0 into every cell in 512 consecutive cycles, with `ing_ready` low. Normal
sweeping starts at cell 0 in the slot in which `ing_ready` rises, 516 cycles
after the release.

Pipeline
--------

A packet moves through ten register stages, S0 to S9. Stage k ends with a
register, so a packet sampled into S0 at edge t loads the egress register at
edge t + 9.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Unit
     - Work
   * - S0
     - `cms_ingress`
     - Ingress register under the pins. A packet is taken when `ing_valid`
       and `ing_ready` are high.
   * - S1
     - `cms_ingress`, `cms_regs`, `cms_epoch`, `cms_sweep`
     - Decode. Register writes take effect and reads take their value.
       The epoch is sampled. A sweep or clear takes the sketch slot of a
       cycle without an update or query. The key, operation and epoch are
       copied to a register above each row.
   * - S2
     - `cms_hash`
     - AND terms of the matrix and the first XOR levels.
   * - S3
     - `cms_hash`
     - Last XOR levels and the index register. A sweep or clear takes the
       sweep index instead.
   * - S4
     - `cms_row`, `cms_bank`
     - The index travels to the bank pins, and the selected macro samples
       its read address.
   * - S5
     - `cms_row`
     - Bank select of the read data into the read register. The index is
       compared with those of the three writing operations ahead.
   * - S6
     - `cms_row`
     - Loop: forwarding select, age compare, stale clear, increment and
       saturation, into the result register.
   * - S7
     - `cms_row`, `cms_bank`
     - The result register is written into the selected macro. The row's
       window sum is registered.
   * - S8
     - `cms_min`
     - Row sums carried north, first level of the minimum.
   * - S9
     - `cms_min`, `cms_egress`
     - Last levels of the minimum, heavy-hitter compare, egress register
       under the pins.

Forwarding
~~~~~~~~~~

An operation reads its cell at the end of S4 and its result is written at the
end of S7. The three operations ahead of it can therefore hold newer data for
the same cell, and the one three ahead writes on the same edge as the read,
which the macro does not define. The operation one ahead has its result in
the loop's own result register, and the two before it in a two-entry history
of written results. The index compare is made in S5 and registered, so the
loop holds only a 4-way select with the newest match first, the age compare,
the clear, the 15-bit increment and the saturation. A query writes nothing,
so it is never a forwarding source. Sweeps and clears are.

Configuration
~~~~~~~~~~~~~

Each row's hash matrix is held in that row's `cms_hash`, beside the logic that
reads it, and written through a word port from `cms_regs`. A write takes
effect at the end of the packet's S1 cycle, and the matrix is read only in S2,
so the packet behind a write hashes with the new matrix and the one ahead with
the old.

The heavy-hitter compare is made in S9, seven cycles after a threshold write
reaches the register file. `cms_min` therefore keeps its own copy of the
threshold, loaded when the write packet itself reaches S9 with its data in
the readback field. Each packet is then compared with the threshold that was
in force when it was accepted.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Period
     - Shift period
     - Loads
   * - `core_clk`
     - 888 ps
     - 10 ns
     - Every register and macro but the tick toggle
   * - `ref_clk`
     - 6.4 ns
     - 10 ns
     - `cms_tick` and its reset synchronizer

`cms_tick` toggles one register on every `ref_clk` edge. `cms_epoch` brings
the toggle into the core domain through a three-stage `cms_sync` and counts
its edges as ticks. This is the only crossing between the clocks. Its delay is
bounded to one core period with the clock latencies ignored, and hold is not
checked on it. During a core reset the edge detector follows the synchronizer,
so no tick is seen at the release.

Each reset pin is asserted asynchronously and released through a two-stage
`cms_reset_sync` in its own domain. ASAP7 has no scan flop with an
asynchronous reset, so every other register has a synchronous reset. The
synchronizer's output falls asynchronously, and a reset net that spans the
block would reach some data pins before a clock edge and others after it. Two
plain register stages on the same clock therefore follow the synchronizer,
and only the last one resets the logic. The reset then acts on one timed edge
everywhere, and a result at the egress is either whole or absent. In scan mode
`scan_mode` bypasses the synchronizers.

A reset takes effect on the third or the fourth edge of its own clock after
the assertion: the fourth when the assertion reaches the first plain stage
too late for the first edge, and no later, since each pin's path to its
synchronizer is bounded to one core period, no longer than either clock's
period. A core reset takes effect on the third or the fourth `core_clk` edge,
so up to four accepted packets are discarded, and it needs one more edge to
clear the synchronous registers. A reference reset alone stops the ticks. It
returns the toggle to 0 on the third or the fourth `ref_clk` edge after the
assertion, and the edges before it still tick; that edge loses its tick when
the toggle was 0 and never adds one. The minimum length of each reset is four
cycles of its own clock, with the clock running, so that the pin is still low
on the edge where the reset takes effect, the fourth at the latest; the
synchronizer and the plain stages then hold the reset for four more edges
after the release, which gives a core reset the edge that completes the clear
and a reference reset its first tick on the fifth `ref_clk` edge.

In `func` mode `scan_en` and `scan_mode` are held at 0. In `shift` mode
`scan_mode` is 1, both clocks run at 10 ns, and `scan_en` is timed from its
port to the SE pin of every scan flop and clock gate with the test ports'
input budget of 4 ns, so that the capture edge and the first shift edge after
it see it settled. Registers that load on an enable are clock-gated in groups
of eight or more through `cms_clock_gate`, whose test enable is `scan_en`.
Scan uses eight chains, seven on `core_clk` and one on `ref_clk`, so that no
chain mixes clocks. The chains are stitched by location after global
placement, and again by clock leaf once the tree is built: each chain takes
every flop of a leaf in a row, nearest flop first, and the leaves in strips
from south to north, so that a shift connection crosses from one leaf to
another only 459 times in 9,083 and needs no hold buffer otherwise (run R009).
At six rows the seven `core_clk` chains hold 1,298 or 1,299 flops each, and
the `ref_clk` chain 3.

Size
----

The row count is the parameter that moves the size most. It is 5 in the
plan, and 4 to 6 are accepted with the same throughput. The first synthesis
at five rows gave 25,388 cells (run R001), or 29,272 placed cells after global placement
with scan flops, far below the planned 48,000. Six rows give 30,108 cells at
synthesis (5,784 um2 with scan flops), the count nearest the plan, so
`NUM_ROWS` is 6 and the block has 24 macros. The top takes the row count from
a configuration package, which holds 4 for the four-row derivative (Four-row
derivative).

The planned size is corrected to about 36,400 placed cells at six rows. The
first estimate was made before the RTL and put about twice the logic into
each row that its function needs. Each row synthesizes to about 4,720 cells
(the difference between the five- and six-row syntheses) and the rest of the
block to about 1,800, so 48,000 cells would take about ten rows. The function
is neither padded nor cut to reach the first figure. The placed cells of the
final layout at six rows (run R011) are made up as follows. Tap cells are
not counted in the placed cells.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Cells
     - Count
   * - Synthesized logic and flops (9,096 flops)
     - 29,592
   * - Clock gates and clock buffers
     - 1,024
   * - Buffers of the timing and slew repair, port buffers
     - 2,775
   * - Hold buffers
     - 1,321
   * - Spare cells
     - 160
   * - Tie cells (the macros' mask pins)
     - 1,540
   * - Placed cells
     - 36,412
   * - Tap cells, apart
     - 5,578

Memories
--------

Each row has four `fakeregfile_128x64` macros (128 words of 64 bits, one read
port and one write port, 8.36 x 33.6 um). Of each macro's inputs, 80 are timed
and the 64 mask pins are tied high, so 1,920 inputs are timed at six rows. The kit gives only a typical Liberty view
(0.7 V, 25 C, clock to output 218 ps, setup and hold 50 ps), so timing uses
it with a 10% derate, and every figure that rests on it is an estimate. The
kit's Verilog for this macro has other ports, so the project has its own
behavioural model, in which a read of the word written on the same edge
returns unknown data.

The macro's Liberty view charges 1.345 pJ on each edge of each clock pin, or
6.2 mW a macro at 1.125 GHz with free-running clocks, which is 149 mW for the
24 macros. `cms_bank` therefore clocks each port through its own
`cms_clock_gate`, enabled by the port's read or write enable, so that a row's
four banks see one read edge and at most one write edge in a cycle. A port
that is not used keeps its output, which no stage reads. On the bench's
sustained workload the block draws 95.6 mW, of which 73.6 mW are the macros
with the 1.5 mW that sign-off adds to each, where free-running macro clocks
drew 209.7 mW (runs R006 and R008).

Floorplan
---------

The core is a rectangle of about 1.5:1 with the long side north. Its area is
the synthesized cell area, scan flops included, plus the macro area, divided
by 0.46. At six rows the first synthesis gave 5,806.6 um2 of cells with scan
flops and the 24 macros take 24 x 280.9 = 6,741.5 um2 in the LEF, so the core
is 27,278 um2, or 202.28 x 134.85 um at 1.5:1. On the site grid it is
202.23 x 135.0 um (3,745 sites by 500 rows), at 45.96% and 1.498:1. The die
adds a margin of about 1 um west and east and 2 um south and north for the
pins, and is 204.39 x 139.32 um. The frozen RTL synthesizes to 5,821.2 um2
with scan flops, which puts the same core at 46.02%. The four-row derivative
derives its outline and floorplan in the same way from the four-row netlist
(Four-row derivative).

The macros form one tile per row along the south edge, in row order from west
to east. A tile has two columns of two macros. The west column is mirrored so
that all four pin edges face a channel in the middle, where that row's
`cms_row` is placed, and a path from the read register reaches at most two
macros deep. A column whose pin edge an M3 track crosses is moved by one site
when an M5 track also crosses the pins, or passes in the 24 nm between the
pins and the macro's M4 supply stripes: the router then puts an M5 via there,
whose M4 landing touches a stripe (runs R007 and R008). Each channel thus
stays within a site of its width. A tile is 2 x 33.6 = 67.2 um tall.
Neighbouring tiles meet back to back with a gap of 2 um for straps and taps,
and a halo of 1 um lies at each end of the row.

The tile row sets a floor on the core width. Six tiles with channels of width
c need 6 x (8.36 + c + 8.36) + 5 x 2 + 2 x 1 um, which must fit in 202.23 um,
so c can be at most 14.99 um. The channels are 14.5 um wide, since channels of 16 um fit only up to five
rows, and the tile row is 197.32 um long. The 46%
outline holds that row for any cell area above about 5,440 um2. Each row's
engine takes about 216 um2, or 22% of its channel, which leaves the channel's
tracks to the 240 timed macro pins that face it.

The north band above the tiles is 66.8 um deep. Its lower 40 um holds each
row's hash above its own tile, in a band of the tile's width. The upper part
holds the ingress and egress registers under their pins, and the decoder,
registers, epoch manager, sweeper and minimum near the centre. Each row's
engine is fenced into its channel, and each hash is bound to its band. A gate
joins a unit's region when every register and macro that it reads from and
writes to belongs to that unit. Hard blockages cover the 2 um gaps between
tiles.

Pins
~~~~

The ingress and egress buses sit in the middle 150 um of the north edge on
M5, spread evenly from x = 27.2 um to x = 177.2 um of the 204.4 um die (the
middle 130 um in the four-row derivative), in the spine's bit order from west
to east:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Group
     - Pins, west to east
   * - 1
     - `ing_valid`, `egr_valid`, `ing_ready`
   * - 2
     - `ing_handle[i]`, `egr_handle[i]` for i = 0 to 15, each handle bit beside
       its egress twin
   * - 3
     - the ingress fields `ing_type[0..1]`, `ing_mirror`, `ing_key[0..46]`
       alternating one for one with the egress fields `egr_heavy`,
       `egr_estimate[0..16]`, `egr_rdata[0..31]`
   * - 4
     - `ing_key[47..95]`, after the egress fields end

The order is fixed in the pin script and held from the first placement on.
Clocks, resets and scan pins are on the west edge on M4, 2 um apart from south
to north: `scan_in[0..3]`, `scan_out[0..3]`, `scan_mode`, `core_rst_n`,
`core_clk`, `ref_clk`, `ref_rst_n`, `scan_en`, `scan_in[4..7]`,
`scan_out[4..7]`. The clocks sit at mid-height.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, sparse M7 straps, and M8 and
M9 straps that carry power only. Signals are routed on M1 to M7. The macros
are joined by M5 straps over their M4 power stripes. The block is fed on M9 at
an array of points per rail that stands for the bumps above it, and the static
drop must stay within 2.5% of the supply on each rail, with each macro taken
at 1.5 mW on top of the power of its Liberty view.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Layer
     - Width
     - Pitch per rail
     - Share of the layer
   * - M5
     - 0.12 um
     - 5.4 um, 2.16 um over macros
     - 4%
   * - M6
     - 0.288 um
     - 5.4 um
     - 11%
   * - M7
     - 0.544 um
     - 10 um
     - 11%
   * - M8, M9
     - 1.92 um
     - 6 um
     - 64%

M9 is thin (0.4 ohm a square in sign-off), and feed points about 50 um apart
leave up to 25 um of it between a load and a feed point. The M8 and M9 straps
are therefore close to the layers' width and spacing limits of 2 and 1 um.
With straps of 1.6 um at a 25 um pitch on M7 to M9, run R006 dropped 9.4%.

The drop analysis takes current in only at a node of the grid, so each feed
point lies where an M9 strap crosses an M8 strap of its own net. VDD is fed at
x = 18.08 + 48i um and y = 19.16 + 48j um, VSS at x = 45.08 + 48i um and
y = 22.16 + 48j um, for i = 0 to 3 and j = 0 to 2 on the base's outline.
Each rail has 12 points 48 um apart, and the VSS array is offset from the
VDD array by 27 um, about half a pitch, along the rows of points. Both rails
then have two rows of points over the macro tiles, which draw most of the
power.

Clock tree
----------

The core clock enters on the west edge at mid-height, and the tree builder
builds the register tree from it with LVT buffers. The row channels are fenced
for each row's engine, which would keep the tree's buffers out of them and
leave the engine's registers on long wires from the north band. The fences
are therefore lifted while the tree is built, and the buffers that fall into a
channel join its fence afterwards.

The macro clock pins are clocked about 50 ps ahead of the mean flop arrival
at SS and at least 25 ps ahead at FF, so that the 50 ps hold time of their
1,920 timed inputs (80 on each of 24 macros) is met by skew rather than by
delay cells. The read path gains that time, and the address and write paths
into the macros have the margin to give it: with ideal clocks after placement
they have 423 ps of setup slack at SS, and the read path 481 ps.

Each macro clock pin is driven by its port's clock gate, which is sized up to
ICGx8DC for the 25 fF pin and placed beside it. The 48 gates are kept out of
the tree builder's reach, since it balances gated branches with the flops,
and are hung on branches of their own after the tree is built. A row's eight
gates share a buffer at their centre in the channel, fed by repeaters at most
50 um apart from a net of the upper tree. Such a branch is made of cells, as
the way to the flops is, so its lead at FF keeps about the same share of its
lead at SS. The clock step tries each early net at its nearest point and
keeps the one that leads 2 ps or more beyond the row's aim at SS with the
least lead, and at least 52% of it at FF. It then tries every pair of row
buffer size (BUFx6f to BUFx16f) and last repeater size (BUFx8 to BUFx16f) and
keeps the pair nearest the aim whose pins stay within both bounds, adding a
delay buffer when the best pair still leads too far at SS. The aim is a lead
of 52.5 ps at SS after extraction, and the bounds are 57 ps at SS and 28 ps at
FF, 3 ps inside those of the clock check. Between the placement estimate of
the clock step and extraction, past the timing repair, a row's lead grows by
about 0.75 ps at SS and 0.35 ps at FF for each repeater (runs R008 to R010a,
with a scatter of about 1.5 ps), so aim and bounds are moved by that much. The
branches never load the clock port's net, whose load slows the whole tree.

The project's clock script measures on the extracted layout the advance of
each macro clock pin over the mean flop arrival at SS and FF, and fails
outside 40 to 60 ps at SS or below 25 ps at FF. It also bounds the skew
between flops to 60 ps and the slew at every clock pin to 60 ps at TT.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Budget
     - Figure
   * - Period
     - 888 ps at SS, 0.63 V, 100 C, 5% derate on cells and nets, 10% on the
       macros
   * - Uncertainty
     - Setup 25 ps, hold 8 ps, hold also at FF
   * - Ingress
     - Input delay 400 ps, so about 430 ps from the pin to the S0 register
   * - Egress
     - Output delay 355 ps against the mean clock arrival, so about 450 ps
       from the egress register to its pin
   * - Shift
     - 10 ns on both clocks, 4 ns input and output delay on every port,
       `scan_en` timed to the SE pin of every scan flop and clock gate
   * - SRAM read
     - 240 ps clock to output (derated) from a clock 50 ps early, then bank
       select and the read register
   * - Loop
     - About 450 ps of logic in S6
   * - Vt
     - SLVT at most 25% of cells, LVT and RVT free
   * - Utilization
     - 46% at the floorplan
   * - IR drop
     - 2.5% per rail at 1.5 mW per macro
   * - Latency
     - 9 cycles, within the limit of 10
   * - Throughput
     - One packet per cycle, 1000 results per 1000 cycles

Port budgets are taken against the mean clock arrival at the registers, so
the insertion delay does not count against them.

RTL freeze
----------

The RTL is frozen at the commit that gates the macro clocks, the last change
that the first full pass called for. The outline that 46% and about 1.5:1
gave is held with it: a die of 204.39 x 139.32 um and a core of
202.23 x 135.0 um, at 1.498:1. Coverage of the bench's runs is part of CI
from then on. A later change of the RTL needs a reason from a report, a
review or a failing test, and the two ECOs are scripts on the routed base
database with their RTL changes as patches. The one change since the freeze
moves the row count into a configuration package for the four-row derivative
(Four-row derivative).

ECO readiness
-------------

Two functional changes are planned after the netlist freeze. ECO (a) lets a
packet with `ing_mirror` set return an estimate without an increment. ECO (b)
adds a sticky, readable sweep-overrun status bit, set when a pass spans more
than 12 epochs, in the reserved bit 0 of STATUS. Both are scripts on the
routed base database. The base layout holds spare cells (flops, NAND, NOR,
XOR, inverters and multiplexers with their inputs tied) in every tile channel,
near the decoder and near the sweeper and status register.

Each ECO adds, resizes or moves at most 300 cells, counted together. The
macros, the pins, the power grid and the clock buffers stay as they are in the
base database. A new flop is a scan flop on an existing clock leaf of its own
clock, and is spliced into an existing scan chain of that clock, so the chains
may then differ in length by a few flops. Each ECO starts from the base
database of run R011 (commit 7199aed), and neither depends on the other.

Metal-only ECO (a)
~~~~~~~~~~~~~~~~~~

ECO (a) is also made on the base masks, for silicon whose base layers are
already made. It takes seven spares of the decoder's place and one input of a
base gate, and it changes no cell.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare
     - Use
   * - `spare_decoder_sdfhx1_0`
     - `u_ingress.mirror_q`, on its own clock leaf 151 and spliced into chain
       6 ahead of `u_egress.egr_rdata_q[17]` (7.4 um away)
   * - `spare_decoder_ao22x1_0`
     - the flop's D, `rst_n & ing_mirror` from `_11473_` (the ingress
       registers' reset term), with its B inputs left tied
   * - `spare_decoder_nand2x1_0`
     - `type_q[0] | mirror_q` from both flops' QN, into input B1 of the AO32
       `_52936_` that forms bit 0 of the S1 op code (32 um away); the
       inverter that drove B1 stays in place without a load
   * - `spare_decoder_invx1_0`, `_1`
     - an inverter pair as the input buffer of `ing_mirror`, which every
       input port has
   * - `spare_decoder_xor2x1_0`, `_1`
     - buffers with B tied low between the inverter pair and the AO22, for
       the hold time that the other ingress inputs get from their hold
       buffers

The 17 nets whose pins change are routed on M2 to M5. Wires and vias change
on M1 to M5 and V1 to V4. Contacts, every front-end layer, the vias from V5
up and M6 to M9 keep the base masks, and every cell, fill included, keeps its
place.

ECO (b) cannot be made metal-only on this base. Its cone in the base
synthesis takes 5 flops and 35 gates (ten AO32, two AND4, two AND5, an
OA332, an AO332, an XNOR2 and smaller gates), about 90 gates once it is
broken into the spares' two-input types. Within 40 um of the sweeper and the
status register lie the decoder's and the sweeper's places, with 4 flops and
22 logic spares (3 and 18 once the metal-only ECO (a) has taken its own),
so one to two flops and about 70 gates are missing. A next stepping that is
to take a change of ECO (b)'s size on its metal masks needs, in each place
near the control logic (decoder, sweeper, status register), at least 6
spare flops and about 40 logic spares with complex AND-OR and OR-AND gates
among them. At about 5 um2 a place this is under 0.3% of the cell area.

Speed grade
-----------

The 1.25 GHz speed grade is the same block for the switch's faster part. It
has the frozen RTL, the bench and its latency of 9 cycles, and the outline,
pins, pin order, power grid, macro places and macro sizes of the base, so
that it takes the base's slot in the chip's floorplan. Its targets are those
of item 4 of the requirements with a core clock of 800 ps, and the IR drop is
taken at 1.67 mW a macro, the macro power scaled with the clock.

At exactly 800 ps the ref_clk period of 6,400 ps is eight core periods, so
every ref_clk edge falls in the same eighth of the core cycle and the bench's
epochs run fails its phase check. At 799 ps a ref_clk edge meets a core_clk
edge, which the bench forbids. The grade's bench therefore runs every test at
796 ps, 0.5% faster than the grade. 796 and 3,200 share a factor of 4, so the
phase steps through every eighth, and the rising core edges at 398 ps plus
multiples of 796 never meet the ref_clk edges at 3,237 ps plus multiples of
3,200. The clocks are asynchronous, and the base bench runs 888 ps for its
888.9 ps clock in the same way.

Paths at 800 ps
~~~~~~~~~~~~~~~

The routed base layout, timed at 800 ps, misses setup at SS by 35.2 ps on 29
endpoints (run R020). The misses fall into four classes of the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 46

   * - Class
     - Failing
     - Worst slack (ps)
     - Make-up of the worst path
   * - S6 loop
     - 9
     - -35.2
     - 767 ps of cells (9 of 16 RVT) with two rebuffers of the forward
       select, 15 ps of wire
   * - S7 window sum
     - 8
     - -28.0
     - 758 ps of cells, mostly SLVT already, 3 ps of wire
   * - Register readback
     - 14
     - -26.6
     - 703 ps of cells, 41 ps of wire, 40 ps of clock skew
   * - S8/S9 minimum
     - 1
     - -17.9
     - 719 ps of cells (5 of 16 RVT), 15 ps of wire

No path of the hash, the macro address and write, the read data, the bank
select or the ports lies within 120 ps of a miss. The paths into the macros
keep 190 ps and those out of them 408 ps.

Plan
~~~~

Cell delay makes up the misses, and the base layout was repaired only to
888 ps. The grade is therefore the base flow at 800 ps, and no change of the
RTL, the floorplan or the macro places is called for.

- Synthesis runs at 800 ps with the base's script and its aim of 85% of the
  period, and gives 30,449 cells where the base has 30,452. With scan flops
  they take 5,824.2 um2, so the grade starts at 46.03% of the base's core
  where the base starts at 46.02%, and the floorplan check holds both to
  its band of 44 to 50%.
- Flops and clock buffers stay LVT. Synthesis and the repair choose among
  LVT, RVT and SLVT for the logic, and the misses need about 35 ps at most,
  which a swap from RVT to LVT and an upsize on the loop's forward select
  and the minimum give. SLVT stays on the window sums' carry chains, where
  synthesis put it, and the share rises from 2.02% to about 2.5% of cells,
  far below the limit of 25%. The SLVT cells leak about 0.01 mW of the
  block's 3.14 mW at TT, of which the macros' views give 3.09 mW, so neither
  leakage nor IR drop moves with the share. The drop grows with the macro
  power of 1.67 mW, by about 0.2 points on each rail.
- The forward select of the loop keeps its match register. Its buffers of
  29 and 32 loads are sized and split by the repair at the new period,
  because a copy of the register is a change of the frozen RTL.
- Each row's engine stays fenced in its channel beside its four banks, as in
  the base, so the loop's wires stay at 3 to 15 ps.
- The macro clock lead is derived again for 800 ps. Its lower bounds come
  from the macros' hold time and do not depend on the period, so 40 ps at SS
  and 25 ps at FF stand. Its upper bound of 60 ps at SS takes time from the
  address and write paths, which keep 190 ps at 800 ps, so it stands as
  well. The clock step keeps its aim of 52.5 ps at SS and its bounds, and
  the clock check holds the grade to the base's window.
- The repair works at both corners with a setup margin of 0, as in the base.
  The hold margin is 15 ps where the base has 10 ps. The setup repair at
  800 ps makes the paths into the macros faster, and the repair's estimate
  then lost up to 5 ps of hold at FF against extraction on them (run R021).

Results
~~~~~~~

The first layout, with synthesis and repair at 800 ps and the base's
settings otherwise, met every target but left +4.9 ps of hold at FF on the
paths into the macros, where the base keeps +9.8 ps for the chip top (run
R021). The second raised the hold margin to 15 ps and is the grade's layout
(run R022). Its figures are in the README, and the targets it met are those
of the locked limits of the speed grade.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, 888 ps
     - Speed grade, 800 ps
   * - Setup at SS
     - +52.8 ps
     - +35.7 ps
   * - Hold at FF
     - +9.8 ps
     - +9.3 ps
   * - SLVT share
     - 2.02%
     - 2.52%
   * - Placed cells, hold buffers among them
     - 36,412, 1,321
     - 37,083, 1,701
   * - Macro clock lead at SS and FF
     - 47.9 to 57.4 ps, 27.1 to 32.3 ps
     - 51.8 to 56.7 ps, 29.3 to 33.2 ps

The grade's views differ from the base's at the ports only in their clock
period and timing (Astern-CMS integration notes, Speed grade).

The clean rebuild signed off the grade again with the same figures (run
R023). Its bench at 796 ps catches 28 of 30 mutants, as the base's does, but
19 of 20 control mutants: the minimum unit's copy of THRESHOLD kept through a
reset is caught at 888 ps only by the random run with seed 2, which draws
other resets and packets at 796 ps. The bench is locked, so the gap is listed
as a weakness of the grade's verification.

Four-row derivative
-------------------

The four-row derivative, `astern_cms_r4`, is the block for the switch's
lower-cost part. It is the frozen RTL at four rows, the smallest count that
the requirements accept, with 16 macros, and its top module is still
`astern_cms`. It has the base function, and ECO (a) and ECO (b) are not part
of it. Everything at the boundary stays as in the base: the ports and their
names, the spine's pin order on the north edge, the clocks, resets and scan
pins on the west edge, the `func` and `shift` modes, 1.125 GHz, the latency of
9 cycles and one packet per cycle. Every target of item 4 of the requirements
holds for it, and its outline follows from 46% at about 1.5:1 on the four-row
netlist, as the base's does. What it shows at its ports and registers is given
in the Astern-CMS interface, Four-row derivative.

Row count
~~~~~~~~~

The top's `NUM_ROWS` parameter defaults to `NUM_ROWS` of the package
`cms_config_pkg`. The package in rtl/ holds 6, and the design files of the
base, its revisions and the speed grade list it. The package in rtl/r4/ holds
4, and the derivative's design file lists it instead. Every other source file
is shared. The testbench instantiates `astern_cms` and overrides no parameter,
and the sign-off command's design file can only choose files, so a package
chosen by the file list sets the row count for every tool without a define.

This is the only change of the RTL since the freeze. With it the base's
synthesized netlist is byte-equal to that of release 1.2, and
`make check-rows-equiv` checks the new RTL at six rows against the RTL of
release 1.2 with the equivalence checker.

At four rows `cms_min` forms two candidates in S8, the smaller window sum of
rows 0 and 1 and that of rows 2 and 3, each in a register. S9 selects the
smaller candidate as the estimate and compares both candidates with its copy
of the threshold, and the packet is heavy when neither is below it. S8 and S9
stay one register stage each, so the latency stays 9 cycles. The decoder maps
only the hash words of rows 0 to 3.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis at four rows, with the base's script, gives the figures
below (run R024). The estimate from the five- and six-row syntheses was about
21,000 cells and 4,020 um2 with scan flops.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Four rows
     - Six rows, base
   * - Cells at synthesis
     - 20,273
     - 30,452
   * - Registers among them
     - 6,295
     - 9,096
   * - Cell area with scan flops
     - 3,920.6 um2
     - 5,821.2 um2
   * - Macros, area in the LEF
     - 16, 4,494.3 um2
     - 24, 6,741.5 um2

The cells take 3,462.0 um2 before the scan swap. The core at 46% is
(3,920.6 + 4,494.3) / 0.46 = 18,293 um2, or 165.65 x 110.43 um at 1.5:1. On
the site grid of 0.054 x 0.27 um it is 3,075 sites by 408 rows, or
166.05 x 110.16 um, at 46.00% and 1.507:1. The die keeps the base's margins of
1.08 um west and east and 2.16 um south and north, and is 168.21 x 114.48 um,
or 19,256.7 um2. The estimate before synthesis was a core of 166.6 x 111.1 um
and a die of 168.8 x 115.4 um (19,480 um2).

Floorplan
~~~~~~~~~

The macros form the base's tiles, four of them along the south edge in row
order from west to east, each with the west column mirrored and the row's
engine in the channel between the columns. With channels of 20.0 um a tile is
36.72 um wide, and the tile pitch with the 2 um gaps is 38.72 um. The core
would hold channels of up to 22.79 um. Each row's engine is fenced in its
channel, where the engine's 218 um2 fill 16% of the fence's 1,362.5 um2. A
tile is 68.16 um tall. The lower macros of its columns (banks 0 and 2) stand
at y = 2.16 um, and the upper ones (banks 1 and 3) 34.56 um higher, at
y = 36.72 um, which leaves 0.96 um between the two. The columns stand at the
following x positions (lower-left corners):

.. list-table::
   :header-rows: 1
   :widths: 10 25 25 40

   * - Row
     - West column, FN (um)
     - East column, N (um)
     - Move by the macro rule
   * - 0
     - 7.668
     - 36.018
     - none
   * - 1
     - 46.224
     - 74.574
     - 3 sites west
   * - 2
     - 85.104
     - 113.454
     - none
   * - 3
     - 123.876
     - 152.226
     - 1 site east

The base moves a column by one site when an M3 track crosses its pin edge
together with an M5 track over the pins or in the 24 nm before the macro's M4
supply stripes (Floorplan). At four rows the first detailed route left 1,496
faults, most of them on M4, beside the west column of row 1 and the east
column of row 3, where signal wires on M4 stood between the pins and the
stripes (run R024). These two were the only columns of the 20 placed at four
and six rows with an M5 track over the outer half of the pin edge, 6 and 8 nm
inside the macro's side. The macro placement therefore also counts such a
track as a blocked edge, and moves a whole tile by two or three sites when no
shift of one site clears both of its columns. Row 1 moved 3 sites west and row
3 one site east, and the route then ended with no fault. The base's twelve
columns keep their places, and the rebuilt base database is byte-equal to that
of release 1.2 (run R024). The tile row is 152.9 um long, 6.6 um from the west
edge of the core and 6.5 um from its east edge.

The north band above the tiles is 110.16 - 68.16 = 42.0 um deep. Its lower
33.0 um holds each row's hash above its tile, in a band of 1,211.4 um2 that
the hash's 609.9 um2 fill to 50%, as in the base. The top strip of 9.0 um
under the pins holds the ingress and egress registers and the control. The
decoder, registers, epoch manager, sweeper and minimum are neither fenced nor
bound, and the placer puts them by their connections.

The 184 bus pins sit in the middle 130 um of the 168.21 um north edge, from
x = 19.1 um to x = 149.1 um, about 0.71 um apart where the base's are 0.82 um
apart, in the base's order. The west pins are those of the base, 2 um apart
around mid-height with the clocks in the middle.

Congestion and placed timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engines fill only 16% of their channels, so the channels could also take
the control units, the minimum or the lower part of each hash if the north
band congested. The choice was left to the congestion map and the placed
timing. The map of the placement with the macro rule
(doc/images/astern_cms_r4_congestion.png, made by `make r4-congestion-map`,
run R024) shows the share of each global routing cell's free tracks that the
wires take. The global route uses 23.29% of the tracks, with 6 tracks of
overflow.

.. image:: images/astern_cms_r4_congestion.png

The fullest cells lie in the top strip between the hash bands and the pins,
where the key fans out to the four hash bands and the results gather at the
egress registers (up to 107% on M4), and over the outer macros of rows 0 and
3 on M6 (133% over the west macro of row 0). No cell of the channels or the
hash bands is over 100%. The floorplan is therefore kept. The channels hold
only the engines, and the top strip, at 9 um, is the band to widen first if a
later change crowds it.

With the macro rule the placement meets setup at SS by +29.9 ps with ideal
clocks before scan, and misses it by 6.3 ps on one endpoint once the scan
flops are in (run R024). That is 0.7% of the period, within the 5% that
placed timing may miss by before the clock tree is built. The floorplan check
reads 47.7% after global placement of the kept layout (4,227.6 um2 of cells
and 4,494.3 um2 of macros, run R026).

Power, spare cells and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has the base's layers, widths, pitches and vias, laid on the new
outline, and each macro is taken at 1.5 mW. Each feed point again lies where
an M9 strap crosses an M8 strap of its own net, 48 um from the next. VDD is
fed at x = 12.08 + 48i um and y = 7.16 + 48j um for i = 0 to 3, and VSS at
x = 39.08 + 48i um and y = 10.16 + 48j um for i = 0 to 2, with j = 0 to 2 for
both. VDD thus has 12 points and VSS 9, since a fourth VSS column would fall
at x = 183.08 um, beyond the die. The VDD array is centred on the die's width,
VSS lies 27 um from VDD along the rows of points as in the base, and both
rails have two rows of points over the tiles.

Spare cells are placed as in the base, one set in each tile channel, one near
the decoder and one near the sweeper, which gives 78 spare cells in six
places. The scan ports and the base's eight chains stay, seven on `core_clk`
and one on `ref_clk`, stitched in the same way. Six of the `core_clk` chains
hold 898 flops and one 899, and the `ref_clk` chain 3 (run R026). The trace
of a chain after the tree stops at its scan-out buffer, because the
`ref_clk` chain, which ends on the tick toggle, was otherwise traced on
through an inverter into the synchronizer's first stage (run R024). The
base's tree is byte-equal with that change.

Clock tree
~~~~~~~~~~

The clock tree has the base's structure, with the 32 clock gates of the macro
ports on branches of their own and the base's aim and bounds, and the clock
check holds the derivative to the base's window of 40 to 60 ps of macro clock
lead at SS and at least 25 ps at FF.

The derivative's tree reaches its flops 319.0 ps after the clock pin at SS
on average (`make r4-check-clock`, run R026), where the base's reaches them
at 273.3 ps (`make check-clock`, run R011).
Of the nets of the upper tree only the root is early enough to feed a row's
macro branch (run R025). Row 3, at the east end 95 um from the root's nearest
load, took the root net through two repeaters. The trim then added two delay
buffers of BUFx4, each of which takes about 15 ps of lead at SS but only 7 ps
at FF, and stopped once the SS bound was met, so the clock check failed at FF
with 23.5 ps of lead on row 3 (run R025). A row that ends short of its bounds
with delay buffers now tries them in five sizes with every pair of row buffer
and last repeater. Row 3 took BUFx6f in three delay buffers. The base's rows
all meet their bounds without this step, and the base's tree database is
byte-equal to that of release 1.2 (run R025).

On the kept layout the macro clock pins lead the mean flop as follows
(`make r4-check-clock`, run R026):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row
     - Lead at SS (ps)
     - Lead at FF (ps)
   * - 0
     - 46.8 to 50.8
     - 25.2 to 29.5
   * - 1
     - 54.2 to 57.2
     - 32.0 to 34.5
   * - 2
     - 44.3 to 47.3
     - 25.5 to 29.0
   * - 3
     - 53.6 to 56.6
     - 25.3 to 28.7

Row 0 keeps 0.2 ps above the floor at FF, and row 1 stays 2.8 ps inside the
bound at SS. From the trim's estimate to extraction the lead of a row moves by
up to 5 ps either way (rows 0 and 2 lose about 3 ps at FF, rows 1 and 3 gain 2
to 4 ps), which the trim cannot see (run R026).

Repair
~~~~~~

The base repairs setup and hold in one call with no setup margin, so its hold
pass may delay a shared driver as long as the paths behind it keep zero
slack. On the derivative's first routed layout this left +6.8 ps of hold at
FF on an ingress port, and 9 of the worst setup paths of the 20 worst
endpoints passed a hold buffer. All nine lay on the window sums, through
buffers on `result_q` outputs ahead of the repeater that feeds the macros'
write data, where only the macro pins need the delay (run R025).

The derivative therefore repairs setup first and hold apart, after the tree
and again before the global route's own repair. The hold pass keeps 60 ps of
setup slack and has a hold margin of 15 ps, as the speed grade has (run
R026). The base and the speed grade keep their repair. The setup repair
leaves the window sums 78.5 ps of slack after the tree, above the hold pass's
60 ps, so the hold pass may still delay a result bit ahead of its repeater.
Eight of the 20 paths pass a hold buffer, and after routing each keeps 111 ps
or more. A hold pass keeping 100 ps of setup slack, with a hold margin of
20 ps, brought that count to 5 and hold at FF to +14.1 ps. It added 1,957
hold buffers, however, and the macro clock lead of row 2 fell to 24.7 ps at
FF, under the floor, so those margins were not kept (run R027).

Sign-off
~~~~~~~~

The derivative's sign-off configuration, signoff/astern_cms_r4.toml, names its
design file, its layout files and its feed points, and includes its locked
limits, signoff/astern_cms_r4.limits.toml. These are the base's clocks, modes,
port budgets, IR drop limit, top routing layer, macro power and goals of 1000
results per 1000 cycles and a latency of at most 10 cycles, with two limits
that differ. The cell ceiling is 51,400, twice the estimate of 25,700 placed
cells, and the die area has a goal of at most 19,900 um2, about 2% above the
estimate of 19,480 um2.

The bench is the locked base bench, whose model takes the row count from the
ID register. The base, its three revisions and the speed grade keep their
settings, and the derivative's changes of the shared scripts leave the base's
layout byte-equal to that of release 1.2 (runs R024 and R025).

Results
~~~~~~~

The layout of run R026 is kept for the release, and a clean rebuild gives
the same database. Its sign-off passes every check but the record of
figures, which only a run with `--record` writes, and the project's own
checks pass on it (run R026). The release runs are recorded in run R029.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, six rows
     - Four-row derivative
   * - Setup at SS
     - +52.8 ps
     - +111.4 ps
   * - Hold at FF
     - +9.8 ps
     - +5.9 ps
   * - Placed cells, hold buffers among them
     - 36,412, 1,321
     - 25,253, 1,572
   * - Macro clock lead at SS and FF
     - 47.9 to 57.4 ps, 27.1 to 32.3 ps
     - 44.3 to 57.2 ps, 25.2 to 34.5 ps
   * - Power on the bench workload at TT
     - 95.5 mW
     - 64.49 mW
   * - IR drop, VDD and VSS
     - 1.68%, 1.73%
     - 1.26%, 1.31%

The base's figures are those of run R011. The derivative's setup is +272.9 ps
at TT and +326.5 ps at FF, and its hold +18.1 ps at TT and +31.2 ps at SS. The
worst setup path runs from `g_row[1].u_row.result_q[0]` to the row's
`sum_q[15]`, and the worst hold path from `ing_key[38]` into
`u_ingress.key_q[38]`, after two hold buffers. Of the hold buffers, 403 lie on
shift paths, 308 on macro inputs, 1 on an output and 860 elsewhere. Sign-off
counts 20,263 cells, buffers and ties aside, far under the ceiling of 51,400,
and the placed cells, with 4,416.3 um2, stay under the estimate of 25,700.
The SLVT share is 2.78%. Of the 64.49 mW, 49.07 mW are the
macros with the 1.5 mW a macro of the locked limits, and the power and the
drop rest on the macro's typical view, so they are estimates. The routed
layout has no fault, DRC finds none on the 41 of the die's 204 windows that
the command draws, and LVS and the equivalence check pass.

The bench passes its 15 items at four rows, with 1000 results per 1000
cycles on the workload and a latency of 9 on every result. It catches 28 of
30 mutants and 19 of 20 control mutants, and covers 241 of 241 lines and 83
of 83 branches. The shift simulation passes every chain, and the chain check
passes (run R026).

The derivative keeps four weaknesses. The macro clock lead is 0.2 ps above
the floor at FF and 2.8 ps inside the bound at SS, and the trim cannot see
the shifts of up to 5 ps per row from its estimate to extraction. Hold at FF
is +5.9 ps on an ingress port, of which flat timing at a top may take 4 to
6 ps (Astern-CMS integration notes, Four-row derivative). One control mutant
survives at four rows (Astern-CMS testbench, Open items). Eight of the 20
worst setup paths pass a hold buffer, with 111 ps of slack or more.

Low-power implementation
------------------------

The switch carries 16 instances of the block, so its power is paid 16 times.
The low-power implementation, `astern_cms_lp`, is the base function at six
rows and 1.125 GHz, with every target of item 4 of the requirements, on the
base's outline, pins, pin order, macro places and power grid, so that it fits
the base's slot in the switch. Its top module is still `astern_cms`. Its goal
is at most 92.0 mW on sign-off's power figure for the whole workload run of
the bench, 3.5 mW under the base's 95.5 mW, with hold of at least 9 ps at FF,
the margin that the base keeps for flat timing at a top. Nothing changes at
the ports or in the register map (Astern-CMS interface). The base, its three
revisions, the speed grade and the four-row derivative are built as before.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

`make power-report` splits sign-off's instance power of a layout by class and
by unit and adds the classes up to sign-off's figures, and fails on a
missing, empty or cut table or a total that does not add up. On the base's
layout (run R011, signed off again in R029) it gives:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Cells
     - mW
   * - macros, Liberty power
     - 24
     - 37.61
   * - macros, 1.5 mW each added by sign-off
     -
     - 36.00
   * - flops
     - 9,112
     - 9.42
   * - of them engine flops (`cms_row`)
     - 1,980
     - 3.61
   * - of them hash pipeline and partial sums
     - 1,188
     - 3.22
   * - of them matrix words
     - 5,184
     - 1.68
   * - clock buffers
     - 774
     - 3.91
   * - clock gates
     - 250
     - 0.46
   * - repair buffers
     - 2,372
     - 2.40
   * - hold buffers
     - 1,321
     - 0.64
   * - other logic
     - 20,899
     - 5.06
   * - total
     -
     - 95.49

The macros' share is set by the function, so power is recovered in the
logic's 21.9 mW. The matrix words are written only by register packets and
their clocks are gated off almost always, yet their data is bits 63:32 of the
key register, which every packet changes. Their D pins take 1.68 mW, and the
438 cells of their data's fan-out take 1.30 mW, 1.02 mW of it in the 319
that feed only the words (`make power-report`, write-data cone).

Matrix write data
~~~~~~~~~~~~~~~~~

`cms_regs` holds the words' branch of the write data (`hash_data`) at zero
except on a matrix write, by the matrix write strobe `hash_write`. The same
key bits are also a third of every flow key and the data of `EPOCH_LEN`,
`THRESHOLD` and the write echo that loads the threshold copy in S9, so only
the branch behind the split is gated. Gating the source would stop the hash
keys of rows 3 to 5 and, gating the register data, flag every packet heavy
after a threshold write. Each word still loads its reset value during a core
reset, since the reset selects that value after the gate. With the clock gate
read as an enable, each word's next state is unchanged: a word loads only on
a write to it, when the gate passes the data.

The change is set by `GATE_MATRIX_DATA` of the configuration package, 1 in
rtl/lp and 0 in the base's and the derivative's packages, whose synthesized
netlists stay byte-equal to those of release 1.3. `make check-lp-equiv`
proves the low-power RTL equal to the base RTL register by register, with
clock gates read as enables, and `make check-lp-equiv-fault` sees the proof
fail on a copy that also gates the threshold's data, at the threshold
register alone. The locked bench runs on the low-power RTL unchanged, at
the base period with the base's runs and plusargs.

Layout
~~~~~~

The level has its own settings (flow/lp/config.mk), build folder and make
targets with the prefix `lp-`, and shares the base's scripts. Its synthesis,
placement, scan chains, clock tree, routing, fill and GDS are its own, on the
base's floorplan, macro places, pins and grid, which the floorplan check
compares with the base's placed DEF.

The first layout of the gated RTL through the base's settings drew 92.30 mW
and failed the clock check on rows 0 and 5 (run R033). Its tree builder put
the first branch in the middle of the band, so that the root net runs 100 um
east from the clock pin, and the trim, which took the root net's loads as its
tap points, ran row 0's macro clock back west through three repeaters. The
trim now also takes a net's driver as a tap point, and its second round may
take out a delay buffer of the first round when every pair of sizes then
comes nearer the bounds (`MACRO_CLOCK_DRIVER_TAPS` and
`MACRO_CLOCK_DELAY_RELEASE`, unset for the other configurations). This gave
92.11 mW, with 337 fewer hold buffers on the macro inputs.

The bank gates then take ICGx4 in place of ICGx8DC (`BANK_GATE_CELL`). Each
drives one 25 fF macro clock pin, which the smaller gate drives within the
clock slew limit at less than half the internal power. Hold at FF then came
out at +8.95 ps on a shift path, so the hold repair aims 12 ps beyond each
end in place of 10 ps (run R034). Smaller leaf slews, slack given to power
in placement and repair, and the layout tool's power recovery were tried and
not kept: the first cost power through slower edges and skew, the second
cost setup, and the third resized nothing with both corners loaded
(run R034). Hold repair is not a lever, and the base's hold margin is kept.

The placement of this level leaves 12 tracks of global-route overflow, one
track over on each of 12 gcell edges in the strip under the pins, where the
base leaves 3. Synthesis reaches the gated words through a network of their
own, which adds 36,600 um of wire across the strip. Lower density, cell
padding and a partial placement blockage over the strip did not remove it,
and gating the data in each row's `cms_hash` removed it but spread the words'
flops, doubled the clock buffers and missed the power goal by 0.23 mW (run
R035). The central gate is kept, and the routed layout has no DRC or routing
fault, but the placement gate is not held, and the miss is listed as pending.

Power at the tree stage is estimated by `make lp-stage-power STAGE=cts`,
which runs the workload on the stage's netlist and reads its activity at TT
on placement parasitics. On the base's routed layout it reads 0.38 mW above
sign-off's figure, almost all of it in switching power.

Results
~~~~~~~

The layout of run R034 is kept for the release. Its sign-off passes every
check and goal, and the own checks pass on it (run R034):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Low-power level
   * - Power on the bench workload at TT
     - 95.49 mW
     - 91.88 mW
   * - of it flops, matrix words among them
     - 9.42 mW, 1.68 mW
     - 7.86 mW, 0.03 mW
   * - of it clock buffers and gates
     - 4.37 mW
     - 3.94 mW
   * - of it repair and hold buffers
     - 3.04 mW
     - 1.77 mW
   * - of it other logic
     - 5.06 mW
     - 4.70 mW
   * - Setup at SS, TT and FF
     - +52.8, +295.9, +346.5 ps
     - +44.2, +276.7, +327.7 ps
   * - Hold at FF, TT and SS
     - +9.8, +16.1, +25.0 ps
     - +10.7, +19.2, +31.7 ps
   * - Placed cells, hold buffers among them
     - 36,412, 1,321
     - 36,379, 1,071
   * - Macro clock lead at SS and FF
     - 47.9 to 57.4 ps, 27.1 to 32.3 ps
     - 47.7 to 54.2 ps, 28.0 to 43.0 ps
   * - SLVT share
     - 2.02%
     - 1.02%
   * - IR drop, VDD and VSS
     - 1.68%, 1.73%
     - 1.66%, 1.70%

The level draws 3.61 mW less than the base, 3.19 mW of it from the gate
(run R033's first layout) and 0.42 mW from the layout. The macros with the
1.5 mW a macro of the locked limits take 73.60 mW of it, and the power and
the drop rest on the macro's typical view, so they are estimates. The worst
setup path runs from `g_row[5].u_row.result_q[30]` through a hold buffer to
the row's `sum_q[16]`, the pattern of the derivative's run R025, and the
worst hold path is a shift path between two matrix words of row 4. The bench
passes its 15 items with 1000 results per 1000 cycles and a latency of 9,
catches 28 of 30 mutants and 20 of 20 control mutants, and covers every line
and branch.

The level keeps three weaknesses. It meets the power goal by 0.12 mW. Its
placement leaves 12 tracks of global-route overflow (run R035). The worst
setup path passes a hold buffer, 8.6 ps less setup slack than the base keeps.

Low-power stepping
------------------

The next stepping of the low-power part carries ECO (b), which the
requirements give to it, and ECO (a), which awaits a customer's approval. It
is built on the routed low-power database in two stages, each a script on a
routed database under the ECO rules (ECO readiness), and each signed off, so
that the stepping can go out with ECO (b) alone or with both:

.. list-table::
   :header-rows: 1
   :widths: 24 30 28 18

   * - Stage
     - Starts from
     - Change
     - Build
   * - `astern_cms_lp_eco_b`
     - the routed low-power database (run R034)
     - ECO (b), and the hold buffer of the worst setup path moved
     - `make eco-lp_b`
   * - `astern_cms_lp_eco_ab`
     - the first stage's routed database
     - ECO (a)
     - `make eco-lp_ab`

Both stages keep the low-power level's limits, its power goal of 92.0 mW and
its hold goal of 9 ps. Each adds, resizes or moves at most 300 cells against
its start, and the two together at most 300 against the low-power database
(`make eco-cells-lp_ab`). The macros, pins, grid and clock buffers stay, and
each stage's `[frozen]` table keeps placement and the clock tree against its
start, with M8 and M9, and names every new flop and every removed, moved or
resized cell.

Repair and chains
~~~~~~~~~~~~~~~~~

The level draws 91.88 mW, so a stage's repair must stay on the changed
paths. It aims at 12 ps of hold and 20 ps of setup, as the level does, with
every net that the change left as it was held dont_touch, and a stage fails
when its extracted hold is under 10 ps, 1 ps over the goal for the loss that
sign-off's extraction has shown. A new flop joins the nearest clock leaf and
the chain of its nearest flop there, unless that chain would then hold more
than 6 flops over the shortest chain of its clock, the bound of the scan
check. It then joins the nearest flop of a chain that keeps the bound.

Setup margin
~~~~~~~~~~~~

In the low-power layout the hold margin of 12 ps took setup at SS from
+70.0 to +44.2 ps, because the hold buffer `hold6138` sits on
`g_row[5].u_row.result_q[30]` ahead of the repeater that the window sum
shares with the macros' write data. The first stage gives the buffer's input
to the repeater and moves the buffer behind it, onto the loads whose setup
slack lies more than 30 ps over the worst, so that the sum no longer passes
it and the write data keep their hold time. Every hold buffer on a setup path
within 30 ps of the worst is treated so, and on the low-power layout there is
one.

Function and proof
~~~~~~~~~~~~~~~~~~

The first stage's RTL is the low-power RTL with revision b's patches, and the
second stage's is the first stage's with patches of its own (eco/lp_ab),
because ECO (a)'s base patches do not apply on top of ECO (b)'s. The second
stage's model and bench hold both changes, and its mirror runs predict the
overrun bit. Each stage's routed netlist is proved equal to its patched RTL.
The first stage's RTL is proved equal to the low-power RTL with the overrun
bit masked, and the second stage's, with `ing_mirror` held at 0 and the
overrun bit live, equal to the first stage's. No trace that shows a
difference at a port is shorter than the clear pass of 512 cycles after
reset, so the passing proofs are bounded in the checker's steps and each
fault case in wall time alone, on two threads or more.

Results
~~~~~~~

Both stages pass every check and goal of sign-off, and the own checks pass on
them (runs R037 to R039):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Low-power level
     - First stage
     - Second stage
   * - Power on the bench workload at TT
     - 91.88 mW
     - 91.89 mW
     - 91.56 mW
   * - Setup at SS, TT and FF
     - +44.2, +276.7, +327.7 ps
     - +56.8, +276.8, +327.2 ps
     - +56.8, +278.2, +327.5 ps
   * - Hold at FF, TT and SS
     - +10.7, +19.2, +31.7 ps
     - +10.7, +19.2, +31.7 ps
     - +10.7, +19.2, +31.7 ps
   * - Worst hold of a changed end at FF
     -
     - +18.2 ps
     - +18.7 ps
   * - Cells added, resized or moved against the start
     -
     - 40 (39 added, 1 moved)
     - 8 (8 added)
   * - Against the low-power level
     -
     - 40
     - 48
   * - Chains on `core_clk`
     - 1,298 to 1,299 flops
     - 1,298 to 1,304
     - 1,298 to 1,304
   * - SLVT share
     - 1.02%
     - 1.03%
     - 1.03%
   * - IR drop, VDD and VSS
     - 1.66%, 1.70%
     - 1.66%, 1.70%
     - 1.65%, 1.70%

The moved hold buffer gives the first stage 12.6 ps more setup at SS, and its
worst path now passes no hold buffer. ECO (b) adds 0.013 mW and leaves the
first stage 0.106 mW under the goal. The second stage draws 0.336 mW less
than the first, because the workload's mirrored updates write no bank.
