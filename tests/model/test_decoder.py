"""Sequence words, the decoder and the re-coding rule after a Raw block."""

import random

import pytest

import gen_cases
from lzms_model import (INITIAL_REPEATS, DecodeError, Decoder, Engine, Recoder, Sequence,
                        end_record, offset_value, update_repeats)


def frame_blocks(seed, sizes):
    rng = random.Random(seed)
    words = gen_cases.make_words(rng, 200)
    state = {"time": 0, "id": 0}
    return [gen_cases.mixed(rng, size, words, state) for size in sizes]


# sequence word

def test_word_fields():
    word = Sequence(5, 7, 33, 30).word()
    assert word == 5 | 7 << 18 | 33 << 36 | 30 << 50
    assert end_record(131072).word() == 131072 | 1 << 63
    assert Sequence.from_word(word) == Sequence(5, 7, 33, 30)
    assert Sequence.from_word(end_record(9).word()) == end_record(9)


def test_word_limits():
    Sequence(131072, 131072, 8067, 8064).word()
    with pytest.raises(ValueError):
        Sequence(1 << 18, 4, 4, 1).word()
    with pytest.raises(ValueError):
        Sequence(0, 4, 1 << 14, 1).word()
    with pytest.raises(ValueError):
        Sequence(0, 4, 4, 1 << 13).word()


# repeat offsets

def test_update_follows_the_decoder():
    # the model's update from (d, LL) against the decoder's from the code
    rng = random.Random(7)
    for _ in range(20000):
        repeats = tuple(rng.choice((1, 2, 3, 4, 5, 8, 9, 16, 100)) for _ in range(3))
        literal_length = rng.choice((0, 0, 1, 7))
        distance = rng.choice(repeats + (repeats[0] - 1, rng.randint(1, 40)))
        if distance < 1:
            continue
        code = offset_value(distance, literal_length, repeats)
        decoder = Decoder()
        decoder.repeats = repeats
        assert decoder._repeat(code, literal_length) == distance
        assert decoder.repeats == update_repeats(distance, literal_length, repeats)


# round trip

def test_round_trip_of_a_frame():
    engine = Engine()
    decoder = Decoder()
    for index, data in enumerate(frame_blocks(3, (4096, 8192, 1000))):
        sequences = engine.block(data, index == 0)
        assert decoder.block(data, sequences) == data


def test_round_trip_after_a_protocol_error():
    engine = Engine()
    decoder = Decoder()
    for index, data in enumerate(frame_blocks(4, (1000, 2048, 2048))):
        assert decoder.block(data, engine.block(data, index == 0)) == data
    assert engine.errors == 1


# the checks fail on bad input

def encoded(seed=5):
    data = frame_blocks(seed, (4096,))[0]
    return data, Engine().block(data, True)


def first_match(sequences):
    return next(index for index, sequence in enumerate(sequences) if not sequence.end)


def replace(sequences, index, **fields):
    changed = list(sequences)
    values = dict(ll=changed[index].ll, ml=changed[index].ml, ov=changed[index].ov,
                  off=changed[index].off, end=changed[index].end)
    values.update(fields)
    changed[index] = Sequence(**values)
    return changed


@pytest.mark.parametrize("change", ["off", "ov", "ll", "ml", "end", "missing end",
                                    "early end", "data", "history"])
def test_decoder_rejects(change):
    data, sequences = encoded()
    index = first_match(sequences)
    sequence = sequences[index]
    if change == "off":
        sequences = replace(sequences, index, off=sequence.off + 1)
    elif change == "ov":
        sequences = replace(sequences, index, ov=sequence.ov + 1 if sequence.ov > 3 else 9)
    elif change == "ll":
        sequences = replace(sequences, len(sequences) - 1, ll=sequences[-1].ll + 1)
    elif change == "ml":
        sequences = replace(sequences, index, ml=3)
    elif change == "end":
        sequences = replace(sequences, len(sequences) - 1, ov=1)
    elif change == "missing end":
        sequences = sequences[:-1]
    elif change == "early end":
        sequences = [end_record(sequence.ll)] + sequences
    elif change == "data":
        position = sum(s.ll + s.ml for s in sequences[:index]) + sequence.ll
        data = data[:position] + bytes([data[position] ^ 1]) + data[position + 1:]
    elif change == "history":
        sequences = [Sequence(0, 4, 103, 100), end_record(len(data) - 4)]
    with pytest.raises(DecodeError):
        Decoder().block(data, sequences)


# re-coding after a Raw block

def raw_frame():
    engine = Engine()
    blocks = [b"ABCDEFGHIJKLMNOP" * 2 + b"0123456789abcdef",
              b"qrstuvwxqrstuvwx",
              b"qrstuvwxqrstuvwx"]
    return blocks, [engine.block(data, index == 0) for index, data in enumerate(blocks)]


def test_raw_block_case():
    # worked by hand: the second block moves the repeat offsets to (8, 16, 1),
    # and the third block's match at d 16 uses rep1 with LL 0
    blocks, sequences = raw_frame()
    assert [s.tuple() for s in sequences[1]] == [(8, 8, 11, 8), (0, 0, 0, 0)]
    assert [s.tuple() for s in sequences[2]] == [(0, 16, 1, 16), (0, 0, 0, 0)]


def test_raw_block_breaks_the_repeat_codes():
    blocks, sequences = raw_frame()
    decoder = Decoder()
    decoder.block(blocks[0], sequences[0])
    decoder.block(blocks[1], sequences[1], compressed=False)
    with pytest.raises(DecodeError):
        decoder.block(blocks[2], sequences[2])


def test_raw_block_recoded_from_plain_offsets():
    blocks, sequences = raw_frame()
    sent = [True, False, True]
    recoder = Recoder()
    decoder = Decoder()
    for data, block_sequences, compressed in zip(blocks, sequences, sent):
        recoded = recoder.block(block_sequences, compressed)
        assert decoder.block(data, recoded, compressed) == data
    assert recoder.repeats == (16, 16, 1)
    assert decoder.repeats == (16, 16, 1)


@pytest.mark.parametrize("raw", [1, 2, 3])
def test_recoding_a_longer_frame(raw):
    blocks = frame_blocks(9, (4096, 4096, 4096, 4096, 2000))
    engine = Engine()
    sequences = [engine.block(data, index == 0) for index, data in enumerate(blocks)]
    recoder = Recoder()
    decoder = Decoder()
    for index, (data, block_sequences) in enumerate(zip(blocks, sequences)):
        compressed = index != raw
        recoded = recoder.block(block_sequences, compressed)
        if index < raw:
            assert recoded == block_sequences
        assert decoder.block(data, recoded, compressed) == data
    assert recoder.repeats == decoder.repeats


def test_recoding_without_a_raw_block_changes_nothing():
    blocks = frame_blocks(11, (4096, 4096, 3000))
    engine = Engine()
    recoder = Recoder()
    for index, data in enumerate(blocks):
        sequences = engine.block(data, index == 0)
        assert recoder.block(sequences) == sequences
    assert recoder.repeats == engine.repeats != INITIAL_REPEATS
