R013 ECO (b): sticky sweep-overrun status bit
==============================================

The revision makes STATUS bit 0 a sticky sweep-overrun bit, set on the 13th
epoch advance of a sweep pass and cleared by a write of one (Astern-CMS
interface, Revisions). Its RTL patch (eco/b/rtl.patch) adds a four-bit count
of advances, `u_sweep.pass_advances_q`, restarted by the sweep of cell 0, and
the bit itself, `u_regs.overrun_q`, which the STATUS read takes into the
readback register `u_regs.snapshot_q[0]`. The layout stage starts from the
routed base database of run R011.

Patch and layout
----------------

.. code-block:: text

   new registers: 5
     u_regs.overrun_q$_DFF_P_, u_sweep.pass_advances_q[0..3]$_DFFE_PP_
   changed inputs: 1
     u_regs.snapshot_q[0]$_DFF_P_/D
   cone without matching: 115 gates
   cone with matching: 34 gates copied, 1 inverters
   base nets taken into the new logic: 65

The cone of `snapshot_q[0]` in the new synthesis holds the whole bit 0 of
the register readback, 115 gates. The patch computation simulates both
netlists from the same random register and port values and takes a base net
wherever a new net has the same signature, so only the gates that differ
were copied: the advance detect, the count, the pass start at cell 0, the
set and clear of the bit and its term in the readback. Five spares served,
among them the spare flop at the decoder, which became `u_regs.overrun_q`.
The four count flops went onto the leaf of `u_ingress.key_q[0]` and into
chain 6.

.. code-block:: text

   [INFO FLW-0082] spare spare_decoder_sdfhx1_0 for u_regs.overrun_q$_DFF_P_ (18.6 um)
   [INFO FLW-0088] scan chains after: 1298, 1298, 1298, 1299, 1298, 1298, 1304, 3 flops
   [INFO FLW-0095] extracted after round 1: setup WNS 42.7 ps, hold WNS 10.2 ps
   [INFO FLW-0090] cells: 35 added, 5 removed, 0 resized, 0 moved, 5 spares used; 35 of 300
   [INFO FLW-0093] router violations: 0, antenna violations: 0

Sign-off
--------

`signoff run signoff/astern_cms_eco_b.toml`, with the `[frozen]` table
against the base's routed DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R011)
     - ECO (b)
   * - Cells added, removed, resized, moved (sign-off's frozen check)
     - 
     - 36, 6, 0, 0
   * - Nets rerouted
     - 
     - 90
   * - Setup slack at SS, both modes
     - +52.8 ps
     - +52.8 ps
   * - Hold slack at FF, both modes
     - +9.8 ps
     - +9.8 ps
   * - Hold slack at SS
     - +25.0 ps
     - +25.0 ps
   * - Power on the bench workload
     - 95.5 mW
     - 95.5 mW
   * - Static IR drop, VSS and VDD
     - 1.73%, 1.68%
     - 1.73%, 1.68%
   * - Standard-cell area
     - 6,398.5 um2
     - 6,402.5 um2

Sign-off counts the used spare flop as removed and added under its new name,
and its three tie cells as removed, so it reads 36 added and 6 removed where
the stage counted 35 and 5. The frozen check passes with the five new flops,
the spare and its ties, and the two base gates of the old readback cone
(`_42400_`, `_42401_`) as its exceptions.

Equivalence of the ECO netlist with the patched RTL (`make eco-eqcheck-b`):

.. code-block:: text

   [eqcheck] Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ...

The patched RTL against the base RTL with the change held off (`make
eco-equiv-b`). The checker takes only a netlist as its candidate, so the
base netlist of synthesis stands for the base RTL: it is proved against the
base RTL (link) and against the patched RTL with the change held off
(equiv), and the same proof with the change in must fail (fault).

.. code-block:: text

   link, base netlist against the base RTL:
     Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   equiv, base netlist against the patched RTL whose STATUS read takes 0 for the overrun bit:
     Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   fault, the same against the patched RTL as it is:
     Found difference for PO: egr_rdata[0] (index 0)
     Verdict: NOT-EQUIVALENT (exit 1)

`make signoff` on a clean checkout of commit 984346d rebuilt the base and
this revision and ended with `SIGNOFF PASS astern_cms_eco_b: 29 passed`
(the record check not applicable before the first recorded run, which this
run wrote), and the revision's own checks passed: scan shift through every
chain at its new length, the four-state run of the patched RTL and bench,
floorplan, SLVT share (2.02%) and the clock tree.

What failed on the way
----------------------

On the layout of run R010c the patch first left setup at -42.8 ps on a path
from the epoch count compare into the new count, and the repair met it with
ten threshold swaps of base cells. On the base of R011 the same patch met
setup at 42.7 ps without any repair. The matching of nets ignores distance,
so a copied gate can take a base net from far away (net5297 on R010c); the
repair then has to mend the delay.
