#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import itertools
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

ADDR_ID = 0x00
ADDR_STATUS = 0x01
ADDR_EPOCH = 0x02
ADDR_EPOCH_LEN = 0x03
ADDR_THRESHOLD = 0x04

# the clear pass may start a few cycles after the reset synchronizers release
CLEAR_PASS_SLACK = 16


def hash_reset_words(row):
    state = (HASH_SEED * (row + 1)) & MASK32
    words = []
    for _ in range(HASH_WORDS):
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        words.append(state)
    return words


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
    # core edge on which each tick changes the tick counter (edge 4)
    return [edges_up_to(t, first_edge_ps, period_ps) + 4 for t in tick_times_ps]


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


@dataclasses.dataclass
class Timeline:
    # tick timing under one choice of the reset latencies that the specification leaves
    # open, where ref_assert is 0 when the tick register returns to 0 at the pin's assertion,
    # else the ref_clk edge after the assertion that clears it, ref_release is the first
    # ref_clk edge after the release that toggles again, and core_release the first
    # core_clk edge after the core release that counts a tick
    ref_assert: int
    ref_release: int
    core_release: int
    toggle: int = 0
    ref_state: str = "run"
    ref_edges: int = 0
    resume_edge: int = 0
    pending: collections.deque = dataclasses.field(default_factory=collections.deque)
    counter: EpochCounter = dataclasses.field(default_factory=EpochCounter)

    def name(self):
        return (f"ref_assert={self.ref_assert} ref_release={self.ref_release} "
                f"core_release={self.core_release}")


REF_ASSERT_CHOICES = (0, 1)
REF_RELEASE_CHOICES = range(1, 7)
CORE_RELEASE_CHOICES = range(1, 7)
STATUS_OFFSETS = (-1, 0, 1)


@dataclasses.dataclass
class Expected:
    accepted: int
    handle: int
    estimate: int = 0
    heavy: int = 0
    rdata: int = 0
    kind: str = "exact"
    epochs: dict = None
    sweep_index: int = 0


class TraceError(Exception):
    pass


