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
wait for `ing_ready`. The parser leaves at least one cycle in every 64 free
of updates and queries for the sweeper, and that cycle may still carry a
register packet.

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
     - Mirror flag. Not read by this revision.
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
     - estimate after this packet's own increment, heavy flag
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

Key bits 31:8 and 95:64 of a register packet are ignored. The fields of a
result that its packet does not produce are zero, so a register packet
returns `egr_estimate` = 0 and `egr_heavy` = 0, and an update or query
returns `egr_rdata` = 0.

Sketch function
---------------

The sketch has `NUM_ROWS` rows (6 in this revision) of 512 cells. A cell is
64 bits wide:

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

The sweeper rewrites every cell at least once in 12 epochs when `EPOCH_LEN`
is at least 380 and the parser leaves one cycle in every 64 free of updates
and queries. Smaller values are accepted for test, and then the guarantee
does not hold. A cell that is not rewritten within 15 epochs aliases its age,
and its counts are then cleared late.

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
     - 24:16 sweep index of the read's own slot, bit 0 reserved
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
more register stages. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Reset
     - Minimum length
     - Effect
   * - `core_rst_n` alone
     - 4 `core_clk` cycles
     - On the third `core_clk` edge after the assertion (the fourth when the
       assertion comes too close to the first edge for the synchronizer to
       settle), the pipeline is emptied,
       `ing_ready` and `egr_valid` fall, and every register returns to its
       reset value, epoch number and tick count included. Results already
       launched stay whole. The clear pass follows the release. Ticks that
       arrive during the reset are lost.
   * - `ref_rst_n` alone
     - 4 `ref_clk` cycles
     - Ticks continue on the first two `ref_clk` edges after the assertion.
       On the third edge the tick register is forced to 0, which gives that
       edge's tick if the register was 1 and loses it if it was 0, so the
       assertion can lose one tick and never adds one. No tick follows until
       the release. The first tick after the release comes on the fifth
       `ref_clk` edge. Packets flow without a break.
   * - Both
     - 4 cycles of each clock
     - As each reset alone. Ticks from the first two `ref_clk` edges after
       the assertion are counted when they reach the tick counter on or after
       the fifth `core_clk` edge after the release of `core_rst_n`, the edge
       on which the counter leaves its reset.

A packet accepted in the at most four cycles between the assertion of
`core_rst_n` and the reset reaching the pipeline is discarded and gives no
result. No packet is accepted while `ing_ready` is low, and none is dropped
while it is high.

Test mode
---------

With `scan_mode` high, both reset synchronizers are bypassed, so the reset
pins reach the registers directly. With `scan_en` high, the clock gates are
open and the eight scan chains shift, seven on `core_clk` and one on
`ref_clk`.
