#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import sys

MASK32 = 0xFFFFFFFF
KEY_BITS = 96
INDEX_BITS = 9
CELLS = 512
SEGMENT_BITS = 15
SEGMENT_MAX = 32767
LATENCY = 9

UPDATE = 0
QUERY = 1
WRITE = 2
READ = 3
SWEEP = 4
CLEAR = 5

ID_PREFIX = 0x434D53
EPOCH_LEN_RESET = 0x200
THRESHOLD_RESET = 0x1FFFF
HASH_WORDS = 27
HASH_SEED = 0x9E3779B9
MIX_FIRST = 0x85EBCA6B
MIX_SECOND = 0xC2B2AE35

ADDR_ID = 0x00
ADDR_STATUS = 0x01
ADDR_EPOCH = 0x02
ADDR_EPOCH_LEN = 0x03
ADDR_THRESHOLD = 0x04

# edge after the release of core_rst_n, counted from 1, that carries the clear of cell 0;
# with scan_mode high the pin reaches the registers without the four reset stages
FIRST_CLEAR_EDGE = 5
FIRST_CLEAR_EDGE_SCAN = 1

# ticks: the counter changes on core edge 4 after a ref_clk edge, the tick register is
# forced to 0 on the third ref_clk edge after the assertion of ref_rst_n (the edge of a
# zero-delay simulation; the interface allows the fourth) and toggles again on the fifth
# after the release
TRANSFER_EDGES = 4
REF_ASSERT_EDGES = 3
REF_RELEASE_EDGES = 5


def mix(state):
    state ^= state >> 16
    state = (state * MIX_FIRST) & MASK32
    state ^= state >> 13
    state = (state * MIX_SECOND) & MASK32
    state ^= state >> 16
    return state


def hash_reset_words(row):
    return [mix((HASH_SEED * (HASH_WORDS * row + word + 1)) & MASK32) for word in range(HASH_WORDS)]


def hash_address(row, word):
    return 0x20 + 0x20 * row + word


def matrix_rows(words):
    return [words[3 * j] | (words[3 * j + 1] << 32) | (words[3 * j + 2] << 64)
            for j in range(INDEX_BITS)]


def row_index(rows, key):
    index = 0
    for j, mask in enumerate(rows):
        index |= (bin(key & mask).count("1") & 1) << j
    return index


def unpack(cell):
    return cell >> 60, [(cell >> (SEGMENT_BITS * s)) & SEGMENT_MAX for s in range(4)]


def pack(tag, segments):
    cell = (tag & 0xF) << 60
    for s, value in enumerate(segments):
        cell |= value << (SEGMENT_BITS * s)
    return cell


def access(cell, epoch, op):
    # the cell written back (None for a query) and the row's window count
    tag, segments = unpack(cell)
    age = (epoch - tag) % 16
    for k in range(1, min(age, 4) + 1):
        segments[(tag + k) % 4] = 0
    if op == UPDATE:
        segments[epoch % 4] = min(segments[epoch % 4] + 1, SEGMENT_MAX)
    elif op == CLEAR:
        segments = [0, 0, 0, 0]
    window = sum(segments)
    if op == QUERY:
        return None, window
    return pack(epoch, segments), window


class Sketch:
    # rows and registers in the order of accepted operations

    def __init__(self, num_rows):
        self.num_rows = num_rows
        self.reset()

    def reset(self):
        self.cells = [[0] * CELLS for _ in range(self.num_rows)]
        self.words = [hash_reset_words(r) for r in range(self.num_rows)]
        self.rows = [matrix_rows(w) for w in self.words]
        self.epoch_len = EPOCH_LEN_RESET
        self.threshold = THRESHOLD_RESET
        self.sweep_index = 0

    def index(self, row, key):
        return row_index(self.rows[row], key)

    def operate(self, op, key, epoch):
        estimate = None
        for r in range(self.num_rows):
            cell_index = self.index(r, key)
            written, window = access(self.cells[r][cell_index], epoch, op)
            if written is not None:
                self.cells[r][cell_index] = written
            estimate = window if estimate is None else min(estimate, window)
        return estimate

    def sweep(self, epoch, clear=False):
        for r in range(self.num_rows):
            written, _ = access(self.cells[r][self.sweep_index], epoch, CLEAR if clear else SWEEP)
            self.cells[r][self.sweep_index] = written
        self.sweep_index = (self.sweep_index + 1) % CELLS

    def read(self, address, epoch):
        if address == ADDR_ID:
            return (ID_PREFIX << 8) | self.num_rows
        if address == ADDR_STATUS:
            return self.sweep_index << 16
        if address == ADDR_EPOCH:
            return epoch
        if address == ADDR_EPOCH_LEN:
            return self.epoch_len
        if address == ADDR_THRESHOLD:
            return self.threshold
        row, word = divmod(address - 0x20, 0x20)
        if address >= 0x20 and row < self.num_rows and word < HASH_WORDS:
            return self.words[row][word]
        return 0

    def write(self, address, data):
        if address == ADDR_EPOCH_LEN:
            self.epoch_len = data & 0xFFFF
        elif address == ADDR_THRESHOLD:
            self.threshold = data & 0x1FFFF
        elif address >= 0x20:
            row, word = divmod(address - 0x20, 0x20)
            if row < self.num_rows and word < HASH_WORDS:
                self.words[row][word] = data & MASK32
                self.rows[row] = matrix_rows(self.words[row])


