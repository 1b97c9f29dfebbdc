# ----------------------------------------------------------------------------
# test_model.py : directed and round-trip checks of the model
# ----------------------------------------------------------------------------

import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from seqx_model import (
    Config, Engine, Frame, Sequence, START_HISTORY, ERROR_DICT, ERROR_DICT_MISSING,
    ERROR_LIT_OVERRUN, ERROR_LIT_UNDERRUN, ERROR_OFFSET, ERROR_REACH,
    dictionary_lines, literal_beats, output_lines, reach_ok, resolve_offset)
from lz_parse import parse
from make_cases import read_data, read_list

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def run(sequences, literals=b"", dictionary=None, history=START_HISTORY, use_dict=None, enable=True):
    config = Config(dict_enable=enable, dict_length=len(dictionary or b""), dict_history=history)
    engine = Engine(config)
    if dictionary is not None:
        assert engine.load_dictionary(dictionary_lines(dictionary, b"\xee")) == 0
    if use_dict is None:
        use_dict = dictionary is not None
    sequences = [Sequence(*fields) for fields in sequences]
    return engine.run_frame(Frame(sequences, literals, use_dict))


# ----------------------------------------------------------------------------
# Repeat offsets
# ----------------------------------------------------------------------------

def test_new_offset_shifts_history():
    assert resolve_offset((11, 22, 33), 5, 103) == (100, (100, 11, 22))
    assert resolve_offset((11, 22, 33), 0, 4) == (1, (1, 11, 22))


def test_repeat_with_literals():
    history = (11, 22, 33)
    assert resolve_offset(history, 1, 1) == (11, (11, 22, 33))
    assert resolve_offset(history, 1, 2) == (22, (22, 11, 33))
    assert resolve_offset(history, 1, 3) == (33, (33, 11, 22))


def test_repeat_without_literals():
    history = (11, 22, 33)
    assert resolve_offset(history, 0, 1) == (22, (22, 11, 33))
    assert resolve_offset(history, 0, 2) == (33, (33, 11, 22))
    assert resolve_offset(history, 0, 3) == (10, (10, 11, 22))


def test_zero_offset_value():
    assert resolve_offset((11, 22, 33), 0, 0) == (None, (11, 22, 33))
    assert resolve_offset((11, 22, 33), 7, 0) == (None, (11, 22, 33))


def test_first_minus_one_zero():
    assert resolve_offset((1, 22, 33), 0, 3) == (None, (1, 22, 33))


def test_first_minus_one_wraps():
    offset, history = resolve_offset((0, 4, 8), 0, 3)
    assert offset == 0xFFFF_FFFF and history == (0xFFFF_FFFF, 0, 4)


def test_repeat_codes_in_frame():
    # Offset 5, then 4 by code 3 and 5 by code 1 without literals, then 4 by code 2
    result = run([(8, 4, 8), (0, 3, 3), (0, 2, 1), (1, 2, 2)], b"ABCDEFGHx")
    assert result.errors == 0
    assert result.data == b"ABCDEFGH" + b"DEFG" + b"DEF" + b"FG" + b"x" + b"FF"
    assert result.history == (4, 5, 1)


def test_zero_offset_keeps_history_and_frame():
    result = run([(4, 3, 0), (0, 2, 4)], b"abcd")
    assert result.errors == ERROR_OFFSET
    assert result.data == b"abcd" + bytes(3) + b"\0\0"
    assert result.history == (1, 1, 4)


def test_first_minus_one_zero_at_frame_start():
    result = run([(2, 0, 0), (0, 3, 3), (0, 2, 1)], b"pq")
    assert result.errors == ERROR_OFFSET
    assert result.data == b"pq" + bytes(3) + b"q\0"
    assert result.history == (4, 1, 8)


def test_literal_only_ignores_offset_value():
    for offset_value in (0, 1, 2, 3, 100):
        result = run([(6, 2, 5), (3, 0, offset_value), (0, 3, 1)], b"abcdefXYZ")
        assert result.errors == 0, offset_value
        assert result.data == b"abcdef" + b"ef" + b"XYZ" + b"ZZZ"
        assert result.history == (1, 2, 4)


