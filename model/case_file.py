import numpy as np

from model.rfc_model import ANTENNAS, TAPS, Fragment, cir_words, report_word, wrap

MAGIC = 0x52464331
END = 0x52464345
MODE_TAPS = 0
MODE_REUSE = 1
TAP_WORDS = TAPS * ANTENNAS


def tap_words(taps):
    """Fragment taps (512, 4, 2) as 2048 words {Q, I}."""
    return cir_words(taps)


def words_to_taps(words):
    """2048 words {Q, I} back to taps (512, 4, 2)."""
    taps = np.zeros((TAPS, ANTENNAS, 2), dtype=np.int64)
    for index, word in enumerate(words):
        n, a = divmod(index, ANTENNAS)
        taps[n, a, 0] = wrap(word & 0xFFFF, 16)
        taps[n, a, 1] = wrap(word >> 16, 16)
    return taps


def case_words(writes, fragments, block):
    """All words of a case file from its writes, (fragment, reuse) list and finished block."""
    words = [MAGIC, 0, len(writes)]
    for address, data in writes:
        words += [address, data & 0xFFFFFFFF]

    words.append(len(fragments))
    for fragment, reuse in fragments:
        words += [fragment.k, ((fragment.drift & 0xFFFF) << 16) | fragment.phase]
        words.append(MODE_REUSE if reuse else MODE_TAPS)
        if not reuse:
            words += tap_words(fragment.taps)

    words.append(len(block.outputs))
    for output in block.outputs:
        words += cir_words(output["cir"])
        words.append(report_word(*output["report"]))

    words += [block.status_word(), block.last_residual, block.last_magnitude, block.last_fp, END]
    words[1] = len(words)
    return words


def format_words(words):
    return "".join("%08x\n" % word for word in words)


def read_case(path):
    """Parse a case file into writes, fragments, expected outputs and final registers."""
    with open(path) as handle:
        words = [int(line, 16) for line in handle]
    assert words[0] == MAGIC and words[1] == len(words) and words[-1] == END
    position = 2

    def take(count=1):
        nonlocal position
        chunk = words[position:position + count]
        position += count
        return chunk

    count, = take()
    writes = [tuple(take(2)) for _ in range(count)]

    count, = take()
    fragments = []
    taps = None
    for _ in range(count):
        k, header, mode = take(3)
        if mode == MODE_TAPS:
            taps = words_to_taps(take(TAP_WORDS))
        else:
            assert mode == MODE_REUSE and taps is not None
        fragments.append(Fragment(k, header & 0xFFFF, header >> 16, taps))

    count, = take()
    outputs = []
    for _ in range(count):
        cir = take(TAP_WORDS)
        report, = take()
        outputs.append({"cir": cir, "report": report})

    status, residual, magnitude, last_fp, end = take(5)
    assert position == len(words) and end == END
    return {
        "writes": writes,
        "fragments": fragments,
        "outputs": outputs,
        "status": status,
        "last_residual": residual,
        "last_magnitude": magnitude,
        "last_fp": last_fp,
    }