def edges_up_to(time_ps, first_edge_ps, period_ps):
    # count of core_clk rising edges at or before time_ps
    if time_ps < first_edge_ps:
        return 0
    return (time_ps - first_edge_ps) // period_ps + 1


def tick_edges(tick_times_ps, first_edge_ps, period_ps):
    # core edge on which each tick changes the tick counter
    return [edges_up_to(t, first_edge_ps, period_ps) + TRANSFER_EDGES for t in tick_times_ps]


class EpochCounter:
    def __init__(self):
        self.count = 0
        self.epoch = 0

    def tick(self, epoch_len):
        self.count += 1
        if self.count >= max(epoch_len, 1):
            self.count = 0
            self.epoch = (self.epoch + 1) % 16


def epochs_from_ticks(tick_times_ps, first_edge_ps, period_ps, epoch_len, edges):
    # epoch used by a packet accepted on each of the given core edges
    changes = collections.Counter(tick_edges(tick_times_ps, first_edge_ps, period_ps))
    counter = EpochCounter()
    result = []
    edge = 0
    for target in sorted(edges):
        while edge < target:
            edge += 1
            for _ in range(changes.get(edge, 0)):
                counter.tick(epoch_len)
        result.append(counter.epoch)
    return result


class Ticks:
    # ticks on their way from ref_clk edges to the core's tick counter

    def __init__(self):
        self.toggle = 0
        self.ref_state = "run"
        self.ref_edges = 0
        self.pending = collections.deque()
        self.counter = EpochCounter()
        self.resume_edge = 0

    def ref_edge(self, base):
        if self.ref_state == "run":
            self.toggle ^= 1
            self.pending.append(base + TRANSFER_EDGES)
        elif self.ref_state == "asserting":
            self.ref_edges += 1
            if self.ref_edges < REF_ASSERT_EDGES:
                self.toggle ^= 1
                self.pending.append(base + TRANSFER_EDGES)
            else:
                if self.toggle:
                    self.pending.append(base + TRANSFER_EDGES)
                self.toggle = 0
                self.ref_state = "held"
        elif self.ref_state == "releasing":
            self.ref_edges += 1
            if self.ref_edges >= REF_RELEASE_EDGES:
                self.toggle ^= 1
                self.pending.append(base + TRANSFER_EDGES)
                self.ref_state = "run"

    def ref_reset(self, level):
        self.ref_edges = 0
        self.ref_state = "releasing" if level else "asserting"

    def apply(self, edge, held, epoch_len):
        while self.pending and self.pending[0] <= edge:
            due = self.pending.popleft()
            if due < edge:
                continue
            if held and (self.resume_edge is None or edge < self.resume_edge):
                continue
            self.counter.tick(epoch_len)


@dataclasses.dataclass
class Expected:
    accepted: int
    handle: int
    estimate: int = 0
    heavy: int = 0
    rdata: int = 0
    kind: str = "exact"


class TraceError(Exception):
    pass


