R005 First routed layout under the full sign-off
================================================

The first layout to reach GDS was taken from the flow while its stages after
placement were still being written (the scan, clock tree and routing scripts
that commit ee1e63a later holds, in an earlier state, on the netlist of commit
63bc7fb). It was judged by `signoff run` with every group but the decks, and
by the decks alone, to learn what the first full pass must fix.

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, macros, crossings,
         parasitics, corners, rtl, coverage, clocks, exceptions, constrained,
         sdc, bench, gatesim, mutants, power, goals
   FAIL  electrical   slew/func/SS: worst _32306_/A 0.3242 ns (at most 0.32)
                      port_buffers: 7 ports meet logic with no buffer: scan_out[1] ...
   FAIL  slack        removal/shift/SS: -0.01714 ns, core_rst_n to u_core_reset.sync_q[1]/RESETN
   FAIL  routing      1,690 markers, most of them M4 end-of-line and corner
                      spacing between VDD and signal wires at the macro pin edges
   FAIL  ir           drop/VDD 6.94 %, drop/VSS 6.35 % (at most 2.5), fed at the
                      eight M9 pin shapes
   FAIL  drc          14 markers in judged rules (M5.S.2, V4, V5, V6 spacing) in
                      59 of 294 windows
   FAIL  lvs          6 shorts, VDD to VSS among them
   ERROR record       no row in runs/signoff.csv yet

Setup slack was +67 ps at SS and hold +6.8 ps at FF in functional mode. The
power on the workload was 210.3 mW, of which 184.8 mW are the macros: sign-off
adds the 1.5 mW per macro of the limits to the 6.2 mW that the macro's
Liberty gives at this clock.

The fixes that followed, in commit ee1e63a: a buffer on every scan port, the
reset pins given a minimum input delay of 0 in the flow so that removal is
repaired in shift mode, and each macro column moved by one site wherever both
an M3 and an M5 track crossed its pin edge, which took the router's markers
from 1,751 to 3, and a different router seed to 0.

With the 12 VDD and 8 VSS feed points of the specification's 50 um array in
place of the pin shapes, the same layout read 9.3% on VDD and 38.1% on VSS,
which points at the upper grid and its vias rather than at the feed.
