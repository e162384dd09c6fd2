"""Rules of the margin and blockrep revisions, with results derived from the rules.

A match is written (LL, ML, OV, OFF) and the end record ("end", LL).
"""

import dataclasses
import os
import subprocess
import sys
from types import SimpleNamespace

import pytest

import gen_cases
from lzms_model import INITIAL_REPEATS, REVISIONS, DecodeError, Decoder, Engine, Recoder

GENERATOR = os.path.join(os.path.dirname(gen_cases.__file__), "gen_cases.py")


def plain(sequences):
    return [("end", s.ll) if s.end else s.tuple() for s in sequences]


def run(engine, data, frame=False, ctrl=1):
    return plain(engine.block(data, frame, ctrl))


def plant(size, pieces):
    # The filler bytes are all distinct and above 127, so only the planted
    # strings can match.
    data = bytearray(range(128, 128 + size))
    for position, string in pieces:
        data[position:position + len(string)] = string
    return bytes(data)


def test_revision_options():
    assert REVISIONS["base"] == {"margins": (1, 1), "blockrep": False}
    assert REVISIONS["margin"] == {"margins": (4, 7), "blockrep": False}
    assert REVISIONS["blockrep"] == {"margins": (1, 1), "blockrep": True}
    engine = Engine.of_revision("margin")
    assert (engine.margins, engine.blockrep) == ((4, 7), False)


# deferral margins

@pytest.mark.parametrize("source, margin_result", [
    (10, [(80, 4, 43, 40), ("end", 6)]),
    (51, [(81, 5, 33, 30), ("end", 4)]),
])
def test_gain_at_the_next_position(source, margin_result):
    data = plant(90, [(40, b"PQRS"), (source, b"QRSTU"), (80, b"PQRSTU")])
    # 80 scores 16 - 6 = 10 (d 40). 81 scores 20 - 7 = 13 with d 71, a gain of
    # 3, or 20 - 6 = 14 with d 30, a gain of 4. 82 scores 4 below 81.
    distance = 81 - source
    assert run(Engine.of_revision("margin"), data, True) == margin_result
    assert run(Engine(), data, True) == [(81, 5, distance + 3, distance), ("end", 4)]


@pytest.mark.parametrize("source, margin_result", [
    (40, [(80, 4, 43, 40), ("end", 7)]),
    (10, [(82, 5, 13, 10), ("end", 4)]),
])
def test_gain_two_positions_on(source, margin_result):
    data = plant(91, [(source, b"PQRS"), (72, b"RSTUV"), (80, b"PQRSTUV")])
    # 80 scores 16 - 6 = 10 with d 40, or 16 - 7 = 9 with d 70. 81 has no
    # score, which never defers. 82 scores 20 - 4 = 16 (d 10), a gain of 6 or 7,
    # and 83 scores 12.
    assert run(Engine.of_revision("margin"), data, True) == margin_result
    assert run(Engine(), data, True) == [(82, 5, 13, 10), ("end", 4)]


def test_margin_at_the_block_end():
    first = plant(96, [(21, b"PQRS"), (82, b"QRSTUVWX"), (91, b"PQRST")])
    second = b"UVWX" + b"abcdefghijkl"

    # 95 is the block's last byte and 92 its last searchable position. 91
    # scores 16 - 7 = 9 (d 70). 92 finds d 10, cut to 4 bytes by the block end,
    # and scores 16 - 4 = 12, a gain of 3. 93 is not searched, although the
    # next block's bytes follow it in the window.
    engine = Engine.of_revision("margin")
    assert run(engine, first, True) == [(91, 4, 73, 70), ("end", 1)]
    assert run(engine, second) == [(0, 4, 13, 10), ("end", 12)]
    assert run(Engine(), first, True) == [(92, 4, 13, 10), ("end", 0)]

    # as one block, 92 matches 8 bytes and scores 28
    assert run(Engine.of_revision("margin"), first + second, True)[0] == (92, 8, 13, 10)


def test_margins_after_a_deferral():
    data = plant(92, [(10, b"PQRS"), (73, b"QRSTu"), (2, b"RSTUVW"), (80, b"PQRSTUVW")])
    # 80 scores 16 - 7 = 9 (d 70), 81 scores 16 - 2 = 14 (d 8 is rep2, OV 3),
    # 82 scores 24 - 7 = 17 (d 80) and 83 scores 13. 81 gains 5 on 80, so 80
    # defers. At 81 the gains count from 14: 82 gains 3 and 83 loses, so 81 is
    # taken, although 82 lies 8 above 80.
    assert run(Engine.of_revision("margin"), data, True) == [(81, 4, 3, 8), ("end", 7)]
    assert run(Engine(), data, True) == [(82, 6, 83, 80), ("end", 4)]