class Block:
    # cycle model of the block's ports, driven by a bench trace

    def __init__(self, header):
        self.period = header["core_period_ps"]
        self.first_edge = header["core_first_edge_ps"]
        self.ticks = Ticks()
        self.sketch = None
        self.edge = 0
        self.ready = 0
        self.previous_ready = 0
        self.core_reset_pin = 1
        self.scan_mode = 0
        self.first_clear_edge = FIRST_CLEAR_EDGE
        self.assert_base = None
        self.release_base = None
        self.state = "startup"
        self.sweeps_from = None
        self.sweep_index = 0
        self.len_for_ticks = EPOCH_LEN_RESET
        self.expected = {}
        self.errors = []
        self.results_checked = 0
        self.packets = 0
        self.sweeps = 0
        self.core_resets = 0

    def fail(self, message):
        self.errors.append(f"edge {self.edge}: {message}")

    def edges_before(self, time_ps):
        return edges_up_to(time_ps, self.first_edge, self.period)

    # ref_clk edges and reset pins

    def ref_edge(self, time_ps):
        self.ticks.ref_edge(self.edges_before(time_ps))

    def ref_reset(self, level, time_ps):
        self.ticks.ref_reset(level)

    def core_reset(self, level, time_ps):
        base = self.edges_before(time_ps)
        self.core_reset_pin = level
        if level == 0:
            self.assert_base = base
        else:
            self.release_base = base
            self.first_clear_edge = FIRST_CLEAR_EDGE_SCAN if self.scan_mode else FIRST_CLEAR_EDGE
            self.ticks.resume_edge = base + self.first_clear_edge

    # core_clk edges

    def enter_edge(self, edge, ready):
        self.edge = edge
        self.previous_ready = self.ready
        self.ready = ready
        if self.assert_base is not None:
            latest = self.assert_base + 3
            # at startup the outputs are not judged before the latest edge the reset may act on
            fell = self.previous_ready and not ready and self.state != "startup"
            if fell or edge >= latest:
                self.apply_core_reset(edge)
        if self.state == "reset" and self.core_reset_pin:
            self.state = "clear"
        since = None
        ready_edge = self.first_clear_edge + CELLS - 1
        if self.state == "clear":
            since = edge - self.release_base
            if ready:
                if since != ready_edge:
                    self.fail(f"ing_ready rose on edge {since} after the core reset release")
                self.state = "run"
                self.sweeps_from = edge
                self.sweep_index = 0
            elif since == ready_edge:
                self.fail(f"ing_ready still low on edge {ready_edge} after the core reset release")
        elif self.state == "reset" and ready:
            self.fail("ing_ready high during a core reset")
        elif self.state == "run" and not ready and self.assert_base is None:
            self.fail("ing_ready fell without a core reset")
        held = self.state in ("reset", "clear")
        self.ticks.apply(edge, held, self.len_for_ticks)
        if self.sketch is not None:
            self.len_for_ticks = self.sketch.epoch_len
            if since is not None and self.first_clear_edge <= since <= ready_edge:
                self.sketch.sweep_index = since - self.first_clear_edge
                self.sketch.sweep(self.ticks.counter.epoch, clear=True)

    def apply_core_reset(self, edge):
        self.assert_base = None
        self.release_base = None
        self.state = "reset"
        self.core_resets += 1
        self.len_for_ticks = EPOCH_LEN_RESET
        self.ticks.counter = EpochCounter()
        self.ticks.resume_edge = None
        for launch in [e for e in self.expected if e >= edge]:
            del self.expected[launch]
        if self.sketch is not None:
            self.sketch.reset()

    def packet(self, kind, handle, key):
        self.packets += 1
        if not self.previous_ready:
            self.fail("packet accepted while ing_ready was low")
            return
        if self.state != "run":
            return
        expect = Expected(self.edge, handle)
        address = key & 0xFF
        if self.sketch is None and not (kind == READ and address == ADDR_ID):
            self.fail("a packet other than an ID read before the row count is known")
            return
        epoch = self.ticks.counter.epoch
        if kind in (UPDATE, QUERY):
            expect.estimate = self.sketch.operate(kind, key, epoch)
            expect.heavy = int(expect.estimate >= self.sketch.threshold)
        elif kind == WRITE:
            expect.rdata = (key >> 32) & MASK32
            self.sketch.write(address, expect.rdata)
        elif self.sketch is None:
            expect.kind = "id"
        else:
            self.sketch.sweep_index = self.sweep_index
            expect.rdata = self.sketch.read(address, epoch)
        self.expected[self.edge + LATENCY] = expect

    def sweep_slot(self, had_update_or_query):
        if self.state != "run" or self.edge < self.sweeps_from or had_update_or_query:
            return
        if self.sketch is not None:
            self.sketch.sweep_index = self.sweep_index
            self.sketch.sweep(self.ticks.counter.epoch)
        self.sweep_index = (self.sweep_index + 1) % CELLS
        self.sweeps += 1

    def result(self, observed):
        expect = self.expected.pop(self.edge, None)
        if self.state == "startup":
            return
        if expect is None:
            if observed is not None:
                self.fail("unexpected result " + fields(observed))
            return
        if observed is None:
            self.fail(f"missing result of handle {expect.handle:#06x} accepted on edge {expect.accepted}")
            return
        self.results_checked += 1
        if expect.kind == "id":
            rdata = observed[3]
            if rdata >> 8 != ID_PREFIX or not 4 <= (rdata & 0xFF) <= 6:
                self.fail(f"ID read {rdata:#010x}")
                return
            self.sketch = Sketch(rdata & 0xFF)
            self.len_for_ticks = self.sketch.epoch_len
            expect.rdata = rdata
        want = (expect.handle, expect.estimate, expect.heavy, expect.rdata)
        if observed != want:
            self.fail("result " + fields(observed) + ", expected " + fields(want))


