"""The generated cases: format, replay, round trip and what each run must contain."""

import os
import subprocess
import sys
from collections import Counter

import pytest

import gen_cases
from gen_cases import CASES, CASES_DIRECTORY, field, read_words
from lzms_model import MAX_OFFSET, Decoder, Sequence

NAMES = sorted(CASES)
GENERATOR = os.path.join(os.path.dirname(gen_cases.__file__), "gen_cases.py")


class Block:
    def __init__(self, engine, frame, segment, ctrl):
        self.engine = engine
        self.frame = frame
        self.segment = segment
        self.ctrl = ctrl
        self.data = bytearray()
        self.beats = 0
        self.beat_indices = []
        self.sent = True
        self.start = None
        self.sequences = []


class Parsed:
    """A case read from its two files, without the model."""

    def __init__(self, name):
        folder = os.path.join(CASES_DIRECTORY, name)
        self.stimulus = read_words(os.path.join(folder, "stim.hex"))
        self.expected = read_words(os.path.join(folder, "expect.hex"))
        with open(os.path.join(folder, "stim.hex")) as handle:
            self.stimulus_header = handle.readline()
        with open(os.path.join(folder, "expect.hex")) as handle:
            self.expected_header = handle.readline()
        self.blocks = []
        self.beat_engines = []
        self.ctrl_writes = []
        self.reads = []
        self.reset_accesses = []
        self._read_stimulus()
        self._read_expected()

    def _read_stimulus(self):
        open_blocks = {}
        segment = 0
        cut = False
        ctrl = 1
        for index, word in enumerate(self.stimulus):
            kind = field(word, 159, 156)
            if kind == gen_cases.KIND_BEAT:
                engine = field(word, 147, 146)
                keep = field(word, 143, 128)
                if engine not in open_blocks:
                    open_blocks[engine] = Block(engine, bool(field(word, 145, 145)), segment, ctrl)
                block = open_blocks[engine]
                block.data += field(word, 127, 0).to_bytes(16, "little")[:keep.bit_length()]
                block.beats += 1
                block.beat_indices.append(index)
                block.sent = block.sent and not cut
                if not cut:
                    self.beat_engines.append(engine)
                if field(word, 144, 144):
                    self.blocks.append(open_blocks.pop(engine))
            elif kind in (gen_cases.KIND_WRITE, gen_cases.KIND_READ) and cut:
                self.reset_accesses.append((index, kind, field(word, 43, 32), field(word, 31, 0),
                                            field(word, 48, 48)))
            elif kind == gen_cases.KIND_WRITE:
                if field(word, 43, 32) == gen_cases.ADDRESS_CTRL:
                    ctrl = field(word, 31, 0)
                    self.ctrl_writes.append(index)
            elif kind == gen_cases.KIND_READ:
                self.reads.append((index, field(word, 43, 32), field(word, 31, 0),
                                   field(word, 48, 48)))
            elif kind == gen_cases.KIND_CORE_RESET:
                cut = True
            elif kind == gen_cases.KIND_RESUME:
                cut = False
                segment += 1
                ctrl = 1
        assert not open_blocks

        # positions: each block at the next line after the last, 0 after a reset
        next_start = {}
        for block in self.blocks:
            key = (block.engine, block.segment)
            block.start = next_start.get(key, 0)
            next_start[key] = block.start + -(-len(block.data) // 16) * 16

    def _read_expected(self):
        segment = 0
        pending = {}
        for word in self.expected:
            kind = field(word, 79, 76)
            if kind == gen_cases.EXPECT_SEQUENCE:
                sequence = Sequence.from_word(field(word, 63, 0))
                pending.setdefault((field(word, 65, 64), segment), []).append(sequence)
            elif kind == gen_cases.EXPECT_CORE_RESET:
                segment += 1
            else:
                assert kind == gen_cases.EXPECT_END
        for block in self.blocks:
            queue = pending.get((block.engine, block.segment), [])
            end = next(index for index, sequence in enumerate(queue) if sequence.end)
            block.sequences = queue[:end + 1]
            del queue[:end + 1]
        assert not any(pending.values()), "sequences left after the last block"

    def matches(self, block):
        """(position, sequence) of each match of a block."""
        position = block.start
        for sequence in block.sequences:
            position += sequence.ll
            if not sequence.end:
                yield position, sequence
                position += sequence.ml

    def sent_bytes(self, engine):
        return sum(len(block.data) for block in self.blocks if block.engine == engine and block.sent)


@pytest.fixture(scope="module")
def parsed():
    cache = {}

    def load(name):
        if name not in cache:
            cache[name] = Parsed(name)
        return cache[name]
    return load


# every case

@pytest.mark.parametrize("name", NAMES)
def test_files_say_they_are_generated(name, parsed):
    case = parsed(name)
    for header in (case.stimulus_header, case.expected_header):
        assert header.startswith("// Generated by model/gen_cases.py")
    assert all(word < 1 << 160 for word in case.stimulus)
    assert all(word < 1 << 80 for word in case.expected)
    assert field(case.stimulus[-1], 159, 156) == gen_cases.KIND_END
    assert field(case.expected[-1], 79, 76) == gen_cases.EXPECT_END


@pytest.mark.parametrize("name", NAMES)
def test_replay_gives_the_expected_file(name, parsed):
    case = parsed(name)
    top, mismatches = gen_cases.replay(case.stimulus)
    assert mismatches == []
    assert top.expected == case.expected


@pytest.mark.parametrize("name", NAMES)
def test_round_trip(name, parsed):
    case = parsed(name)
    decoders = {}
    for block in case.blocks:
        key = (block.engine, block.segment)
        if key not in decoders or block.frame:
            decoders[key] = Decoder()
        decoders[key].block(bytes(block.data), block.sequences)
        for _, sequence in case.matches(block):
            assert 1 <= sequence.off <= MAX_OFFSET


@pytest.mark.parametrize("name", NAMES)
def test_more_than_8_kb_per_engine(name, parsed):
    case = parsed(name)
    for engine in range(4):
        assert case.sent_bytes(engine) > 8192


@pytest.mark.parametrize("name", NAMES)
def test_ctrl_writes_and_counter_reads_wait_for_idle(name, parsed):
    case = parsed(name)
    for index in case.ctrl_writes:
        assert field(case.stimulus[index - 1], 159, 156) == gen_cases.KIND_IDLE
    for index, address, _, _ in case.reads:
        if gen_cases.ADDRESS_STATUS <= address < 0x050 and address != 0x00C:
            kinds = [field(word, 159, 156) for word in case.stimulus[:index]]
            last_beat = max((i for i, kind in enumerate(kinds) if kind == gen_cases.KIND_BEAT),
                            default=-1)
            assert gen_cases.KIND_IDLE in kinds[last_beat + 1:]


def test_generator_rewrites_the_same_files():
    result = subprocess.run([sys.executable, GENERATOR, "--check", "--quiet"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


# what each run covers

def test_workload(parsed):
    case = parsed("workload")
    turns = [case.beat_engines[index:index + 32] for index in range(0, len(case.beat_engines), 32)]
    assert all(len(set(turn)) == 1 for turn in turns)
    assert [turn[0] for turn in turns] == [index % 4 for index in range(len(turns))]
    assert {len(block.data) for block in case.blocks} == {8192}
    assert all(case.sent_bytes(engine) == 24576 for engine in range(4))


def test_bursts(parsed):
    case = parsed("bursts")
    runs = []
    for engine in case.beat_engines:
        if runs and runs[-1][0] == engine:
            runs[-1][1] += 1
        else:
            runs.append([engine, 1])
    assert all(count == 512 for _, count in runs)
    assert {len(block.data) for block in case.blocks} == {8192}


def test_compress_uses_every_repeat_code(parsed):
    case = parsed("compress")
    codes = Counter((s.ov, s.ll == 0) for block in case.blocks
                    for _, s in case.matches(block) if s.ov <= 3)
    assert set(codes) == {(code, zero) for code in (1, 2, 3) for zero in (False, True)}
    assert max(s.ml for block in case.blocks for _, s in case.matches(block)) > 16


def test_longruns(parsed):
    case = parsed("longruns")
    first = [block for block in case.blocks if block.engine == 0][0]
    assert first.data[1001:5097] == bytes(4096)
    runs = [(p, s) for p, s in case.matches(first) if s.off == 1 and p <= 1002]
    assert runs and runs[0][0] + runs[0][1].ml == 5097
    assert sum(1 for block in case.blocks for _, s in case.matches(block) if s.ml >= 3000) >= 4


def test_blocks(parsed):
    case = parsed("blocks")
    sizes = {len(block.data) for block in case.blocks}
    assert {1, 3, 4, 5, 16, 17} <= sizes
    random_blocks = [block for block in case.blocks
                     if len(block.data) == 4096 and len(block.sequences) == 1]
    assert random_blocks

    # partial blocks followed by a block of the same frame
    engine1 = [block for block in case.blocks if block.engine == 1]
    errors = [later for earlier, later in zip(engine1, engine1[1:])
              if len(earlier.data) % 16 and not later.frame]
    assert len(errors) == 2
    for later in errors:
        frame_end = next((block for block in engine1 if block.start > later.start and block.frame),
                         None)
        for block in engine1:
            if block.start < later.start or (frame_end and block.start >= frame_end.start):
                continue
            for position, sequence in case.matches(block):
                assert position - sequence.off >= later.start

    # a match across a block boundary stops at the block end
    engine2 = [block for block in case.blocks if block.engine == 2]
    assert any(p + s.ml == block.start + len(block.data)
               for block in engine2 for p, s in case.matches(block))

    # Rule W1: a frame that matches at 8 with repeat 0 up to byte 16, whose line
    # 1 reuses the ring line of an older line starting with "b", with line 1
    # sent well after line 0
    found = []
    for block in case.blocks:
        if not block.frame or bytes(block.data[7:18]) != b"a" * 10 + b"b" or block.beats < 3:
            continue
        line = block.start + 16 - 8192
        holders = [earlier for earlier in case.blocks if earlier.engine == block.engine
                   and earlier.segment == block.segment
                   and earlier.start <= line < earlier.start + len(earlier.data)]
        if holders and holders[0].data[line - holders[0].start] == ord("b"):
            found.append(block)
    assert len(found) == 1
    assert found[0].sequences[0].tuple() == (8, 9, 1, 1)
    assert found[0].beat_indices[1] - found[0].beat_indices[0] > 100

    # every engine ends with twenty one-line blocks, then a compressible block
    # and a tiny block of its frame
    for engine in range(4):
        blocks = [block for block in case.blocks if block.engine == engine]
        assert all(len(block.data) == 16 for block in blocks[-22:-2])
        searched, tiny = blocks[-2:]
        assert searched.frame and not tiny.frame
        assert len(searched.data) >= 2048 and len(tiny.data) < 4
        assert len(list(case.matches(searched))) > 100


def test_offsets(parsed):
    case = parsed("offsets")
    offsets = Counter(s.off for block in case.blocks for _, s in case.matches(block))
    assert offsets[MAX_OFFSET] >= 20
    assert offsets[MAX_OFFSET - 1] >= 2
    assert max(offsets) == MAX_OFFSET

    # a far match right after a short one, as the selector restarts
    adjacent = 0
    for block in case.blocks:
        sequences = [s for _, s in case.matches(block)]
        for before, after in zip(sequences, sequences[1:]):
            if after.off == MAX_OFFSET and after.ll == 0 and before.ml <= 16:
                adjacent += 1
    assert adjacent >= 3

    # Strings placed one beyond the largest offset are never copied from there.
    # Some have a prefix repeated nearer, at 8,001, which may match.
    engine0 = [block for block in case.blocks if block.engine == 0][0]
    data = bytes(engine0.data)
    beyond = [position for position in range(MAX_OFFSET + 1, len(data) - 24)
              if data[position:position + 24] == data[position - MAX_OFFSET - 1:
                                                       position - MAX_OFFSET + 23]
              and data[position] not in (0x00, 0xFF)]
    assert len(beyond) >= 5
    for p, s in case.matches(engine0):
        for position in beyond:
            if p <= position < p + s.ml:
                assert s.off != MAX_OFFSET + 1 and s.ml < 24


def test_bigframe(parsed):
    case = parsed("bigframe")
    engine0 = [block for block in case.blocks if block.engine == 0]
    assert engine0[0].frame and not any(block.frame for block in engine0[1:])
    assert sum(len(block.data) for block in engine0) > 65536
    wrapped = [(p, s) for block in engine0 for p, s in case.matches(block)
               if p >= 65536 and (p & 0xFFFF) < s.off]
    assert wrapped


def test_control(parsed):
    case = parsed("control")
    disabled = [block for block in case.blocks if not block.ctrl & 1]
    assert len(disabled) == 1 and len(disabled[0].sequences) == 1
    limited = [block for block in case.blocks if block.ctrl & 2]
    assert limited
    for block in limited:
        assert all(p - s.off >= block.start for p, s in case.matches(block))
    assert any(len(list(case.matches(block))) for block in limited)
    reserved = [block for block in case.blocks if block.ctrl & ~3]
    assert reserved and all(block.frame for block in reserved)
    reads = {address: (data, error) for _, address, data, error in case.reads}
    assert reads[gen_cases.counter_address(3, "errors")] == (1, 0)
    assert reads[0x050] == (0, 1) and reads[0x00C] == (0, 1)
    writes = [word for word in case.stimulus if field(word, 159, 156) == gen_cases.KIND_WRITE]
    assert any(field(word, 48, 48) for word in writes)


def test_core_reset(parsed):
    case = parsed("core_reset")
    markers = [word for word in case.expected if field(word, 79, 76) == gen_cases.EXPECT_CORE_RESET]
    assert len(markers) == 2
    for segment in (0, 1):
        assert any(not block.sent for block in case.blocks if block.segment == segment)
    last = [block for block in case.blocks if block.segment == 2]
    assert {block.engine for block in last if block.frame} == {0, 1, 2, 3}
    kinds = [field(word, 159, 156) for word in case.stimulus]
    resets = [index for index, kind in enumerate(kinds) if kind == gen_cases.KIND_CORE_RESET]
    resumes = [index for index, kind in enumerate(kinds) if kind == gen_cases.KIND_RESUME]

    # the first reset lasts at least 100 cycles and holds a read and a write after
    # the cut beats, the second holds beats alone
    reset, resume = resets[0], resumes[0]
    assert field(case.stimulus[reset], 7, 0) >= 100
    assert set(kinds[reset + 1:resume - len(case.reset_accesses)]) == {gen_cases.KIND_BEAT}
    assert set(kinds[resets[1] + 1:resumes[1]]) == {gen_cases.KIND_BEAT}
    reads = [access for access in case.reset_accesses if access[1] == gen_cases.KIND_READ]
    writes = [access for access in case.reset_accesses if access[1] == gen_cases.KIND_WRITE]
    assert len(reads) == 1 and len(writes) == 1
    assert reads[0][3:] == (0, 1)
    assert 0x010 <= reads[0][2] < 0x050
    assert writes[0][2] == gen_cases.ADDRESS_CTRL and not writes[0][3] & 1
    assert all(reset < index < resume for index, *_ in case.reset_accesses)


def test_apb_reset(parsed):
    case = parsed("apb_reset")
    kinds = [field(word, 159, 156) for word in case.stimulus]
    assert kinds.count(gen_cases.KIND_APB_RESET) == 2
    assert gen_cases.EXPECT_CORE_RESET not in [field(word, 79, 76) for word in case.expected]
    first = kinds.index(gen_cases.KIND_APB_RESET)
    assert gen_cases.KIND_BEAT in kinds[:first] and gen_cases.KIND_BEAT in kinds[first:]
