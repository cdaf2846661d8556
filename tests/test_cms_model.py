import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import cms_model as m  # noqa: E402

PERIOD = 888
FIRST = 444


def cell(tag, segments):
    return m.pack(tag, segments)


# cell arithmetic

def test_age_zero_keeps_every_segment():
    written, window = m.access(cell(5, [1, 2, 3, 4]), 5, m.QUERY)
    assert written is None
    assert window == 10


def test_age_one_clears_the_segment_after_the_tag():
    written, window = m.access(cell(5, [1, 2, 3, 4]), 6, m.UPDATE)
    assert m.unpack(written) == (6, [1, 2, 1, 4])
    assert window == 8


def test_age_three_keeps_only_the_tag_segment():
    written, window = m.access(cell(5, [1, 2, 3, 4]), 8, m.UPDATE)
    assert m.unpack(written) == (8, [1, 2, 0, 0])
    assert window == 3


def test_age_four_and_above_clears_everything():
    for age in (4, 5, 15):
        epoch = (5 + age) % 16
        written, window = m.access(cell(5, [7, 7, 7, 7]), epoch, m.UPDATE)
        tag, segments = m.unpack(written)
        assert tag == epoch
        assert window == 1
        assert segments[epoch % 4] == 1


def test_age_sixteen_aliases_to_zero():
    _, window = m.access(cell(3, [1, 2, 3, 4]), 3, m.QUERY)
    assert window == 10


def test_tag_wraps_modulo_sixteen():
    written, window = m.access(cell(15, [0, 0, 0, 9]), 0, m.UPDATE)
    assert m.unpack(written) == (0, [1, 0, 0, 9])
    assert window == 10


def test_saturation_holds_at_32767():
    full = cell(2, [m.SEGMENT_MAX] * 4)
    written, window = m.access(full, 2, m.UPDATE)
    assert window == 131068
    assert m.unpack(written)[1] == [m.SEGMENT_MAX] * 4
    written, window = m.access(cell(2, [0, 0, 32766, 0]), 2, m.UPDATE)
    assert m.unpack(written)[1][2] == m.SEGMENT_MAX
    assert window == m.SEGMENT_MAX


def test_sweep_keeps_the_window_and_retags():
    written, window = m.access(cell(1, [4, 5, 6, 7]), 3, m.SWEEP)
    assert m.unpack(written) == (3, [4, 5, 0, 0])
    assert window == 9


def test_clear_writes_zero_segments_with_the_epoch():
    written, window = m.access(cell(1, [4, 5, 6, 7]), 0, m.CLEAR)
    assert written == 0
    assert window == 0


# hash

def test_reset_words_follow_the_integer_mix():
    def mix(s):
        s ^= s >> 16
        s = (s * 0x85EBCA6B) % 2**32
        s ^= s >> 13
        s = (s * 0xC2B2AE35) % 2**32
        return s ^ (s >> 16)
    assert m.hash_reset_words(0)[0] == mix(0x9E3779B9)
    assert m.hash_reset_words(2)[5] == mix((0x9E3779B9 * 60) % 2**32)
    assert m.hash_reset_words(5)[26] == mix((0x9E3779B9 * 162) % 2**32)
    assert all(len(m.hash_reset_words(r)) == 27 for r in range(6))


def test_reset_matrices_of_six_rows_have_full_rank():
    pivots = {}
    for r in range(6):
        for row in m.matrix_rows(m.hash_reset_words(r)):
            while row:
                top = row.bit_length() - 1
                if top not in pivots:
                    pivots[top] = row
                    break
                row ^= pivots[top]
    assert len(pivots) == 54


def test_identity_matrix_takes_the_low_key_bits():
    words = [0] * 27
    for j in range(9):
        words[3 * j] = 1 << j
    rows = m.matrix_rows(words)
    for key in (0, 1, 0x1FF, 0x155, (0xABC << 40) | 0x0A5):
        assert m.row_index(rows, key) == key & 0x1FF


def test_index_bit_is_the_parity_of_the_selected_key_bits():
    words = [0] * 27
    words[3 * 4 + 2] = 0x80000001  # index bit 4 from key bits 95 and 64
    rows = m.matrix_rows(words)
    assert m.row_index(rows, 1 << 95) == 1 << 4
    assert m.row_index(rows, (1 << 95) | (1 << 64)) == 0
    assert m.row_index(rows, 1 << 63) == 0