class Block:
    # cycle model of the block's ports, driven by a bench trace

    def __init__(self, header):
        self.period = header["core_period_ps"]
        self.first_edge = header["core_first_edge_ps"]
        self.timelines = [Timeline(a, r, c) for a, r, c in itertools.product(
            REF_ASSERT_CHOICES, REF_RELEASE_CHOICES, CORE_RELEASE_CHOICES)]
        self.status_offsets = set(STATUS_OFFSETS)
        self.sketch = None
        self.edge = 0
        self.ready = 0
        self.previous_ready = 0
        self.core_reset_pin = 1
        self.assert_base = None
        self.release_base = None
        self.reset_edge = None
        self.state = "startup"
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
        base = self.edges_before(time_ps)
        for t in self.timelines:
            if t.ref_state == "run":
                t.toggle ^= 1
                t.pending.append(base + 4)
            elif t.ref_state == "asserting":
                t.ref_edges += 1
                if t.ref_edges >= t.ref_assert:
                    if t.toggle:
                        t.pending.append(base + 4)
                    t.toggle = 0
                    t.ref_state = "held"
                else:
                    t.toggle ^= 1
                    t.pending.append(base + 4)
            elif t.ref_state == "releasing":
                t.ref_edges += 1
                if t.ref_edges >= t.ref_release:
                    t.ref_state = "run"
                    t.toggle ^= 1
                    t.pending.append(base + 4)

    def ref_reset(self, level, time_ps):
        base = self.edges_before(time_ps)
        for t in self.timelines:
            t.ref_edges = 0
            if level:
                t.ref_state = "releasing"
            elif t.ref_assert == 0:
                if t.toggle:
                    t.pending.append(base + 4)
                t.toggle = 0
                t.ref_state = "held"
            else:
                t.ref_state = "asserting"

    def core_reset(self, level, time_ps):
        base = self.edges_before(time_ps)
        self.core_reset_pin = level
        if level == 0:
            self.assert_base = base
        else:
            self.release_base = base
            for t in self.timelines:
                t.resume_edge = base + t.core_release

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
        if self.state == "clear" and ready:
            elapsed = edge - self.release_base
            if not CELLS <= elapsed <= CELLS + CLEAR_PASS_SLACK:
                self.fail(f"ing_ready rose {elapsed} edges after the core reset release")
            for t in self.timelines:
                if t.counter.epoch != 0:
                    self.fail("epoch advanced during the clear pass")
                    break
            self.state = "run"
            self.sweep_index = 0
        elif self.state in ("reset", "clear") and ready:
            self.fail("ing_ready high during a core reset")
        self.apply_ticks(edge)

    def apply_core_reset(self, edge):
        self.reset_edge = edge
        self.assert_base = None
        self.release_base = None
        self.state = "reset"
        self.core_resets += 1
        self.len_for_ticks = EPOCH_LEN_RESET
        for t in self.timelines:
            t.counter = EpochCounter()
            t.resume_edge = None
        for launch in [e for e in self.expected if e >= edge]:
            del self.expected[launch]
        if self.sketch is not None:
            self.sketch.reset()

    def apply_ticks(self, edge):
        held = self.state in ("reset", "clear")
        for t in self.timelines:
            while t.pending and t.pending[0] <= edge:
                due = t.pending.popleft()
                if due < edge:
                    continue
                if held and (t.resume_edge is None or edge < t.resume_edge):
                    continue
                t.counter.tick(self.len_for_ticks)
        if self.sketch is not None:
            self.len_for_ticks = self.sketch.epoch_len

    def epochs(self):
        return {t.counter.epoch for t in self.timelines}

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
        if kind in (UPDATE, QUERY):
            epochs = self.epochs()
            if len(epochs) != 1:
                self.fail(f"update or query on an epoch that the specification leaves open {sorted(epochs)}")
            expect.estimate = self.sketch.operate(kind, key, min(epochs))
            expect.heavy = int(expect.estimate >= self.sketch.threshold)
        elif kind == WRITE:
            data = (key >> 32) & MASK32
            expect.rdata = data
            if address == ADDR_EPOCH_LEN and any(self.edge + 1 in t.pending for t in self.timelines):
                self.fail("EPOCH_LEN written in the cycle before a tick reaches the counter")
            self.sketch.write(address, data)
        elif self.sketch is None:
            expect.kind = "id"
        elif address == ADDR_EPOCH:
            expect.kind = "epoch"
            expect.epochs = {id(t): t.counter.epoch for t in self.timelines}
        elif address == ADDR_STATUS:
            expect.kind = "status"
            expect.sweep_index = self.sweep_index
        else:
            expect.rdata = self.sketch.read(address, 0)
        self.expected[self.edge + LATENCY] = expect

    def sweep_slot(self, had_update_or_query):
        if self.state != "run" or had_update_or_query:
            return
        if self.sketch is not None:
            self.sketch.sweep_index = self.sweep_index
            self.sketch.sweep(self.timelines[0].counter.epoch)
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
        rdata = observed[3]
        if expect.kind == "id":
            if rdata >> 8 != ID_PREFIX or not 4 <= (rdata & 0xFF) <= 6:
                self.fail(f"ID read {rdata:#010x}")
                return
            self.sketch = Sketch(rdata & 0xFF)
            self.len_for_ticks = self.sketch.epoch_len
            expect.rdata = rdata
        elif expect.kind == "epoch":
            keep = [t for t in self.timelines if expect.epochs.get(id(t)) == rdata]
            if keep:
                self.timelines = keep
                expect.rdata = rdata
            else:
                expect.rdata = min(expect.epochs.values())
        elif expect.kind == "status":
            keep = {d for d in self.status_offsets if ((expect.sweep_index + d) % CELLS) << 16 == rdata}
            if keep:
                self.status_offsets = keep
                expect.rdata = rdata
            else:
                expect.rdata = expect.sweep_index << 16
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
    timeline = block.timelines[0].name() if block.timelines else "none"
    print(f"model: {block.packets} packets, {block.sweeps} sweeps, {block.results_checked} results checked, "
          f"{len(block.errors)} mismatches")
    print(f"model: reset latencies consistent with the trace: {len(block.timelines)} ({timeline}), "
          f"status offsets {sorted(block.status_offsets)}")
    if block.results_checked == 0 or block.core_resets == 0:
        print("TRACE ERROR no reset or no result in the trace")
        return 2
    return 1 if block.errors else 0


if __name__ == "__main__":
    sys.exit(main())
