R024 Four-row derivative: first synthesis, floorplan and routes
===============================================================

The frozen RTL with the four-row configuration package synthesizes with the
base's script to 20,273 cells, 6,295 of them registers, and 3,462.0 um2, or
3,920.6 um2 once the scan swap has replaced the flops. With the 16 macros'
4,494.3 um2 the 46% core is 18,293 um2, which the site grid turns into
3,075 sites by 408 rows, 166.05 x 110.16 um at 46.00% and 1.507:1. The die
of 168.21 x 114.48 um is 19,256.7 um2, under the goal of 19,900 um2
(flow/r4/config.mk).

The floorplan keeps the base's tiles and scripts. The four tiles have 20 um
channels and stand 38.72 um apart, each row's engine fenced in its channel
(218 um2 in a fence of 1,362.5 um2), and each row's hash bound to a band of
33 um above its tile (609.9 um2 in 1,211.4 um2, 50%, the base's fill). The
top strip of 9 um under the pins takes the port registers and the control,
which are placed by their connections. The north pins span the middle 130 um
of the edge. The first placement met setup at SS by +47.1 ps with ideal
clocks and +36.7 ps with scan flops, and its global route used 23.2% of the
tracks with 2 tracks of overflow.

The first detailed route left 1,496 faults after 13 rounds, almost all on M4
beside two macro columns:

.. code-block:: text

   812 Metal Spacing M4     192 Lef58SpacingEndOfLine M4     183 Lef58EolKeepOut M4
   142 Short M4              94 Corner Spacing M4            73 others on M5, M6 and vias
   867 markers at x = 50 to 55 um (row 1, west column), 604 at x = 150 to 155 um (row 3, east column)
   [WARNING DRT-9910] 1496 violations are left after 13 rounds; this layout does not close.

Signal wires of 17 nm on M4 stood between the pins and the macros' VDD and
VSS stripes. The two columns were the only ones of the 20 placed so far
(twelve in the base, eight here) with an M5 track on the outer half of the
pin edge, 6 and 8 nm inside the macro's side. Columns with the track on the
inner half (18 and 20 nm), in the gap before the stripes (30 and 32 nm) or
just outside the macro (-4 and -6 nm) routed clean. The macro script now
counts such a track as a blocked edge, and may move a whole tile by two or
three sites when no shift of one site clears both columns
(flow/macro_place.tcl). Row 1 moved by -3 sites and row 3 by +1, and the
base's twelve columns keep their places, which the rebuilt base database,
byte-equal to that of release 1.2, confirms. The route then ended with no
fault.

The clock tree stage first stopped on chain 7 (FLW-0060, "chain 7 breaks
after 4 flops"). The chain order after the tree traced the `ref_clk` chain on
through an inverter behind its last flop, the tick toggle, into the
synchronizer's first stage, whose SI is its D. The trace now stops at the
chain's scan-out buffer (flow/scan_order.tcl), and the base's tree stays
byte-equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - With the macro rule
   * - Setup at SS, ideal clocks, before scan
     - +47.1 ps
     - +29.9 ps
   * - Setup at SS with scan flops (make r4-stage-report STAGE=scan)
     - +36.7 ps
     - -6.3 ps, one endpoint
   * - Global route at placement, tracks used and overflow
     - 23.20%, 2 tracks
     - 23.29%, 6 tracks
   * - Detailed route faults
     - 1,496
     - 0

The placed timing with the macro rule is 0.7% of the period short, inside
the 5% that the specification allows before the tree. The placed layout is
pictured in doc/images/astern_cms_r4_placed.png (`make r4-place`, drawn by
flow/image.tcl). The congestion map of
that placement (doc/images/astern_cms_r4_congestion.png, made by
`make r4-congestion-map`) shows the share of each global routing cell's free
tracks that the wires take. The fullest cells lie in the top strip between
the hash bands and the pins, where the key fans out to the four hash bands
and the results gather at the egress registers, and over the outer macros of
rows 0 and 3 on M6:

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Share
     - Fullest layer
   * - 15.7, 61.8
     - 133%
     - M6, 4 wires on 3 tracks, over the row 0 west macro
   * - 120.0, 109.7
     - 107%
     - M4, 7 wires on 6 tracks, top strip
   * - 120.0, 103.5
     - 106%
     - M4, 6 wires on 5 tracks, top of the row 2 hash band
   * - 82.4, 108.0
     - 106%
     - M2, 7 wires on 6 tracks, top strip
   * - 160.5, 64.1
     - 100%
     - M6, 6 wires on 6 tracks, over the row 3 east macro

The layers run at 14.8% (M2), 28.7% (M3), 29.6% (M4), 18.7% (M5), 24.9% (M6)
and 20.1% (M7) of their free tracks. No cell of the channels or hash bands
is over 100%, so the floorplan is kept: the channels keep only the engines,
and the top strip, at 9 um, is the band to widen first if a later change
crowds it. The map reads M4 about 2% low beside the macros' pin edges, where
the pins of unrouted nets count as blocked tracks.

The placement went on to the clock tree with these 6 tracks of overflow,
although the flow's global route stops on overflow. Each of the six is one
wire more than the tracks that the router leaves free after its 25% layer
adjustment, in one routing cell, and the router reports that every one of
them still has free tracks. Its global route then ends without an error: a
global route of a copy of the placed database, run without accepting
congestion, ended normally with the same 6 tracks (2 on M6, 3 on M4 and 1 on
M2). The placement report routes with congestion accepted and prints the
figure only, so no step stopped on it. The cells are these:

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Layer
     - Wires on free tracks
     - Nets
   * - 15.4 to 16.0, 61.6 to 62.1
     - M6
     - 4 on 3
     - three write-mask ties of the row 0 west macro (bank 1), a read
       address repeater of row 0
   * - 15.4 to 16.0, 62.7 to 63.3
     - M6
     - 7 on 6
     - six write-mask ties of the same macro, a hash index bit of row 0
   * - 119.7 to 120.3, 103.2 to 104.3 (two cells)
     - M4
     - 6 on 5, 7 on 6
     - readback of the matrix words of rows 2 and 3 into the egress data
       register, matrix write data, a key bit
   * - 119.7 to 120.3, 109.4 to 110.0
     - M4
     - 7 on 6
     - a key bit and a key repeater of 31 loads, the egress scan enable,
       readback
   * - 82.1 to 82.7, 107.7 to 108.3
     - M2
     - 7 on 6
     - egress data, matrix word write enables, key repeaters

Over the row 0 west macro the 64 ties of its write-mask pins stand in the
margin west of it (x = 5.0 to 6.8 um), on the side away from its pins, so
each tie's wire crosses the macro on M6 to the pin edge that faces the
channel (net87 to wmask_in[22] runs on M6 from x = 7.6 to 16.1 um in the
routed layout). Of the 1,024 mask ties, 350 stand in the two margins outside
the tile row. Why the placement puts them there was not followed up. The
other four cells lie in the top strip and at the top of row 2's hash band,
where the key's fan-out, the matrix write data and the readback into the
egress register cross the band from east to west. After the tree the flow's
own global route ended with 11 and then 6 such tracks in R024's routed runs,
and with 17, and 5 after the last repair, in the derivative's layout (run
R026). All had free tracks, and detailed routing ended without a fault each
time. The placed database of the release build is R024's: its inputs are
those of commit 3ab1562 but for flow/r4/config.mk, whose later lines set
only the repair margins and the tree and routing hooks (run R026), and its
placement report repeats R024's, line for line.
