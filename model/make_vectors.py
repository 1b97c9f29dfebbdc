#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py : generates the testbench vectors in tb/vectors
# ----------------------------------------------------------------------------
"""Testbench vectors, one set of $readmemh files per case NAME.

Words are hexadecimal, most significant digit first. Lane or byte i of a
256-bit field is bits 8i+7 to 8i. Each stream file ends with a word that has
only its top bit set.

=============  ====  =========================================================
File           Bits  Fields
=============  ====  =========================================================
NAME.seq.hex   76    [73] seq_dict, [72] seq_last, [71:0] seq_data
NAME.lit.hex   264   [262] lit_last, [261:256] lit_bytes, [255:0] lit_data
NAME.dict.hex  260   [256] dict_last, [255:0] dict_data
NAME.cfg.hex   32    CONTROL, DICT_LENGTH, DICT_REP1, DICT_REP2, DICT_REP3,
                     then three zero words (no end word)
NAME.out.hex   292   one word per output line of each frame: [289] frame
                     error (on the last line only), [288] last line, [287:256]
                     keep, [255:0] data (zero where keep is 0)
NAME.err.hex   8     one word per frame: the ERRORS bits that the frame sets
                     (no end word)
=============  ====  =========================================================

seq_dict is set on the first sequence of a dictionary frame only. Pad bytes of
a partial literal beat and the front padding of the dictionary are random, not
zero. An empty frame is one output word with keep 0 and the last bit set.
"""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from seqx_model import (
    Config, Engine, Frame, Sequence, START_HISTORY, LINE_BYTES, WINDOW_BYTES,
    ERROR_DICT_MISSING, ERROR_LIT_OVERRUN, ERROR_LIT_UNDERRUN, ERROR_OFFSET, ERROR_REACH,
    dictionary_lines, literal_beats, output_lines, reach_ok, resolve_offset)

ROOT = Path(__file__).resolve().parent.parent
RULE = "// " + "-" * 76


# ----------------------------------------------------------------------------
# Case objects
# ----------------------------------------------------------------------------

@dataclass
class Case:
    title: str
    config: Config
    dictionary: bytes = None
    frames: list = field(default_factory=list)
    expected: list = field(default_factory=list)


class FrameBuilder:
    """Appends sequences to one frame and tracks position and history."""

    def __init__(self, rng, case, use_dict=False):
        self.rng = rng
        self.case = case
        self.use_dict = use_dict
        usable = use_dict and case.config.dict_enable and case.dictionary is not None
        self.dict_length = len(case.dictionary) if usable else 0
        self.history = tuple(case.config.dict_history) if usable else START_HISTORY
        self.position = 0
        self.sequences = []
        self.literals = bytearray()

    def add(self, literal_length, match_length, offset_value):
        self.literals += self.rng.randbytes(literal_length)
        self.sequences.append(Sequence(literal_length, match_length, offset_value))
        self.position += literal_length
        if match_length:
            _, self.history = resolve_offset(self.history, literal_length, offset_value)
        self.position += match_length

    def copy(self, literal_length, match_length, offset):
        self.add(literal_length, match_length, offset + 3)

    def literal_run(self, length):
        self.add(length, 0, self.rng.choice([0, 1, 2, 3, 100]))

    def gap_to_lane(self, lane, minimum=0):
        """Literal length that starts the next match at this lane."""
        return minimum + (lane - self.position - minimum) % LINE_BYTES

    def resolve(self, literal_length, offset_value):
        return resolve_offset(self.history, literal_length, offset_value)[0]

    def valid(self, literal_length, match_length, offset):
        position = self.position + literal_length
        return offset is not None and reach_ok(position, offset, match_length, self.dict_length)

    def close(self, errors=0, extra_literals=b"", missing_literals=0, empty_last_beat=False):
        if not self.sequences:
            self.sequences.append(Sequence(0, 0, 0))
        literals = bytes(self.literals[:len(self.literals) - missing_literals]) + extra_literals
        frame = Frame(self.sequences, literals, self.use_dict, empty_last_beat)
        self.case.frames.append(frame)
        self.case.expected.append(errors)