def test_history_restarts_each_frame():
    engine = Engine()
    first = engine.run_frame(Frame([Sequence(16, 4, 13)], bytes(range(16))))
    second = engine.run_frame(Frame([Sequence(16, 4, 2)], bytes(range(16))))
    assert first.history == (10, 1, 4)
    assert second.data[16:] == bytes([12, 13, 14, 15])


def test_dictionary_history():
    result = run([(2, 3, 1)], b"ab", dictionary=b"0123456789", history=(6, 4, 8))
    assert result.errors == 0 and result.data == b"ab678"


# ----------------------------------------------------------------------------
# Reach rule and dictionary
# ----------------------------------------------------------------------------

def test_copy_across_dictionary_boundary():
    result = run([(2, 6, 7)], b"ab", dictionary=b"VWXYZ")
    assert result.errors == 0 and result.data == b"abYZabYZ"


def test_offset_to_dictionary_start():
    result = run([(2, 3, 10)], b"ab", dictionary=b"VWXYZ")
    assert result.errors == 0 and result.data == b"abVWX"
    result = run([(2, 3, 11)], b"ab", dictionary=b"VWXYZ")
    assert result.errors == ERROR_REACH and result.data == b"ab\0\0\0"


def test_reach_rule_limits():
    dict_length = 15893
    assert reach_ok(32768, 32768, 100, 0)
    assert not reach_ok(32768, 32769, 1, 0)
    assert not reach_ok(40000, 32769, 5, 0)
    assert reach_ok(32768, 32769, 1, dict_length)
    assert not reach_ok(32768, 32769, 2, dict_length)
    assert reach_ok(30000, 40000, 10000, dict_length)
    assert not reach_ok(30000, 40000, 10001, dict_length)
    assert not reach_ok(32769, 32800, 1, dict_length)
    assert reach_ok(100, 100 + dict_length, 5, dict_length)
    assert not reach_ok(100, 101 + dict_length, 5, dict_length)
    assert not reach_ok(5, 0, 1, dict_length)


def test_far_dictionary_copy():
    dictionary = bytes(index % 251 for index in range(15893))
    literals = bytes((index * 7) % 256 for index in range(30000))
    result = run([(30000, 50, 40003)], literals, dictionary=dictionary)
    assert result.errors == 0
    assert result.data[30000:] == dictionary[15893 - 10000:15893 - 10000 + 50]
    result = run([(30000, 10001, 40003)], literals, dictionary=dictionary)
    assert result.errors == ERROR_REACH and result.data[30000:] == bytes(10001)


def test_window_offset_limit():
    literals = bytes((index * 13) % 256 for index in range(33000))
    result = run([(33000, 4, 32768 + 3)], literals)
    assert result.errors == 0 and result.data[33000:] == literals[232:236]
    result = run([(33000, 4, 32769 + 3)], literals)
    assert result.errors == ERROR_REACH


def test_offset_beyond_data():
    result = run([(4, 3, 5 + 3)], b"abcd")
    assert result.errors == ERROR_REACH and result.data == b"abcd\0\0\0"


def test_error_zeros_feed_later_copies():
    result = run([(4, 4, 9 + 3), (0, 4, 4 + 3)], b"abcd")
    assert result.errors == ERROR_REACH and result.data == b"abcd" + bytes(8)


def test_dictionary_missing():
    result = run([(2, 3, 1)], b"ab", dictionary=b"0123456789", history=(6, 4, 8), enable=False)
    assert result.errors == ERROR_DICT_MISSING and result.data == b"abbbb"
    result = run([(4, 3, 4)], b"abcd", use_dict=True)
    assert result.errors == ERROR_DICT_MISSING and result.data == b"abcdddd"


def test_dictionary_not_used_without_seq_dict():
    result = run([(2, 3, 7)], b"ab", dictionary=b"VWXYZ", use_dict=False)
    assert result.errors == ERROR_REACH


def test_dictionary_load():
    engine = Engine(Config(dict_enable=True, dict_length=15893))
    dictionary = bytes(index % 256 for index in range(15893))
    lines = dictionary_lines(dictionary, b"\x77")
    assert len(lines) == 497 and lines[0][:11] == b"\x77" * 11 and lines[-1][-1] == dictionary[-1]
    assert engine.load_dictionary(lines) == 0 and engine.dictionary == dictionary
    assert engine.load_dictionary(lines[1:]) == ERROR_DICT and engine.dictionary is None
    engine = Engine(Config(dict_enable=True, dict_length=16384))
    assert engine.load_dictionary([bytes(32)] * 513) == ERROR_DICT
    assert engine.load_dictionary([bytes(32)] * 512) == 0


