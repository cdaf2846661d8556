R031 Equivalence budgets and the proof of the low-power RTL
============================================================

In a clean rebuild on another machine, ECO (b)'s fault case
(`make eco-equiv-fault-b`) ended with no answer where it must find a
difference:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the
   reset, which may be core_rst_n=0, ref_rst_n=0 ...        (after 648 s of a wall budget of 900 s)

The same job had ended NOT-EQUIVALENT after 62 s in the clean rebuild of run
R029 on this machine. Its golden is the patched RTL, its candidate the base
netlist of synthesis, in mode `replace` on 4 threads, and the difference at
`egr_rdata[0]` needs an overrun: an EPOCH_LEN write and thirteen epoch
advances without a sweep slot, then a STATUS read.

Cause
-----

The equivalence checker finds the trace of a difference in its ladder, the
part of the search that follows the synthesis stages given as hints, and the
ladder works in a share of the wall budget. Its search can also be bounded in
steps (`budget_steps`), but it then leaves the ladder out, and without it the
rest of the search found no trace in any run below. Every variant of the
fault case ran on this machine, on 4 threads unless the cores were pinned.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Fault case variant
     - Verdict
     - Time
   * - patched RTL, `replace`, wall 900 s (as released)
     - NOT-EQUIVALENT, frame 5,860 (4,740 in R029)
     - 71 s (62 s)
   * - the same, wall 120 s
     - INCONCLUSIVE, no relation
     - 108 s
   * - the same, pinned to two cores (`taskset`)
     - NOT-EQUIVALENT, frame 14,323
     - 332 s
   * - the same, pinned to one core
     - INCONCLUSIVE, the other machine's message
     - 497 s
   * - the same, reset named, wall 900 s
     - INCONCLUSIVE, "the search for a relation used up its share at 682 s"
     - 684 s
   * - the same, `budget_steps` 4 billion
     - INCONCLUSIVE, "ladder left out: it does not serve under budget_steps"
     - 42 s
   * - the same in mode `settled`, steps
     - INCONCLUSIVE
     - 57 s
   * - base RTL against ECO (b)'s netlist, steps
     - INCONCLUSIVE, the overrun registers without partner
     - 28 s
   * - masked RTL with STATUS bit 0 read as 1, steps
     - INCONCLUSIVE, no relation
     - 35 s
   * - the same, wall 60 s
     - NOT-EQUIVALENT, frame 1,334
     - 38 s
   * - the same, wall 900 s
     - NOT-EQUIVALENT, frame 1,334
     - 41 s
   * - the same from a reset of both resets, wall 900 s
     - NOT-EQUIVALENT, frame 1,296
     - 37 s
   * - the same, pinned to one core
     - INCONCLUSIVE, "the search reached the end of its wall budget"
     - 891 s
   * - the same with `settle_on: two_clocks` and a reset of one tick of each
       clock, which the checker named
     - INCONCLUSIVE, the same
     - 891 s

So no fault case of these modes can be bounded in steps, naming the reset
does not help a case whose trace is long, and no trace to a port is shorter
than the clear pass of 512 cycles, which every packet waits for after a
reset. The overrun is the hard part for the ladder: the frame of its trace
changed from run to run, and it needs more than 120 s of budget on 4 cores
and 332 s on 2. The checker takes the cores that it may use as its hardware
threads, and with one it found no trace of either case. Pinned to one core
it also gave the other machine's message, so that machine most likely gave
the checker fewer cores or less of their time.

Fix
---

ECO (b)'s fault case now reads a copy of the masked RTL whose STATUS read
takes 1 in place of the overrun bit, as the revision reads after an overrun,
from a reset of `core_rst_n` and `ref_rst_n` held for 16 ticks. It must end
NOT-EQUIVALENT with the difference at `egr_rdata[0]`, which the target now
checks. It still shows that the proof of the masked RTL compares the bit
that the revision adds, but no longer that the overrun logic can set it,
which the revision's bench and its routed netlist's proof cover.

The proofs of `tools/eco_equiv.mk` (each revision's link and equiv, the
row-count proofs and the low-power proofs below) run under a step budget of
two billion, with the wall budget of 900 s only as a stop. Their step counts
are the same in every run for the same inputs at 4 threads: 186,552,934 for
the row-count proofs and the low-power target's frozen proof in seven runs,
and 225,943,646 for the low-power register proof in four. At 2 threads the
revisions' link proof took 179,137,193 steps against 187,737,908 at 4, so the
thread count stays pinned. The fault cases of the revisions and of the row
count have a wall budget of 3,600 s alone.

