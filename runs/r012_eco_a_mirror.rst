R012 ECO (a): mirrored update without increment
================================================

The revision decodes an update with `ing_mirror` high as a query (Astern-CMS
interface, Revisions). Its RTL patch (eco/a/rtl.patch) adds the flop
`u_ingress.mirror_q` beside the packet type in the S0 register and a term in
the S1 decode, so that the op code of each row's hash stage,
`g_row[*].u_hash.s1_op_q[0]`, reads a query. The layout stage starts from the
routed base database of run R011 and changes nothing else.

Patch and layout
----------------

The patch computation compared the routed base netlist with the synthesis
of the patched RTL (`make eco-a`, build/eco/a/patch.rpt):

.. code-block:: text

   new registers: 1
     u_ingress.mirror_q$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_L)
   changed inputs: 6
     g_row[0].u_hash.s1_op_q[0]$_DFF_P_/D ... g_row[5].u_hash.s1_op_q[0]$_DFF_P_/D
   cone without matching: 10 gates
   cone with matching: 3 gates copied, 0 inverters
   base gates removed: 1
     _52936_ (AO32x1_ASAP7_75t_R)

The six op-code flops share one driver, so one new gate feeds them all. Of
the three copied gates the inverter went to the spare
`spare_decoder_invx1_0`, 11 um away. The new flop is a scan flop on the
clock leaf of its nearest neighbour, `u_ingress.key_q[6]`, and goes into that
flop's chain, chain 6, ahead of it. `ing_mirror` had no load in the base and
got an input buffer as every other input has.

.. code-block:: text

   [INFO FLW-0087] u_ingress.mirror_q$_SDFF_PP0_ on clock leaf clknet_leaf_148_core_clk,
                   ahead of u_ingress.key_q[6]$_DFF_P_ on chain 6, 5.5 um away
   [INFO FLW-0088] scan chains after: 1298, 1298, 1298, 1299, 1298, 1298, 1300, 3 flops
   [INFO FLW-0095] extracted after round 1: setup WNS 43.2 ps, hold WNS 4.3 ps
   [INFO FLW-0095] extracted after round 2: setup WNS 43.2 ps, hold WNS 10.2 ps
   [INFO FLW-0090] cells: 5 added, 1 removed, 0 resized, 0 moved, 1 spares used; 5 of 300
   [INFO FLW-0093] router violations: 0, antenna violations: 0

The first round met hold on its own estimate, but the extracted wire from
`ing_mirror` to the new flop left 4.3 ps at FF, under the 10 ps margin. The
second round added one hold buffer on that input and routed again.

Sign-off
--------

`signoff run signoff/astern_cms_eco_a.toml` with the base's locked limits,
its own design and netlist, and a `[frozen]` table against the base's routed
DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R011)
     - ECO (a)
   * - Cells added, removed, resized, moved (sign-off's frozen check)
     - 
     - 5, 1, 0, 0
   * - Nets rerouted
     - 
     - 24
   * - Setup slack at SS, both modes
     - +52.8 ps
     - +52.8 ps
   * - Hold slack at FF, both modes
     - +9.8 ps
     - +9.6 ps (`ing_mirror` to `u_ingress.mirror_q`)
   * - Hold slack at SS
     - +25.0 ps
     - +25.0 ps
   * - Power on the bench workload
     - 95.5 mW
     - 95.2 mW
   * - Static IR drop, VSS and VDD
     - 1.73%, 1.68%
     - 1.72%, 1.67%
   * - Standard-cell area
     - 6,398.5 um2
     - 6,399.1 um2

The frozen check passes ports, pins, pin order, outline, clock tree,
placement and the M8 and M9 layers. Its exceptions are the new flop (the
clock tree gains a sink) and the removed gate `_52936_`. The router also
laid again a few nets that the change did not touch, which the frozen check
counts among the 24 rerouted nets.

Equivalence of the ECO netlist with the patched RTL (`make eco-eqcheck-a`):

.. code-block:: text

   [eqcheck] Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ...
             boxes, compared at their pins alone: 24

The patched RTL against the base RTL with the change held off (`make
eco-equiv-a`). The checker takes only a netlist as its candidate, so the
base netlist of synthesis stands for the base RTL: it is proved against the
base RTL (link) and against the patched RTL with the change held off
(equiv), and the same proof with the change in must fail (fault).

.. code-block:: text

   link, base netlist against the base RTL:
     Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   equiv, base netlist against the patched RTL with ing_mirror held at 0:
     Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, ing_mirror=0
   fault, the same without holding ing_mirror:
     Found difference for PO: g_row[0].u_row.g_bank[0].u_bank.u_macro.wdata_in[0] (index 0)
     Verdict: NOT-EQUIVALENT (exit 1)

`make signoff` on a clean checkout of commit 984346d rebuilt the base and
this revision and ended with `SIGNOFF PASS astern_cms_eco_a: 29 passed`
(the record check not applicable before the first recorded run, which this
run wrote), and the revision's own checks passed: scan shift through every
chain at its new length, the four-state run of the patched RTL and bench,
floorplan, SLVT share (2.02%) and the clock tree.

What failed on the way
----------------------

The stage was first tried on the layout of run R010c. There the repair's
hold step padded 117 base ends that already met hold and resized 100 cells,
until it was limited to the ends that miss. It took a barred `xp33` cell
until the stage applied the barred list itself, and a used spare flop kept
its FIRM placement until the stage lifted it. The merge step of the GDS
failed until the flow's log folder existed.
