import importlib.util
import os

import numpy as np
import pytest

LEVELS = ((9000, -4000), (-12000, 7000), (1, -1), (32767 // 2, -32768 // 2))


@pytest.fixture(scope="module")
def rm():
    # The model under test is named by its path, so that the release and a patched copy can be
    # tested by the same file.
    path = os.environ.get("RFC_MODEL")
    if not path:
        pytest.fail("RFC_MODEL must name the reference model file to test")
    if not os.path.isfile(path):
        pytest.fail("no model file %s" % path)
    spec = importlib.util.spec_from_file_location("rfc_model_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def constant_taps(rm):
    taps = np.zeros((rm.TAPS, rm.ANTENNAS, 2), dtype=np.int64)
    for antenna, (i, q) in enumerate(LEVELS):
        taps[:, antenna] = (i, q)
    return taps


def test_rows_sum_to_64(rm):
    sums = [sum(rm.interp_coefficients(p)) for p in range(16)]
    assert sums == [64] * 16, "row sums by phase: %s" % sums


@pytest.mark.parametrize("level", [1, -1, 31, 1000, -12345, 32767, -32768])
def test_constant_tap_at_every_phase(rm, level):
    rounded = [rm.round_tap(rm.interpolate_tap([level] * 4, rm.interp_coefficients(p)))
               for p in range(16)]
    assert rounded == [level] * 16, "tap %d comes out by phase as %s" % (level, rounded)


def test_sessions_at_every_phase_match(rm):
    taps = constant_taps(rm)
    writes = [(rm.FRAG_COUNT, 1), (rm.OUT_SHIFT, 1)]
    block = rm.Block(rm.Registers(writes))
    for p in range(16):
        block.push(rm.Fragment(0, 0x1234, 16 * p, taps))
    assert [info["p"] for info in block.debug] == list(range(16))
    assert len(block.outputs) == 16

    # taps 1 to 509 read no tap outside the fragment
    reference = block.outputs[0]["cir"][1:510]
    assert np.array_equal(reference, np.broadcast_to(reference[0], reference.shape))
    differing = [p for p in range(16)
                 if not np.array_equal(block.outputs[p]["cir"][1:510], reference)]
    assert not differing, "phases whose output differs from phase 0: %s" % differing
