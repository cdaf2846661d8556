Astern-CMS integration notes
============================

Astern-CMS is a sliding-window count-min sketch for one ingress pipeline of a
switch ASIC. It takes one packet in every cycle of the 1.125 GHz core clock
from the ingress parser and returns its estimate 9 cycles later. The switch
holds 16 instances of the block, one per ingress pipeline. The block is one
flat level in ASAP7, `astern_cms`, with 24 SRAM macros along its south edge
and all of its signal pins on the north and west edges. What is seen at the
ports and registers is specified in the interface document (Astern-CMS
interface), and the figures below are those of the routed base layout of
run R011 unless another run is named.

Two functional revisions, ECO (a) and ECO (b), are built from the base
layout on their own (Astern-CMS interface, Revisions), and ECO (a) is also
built as a metal-only revision on the base masks. Their macros, pins, power
grid and clock buffers are those of the base, so the outline, the pin table,
the grid and the feed points below hold for every revision. The ID register
is the same in all four, so the revision of an instance is known only from
the views that it was built from. A speed grade of the base for 1.25 GHz is
built from the same RTL on the same outline and pins (Speed grade below). A
four-row derivative of the same RTL, with 16 macros, has an outline, pins and
grid of its own (Four-row derivative below). A low-power implementation takes
the base's slot with a layout of its own (Low-power implementation below).

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Size (um)
     - Position (um, from the die's lower-left corner)
   * - Die
     - 204.39 x 139.32
     - (0, 0) to (204.39, 139.32)
   * - Core
     - 202.23 x 135.0
     - (1.08, 2.16) to (203.31, 137.16)

The core holds 500 rows of 3,745 sites (0.054 x 0.27 um). The die adds
about 1 um west and east and 2.16 um south and north for the pins.

Pins
----

The ingress and egress buses are on the north edge on M5, and the clocks,
resets and scan pins on the west edge on M4. A north pin is 0.024 um wide and
0.084 um deep, at the die edge (y = 139.236 to 139.32 um), and a west pin is
0.084 um deep and 0.024 um tall (x = 0 to 0.084 um). Spans below are pin
centres in um: x for the north edge, y for the west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 46

   * - Port
     - Dir
     - Width
     - Edge
     - Layer
     - Span (um)
   * - `ing_valid`
     - in
     - 1
     - north
     - M5
     - 27.180
   * - `egr_valid`
     - out
     - 1
     - north
     - M5
     - 27.996
   * - `ing_ready`
     - out
     - 1
     - north
     - M5
     - 28.812
   * - `ing_handle[15:0]`
     - in
     - 16
     - north
     - M5
     - 29.676 to 54.252
   * - `egr_handle[15:0]`
     - out
     - 16
     - north
     - M5
     - 30.492 to 55.068
   * - `ing_type[1:0]`
     - in
     - 2
     - north
     - M5
     - 55.884 to 57.516
   * - `egr_heavy`
     - out
     - 1
     - north
     - M5
     - 56.700
   * - `egr_estimate[16:0]`
     - out
     - 17
     - north
     - M5
     - 58.332 to 84.588
   * - `ing_mirror`
     - in
     - 1
     - north
     - M5
     - 59.148
   * - `ing_key[95:0]`
     - in
     - 96
     - north
     - M5
     - 60.780 to 177.180 (bits 0 to 46 up to 136.188, bits 47 to 95 from
       137.868)
   * - `egr_rdata[31:0]`
     - out
     - 32
     - north
     - M5
     - 86.220 to 137.052
   * - `scan_in[3:0]`
     - in
     - 4
     - west
     - M4
     - 48.684 to 54.684
   * - `scan_out[3:0]`
     - out
     - 4
     - west
     - M4
     - 56.652 to 62.652
   * - `scan_mode`
     - in
     - 1
     - west
     - M4
     - 64.668
   * - `core_rst_n`
     - in
     - 1
     - west
     - M4
     - 66.684
   * - `core_clk`
     - in
     - 1
     - west
     - M4
     - 68.652
   * - `ref_clk`
     - in
     - 1
     - west
     - M4
     - 70.668
   * - `ref_rst_n`
     - in
     - 1
     - west
     - M4
     - 72.684
   * - `scan_en`
     - in
     - 1
     - west
     - M4
     - 74.652
   * - `scan_in[7:4]`
     - in
     - 4
     - west
     - M4
     - 76.668 to 82.668
   * - `scan_out[7:4]`
     - out
     - 4
     - west
     - M4
     - 84.684 to 90.684
   * - `VDD`, `VSS`
     - inout
     - 1
     - area
     - M9
     - the block's M9 straps (see Power grid and routing over the block)

The 184 north pins are spread over the middle 150 um of the edge, 0.816 or
0.864 um apart on the track grid, in the spine's bit order from west to east
(Astern-CMS design specification, Pins):

1. `ing_valid`, `egr_valid`, `ing_ready`.
2. `ing_handle[i]` and `egr_handle[i]` in turn for i = 0 to 15, so each
   handle bit lies beside its egress twin.
3. The ingress fields `ing_type[0]`, `ing_type[1]`, `ing_mirror`,
   `ing_key[0]` to `ing_key[46]` alternating one for one with the egress
   fields `egr_heavy`, `egr_estimate[0]` to `egr_estimate[16]`,
   `egr_rdata[0]` to `egr_rdata[31]`.
4. `ing_key[47]` to `ing_key[95]`, after the egress fields end.

The 22 west pins are 2 um apart (1.968 to 2.016 um on the track grid), with
the clocks at mid-height.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Period
     - Shift period
     - Loads
   * - `core_clk`
     - 888 ps (1.125 GHz)
     - 10 ns
     - Every register and macro but the tick toggle and its reset
       synchronizer
   * - `ref_clk`
     - 6.4 ns (156.25 MHz)
     - 10 ns
     - The tick toggle and its reset synchronizer

The two clocks are asynchronous, and the top must time them as such. The
only crossing inside the block carries the epoch tick. A toggle register on
`ref_clk` (`u_tick.toggle_q`) is sampled by a three-stage synchronizer on
`core_clk` (`u_epoch.u_tick_sync`). The constraints bound that path with
`set_max_delay 888 -ignore_clock_latency` and check no hold on it. Flat timing
at the top must keep the same exception under the instance's path.

The insertion delay of `core_clk` from the clock pin to the 9,107 flop clock
pins was measured on the extracted layout by the project's clock check
(`make check-clock`, run R011). Arrivals are taken midway between early and
late under the functional constraints, whose BUFx2 driving cell sets the
slew at the pin.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 30

   * - Corner
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Skew (ps)
     - Macro clock pins ahead of the mean flop (ps)
   * - SS
     - 273.3
     - 257.1
     - 287.3
     - 30.2
     - 47.9 to 57.4
   * - TT
     - 203.7
     - 191.4
     - 212.6
     - 21.2
     - 35.1 to 39.7
   * - FF
     - 165.7
     - 153.2
     - 176.3
     - 23.1
     - 27.1 to 32.3

The 48 macro clock pins lead the flops on purpose, so that the macros' 50 ps
input hold time is met by skew (Astern-CMS design specification, Clock tree).
The `ref_clk` registers are clocked 34.2 ps after the pin at SS, 24.2 ps at TT
and 18.4 ps at FF (sign-off's mean clock arrival, run R011). The 197 port
registers on `core_clk` lie within 9 ps of the mean arrival at every corner.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain followed by two more register
stages. Both clocks must run while a reset is asserted, and both resets must
be asserted after power-up, each for its minimum length with both clocks
running (Astern-CMS interface, Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Reset
     - Minimum length
     - Note
   * - `core_rst_n`
     - 4 `core_clk` cycles
     - `ing_ready` rises on the 516th `core_clk` edge after the release,
       after the clear pass, and the first packet can be accepted on the
       517th.
   * - `ref_rst_n`
     - 4 `ref_clk` cycles
     - Stops the epoch ticks. Packets flow without a break.
   * - Both
     - 4 cycles of each clock
     - As each reset alone.

In functional mode the path from each reset pin to its synchronizer is
bounded to 888 ps with the clock latency ignored, and hold is not checked on
it, so the top needs no timed relation between a reset and either clock. With
`scan_mode` high the synchronizers are bypassed and the reset pins reach the
registers directly, and their budgets in shift mode are given below.

Port budgets
------------

Every ingress input that a revision reads is registered in the ingress
register under the pins, and every egress output, `ing_ready` included, is
driven from a register. The base and ECO (b) do not read `ing_mirror` and
ECO (a) does, so the top connects it in every revision. The budgets are
counted from the mean clock arrival at the block's registers, not from the
clock pin, so the insertion delay does not count against them (Astern-CMS
design specification, Budgets). Sign-off applied them with a BUFx2 driving
cell on every input and 5 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 36 10 16 19 19

   * - Ports
     - Mode
     - Clock
     - Input delay max / min (ps)
     - Output delay max / min (ps)
   * - `ing_valid`, `ing_key`, `ing_handle`, `ing_type`, `ing_mirror`
     - func
     - `core_clk`
     - 400 / 0
     -
   * - `ing_ready`, `egr_valid`, `egr_handle`, `egr_estimate`,
       `egr_heavy`, `egr_rdata`
     - func
     - `core_clk`
     -
     - 355 / 0
   * - `scan_in[6:0]`, `scan_out[6:0]`
     - func
     - `core_clk`
     - 400 / 0
     - 355 / 0
   * - `scan_in[7]`, `scan_out[7]`
     - func
     - `ref_clk`
     - 400 / 0
     - 355 / 0
   * - `scan_in[6:0]`, `scan_out[6:0]`, every ingress and egress port,
       `core_rst_n`
     - shift
     - `core_clk` at 10 ns
     - 4000 / 0
     - 4000 / 0
   * - `scan_in[7]`, `scan_out[7]`, `ref_rst_n`
     - shift
     - `ref_clk` at 10 ns
     - 4000 / 0
     - 4000 / 0
   * - `scan_en`
     - shift
     - `core_clk` at 10 ns
     - 4000 / 0
     -

For the top this means that the parser's register must reach an ingress pin
within 400 ps of its clock edge, and that the path from an egress pin to the
sink's register, its setup included, may take at most 355 ps. Both figures
assume that the top's registers are clocked at the block's mean arrival
(273.3 ps after the `core_clk` pin at SS). A top whose clock reaches its own
port registers earlier or later than that carries the difference in its own
budget. The ingress budget assumes an adjacent parser. The minimum delays of
0 mean that new data may reach an ingress pin at the mean arrival but not
before it, and that the top must meet the hold of its own capturing register
from an egress pin without help from the block.

`scan_mode` is held by case analysis in both signed-off modes (0 in
functional mode, 1 in shift mode), so no path from it is timed: it is set
before a test and stays steady through it. `scan_en` is held at 0 in
functional mode. In shift mode it has the test ports' budget, and sign-off
times it from the port to the SE pin of every scan flop and clock gate
against the next edge of that register's clock. This is a requirement on
the test program: with both clocks at the 10 ns shift period, `scan_en`
changes after the last shift edge and again after the capture edge, at the
port no earlier than the block's mean `core_clk` arrival after that edge and
no later than 4 ns after it, and the next edge of either clock comes at
least one shift period after the edge that the change follows. Each layout's
margin is given under Test and scan.

Test and scan
-------------

The block is full scan with eight chains, seven on `core_clk` and one on
`ref_clk`, so that no chain mixes clocks. Chain i runs from `scan_in[i]` to
`scan_out[i]`. With `scan_en` high the clock gates are open and the chains
shift, and with `scan_mode` high the reset synchronizers are bypassed. Both
clocks shift at 10 ns. The spare cells, the four reset synchronizer flops and
the first stage of the tick synchronizer are on no chain.

The scan flop of the kit (SDFH) has only an inverted output, and inverters
that the repair placed on the chains add to the count, so whether a chain
inverts its data does not follow from its length. A bit shifted in appears
at `scan_out[i]` after as many shift cycles as the chain has flops, inverted
when the chain's parity is odd. The parity must be taken from the chain trace
of the routed netlist, which the scan shift check prints when `make signoff`
runs it on that netlist. The base chains are:

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 20 28

   * - Chain
     - Clock
     - Flops
     - Parity
     - Inverters on the chain
   * - 0
     - `core_clk`
     - 1,298
     - even
     - 1,300
   * - 1
     - `core_clk`
     - 1,298
     - even
     - 1,302
   * - 2
     - `core_clk`
     - 1,298
     - even
     - 1,302
   * - 3
     - `core_clk`
     - 1,299
     - odd
     - 1,299
   * - 4
     - `core_clk`
     - 1,298
     - even
     - 1,298
   * - 5
     - `core_clk`
     - 1,298
     - even
     - 1,298
   * - 6
     - `core_clk`
     - 1,299
     - odd
     - 1,305
   * - 7
     - `ref_clk`
     - 3
     - odd
     - 3

Lengths are those of run R011. The inverter count includes the inverted
output of every flop. In each ECO revision every new flop joins an existing
clock leaf and an existing chain of its own clock, so the chain that takes a
new flop grows by one and its parity can change. In both revisions the new
flops join chain 6, which holds 1,300 flops in ECO (a) (run R012) and 1,304
in ECO (b) (run R013). The other chains keep their base lengths. The parity
of each chain must be taken from the trace of the revision's own routed
netlist.

`scan_en` reaches the SE pin of every scan flop and clock gate through a
tree of buffers and inverters that the flow's design repair builds for slew,
capacitance and fanout; the SE pins of the spare flops are tied. Under the
shift constraints at SS, on the parasitics of each layout's own sign-off
run, `make report-scan-en-all` gives the following (run R042). The slack is
the margin at SS beyond the 4 ns bound of Port budgets, which is the bound
that the test program must keep.

.. list-table::
   :header-rows: 1
   :widths: 28 24 12 18 18

   * - Layout
     - SE pins (scan flops and clock gates)
     - Cells at most
     - Latest SE pin after the port (ps)
     - Worst setup slack (ps)
   * - Base
     - 9,342 (9,092 and 250)
     - 18
     - 1,646.8
     - 4,190.9
   * - ECO (a)
     - 9,343 (9,093 and 250)
     - 18
     - 1,646.7
     - 4,190.9
   * - ECO (b)
     - 9,347 (9,097 and 250)
     - 18
     - 1,646.8
     - 4,191.0
   * - ECO (a), metal-only
     - 9,343 (9,093 and 250)
     - 18
     - 1,646.8
     - 4,188.6
   * - Speed grade
     - 9,342 (9,092 and 250)
     - 16
     - 1,329.3
     - 4,538.2
   * - Four-row derivative
     - 6,465 (6,291 and 174)
     - 16
     - 1,196.4
     - 4,575.0
   * - Low-power level
     - 9,342 (9,092 and 250)
     - 14
     - 1,302.1
     - 4,558.2
   * - Stepping, first stage
     - 9,347 (9,097 and 250)
     - 14
     - 1,301.3
     - 4,558.1
   * - Stepping, second stage
     - 9,348 (9,098 and 250)
     - 14
     - 1,299.9
     - 4,555.4

Power and IR drop
-----------------

On the testbench's sustained workload (an update or query in 63 of every 64
cycles and a register read in the 64th, `core_clk` at 888 ps, `ref_clk` at
6.4 ns) the block draws 95.5 mW at TT, of which 73.6 mW are the 24 macros
(run R011). The macros' clock ports are gated by their read and write
enables, so the figure moves with the traffic.

The static IR drop was analysed with the block fed at 12 points per rail on
M9, each where an M9 strap crosses an M8 strap of its own net, and with each
macro taken at 1.5 mW on top of the power of its Liberty view.

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - Rail
     - Drop
     - Feed points x (um)
     - Feed points y (um)
   * - VDD
     - 1.68% (11.8 mV)
     - 18.08, 66.08, 114.08, 162.08
     - 19.16, 67.16, 115.16
   * - VSS
     - 1.73% (12.1 mV)
     - 45.08, 93.08, 141.08, 189.08
     - 22.16, 70.16, 118.16

Each rail's points are every combination of its x and y values, 48 um apart,
and the VSS array is offset by 27 um from the VDD array along the rows of
points. The worst drop lies over the macro tiles at the south-west corner
(VSS) and the south-east corner (VDD). Drops add across the levels of the
hierarchy, so these figures are the block's share of the chip's budget per
rail, and the top's own drop up to the feed points must fit in what remains.
The figures hold only if the top feeds the block at these M9 points or at
more points of the same straps, for example from bumps above the block.

The macro Liberty view is typical only, and its power is what the view gives
plus the 1.5 mW per macro above. The power and IR figures are therefore
estimates.

Power grid and routing over the block
-------------------------------------

Signals are routed on M2 to M7, and clock nets on M4 to M7. M8 and M9 carry
only the power grid, whose M9 straps are the block's `VDD` and `VSS` pins.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 22 40

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Rails along the cell rows, signals on M2
   * - M3, M4
     -
     -
     -
     - Signals, west pins on M4
   * - M5
     - vertical
     - 0.12
     - 5.4, 2.16 over the macros
     - Straps and signals, north pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Straps and signals
   * - M7
     - vertical
     - 0.544
     - 10
     - Straps and signals
   * - M8
     - horizontal
     - 1.92
     - 6
     - Power only. VDD at y = 7.16 + 6k um (22 straps to 133.16), VSS at
       y = 4.16 + 6k um (23 straps to 136.16)
   * - M9
     - vertical
     - 1.92
     - 6
     - Power only, the block's supply pins. VDD at x = 6.08 + 6k um
       (33 straps to 198.08), VSS at x = 3.08 + 6k um (34 straps to 201.08),
       each from y = 2.151 to 137.169 um

The top must route nothing inside the die. The LEF abstract blocks M1 to M9
over the whole die, and the block's supply pins are its M9 straps, which the
top's grid joins from above the block's own M8 and M9 grid.

Timing views
------------

`make views` writes the hand-off views of the base into `build/views/base/`,
and with `VIEWS_LAYOUT_DIR` and `VIEWS_DIR` set, those of a revision:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - astern_cms.gds
     - the routed layout, merged with the cells
   * - astern_cms.lef
     - the LEF abstract: 206 signal pins (north on M5, west on M4), supply
       pins on the M9 straps, M1 to M9 blocked
   * - astern_cms_ss.lib, astern_cms_tt.lib, astern_cms_ff.lib
     - Liberty timing models at SS, TT and FF
   * - astern_cms.v
     - the routed netlist
   * - astern_cms_ss.spef, astern_cms_tt.spef, astern_cms_ff.spef
     - parasitics of the routed layout
   * - astern_cms_ss.sdc, astern_cms_tt.sdc, astern_cms_ff.sdc
     - the integration SDC of each corner, written from
       constraints/astern_cms.integration.sdc

Each corner's Liberty view is written in a session of its own, because a view
written with several corners loaded can give the fast corner the slow
corner's clock-to-output, which hides hold at the top. The clock-to-output of
`egr_valid` reads 360.0 to 383.5 ps at SS, 265.8 to 282.2 ps at TT and 213.2
to 225.6 ps at FF. Each view is written from its own corner's integration SDC
without the `set_driving_cell` lines, because a model writer that counts the
driving cell into every arc makes hold from the block read better at the top
than flat timing shows.

The flow's extraction rules hold one RC model, so the three SPEF files are the
same extraction. The clock-to-output arcs carry no on-chip variation derate,
so the top must derate the instance's arcs by 5%, as the integration SDC does.

No port arc passes through a macro. The SRAM macro has only a typical Liberty
view, which the block's timing uses at every corner with a 10% derate, so the
views' minimum period of `core_clk` and the earliest clock-tree path, which
ends at the macros' clock pins, are estimates.

Integration SDC
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers
(Astern-CMS design specification, Budgets), and that arrival differs by
corner, so every corner has its own SDC. `make views` measures on the routed
layout, under the SDC's drivers and derates, the early and late rising-edge
arrival at every register of each clock, macros and clock gates left out. It
writes their means as four Tcl variables at the head of the corner's copy of
constraints/astern_cms.integration.sdc, from which every port delay is
derived. An input delay is the budget plus the late arrival for setup and the
early arrival for hold. An output delay is the budget less the early arrival
for setup and less the late arrival for hold. These are the arrivals from
which the block's own constraints count.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 27 27

   * - Corner
     - `core_clk` early / late (ps)
     - `ref_clk` early / late (ps)
     - Ingress input delay max / min (ps)
     - Egress output delay max / min (ps)
   * - SS
     - 249.2 / 297.4
     - 31.3 / 37.8
     - 697.4 / 249.2
     - 105.8 / -297.4
   * - TT
     - 186.4 / 221.0
     - 22.3 / 26.4
     - 621.0 / 186.4
     - 168.6 / -221.0
   * - FF
     - 152.2 / 179.2
     - 17.0 / 20.0
     - 579.2 / 152.2
     - 202.8 / -179.2

The midpoints of the `core_clk` figures are the mean arrivals of the clock
table above. The scan ports of chains 0 to 6 take the ingress and egress
delays, and `scan_in[7]` and `scan_out[7]` the same budgets against the
`ref_clk` figures.

Under these constraints the ingress slacks come within 1.2 ps of those of the
block's own constraints. The egress slacks read up to 22.7 ps smaller at SS,
21.3 ps at TT and 13.5 ps at FF. The block's own constraints count an output
delay from a register inside its clock tree, and so take the clock
reconvergence credit of the tree that the register shares with the egress
register, which a register of the top does not share.

The block bounds the path from each reset pin to its synchronizer to 888 ps
with the clock latency ignored. A Liberty view can hold that bound only as a
recovery arc against its clock pin, and the arc contains the latency, so the
integration SDC gives `core_rst_n` and `ref_rst_n` an input delay at their
clock's late arrival and bounds `ref_rst_n` to 888 ps at the `ref_clk`
registers. The reset paths then read up to 41 ps less slack than under the
block's own bound. Hold is not checked on either reset.

The tick crossing's exceptions name cells of the block, so they take effect
only in flat timing, and a tool that reads the SDC with the views drops them
with a warning.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

`make check-views`, which takes the same two variables for a revision, times
each corner's Liberty view as a black box, under a wrapper netlist with the
block's ports, and the routed netlist flat with that corner's SPEF and cell
libraries, both under the corner's integration SDC and each in a session of
its own. It reports the worst setup and hold slack at every port and fails
when the two runs differ by more than 2 ps at a port, when a port is missing
from a report or has no check in one run, when a report line cannot be
parsed, or when a run ends with an error. The tolerance lies above the table
interpolation of the views (under 1 ps) and well below the smallest fault
that a view has been seen to carry (its driving cell counted into every arc,
about 18 ps). The clock ports, `scan_en` and `scan_mode` (held by case
analysis), `ing_mirror` where the revision does not read it, and the hold of
both reset pins have no check in either run. `make check-views-fault` shows
the comparison failing with the FF view timed under the SS SDC, and with a
port missing from one report.

The base views gave the following differences, view less flat (run R016).
The largest differences of the two revisions' views are within 0.01 ps of
these. ECO (a) reads `ing_mirror`, whose hold at FF is the worst of that
revision (10.31 ps flat, 10.18 ps in the view). The metal-only revision's
largest difference is 1.20 ps, at the hold of `ing_mirror` at FF (25.88 ps
flat, 27.08 ps in the view, run R017), within the tolerance.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 23 23

   * - Corner
     - Largest setup difference
     - Largest hold difference
     - Worst setup slack, flat / view
     - Worst hold slack, flat / view
   * - SS
     - -0.82 ps (`scan_out[6]`)
     - +0.39 ps (`ing_type[0]`)
     - 193.33 / 192.61 ps (`scan_out[0]`)
     - 31.98 / 31.79 ps (`scan_in[7]`)
   * - TT
     - -0.69 ps (`scan_out[6]`)
     - +0.44 ps (`ing_type[0]`)
     - 292.58 / 291.93 ps (`scan_out[0]`)
     - 17.98 / 17.67 ps (`scan_in[7]`)
   * - FF
     - -0.48 ps (`egr_rdata[3]`)
     - +0.37 ps (`ing_type[0]`)
     - 345.82 / 345.89 ps (`ing_handle[2]`)
     - 11.52 / 11.22 ps (`scan_in[7]`)

A view reads hold up to 0.44 ps better than flat timing at some ports. The
comparison holds only at the SDC's driving cell and load, and judges the worst
path at each port, not every arc of the view.

Hold margin for flat timing
---------------------------

Sign-off of run R011 left the following worst slack over both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Check
     - Slack (ps)
     - Worst path
   * - Setup at SS
     - +52.8
     - Inside a row's read-modify-write loop
   * - Hold at SS
     - +25.0
     - A scan input of a hash register
   * - Hold at FF
     - +9.8
     - A scan input of an egress register

Hold inside a block is expected to read 4 to 6 ps worse in flat timing at a
top than in the block alone, so the +9.8 ps at FF leaves 3.8 to 5.8 ps. The
worst hold path is a shift connection into a scan input, which functional
mode times too because it holds `scan_en` low. Hold between the block and
the top should be judged by flat timing with the block's netlist and SPEF at
FF, and not from the Liberty model alone.

Speed grade
-----------

The 1.25 GHz speed grade (Astern-CMS design specification, Speed grade) is
built from the same RTL and has the base's outline, pins, pin order, power
grid and feed points, so it takes the same slot of the chip's floorplan and
every table above on the outline, the pins, the resets' lengths and the
grid holds for it. Its function and latency are the base's. What differs at
the ports is the clock period, the bounds that follow it and the timing
that the layout gives, as below. The figures are those of run R022.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - Speed grade
   * - `core_clk` period
     - 888 ps (1.125 GHz)
     - 800 ps (1.25 GHz)
   * - Bound on the reset pins and the tick crossing
     - 888 ps
     - 800 ps
   * - Ingress and egress budgets
     - 400 ps in, 355 ps out
     - 400 ps in, 355 ps out
   * - Mean `core_clk` arrival at the registers, SS / TT / FF
     - 273.3 / 203.7 / 165.7 ps
     - 291.6 / 219.3 / 179.8 ps
   * - Port registers from the mean arrival, SS
     - within 9 ps
     - within 18.8 ps
   * - Macro clock pins ahead of the mean flop, SS / FF
     - 47.9 to 57.4 / 27.1 to 32.3 ps
     - 51.8 to 56.7 / 29.3 to 33.2 ps
   * - Setup at SS, hold at FF (worst in the block)
     - +52.8 ps, +9.8 ps
     - +35.7 ps, +9.3 ps
   * - Power on the bench workload at TT
     - 95.5 mW
     - 105.8 mW
   * - Static IR drop, VDD / VSS
     - 1.68% / 1.73% at 1.5 mW a macro
     - 1.85% / 1.97% at 1.67 mW a macro

The insertion delay of the grade's tree at SS is 272.5 to 321.5 ps (mean
291.6 ps, 49.0 ps of skew), at TT 206.4 to 240.1 ps and at FF 168.4 to
196.6 ps (`make s1250-check-clock`). Of the power, 81.7 mW are the 24
macros, their Liberty view's 41.6 mW and the 1.67 mW a macro of the locked
limits, and the cells' leakage is under 0.1 mW at TT. The power and the drop
rest on the macro's typical view and are estimates, as for the base.

The grade's integration SDC is the base's text with `core_clk_period` set to
800, and with the grade's arrivals:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 27 27

   * - Corner
     - `core_clk` early / late (ps)
     - `ref_clk` early / late (ps)
     - Ingress input delay max / min (ps)
     - Egress output delay max / min (ps)
   * - SS
     - 266.0 / 317.1
     - 34.3 / 41.1
     - 717.1 / 266.0
     - 89.0 / -317.1
   * - TT
     - 200.7 / 237.9
     - 24.0 / 28.3
     - 637.9 / 200.7
     - 154.3 / -237.9
   * - FF
     - 165.1 / 194.4
     - 18.2 / 21.3
     - 594.4 / 165.1
     - 189.9 / -194.4

A top that drives both grades from one parser and one sink keeps the same
budgets, but its clock must reach its own port registers about 18 ps later
at SS to meet the grade's arrivals, or carry the difference in its budget.
The grade's views come within 0.86 ps of flat timing of the block at every
port (`make s1250-check-views`). The worst hold path at FF is a write data
input of a macro at +9.3 ps, which leaves 3.3 to 5.3 ps for flat timing at
the top (Hold margin for flat timing).

Four-row derivative
-------------------

The four-row derivative, `astern_cms_r4`, is the frozen RTL at four rows for
the switch's lower-cost part (Astern-CMS design specification, Four-row
derivative). It has 16 macros, and its top module is still `astern_cms`. The
ports and their names, the spine's order of the north pins, the order and
layer of the west pins, the `func` and `shift` modes, the clocks and their
periods, the resets' minimum lengths, the port budgets and the latency of 9
cycles at one packet per cycle are those of the base, and the base's tables of
clock periods, resets and port budgets hold for it. Neither revision is part
of it, so `ing_mirror` is not read, and its ID register reads a row count of 4
(Astern-CMS interface, Four-row derivative). What differs for the top is the
outline and everything placed on it, the clock arrivals and the timing that
the layout gives. The figures are those of run R026, whose layout is kept for
the release.

