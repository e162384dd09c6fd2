"""Small cases of each function rule, with results derived from the rules and not from the model.

A match is written (LL, ML, OV, OFF) and the end record ("end", LL).
"""

import pytest

from lzms_model import MAX_OFFSET, Engine, hash4


def plain(sequences):
    return [("end", s.ll) if s.end else s.tuple() for s in sequences]


def run(engine, data, frame=False, ctrl=1):
    return plain(engine.block(data, frame, ctrl))


def buckets(data, first, last):
    return {hash4(data, position) for position in range(first, last + 1)}


# repeat codes

def test_rep2_code_and_extension():
    # At 8 the hash finds d 8, which is rep2 of (1, 4, 8) and so codes as 3.
    # L reaches COMPARE_BYTES with 24 bytes left, so the match extends to the end.
    assert run(Engine(), b"abcdefgh" * 4, True) == [(8, 24, 3, 8), ("end", 0)]


def test_repeat_codes_with_literal_length_zero():
    data = (b"ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmn"  # 0..39, all distinct
            + b"KLMNOP"   # 40, d 30 plain, then (30, 1, 4)
            + b"MNOPM"    # 46, d 4 is rep2 with LL 0, OV 2, then (4, 30, 1)
            + b"OPMOP"    # 51, d 3 is rep0 - 1 with LL 0, OV 3, then (3, 4, 30)
            + b"PMOP"     # 56, d 4 is rep1 with LL 0, OV 1, then (4, 3, 30)
            + b"opqr")
    engine = Engine()
    assert run(engine, data, True) == [(40, 6, 33, 30), (0, 5, 2, 4), (0, 5, 3, 3),
                                       (0, 4, 1, 4), ("end", 4)]
    assert engine.repeats == (4, 3, 30)


def test_rep0_at_block_start_is_a_plain_offset():
    row = b"ABCDEFGHIJKLMNOP"
    engine = Engine()
    assert run(engine, row + row, True) == [(16, 16, 19, 16), ("end", 0)]

    # LL is 0 at a block start, where rep0 has no code. OV is 16 + 3 and the
    # repeat offsets become (16, 16, 1), with 16 twice.
    assert run(engine, row) == [(0, 16, 19, 16), ("end", 0)]
    assert engine.repeats == (16, 16, 1)

    # now d = 16 is rep1 with LL 0, so OV 1
    assert run(engine, row) == [(0, 16, 1, 16), ("end", 0)]
    assert engine.repeats == (16, 16, 1)


def test_rep1_found_only_by_its_port():
    engine = Engine()
    first = b"ABCDEFGHIJKLMNOP" + b"xyzxyzxyzxyz" + b"ABCDE" + b"abcdefghijklmno"
    # plain matches at d 3 and d 28 leave the repeat offsets at (28, 3, 1)
    assert run(engine, first, True) == [(19, 9, 6, 3), (0, 5, 31, 28), ("end", 15)]

    # The source at 45 is one of the last three positions of the first block.
    # No hash way holds it, and only the rep1 port finds it.
    second = b"mnomnomnomnomnom" + b"!#$%"
    assert run(engine, second) == [(0, 16, 1, 3), ("end", 4)]
    assert engine.repeats == (3, 28, 1)


# tie order

def test_tie_goes_to_the_first_port():
    data = b"ABCDEFGHIJ" + b"zzzzx" + b"KLMNOPQ" + b"zzzzz" + b"xRSTU"
    # At 23 rep0 (d 1, L 4, OV 1) scores 15, and so does hash way 1 (d 13, L 5,
    # OV 16). The repeat port comes first, and the shorter match wins.
    assert run(Engine(), data, True) == [(23, 4, 1, 1), ("end", 5)]


def test_tie_between_hash_ways():
    data = (b"ABCDEFGHIJKL" + b"WXYZ" + b"abcdefghij" + b"WXYZ"
            + b"klmnopqrstuvwxyz0123456789" + b"WXYZ" + b"!#$%")
    # at 56 way 0 (d 30, OV 33) and way 1 (d 44, OV 47) both score 16 - 6
    assert run(Engine(), data, True) == [(26, 4, 17, 14), (26, 4, 33, 30), ("end", 4)]


# lazy selection

def test_deferral_to_the_next_position():
    data = b"PQRS" + b"abcdef" + b"QRSTUVWX" + b"ghijklmnopqr" + b"PQRSTUVWX" + b"0123"
    # 30 scores 16 - 6 = 10 (d 30), 31 scores 32 - 5 = 27 (d 21, L 8)
    assert run(Engine(), data, True) == [(31, 8, 24, 21), ("end", 4)]


def test_deferral_to_the_second_position():
    data = b"PQRS" + b"abcdefgh" + b"RSTUVWXY" + b"ijklmnopqr" + b"PQRSTUVWXY" + b"0123"
    # 30 scores 10, 31 has no candidate, 32 scores 27 (d 20, L 8)
    assert run(Engine(), data, True) == [(32, 8, 23, 20), ("end", 4)]


