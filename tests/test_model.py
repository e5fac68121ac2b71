import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import dcc_model as dcc  # noqa: E402
from dcc_model import decay, implant, marker  # noqa: E402

TOP = 1 << 32


def chip(window=None):
    model = dcc.Chip()
    if window is not None:
        model.write(dcc.WINDOW, window)
    return model


def winner(word):
    """(row, column, timestamp, pile-up) of the implant in a data word."""
    return word >> 52 & 63, word >> 46 & 63, word & dcc.MASK, word >> 116 & 1


def test_compare_across_the_wrap():
    model = chip(100)
    model.take(marker(TOP - 60))
    model.take(implant(9, 9, 1, TOP - 50))
    model.take(implant(9, 9, 2, 40))
    record = model.records[9][9]
    assert (record.valid, record.pileup, record.timestamp, record.energy) == (True, True, 40, 2)
    assert model.counters["pileups"] == 1
    [word] = model.take(decay(9, 10, 3, 45))
    assert winner(word) == (9, 9, 40, 1)


@pytest.mark.parametrize("step, close", [(100, True), (101, False), (0, True)])
def test_implant_window_edges(step, close):
    model = chip(100)
    model.take(implant(3, 3, 1, 5000))
    model.take(implant(3, 3, 2, 5000 + step))
    assert model.records[3][3].pileup is close
    assert model.records[3][3].timestamp == 5000 + step


@pytest.mark.parametrize("step, close", [(100, True), (101, False)])
def test_late_implant_window_edges(step, close):
    model = chip(100)
    model.take(implant(3, 3, 1, 5000))
    model.take(implant(3, 3, 2, 5000 - step))
    record = model.records[3][3]
    assert (record.timestamp, record.energy, record.pileup) == (5000, 1, close)
    assert model.counters["late"] == 1


@pytest.mark.parametrize("delay, found", [(100, True), (101, False), (0, True)])
def test_decay_window_edges(delay, found):
    model = chip(100)
    model.take(implant(20, 20, 1, 7000))
    words = model.take(decay(21, 21, 2, 7000 + delay))
    assert bool(words) is found
    assert model.counters["no_candidate"] == (not found)


def test_late_implant_into_an_empty_record_is_stored():
    model = chip()
    model.take(implant(1, 1, 1, 9000))
    model.take(implant(2, 2, 5, 8500))
    [word] = model.take(decay(2, 3, 6, 9001))
    assert winner(word) == (2, 2, 8500, 0)


def test_ties_go_to_the_lower_index():
    model = chip()
    for down, right in dcc.NEIGHBORHOOD[1:]:
        model.take(implant(30 + down, 10 + right, 1, 1000))
    [word] = model.take(decay(30, 10, 2, 1005))
    assert winner(word)[:2] == (29, 9)
    model.take(implant(30, 10, 3, 1000))
    [word] = model.take(decay(30, 10, 4, 1005))
    assert winner(word)[:2] == (30, 10)
    model.take(implant(31, 11, 5, 1001))
    [word] = model.take(decay(30, 10, 6, 1005))
    assert winner(word)[:2] == (31, 11)


def test_center_decay_over_four_quadrants():
    model = chip()
    model.take(implant(32, 32, 1, 500))
    model.take(implant(31, 32, 2, 500))
    [word] = model.take(decay(31, 31, 3, 510))
    assert winner(word)[:2] == (31, 32)
    assert word >> 122 & 3 == 0
    [word] = model.take(decay(32, 33, 4, 510))
    assert winner(word)[:2] == (31, 32)
    assert word >> 122 & 3 == 3


def test_detector_edges_clip():
    model = chip()
    model.take(implant(63, 0, 1, 100))
    model.take(implant(0, 63, 2, 100))
    assert model.take(decay(0, 0, 3, 101)) == []
    assert model.counters["no_candidate"] == 1