# ----------------------------------------------------------------------------
# Literals
# ----------------------------------------------------------------------------

def test_literal_underrun():
    result = run([(3, 0, 0), (4, 2, 5)], b"abcde")
    assert result.errors == ERROR_LIT_UNDERRUN
    assert result.data == b"abcde\0\0" + b"\0\0"


def test_literal_overrun():
    result = run([(3, 2, 4)], b"abcdef")
    assert result.errors == ERROR_LIT_OVERRUN and result.data == b"abccc"


def test_literal_beats():
    beats = literal_beats(Frame([], bytes(range(40))), b"\xaa")
    assert [(last, count) for last, count, _ in beats] == [(False, 32), (True, 8)]
    assert beats[1][2] == bytes(range(32, 40)) + b"\xaa" * 24
    beats = literal_beats(Frame([], bytes(64), empty_last_beat=True))
    assert [(last, count) for last, count, _ in beats] == [(False, 32), (False, 32), (True, 0)]
    assert literal_beats(Frame([]))[0][:2] == (True, 0)


# ----------------------------------------------------------------------------
# Output lines
# ----------------------------------------------------------------------------

def test_output_lines():
    result = run([(40, 0, 0)], bytes(range(1, 41)))
    lines = output_lines(result)
    assert [(keep, last, error) for keep, last, error, _ in lines] == [
        (0xFFFF_FFFF, False, False), (0xFF, True, False)]
    assert lines[1][3] == bytes(range(33, 41)) + bytes(24)


def test_empty_frame():
    result = run([(0, 0, 0)])
    assert result.data == b"" and result.errors == 0
    assert output_lines(result) == [(0, True, False, bytes(32))]
    result = run([(0, 0, 0)], b"x")
    assert output_lines(result) == [(0, True, True, bytes(32))]


# ----------------------------------------------------------------------------
# Round trip
# ----------------------------------------------------------------------------

FILLERS = (0, 1, 2, 3, 100)


def round_trip(name, dictionary_name, block, history, rotation=0):
    data = read_data(CASES / f"{name}.hex")
    fillers = FILLERS[rotation:] + FILLERS[:rotation]
    if dictionary_name is None:
        sequences, literals = parse(data, block_size=block, filler_values=fillers)
        result = Engine().run_frame(Frame(sequences, literals))
    else:
        dictionary = read_data(CASES / f"{dictionary_name}.hex")
        sequences, literals = parse(data, dictionary, history, block, fillers)
        engine = Engine(Config(True, len(dictionary), history))
        assert engine.load_dictionary(dictionary_lines(dictionary)) == 0
        result = engine.run_frame(Frame(sequences, literals, use_dict=True))
    return data, sequences, result


def repeat_kind(sequence):
    if sequence.match_length == 0:
        return ("literal only", sequence.offset_value)
    if sequence.offset_value > 3:
        return ("new", sequence.literal_length == 0)
    return ("repeat", sequence.offset_value, sequence.literal_length == 0)


def test_round_trip():
    kinds = Counter()
    cases = read_list(CASES / "roundtrip.list")
    assert len(cases) >= 10
    for index, (name, dictionary_name, block, history) in enumerate(cases):
        data, sequences, result = round_trip(name, dictionary_name, block, history, index % len(FILLERS))
        assert result.errors == 0, (name, result.errors)
        assert result.data == data, name
        kinds.update(repeat_kind(sequence) for sequence in sequences)

    # Every repeat code with and without literals, and every filler value
    for offset_value in (1, 2, 3):
        for no_literals in (False, True):
            assert kinds[("repeat", offset_value, no_literals)] >= 20, (offset_value, no_literals)
    for filler in FILLERS:
        assert kinds[("literal only", filler)] >= 2, filler