def random_copies(builder, count, offsets, lengths, literal_lengths, repeat_share=0.0):
    """Random valid copies; repeat codes are taken where they resolve to a valid offset."""
    rng = builder.rng
    for _ in range(count):
        literal_length = rng.choice(literal_lengths)
        match_length = rng.randint(*lengths)
        low, high = offsets
        if rng.random() < repeat_share:
            offset_value = rng.randint(1, 3)
            offset = builder.resolve(literal_length, offset_value)
            if builder.valid(literal_length, match_length, offset) and low <= offset <= high:
                builder.add(literal_length, match_length, offset_value)
                continue
        limit = builder.position + literal_length + builder.dict_length
        high = min(high, limit, WINDOW_BYTES)
        if high < low:
            builder.add(literal_length + low, 0, 0)
            continue
        builder.copy(literal_length, match_length, rng.randint(low, high))


# ----------------------------------------------------------------------------
# workload: back-to-back long matches with literal runs
# ----------------------------------------------------------------------------

# Offsets of at least 160 take both source lines from the window banks, and an
# offset that is not a multiple of 32 needs both of them. Each sequence fills
# whole passes, so every pass after the opening run reads two banks. All
# offsets are 49 modulo 128, because a change of offset between sequences can
# move a read onto the bank being written and stall a pass. With this residue
# every completed line also finds its bank free in the cycle it is pushed.
WORKLOAD_OFFSETS = (160, 30000)
WORKLOAD_RESIDUE = 49
WORKLOAD_PERIOD  = 4 * LINE_BYTES