Outline and pins
~~~~~~~~~~~~~~~~

The die runs from (0, 0) to (168.21, 114.48) um and the core from
(1.08, 2.16) to (167.13, 112.32) um, with the base's margins. The core holds
408 rows of 3,075 sites. The 16 macros stand along the south edge, and the
LEF abstract blocks M1 to M9 over the whole die, as the base's does.

The 184 north pins are on M5 at the die edge (y = 114.396 to 114.48 um) in
the base's order, spread over the middle 130 um of the shorter edge. The 22
west pins are on M4 in the base's order and 2 um apart, around mid-height of
the 114.48 um die. The spans of the base's pin table therefore do not apply
on either edge.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base
     - Four-row derivative
   * - North edge
     - 204.39 um
     - 168.21 um
   * - Span of the bus pins
     - middle 150 um
     - middle 130 um
   * - First pin, `ing_valid`
     - x = 27.180 um
     - x = 19.1 um
   * - Last pin, `ing_key[95]`
     - x = 177.180 um
     - x = 149.1 um
   * - Pin spacing
     - 0.816 or 0.864 um
     - 0.710 um on average
   * - West pins
     - 2 um apart around y = 69.66 um
     - 2 um apart around y = 57.24 um

The position of any other pin must be taken from the derivative's LEF
abstract.