Runs of ECO (b)'s fault case
----------------------------

`make eco-equiv-fault-b`, with the shared base netlist and the revision's
sources held old (`-o`), in build/eco/b/equiv. The load is `uptime`'s
one-minute average on 15 cores before and after the run.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 12 12 12

   * - Run
     - Beside it
     - Load before, after
     - Verdict
     - Exit
     - Time
   * - 1
     - another level's sign-off sessions
     - 8.58, 6.61
     - NOT-EQUIVALENT, frame 1,296
     - 1
     - 39 s
   * - 2
     - another level's sign-off sessions
     - 6.32, 5.62
     - NOT-EQUIVALENT, frame 1,296
     - 1
     - 37 s
   * - 3
     - `make check-rows-equiv` (its threshold case on 4 threads), another
       level's sign-off sessions
     - 5.04, 5.87
     - NOT-EQUIVALENT, frame 1,296
     - 1
     - 37 s
   * - 4
     - five sign-off runs of a clean rebuild
     - 17.77, 23.17
     - NOT-EQUIVALENT, frame 1,296
     - 1
     - 39 s
   * - 5, pinned to two cores
     - a first attempt of run 6 on another core
     - about 3
     - NOT-EQUIVALENT, frame 1,296
     - 1
     - 42 s
   * - 6, pinned to one core
     - runs 4 and 5 and the rest of this record's runs
     - 2.2 to 23
     - INCONCLUSIVE, "the search reached the end of its wall budget"
     - 2
     - 3,598 s

Runs 5 and 6 ran the checker on a copy of the same job with `taskset`, which
it reads as two and one hardware threads. Three more runs inside
`make eco-equiv-b` ended NOT-EQUIVALENT in frame 1,296 in 37, 37 and 34 s.

At commit 23a9b7a, `make eco-equiv-a eco-equiv-b check-rows-equiv` passed in
203 s: ECO (a)'s fault case NOT-EQUIVALENT in 34 s (frame 1,073, at a macro's
write data), its link and equiv in 5 and 6 s (187,737,908 and 188,539,026
steps), ECO (b)'s fault case in 34 s, its link and equiv in 5 s (187,737,908
and 187,182,656 steps), the row-count fault cases in 0 and 101 s and its
proofs in 6 and 5 s (186,552,934 steps each).

Low-power RTL (DR-24)
---------------------

`make check-lp-equiv` proves the low-power RTL (design_lp.json) equal to the
frozen RTL. The checker takes only a netlist as its candidate. Against the
other configuration's netlist it gave no answer:

.. list-table::
   :header-rows: 1
   :widths: 55 30 15

   * - Structure tried, HEAD's low-power RTL
     - Verdict
     - Time
   * - frozen RTL against the low-power netlist, `twoway` from the reset
     - INCONCLUSIVE, 5,184 words' data pins differ
     - 841 s
   * - the same, `clock_gates: as_enables`
     - INCONCLUSIVE, the same points
     - 853 s
   * - the same, with `controls: plain`
     - INCONCLUSIVE, the same points
     - 851 s
   * - frozen RTL against the low-power netlist, register by register
     - INCONCLUSIVE, 11,588 registers unpaired
     - 54 s
   * - low-power RTL against its own netlist, register by register
     - INCONCLUSIVE, 11,552 registers unpaired
     - 46 s
   * - frozen netlist against the low-power netlist, register by register,
       `as_enables`
     - EQUIVALENT
     - 7 s
   * - the same with the gates read as cells
     - INCONCLUSIVE, the 5,184 data pins differ
     - 9 s
   * - the same with `scan_en` free
     - INCONCLUSIVE, unpaired registers
     - 75 s

In mode `twoway` the checker compares each word's data pins whatever its
gate does, and the RTL references carry no register names that a netlist's
pair with. The target therefore synthesizes both RTLs with the layout's
script, proves each RTL against its own netlist in mode `twoway` from the
reset, as the row-count proof does, and proves the two netlists equal
register by register with the clock gates read as enables, where a word's
next state is its old value or its data as the gate's enable chooses. That
proof holds `scan_en` at 0, since with it high every gate is open and the
words load the gated data on each edge, which the scanned layout does not do
because its flops then shift.

