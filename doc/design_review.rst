Design review
=============

The design plan was reviewed against the requirements before any design work,
by working concrete cases through it. A second review of the plan followed
later. Each finding below has its failing case, the fix or the reason for none,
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
       run R008 the 48 macro clock pins lead the mean flop by 49.5 to 59.8 ps
       at SS and 28.7 to 33.5 ps at FF. Hold slack at FF and SS on every macro
       input in sign-off, and the count of hold buffers in the run's record
       (R008: hold met at every corner, 228 of the 4,223 hold buffers drive
       macro inputs, the rest scan shift paths).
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
       cleared through the reset's synchronizer on the third `ref_clk` edge,
       so the assertion can lose one tick and never adds one.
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
