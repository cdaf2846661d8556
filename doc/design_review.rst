Design review
=============

The design plan was reviewed against the requirements before any design work,
by working concrete cases through it. A second review of the plan followed
later. The 1.25 GHz speed grade keeps the RTL, the pipeline, the floorplan,
the clock and power structure and the pins, and changes only the period and
the repair settings, so it is not an architecture change and was not
reviewed again. Its bench runs at 796 ps for the reason the specification
gives (Speed grade), and DR-1 is covered for it below. Each finding below has its failing case, the fix or the reason for none,
and the test or run that covers it. Names of testbench runs are the
`+test=` arguments of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 20 9 25 20 20

   * - Id
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - A late macro clock makes SRAM input hold worse.
     - serious
     - With the macro clock 50 ps after the flops, a channel flop's data
       reaches `wen_in` at FF about 30 to 45 ps after its clock, while hold
       needs 50 ps of skew, 50 ps of hold and 8 ps of uncertainty, a miss of
       about 70 ps on each of 1,600 timed inputs (1,920 at six rows).
     - The macro clock pins are clocked about 50 ps early at SS and at least
       25 ps early at FF. The read path gains the time. The mask pins are
       tied, so 1,600 inputs are timed at five rows and 1,920 at six. The
       clock gates of the macro ports hang on branches of their own, trimmed
       by measured arrival (specification, Clock tree).
     - The project's clock check on the extracted layout (`make
       check-clock`, seen failing on the scan netlist before the tree): in
       run R011 the 48 macro clock pins lead the mean flop by 47.9 to 57.4 ps
       at SS and 27.1 to 32.3 ps at FF, aimed from the extracted figure (run
       R010). Hold slack at FF and SS on every macro input in sign-off, and
       the count of hold buffers in the run's record (R011: hold met at every
       corner, 256 of the 1,321 hold buffers drive macro inputs, 307 scan
       shift paths, by scripts/hold_buffers.py). For the 1.25 GHz speed
       grade the window was derived again and stands (specification, Speed
       grade), and `make s1250-check-clock` holds the grade's layout to it:
       51.8 to 56.7 ps at SS and 29.3 to 33.2 ps at FF in run R022, with
       hold met on every macro input at +9.3 ps at FF and 236 of 1,701 hold
       buffers on macro inputs.
   * - DR-2
     - A threshold write reaches the packets ahead of it.
     - serious
     - Threshold 1000, an update U reaches an estimate of 1500, and a write W
       of 2000 follows in the next cycle. W loads the register in S1 while U
       compares in S9 seven cycles later, so U returns `egr_heavy` = 0
       instead of 1.
     - The S9 compare has its own copy of the threshold, loaded when W reaches
       S9 with its data in the readback field.
     - Testbench run `registers`: a threshold write between back-to-back updates
       of a flow near the threshold, in both directions, with the flag
       checked on the packets ahead of and behind the write.
   * - DR-3
     - The throughput figure could not show one packet per cycle.
     - serious
     - With packets offered in 63 of every 64 cycles, `pkts_per_kcycle` reads
       984 whatever the block could do, and a register packet sharing a cycle
       with a sweep is never tested.
     - The slot left free for the sweeper excludes only updates and queries.
       The workload fills it with a register read, and the goal is 1000
       results per 1000 cycles.
     - Testbench run `workload`, which prints `FIGURE pkts_per_kcycle` and
       completes a sweep pass, judged against the goal by sign-off.
   * - DR-4
     - The tile row could be wider than the 46% outline.
     - serious
     - Tiles of 8.36 + 20 + 8.36 um with 2 um gaps need 191.6 um, and a first
       synthesis of 5,300 um2 of cells gives a 46% outline of
       188.7 x 125.8 um, narrower than the tiles.
     - Channels of about 16 um, so five tiles need about 180 um. At six rows
       the channels are 14.5 um and the tile row 197.3 um, which the 46%
       outline holds for any cell area above about 5,440 um2. The rule is
       stated in the specification's floorplan section.
     - The floorplan check in CI (utilization, aspect, macro positions) and
       the congestion map of the channels in the first placed run's record.
   * - DR-5
     - Macro figures were off.
     - minor
     - 275 um2 is the Liberty area; the LEF footprint is 280.9 um2 (5,618 um2
       for 20), and the LEF has 210 signal pins, not 213.
     - Figures corrected.
     - The floorplan derivation in the specification.
   * - DR-6
     - The egress budget seemed to leave out the insertion delay.
     - rejected
     - From the clock port, 888 - 355 - 25 = 508 ps must cover the insertion
       delay, so 450 ps after the egress flop looks too generous.
     - None. Port budgets are taken against the mean clock arrival at the
       registers, so the insertion delay does not count. The egress stage
       stays a bare register at the pin.
     - The func SDC (port delays at the mean arrival) and sign-off's slack
       on the egress ports.
   * - DR-7
     - A reference reset's assertion moves one tick.
     - minor
     - The toggle is forced to 0 at assertion. If it was 1, the core sees an
       edge early, and the tick that would have followed is lost.
     - The interface specification states the direction. The toggle is
       cleared through the reset's synchronizer on the third or the fourth
       `ref_clk` edge, so the assertion can lose one tick and never adds one.
     - Testbench run `ref_reset`: the reference reset alone in mid-traffic
       with the toggle at 0 and at 1, with the epoch checked by register
       reads.
   * - DR-8
     - An asynchronously asserted reset reaches synchronous-reset registers
       untimed.
     - serious
     - The synchronizer's output falls asynchronously, and every other
       register samples it through its data logic. With traffic at one packet
       per cycle and `core_rst_n` falling just before an edge, the fall
       reaches some data pins before the edge and others after it, so
       `egr_valid` can be captured as 1 while some `egr_handle` bits are
       captured as 0. RTL simulation and timing both pass.
     - Two plain register stages on the same clock follow each reset
       synchronizer, and only the last one resets the logic, so the reset
       acts on one timed edge. The stages count in the minimum reset length.
     - The reset structure check of the synthesized netlist (`make
       check-resets`, seen failing on a netlist whose synchronizer drives logic
       directly), and testbench run `core_reset` (results whole or absent
       around each assertion).

Revisions
---------

The two functional revisions in the Astern-CMS interface, Revisions (ECO a,
mirror without increment, and ECO b, sweep-overrun status) and their RTL
patches were reviewed in the same way, against the requirements (Astern-CMS
requirements, item 7) and the specification. Each patch was applied to a copy
of the frozen RTL. The cases were worked edge by edge through the loop, the
forwarding path, the resets and the sweeper, and were run on the simulator
with directed testbenches and with copies of the top-level testbench whose
scoreboard takes a mirrored update as a query (ECO a) or masks STATUS bit 0
(ECO b). No fault was found in the RTL of either patch. The faults lie in what
goes with the patches and in the specification. Neither revision has been
laid out or proved equivalent yet, so the slack figures below come from
synthesis before placement.

.. list-table::
   :header-rows: 1
   :widths: 6 20 9 25 20 20

   * - Id
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-9
     - ECO (a) carries no testbench or model change, and the base testbench
       rejects the revision.
     - serious
     - The base testbench marks one update in 50 of run `workload`, and the
       filler updates of run `epochs` at random, as mirrored, and expects them
       to increment. On the ECO (a) RTL `workload` fails with 14,612 errors,
       the first a mirrored update accepted on edge 670 that returns an
       estimate of 0 where 1 is expected, and `epochs` with 1,081. The trace
       line of a packet has no mirror field, so the reference model reports
       the same mismatch and cannot be mended alone.
     - A testbench and model patch in the revision (eco/a/tb.patch,
       eco/a/model.patch). The scoreboard and the model take a mirrored
       update as a query, the trace carries the flag,
       and the cases of the ECO (a) table become runs. With only the
       scoreboard so changed, every run passes on the ECO (a) RTL, also with
       a quarter of the workload's updates or half of all directed packets
       mirrored, and `workload` and `epochs` fail on the base RTL.
     - The ECO (a) cases "every base run with `ing_mirror` low, and again with
       it high on every query and register packet" and "the sustained
       workload with a quarter of its updates mirrored".
   * - DR-10
     - ECO (b) carries no testbench or model change, and the base testbench
       rejects the revision.
     - serious
     - Runs `epochs`, `ref_reset` and `random` set EPOCH_LEN as low as 1, so
       a pass spans tens of epochs and STATUS reads rightly return bit 0 set.
       On the ECO (b) RTL `epochs` fails with 34 errors (a read on edge 923
       returns 0x00BB0001 where 0x00BB0000 is expected), `ref_reset` with
       199, and `random` with seeds 1 and 2 with 70 and 92. The reference
       model reports the same mismatch.
     - A testbench and model patch in the revision (eco/b/tb.patch,
       eco/b/model.patch) that models SWEEP_OVERRUN
       and adds the cases of the ECO (b) table. With bit 0 masked in the two
       STATUS compares, every base run passes on the ECO (b) RTL.
     - The ECO (b) case "every base run with STATUS bit 0 masked in every
       compare" and the other cases of that table.
   * - DR-11
     - No revision holds both changes, although ECO (b) belongs to the next
       stepping and ECO (a) only waits for approval.
     - rejected
     - Once ECO (a) is approved, the stepping that carries ECO (b) must keep
       it, but each revision is built from the base alone. The patch of
       ECO (b) does not apply on top of that of ECO (a): its hunks for the
       sweeper instance in `astern_cms` and for the port list of `cms_sweep`
       fail. Merged by hand, the two pass every base run with both scoreboard
       changes and the directed ECO (b) checks with random mirror flags.
     - None now. The requirements give each ECO as a revision of its own on
       the base database, and a stepping with both would be a further
       revision with its own merged patch, layout and sign-off. Where a
       mirrored update meets a pass, it keeps the sketch slot, so it never
       starts one.
     - Not covered: no combined revision is built.
   * - DR-12
     - The specification leaves out the limits that the requirements set on
       an ECO, and the chain check does not hold a new flop to them.
     - minor
     - Item 7 of the requirements allows at most 300 cells added, resized or
       moved, keeps macros, pins, grid and clock buffers fixed, and has new
       flops join existing clock leaves and scan chains. Neither the design
       specification (ECO readiness) nor the interface (Revisions) says so.
       The chain check leaves out every flop named `spare_` and looks only at
       scan cells. A spare flop used for SWEEP_OVERRUN under its own name and
       stitched into chain 0 fails it ("is on chain 0, but is to be left
       out"), the same flop left off the chains passes, and so does a new
       flop of a non-scan cell.
     - The ECO readiness section states the limits of item 7. The ECO stage
       makes every new flop a scan flop, renames a used spare after its
       register, and splices it into the chain of its clock leaf. The chain
       check now fails on every flop or latch of a non-scan cell and on every
       scan flop on no chain, unless a line of the exception list that every
       call reads (flow/scan_exceptions.txt) names it with its reason. The
       list holds the four reset synchronizer flops, the tick synchronizer's
       first stage and the spares, which may be on a chain or off it.
     - The chain check on the base and each ECO's routed netlist (`make
       check-scan-final`, `make eco-scan-a`, and b), which `make
       check-scan-cases` shows failing on a flop without scan and on a scan
       flop off the chains, the scan shift simulation on each ECO's routed
       netlist (`eco-own-a`, and b), the frozen check's list of added flops
       in each revision's sign-off, and the count of changed cells in runs
       R012 and R013.
   * - DR-13
     - The north band holds fewer spare flops than ECO (b) adds there.
     - rejected
     - ECO (b) adds four flops in `cms_sweep` (the count of advances) and one
       in `cms_regs` (SWEEP_OVERRUN). The base places two spare flops at the
       sweeper and two at the decoder, the rest in the tile channels south of
       the hash band, and 22 logic spares in the north band against about 30
       gates.
     - None. Item 7 allows new cells within its limit of 300, so the fifth
       flop and the remaining gates are added as new cells on a clock leaf of
       the north band.
     - The ECO (b) run record: cells added and moved, and setup slack at SS
       on the new endpoints.
   * - DR-14
     - SWEEP_OVERRUN can stay 0 while a cell goes unswept long enough to
       alias.
     - minor
     - EPOCH_LEN 16, sweep slots in every cycle for cells 0 to 255 and in
       every fourth cycle for cells 256 to 511 in one pass, and the reverse in
       the next. The passes span 12 and 11 advances, so the bit stays 0, but
       cell 256 goes 17 epochs between sweeps. A query 18 epochs after three
       updates of that cell returns 3, where the window holds none of them.
       The interface says only that such an interval can exceed 12 epochs.
     - None in the RTL, because the requirements define the bit by the pass.
       The interface states that outside the parser's rule, or below
       EPOCH_LEN 380, a cell can go up to 24 epochs without a sweep while
       the bit reads 0, past the aliasing limit of 15.
     - Testbench run `overrun`, part `overrun_alias` (run R019): this slot
       pattern at EPOCH_LEN 16 with the identity matrices. The passes span 11
       and 12 advances and every STATUS read returns bit 0 as 0, cell 256 is
       swept 17 epochs apart, and a query 18 epochs after three updates of it
       must return the aliased 3.
   * - DR-15
     - A mirrored update could still write its cell, forward its result or
       take the sweeper's slot from it.
     - rejected
     - Denying only the loop's increment would write the cell back with a
       fresh tag and make the mirrored update a forwarding source. The patch
       turns it into a query operation in S1, so it writes nothing and the
       S5 compare behind it passes it over. In the interface's example, in
       row 0, the update of edge t + 2 takes the cell from the first history
       entry (match bits 010) and the mirrored update of edge t + 3 from the
       result register (101). Updates at distances 1 to 4 on either side, a
       cell last written 14 epochs earlier, register packets and idle cycles
       with the flag high, and a core reset with it high hold. A mirrored
       update keeps its slot (the sweep index held for 100 such cycles),
       which the parser's rule already requires.
     - None.
     - The ECO (a) cases at distances 1 to 4, the aging case and the
       workload with a quarter of its updates mirrored.
   * - DR-16
     - The pass boundary, a clear on the set edge or a reset could misplace
       SWEEP_OVERRUN.
     - rejected
     - A pass of 12 advances leaves the bit at 0. A 13th advance on the edge
       of the slot that sweeps cell 0 sets it, and one on the edge after that
       slot counts as the first of the next pass. A clearing write executed
       on the set edge leaves the bit at 1, and one executed an edge later
       clears it. Reads accepted on the edge before the set, on it, and one
       edge after a clearing write return 0, 1 and 0. The count holds at 15,
       so a cleared pass of 30 advances does not set the bit again. An
       EPOCH_LEN write mid-pass, a reference reset after 7 advances, core
       resets with the bit set and at 12 advances, and the clear pass behave
       as specified. Under random traffic, register packets and resets, 253
       passes matched a model of the interface on every edge.
     - None.
     - The ECO (b) cases of 12 and 13 advances, the clearing writes on and
       after the set edge, and the reset cases.
   * - DR-17
     - The new logic could lengthen the loop or load a critical net.
     - rejected
     - Nothing is added to S6. ECO (a) adds one gate before the S1 operation
       registers (691.7 ps of slack) and one flop behind `ing_mirror`
       (412.8 ps). ECO (b) branches off the epoch manager's advance compare.
       Its endpoints keep 160.7 ps (count of advances) and 218.7 ps
       (SWEEP_OVERRUN), more than the base's own epoch register on the same
       compare (137.1 ps).
     - None.
     - Setup slack at SS on each ECO's routed database in its sign-off.

Four-row derivative
-------------------

The four-row derivative (Astern-CMS design specification, Four-row
derivative) was reviewed by reading, against the requirements and the
measured base, for faults against the budgets. The outline, tile row, hash
and control fill, pin pitch, feed points, IR drop, macro clock lead, chain
lengths, die goal and latency were found sound with the figures of the plan.
The two findings lie in the cell ceiling and the depth of the north band.

.. list-table::
   :header-rows: 1
   :widths: 6 20 9 25 20 20

   * - Id
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-18
     - The cell ceiling was not twice the estimate.
     - minor
     - The estimate is 25,700 placed cells at four rows, so twice it is
       51,400, and the limit read 52,000.
     - The derivative's locked limits set the ceiling to 51,400.
     - Sign-off's `size` check on the derivative's release run, which counts
       20,263 cells, buffers and ties aside, against the 51,400 of the locked
       limits, from which it allows up to 77,100 (run record R029).
   * - DR-19
     - The north band was counted too deep.
     - minor
     - A tile is 68.16 um tall, two macros of 33.6 um and the 0.96 um
       between them, as in the base (135.0 - 68.16 = 66.8 um). The
       derivative's band was counted from the 67.2 um of the macros alone.
       At the estimated core height of 111.1 um it is 42.9 um deep, so hash
       bands of 33.6 um at the base's fill and a top strip of 10 um overrun
       it by 0.7 um.
     - Hash bands of 33.0 um, which each row's hash of 609.9 um2 fills to
       50%, and a top strip of 9.0 um, in the band of
       110.16 - 68.16 = 42.0 um on the site grid.
     - The derivative's floorplan check (`make r4-check-floorplan`: outline,
       utilization, aspect, tile row and channels, a hash band for each row,
       pins in the middle 130 um), and the congestion map of its placement
       (run R024: 23.29% of tracks used, 6 tracks of overflow, no cell of the
       channels or hash bands over 100%, the fullest in the top strip and
       over the outer macros on M6). The check finds each hash band but does
       not measure its depth or the top strip, which the congestion map
       covers.

Low-power implementation
------------------------

The low-power implementation (Astern-CMS design specification, Low-power
implementation) changes the RTL, so it was reviewed once by reading, against
the requirements, the RTL and sign-off's instance power table of the base
layout, for faults against the budgets and at limits, errors and mode
changes. DR-1 holds for it as for the base: `make lp-check-clock` puts its
48 macro clock pins 47.7 to 54.2 ps ahead of the mean flop at SS and 28.0 to
43.0 ps at FF (run R034).

.. list-table::
   :header-rows: 1
   :widths: 6 20 9 25 20 20

   * - Id
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-20
     - Isolating the write data at its source breaks the hash and the other
       registers.
     - serious
     - `s0_key[63:32]` is also a third of every flow key, so holding it still
       except on register writes makes each row's index ignore key bits 63:32.
       Gating `write_data` in `cms_regs` with the matrix strobe also zeroes
       EPOCH_LEN, THRESHOLD and the write echo, so after a THRESHOLD write
       every packet is flagged heavy, and an EPOCH_LEN write of 0 advances the
       epoch on every tick.
     - Only the matrix branch (`hash_data`) is gated, by the matrix write
       strobe `hash_write`, behind the split, and the reset value is loaded
       after the gate. The level's configuration package sets
       `GATE_MATRIX_DATA`, which the base's and the derivative's leave at 0.
     - The locked bench on the low-power RTL and on its synthesized and routed
       netlists, in sign-off's bench and gate simulation (run R034: all 11
       runs pass on each). The equivalence proof with a faulty copy that
       gates the threshold's data by the matrix strobe, which `make
       check-lp-equiv-fault` must see rejected at the threshold register
       (run R031).
   * - DR-21
     - The power budget did not close.
     - serious
     - The words' cone is 438 cells, but 119 of them (0.29 mW) also feed the
       hash keys of rows 3 to 5 and the threshold, so isolation recovers about
       2.7 mW, not 3.0. The shift paths' hold buffers draw 0.03 mW and the
       logic's leakage 0.04 mW, so the layout levers that the specification
       named left most of the 3.5 mW unaccounted.
     - The budget is restated: about 2.7 mW from isolation and at least
       0.8 mW from the clock tree (upper tree 1.33 mW, leaf buffers) and drive
       strengths (263 SDFHx2 at 0.82 mW, 48 ICGx8DC at 0.30 mW).
     - Power by class and unit at the tree stage (`make lp-stage-power
       STAGE=cts`) and after routing (`make lp-power-report`) in runs R033 and
       R034, against the base's. The gate took 3.19 mW, 1.65 mW of it from
       the words and 1.15 mW from the repair buffers of their data (run R033).
       The macro clock taps (run R033) and the ICGx4 bank gates (run R034)
       took 0.42 mW more, to 91.88 mW.
   * - DR-22
     - Fewer hold buffers would spend the hold margin kept for the chip top.
     - serious
     - Hold at FF is +9.8 ps in the base, kept for a top's flat timing, which
       reads it 4 to 6 ps worse. Run R021 with 989 hold buffers left +4.9 ps.
       The shift-path buffers that the specification named draw 0.03 mW, and
       a tree with fewer levels raises skew along the chains.
     - Hold repair is not a lever. The base's hold margin is kept, with a
       locked goal of at least 9 ps of hold.
     - Sign-off's hold goal at FF in both modes: +10.7 ps in run R034, with
       hold repaired to a margin of 12 ps, since 10 ps left +8.95 ps.
   * - DR-23
     - The power goal was not tied to the workload.
     - serious
     - The goal locked only `power_mw`. A window (`from_ns`, `to_ns`) or
       another run named in the level's own configuration would meet 92.0 mW
       with no recovery.
     - The workload run is locked, and a goal holds its length at 30,000 ns or
       more (the base's is 30,136 ns). The design file keeps the base's runs
       and plusargs.
     - Sign-off's goals on the level's release run (run R036): `workload_ns`
       of at least 30,000 and `power_mw` of at most 92.0. Run R034 gave
       30,136 ns and 91.88 mW.
   * - DR-24
     - The equivalence proof rested on a wrong reason.
     - serious
     - With clock gates read as enables, each word's next state
       (enable ? D : Q) is unchanged by the gate, so a register-paired proof
       decides the change. An output proof in one direction would not show
       that the two designs are equal.
     - The proof is register by register, with clock gates read as enables,
       and the faulty copy must be rejected.
     - `make check-lp-equiv` and `make check-lp-equiv-fault`, in CI and in
       `make signoff` (run R031).
   * - DR-25
     - Small figures were off, and the frozen table had a gap.
     - minor
     - The other logic is 22,608 cells, not 27,200. A port's gated clock
       pulse is two edges, so the macros see about 3.8 edges a row and cycle.
       The `[frozen]` table of the sign-off configuration has no item for
       macro places or the grid.
     - Figures corrected. The project's floorplan check compares the macro
       places and the grid with the base's.
     - `make lp-check-floorplan`, which compares the placed DEF with the
       base's (`FLOORPLAN_REFERENCE`): macros by name, master, place,
       orientation and status, the VDD and VSS wiring, rows, tracks and die
       area. It found no difference in run R034, and the release run R036
       repeats it. `make lp-check-floorplan-reference-fault` sees it fail on
       a macro moved by one site and a grid stripe moved by one track.

Low-power stepping
------------------

The stepping of the low-power part (Astern-CMS design specification,
Low-power stepping) applies ECO (b) to the routed low-power database and then
ECO (a) to the first stage's. Its plan was reviewed by reading, against the
requirements (item 7), the low-power layout and its chains, the revisions'
patches and benches, and the equivalence runs of release 1.4 (run R031). DR-1
holds for both stages as for the level: `make eco-own-lp_b` and
`make eco-own-lp_ab` put the 48 macro clock pins 47.8 to 54.2 ps ahead of the
mean flop at SS and 28.0 to 43.0 ps at FF (runs R037 and R038).

.. list-table::
   :header-rows: 1
   :widths: 6 20 9 25 20 20

   * - Id
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-26
     - Fault cases bounded in steps cannot fail.
     - serious
     - No trace that shows a difference at a port is shorter than the clear
       pass of 512 cycles after reset. The checker finds such traces only in
       the part of its search that a step budget leaves out, so a fault case
       bounded in steps ends with no answer and fails in every stage.
     - Passing proofs are bounded in steps, and every fault case has a wall
       budget alone and runs on two threads or more, which its target
       refuses to go under.
     - `make eco-equiv-fault-lp_b` (NOT-EQUIVALENT at `egr_rdata[0]`, frame
       3,940 to 5,060 in 63 to 71 s on four threads and 14,249 in 253 to 274 s
       on two) and `make eco-equiv-fault-lp_ab` (a bank's write pin in frame
       1,068 or 1,069 in 38 to 51 s), in CI and in `make signoff` (run R039).
   * - DR-27
     - The second stage's RTL proof had the wrong reference.
     - serious
     - Against the low-power RTL with both changes held off, a merged patch
       that drops the sweeper's `epoch_advance` connection, so that the
       overrun bit never sets, passes the proof, its netlist proof and both
       fault cases.
     - The second stage's RTL, with `ing_mirror` held at 0 and the overrun
       bit live, is proved equal to the first stage's RTL.
     - `make eco-equiv-lp_ab` (EQUIVALENT), its fault case with `ing_mirror`
       free, and `make eco-equiv-mutant-lp_ab`, in which the proof refuses
       the mutant with the connection dropped (no answer, since the reference
       reads the open input as unknown) and finds the difference at
       `egr_rdata[0]` on the mutant with the input tied low (run R039).
   * - DR-28
     - ECO (a)'s patches do not apply on top of ECO (b)'s.
     - serious
     - Both rewrite the same lines of `cms_sweep.sv` and `astern_cms.sv`,
       and both bench patches replace the random state, the watchdog test
       and the combined-run code, so `patch` stops on a reject and no bench
       holds both `overrun` and `mirror`.
     - The second stage has its own patch set (eco/lp_ab), written against
       the first stage's patched copy, with one merged model and bench whose
       mirror runs predict the overrun bit.
     - `make eco-src-lp_ab`, the merged model's 44 tests, and the second
       stage's bench with `overrun` and `mirror` at the revision bars in its
       sign-off (run R038).
   * - DR-29
     - The second stage breaks the chains' spread.
     - serious
     - The low-power chains on `core_clk` hold 1,298 or 1,299 flops. The
       first stage's five flops join chain 6 (1,304), and the mirror flop's
       nearest leaf is on chain 6 too, which would give 1,305 against 1,298,
       over the scan check's bound of 6.
     - Where the nearest leaf's chain would take the spread past the bound,
       a new flop joins the nearest flop of a chain that keeps it
       (`ECO_SCAN_SPREAD`). The mirror flop joins chain 1 on a leaf 45.4 um
       away.
     - `make eco-check-lp_ab` (chains 1,298 to 1,304) and the scan shift
       run of `make eco-own-lp_ab` through all eight chains (run R038).
   * - DR-30
     - The ECO's hold aim is too close to the hold goal.
     - minor
     - The ECO repair aims at 10 ps and accepts any hold of 0 or more after
       four rounds, so a new path can sign off at 9.0 ps or under.
     - Both stages repair hold with a margin of 12 ps on the changed nets
       alone, the nets that the change left as they were held dont_touch,
       and a stage fails when its extracted hold is under 10 ps
       (`ECO_HOLD_FLOOR`).
     - Each stage's log and sign-off's hold goal: the new paths' worst hold
       at FF is +18.2 ps in the first stage and +18.7 ps in the second, and
       the block's worst is the level's own +10.7 ps (runs R037 and R038).
       `make eco-hold-floor-fault`, in CI, sees the second stage stop under
       a floor of 12 ps.
   * - DR-31
     - The frozen table named no moved or resized cell.
     - minor
     - Sign-off's placement keep fails on any changed cell of the start
       database that `except` does not list, and the first stage moves a
       hold buffer.
     - Each stage's table names every new flop and every removed, moved or
       resized cell with its reason.
     - Each stage's sign-off (`frozen`, 9 of 9 items), and `make
       eco-cells-lp_ab`, which lists the cells added, resized or moved
       against each start (runs R037 and R038).
