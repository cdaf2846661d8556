R016 Integration timing at each corner
======================================

The hand-off views of the routed base layout (run R011) were timed at every
port, once as Liberty views read as a black box and once flat, under the
integration SDC. The views were written again from the new SDC and came out
byte for byte the same, since no port delay enters a view. The revisions'
layouts of runs R012 and R013 were timed the same way.

Cause
-----

The integration SDC held one set of port delays for all corners, with the SS
clock arrival in the `-max` delays and the FF arrival in the `-min` delays. At
SS a hold check then counted from the FF arrival, 107.6 ps ahead of the SS
mean, and the worst ingress and scan input hold read negative where the block
meets them:

.. code-block:: text

   COMPARE ss hold: 199 ports, largest difference +0.39 ps at ing_type[0] (flat -21.16, model -20.77); worst slack flat -33.14 at scan_in[0], model -32.86 at scan_in[0]

Flat timing of the block under its own functional constraints gives
+59.05 ps for the hold of `ing_key[2]` at SS, where the old SDC gave -25.0 ps.
At TT and FF the setup checks counted from the SS arrival, and read up to
121 ps too loose on the egress ports and up to 94 ps too tight on the ingress
ports.

The first run of the new comparison found a second fault. The SDC bounded the
reset pins with `set_max_delay 888 -ignore_clock_latency`, which flat timing
applies from the pin to the synchronizer. The Liberty view holds the reset
only as a recovery arc against its clock pin, and that arc contains the
insertion delay, so the views read the reset pins far too loose:

.. code-block:: text

   FAIL: ss: setup at core_rst_n differs by +273.96 ps (flat 716.49, model 990.45), over the tolerance of 2.0 ps
   FAIL: ss: setup at ref_rst_n differs by +53.12 ps (flat 778.25, model 831.37), over the tolerance of 2.0 ps

Fix
---

`make views` now writes one integration SDC for each corner. It measures the
mean early and late arrival over the registers of each clock on the routed
layout and writes them at the head of a copy of
constraints/astern_cms.integration.sdc, which derives every port delay from
them. Input delays take the late arrival for setup and the early arrival for
hold, and output delays the early arrival for setup and the late arrival for
hold, which are the arrivals from which the block's own constraints count.
Each corner's Liberty view is written from that corner's SDC without its
driving cells. The measured arrivals are:

.. code-block:: text

   ARRIVAL ss core_clk early 249.2 late 297.4 mean 273.3 ps over 9107 registers
   ARRIVAL tt core_clk early 186.4 late 221.0 mean 203.7 ps over 9107 registers
   ARRIVAL ff core_clk early 152.2 late 179.2 mean 165.7 ps over 9107 registers

The means equal those of the project's clock check. The reset pins take an
input delay at their clock's late arrival, and `ref_rst_n` is bounded to
888 ps at the `ref_clk` registers. A first attempt kept `set_max_delay 888
-from` on both pins without `-to`, and left the `core_rst_n` check 257 ps apart,
because flat timing then made endpoints of the inputs of two gates that the
case analysis of `scan_mode` blocks (`_32569_/B` and `_52933_/A3`), which no
view can show.

`make check-views` compares the views with flat timing at every port, and
fails over a difference of 2 ps. After the fix, on the base:

