import os

import numpy as np
import pytest

from model import gen_cases
from model import rfc_model as rm
from model.case_file import END, MAGIC, format_words, read_case, tap_words, words_to_taps

CASE_FOLDER = os.path.join(os.path.dirname(__file__), "..", "cases")


@pytest.fixture(scope="module", params=sorted(gen_cases.CASES))
def case(request):
    name = request.param
    path = os.path.join(CASE_FOLDER, name + ".hex")
    with open(path) as handle:
        text = handle.read()
    return name, path, text


def test_case_is_regenerated_bit_for_bit(case):
    name, _, text = case
    words = gen_cases.build(name)[3]
    assert format_words(words) == text


def test_case_file_layout(case):
    _, _, text = case
    lines = text.splitlines()
    assert all(len(line) == 8 and int(line, 16) >= 0 for line in lines)
    assert int(lines[0], 16) == MAGIC and int(lines[-1], 16) == END
    assert int(lines[1], 16) == len(lines)
    assert len(text) < 1 << 20


def test_case_replays_through_the_model(case):
    _, path, _ = case
    parsed = read_case(path)
    outputs, block = rm.run_session(parsed["writes"], parsed["fragments"])
    assert len(outputs) == len(parsed["outputs"])
    for output, expected in zip(outputs, parsed["outputs"]):
        assert rm.cir_words(output["cir"]) == expected["cir"]
        assert rm.report_word(*output["report"]) == expected["report"]
    assert block.status_word() == parsed["status"]
    assert block.last_residual == parsed["last_residual"]
    assert block.last_magnitude == parsed["last_magnitude"]
    assert block.last_fp == parsed["last_fp"]


def test_case_is_the_same_for_two_lanes(case):
    _, path, _ = case
    parsed = read_case(path)
    four = rm.run_session(rm.Registers(parsed["writes"], lanes=4), parsed["fragments"])
    two = rm.run_session(rm.Registers(parsed["writes"], lanes=2), parsed["fragments"])
    for ours, theirs in zip(two[0], four[0]):
        assert rm.cir_words(ours["cir"]) == rm.cir_words(theirs["cir"])
        assert ours["report"] == theirs["report"]
    assert len(two[0]) == len(four[0])
    assert (two[1].status_word(), two[1].last_residual, two[1].last_magnitude, two[1].last_fp) == \
        (four[1].status_word(), four[1].last_residual, four[1].last_magnitude, four[1].last_fp)
    assert two[1].registers.read(rm.ID) == 0x52460102
    assert four[1].registers.read(rm.ID) == 0x52460104
    assert all(len(info.get("passes", [])) <= 2 for info in two[1].debug)


def test_two_lane_passes():
    assert rm.lane_passes(2, 0b1111) == [[0, 1], [2, 3]]
    assert rm.lane_passes(2, 0b0011) == [[0, 1]]
    assert rm.lane_passes(2, 0b0101) == [[0], [2]]
    assert rm.lane_passes(2, 0b1001) == [[0], [3]]
    assert rm.lane_passes(4, 0b1011) == [[0, 1, 3]]
    with pytest.raises(ValueError):
        rm.lane_passes(3, 0b1111)


def test_every_case_file_is_known():
    names = {name[:-4] for name in os.listdir(CASE_FOLDER) if name.endswith(".hex")}
    assert names == set(gen_cases.CASES)


def test_tap_words_round_trip():
    rng = np.random.default_rng(2)
    taps = rng.integers(-32768, 32768, (rm.TAPS, rm.ANTENNAS, 2))
    assert np.array_equal(words_to_taps(tap_words(taps)), taps)