def test_round_trip_reaches_far():
    _, sequences, _ = round_trip("far", None, 16384, None)
    offsets = set()
    history = START_HISTORY
    for sequence in sequences:
        if sequence.match_length:
            offset, history = resolve_offset(history, sequence.literal_length, sequence.offset_value)
            offsets.add(offset)
    assert 32768 in offsets and 32767 in offsets and max(offsets) == 32768


# ----------------------------------------------------------------------------
# Bench vectors
# ----------------------------------------------------------------------------

ROOT = Path(__file__).resolve().parent.parent
VECTORS = ROOT / "tb" / "vectors"
VECTOR_CASES = ("workload", "offsets", "repeat", "dictionary", "backpressure",
                "errors", "short", "latency", "smoke")


def read_words(path, width=None):
    words = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    if width is not None:
        assert words[-1] == 1 << (width - 1), path
        words = words[:-1]
        assert all(word >> (width - 1) == 0 for word in words), path
    return words


def load_vectors(name):
    """Decode one case's files into a configured engine and its frames."""
    cfg = read_words(VECTORS / f"{name}.cfg.hex")
    assert len(cfg) == 8 and cfg[5:] == [0, 0, 0]
    config = Config(bool(cfg[0] & 1), cfg[1], tuple(cfg[2:5]))
    engine = Engine(config)

    dict_words = read_words(VECTORS / f"{name}.dict.hex", 260)
    if dict_words:
        assert [word >> 256 for word in dict_words] == [0] * (len(dict_words) - 1) + [1]
        lines = [(word & (1 << 256) - 1).to_bytes(32, "little") for word in dict_words]
        assert engine.load_dictionary(lines) == 0

    beats = iter(read_words(VECTORS / f"{name}.lit.hex", 264))
    frames = []
    sequences = []
    use_dict = False
    for word in read_words(VECTORS / f"{name}.seq.hex", 76):
        assert word >> 74 == 0
        if not sequences:
            use_dict = bool(word >> 73 & 1)
        else:
            assert not word >> 73 & 1
        sequences.append(Sequence(word >> 52 & 0xFFFFF, word >> 32 & 0xFFFFF, word & 0xFFFF_FFFF))
        if word >> 72 & 1:
            literals = bytearray()
            while True:
                beat = next(beats)
                count = beat >> 256 & 0x3F
                literals += (beat & (1 << 256) - 1).to_bytes(32, "little")[:count]
                if beat >> 262 & 1:
                    break
                assert count == 32
            frames.append(Frame(sequences, bytes(literals), use_dict))
            sequences = []
    assert not sequences and next(beats, None) is None
    return engine, frames


def trace(engine, frame):
    """Positions and offsets of the frame's matches, as the engine resolves them."""
    dict_length = 0
    history = START_HISTORY
    if frame.use_dict and engine.config.dict_enable and engine.dictionary is not None:
        dict_length = len(engine.dictionary)
        history = engine.config.dict_history
    position = 0
    matches = []
    for sequence in frame.sequences:
        position += sequence.literal_length
        if sequence.match_length:
            offset, history = resolve_offset(history, sequence.literal_length, sequence.offset_value)
            valid = offset is not None and reach_ok(position, offset, sequence.match_length, dict_length)
            matches.append((position, offset, sequence, valid, dict_length))
        position += sequence.match_length
    return matches


def test_vectors_match_model():
    total = 0
    for name in VECTOR_CASES:
        engine, frames = load_vectors(name)
        expected = []
        errors = []
        for frame in frames:
            result = engine.run_frame(frame)
            errors.append(result.errors)
            for keep, last, error, data in output_lines(result):
                expected.append(error << 289 | last << 288 | keep << 256 | int.from_bytes(data, "little"))
        assert read_words(VECTORS / f"{name}.out.hex", 292) == expected, name
        assert read_words(VECTORS / f"{name}.err.hex") == errors, name
        assert len(expected) <= 20000, name
        total += len(expected)
    assert total <= 60000


def test_vectors_reproducible():
    import subprocess
    import tempfile
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(ROOT / "model" / "make_vectors.py"), "--out", folder],
                       check=True, stdout=subprocess.DEVNULL)
        made = sorted(path.name for path in Path(folder).iterdir())
        assert made == sorted(path.name for path in VECTORS.glob("*.hex"))
        for file_name in made:
            assert (Path(folder) / file_name).read_bytes() == (VECTORS / file_name).read_bytes(), file_name


