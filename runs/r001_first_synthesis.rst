R001 First synthesis and the row count
======================================

The first synthesis of the complete RTL at five rows (commit 1bd10bb) was
made at the slow corner with LVT, RVT and SLVT libraries and the registers kept
as written. It gave 25,388 cells, of which 7,704 are flops, and 4,881.5 um2 of
cell area with the scan flops counted. After global placement at five rows
the block held 29,272 placed cells.

That is far below the planned 48,000 placed cells. Most of the logic scales
with the row count (each row's hash with its 864 matrix flops and its
read-modify-write engine), so the count was repeated at six rows (commit
2902ad4).

.. list-table::
   :header-rows: 1

   * - Rows
     - Cells at synthesis
     - Flops
     - Cell area with scan (um2)
     - Macros
   * - 5
     - 25,388
     - 7,704
     - 4,881.5
     - 20
   * - 6
     - 30,108
     - 9,096
     - 5,783.7
     - 24

Six rows come nearest the planned size, so `NUM_ROWS` is 6. The per-row share
at synthesis is about 4,700 cells, of which the hash is about 3,300.

Six tiles do not fit a 46% outline of 1.5:1 with the plan's 16 um channels
(6 x 32.7 + 5 x 2 = 206 um against a core width of about 202 um), so the
channels narrow at six rows. Run R003 gives the figures.
