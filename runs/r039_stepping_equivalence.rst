R039 Low-power stepping: equivalence of the stages' RTL
=======================================================

Each stage's routed netlist is proved equal to its patched RTL
(`make eco-eqcheck-lp_b`, `make eco-eqcheck-lp_ab`, both EQUIVALENT in
runs R037 and R038). This record covers the proofs of RTL against RTL that
tie the stages to the low-power level and to each other, in
tools/eco_equiv.mk. The checker takes a netlist as its candidate, so a
netlist of synthesis stands in for the RTL that a stage starts from and is
first proved against it (`link`): the low-power level's own synthesis for
the first stage, and the first stage's synthesis for the second. The runs
were made with the proofs of commit 868c049 before it was committed, on four
threads unless stated, and make signoff repeats them (run R040).

Passing proofs are bounded in the checker's steps, which repeat exactly at a
pinned thread count. No trace that shows a difference at a port is shorter
than the clear pass of 512 cycles after reset, and the checker finds such
traces only in the part of its search that a step budget leaves out, so the
fault cases have a wall budget alone (3,600 s) and run on two threads or
more (DR-26). `ECO_EQUIV_FAULT_THREADS` sets their thread count, and the
targets refuse one thread.

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - Job
     - Verdict
     - Steps or frame
     - Time
   * - first stage, link (low-power RTL against its netlist)
     - EQUIVALENT
     - 231,529,224 steps in three runs
     - 6 to 10 s
   * - first stage, equiv (overrun bit masked)
     - EQUIVALENT
     - 231,532,907 steps in three runs
     - 7 to 11 s
   * - first stage, fault (patched RTL, four threads)
     - NOT-EQUIVALENT at `egr_rdata[0]`
     - frames 5,060, 4,964 and 3,940
     - 63 to 71 s
   * - first stage, fault (two threads)
     - NOT-EQUIVALENT at `egr_rdata[0]`
     - frame 14,249 in three runs
     - 253 to 274 s
   * - second stage, link (first stage's RTL against its netlist)
     - EQUIVALENT
     - 228,262,989 steps in three runs
     - 8 to 11 s
   * - second stage, equiv (`ing_mirror` 0, overrun bit live)
     - EQUIVALENT
     - 231,038,096 steps in three runs
     - 6 to 12 s
   * - second stage, fault (`ing_mirror` free, four threads)
     - NOT-EQUIVALENT at a bank's `wen_in` or `wdata_in[0]`
     - frames 1,068 to 1,069
     - 38 to 51 s
   * - second stage, fault (two threads)
     - NOT-EQUIVALENT at a bank's `wen_in`
     - frame 1,069 in three runs
     - 38 to 39 s

The first stage's fault case is the patched RTL itself against the masked
one, so the checker must reach an overrun through the sweeper's count of
epoch advances before a STATUS read shows it, and it does exercise the
overrun-setting logic. Release 1.4's set-bit copy of revision b, which does
not, also decided on two threads in frame 1,172 in 37 s. The masked reference
differs from the low-power level's only in the STATUS constant and net names,
because the reference generator drops the overrun logic that nothing reads,
so the first stage's `equiv` proof nearly repeats its `link` proof.

The second stage's fault case shows its difference at a bank macro's write
pins and not at a port of the block. A mirrored update runs as a query and
writes no bank in S7, two cycles before its result reaches the ports, and the
checker stops at the first frame that differs. The target checks for a
difference at a bank's write pin.

DR-27 names a bad merge that drops the sweeper's `epoch_advance` connection,
so that the overrun bit never sets. Two copies of the second stage's RTL
carry it (`make eco-equiv-mutant-lp_ab`):

- With the connection deleted, the reference reads the open input as
  unknown, and the proof ends with no answer (exit 2) in 26 to 29 s under its
  step budget, after 721 to 735 million steps, a count that varies from run
  to run. With a wall budget alone it gave no answer after 403 s on two
  threads and 443 s on four, and with the reset named it was stopped after
  1,220 s. The target takes exit 1 or 2 as the refusal that it wants.
- With the input tied low, the proof ends with no answer under its step
  budget too, and with a wall budget alone it finds the difference at
  `egr_rdata[0]` in frames 1,472 to 4,616, in 37 to 54 s on two or four
  threads. The target requires that verdict.

All four proofs run in mode replace, as revision a's and b's do, which shows
that each candidate behaves as its reference can, not the two-way equality of
mode twoway, which was not tried here. The frames of the fault cases vary
between runs on four threads.