def workload_sequence(rng, frame):
    while True:
        literal_length = rng.randint(1, 31)
        match_length = LINE_BYTES * rng.randint(13, 31) - literal_length
        highest = min(WORKLOAD_OFFSETS[1], frame.position + literal_length)
        steps = range(-(-(WORKLOAD_OFFSETS[0] - WORKLOAD_RESIDUE) // WORKLOAD_PERIOD),
                      (highest - WORKLOAD_RESIDUE) // WORKLOAD_PERIOD + 1)
        offset = WORKLOAD_PERIOD * rng.choice(steps) + WORKLOAD_RESIDUE
        if (offset - literal_length) % LINE_BYTES:
            return literal_length, match_length, offset


def case_workload(rng):
    case = Case("long matches at offsets of 49 modulo 128 with short literal runs", Config())
    for _ in range(4):
        frame = FrameBuilder(rng, case)
        frame.literal_run(32 * rng.randint(32, 48))
        while frame.position < 96 * 1024:
            frame.copy(*workload_sequence(rng, frame))
        frame.close()
    return case


# ----------------------------------------------------------------------------
# offsets: every offset to 1100, and offsets next to 32768
# ----------------------------------------------------------------------------

def case_offsets(rng):
    dictionary = rng.randbytes(16384)
    case = Case("offsets 1 to 1100 and 32700 to 32768 from every lane",
                Config(True, len(dictionary), (16384, 100, 16000)), dictionary)

    # Window offsets
    frame = FrameBuilder(rng, case)
    frame.literal_run(64)
    pairs = [(offset, lane) for offset in range(1, 32) for lane in range(LINE_BYTES)]
    rng.shuffle(pairs)
    for offset, lane in pairs:
        frame.copy(frame.gap_to_lane(lane), rng.randint(3, 70), offset)

    offsets = list(range(1, 1101))
    rng.shuffle(offsets)
    for index, offset in enumerate(offsets):
        gap = frame.gap_to_lane(index % LINE_BYTES)
        frame.copy(gap, rng.randint(3, 80), offset)

    pairs = [(offset, lane) for offset in range(32700, 32769) for lane in range(LINE_BYTES)]
    rng.shuffle(pairs)
    for offset, lane in pairs:
        frame.copy(frame.gap_to_lane(lane), rng.randint(3, 40), offset)
    frame.literal_run(17)
    frame.close()

    # Dictionary offsets up to 49152 in a frame of 16384 bytes
    frame = FrameBuilder(rng, case, use_dict=True)
    frame.add(0, 40, 2)
    for lane in range(LINE_BYTES):
        gap = frame.gap_to_lane(lane)
        frame.copy(gap, rng.randint(3, 90), rng.randint(frame.position + gap + 1, frame.position + gap + 16384))
    frame.literal_run(2000)
    while frame.position < 32700 - 1200:
        frame.copy(rng.randint(0, 40), rng.randint(200, 1200), rng.randint(64, min(frame.position, 16000)))
    frame.add(32700 - frame.position, 0, 0)
    while frame.position <= WINDOW_BYTES - 3:
        room = WINDOW_BYTES - frame.position
        offset = frame.position + 16384 if rng.random() < 0.5 else rng.randint(WINDOW_BYTES + room, frame.position + 16384)
        frame.copy(0, rng.randint(1, min(room, 3)), offset)
    frame.copy(WINDOW_BYTES - frame.position, 1, WINDOW_BYTES + 16384)
    frame.literal_run(5)
    frame.close()
    return case


# ----------------------------------------------------------------------------
# repeat: the repeat-offset cases of RFC 8878, section 3.1.1.5
# ----------------------------------------------------------------------------

def case_repeat(rng):
    dictionary = rng.randbytes(33)
    case = Case("repeat codes, literal-only sequences and history restart",
                Config(True, len(dictionary), (5, 33, 20)), dictionary)

    # Every code with and without literals
    frame = FrameBuilder(rng, case)
    frame.literal_run(64)
    for offset in (40, 50, 60):
        frame.copy(rng.randint(1, 9), rng.randint(3, 40), offset)
    for literal_length in (7, 0, 3, 0, 0, 12, 0, 1, 0, 0, 5, 0):
        for offset_value in (1, 2, 3):
            frame.add(literal_length, rng.randint(3, 40), offset_value)

    # Literal-only sequences leave the history alone
    for offset_value in (0, 1, 2, 3, 100):
        frame.copy(4, 9, 44 + offset_value)
        frame.add(rng.randint(1, 40), 0, offset_value)
        frame.add(0, 5, 1)
        frame.add(0, 0, offset_value)
        frame.add(2, 5, 1)
        frame.add(0, 6, 3)
        frame.add(rng.randint(1, 40), 0, offset_value)
        frame.add(3, 4, 2)
    frame.literal_run(9)
    frame.close()

    # History starts at 1, 4 and 8
    for literal_length in (0, 1):
        for offset_value in (1, 2, 3):
            frame = FrameBuilder(rng, case)
            frame.literal_run(10)
            frame.add(literal_length, 6, offset_value)
            frame.add(0, 4, 1)
            frame.add(2, 4, 2)
            frame.close(ERROR_OFFSET if (literal_length, offset_value) == (0, 3) else 0)

    # Zero offset value and a first-minus-one result of 0
    frame = FrameBuilder(rng, case)
    frame.copy(20, 10, 7)
    frame.add(0, 5, 0)
    frame.add(0, 5, 1)
    frame.add(3, 5, 0)
    frame.add(3, 5, 2)
    frame.close(ERROR_OFFSET)

    frame = FrameBuilder(rng, case)
    frame.copy(20, 10, 2)
    frame.add(0, 5, 3)
    frame.add(0, 5, 3)
    frame.add(1, 5, 3)
    frame.add(0, 5, 3)
    frame.close(ERROR_OFFSET)

    frame = FrameBuilder(rng, case)
    frame.copy(20, 10, 16)
    frame.add(1, 7, 1)
    frame.close()

    # Back-to-back repeat codes, one a cycle
    frame = FrameBuilder(rng, case)
    frame.literal_run(300)
    frame.copy(0, 4, 250)
    for _ in range(200):
        frame.add(0, rng.randint(3, 5), 3)
    for _ in range(400):
        frame.add(0, 3, rng.choice([1, 2]))
    for _ in range(200):
        frame.add(rng.choice([0, 1]), rng.randint(3, 6), rng.randint(1, 3))
    frame.close()

    # Random mix of codes
    for _ in range(3):
        frame = FrameBuilder(rng, case)
        frame.literal_run(100)
        random_copies(frame, 600, (1, 2000), (3, 60), [0, 0, 0, 1, 2, 5, 20], repeat_share=0.6)
        frame.close()

    # Dictionary history
    for start in ((0, 5, 1), (0, 5, 2), (0, 5, 3), (3, 5, 1), (3, 5, 2), (3, 5, 3)):
        frame = FrameBuilder(rng, case, use_dict=True)
        frame.add(*start)
        random_copies(frame, 30, (1, 200), (3, 40), [0, 1, 7], repeat_share=0.7)
        frame.close()
    return case


# ----------------------------------------------------------------------------
# dictionary: boundary copies and the reach rule
# ----------------------------------------------------------------------------

def case_dictionary(rng):
    dictionary = rng.randbytes(15893)
    dict_length = len(dictionary)
    case = Case("dictionary of 15893 bytes, boundary and reach cases",
                Config(True, dict_length, (7, 1000, 16000)), dictionary)

    # Copies from the dictionary and across its boundary
    for reach in (100, 100, 1000, dict_length):
        frame = FrameBuilder(rng, case, use_dict=True)
        for lane in range(LINE_BYTES):
            gap = frame.gap_to_lane(lane)
            start = frame.position + gap
            offset = rng.randint(start + 1, start + reach)
            if offset - start <= 1000 and rng.random() < 0.5:
                frame.copy(gap, offset - start + rng.randint(1, 100), offset)
            else:
                frame.copy(gap, rng.randint(3, 200), offset)
        frame.close()

    # Offset to the dictionary start, and one beyond
    frame = FrameBuilder(rng, case, use_dict=True)
    for lane in range(LINE_BYTES):
        gap = frame.gap_to_lane(lane)
        frame.copy(gap, rng.randint(3, 64), frame.position + gap + dict_length)
    frame.close()
    for gap in (0, 1, 31, 100):
        frame = FrameBuilder(rng, case, use_dict=True)
        frame.copy(gap, 5, gap + dict_length + 1)
        frame.literal_run(3)
        frame.close(ERROR_REACH)

    # Offsets above 32768 taken wholly from the dictionary
    for end in (32768, 32768, 31000):
        frame = FrameBuilder(rng, case, use_dict=True)
        frame.literal_run(1000)
        while frame.position < end - 1300:
            frame.copy(rng.randint(0, 30), rng.randint(300, 1200), rng.randint(33, min(frame.position, 30000)))
        frame.add(end - 200 - frame.position, 0, 0)
        while frame.position < end:
            room = end - frame.position
            offset = rng.randint(max(WINDOW_BYTES + 1, frame.position + 1), frame.position + dict_length)
            match_length = rng.randint(1, min(room, 12, offset - frame.position))
            frame.copy(0, match_length, offset)
        if frame.position == WINDOW_BYTES:
            frame.copy(0, 1, WINDOW_BYTES + 1)
        frame.copy(0, 40, 1000)
        frame.close()

    # Far offsets that would take window bytes
    for position, offset, match_length in ((30000, 33000, 3001), (32768, 32769, 2),
                                           (32769, 32800, 1), (20000, 40000, 20001)):
        frame = FrameBuilder(rng, case, use_dict=True)
        frame.literal_run(500)
        while frame.position < position - 1300:
            frame.copy(0, rng.randint(300, 1200), rng.randint(100, min(frame.position, 30000)))
        frame.copy(position - frame.position, match_length, offset)
        frame.copy(3, 20, 500)
        frame.close(ERROR_REACH)

    # Frames without the dictionary and random dictionary frames
    frame = FrameBuilder(rng, case)
    frame.copy(20, 40, 20)
    frame.copy(0, 10, 100)
    frame.close(ERROR_REACH)
    for _ in range(4):
        frame = FrameBuilder(rng, case, use_dict=True)
        random_copies(frame, 150, (1, 20000), (1, 300), [0, 0, 1, 3, 40], repeat_share=0.4)
        frame.close()
    return case


# ----------------------------------------------------------------------------
# backpressure: medium offsets and literal runs
# ----------------------------------------------------------------------------

def case_backpressure(rng):
    dictionary = rng.randbytes(1000)
    case = Case("offsets 33 to 300 and literal runs",
                Config(True, len(dictionary), (100, 200, 300)), dictionary)
    for index in range(6):
        frame = FrameBuilder(rng, case, use_dict=index % 2 == 1)
        if not frame.use_dict:
            frame.literal_run(300)
        random_copies(frame, 200, (33, 300), (3, 300), [0, 0, 1, 5, 30, 100, 200], repeat_share=0.3)
        frame.literal_run(rng.randint(1, 64))
        frame.close()
    return case


# ----------------------------------------------------------------------------
# errors: one kind of error per frame, with good frames between
# ----------------------------------------------------------------------------

def case_errors(rng):
    dictionary = rng.randbytes(31)
    case = Case("literal, offset, reach and dictionary errors",
                Config(False, len(dictionary), (1, 4, 8)), dictionary)

    def good():
        frame = FrameBuilder(rng, case)
        frame.copy(40, 50, 33)
        frame.close()

    good()

    # Literal underrun
    for missing in (40, 6, 64, 1):
        frame = FrameBuilder(rng, case)
        frame.copy(30, 20, 10)
        frame.copy(34, 40, 50)
        frame.add(0, 0, 0)
        frame.copy(0, 10, 70)
        frame.close(ERROR_LIT_UNDERRUN, missing_literals=missing)
    frame = FrameBuilder(rng, case)
    frame.add(5, 0, 0)
    frame.close(ERROR_LIT_UNDERRUN, missing_literals=5)
    good()

    # Literal overrun
    for extra in (1, 10, 40):
        frame = FrameBuilder(rng, case)
        frame.copy(32, 32, 32)
        frame.close(ERROR_LIT_OVERRUN, extra_literals=rng.randbytes(extra))
    frame = FrameBuilder(rng, case)
    frame.close(ERROR_LIT_OVERRUN, extra_literals=rng.randbytes(3))

    # Literal stream closed by a beat of zero bytes
    frame = FrameBuilder(rng, case)
    frame.copy(64, 40, 64)
    frame.close(empty_last_beat=True)

    # Reach
    frame = FrameBuilder(rng, case)
    frame.copy(10, 5, 11)
    frame.copy(0, 5, 3)
    frame.close(ERROR_REACH)
    frame = FrameBuilder(rng, case)
    frame.add(5, 20, 3)
    frame.add(2, 5, 1)
    frame.close(ERROR_REACH)
    frame = FrameBuilder(rng, case)
    frame.literal_run(2000)
    while frame.position < 40000:
        frame.copy(0, rng.randint(500, 1500), rng.randint(100, min(frame.position, 20000)))
    frame.copy(7, 9, 32769)
    frame.copy(0, 9, 32768)
    frame.add(0, 4, 0xFFFF_FFFF)
    frame.copy(1, 9, 32768)
    frame.close(ERROR_REACH)
    good()

    # Zero offsets
    frame = FrameBuilder(rng, case)
    frame.copy(20, 10, 20)
    frame.add(0, 7, 0)
    frame.add(4, 7, 0)
    frame.add(0, 7, 1)
    frame.close(ERROR_OFFSET)
    frame = FrameBuilder(rng, case)
    frame.copy(9, 9, 1)
    frame.add(0, 9, 3)
    frame.add(0, 9, 2)
    frame.close(ERROR_OFFSET)

    # Dictionary frames with the dictionary disabled
    frame = FrameBuilder(rng, case, use_dict=True)
    frame.copy(40, 30, 33)
    frame.close(ERROR_DICT_MISSING)
    frame = FrameBuilder(rng, case, use_dict=True)
    frame.copy(5, 8, 20)
    frame.close(ERROR_DICT_MISSING | ERROR_REACH)
    frame = FrameBuilder(rng, case, use_dict=True)
    frame.close(ERROR_DICT_MISSING)

    # Empty frames and several errors at once
    FrameBuilder(rng, case).close()
    FrameBuilder(rng, case).close()
    frame = FrameBuilder(rng, case)
    frame.copy(10, 10, 40)
    frame.add(0, 5, 0)
    frame.copy(40, 20, 20)
    frame.close(ERROR_REACH | ERROR_OFFSET | ERROR_LIT_UNDERRUN, missing_literals=20)
    good()
    return case


# ----------------------------------------------------------------------------
# short: offsets 1 to 40 over long copies
# ----------------------------------------------------------------------------

def case_short(rng):
    dictionary = rng.randbytes(1)
    case = Case("copies of 256 bytes or more at offsets 1 to 40",
                Config(True, len(dictionary), (1, 4, 8)), dictionary)
    for group in range(4):
        frame = FrameBuilder(rng, case)
        for offset in range(1 + 10 * group, 11 + 10 * group):
            for lane in (0, offset % 32, (7 * offset + 5) % 32, 31):
                frame.copy(frame.gap_to_lane(lane, 40), rng.randint(256, 320), offset)
        frame.literal_run(11)
        frame.close()

    # Short offsets that start in the one-byte dictionary
    for literal_length, offset in ((0, 1), (1, 2), (4, 5)):
        frame = FrameBuilder(rng, case, use_dict=True)
        frame.copy(literal_length, 300, offset)
        frame.close()
    return case


# ----------------------------------------------------------------------------
# latency: probes, one frame each
# ----------------------------------------------------------------------------

def case_latency(rng):
    case = Case("latency probes, one per frame", Config())

    frame = FrameBuilder(rng, case)
    frame.add(4, 0, 0)
    for _ in range(11):
        frame.copy(0, 3, frame.position)
    frame.close()

    frame = FrameBuilder(rng, case)
    frame.copy(1, 300, 1)
    frame.close()

    frame = FrameBuilder(rng, case)
    frame.add(45, 0, 0)
    frame.close()

    frame = FrameBuilder(rng, case)
    frame.copy(20, 23, 20)
    frame.close()

    frame = FrameBuilder(rng, case)
    frame.add(3, 0, 0)
    frame.close()

    frame = FrameBuilder(rng, case)
    frame.copy(40, 100, 33)
    frame.close()
    return case


# ----------------------------------------------------------------------------
# smoke: two small frames
# ----------------------------------------------------------------------------

def case_smoke(rng):
    dictionary = rng.randbytes(100)
    case = Case("two small frames, the second with the dictionary",
                Config(True, len(dictionary), (1, 4, 8)), dictionary)

    frame = FrameBuilder(rng, case)
    frame.copy(40, 50, 33)
    frame.add(10, 20, 1)
    frame.add(0, 12, 2)
    frame.literal_run(3)
    frame.close()

    frame = FrameBuilder(rng, case, use_dict=True)
    frame.copy(0, 40, 100)
    frame.add(20, 30, 1)
    frame.copy(5, 20, 120)
    frame.close()
    return case


CASES = {
    "workload":     (case_workload,     1001),
    "offsets":      (case_offsets,      1002),
    "repeat":       (case_repeat,       1003),
    "dictionary":   (case_dictionary,   1004),
    "backpressure": (case_backpressure, 1005),
    "errors":       (case_errors,       1006),
    "short":        (case_short,        1007),
    "latency":      (case_latency,      1008),
    "smoke":        (case_smoke,        1009),
}


# ----------------------------------------------------------------------------
# Execution and files
# ----------------------------------------------------------------------------

def write_words(path, name, description, digits, words, end=True):
    with open(path, "w") as handle:
        handle.write(f"{RULE}\n// {path.name} : {description}\n{RULE}\n")
        handle.write(f"// Generated by model/make_vectors.py, case {name}.\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
        if end:
            handle.write(f"{1 << (digits * 4 - 1):0{digits}x}\n")


def write_case(out, name, case):
    rng = random.Random(f"{name} padding")
    engine = Engine(case.config)
    if case.dictionary is not None:
        assert engine.load_dictionary(dictionary_lines(case.dictionary)) == 0
    results = [engine.run_frame(frame) for frame in case.frames]

    for index, (result, expected) in enumerate(zip(results, case.expected)):
        assert result.errors == expected, f"{name} frame {index}: errors {result.errors:#x}, not {expected:#x}"

    seq_words = []
    lit_words = []
    out_words = []
    for frame, result in zip(case.frames, results):
        for index, sequence in enumerate(frame.sequences):
            first_dict = frame.use_dict and index == 0
            last = index == len(frame.sequences) - 1
            seq_words.append((first_dict << 73) | (last << 72) | sequence.word())
        for last, count, data in literal_beats(frame, rng.randbytes(LINE_BYTES)):
            lit_words.append((last << 262) | (count << 256) | int.from_bytes(data, "little"))
        for keep, last, error, data in output_lines(result):
            out_words.append((error << 289) | (last << 288) | (keep << 256) | int.from_bytes(data, "little"))

    dict_words = []
    if case.dictionary is not None:
        lines = dictionary_lines(case.dictionary, rng.randbytes(LINE_BYTES))
        for index, line in enumerate(lines):
            dict_words.append(((index == len(lines) - 1) << 256) | int.from_bytes(line, "little"))

    config = case.config
    cfg_words = [int(config.dict_enable), config.dict_length, *config.dict_history, 0, 0, 0]

    title = case.title
    write_words(out / f"{name}.seq.hex", name, f"sequences, {title}", 19, seq_words)
    write_words(out / f"{name}.lit.hex", name, "literal beats", 66, lit_words)
    write_words(out / f"{name}.dict.hex", name, "dictionary beats", 65, dict_words)
    write_words(out / f"{name}.cfg.hex", name, "register settings", 8, cfg_words, end=False)
    write_words(out / f"{name}.out.hex", name, "expected output lines", 73, out_words)
    write_words(out / f"{name}.err.hex", name, "error bits per frame", 2, [r.errors for r in results], end=False)
    return len(case.frames), len(seq_words), len(lit_words), len(out_words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", metavar="NAME", help="cases to write (default all)")
    parser.add_argument("--out", type=Path, default=ROOT / "tb" / "vectors")
    args = parser.parse_args()
    unknown = sorted(set(args.names) - set(CASES))
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; cases are {', '.join(CASES)}")

    args.out.mkdir(parents=True, exist_ok=True)
    print(f"{'case':<14}{'frames':>8}{'sequences':>11}{'beats':>8}{'lines':>8}")
    for name in args.names or CASES:
        builder, seed = CASES[name]
        case = builder(random.Random(seed))
        frames, sequences, beats, lines = write_case(args.out, name, case)
        print(f"{name:<14}{frames:>8}{sequences:>11}{beats:>8}{lines:>8}")


if __name__ == "__main__":
    main()