@pytest.mark.parametrize("margins, expected", [
    ((1, 1), [(71, 5, 74, 71), ("end", 4)]),
    ((3, 7), [(71, 5, 74, 71), ("end", 4)]),
    ((4, 7), [(70, 4, 43, 40), ("end", 6)]),
])
def test_first_margin(margins, expected):
    data = (b"QRSTU" + b"abcdefghijklmnopqrstuvwxy" + b"PQRS"
            + b"0123456789ABCDEFGHIJKLMNOVWXYZz!#$%&" + b"PQRSTU" + b"*+,-")
    # s0 = 10 at 70 (d 40, L 4) and s1 = 13 at 71 (d 71, L 5): a gain of 3
    assert run(Engine(margins=margins), data, True) == expected


@pytest.mark.parametrize("margins, expected", [
    ((1, 1), [(72, 5, 13, 10), ("end", 4)]),
    ((4, 7), [(70, 4, 43, 40), ("end", 7)]),
    ((4, 6), [(72, 5, 13, 10), ("end", 4)]),
])
def test_second_margin(margins, expected):
    data = (b"abcdefghijklmnopqrstuvwxyz0123" + b"PQRS" + b"456789ABCDEFGHIJKLMNOVWXYZ!#"
            + b"RSTUV" + b"$%&" + b"PQRSTUV" + b"*+,-")
    # s0 = 10 at 70, no candidate at 71, s2 = 16 at 72 (d 10, L 5): a gain of 6
    assert run(Engine(margins=margins), data, True) == expected


# short blocks

LINE = b"wxyz0123456789AB"


@pytest.mark.parametrize("size", [1, 2, 3])
def test_block_of_fewer_than_four_bytes(size):
    engine = Engine()
    assert run(engine, LINE, True) == [("end", 16)]
    assert run(engine, b"wxyz"[:size]) == [("end", size)]


def test_block_of_four_bytes():
    engine = Engine()
    assert run(engine, LINE, True) == [("end", 16)]
    # one searchable position, d 16 with LL 0 is plain
    assert run(engine, b"wxyz") == [(0, 4, 19, 16), ("end", 0)]
    assert run(Engine(), b"wxyz", True) == [("end", 4)]


def test_block_of_five_bytes():
    engine = Engine()
    assert run(engine, LINE, True) == [("end", 16)]
    # 16 scores 20 - 4 with L 5, and 17 is limited to 4 bytes by the block end
    assert run(engine, b"01234") == [(0, 5, 15, 12), ("end", 0)]


# hash table

def test_collisions_evict_the_oldest_position():
    data = (b"WXYZ1234" + b"abcdefgh" + b"_YYZ" + b"ijkl" + b"GZYZ" + b"mnop"
            + b"WXYZ1234" + b"qrst")
    assert hash4(b"WXYZ", 0) == hash4(b"_YYZ", 0) == hash4(b"GZYZ", 0)
    # At 32 the bucket of WXYZ holds 24 and 16, so the match starts at 33
    assert run(Engine(), data, True) == [(33, 7, 35, 32), ("end", 4)]

    data = data.replace(b"_YYZ", b"+-*/").replace(b"GZYZ", b"<>[]")
    assert run(Engine(), data, True) == [(32, 8, 35, 32), ("end", 4)]


def test_bucket_keeps_the_two_most_recent():
    data = (b"WXYZ1234" + b"abcd" + b"WXYZ" + b"5" + b"efgh" + b"WXYZ" + b"6"
            + b"ijkl" + b"WXYZ1234" + b"mnop")
    assert hash4(data, 1) not in buckets(data, 2, 30)
    # At 30 the bucket holds 21 and 12 and has lost 0. rep0 (d 9) scores 15, and
    # the longer match at d 30 is only seen from 31, where it scores 22.
    assert run(Engine(), data, True) == [(12, 4, 15, 12), (5, 4, 12, 9), (6, 7, 33, 30),
                                         ("end", 4)]


def test_last_three_positions_are_not_inserted():
    engine = Engine()
    assert run(engine, b"0123456789!#$UVW", True) == [("end", 16)]
    # UVWX at 13 spans the two blocks and is never inserted, so the copy at 28
    # finds nothing although it lies in range.
    assert run(engine, b"XYZ" + b"abcdefghi" + b"UVWXYZ" + b"!") == [("end", 19)]


# largest offset

STRING = b"ABCDEFGHIJKLMNOP"


def test_largest_offset():
    data = STRING + bytes(8048) + STRING + b"QRST"
    assert hash4(data, 0) not in buckets(data, 1, 8063)
    # the zero run matches at d 1 from 17, then the hash finds 0 from 8064
    assert run(Engine(), data, True) == [(17, 8047, 1, 1), (0, 16, MAX_OFFSET + 3, MAX_OFFSET),
                                         ("end", 4)]


def test_one_beyond_the_largest_offset():
    data = STRING + bytes(8049) + STRING + b"QRST"
    assert hash4(data, 0) not in buckets(data, 1, 8064)
    assert run(Engine(), data, True) == [(17, 8048, 1, 1), ("end", 20)]


# 16-bit positions