# block repeat reset

ROW = b"ABCDEFGHIJKLMNOP"

# positions 0 to 47, one match at 16 (d 16), which leaves (16, 1, 4)
FRAME = ROW + ROW + bytes(range(128, 144))

# 16 bytes each, a match 5 bytes in at d 4 for 8 bytes (d 8 for 7 in LATER)
PERIOD_FOUR = b"#" + b"wxyz" * 3 + b"!!!"
NEXT_PERIOD = b"#" + b"klmn" * 3 + b"!!!"
LATER = b"#" + b"pqrstuvw" + b"pqrstuv"


def framed(revision="blockrep"):
    engine = Engine.of_revision(revision)
    assert run(engine, FRAME, True) == [(16, 16, 19, 16), ("end", 16)]
    assert engine.repeats == (16, 1, 4)
    return engine


def test_bit_set_then_clear_in_one_frame():
    engine = framed()

    # from (1, 4, 8) d 4 is rep1, OV 2, and the offsets become (4, 1, 8)
    assert run(engine, PERIOD_FOUR, ctrl=5) == [(5, 8, 2, 4), ("end", 3)]
    assert engine.repeats == (4, 1, 8)

    # with the bit clear the next blocks go on from there: d 4 is rep0 and d 8 rep2
    assert run(engine, NEXT_PERIOD) == [(5, 8, 1, 4), ("end", 3)]
    assert run(engine, LATER) == [(9, 7, 3, 8), ("end", 0)]


@pytest.mark.parametrize("revision", ["base", "margin"])
def test_bit_2_is_reserved_without_blockrep(revision):
    engine = framed(revision)

    # from (16, 1, 4) d 4 is rep2, OV 3, then (4, 16, 1), and d 8 is plain
    assert run(engine, PERIOD_FOUR, ctrl=5) == [(5, 8, 3, 4), ("end", 3)]
    assert run(engine, NEXT_PERIOD, ctrl=5) == [(5, 8, 1, 4), ("end", 3)]
    assert run(engine, LATER, ctrl=5) == [(9, 7, 11, 8), ("end", 0)]


@pytest.mark.parametrize("ctrl", [1, 5])
def test_bit_2_with_a_new_frame(ctrl):
    engine = framed()
    run(engine, PERIOD_FOUR)
    assert engine.repeats == (4, 16, 1)
    assert run(engine, NEXT_PERIOD, True, ctrl) == [(5, 8, 2, 4), ("end", 3)]
    assert engine.repeats == (4, 1, 8)


@pytest.mark.parametrize("ctrl, expected", [
    (1, [(4, 4, 3, 4), (0, 8, 43, 40), ("end", 0)]),
    (3, [(4, 4, 3, 4), ("end", 8)]),
    (5, [(4, 4, 2, 4), (0, 8, 43, 40), ("end", 0)]),
    (7, [(4, 4, 2, 4), ("end", 8)]),
])
def test_bit_2_and_bit_1(ctrl, expected):
    # 52 matches at d 4 (rep2 of the frame's offsets, rep1 after a reset), and
    # 56 reaches back into the first block at d 40 unless bit 1 is set
    engine = framed()
    assert run(engine, b"wxyz" * 2 + b"ABCDEFGH", ctrl=ctrl) == expected


@pytest.mark.parametrize("ctrl, code", [(0, 3), (4, 2)])
def test_bit_2_with_bit_0_clear(ctrl, code):
    engine = framed()
    assert run(engine, PERIOD_FOUR, ctrl=ctrl) == [("end", 16)]
    assert run(engine, NEXT_PERIOD) == [(5, 8, code, 4), ("end", 3)]


@pytest.mark.parametrize("ctrl, code", [(1, 3), (5, 2)])
def test_bit_2_on_a_block_of_fewer_than_four_bytes(ctrl, code):
    # the next block follows a partial line, so it is a protocol error as well
    engine = framed()
    assert run(engine, b"xy", ctrl=ctrl) == [("end", 2)]
    assert run(engine, NEXT_PERIOD) == [(5, 8, code, 4), ("end", 3)]
    assert engine.errors == 1


@pytest.mark.parametrize("ctrl, code", [(1, 1), (5, 2)])
def test_bit_2_on_the_block_after_a_partial_line(ctrl, code):
    engine = framed()
    assert run(engine, PERIOD_FOUR[:13] + b"!!!!") == [(5, 8, 3, 4), ("end", 4)]
    assert engine.repeats == (4, 16, 1)

    # the error restarts the history at 80 and keeps the offsets, which bit 2 resets
    assert run(engine, NEXT_PERIOD, ctrl=ctrl) == [(5, 8, code, 4), ("end", 3)]
    assert engine.errors == 1
    assert engine.blocks[-1].history_start == 80


