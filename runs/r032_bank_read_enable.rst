R032 Bank read enable held on, proved and caught
================================================

In the four-row derivative's mutant draw (run R029), control mutant 108
survives every run of the bench:

.. code-block:: text

   108,control,survived,,"rtl/cms_row.sv:55: 'valid & op != OP_CLEAR' stuck at 1, in the logic of
   g_row[2].u_row.g_bank[0].u_bank.read_enable"

Row 2 then reads bank 0 in every cycle whose index selects that bank, in
idle cycles and for clears too. Sign-off sets such a mutant aside when its
analysis shows that only reads which no output uses change, but at four rows
that analysis did not finish. Its own proof, with the macros cut out, finds
a difference in the first frame. The testbench notes said by a reading of
`cms_row` that no extra read reaches an output, without a proof.

The equivalence checker was tried first. One row was synthesized with the
behavioural macro model as registers (91,742 cells, 33,354 of them
registers) and compared in mode `twoway` from a reset of `rst_n`, with
`scan_en` held at 0, on 4 threads, against the row's RTL (`golden_x: free`)
and against the changed RTL (`golden_x: dont_care`). Neither decided:

.. code-block:: text

   row's RTL (19 min 53 s):
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget;
   no-proof no relation between the registers was found
   changed RTL (1,145 s):
   diagnosis: no trace: runs made paired registers differ, but no port showed it
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at
   1141 s; no-proof no relation between the registers was found

The proof (`make check-bank-reads-proof`) therefore compares the changed row
with the RTL's row in a miter (`tb/formal/cms_row_miter.sv`) on SBY, with
smtbmc and Z3. Both rows take the same free inputs and `scan_en` low, and
start from any state common to both. The macros are replaced by a model
whose read returns a free word, and the miter gives both rows the same word
when both read one address in the same cycle and neither writes it. That is
the memory's own behaviour as long as both rows have written the same words,
which the proof asserts in every cycle together with the row's sum, so the
macros' contents need not be modelled. The clock gates become enables on the
core clock (`formalff -declockgate`). The changed row is also proved against
a row that never reads bank 0, which must fail:

.. code-block:: text

   [bank_reads_held_on] engine_0.induction: ##   0:00:08  Temporal induction successful.
   [bank_reads_held_on] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:24 (24)
   [bank_reads_held_on] summary: successful proof by k-induction.
   [bank_reads_held_off] summary:   failed assertion cms_row_miter._witness_.check_878 at
                         cms_row_miter.sv:102.9-102.99 step 3

The failed assertion is a bank's write data. The row's sum is its only
output that the top module reads, so a row whose sum and writes are those of
the RTL in every cycle leaves the block's outputs as they are. The mutant is
therefore unobservable at the ports in functional mode. With `scan_en` high
the proof fails, since the RTL's sum register then loads in every cycle and
shows the extra read.

The mutant is caught by a check bound into every row
(`tb/cms_bank_read_check.sv`). In each cycle in which the row's valid is
known, a bank's read enable must be on exactly when the row's operation is a
valid update, query or sweep whose index bits 8:7 select that bank. Each row
prints its count at the end of the run. `make check-bank-reads` runs the
eleven runs of the design file, and `check-bank-reads-fault` runs the
registers run on a copy of the RTL with the mutant in row 2 alone
(`tests/cases/bank_read_held_on.sed` and `bank_read_row_number.sed`):

.. code-block:: text

   ERROR: tb/cms_bank_read_check.sv:33: bank reads: astern_cms_tb.dut.g_row[2].u_row.u_bank_read_check
          enables banks 000x for valid 0, op x, index xxx, where 0000 read
   bank reads: astern_cms_tb.dut.g_row[2].u_row.u_bank_read_check checked 3688 cycles, 226 wrong

The first mismatch of the four-state run comes from the row's index, which
no reset sets, while it is still unknown. From a random two-state start the
same run first fails on an idle cycle with index 000
(`enables banks 0001 for valid 0, op 3, index 000`), with 224 wrong cycles
in row 2. The other rows report none.

The runs below were made on a clean clone of commit 7c20b40, one target at a
time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - Mutant 108 (row 2, bank 0 read enable held on)
     - survives the draw, unobservable by a reading only
     - proved unobservable in functional mode; still a survivor of the
       draw, whose bench is locked
   * - `make check-bank-reads-proof`
     - none
     - passes in 26.9 s (proof 24 s, the row that never reads bank 0
       fails in 1 s)
   * - `make check-bank-reads`, six rows
     - none
     - 11 of 11 runs pass, 229,326 cycles a row, 9.0 s
   * - `make r4-check-bank-reads`, four rows
     - none
     - 11 of 11 runs pass, 226,588 cycles a row, 7.3 s
   * - `check-bank-reads-fault`, six and four rows
     - none
     - fails in row 2 alone (226 of 3,688 and 226 of 3,634 cycles), 0.6 s
       and 0.7 s

Not checked: the proof covers the row, and the step from its sum to the
block's outputs rests on a reading of the top module, which reads nothing of
a row but its sum. The check runs in the simulator and not in sign-off's
Verilator runs, since the bench and its file list stay as they are, although
Verilator reads it with the bench without error (lint only). It was not run
on the speed grade or on the revisions' patched RTL. The equivalence
checker's attempts were not repeated with hints of their own or a longer
budget.