def test_late_rule_at_half_the_range():
    model = chip()
    model.take(marker(10))
    model.take(marker(10 + (1 << 31)))
    assert (model.now, model.counters["late"]) == (10, 1)
    model.take(marker(10 + (1 << 31) - 1))
    assert (model.now, model.counters["late"]) == (10 + (1 << 31) - 1, 1)


def test_first_word_loads_now():
    model = chip()
    model.take(decay(5, 5, 1, 3_000_000_000))
    assert (model.now, model.time_valid, model.counters["late"]) == (3_000_000_000, True, 0)
    model.take(implant(5, 5, 2, 2_999_999_900))
    assert model.counters["late"] == 1
    model.take(implant(5, 5, 3, 100))
    assert (model.now, model.counters["late"]) == (100, 1)


def test_late_decay_has_the_error_bit():
    model = chip()
    model.take(implant(40, 40, 1, 2000))
    model.take(marker(2500))
    [word] = model.take(decay(40, 40, 2, 2100))
    assert word >> 124 & 1
    assert model.now == 2500


def test_data_word_layout():
    model = chip()
    model.take(implant(33, 2, 0x1234, 0xABCDEF01))
    hit = decay(34, 3, 0x2ACE, 0xABCDEF02)
    [word] = model.take(hit)
    assert word >> 126 == 0b10 and word >> 125 & 1 and not word >> 124 & 1
    assert word >> 122 & 3 == 2 and word >> 117 & 31 == 0
    assert word >> 58 & (1 << 58) - 1 == hit & (1 << 58) - 1
    assert word & (1 << 58) - 1 == implant(33, 2, 0x1234, 0xABCDEF01)


def test_pileup_counts_of_a_repeated_late_implant():
    model = chip()
    model.take(implant(8, 8, 1, 500))
    model.take(implant(8, 8, 2, 490))
    model.take(implant(8, 8, 3, 495))
    assert model.read(dcc.PILEUPS) == (2, False)


def test_registers():
    model = chip()
    assert model.read(dcc.ID) == (dcc.ID_VALUE, False)
    assert model.write(dcc.WINDOW | 3, 0xFFFFFFFF) is False
    assert model.read(dcc.WINDOW) == (0x7FFFFFFF, False)
    assert model.write(dcc.HITS, 5) is True
    assert model.read(0x018) == (0, True)
    assert model.read(dcc.CONTROL) == (1, False)


def test_sweep_against_a_late_decay():
    model = chip()
    model.take(implant(10, 10, 1, 1000))
    model.take(marker(1000 + 100_001))
    with pytest.raises(dcc.Indeterminate):
        model.take(decay(10, 10, 2, 1500))
    assert model.expired_range() == (0, 1)
    model.full_sweep()
    assert model.expired_range() == (1, 1)
    assert model.take(decay(10, 10, 3, 1500)) == []


def test_on_time_implant_into_an_expired_record():
    model = chip()
    model.take(implant(10, 10, 1, 1000))
    model.take(implant(10, 10, 2, 1000 + 100_500))
    assert model.expired_range() == (0, 1)
    assert model.records[10][10].pileup is False


def test_known_sweep_of_an_expired_record():
    model = chip()
    model.take(implant(10, 10, 1, 1000))
    model.take(implant(12, 12, 1, 1000))
    model.take(marker(1000 + 100_001))
    assert model.expired_range() == (0, 2)
    # a sweep that yielded to the implant: the implant meets the record, and nothing is counted
    model.sweep_known(10, 10, cleared=False)
    model.take(implant(10, 10, 2, 1000 + 100_002))
    assert model.expired_range() == (0, 1)
    assert not model.records[10][10].unswept
    # a sweep known to have cleared the record before a late decay
    model.sweep_known(12, 12, cleared=True)
    assert model.expired_range() == (1, 1)
    assert model.take(decay(12, 12, 3, 1500)) == []
    with pytest.raises(AssertionError):
        model.sweep_known(10, 10, cleared=True)