def test_decoding_a_frame_with_bit_2():
    engine = Engine.of_revision("blockrep")
    blocks = [(FRAME, True, 1), (PERIOD_FOUR, False, 5), (NEXT_PERIOD, False, 1), (LATER, False, 1)]
    encoded = [(data, engine.block(data, frame, ctrl), ctrl) for data, frame, ctrl in blocks]

    # A decoder that carries its offsets across the blocks reads OV 2 at the
    # second block as rep1, which is 1.
    decoder = Decoder()
    decoder.block(*encoded[0][:2])
    with pytest.raises(DecodeError):
        decoder.block(*encoded[1][:2])

    # one that resets them where bit 2 was set
    decoder = Decoder()
    for data, sequences, ctrl in encoded:
        if ctrl & 4:
            decoder.repeats = INITIAL_REPEATS
        assert decoder.block(data, sequences) == data

    # or the offset values coded again from OFF and LL
    decoder = Decoder()
    recoder = Recoder()
    for data, sequences, _ in encoded:
        assert decoder.block(data, recoder.block(sequences)) == data


# bench cases of the revisions

def beats(case):
    return [word for word in case.stimulus if gen_cases.field(word, 159, 156) == gen_cases.KIND_BEAT]


def test_margin_cases_keep_the_traffic():
    base = gen_cases.build("control")
    margin = gen_cases.build("control", revision="margin")
    assert beats(margin) == beats(base)
    assert margin.top.expected != base.top.expected
    header = margin.files()["expect.hex"].splitlines()[:3]
    assert header[1] == "// COMPARE_BYTES 16, deferral margins 4 and 7"
    assert header[2] == "// revision margin"


def test_margin_blocks_case_ends_with_the_examples():
    base = gen_cases.build("blocks")
    case = gen_cases.build("blocks", revision="margin")
    assert case.stimulus[:len(base.stimulus) - 1] == base.stimulus[:-1]
    added = case.stimulus[len(base.stimulus) - 1:-1]

    # a wait for idle engines, so that the base's tail runs the hash front end dry
    assert gen_cases.field(added[0], 159, 156) == gen_cases.KIND_IDLE
    assert {gen_cases.field(word, 159, 156) for word in added[1:]} == {gen_cases.KIND_BEAT}

    # each example's blocks on engine index % 4, in order, after the base's blocks
    for engine in range(4):
        examples = gen_cases.MARGIN_EXAMPLES[engine::4]
        blocks = [bytes(record.data) for record in case.top.blocks if record.engine == engine]
        planned = [data for example in examples for data, _ in example.blocks]
        assert blocks[-len(planned):] == planned


# margin examples

def placed(example, margins=(4, 7)):
    engine = Engine(margins=margins)
    engine.trace = True
    records = []
    for data, frame in example.blocks:
        sequences = engine.block(data, frame)
        records.append(SimpleNamespace(info=engine.blocks[-1], sequences=sequences))
    return records


def test_trace_of_the_first_example():
    # the specification's first example: 80 scores 10, 81 scores 13, 82 scores 9
    data = plant(90, [(40, b"PQRS"), (10, b"QRSTU"), (80, b"PQRSTU")])
    engine = Engine.of_revision("margin")
    engine.trace = True
    sequences = engine.block(data, True)
    scored = [row for row in engine.blocks[0].decisions if row.scores[0] is not None]
    assert [(row.position, row.scores, row.accepted) for row in scored] == [(80, (10, 13, 9), True)]
    assert sequences == Engine.of_revision("margin").block(data, True)


def test_margin_examples_cover_every_gain():
    found = {(example.gains, example.to_end) for example in gen_cases.MARGIN_EXAMPLES}
    assert found == {((3, -1), 47), ((4, 5), 47), ((None, 6), 47), ((None, 7), 47),
                     ((3, None), 4), ((4, None), 4), ((None, 6), 5), ((None, 7), 5)}


@pytest.mark.parametrize("example", gen_cases.MARGIN_EXAMPLES, ids=lambda example: example.name)
def test_margin_example(example):
    gen_cases.check_margin_example(example, placed(example), (4, 7))

    # the base differs wherever a gain of 1 to 3 follows, which the examples at
    # the margins' own values have only away from the block end
    base = [record.sequences for record in placed(example, (1, 1))]
    margin = [record.sequences for record in placed(example)]
    assert (base != margin) == ((1, 1) in example.caught)