Power grid
~~~~~~~~~~

The grid has the base's layers, widths and pitches (Power grid and routing
over the block), laid on the derivative's outline, and the block's supply
pins are again its M9 straps. Each feed point lies where an M9 strap crosses
an M8 strap of its own net. A rail's points are every combination of its x
and y values, 48 um apart, and the VSS array lies 27 um from the VDD array
along the rows of points. VSS has only three columns, since a fourth would
lie beyond the die.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Rail
     - Points
     - Feed points x (um)
     - Feed points y (um)
   * - VDD
     - 12
     - 12.08, 60.08, 108.08, 156.08
     - 7.16, 55.16, 103.16
   * - VSS
     - 9
     - 39.08, 87.08, 135.08
     - 10.16, 58.16, 106.16

The drop given below holds only if the top feeds the block at these points
or at more points of the same straps, and it is the block's share of the
chip's budget per rail, as for the base.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's tree reaches its registers later than the base's. Sign-off
puts the mean `core_clk` arrival at 316.0 ps at SS, 235.9 ps at TT and
191.7 ps at FF, with 38.0 ps of skew and a clock slew of at most 42.7 ps at
TT (run R026). The 32 macro clock pins lead the mean flop by 44.3 to 57.2 ps
at SS and 25.2 to 34.5 ps at FF (`make r4-check-clock`), inside the window
of 40 to 60 ps at SS and at least 25 ps at FF (Astern-CMS design
specification, Clock tree). The port registers on `core_clk` lie within
18.8 ps of the mean arrival at SS, under sign-off's bound of 44.4 ps.

