Astern-CMS interface
====================

Astern-CMS takes one packet in every core clock cycle from the ingress parser
and returns one result for every accepted packet, in order, at a fixed latency
of 9 cycles. Update and query packets carry a 96-bit flow key and return the
sketch estimate for that key. Register packets write and read the
configuration in band and return their data through the same result path.

All behaviour below is stated in `core_clk` cycles. A packet is *accepted*
when `ing_valid` and `ing_ready` are both high at a rising edge of `core_clk`.
That edge is the packet's sampling edge, and its result is launched on the
ninth rising edge after it. There is no back-pressure: a packet presented
while `ing_ready` is low is dropped and gives no result, so the parser must
wait for `ing_ready`. The parser leaves at least one cycle in any 64
consecutive cycles free of updates and queries for the sweeper, and that cycle
may still carry a register packet.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 8 65

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - `ing_valid`
     - in
     - 1
     - core
     - A packet is presented in this cycle.
   * - `ing_key`
     - in
     - 96
     - core
     - Flow key (update, query), or register address and write data.
   * - `ing_handle`
     - in
     - 16
     - core
     - Returned unchanged with the result.
   * - `ing_type`
     - in
     - 2
     - core
     - Packet type (see the packet formats).
   * - `ing_mirror`
     - in
     - 1
     - core
     - Mirror flag. Not read by this revision. ECO (a) reads it (see
       Revisions), and so does the second stage of the low-power stepping.
   * - `ing_ready`
     - out
     - 1
     - core
     - Registered level. Low during a core reset and the clear pass after it.
   * - `egr_valid`
     - out
     - 1
     - core
     - A result is presented in this cycle.
   * - `egr_handle`
     - out
     - 16
     - core
     - Handle of the packet.
   * - `egr_estimate`
     - out
     - 17
     - core
     - Estimate of an update or query.
   * - `egr_heavy`
     - out
     - 1
     - core
     - Estimate at or above the heavy-hitter threshold.
   * - `egr_rdata`
     - out
     - 32
     - core
     - Register data of a register packet.
   * - `core_clk`
     - in
     - 1
     -
     - Core clock, 1.125 GHz.
   * - `ref_clk`
     - in
     - 1
     -
     - Time reference, 156.25 MHz, asynchronous to `core_clk`.
   * - `core_rst_n`
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously.
   * - `ref_rst_n`
     - in
     - 1
     - async
     - Time-reference reset, active low, asserted asynchronously.
   * - `scan_en`
     - in
     - 1
     -
     - Scan shift enable. Held low in functional operation.
   * - `scan_mode`
     - in
     - 1
     -
     - Test mode. Held low in functional operation.
   * - `scan_in`
     - in
     - 8
     -
     - Scan chain inputs.
   * - `scan_out`
     - out
     - 8
     -
     - Scan chain outputs.

Every egress output is driven from a register. All egress outputs other than
`egr_valid` are zero in a cycle in which `egr_valid` is low.

Packet formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - `ing_type`
     - Packet
     - Fields in `ing_key`
     - Result
   * - 0
     - update
     - flow key, all 96 bits
     - estimate after this packet's own increment, heavy flag (a mirrored
       update in ECO (a) has no increment, see Revisions)
   * - 1
     - query
     - flow key, all 96 bits
     - estimate, heavy flag, nothing written
   * - 2
     - register write
     - address in bits 7:0, write data in bits 63:32
     - the write data in `egr_rdata`
   * - 3
     - register read
     - address in bits 7:0
     - the register's value in `egr_rdata`

Key bits 31:8 and 95:64 of a register packet, and bits 63:32 of a register
read, are ignored. The fields of a result that its packet does not produce are
zero, so a register packet returns `egr_estimate` = 0 and `egr_heavy` = 0, and
an update or query returns `egr_rdata` = 0.

Sketch function
---------------