def test_margin_check_refuses_a_wrong_gain():
    example = gen_cases.MARGIN_EXAMPLES[0]
    wrong = dataclasses.replace(example, gains=(4, -1))
    with pytest.raises(ValueError, match="gains"):
        gen_cases.check_margin_example(wrong, placed(example), (4, 7))


def test_margin_check_refuses_a_moved_string():
    # QRSTU at 51 gives a gain of 4, not 3
    example = gen_cases.MARGIN_EXAMPLES[0]
    data = gen_cases.planted(128, [(40, b"PQRS"), (51, b"QRSTU"), (80, b"PQRSTU")])
    moved = dataclasses.replace(example, blocks=((data, True),))
    with pytest.raises(ValueError, match="gains"):
        gen_cases.check_margin_example(moved, placed(moved), (4, 7))


def test_margin_check_refuses_margins_it_cannot_tell_apart():
    example = gen_cases.MARGIN_EXAMPLES[0]
    wrong = dataclasses.replace(example, caught=((4, 8),))
    with pytest.raises(ValueError, match="same sequences"):
        gen_cases.check_margin_example(wrong, placed(example), (4, 7))


def test_margin_check_refuses_a_block_end_that_decides_nothing():
    example = gen_cases.MARGIN_EXAMPLES[4]
    wrong = dataclasses.replace(example, whole_gain=20)
    with pytest.raises(ValueError, match="in one block"):
        gen_cases.check_margin_example(wrong, placed(example), (4, 7))


@pytest.fixture(scope="module")
def blockrep_control():
    return gen_cases.build("control", revision="blockrep")


def test_blockrep_control_case(blockrep_control):
    base = gen_cases.build("control")
    case = blockrep_control

    # the base run comes first, unchanged
    assert case.stimulus[:len(base.stimulus) - 1] == base.stimulus[:-1]
    assert case.top.expected[:len(base.top.expected) - 1] == base.top.expected[:-1]

    # Every block with bit 2 inside a frame, and every block after one with
    # bit 2 that had no match, gives other sequences without the revision.
    ignored, mismatches = gen_cases.replay(case.stimulus)
    assert mismatches
    previous = {}
    checked = 0
    for record, other in zip(case.top.blocks, ignored.blocks):
        before = previous.get(record.engine)
        reset_here = record.ctrl & 4 and not record.frame and record.ctrl & 1 and len(record.data) >= 4
        reset_before = (before is not None and before.ctrl & 4
                        and (not before.ctrl & 1 or len(before.data) < 4))
        if reset_here or reset_before:
            assert record.sequences != other.sequences
            checked += 1
        previous[record.engine] = record
    assert checked == 64

    ctrl_values = {record.ctrl for record in case.top.blocks if not record.frame}
    assert {0x5, 0x7, 0x4} <= ctrl_values
    assert any(record.ctrl == 0x5 and len(record.data) < 4 for record in case.top.blocks)
    assert any(record.ctrl == 0x5 and record.info.protocol_error for record in case.top.blocks)


def opened_blocks(stimulus):
    """Index of each beat that opens a block, with its engine and tuser."""
    open_engines = set()
    opened = {}
    for index, word in enumerate(stimulus):
        if gen_cases.field(word, 159, 156) != gen_cases.KIND_BEAT:
            continue
        engine = gen_cases.field(word, 147, 146)
        if engine not in open_engines:
            opened[index] = (engine, bool(gen_cases.field(word, 145, 145)))
            open_engines.add(engine)
        if gen_cases.field(word, 144, 144):
            open_engines.discard(engine)
    return opened


def test_blockrep_writes_at_the_sampling_point(blockrep_control):
    stimulus = blockrep_control.stimulus
    opened = opened_blocks(stimulus)
    edges = [index for index, word in enumerate(stimulus)
             if gen_cases.field(word, 159, 156) == gen_cases.KIND_IDLE
             and word & gen_cases.IDLE_END_RECORDS]
    assert len(edges) == 13
    values = set()
    for index in edges:
        write = stimulus[index + 1]
        assert gen_cases.field(write, 159, 156) == gen_cases.KIND_WRITE
        assert gen_cases.field(write, 43, 32) == gen_cases.ADDRESS_CTRL
        assert not gen_cases.field(write, 48, 48)
        assert index + 2 in opened
        values.add(gen_cases.field(write, 31, 0))
    assert values == {0x0, 0x1, 0x4, 0x5}