The budgets are the base's and count from the mean arrival at the registers
(Port budgets). The derivative's integration SDC is the base's text with the
arrivals that `make r4-views` measures on the derivative's layout:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 27 27

   * - Corner
     - `core_clk` early / late (ps)
     - `ref_clk` early / late (ps)
     - Ingress input delay max / min (ps)
     - Egress output delay max / min (ps)
   * - SS
     - 292.3 / 345.7
     - 28.9 / 35.1
     - 745.7 / 292.3
     - 62.7 / -345.7
   * - TT
     - 218.4 / 256.8
     - 20.7 / 24.8
     - 656.8 / 218.4
     - 136.6 / -256.8
   * - FF
     - 177.6 / 207.7
     - 15.9 / 18.8
     - 607.7 / 177.6
     - 177.4 / -207.7

The midpoints of the `core_clk` figures, 319.0, 237.6 and 192.7 ps, lie 1.0
to 3.0 ps after sign-off's mean arrivals, and they are the arrivals from
which the SDC's port delays count. Against the base, a top's clock must
reach its own port registers about 46 ps later at SS, 34 ps at TT and 27 ps
at FF to meet the derivative's arrivals, or the top carries the difference
in its budgets.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - Four-row derivative
   * - Die
     - 204.39 x 139.32 um
     - 168.21 x 114.48 um
   * - Core
     - 202.23 x 135.0 um
     - 166.05 x 110.16 um
   * - `core_clk` period
     - 888 ps (1.125 GHz)
     - 888 ps (1.125 GHz)
   * - Bound on the reset pins and the tick crossing
     - 888 ps
     - 888 ps
   * - Ingress and egress budgets
     - 400 ps in, 355 ps out
     - 400 ps in, 355 ps out
   * - Mean `core_clk` arrival at the registers under the integration SDC,
       SS / TT / FF
     - 273.3 / 203.7 / 165.7 ps
     - 319.0 / 237.6 / 192.7 ps
   * - Port registers from the mean arrival, SS
     - within 9 ps
     - within 18.8 ps
   * - Macro clock pins ahead of the mean flop, SS / FF
     - 47.9 to 57.4 / 27.1 to 32.3 ps
     - 44.3 to 57.2 / 25.2 to 34.5 ps
   * - Setup at SS, hold at FF (worst in the block)
     - +52.8 ps, +9.8 ps
     - +111.4 ps, +5.9 ps
   * - Power on the bench workload at TT
     - 95.5 mW
     - 64.49 mW
   * - Static IR drop, VDD / VSS
     - 1.68% / 1.73% at 1.5 mW a macro
     - 1.26% (8.83 mV) / 1.31% (9.18 mV) at 1.5 mW a macro