def fields(result):
    handle, estimate, heavy, rdata = result
    return f"handle={handle:#06x} estimate={estimate} heavy={heavy} rdata={rdata:#010x}"


def parse_trace(lines):
    header = None
    timed = []
    edges = collections.defaultdict(dict)
    end = None
    for number, raw in enumerate(lines, 1):
        words = raw.split()
        if not words or words[0] != "trace":
            continue
        try:
            what = words[1]
            if what == "clock":
                header = {words[i]: int(words[i + 1]) for i in range(2, len(words) - 1, 2)}
            elif what == "ref":
                timed.append((int(words[2]), len(timed), ("edge",)))
            elif what == "scan":
                timed.append((int(words[3]), len(timed), ("scan", int(words[2]))))
            elif what == "reset":
                if words[2] not in ("core", "ref"):
                    raise ValueError(f"unknown reset {words[2]}")
                timed.append((int(words[4]), len(timed), ("reset", words[2], int(words[3]))))
            elif what == "ready":
                edges[int(words[2])]["ready"] = int(words[3])
            elif what == "pkt":
                edges[int(words[2])]["pkt"] = (int(words[3]), int(words[4], 16), int(words[5], 16))
            elif what == "res":
                edges[int(words[2])]["res"] = (int(words[3], 16), int(words[4]), int(words[5]),
                                               int(words[6], 16))
            elif what == "end":
                end = int(words[2])
            else:
                raise ValueError(f"unknown record {what}")
        except (IndexError, ValueError) as error:
            raise TraceError(f"line {number}: cannot read '{raw.strip()}' ({error})")
    if header is None:
        raise TraceError("no clock line")
    for name in ("core_period_ps", "core_first_edge_ps"):
        if name not in header:
            raise TraceError(f"clock line lacks {name}")
    if end is None:
        raise TraceError("no end line, the run did not finish")
    return header, sorted(timed), edges, end


def check_trace(lines):
    header, timed, edges, end = parse_trace(lines)
    block = Block(header)
    position = 0
    ready = 0
    for edge in range(1, end + 1):
        while position < len(timed) and block.edges_before(timed[position][0]) < edge:
            time_ps, _, event = timed[position]
            if event[0] == "edge":
                block.ref_edge(time_ps)
            elif event[0] == "scan":
                block.scan_mode = event[1]
            elif event[1] == "core":
                block.core_reset(event[2], time_ps)
            else:
                block.ref_reset(event[2], time_ps)
            position += 1
        events = edges.get(edge, {})
        ready = events.get("ready", ready)
        block.enter_edge(edge, ready)
        packet = events.get("pkt")
        if packet is not None:
            block.packet(*packet)
        block.sweep_slot(packet is not None and packet[0] in (UPDATE, QUERY))
        block.result(events.get("res"))
    return block


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a bench trace against the reference model.")
    parser.add_argument("trace", help="trace printed by the bench under +trace, or - for standard input")
    args = parser.parse_args(argv)
    source = sys.stdin if args.trace == "-" else open(args.trace, encoding="utf-8")
    with source:
        lines = source.readlines()
    try:
        block = check_trace(lines)
    except TraceError as error:
        print(f"TRACE ERROR {error}")
        return 2
    for message in block.errors[:20]:
        print(f"MISMATCH {message}")
    print(f"model: {block.packets} packets, {block.sweeps} sweeps, {block.results_checked} results checked, "
          f"{len(block.errors)} mismatches")
    if block.results_checked == 0 or block.core_resets == 0:
        print("TRACE ERROR no reset or no result in the trace")
        return 2
    return 1 if block.errors else 0


if __name__ == "__main__":
    sys.exit(main())