The sketch has `NUM_ROWS` rows (6 in the base and its revisions, 4 in the
four-row derivative) of 512 cells. A cell is 64 bits wide:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - tag
     - Epoch number (mod 16) of the last write
   * - 59:45
     - segment 3
     - Count of the epochs e with e mod 4 = 3
   * - 44:30
     - segment 2
     - Count of the epochs e with e mod 4 = 2
   * - 29:15
     - segment 1
     - Count of the epochs e with e mod 4 = 1
   * - 14:0
     - segment 0
     - Count of the epochs e with e mod 4 = 0

Row r maps a key to cell `index = H_r(key)`, a 9-bit value whose bit j is the
XOR over i of `key[i] AND M_r[j][i]`, for the row's 96x9 matrix `M_r`. Index
bits 8:7 select one of the row's four SRAM banks and bits 6:0 the word in it.

Each operation carries the epoch number E (4 bits) that it sampled. An
operation on a cell with tag T forms the age `a = (E - T) mod 16` and clears
segments `(T + k) mod 4` for k = 1 to `min(a, 4)`. Then:

- an update adds one to segment `E mod 4`, holding it at 32767 once it has
  reached that value, and writes the cell back with tag E;
- a query changes nothing in the sketch;
- a sweep writes the cleared cell back with tag E;
- a clear writes a cell of zero segments with tag E.

The window count of a row is the sum of the four cleared (and, for an update,
incremented) segments, at most 131068. The estimate is the smallest window
count over the rows, and `egr_heavy` is 1 when the estimate is at or above
the heavy-hitter threshold in force for the packet.

Operations on the sketch take effect in the order in which their packets were
accepted, exactly as if each one completed before the next one started. In
particular a packet that reaches the same cell as an update, sweep or clear
one to four cycles ahead of it sees that operation's result, and a query has
no effect on any later operation.

Epochs and ticks
----------------

`ref_clk` drives the tick: each rising edge of `ref_clk` outside a time-reference
reset is one tick. The epoch number advances by one (mod 16) when the count of
ticks since the last advance reaches `EPOCH_LEN`; a value of 0 acts as 1.

A tick reaches the core through a three-stage synchronizer. Take the first
rising edge of `core_clk` strictly after the `ref_clk` edge as edge 1. The tick
counter and the epoch number change on edge 4. An update or query samples the
epoch number in the cycle after its sampling edge, so a packet accepted on
edge 4 or later uses the new epoch.

The sweeper rewrites every cell at least once in 12 epochs when `EPOCH_LEN` is
at least 380 and the parser leaves at least one cycle in any 64 consecutive
cycles free of updates and queries. Smaller values are accepted for test, and
then the guarantee does not hold. A cell that is not rewritten within 15
epochs aliases its age, and its counts are then cleared late.

Sweeper and clear pass
----------------------

The sweeper owns a 9-bit sweep index. In every cycle after the clear pass whose
packet slot holds no accepted update or query (no packet, a dropped packet, or
a register packet), it issues a sweep of the cell at the sweep index in every
row, as if that sweep had been accepted on the same edge, and then increments
the index (mod 512). A sweep produces no result. A register packet and a sweep
can therefore share one cycle.

After a core reset the sweeper issues a clear of cells 0, 1, ..., 511 in 512
consecutive slots, with `ing_ready` low. Counting the first `core_clk` edge
after the release of `core_rst_n` as edge 1, the clear of cell i takes the
slot of edge 4 + i, and `ing_ready` rises on edge 516. The slot of edge 516
carries no packet, because `ing_ready` was low before it, so the sweeper uses
it for cell 0. The first packet can be accepted on edge 517, and the sweep
index is then 1. With `scan_mode` high the reset synchronizers are bypassed;
counting the last edge before the release as edge 0, the clear of cell i then
takes the slot of edge i and `ing_ready` rises on edge 512.

Register map
------------