Of the derivative's power, 49.07 mW are the 16 macros with the 1.5 mW a
macro of the locked limits, and 3.02 mW the clock tree. The power and the
drop rest on the macro's typical view and are estimates, as for the base.

Six of the `core_clk` chains hold 898 flops and one 899, and the `ref_clk`
chain 3 (run R026). As in the base, the parity of each chain must be taken
from the chain trace of the derivative's routed netlist.

Views and hold
~~~~~~~~~~~~~~

`make r4-views` writes the derivative's views into build/views/r4 under the
base's file names, with the base's 206 signal pins in the LEF abstract. On
the layout of run R026 they come within 1.15 ps of flat timing of the block
at every port (`make r4-check-views`).

The worst hold path of the block at FF is the ingress port `ing_key[38]` into
`u_ingress.key_q[38]`, at +5.9 ps. Under the views the worst hold at a port
is +6.5 ps, at `ing_key[39]` at FF. Flat timing at a top may read a block's
hold 4 to 6 ps worse (Hold margin for flat timing), which leaves -0.1 to
+1.9 ps on that path, where the base leaves 3.8 to 5.8 ps. A top must
therefore time the hold of the ingress ports at FF in flat timing with the
derivative's netlist and SPEF, and not from the Liberty views alone.

Low-power implementation
------------------------

