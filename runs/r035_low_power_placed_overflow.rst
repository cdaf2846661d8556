R035 Low-power level: global-route overflow at placement
========================================================

The flow's gate asks for no global-route overflow at placement before the
clock tree starts. The placement of runs R033 and R034 leaves 12 tracks,
one track over on each of 12 horizontal gcell edges, where the base leaves 3:

.. code-block:: text

   global route: 23.84% of the tracks used, overflow 12 tracks          (base: 22.20%, 3 tracks)
   Total wirelength: 552859 um                                          (base: 516254 um)
   violation type: Horizontal congestion ... capacity:17 usage:18 ... bbox = (130.53, 108.30) - (131.10, 108.87)

The twelve edges lie between x = 98 and 142 um (one at 39 um) and
y = 104 and 119 um, in the strip under the pins and the top of the hash
bands, mostly on M4, each crossed by 10 to 22 nets of the readback, the key
and its repeaters. The wire grew by 36,600 um over the base's. In the base
each key bit of 63:32 is one net to its six hash key copies and its 162
matrix-word D pins. With the branch gated, synthesis builds the words' data
from the inverted key bit and a write strobe, so the words are reached by a
second network of their own, which crosses the same strip.

Three changes were tried on the central gate of R034, each from the
placement on:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow at placement
     - Setup at placement
     - Sign-off power
   * - none (R034)
     - 12 tracks
     - +58.2 ps
     - 91.88 mW
   * - target density 0.50 in place of 0.55
     - 5 tracks
     - +18.8 ps
     - not run
   * - one site of padding on each cell in global placement
     - 4 tracks
     - +29.2 ps
     - not run
   * - placement blockage of 45% density over the strip, the full core width, 17 to 35 um under the core's top
     - 4 tracks
     - +18.3 ps
     - not run
   * - the same at 30%
     - 7 tracks
     - +20.7 ps
     - not run
   * - routability target of 1.0 in place of 1.25
     - 12 tracks, placement unchanged
     - +58.2 ps
     - not run

Each spread the strip and moved the hottest gcell, but none removed the
excess, and each cost 29 to 40 ps of placed setup, because the excess is the
wire crossing the strip, not the density of its cells.

The structural fix was tried too: the words' data gated in each row's
`cms_hash` with that row's write strobe, after the split from the key, so
that one net again carries each key bit to the row. That placement had no
overflow (22.08% of the tracks, 514,460 um of wire), but each word's 32
flops were pulled towards the 32 gates of their bits (a word's flops spread
over a half-perimeter of 61 um where the central gate leaves 43 um), and the
tree builder put a buffer behind most word gates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Central gate (R034)
     - Gate in each row
     - Gate in each row, sink clusters up to 80 um
   * - Clock buffers, mW
     - 685, 3.55
     - 1,463, 4.18
     - 1,231, 3.67
   * - Other logic, mW
     - 4.70
     - 5.19
     - 5.05
   * - Flops, mW
     - 7.86
     - 7.61
     - 7.63
   * - Sign-off power
     - 91.88 mW
     - 92.65 mW
     - 92.23 mW

The 192 gates of the rows switch their inputs with every key, and the hash's
XOR cells drew 0.19 mW more on the wider placement, so the gate in each row
misses the power goal by 0.23 mW at best. The central gate of R034 is kept:
it meets every sign-off target and goal, and its routed layout has no DRC
or routing fault, but the placement gate is not held. The miss stands in
signoff/pending with this record.

These trials ran from placement in folders of their own with the settings
given on the command line, and the power figures come from sign-off's power,
slack, clocks and goals checks alone (`--only`). The density, padding,
blockage and routability trials were judged at placement and went no
further.