.. code-block:: text

   COMPARE ss setup: 201 ports, largest difference -0.82 ps at scan_out[6] (flat 273.68, model 272.86); worst slack flat 193.33 at scan_out[0], model 192.61 at scan_out[0]
   COMPARE ss hold: 199 ports, largest difference +0.39 ps at ing_type[0] (flat 62.44, model 62.83); worst slack flat 31.98 at scan_in[7], model 31.79 at scan_in[7]
   CHECK PASS ss
   COMPARE tt setup: 201 ports, largest difference -0.69 ps at scan_out[6] (flat 342.14, model 341.45); worst slack flat 292.58 at scan_out[0], model 291.93 at scan_out[0]
   COMPARE tt hold: 199 ports, largest difference +0.44 ps at ing_type[0] (flat 32.88, model 33.32); worst slack flat 17.98 at scan_in[7], model 17.67 at scan_in[7]
   CHECK PASS tt
   COMPARE ff setup: 201 ports, largest difference -0.48 ps at egr_rdata[3] (flat 405.18, model 404.70); worst slack flat 345.82 at ing_handle[2], model 345.89 at ing_handle[2]
   COMPARE ff hold: 199 ports, largest difference +0.37 ps at ing_type[0] (flat 18.59, model 18.96); worst slack flat 11.52 at scan_in[7], model 11.22 at scan_in[7]
   CHECK PASS ff

The views of ECO (a) and ECO (b) passed too, with largest differences within
0.01 ps of the base's. In ECO (a) `ing_mirror` is read, and its hold at FF
(10.31 ps flat, 10.18 ps in the view) is that revision's worst.

Worst flat slack by port group and largest difference of view and flat, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - SDC
     - Ingress hold
     - Scan input hold
     - Egress hold
     - Ingress setup
     - Egress setup
     - Largest difference, setup / hold
   * - SS
     - before
     - -25.0 (`ing_key[2]`)
     - -33.1 (`scan_in[0]`)
     - 187.3
     - 234.7
     - 292.5
     - +273.96 (`core_rst_n`) / +0.39
   * - SS
     - after
     - 58.6 (`ing_key[2]`)
     - 32.0 (`scan_in[7]`)
     - 55.5
     - 210.4
     - 268.5
     - -0.82 / +0.39
   * - TT
     - before
     - 8.8
     - 7.7
     - 91.1
     - 248.0
     - 433.1
     - +198.65 (`core_rst_n`) / +0.44
   * - TT
     - after
     - 29.6
     - 18.0
     - 35.7
     - 300.2
     - 346.3
     - -0.69 / +0.44
   * - FF
     - before
     - 29.2
     - 13.0
     - 35.7
     - 251.8
     - 511.5
     - +158.50 (`core_rst_n`) / +0.37
   * - FF
     - after
     - 15.8
     - 11.5
     - 22.1
     - 345.8
     - 390.5
     - -0.48 / +0.37

The FF hold figures are smaller than before because the `-min` delays now
take the early arrival. Timed once flat under the block's
own functional constraints, the ingress slacks came within 1.2 ps of the new
SDC's at every corner, and the egress slacks up to 22.7 ps larger, which is the
clock reconvergence credit that those constraints take from a reference
register inside the tree.

Fault run
---------

`make check-views-fault` times the FF view under the SS SDC against flat
timing at SS, and gives the comparison a flat report with `egr_valid` removed.
Both must fail:

.. code-block:: text

   FAIL: ss: setup at scan_out[0] differs by +244.70 ps (flat 193.33, model 438.03), over the tolerance of 2.0 ps
   FAIL: ss: hold at scan_out[0] differs by -202.89 ps (flat 169.90, model -32.99), over the tolerance of 2.0 ps
   FAIL: ss: 364 differences over the tolerance in all
   CHECK FAIL ss
   FAIL: ss: port egr_valid is in the flat report and missing in the model report
   CHECK FAIL ss
   the view comparison failed with the FF view under the SS constraints and on a report without egr_valid, as it must

Not checked
-----------

The comparison uses one SDC on both sides, so it cannot find a wrong arrival
in that SDC. The arrivals are measured by script, and their means were
compared with the clock check by hand. It judges the worst path at each port
with the SDC's driving cell and 5 fF load, not every arc of the views or
other slews and loads. A view reads hold up to 0.44 ps better than flat
timing. Only the functional mode has views. The three SPEF files are one
extraction, and the SRAM figures behind the views rest on the macro's typical
view. The egress difference between the integration SDC and the block's own
constraints is recorded here and in the integration notes, and the block's
sign-off is unchanged by it.