def test_blockrep_resets_in_mid_traffic(blockrep_control):
    stimulus = blockrep_control.stimulus
    kinds = [gen_cases.field(word, 159, 156) for word in stimulus]
    opened = opened_blocks(stimulus)

    # rst_n: the bench reads after the rise, so no access lies inside, and the
    # first beat after the resume opens a new frame
    (reset,) = [index for index, kind in enumerate(kinds) if kind == gen_cases.KIND_CORE_RESET]
    resume = kinds.index(gen_cases.KIND_RESUME, reset)
    assert stimulus[reset] & gen_cases.CORE_RESET_READ_AFTER_RISE
    assert set(kinds[reset + 1:resume]) == {gen_cases.KIND_BEAT}
    assert gen_cases.KIND_BEAT in kinds[:reset] and opened[resume + 1][1]

    # apb_presetn: a read of ENGINE_CTRL with bit 2, and a block's first beat beside it
    (reset,) = [index for index, kind in enumerate(kinds) if kind == gen_cases.KIND_APB_RESET]
    assert stimulus[reset] & gen_cases.APB_RESET_BEAT_BESIDE
    read = stimulus[reset + 1]
    assert kinds[reset + 1] == gen_cases.KIND_READ
    assert (gen_cases.field(read, 43, 32), gen_cases.field(read, 31, 0)) == (gen_cases.ADDRESS_CTRL, 0x5)
    assert reset + 2 in opened and not opened[reset + 2][1]
    assert gen_cases.KIND_BEAT in kinds[:reset]


def test_blockrep_bit_2_twice_and_with_new_frames(blockrep_control):
    records = blockrep_control.top.blocks
    by_engine = {}
    for record in records:
        by_engine.setdefault((record.engine, record.segment), []).append(record)
    pairs = [(earlier, later) for blocks in by_engine.values()
             for earlier, later in zip(blocks, blocks[1:])
             if earlier.ctrl == later.ctrl == 0x5 and not earlier.frame and not later.frame
             and len(earlier.data) > 4 and len(later.data) > 4]
    assert len(pairs) >= 4
    for _, later in pairs:
        first = next(sequence for sequence in later.sequences if not sequence.end)
        assert first.off == later.info.repeats_left[0] and first.ov == first.off + 3

    frames = [record for record in records if record.frame and record.ctrl == 0x5
              and record.info.repeats_left != INITIAL_REPEATS]
    assert len(frames) == 8
    for record in frames:
        first = next(sequence for sequence in record.sequences if not sequence.end)
        assert first.off in record.info.repeats_left and first.ov == first.off + 3


def test_repeats_check_refuses_a_hidden_reset():
    case = gen_cases.Case("hidden", 1, revision="blockrep")
    run = gen_cases.RepeatingBlocks(case)
    run.step(0x00000001, [1024] * 4, True, check=False)
    run.step(0x00000005, [512] * 4)
    run.check()

    # records of other lengths: the next blocks match first at an offset that
    # the previous blocks never left, so a reset would not show
    run.records = run.records[1:] + run.records[:1]
    run.step(0x00000005, [512] * 4)
    with pytest.raises(ValueError, match="does not show a reset"):
        run.check()


def test_stimulus_flags():
    case = gen_cases.Case("flags", 1)
    case.wait_end_records()
    assert case.stimulus[-1] == (gen_cases.KIND_IDLE << 156) | 1
    case.apb_reset(4, gen_cases.ADDRESS_ID, beat_beside=True)
    assert case.stimulus[-1] == (gen_cases.KIND_APB_RESET << 156) | (gen_cases.ADDRESS_ID << 32) | 0x104
    with pytest.raises(ValueError, match="without accesses"):
        case.core_reset(8, [], 0, [(gen_cases.ADDRESS_CTRL, None)], read_after_rise=True)


def test_generator_writes_a_revision(tmp_path):
    result = subprocess.run([sys.executable, GENERATOR, "--revision", "blockrep", "--quiet",
                             "--out", str(tmp_path), "control"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = (tmp_path / "control" / "stim.hex").read_text().splitlines()
    assert lines[2] == "// revision blockrep"
    words = gen_cases.read_words(tmp_path / "control" / "expect.hex")
    assert words == gen_cases.build("control", revision="blockrep").top.expected


def test_generator_keeps_revisions_out_of_the_base_cases(tmp_path):
    model = tmp_path / "model"
    model.mkdir()
    for name in ("gen_cases.py", "lzms_model.py"):
        (model / name).write_text(open(os.path.join(os.path.dirname(GENERATOR), name)).read())
    result = subprocess.run([sys.executable, str(model / "gen_cases.py"), "--revision", "margin",
                             "--quiet", "control"], capture_output=True, text=True)
    assert result.returncode == 2
    assert "give --out" in result.stderr
    assert not (tmp_path / "tests").exists()