The low-power implementation, `astern_cms_lp`, is the base function at six
rows and 1.125 GHz with less power in the logic, for the switch's 16
instances (Astern-CMS design specification, Low-power implementation). Its
top module is still `astern_cms`. It takes the base's slot in the chip's
floorplan. The ports, pin shapes, pin order, outline, macro places and power
grid with its feed points are the base's, and so are the clocks and their
periods, the resets' minimum lengths, the port budgets and the latency, so
the base's tables of the outline, pins, clock periods, resets, port budgets
and grid hold for it. The register map and the ID word
(0x434D5306) are the base's too, so a low-power instance is known only from
the views that it was built from (Astern-CMS interface, Low-power
implementation). Its one RTL change holds the matrix words' write data at
zero between matrix writes. What differs for the top is the clock arrival of
its own tree and the timing and power that its layout gives. The figures are
those of run R034, whose layout, built from commit 5e12553, is kept for the
release.

The level's tree reaches its registers a little later than the base's,
because its first branch lies in the middle of the band and the root net is
longer (run R030). Sign-off puts the mean `core_clk` arrival at 280.5 ps at
SS, 210.3 ps at TT and 172.0 ps at FF, with 40.7 ps of skew and a clock slew
of at most 48.0 ps at TT. The clock check (`make lp-check-clock`) measures
265.5 to 307.0 ps at SS (mean 282.4 ps), 197.5 to 231.2 ps at TT and 160.3
to 189.6 ps at FF. The `ref_clk` registers are clocked 35.2 ps after the pin
at SS, 24.7 ps at TT and 18.8 ps at FF. The 197 port registers on `core_clk`
lie within 15.8 ps of the mean arrival at SS, under sign-off's bound of
44.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - Low-power implementation
   * - Mean `core_clk` arrival at the registers, SS / TT / FF
     - 273.3 / 203.7 / 165.7 ps
     - 282.4 / 211.2 / 172.5 ps
   * - Port registers from the mean arrival, SS
     - within 9 ps
     - within 15.8 ps
   * - Macro clock pins ahead of the mean flop, SS / FF
     - 47.9 to 57.4 / 27.1 to 32.3 ps
     - 47.7 to 54.2 / 28.0 to 43.0 ps
   * - Setup at SS, TT and FF (worst in the block)
     - +52.8, +295.9, +346.5 ps
     - +44.2, +276.7, +327.7 ps
   * - Hold at FF, TT and SS (worst in the block)
     - +9.8, +16.1, +25.0 ps
     - +10.7, +19.2, +31.7 ps
   * - Power on the bench workload at TT
     - 95.5 mW
     - 91.88 mW
   * - Static IR drop, VDD / VSS
     - 1.68% / 1.73% at 1.5 mW a macro
     - 1.66% (11.6 mV) / 1.70% (11.9 mV) at 1.5 mW a macro
   * - SLVT share of cells
     - 2.02%
     - 1.02%
   * - Placed cells, hold buffers among them
     - 36,412, 1,321
     - 36,379, 1,071