Register packets address 32-bit words. Unlisted addresses read as zero and
ignore writes, and so do the hash words of rows at or above `NUM_ROWS`.
Writes to read-only registers are ignored. Reserved bits read as zero.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 24 40

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x434D53nn
     - 31:8 0x434D53, 7:0 `NUM_ROWS`
   * - 0x01
     - STATUS
     - RO
     - 0x00000000
     - 24:16 sweep index of the read's own slot, bit 0 reserved (bit 0 is
       SWEEP_OVERRUN in ECO (b) and in the low-power stepping, see
       Revisions and Low-power stepping)
   * - 0x02
     - EPOCH
     - RO
     - 0x00000000
     - 3:0 current epoch number
   * - 0x03
     - EPOCH_LEN
     - RW
     - 0x00000200
     - 15:0 ticks per epoch
   * - 0x04
     - THRESHOLD
     - RW
     - 0x0001FFFF
     - 16:0 heavy-hitter threshold
   * - 0x20 + 0x20 r + w
     - HASH r.w
     - RW
     - see below
     - word w (0 to 26) of row r's matrix

Hash word w = 3j + k (j = 0 to 8, k = 0 to 2) holds `M_r[j][32k + 31 : 32k]`,
bit b of the word being `M_r[j][32k + b]`.

The reset value of the matrices comes from an integer mix, so that the sketch
hashes usefully before software programs it. Word w of row r resets to
`f(0x9E3779B9 * (27 r + w + 1))`, all arithmetic mod 2^32, where `f(s)` is
`s ^= s >> 16`, `s *= 0x85EBCA6B`, `s ^= s >> 13`, `s *= 0xC2B2AE35`,
`s ^= s >> 16`. The multiplies keep the rows free of any common linear
relation, which a linear generator would give them. Software is
expected to program its own independent matrices.

The reset value of THRESHOLD lies above every estimate, so `egr_heavy` stays
low until software lowers it.

Ordering of register packets
----------------------------

A register packet is executed in the cycle after its sampling edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write, then any packet behind it
     - The packet behind sees the new value (hash, threshold, read data).
   * - Packet ahead of a write
     - Sees the old value, even where it is used later in the pipeline.
   * - THRESHOLD write between updates (the flag compare is made at the end
       of the pipeline)
     - Each packet is compared with the threshold in force when it was
       accepted. The compare uses its own copy of THRESHOLD, which the write
       loads as it leaves the pipeline.
   * - Read of a register written by a packet ahead
     - Returns the new value.
   * - Write of EPOCH_LEN
     - Used for every tick counted after the edge that executes the write,
       which is one edge after the packet's sampling edge. A count already at
       or past the new value advances the epoch on the next tick.
   * - Register packet and a sweep in one cycle
     - Both proceed. The register packet gives its result and the sweep none.

Resets
------

`core_rst_n` and `ref_rst_n` are asserted asynchronously and released
synchronously, each through a synchronizer in its own domain followed by two
more register stages. Both clocks must run while a reset is asserted. Both
resets must be asserted after power-up, each for its minimum length with both
clocks running.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Reset
     - Minimum length
     - Effect
   * - `core_rst_n` alone
     - 4 `core_clk` cycles
     - On the third or the fourth `core_clk` edge after the assertion (the
       fourth when the assertion reaches the first register stage after the
       synchronizer too late for the first edge), the pipeline is emptied,
       `ing_ready` and `egr_valid` fall, and every register returns to its
       reset value, epoch number and tick count included. Results already
       launched stay whole. The clear pass follows the release. Ticks that
       arrive during the reset are lost.
   * - `ref_rst_n` alone
     - 4 `ref_clk` cycles
     - The tick register is forced to 0 on the third or the fourth `ref_clk`
       edge after the assertion (the fourth when the assertion reaches the
       first register stage after the synchronizer too late for the first
       edge), and the edges before it still tick. That edge gives its tick if
       the register was 1 and loses it if it was 0, so the assertion can lose
       one tick and never adds one. No tick follows until the release. The
       first tick after the release comes on the fifth `ref_clk` edge.
       Packets flow without a break.
   * - Both
     - 4 cycles of each clock
     - As each reset alone. Ticks from the `ref_clk` edges before the one
       that forces the tick register, and that edge's tick when it gives one,
       are counted when they reach the tick counter on or after the fifth
       `core_clk` edge after the release of `core_rst_n`, the edge on which
       the counter leaves its reset.

