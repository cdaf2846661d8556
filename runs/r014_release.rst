R014 Release 1.0
================

Release 1.0 is the design of commit 984346d: the base layout and the two ECO
revisions built on it. `make signoff` on a clean checkout of that commit
rebuilt all three to GDS and passed its 13 steps in 62 minutes (runs R011,
R012, R013). The release bars were then run on each configuration in the same
checkout, with nothing pending:

.. code-block:: text

   signoff run signoff/astern_cms.toml --release
   SIGNOFF PASS astern_cms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_a.toml --release
   SIGNOFF PASS astern_cms_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_b.toml --release
   SIGNOFF PASS astern_cms_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO (a)
     - ECO (b)
   * - Setup slack at SS
     - +52.8 ps
     - +52.8 ps
     - +52.8 ps
   * - Hold slack, worst corner (FF)
     - +9.8 ps
     - +9.6 ps
     - +9.8 ps
   * - Power on the bench workload (TT)
     - 95.5 mW
     - 95.2 mW
     - 95.5 mW
   * - Standard-cell area
     - 6,398.5 um2
     - 6,399.1 um2
     - 6,402.5 um2
   * - Wire length
     - 487,390 um
     - 487,663 um
     - 488,212 um
   * - Cells added, resized or moved
     -
     - 5
     - 36
   * - Results per 1000 cycles, latency
     - 1000, 9
     - 1000, 9
     - 1000, 9

What the release runs left out or estimated, as their notes say: antennas
(the kit has no antenna rules), LVS by tracing the GDS's metal and vias to
the cells' pins (ASAP7 has no LVS deck), the SRAMs as black boxes with their
LEF pins, DRC on 59 of the 294 windows that the command draws, markers of 13 rules that
stock blocks break too, power from a run without cell delays, and one set of
RC rules for both corners. The extra benches of the revisions count for
coverage and mutants in the plain runs but not at a release, so at release
each revision's new behaviour is held by its main bench's new run and the
base runs alone.