def test_zero_matrix_maps_every_key_to_cell_zero():
    rows = m.matrix_rows([0] * 27)
    assert m.row_index(rows, (1 << 96) - 1) == 0


# registers

def test_register_reset_values_and_map():
    sketch = m.Sketch(5)
    assert sketch.read(0x00, 0) == 0x434D5305
    assert sketch.read(0x01, 0) == 0
    assert sketch.read(0x02, 7) == 7
    assert sketch.read(0x03, 0) == 0x200
    assert sketch.read(0x04, 0) == 0x1FFFF
    assert sketch.read(m.hash_address(4, 26), 0) == m.hash_reset_words(4)[26]
    assert sketch.read(m.hash_address(5, 0), 0) == 0
    assert sketch.read(m.hash_address(0, 27), 0) == 0
    assert sketch.read(0x05, 0) == 0
    assert sketch.read(0x1F, 0) == 0


def test_register_writes_keep_only_their_fields():
    sketch = m.Sketch(5)
    sketch.write(0x03, 0xFFFFFFFF)
    sketch.write(0x04, 0xFFFFFFFF)
    sketch.write(0x00, 0)
    sketch.write(0x01, 0xFFFFFFFF)
    sketch.write(0x02, 0xF)
    sketch.write(m.hash_address(5, 3), 0x1234)
    sketch.write(m.hash_address(2, 30), 0x1234)
    assert sketch.read(0x03, 0) == 0xFFFF
    assert sketch.read(0x04, 0) == 0x1FFFF
    assert sketch.read(0x00, 0) == 0x434D5305
    assert sketch.read(0x01, 0) == 0
    assert sketch.read(0x02, 0) == 0
    assert sketch.read(m.hash_address(5, 3), 0) == 0
    assert sketch.read(m.hash_address(2, 30), 0) == 0


def test_estimate_is_the_minimum_over_rows():
    sketch = m.Sketch(5)
    key = 0x1234_5678_9ABC_DEF0_1357_9BDF
    for _ in range(3):
        estimate = sketch.operate(m.UPDATE, key, 0)
    assert estimate == 3
    assert sketch.operate(m.QUERY, key, 0) == 3
    assert sketch.operate(m.QUERY, key, 4) == 0
    assert sketch.operate(m.QUERY, key, 0) == 3


# epochs

def test_tick_changes_the_epoch_on_edge_four():
    tick = FIRST + 5 * PERIOD + 100  # between edges 6 and 7, so edge 1 is 7
    assert m.tick_edges([tick], FIRST, PERIOD) == [10]
    epochs = m.epochs_from_ticks([tick], FIRST, PERIOD, 1, [9, 10, 11])
    assert epochs == [0, 1, 1]


def test_tick_on_the_edge_counts_from_the_next_edge():
    tick = FIRST + 5 * PERIOD  # on edge 6, so edge 1 is 7
    assert m.tick_edges([tick], FIRST, PERIOD) == [10]


def test_epoch_len_counts_ticks_and_zero_acts_as_one():
    ticks = [FIRST + 10 * k * PERIOD + 1 for k in range(5)]
    last = m.tick_edges(ticks, FIRST, PERIOD)[-1]
    assert m.epochs_from_ticks(ticks, FIRST, PERIOD, 2, [last]) == [2]
    assert m.epochs_from_ticks(ticks, FIRST, PERIOD, 0, [last]) == [5]
    assert m.epochs_from_ticks(ticks, FIRST, PERIOD, 1, [last]) == [5]


def test_shorter_epoch_len_advances_on_the_next_tick():
    counter = m.EpochCounter()
    for _ in range(5):
        counter.tick(512)
    counter.tick(3)
    assert (counter.epoch, counter.count) == (1, 0)


def test_epoch_wraps_modulo_sixteen():
    counter = m.EpochCounter()
    for _ in range(17):
        counter.tick(1)
    assert counter.epoch == 1


# ticks around a ref reset