Setup and hold are the worst over both modes. Of the level's power, 73.60 mW
are the 24 macros with the 1.5 mW a macro of the locked limits, and 18.28 mW
the logic: 7.86 mW in the flops, 3.94 mW in the clock buffers and gates,
1.77 mW in the repair and hold buffers and 4.70 mW in the other logic
(`make lp-power-report`). The 5,184 matrix-word flops draw 0.035 mW, where
the base's draw 1.68 mW. Leakage is 3.13 mW, almost all of it the macros'.
The power and the drop rest on the macro's typical view and are estimates,
as for the base.

The chains have the base's lengths (run R034). As in the base, the parity of
each chain must be taken from the chain trace of the level's routed netlist.

The level's integration SDC is the base's text with the arrivals that
`make lp-views` measures on the level's layout:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 27 27

   * - Corner
     - `core_clk` early / late (ps)
     - `ref_clk` early / late (ps)
     - Ingress input delay max / min (ps)
     - Egress output delay max / min (ps)
   * - SS
     - 257.0 / 307.7
     - 32.2 / 38.8
     - 707.7 / 257.0
     - 98.0 / -307.7
   * - TT
     - 193.0 / 229.5
     - 22.8 / 27.0
     - 629.5 / 193.0
     - 162.0 / -229.5
   * - FF
     - 158.2 / 186.8
     - 17.4 / 20.4
     - 586.8 / 158.2
     - 196.8 / -186.8

The midpoints of the `core_clk` figures lie within 0.1 ps of the clock
check's mean arrivals, and they are the arrivals from which the SDC's port
delays count. Against the base, a top's clock must reach its own port
registers 9.1 ps later at SS, 7.5 ps at TT and 6.8 ps at FF to meet the
level's arrivals, or the top carries the difference in its budgets.

`make lp-views` writes the level's views into build/views/lp under the base's
file names, with the base's 206 signal pins in the LEF abstract. On the
layout of run R034 they come within 0.82 ps of flat timing of the block at
every port at SS, TT and FF (`make lp-check-views`). Under the views the
worst hold at a port is +15.8 ps, at `egr_rdata[20]` at FF.

The worst hold path of the block at FF is a shift connection between two
matrix-word flops of row 4's hash (`g_row[4].u_hash.g_word[23].word_q[9]`
into the scan input of `g_row[4].u_hash.g_word[22].word_q[8]`), at +10.7 ps
in both modes, which functional mode times too, as in the base. The level
repairs hold with a margin of 12 ps where the base uses 10 ps, because with
its smaller bank gates 10 ps left +8.95 ps after extraction (run R034).
Flat timing at a top may read it 4 to 6 ps worse (Hold margin for flat
timing), which leaves 4.7 to 6.7 ps, where the base leaves 3.8 to 5.8 ps.

Low-power stepping
------------------

The stepping of the low-power part is built in two stages on the routed
low-power database (Astern-CMS design specification, Low-power stepping).
`astern_cms_lp_eco_b` carries ECO (b) and `astern_cms_lp_eco_ab` carries
ECO (a) and ECO (b). Both are drop-in replacements for the low-power part:
the ports, pin shapes, pin order, outline, macro places, grid, clock tree and
placement are the level's, and only the cells that the stages name differ
(runs R037 and R038). The register map is the level's with SWEEP_OVERRUN in
STATUS bit 0 in both stages, and in the second stage `ing_mirror` marks a
mirrored update (Astern-CMS interface, Low-power stepping). In the first
stage `ing_mirror` stays unread and may be tied. The ID word is 0x434D5306
in both, so software must take the stage from the chip's own revision.