A packet accepted between the assertion of `core_rst_n` and the edge on which
the reset takes effect, that edge included, is discarded and gives no result,
so up to four accepted packets are discarded. No packet is accepted while
`ing_ready` is low, and none is dropped while it is high.

Test mode
---------

With `scan_mode` high, both reset synchronizers are bypassed, so the reset
pins reach the registers directly. With `scan_en` high, the clock gates are
open and the eight scan chains shift, seven on `core_clk` and one on
`ref_clk`. Both clocks run at 10 ns in test. `scan_mode` stays steady during
a test. `scan_en` changes between the last shift edge and the capture edge
and back, at the port no earlier than the block's mean `core_clk` arrival
after an edge and at most 4 ns after it, so that every scan flop and clock
gate sees the new value before the next edge (Astern-CMS integration notes,
Port budgets).

Revisions
---------

Two functional revisions follow the netlist freeze, each built from the base
on its own: ECO (a) returns an estimate without an increment for a mirrored
update, and ECO (b) adds a sticky sweep-overrun bit to STATUS. No revision
of the base holds both changes (the low-power stepping does). Everything that
the sections above state holds for each revision except where this section
says otherwise. With `ing_mirror` held low, ECO (a) behaves at its ports as
the base does, and ECO (b) differs from the base only in STATUS bit 0.

The ID word is the same in the base and in both revisions (0x434D5306 at six
rows). The ID register has no revision field, since bits 31:8 hold a fixed
code and bits 7:0 the row count, so the register map does not show which
revision a block is.