def ticks_through_a_ref_reset(toggle, ref_edges_before_release):
    ticks = m.Ticks()
    ticks.toggle = toggle
    ticks.ref_reset(0)
    for k in range(ref_edges_before_release):
        ticks.ref_edge(10 * (k + 1))
    ticks.ref_reset(1)
    for k in range(6):
        ticks.ref_edge(100 + 10 * k)
    return list(ticks.pending)


def test_ref_reset_counts_two_edges_and_gives_the_third_only_from_one():
    assert ticks_through_a_ref_reset(0, 4)[:2] == [14, 24]
    assert ticks_through_a_ref_reset(0, 4)[2] == 144
    assert ticks_through_a_ref_reset(1, 4)[:3] == [14, 24, 34]


def test_ticks_resume_on_the_fifth_ref_edge_after_the_release():
    assert ticks_through_a_ref_reset(0, 4)[2:] == [144, 154]
    assert ticks_through_a_ref_reset(1, 6)[3:] == [144, 154]


def test_core_counts_ticks_from_edge_five_after_its_release():
    ticks = m.Ticks()
    ticks.resume_edge = 105
    ticks.pending.extend([103, 104, 105, 106])
    for edge in range(100, 108):
        ticks.apply(edge, True, 1)
    assert ticks.counter.epoch == 2


def test_reset_lines_of_a_trace_are_not_ref_edges():
    lines = startup_trace([1, 2, 21 << 16])
    header, timed, _, _ = m.parse_trace(lines)
    assert [e for _, _, e in timed if e[0] == "edge"] == []
    assert len([e for _, _, e in timed if e[0] == "reset"]) == 4


# trace check

def edge_time(edge):
    return FIRST + (edge - 1) * PERIOD


def startup_trace(results):
    lines = [f"trace clock core_period_ps {PERIOD} core_first_edge_ps {FIRST} ref_period_ps 6400 ref_first_edge_ps 3237",
             "trace reset core 0 101", "trace reset ref 0 101",
             "trace ready 1 0", f"trace reset ref 1 {edge_time(30) + 1}", f"trace reset core 1 {edge_time(40) + 1}"]
    ready_edge = 40 + 516
    lines.append(f"trace ready {ready_edge} 1")
    first = ready_edge + 1
    key_id = 0x00
    key_update = 0x0123_4567_89AB_CDEF_0000_0001
    lines.append(f"trace pkt {first} 3 0001 {key_id:024x}")
    lines.append(f"trace res {first + 9} 0001 0 0 434d5305")
    lines.append(f"trace pkt {first + 20} 0 0002 {key_update:024x}")
    lines.append(f"trace pkt {first + 21} 0 0003 {key_update:024x}")
    lines.append(f"trace pkt {first + 22} 3 0004 {0x01:024x}")
    lines.append(f"trace res {first + 29} 0002 {results[0]} 0 00000000")
    lines.append(f"trace res {first + 30} 0003 {results[1]} 0 00000000")
    lines.append(f"trace res {first + 31} 0004 0 0 {results[2]:08x}")
    lines.append(f"trace end {first + 40}")
    return lines


def test_trace_check_passes_on_a_good_trace():
    # the ready slot sweeps cell 0 and slots first to first + 19 hold no update, so the read's own slot sweeps cell 21
    block = m.check_trace(startup_trace([1, 2, 21 << 16]))
    assert block.errors == []
    assert block.results_checked == 4
    assert block.sweeps == 40


def test_trace_check_fails_on_a_changed_result():
    block = m.check_trace(startup_trace([1, 3, 21 << 16]))
    assert len(block.errors) == 1
    assert "estimate=3" in block.errors[0]


def test_trace_check_fails_on_a_missing_result():
    lines = [line for line in startup_trace([1, 2, 21 << 16]) if " 0003 " not in line or " pkt " in line]
    block = m.check_trace(lines)
    assert any("missing result" in e for e in block.errors)


def test_trace_check_rejects_an_unfinished_trace():
    lines = [line for line in startup_trace([1, 2, 21 << 16]) if "trace end" not in line]
    try:
        m.check_trace(lines)
    except m.TraceError:
        return
    raise AssertionError("unfinished trace accepted")


if __name__ == "__main__":
    failed = 0
    names = [n for n in sorted(globals()) if n.startswith("test_")]
    for name in names:
        try:
            globals()[name]()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAILED {name}: {error!r}")
    print(f"{len(names) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