def test_record_at_exactly_expiry_is_kept():
    model = chip(100)
    model.write(dcc.EXPIRY, 108)
    model.write(dcc.WINDOW, 108)
    model.take(implant(3, 3, 1, 5000))
    model.take(implant(5, 5, 1, 4999))
    model.take(marker(5108))
    assert model.expired_range() == (0, 1)
    model.full_sweep()
    assert model.expired_range() == (1, 1)
    [word] = model.take(decay(3, 3, 2, 5108))
    assert winner(word) == (3, 3, 5000, 0)
    assert model.take(decay(5, 5, 2, 5107)) == []


def test_waiting_implant_passed_by_a_younger_one():
    model = chip(100)
    model.write(dcc.EXPIRY, 100)
    model.take(implant(0, 2, 1, 4900))
    model.take(implant(0, 2, 2, 5000))
    model.take(implant(10, 11, 3, 5001))
    [word] = model.take(decay(0, 2, 4, 5001))
    assert winner(word) == (0, 2, 5000, 1)
    assert model.read(dcc.PILEUPS) == (1, False)
    assert model.expired_range() == (0, 0)


def test_case_files_are_current(tmp_path):
    import gen_cases
    folder = pathlib.Path(__file__).resolve().parent / "cases"
    for name, build in gen_cases.CASES.items():
        case = gen_cases.Case(name, 1)
        build(case)
        case.save(tmp_path)
    written = sorted(path.name for path in tmp_path.iterdir())
    assert written == sorted(path.name for path in folder.glob("*.hex"))
    for file_name in written:
        assert (tmp_path / file_name).read_bytes() == (folder / file_name).read_bytes(), f"{file_name} is stale"


def test_window_writes_are_timed_at_the_settling_edge():
    """The apb case writes WINDOW with a hit taken 8 cycles after the write is done in the core
    (the interface note, Registers), for an implant and a decay, a WINDOW that grows and one that
    shrinks, in every bank and at every place of the write in the band link's frame."""
    import gen_cases
    case = gen_cases.Case("apb", 1)
    gen_cases.CASES["apb"](case)
    consumed = {gen_cases.HITS: lambda a: a, gen_cases.HOLD: lambda a: 1,
                gen_cases.TIMED_WRITE: lambda a: a >> 16}
    reading = {gen_cases.END, gen_cases.WAIT, gen_cases.DRAIN, gen_cases.WRITE, gen_cases.READ,
               gen_cases.READ_RANGE, gen_cases.MODE, gen_cases.WAIT_READY, gen_cases.BACKGROUND}
    seen = set()
    controls = set()
    window = dcc.DEFAULTS[dcc.WINDOW]
    index = 0
    for code, a, b, c, d in case.program:
        assert code in consumed or code in reading, f"step {code:02x} is not followed here"
        if code == gen_cases.TIMED_WRITE and a & 0xFFF == dcc.CONTROL:
            assert c >> 16 & 1 and a >> 16 == 0
            controls.add((c >> 8 & 3, b))
        elif code == gen_cases.TIMED_WRITE:
            assert a & 0xFFF == dcc.WINDOW and c & 0xFF == 8 and a >> 16 > 0
            first = case.hits[index]
            bank = (first >> 52 & 1) << 1 | first >> 46 & 1
            seen.add((c >> 8 & 3, bank, first >> 63, b > window))
        if code == gen_cases.WRITE and a & 0xFFC == dcc.WINDOW or code == gen_cases.TIMED_WRITE and a & 0xFFF == dcc.WINDOW:
            window = b
        if code in consumed:
            index += consumed[code](a)
    assert index == len(case.hits)
    assert seen == {(phase, bank, kind, grows) for phase in range(4) for bank in range(4)
                    for kind in (0, 1) for grows in (False, True)}
    assert controls == {(phase, value) for phase in range(4) for value in (0, 1)}