The fault case copies the low-power RTL with `threshold_q`'s data gated by
`hash_write`. Its netlist must pass against it, its register proof against
the frozen netlist must not pass and must name the threshold's 17 data pins,
and against the low-power netlist the same proof must end NOT-EQUIVALENT at
those pins alone. `make check-lp-equiv` at commit 23a9b7a took 42 s with the
three syntheses and references:

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Job
     - Verdict
     - Steps
     - Time
   * - frozen RTL, frozen netlist
     - EQUIVALENT, `twoway`
     - 186,552,934
     - 6.3 s
   * - low-power RTL, low-power netlist
     - EQUIVALENT, `twoway`
     - 223,069,855
     - 6.0 s
   * - frozen netlist, low-power netlist
     - EQUIVALENT, register by register
     - 225,943,646
     - 4.5 s
   * - fault RTL, fault netlist
     - EQUIVALENT, `twoway`
     - 218,581,262
     - 7.3 s
   * - frozen netlist, fault netlist
     - INCONCLUSIVE (exit 2), 17 points at `u_regs.threshold_q`
     - 154,843,806
     - 13.1 s
   * - low-power netlist, fault netlist
     - NOT-EQUIVALENT (exit 1) at `u_regs.threshold_q`, frame 1
     - 1,587,110
     - 3.7 s

.. code-block:: text

   fault_registers: verdict: INCONCLUSIVE (exit 2): unmatched-registers u_regs.threshold_q[0]$_DFF_P_:data
   differs, with registers that no name pairs
   fault_lowpower: verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: u_regs.threshold_q[0]$_DFF_P_:data (index 0)

A fresh clone of ca3dedd with the new make include gave the same verdicts and
step counts in 59.6 s. The synthesized frozen netlist is byte-equal to the
base's, and the low-power one to the level's in build/lp/synth. The register
proof of the faulty netlist gives no verdict against the frozen netlist
because the gated words' registers are named otherwise in the two syntheses,
and the checker calls a difference only with every register paired by name.

Other proofs and fault cases
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 30 26 18

   * - Case
     - Decided by, time here
     - Risk on a slower machine
     - Change
   * - ECO (a) fault case
     - ladder, 32 to 38 s, frame 1,073; decides with 60 s of budget
     - low at 900 s
     - wall budget 3,600 s
   * - Row count, threshold's reset value
     - ladder, 96 to 114 s, frame 2,314; not with 120 s, with 200 s
     - could fail at 900 s
     - wall budget 3,600 s
   * - Row count at five rows
     - unpaired macros, at once
     - none
     - wall budget 3,600 s
   * - Revisions' link and equiv, row-count proofs
     - 5 to 7 s without the ladder
     - none under steps
     - two billion steps
   * - `make check-equivalence`, base and speed grade (routed netlists)
     - 6 to 8 s; no answer under steps, so the ladder
     - low, 1,800 s of budget
     - none (tools.mk)
   * - `make check-equivalence`, derivative
     - 3.5 s, also under steps (861,372,457)
     - low
     - none (tools.mk)
   * - Metal-only proof (`eco-eqcheck-a-metal`)
     - 65 to 76 s on 8 threads; under steps on 4 threads in 43 s
       (1,361,582,022)
     - low, 1,800 s of budget
     - none (eco_metal.mk)
   * - Metal-only fault case
     - ladder, 39 s in CI, frame 1,118
     - low, 1,800 s of budget
     - none (eco_metal.mk)
   * - Low-power proofs and fault case
     - without the ladder, 2 to 13 s
     - none under steps
     - new

Not checked
-----------

The fault cases of the revisions, of the threshold's reset value and of the
metal-only revision still rest on the ladder's share of a wall budget. With
one core the checker found no trace of ECO (b)'s fault case, old or new, in
up to 3,600 s, so on a machine or container that gives it one core that case
fails. The other fault cases, which rest on the ladder too, were not run on
one core. The base's, the speed grade's, the derivative's and the metal-only
revision's proofs in tools/tools.mk and tools/eco_metal.mk keep the job
file's 8 threads and wall budget of 1,800 s, and were run here only on 4
threads. The low-power level's routed netlist against its RTL
(`make lp-eqcheck`), which uses the same job, was not run here. ECO (b)'s
fault case no longer exercises the overrun logic.