The top sees these differences from the low-power part:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Low-power level
     - First stage
     - Second stage
   * - STATUS bit 0
     - reserved, 0
     - SWEEP_OVERRUN
     - SWEEP_OVERRUN
   * - `ing_mirror`
     - not read
     - not read
     - timed with the ingress bus
   * - Mean `core_clk` arrival, SS / TT / FF
     - 282.4 / 211.2 / 172.5 ps
     - 282.4 / 211.2 / 172.5 ps
     - 282.4 / 211.2 / 172.5 ps
   * - Setup at SS, TT and FF (worst in the block)
     - +44.2, +276.7, +327.7 ps
     - +56.8, +276.8, +327.2 ps
     - +56.8, +278.2, +327.5 ps
   * - Hold at FF (worst in the block)
     - +10.7 ps
     - +10.7 ps
     - +10.7 ps
   * - Power on the bench workload at TT
     - 91.88 mW
     - 91.89 mW
     - 91.56 mW
   * - Static IR drop, VDD / VSS, at 1.5 mW a macro
     - 1.66% / 1.70%
     - 1.66% / 1.70%
     - 1.65% / 1.70%
   * - Cells added, moved or removed against the level
     - none
     - 39 added, 1 moved, 3 removed
     - 47 added, 1 moved, 5 removed

The clock arrivals of both stages are the level's to within 0.1 ps, and so
are their integration SDCs (`make lp-eco-b-views`, `make lp-eco-ab-views`),
which the top can take in place of the level's. Under the views the worst
hold at a port is +15.8 ps (first stage) and +15.9 ps (second) at
`egr_rdata[20]` at FF, and every port lies within 0.84 ps of flat timing of
the block at SS, TT and FF. In the second stage `ing_mirror` has the ingress
bus's input delays. Its worst hold inside the block, at the mirror flop, is
+18.7 ps at FF.

The chains keep their count and order of scan ports. In the first stage
chain 6 holds 1,304 flops, and in the second chain 1 holds 1,299. The parity
of each chain must be taken from the chain trace of the stage's routed
netlist, as for the level.

Rebuilding
----------

The base layout is run R011's, built from commit 7199aed, and the ECO
revisions start from its routed database. The four-row derivative's layout is
run R026's, built from commit ad167e2, and the low-power implementation's is
run R034's, built from commit 5e12553.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Revision
     - Build
     - Sign-off
   * - Base
     - `make gds`
     - `make signoff`, which rebuilds the layout and runs the full sign-off
       (signoff/astern_cms.toml) and the project's own checks
   * - ECO (a)
     - `make eco-a`
     - signoff/astern_cms_eco_a.toml
   * - ECO (b)
     - `make eco-b`
     - signoff/astern_cms_eco_b.toml
   * - ECO (a), metal-only
     - `make eco-a-metal`
     - signoff/astern_cms_eco_a_metal.toml
   * - Speed grade at 1.25 GHz
     - `make s1250-gds`
     - signoff/astern_cms_s1250.toml
   * - Four-row derivative
     - `make r4-gds`
     - signoff/astern_cms_r4.toml
   * - Low-power implementation
     - `make lp-gds`
     - signoff/astern_cms_lp.toml
   * - Low-power stepping, first stage (ECO b)
     - `make eco-lp_b`, after `make lp-gds`
     - signoff/astern_cms_lp_eco_b.toml
   * - Low-power stepping, second stage (ECO a and b)
     - `make eco-lp_ab`, after `make eco-lp_b`
     - signoff/astern_cms_lp_eco_ab.toml

`make gds` rebuilds the routed base layout from the committed files and runs
a stage again only when one of its inputs has changed. Each ECO target
starts from the base database, applies the patches in eco/a or eco/b to a
copy of the frozen RTL and runs the revision's change as a script on that
database. Each revision's sign-off configuration takes the same locked
limits as the base and adds a table of what must stay frozen. The views of
a revision are written with `make views VIEWS_LAYOUT_DIR=build/eco/a/layout
VIEWS_DIR=build/views/eco_a` (and `b`, and `a_metal` for the metal-only
revision), and `make signoff` writes those of the base and of every
revision. The speed grade is the base flow with its own settings
(flow/s1250/config.mk) and build folder (build/s1250), and every target of
the base runs for it with the prefix `s1250-`: `make s1250-views` writes its
views into build/views/s1250, and `make s1250-check-views` compares them with
flat timing.
The four-row derivative has its own design file (design_r4.json), settings
(flow/r4/config.mk) and build folder (build/r4), and its sign-off
configuration, signoff/astern_cms_r4.toml, includes its own locked limits.
Every target of the base runs for it with the prefix `r4-`: `make r4-gds`
builds its layout, `make r4-views` writes its views into build/views/r4, and
`make r4-check-views` compares them with flat timing. `make signoff` also
rebuilds the derivative, signs it off and writes its views.
The low-power implementation has its own design file (design_lp.json),
whose configuration package (rtl/lp) sets `GATE_MATRIX_DATA`, settings
(flow/lp/config.mk) and build folder (build/lp). Its sign-off
configuration, signoff/astern_cms_lp.toml, includes its own locked limits
and holds the ports, pin shapes, pin order and outline of the base's routed
DEF frozen. Every target of the base runs for it with the prefix `lp-`:
`make lp-gds` builds its layout, `make lp-views` writes its views into
build/views/lp, and `make lp-check-views` compares them with flat timing.
`make lp-check-floorplan` compares its macro places, grid, rows and tracks
with the base's placed DEF. `make signoff` also rebuilds the level, signs it
off and writes its views.

The metal-only revision rewires spare cells of the base (eco/a/metal) and
changes no cell. Against the base GDS it changes the masks of M1 to M5 and
V1 to V4 only. Every other layer, contacts and the vias from V5 up included,
is the base's, which the frozen check of its sign-off compares. Its views
have ECO (a)'s pins, and differ from ECO (a)'s in the spare flop's name, the
wiring of the changed nets and the timing arcs of `ing_mirror`.