def test_vector_workload():
    engine, frames = load_vectors("workload")
    assert len(frames) >= 3 and engine.dictionary is None
    for frame in frames:
        opening = frame.sequences[0]
        assert opening.match_length == 0 and opening.literal_length % 32 == 0 and opening.literal_length >= 1024
        for sequence in frame.sequences[1:]:
            assert 1 <= sequence.literal_length <= 31 and (sequence.literal_length + sequence.match_length) % 32 == 0
        for position, offset, sequence, valid, _ in trace(engine, frame):
            assert valid and 160 <= offset <= 30000 and offset % 128 == 49 and sequence.match_length >= 385
            assert (offset - sequence.literal_length) % 32 != 0


def test_vector_offsets():
    engine, frames = load_vectors("offsets")
    assert len(engine.dictionary) == 16384
    seen = set()
    for frame in frames:
        for position, offset, _, valid, _ in trace(engine, frame):
            assert valid
            seen.add((offset, position % 32))
    offsets = {offset for offset, _ in seen}
    assert set(range(1, 1101)) <= offsets
    for offset in list(range(1, 32)) + list(range(32700, 32769)):
        assert {lane for candidate, lane in seen if candidate == offset} == set(range(32)), offset
    assert 49152 in offsets and max(offsets) == 49152


def test_vector_repeat():
    engine, frames = load_vectors("repeat")
    kinds = Counter()
    followed = set()
    for frame in frames:
        sequences = frame.sequences
        for sequence in sequences:
            if sequence.match_length and sequence.offset_value <= 3:
                kinds[(sequence.offset_value, sequence.literal_length == 0)] += 1
        for first, second in zip(sequences, sequences[1:]):
            if first.match_length == 0 and 1 <= second.offset_value <= 3 and second.match_length:
                followed.add(first.offset_value)
    assert all(kinds[(value, empty)] >= 10 for value in (1, 2, 3) for empty in (False, True))
    assert kinds[(0, False)] and kinds[(0, True)]
    assert followed >= {0, 1, 2, 3, 100}
    assert sum(frame.use_dict for frame in frames) >= 6


def test_vector_dictionary():
    engine, frames = load_vectors("dictionary")
    dict_length = len(engine.dictionary)
    assert dict_length % 32 != 0
    found = Counter()
    for frame in frames:
        for position, offset, sequence, valid, used in trace(engine, frame):
            if used == 0 or offset is None:
                continue
            end = position + sequence.match_length
            found["start", valid] += offset == position + dict_length
            found["beyond", valid] += offset == position + dict_length + 1
            found["split", valid] += position < offset < end
            found["far", valid] += offset > 32768
            found["far window", valid] += offset > 32768 and end > offset
    assert found["start", True] >= 32 and found["beyond", False] >= 4
    assert found["split", True] >= 20 and found["far", True] >= 50
    assert found["far window", False] >= 3


def test_vector_errors():
    from seqx_model import ERROR_NAMES
    engine, frames = load_vectors("errors")
    errors = read_words(VECTORS / "errors.err.hex")
    union = 0
    for value in errors:
        union |= value
    assert union == sum(ERROR_NAMES) - ERROR_DICT and not engine.config.dict_enable
    assert errors[0] == 0 and errors[-1] == 0
    empty = [frame for frame in frames if frame.sequences == [Sequence(0, 0, 0)]]
    assert len(empty) >= 3


def test_vector_short_and_dictionary_lengths():
    engine, frames = load_vectors("short")
    lanes = {}
    for frame in frames:
        for position, offset, sequence, valid, _ in trace(engine, frame):
            assert valid
            if sequence.match_length >= 256:
                lanes.setdefault(offset, set()).add(position % 32)
    assert all(len(lanes.get(offset, ())) >= 3 for offset in range(1, 41))

    lengths = set()
    for name in VECTOR_CASES:
        engine, _ = load_vectors(name)
        if engine.dictionary is not None:
            lengths.add(len(engine.dictionary))
    assert lengths >= {1, 31, 33, 1000, 15893, 16384}


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------

if __name__ == "__main__":
    passed = failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except Exception as error:
                failed += 1
                print(f"FAIL {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