Mirror without increment (ECO a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ECO (a) `ing_mirror` is sampled with the rest of the packet on its
sampling edge, and it is ignored in a cycle without an accepted packet. An
update with `ing_mirror` high (a mirrored update) is carried out as a query
of its key. It returns the estimate and `egr_heavy` that a query of the same
key accepted on the same edge would return, compared with the threshold in
force for it, and it writes no cell.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Packet with `ing_mirror` high
     - Effect in ECO (a)
   * - update
     - Estimate and heavy flag of a query of the key, `egr_rdata` = 0. No
       row is incremented and no cell is written.
   * - query
     - As with the flag low.
   * - register write
     - As with the flag low. The register is written and the write data is
       returned.
   * - register read
     - As with the flag low.

A mirrored update is still an update packet for the sweeper. It takes the
sketch slot of its cycle, so no sweep is issued in that slot, and the cycle in
any 64 consecutive cycles that the parser leaves to the sweeper must be free
of mirrored updates too. Latency, throughput and the order of results are
those of the base.

The ordering rule of Sketch function holds with a mirrored update in the
place of a query. A mirrored update sees the result of every update, sweep
and clear accepted ahead of it, at every distance, and no later operation
sees it. An operation one to four cycles behind a mirrored update of the same
cell therefore takes the cell from the newest update, sweep or clear ahead of
itself, and passes over the mirrored update as it passes over a query. A
sweep of the cell follows the same rule on either side of the mirrored
update.

Inside each row a mirrored update must behave as a query from decode on, in
three places: the loop does not increment, the result register is not written
to the bank, and the index compare in S5 of the operations behind it does
not count it as a writing operation (Astern-CMS design specification,
Forwarding). Suppressing the increment alone is not enough. The cell would
then be written back with the packet's epoch as its tag, which refreshes the
tag and changes the counts that a later access finds in a cell last written
16 or more epochs earlier.

In the example below each of a key's cells holds tag E and a window count
of 5, the epoch stays E, THRESHOLD is 7 and no other packet reaches these
cells. Each result leaves on the ninth edge after its packet's sampling edge.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 12 10 18

   * - Accepted
     - Packet
     - Cell taken from
     - Estimate
     - Heavy
     - Written
   * - edge t
     - update
     - bank read
     - 6
     - 0
     - 6, on edge t + 7
   * - edge t + 1
     - mirrored update
     - update of edge t (distance 1)
     - 6
     - 0
     - nothing
   * - edge t + 2
     - update
     - update of edge t (distance 2), the mirrored update at distance 1
       passed over
     - 7
     - 1
     - 7, on edge t + 9
   * - edge t + 3
     - mirrored update
     - update of edge t + 2 (distance 1)
     - 7
     - 1
     - nothing
   * - edge t + 6
     - query
     - bank read after the write of the update of edge t + 2 (distance 4),
       the mirrored update at distance 3 passed over
     - 7
     - 1
     - nothing

The base, which does not read the flag, returns 6, 7, 8, 9 and 9 for the
same packets.

Verification of ECO (a) covers the following cases.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Expected outcome
   * - A mirrored update at distances 1 to 4 ahead of and behind an update
       of the same cell, with the shared cell in each row alone (keys that
       meet in that row only) and in every row (the same key)
     - Every result as the model gives it with the mirrored update taken as
       a query. A later query of the cell shows no increment from it.
   * - The same against a query, and against a sweep of the same cell
     - As above.
   * - Update, mirrored update and update of one cell at distance 1 each,
       and a mirrored update between two updates at distances 1 and 2, 2
       and 1, 1 and 3, 3 and 1
     - The second update takes the cell from the first, as in the example.
   * - A mirrored update of a cell last written 14 epochs earlier, then a
       query of it three epochs later (short EPOCH_LEN, cell away from the
       sweep index)
     - The query ages the cell from its old tag, which shows that the
       mirrored update wrote nothing.
   * - Mirrored updates of a saturated segment and of a flow at the
       threshold, with a THRESHOLD write one cycle ahead and one behind
     - Estimate and flag of a query.
   * - `ing_mirror` high on queries and on writes and reads of every
       register
     - Results and register contents as with the flag low.
   * - `ing_mirror` high with `ing_valid` low, and on a packet offered
       while `ing_ready` is low
     - No effect.
   * - The sustained workload with a quarter of its updates mirrored
     - `FIGURE pkts_per_kcycle` of 1000, a latency of 9 on every result,
       and no sweep in a slot that holds a mirrored update.
   * - Every base run with `ing_mirror` low, and again with it high on
       every query and register packet
     - Passes unchanged.

Sweep-overrun status (ECO b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ECO (b) STATUS bit 0 is SWEEP_OVERRUN. It is set when a sweep pass spans
more than 12 epochs, which means that the sweeper has missed the rewrite
interval of Epochs and ticks, and it stays set until it is cleared.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 12 42

   * - Bits
     - Field
     - Access
     - Reset value
     - Meaning
   * - 31:25
     - reserved
     - RO
     - 0
     -
   * - 24:16
     - sweep index
     - RO
     - 0
     - As in the base
   * - 15:1
     - reserved
     - RO
     - 0
     -
   * - 0
     - SWEEP_OVERRUN
     - RO, write one to clear
     - 0
     - A sweep pass has spanned more than 12 epochs

A sweep pass starts in a slot that issues a sweep of cell 0 and ends in the
next slot that issues a sweep of cell 0, which starts the following pass. A
pass therefore holds the sweeps of cells 0 to 511 and the slots up to the
next sweep of cell 0, and consecutive passes leave no gap between them.
Clears are not sweeps, so the clear pass after a core reset is not measured,
and the first pass after a core reset starts with the sweep of cell 0 in the
slot of edge 516 (see Sweeper and clear pass).

A pass that starts in the slot of edge s and ends in the slot of edge s'
spans n epochs, n being the number of epoch advances on the edges after s up
to and including s'. The sweep in the slot of edge s' already uses the epoch
of an advance on edge s' (see Epochs and ticks), so n is the number of epochs
between two rewrites of cell 0 by the sweeper, counted without the wrap of
the epoch number at 16. An advance on edge s' + 1 belongs to the following
pass. SWEEP_OVERRUN is set on the edge of the 13th advance of a pass, which
may come before the pass ends. Further advances in the same pass do not set
it again.

Advances are counted from the epoch number, not from ticks. A write of
EPOCH_LEN during a pass changes only when later advances come, and an advance
that the write brings forward is counted like any other. The pass is not
restarted. A time-reference reset stops the ticks, so no advance is counted
while it lasts, and the pass, its count and the bit carry on through it. A
core reset clears the count and the bit on the edge on which it empties the
pipeline. No epoch can advance between that edge and the first pass, because
EPOCH_LEN and the tick count are at their reset values, and 512 ticks take
about 3,700 core cycles, far more than the 516 from the release to the first
pass.

With EPOCH_LEN at 380 or more and at least one cycle in any 64 consecutive
cycles left to the sweeper, a pass lasts at most 512 x 64 = 32,768 cycles
(29.13 us) and spans at most 12 epochs, so the bit is never set. At the reset
value of 512 a pass spans at most 9 epochs.

In the example below a pass starts in the slot of edge s in epoch 5, and the
epochs advance on edges a1 < a2 < ... before the next sweep of cell 0.

.. list-table::
   :header-rows: 1
   :widths: 14 50 16 20

   * - Edge
     - Event
     - Advances in the pass
     - SWEEP_OVERRUN after the edge
   * - s
     - sweep of cell 0 in epoch 5, the pass starts
     - 0
     - 0
   * - a1
     - epoch 5 to 6
     - 1
     - 0
   * - a12
     - epoch 0 to 1 (16 to 17)
     - 12
     - 0
   * - a13
     - epoch 1 to 2
     - 13
     - 1
   * - s' after a13
     - next sweep of cell 0, the next pass starts
     - 0
     - 1

A read of STATUS accepted on edge a13 - 1 returns bit 0 as 0, and one
accepted on edge a13 returns it as 1. If the slot of edge a13 itself issues
the next sweep of cell 0, that sweep uses epoch 2, the pass has spanned 13
epochs and the bit is set on edge a13 as well. If the next sweep of cell 0
comes in a slot from edge a12 to edge a13 - 1, the pass has spanned 12
epochs, the bit stays 0, and the advance on edge a13 is the first of the
following pass.

A write to STATUS with bit 0 of its data at 1 clears SWEEP_OVERRUN on the
edge that executes the write, one edge after its sampling edge. A write with
bit 0 at 0 leaves the bit as it is, the other data bits are ignored, and the
write returns its data in `egr_rdata` as every write does. A read never
clears the bit, and a time-reference reset leaves it. Write one to clear lets
software clear the event that it has seen without a read-modify-write of
STATUS, a write of zero is harmless, and the event is not lost to a read made
for another purpose, as it would be with a clear on read. A core reset also
clears the bit, but it clears the sketch with it.

When the edge that executes a clearing write is also the edge of the 13th
advance of a pass, the bit is 1 after that edge. The set wins because the
writer cannot have seen this event: every read that it made before the write
returned the bit as it stood before the set. After a clear the bit stays 0
until a pass again reaches its 13th advance, so a clear made in a pass that
has already reached it holds until a later pass does.

A read of STATUS accepted on edge t returns bit 0 as it stands after edge t,
which is where it also takes the sweep index. It shows a set on edge t or
earlier and a clearing write accepted on edge t - 1 or earlier, and its
result leaves on edge t + 9.

The bit measures the rewrite interval of cell 0 only. The interval of any
other cell straddles two passes and is not measured itself. With EPOCH_LEN
below 380, or with fewer sweep slots than the parser's rule gives, it can
exceed 12 epochs while neither pass does, when the sweep slots thin out late
in one pass and early in the next. The bit then stays 0.

Verification of ECO (b) covers the following cases.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Expected outcome
   * - Full traffic (63 updates or queries and a register read in every 64
       cycles) with EPOCH_LEN 32
     - Set on the edge of the 13th advance of the first pass to reach 13.
       Reads accepted before that edge return 0 and reads from it on
       return 1.
   * - Passes that span exactly 12 epochs, and exactly 13 with the 13th
       advance on the edge of the slot that sweeps cell 0 and on the edge
       after it
     - 12 epochs: stays 0. 13th advance on that edge: set on it. 13th
       advance one edge later: stays 0, and the advance counts in the next
       pass.
   * - Full traffic with EPOCH_LEN 512, and with 380, for at least three
       passes each
     - Never set.
   * - EPOCH_LEN 16, sweep slots in every cycle for cells 0 to 255 and in
       every fourth cycle for cells 256 to 511 in one pass, and the reverse in
       the next. Three updates of cell 256 of every row in the slots after its
       sweep in the first pass, and a query of it 18 epochs later
     - Stays 0 through both passes. The query returns 3 (Sketch function), as
       cell 256 goes more than 15 epochs between its sweeps, although none of
       the updates lies in the window.
   * - A set, then EPOCH_LEN 512 for two more passes with reads of STATUS
     - Stays 1.
   * - STATUS writes of 0x00000001 and 0xFFFFFFFF, each followed at distance
       1 by a read
     - Bit 0 reads 0, the sweep index field is unaffected and the write
       returns its data.
   * - STATUS writes with bit 0 at 0, writes of every other address, reads
     - Bit unchanged.
   * - A clearing write executed on the set edge, and one executed one edge
       later
     - Stays 1, and is cleared.
   * - A clearing write in a pass that has already reached 13 advances
     - 0 until a later pass reaches its 13th advance.
   * - An EPOCH_LEN write in a pass that lowers it below the current tick
       count
     - The advance on the next tick is counted and the pass goes on.
   * - Core reset with the bit set, and in a pass with 12 advances
     - 0 from the edge on which `ing_ready` falls and at the first read after
       the clear pass. The first pass counts from the slot of edge 516.
   * - Time-reference reset alone after 7 advances of a pass, then 6 more
       advances after its release
     - The bit and the count are kept through the reset, and the bit is set
       on the 13th advance.
   * - Both resets together with the bit set
     - As a core reset.
   * - Every base run with STATUS bit 0 masked in every compare
     - Passes unchanged.

Metal-only ECO (a)
~~~~~~~~~~~~~~~~~~

ECO (a) is also built as a change of the base's metal and via masks alone, for
silicon whose base layers are already made. The metal-only revision behaves at
its ports and registers exactly as ECO (a) does, with the same latency, ID
word and reset values, and it is verified with ECO (a)'s testbench. Its
netlist differs from ECO (a)'s only in how the mirror flag is built: the flag
register is a spare scan flop of the base that keeps its spare name
(`spare_decoder_sdfhx1_0`), and it sits in scan chain 6 ahead of
`u_egress.egr_rdata_q[17]`, so that chain 6 holds 1300 flops. The Astern-CMS design
specification, ECO readiness, lists the spares and masks that the change uses.

Four-row derivative
-------------------

The four-row derivative is the base at four rows, for a lower-cost part.
Everything that the sections before Revisions state holds for it with
`NUM_ROWS` at 4, and its ports, clocks, resets, test mode, packet formats and
ordering rules are those of the base. Neither revision is part of it.
`ing_mirror` is not read, and STATUS bit 0 is reserved.

The estimate is the smallest window count over rows 0 to 3. The minimum is
found in the same two pipeline stages as at six rows (Astern-CMS design
specification, Four-row derivative), so the latency stays 9 cycles, and
`egr_heavy` is compared with the threshold in force for the packet as in the
base.

The register map differs from the base's only in the ID value and the hash
words of rows 4 and 5, which the derivative does not decode.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Address
     - Name
     - Base, six rows
     - Four-row derivative
   * - 0x00
     - ID
     - 0x434D5306, row count 6 in bits 7:0
     - 0x434D5304, row count 4 in bits 7:0
   * - 0x20 + 0x20 r + w, r = 0 to 3
     - HASH r.w
     - RW, word w of row r's matrix
     - As in the base, with the same reset values
   * - 0xA0 to 0xBA
     - HASH 4.w
     - RW, word w of row 4's matrix
     - Unmapped, reads 0 and ignores writes
   * - 0xC0 to 0xDA
     - HASH 5.w
     - RW, word w of row 5's matrix
     - Unmapped, reads 0 and ignores writes

A write to an address of row 4 or 5 still returns its write data in
`egr_rdata`, as every write does, and a write or read of one gives its result
9 cycles after its sampling edge, like any other register packet. Software
that reads the row count from ID and programs only rows 0 to `NUM_ROWS` - 1
runs unchanged on both blocks.

Low-power implementation
------------------------

The low-power implementation is the base at six rows with less power in its
logic. It changes nothing at the ports or in the register map, the ID word
(0x434D5306) and every reset value included, and everything that the
sections before Revisions state holds for it unchanged. Neither revision is
part of it, so `ing_mirror` is not read, and STATUS bit 0 is reserved. Its
one RTL change holds the matrix words' write data at zero except on a matrix
write. Each word still loads the same value on the same edge as in the base,
so the HASH words read back as before. The timing at the ports differs from
the base's only in the clock arrival of the level's own tree, which the
integration notes give for each corner (Astern-CMS integration notes,
Low-power implementation).

Low-power stepping
------------------

The stepping of the low-power part adds the two revisions to the low-power
implementation in two stages, each built on the routed database of the one
before. The first stage, `astern_cms_lp_eco_b`, carries ECO (b) alone. The
second, `astern_cms_lp_eco_ab`, adds ECO (a) to the first and carries both.
Each stage behaves as the low-power implementation does, except where the
table below and the sections Mirror without increment (ECO a) and
Sweep-overrun status (ECO b) say otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Level
     - Changes
     - `ing_mirror`
     - STATUS bit 0
   * - `astern_cms_lp`
     - none
     - not read
     - reserved
   * - `astern_cms_lp_eco_b`
     - ECO (b)
     - not read
     - SWEEP_OVERRUN
   * - `astern_cms_lp_eco_ab`
     - ECO (a) and ECO (b)
     - mirror flag
     - SWEEP_OVERRUN

The register map of both stages is the low-power implementation's, with
STATUS (0x01) laid out as below. The ID word stays 0x434D5306 and every other
register and reset value is unchanged, so software cannot tell the stages
apart by a read.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 12 42

   * - Bits
     - Field
     - Access
     - Reset value
     - Meaning
   * - 31:25
     - reserved
     - RO
     - 0
     -
   * - 24:16
     - sweep index
     - RO
     - 0
     - Sweep index of the read's own slot
   * - 15:1
     - reserved
     - RO
     - 0
     -
   * - 0
     - SWEEP_OVERRUN
     - RO, write one to clear
     - 0
     - A sweep pass has spanned more than 12 epochs

SWEEP_OVERRUN is set on the edge of the 13th epoch advance of a sweep pass.
A write to STATUS with bit 0 of its data at 1 clears it on the edge that
executes the write, and a set on that same edge wins. A core reset also
clears it. A read and a time-reference reset leave it as it is.

In the second stage `ing_mirror` marks a mirrored update. The flag is sampled
with the packet on its sampling edge, and an update with the flag high
returns the estimate and heavy flag of a query of its key and writes no
cell. On queries and register packets the flag has no effect, so a STATUS
write with the flag high clears SWEEP_OVERRUN, and a STATUS read returns it,
as with the flag low. In the first stage the flag is not read.

The two changes meet only in the sweep slots. A mirrored update takes the
sketch slot of its cycle as an update does, so no sweep is issued in that
slot. A mirrored update in the slot where the sweep of cell 0 would come
therefore postpones the start of the next pass, and SWEEP_OVERRUN counts the
epochs of a pass with mirrored updates taken as updates. The cycle in any 64
consecutive cycles that the parser leaves to the sweeper must be free of
mirrored updates, so a pass still lasts at most 32,768 cycles and the bit is
never set with EPOCH_LEN at 380 or more. With `ing_mirror` held low the second
stage behaves at its ports as the first does.

Verification of the second stage covers the cases of ECO (a) and ECO (b)
and the following ones.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Expected outcome
   * - The ECO (b) cases of full traffic and of passes of exactly 12 and 13
       epochs, with mirrored updates in place of some of the updates
     - SWEEP_OVERRUN as with those updates unmirrored, and no increment
       from a mirrored update.
   * - Clearing writes and reads of STATUS with `ing_mirror` high
     - As with the flag low.
   * - Every run of the first stage with `ing_mirror` low
     - Passes unchanged.
