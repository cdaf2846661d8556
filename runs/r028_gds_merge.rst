R028 GDS merged only on change, with fixed dates
================================================

The final GDS of the base, the speed grade, the derivative and the revisions
is merged by the stock flow's KLayout step. Before this change the flow's
own GDS target ran the merge each time the final layout was asked for, since
it depends on a target that always runs (`check-klayout`), and the merge
script writes with KLayout's default options, which put the time of the run
into the BGNLIB record and into the BGNSTR record of every structure. Neither
the script nor KLayout reads `SOURCE_DATE_EPOCH`, and the script takes no
option for the dates. Every `make gds` therefore wrote a new file, a stage
that read it ran again although nothing had changed, and no target that asks
for the final layout could run beside a sign-off run of the same layout.

The make include now keeps a content record of the merge's inputs
(`6_1_merge.sha256` beside the flow's results), as the other stages do with
scripts/stage_inputs.py. It holds the flow's `6_final.def`, the files that
the flow's settings name for the merge (the cells' GDS, the technology and
cell LEFs, the KLayout technology file, fill and layer map), the merge and
technology scripts, scripts/gds_dates.py, and the values of
`GDS_ALLOW_EMPTY`, `STREAM_SYSTEM_EXT` and `KLAYOUT_VERSION`. The merge runs
only when the record changed or the flow's GDS is missing, and
scripts/gds_dates.py then sets the 229 date records of the base's GDS to
zero. The GDS is copied to the final folder only when it differs. The
revisions' GDS goes through the same record and steps in their flow
variants.

The final layout was asked for twice, then once more after the record and
the GDS were removed, and the same DEF was merged in an empty flow folder:

.. code-block:: text

   make gds     # run 1, first merge under the record
                .../6_final.gds: dates of 229 records set to zero
   make gds     # run 2: no merge, record and both GDS files keep their dates
   rm .../6_final.gds .../6_1_merge.sha256 build/flow/final/astern_cms.gds; make gds   # run 3

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - File
     - SHA-256
     - Note
   * - build/flow/final/astern_cms.gds before the change
     - 3e8470d5...780db6
     - dates of its run inside
   * - after run 1
     - d37e308c...cf314c57e
     - dates zero
   * - after run 2
     - d37e308c...cf314c57e
     - not merged, file date unchanged
   * - after run 3
     - d37e308c...cf314c57e
     - merged again, same bytes
   * - merged in an empty flow folder
     - d37e308c...cf314c57e
     - same bytes
   * - release 1.2's GDS with its dates set to zero
     - d37e308c...cf314c57e
     - the layout itself is unchanged
   * - ECO (a) and the metal-only ECO (a)
     - 491f66c6...fdfd17e43, 4ae41c0e...7f7933c8
     - equal to release 1.2's with dates zero

The full digest of the base's GDS is
d37e308c709ccb85d899c6a410e63602d9cbdf73214b3280dede934cf314c57e. KLayout's
LayoutDiff finds it equal to release 1.2's GDS. The final DEF, database and
netlist of the base and of the two ECO (a) layouts stay byte-equal to
release 1.2's. A change of the date script's content merged again
(`6_1_merge: changed scripts/gds_dates.py, so the stage runs again`), a
change of a file's date alone did not, and the script stops with `FAIL` on a
GDS cut after 1,000 bytes and on a file that is no GDS.

Not run here: ECO (b)'s and the speed grade's GDS, which use the same rules
and are built by the clean rebuild of the release (run R029). The flow's
intermediate `6_1_merged.gds` still carries the date of its run, and no step
reads it. `make signoff` still runs the project's own checks after the
sign-off runs, so no target that asks for a final layout runs beside them.
