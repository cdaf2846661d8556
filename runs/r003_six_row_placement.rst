R003 Placement at six rows
==========================

The first placement at six rows, on the outline re-derived for 24 macros with
14.5 um channels, missed by 87.7 ps. The layout picture showed why: only the
registers of each row's engine sat in its fenced channel, while its loop and
sum gates were placed above the tile, because the netlist keeps hierarchy
names only on registers. The hash bands were also packed to over 50% against
a placement density of 0.55.

The fixes went into the floorplan scripts one at a time, on the netlist of
commit 2902ad4 and then 920f750:

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (ps)
     - TNS (ps)
   * - Six-row outline, 14.5 um channels, registers bound to the row and hash
       regions, 24 um hash bands
     - -87.7
     - -1198.5
   * - Gates bound to their unit when every register and macro they read from
       and write to belongs to it (15,990 gates)
     - -75.4
     - -1028.6
   * - Hash bands of 36 um
     - -52.0
     - -249.8
   * - Synthesis aimed at 90% of the period
     - -21.1
     - -28.6
   * - Constraints read again after the scan flop swap, which had dropped the
       tick-crossing exceptions with the old flops
     - -3.7
     - -3.7
   * - Hash bands of 40 um (49% full), on commit 920f750
     - +3.3
     - 0

The run at commit 712bff5 placed 34,304 cells (6,085.7 um2, 47.58% of the
core with macros and taps, SLVT 5.96%). The global-route estimate used 20.9%
of the tracks with no overflow; the fullest spot, 102%, lies at the top of the
hash bands. Hold after placement was +8.3 ps with ideal clocks.

The worst path was then the S9 chain of two minimum levels and the threshold
compare (+3.3 ps), followed by the window sum (+25.6 ps) and the loop
(+25.9 ps). Run R004 takes up the first.