def test_history_counts_past_64k():
    first = bytes(64600) + STRING + bytes(920)
    assert 0 not in buckets(first, 64597, 64615)
    engine = Engine()
    assert run(engine, first, True) == [(1, 64599, 1, 1), (17, 919, 1, 1), ("end", 0)]

    # At 65536 rep1 (d 4) codes as 1 with LL 0. At 65600 the string is found at
    # d 1,000, although the position's low 16 bits are only 64.
    second = bytes(64) + STRING + b"QRST"
    assert run(engine, second) == [(0, 64, 1, 4), (0, 16, 1003, 1000), ("end", 4)]


def test_stale_entry_aliases_into_range():
    old = b"0123456789!#$" + b"UVWX" + bytes(65536 - 17)
    engine = Engine()
    assert run(engine, old, True) == [(18, 65518, 1, 1), ("end", 0)]

    # The new frame's UVWX at 65549 spans two blocks and is never inserted.
    # The old entry of 13 aliases to d 9 at 65558 and finds it.
    first = b"abcdefghijklmUVW"
    second = b"Xnopqr" + b"UVWX" + b"stuv"
    bucket = hash4(b"UVWX", 0)
    assert bucket not in buckets(old, 0, 12) | buckets(old, 14, 65532) | buckets(first, 0, 12)
    assert bucket not in buckets(second, 0, 5)
    assert run(engine, first, True) == [("end", 16)]
    assert run(engine, second) == [(6, 4, 12, 9), ("end", 4)]


# history start

def test_partial_line_restarts_the_history():
    engine = Engine()
    assert run(engine, b"ABCDEFGHIJKLMNOPQRST", True) == [("end", 20)]
    # positions 20 to 31 are skipped, so the next block starts at 32
    assert run(engine, b"EFGHIJKLEFGHIJKLxyz!") == [(8, 8, 3, 8), ("end", 4)]
    assert engine.errors == 1
    assert engine.blocks[-1].history_start == 32


def test_partial_line_before_a_new_frame_is_no_error():
    engine = Engine()
    run(engine, b"ABCDEFGHIJKLMNOPQRST", True)
    run(engine, b"ABCDEFGHIJKLMNOP", True)
    assert engine.errors == 0


def test_four_blocks_after_a_partial_line():
    engine = Engine()
    a = b"abcdefghijklmnopqrstuvwxyz012345"
    b = b"ABCDEFGHIJKLMNOPQRSTU"
    c = b"GHIJKLMN!@#$%^&*"
    d = b"klmnopqr!@#$%^&*+="
    assert run(engine, a, True) == [("end", 32)]
    assert run(engine, b) == [("end", 21)]
    # C repeats B and D repeats A, both before C's first byte at 64. Only D's
    # copy of C is found.
    assert run(engine, c) == [("end", 16)]
    assert run(engine, d) == [(8, 8, 19, 16), ("end", 2)]
    assert engine.errors == 1
    assert [block.history_start for block in engine.blocks] == [0, 0, 64, 64]


def test_block_history_bit():
    engine = Engine()
    assert run(engine, STRING, True) == [("end", 16)]
    assert run(engine, STRING, ctrl=3) == [("end", 16)]
    # without bit 1 the history starts at the frame again
    assert run(engine, STRING, ctrl=1) == [(0, 16, 19, 16), ("end", 0)]


def test_enable_bit_clear_still_inserts():
    engine = Engine()
    assert run(engine, STRING + STRING, True, ctrl=0) == [("end", 32)]
    assert engine.repeats == (1, 4, 8)
    assert run(engine, STRING, ctrl=1) == [(0, 16, 19, 16), ("end", 0)]


def test_reserved_bits_have_no_function():
    data = b"abcdefgh" * 4
    assert run(Engine(), data, True, ctrl=0xFFFFFFFD) == run(Engine(), data, True, ctrl=1)
    assert run(Engine(), data, True, ctrl=0xFFFFFFFC) == [("end", 32)]


def test_first_block_after_reset_starts_a_frame():
    engine = Engine()
    run(engine, b"abcdefgh" * 4, True)
    engine.repeats = (5, 6, 7)
    engine.reset()
    assert run(engine, b"abcdefgh" * 4, False) == [(8, 24, 3, 8), ("end", 0)]
    assert engine.blocks[0].frame_start


# repeat 0 at a frame start

def test_repeat_0_up_to_a_line_of_old_data():
    engine = Engine()
    assert run(engine, b"b" + bytes(8175), True) == [(2, 8174, 1, 1), ("end", 0)]

    # The new frame starts at 8,176, so its line 1 takes the old frame's first
    # ring line. At 8 repeat 0 (distance 1) finds 9 bytes and scores 35, 9 and
    # 10 score 31 and 27, so 8 is taken. A search of 8 that read the old "b" at
    # byte 16 would find 10.
    new = b"ABCDEFG" + b"a" * 10 + b"b" + b"cdefghijklmnopqrstuvwxyz012345"
    assert run(engine, new, True) == [(8, 9, 1, 1), ("end", 31)]
    assert engine.blocks[1].start + 16 - engine.blocks[0].start == 8192
