R018 Release 1.1
================

Release 1.1 is the design of commit b4e713a: the base layout, the two
full-layer ECO revisions, and ECO (a) as a metal-only change of the base
masks. `make signoff` on a clean checkout of that commit, with an empty build
folder, rebuilt all four to GDS, signed them off side by side and ran the
project's own checks, each revision's equivalence, and the views of all four
with their comparison against flat timing: 13 steps passed, 0 failed, in 67 minutes.

.. code-block:: text

   === layout: PASS in 2.5 min
   === eco-layout: PASS in 3.7 min
   === signoff: PASS in 43.9 min
   SIGNOFF PASS astern_cms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_a_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable because this run wrote the rows of
runs/signoff.csv (`--record`), the first for the metal-only configuration.
The release bars were then run on each configuration in the same checkout,
with nothing pending:

.. code-block:: text

   signoff run signoff/astern_cms.toml --release
   SIGNOFF PASS astern_cms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_a.toml --release
   SIGNOFF PASS astern_cms_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_b.toml --release
   SIGNOFF PASS astern_cms_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_a_metal.toml --release
   SIGNOFF PASS astern_cms_eco_a_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO (a)
     - ECO (b)
     - ECO (a), metal-only
   * - Setup slack at SS
     - +52.8 ps
     - +52.8 ps
     - +52.8 ps
     - +52.8 ps
   * - Hold slack at FF, at SS
     - +9.8 ps, +25.0 ps
     - +9.6 ps, +25.0 ps
     - +9.8 ps, +25.0 ps
     - +9.8 ps, +25.0 ps
   * - Power on the bench workload (TT)
     - 95.5 mW
     - 95.2 mW
     - 95.5 mW
     - 95.2 mW
   * - Static IR drop, VSS and VDD
     - 1.73%, 1.68%
     - 1.72%, 1.67%
     - 1.73%, 1.68%
     - 1.72%, 1.67%
   * - Standard-cell area
     - 6,398.5 um2
     - 6,399.1 um2
     - 6,402.5 um2
     - 6,398.5 um2
   * - Wire length
     - 487,392 um
     - 487,663 um
     - 488,212 um
     - 487,554 um
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 5, 1, 0, 0; 24
     - 36, 6, 0, 0; 90
     - 0, 0, 0, 0; 17
   * - Mutants caught, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Lines, branches covered
     - 241 of 241, 83 of 83
     - 244 of 244, 85 of 85
     - 253 of 253, 89 of 89
     - 244 of 244, 85 of 85
   * - Results per 1000 cycles, latency
     - 1000, 9
     - 1000, 9
     - 1000, 9
     - 1000, 9

Every figure equals that of the run that first made the layout (R011, R012,
R013, R017): the flow and the ECO stages rebuilt the same databases from the
committed files. The commits after b4e713a change documents, the picture
rule and the splice script's picture output, and the metal-only DEF built
from them is byte-equal to the one signed off here.

The views' comparison with flat timing passed at every corner of all four
layouts, with the largest difference 0.82 ps on the base, ECO (a) and
ECO (b), and 1.20 ps on the metal-only revision (hold of `ing_mirror` at FF). Each revision's main bench now holds all its own cases
(R015), so the mutants and coverage above are those of the release bars.

What the release runs left out or estimated, as their notes say: antennas
(the kit has no antenna rules), LVS by tracing the GDS's metal and vias to
the cells' pins (ASAP7 has no LVS deck), the SRAMs as black boxes with their
LEF pins, DRC on 59 of the 294 windows that the command draws, markers of 13
rules that stock blocks break too, power from a run without cell delays, and
one set of RC rules for both corners.
