"""Sessions whose mask drops antennas from a case's mask, as the bench's mask_change run sends.

The bench expects such a session to give the case's CIR with the dropped antennas' words zero,
and a report that its own copy of the plan's detector rule finds in that CIR (tb/README.rst,
mask_change). These tests run the model on the workload case with each narrowed mask of that
run, at four and at two lanes, and hold the model's CIR, report and LAST_FP to the bench's
expectation. detect_first_path below follows the bench's function of the same name line by
line; it does not call the model's detector.
"""
import os

import pytest

from model import rfc_model as rm
from model.case_file import read_case

CASE = os.path.join(os.path.dirname(__file__), "..", "cases", "workload.hex")

# The narrowed masks of mask_change, after its 1111 and 0011 sessions.
NARROWED = (0b1011, 0b0101, 0b1001)


def narrowed_words(words, mask):
    """The case's CIR words with the words of antennas outside mask zero, as expected_beat."""
    return [0 if not (mask >> (index % rm.ANTENNAS)) & 1 else word for index, word in enumerate(words)]


def tap_level(half):
    return 0x10000 - half if half & 0x8000 else half


def magnitudes(words, mask):
    """Per tap, the sum over mask's antennas of |I| + |Q|, as beat_level."""
    levels = []
    for tap in range(rm.TAPS):
        level = 0
        for antenna in range(rm.ANTENNAS):
            if (mask >> antenna) & 1:
                word = words[rm.ANTENNAS * tap + antenna]
                level += tap_level(word & 0xFFFF) + tap_level(word >> 16)
        levels.append(level)
    return levels


def detect_first_path(levels, snapshot):
    """The report word that the bench's detect_first_path gives."""
    noise_start, noise_log2 = snapshot["noise_start"], snapshot["noise_log2"]
    search_start, search_end = snapshot["search_start"], snapshot["search_end"]
    total = sum(levels[n] for n in range(noise_start, min(noise_start + (1 << noise_log2), rm.TAPS)))
    threshold = (total * (snapshot["factor"] & 0xFFF)) >> noise_log2
    first = max(search_start, noise_start + (1 << noise_log2))
    for n in range(first, min(search_end, rm.TAPS - 1) + 1):
        level = 16 * levels[n]
        if level > threshold:
            below = 0 if n == 0 else 16 * levels[n - 1]
            if n == 0 or below > threshold:
                frac = 0
            else:
                frac = min(255, (256 * (level - threshold)) // (level - below))
            return (1 << 31) | (frac << 16) | n
    return 0


@pytest.fixture(scope="module")
def workload():
    return read_case(CASE)


@pytest.mark.parametrize("lanes", (4, 2))
@pytest.mark.parametrize("mask", NARROWED)
def test_narrowed_session_meets_the_bench_expectation(workload, mask, lanes):
    assert workload["writes"] and any(address == rm.LANE_MASK for address, _ in workload["writes"])
    writes = [(address, mask if address == rm.LANE_MASK else data) for address, data in workload["writes"]]
    registers = rm.Registers(writes, lanes=lanes)
    outputs, block = rm.run_session(registers, workload["fragments"])
    assert len(outputs) == len(workload["outputs"]) == 1
    expected_cir = narrowed_words(workload["outputs"][0]["cir"], mask)
    assert rm.cir_words(outputs[0]["cir"]) == expected_cir
    expected_report = detect_first_path(magnitudes(expected_cir, mask), registers.snapshot())
    assert expected_report >> 31, "the bench's rule finds no first path, so the case tests little"
    assert rm.report_word(*outputs[0]["report"]) == expected_report
    assert block.last_fp == expected_report


def test_narrowed_masks_change_the_report(workload):
    """At least one narrowed session reports other than the case, so the rule is exercised."""
    reports = set()
    for mask in NARROWED:
        cir = narrowed_words(workload["outputs"][0]["cir"], mask)
        reports.add(detect_first_path(magnitudes(cir, mask), rm.Registers(workload["writes"]).snapshot()))
    assert reports - {workload["outputs"][0]["report"]}
