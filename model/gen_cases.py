#!/usr/bin/env python3
"""Writes the top-level testbench's cases from the reference model."""

import argparse
import difflib
import os
import random
import struct
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lzms_model import (COMPARE_BYTES, CTRL_ENABLE, CTRL_RESET, INITIAL_REPEATS,  # noqa: E402
                        LINE_BYTES, MAX_OFFSET, REVISIONS, Engine, Sequence)

ENGINES = 4
ID_VALUE = 0x4C5A4D53

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_STATUS = 0x008
COUNTER_NAMES = ("bytes", "sequences", "blocks", "errors")

KIND_BEAT = 0
KIND_WRITE = 1
KIND_IDLE = 2
KIND_READ = 3
KIND_CORE_RESET = 4
KIND_APB_RESET = 5
KIND_RESUME = 6
KIND_END = 15

# Flags that only the blockrep revision's testbench reads. The base testbench
# ignores them and runs the entry in its usual way.
IDLE_END_RECORDS = 1 << 0
CORE_RESET_READ_AFTER_RISE = 1 << 8
APB_RESET_BEAT_BESIDE = 1 << 8

EXPECT_SEQUENCE = 0
EXPECT_CORE_RESET = 1
EXPECT_END = 15

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")


def counter_address(engine, name):
    return 0x010 + 16 * engine + 4 * COUNTER_NAMES.index(name)


# stimulus and expected words

def beat_word(engine, data, first, last, frame):
    keep = (1 << len(data)) - 1
    return ((KIND_BEAT << 156) | (engine << 146) | (int(frame and first) << 145)
            | (int(last) << 144) | (keep << 128) | int.from_bytes(data, "little"))


# bit 48 of a write is its expected pslverr, placed as in a read
def write_word(address, data, error=False):
    return (KIND_WRITE << 156) | (int(error) << 48) | (address << 32) | data


def read_word(address, data, error=False):
    return (KIND_READ << 156) | (int(error) << 48) | (address << 32) | data


def sequence_word(engine, sequence):
    return (EXPECT_SEQUENCE << 76) | (engine << 64) | sequence.word()


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


class BlockRecord:
    def __init__(self, engine, data, frame, ctrl, segment):
        self.engine = engine
        self.data = data
        self.frame = frame
        self.ctrl = ctrl
        self.segment = segment
        self.sequences = []
        self.info = None


class TopModel:
    """The block as the stimulus file drives it: engines, ENGINE_CTRL and the counters."""

    def __init__(self, compare_bytes=COMPARE_BYTES, margins=(1, 1), blockrep=False):
        self.engines = [Engine(compare_bytes, margins, blockrep) for _ in range(ENGINES)]
        self.expected = []
        self.blocks = []
        self.segment = 0
        self.cut = False
        self.ctrl = CTRL_RESET
        self.counters = [[0] * len(COUNTER_NAMES) for _ in range(ENGINES)]
        self.open = {}
        self.sent_bytes = [0] * ENGINES

    def apply(self, word):
        kind = field(word, 159, 156)
        if kind == KIND_BEAT:
            self._beat(word)
        elif kind == KIND_WRITE:
            self._write(field(word, 43, 32), field(word, 31, 0))
        elif kind == KIND_IDLE:
            if self.open:
                raise ValueError("wait idle inside a block")
        elif kind == KIND_READ:
            pass
        elif kind == KIND_CORE_RESET:
            if self.cut:
                raise ValueError("core reset inside a cut")
            self.cut = True
            self.counters = [[0] * len(COUNTER_NAMES) for _ in range(ENGINES)]
        elif kind == KIND_RESUME:
            if not self.cut or self.open:
                raise ValueError("resume without a core reset, or with a cut block left open")
            self.cut = False
            self.segment += 1
            self.expected.append(EXPECT_CORE_RESET << 76)
            for engine in self.engines:
                engine.reset()
            self.ctrl = CTRL_RESET
        elif kind == KIND_APB_RESET:
            pass
        elif kind == KIND_END:
            if self.open or self.cut:
                raise ValueError("stimulus ends inside a block or a cut")
            self.expected.append(EXPECT_END << 76)
        else:
            raise ValueError(f"unknown stimulus kind {kind}")

    def _beat(self, word):
        engine = field(word, 147, 146)
        keep = field(word, 143, 128)
        count = keep.bit_length()
        if keep != (1 << count) - 1 or count == 0:
            raise ValueError(f"tkeep {keep:04x} is not a run of low lanes")
        data = field(word, 127, 0).to_bytes(16, "little")[:count]
        last = bool(field(word, 144, 144))
        if count != LINE_BYTES and not last:
            raise ValueError("partial beat inside a block")
        if engine not in self.open:
            self.open[engine] = BlockRecord(engine, bytearray(), bool(field(word, 145, 145)),
                                            self.ctrl, self.segment)
        record = self.open[engine]
        record.data.extend(data)
        if not self.cut:
            self.counters[engine][0] += count
            self.sent_bytes[engine] += count
        if not last:
            return

        del self.open[engine]
        record.data = bytes(record.data)
        model = self.engines[engine]
        record.sequences = model.block(record.data, record.frame, record.ctrl)
        record.info = model.blocks[-1]
        self.blocks.append(record)
        for sequence in record.sequences:
            self.expected.append(sequence_word(engine, sequence))
        if not self.cut:
            counters = self.counters[engine]
            counters[1] += len(record.sequences)
            counters[2] += 1
            counters[3] += int(record.info.protocol_error)

    def _write(self, address, data):
        if address & ~3 == ADDRESS_CTRL and not self.cut:
            if self.open:
                raise ValueError("ENGINE_CTRL written while a block is open")
            self.ctrl = data

    def blocks_of(self, engine, segment):
        return [record.info for record in self.blocks
                if record.engine == engine and record.segment == segment]

    def register(self, address):
        """Expected (data, pslverr) of a read at an idle point or while the core is in reset."""
        address &= ~3
        if self.cut:
            return 0, True
        if address == ADDRESS_ID:
            return ID_VALUE, False
        if address == ADDRESS_CTRL:
            return self.ctrl, False
        if address == ADDRESS_STATUS:
            if self.open:
                raise ValueError("STATUS read while a block is open")
            return 0, False
        if 0x010 <= address < 0x050:
            if self.open:
                raise ValueError("counter read while a block is open")
            engine, index = divmod(address - 0x010, 16)
            return self.counters[engine][index // 4] & 0xFFFFFFFF, False
        return 0, True

    @staticmethod
    def writable(address):
        return address & ~3 == ADDRESS_CTRL


# data sources

def make_words(rng, count):
    letters = "etaoinshrdlucmfwypvbgkqjxz"
    words = []
    while len(words) < count:
        length = rng.choice((2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 8, 9, 10, 11))
        word = "".join(letters[int(len(letters) * rng.random() ** 2)] for _ in range(length))
        if word not in words:
            words.append(word)
    return words


def text(rng, size, words):
    output = bytearray()
    while len(output) < size:
        count = rng.randint(4, 14)
        sentence = " ".join(words[int(len(words) * rng.random() ** 2.5)] for _ in range(count))
        output += sentence.capitalize().encode() + b"."
        output += b"\n" if rng.random() < 0.2 else b" "
    return bytes(output[:size])


def records(rng, size, state):
    operations = ("read", "write", "flush", "open", "close", "seek")
    results = ("ok", "ok", "ok", "retry", "busy")
    output = bytearray()
    while len(output) < size:
        state["time"] += rng.choice((1, 1, 2, 3, 17, 250))
        if rng.random() < 0.3:
            state["id"] = rng.randrange(100000)
        operation = rng.choice(operations)
        if rng.random() < 0.25:
            line = f"# id={state['id']:05d} checkpoint {state['time'] // 64:06d}\n"
        else:
            line = (f"t={state['time']:08d} id={state['id']:05d} op={operation:<5} "
                    f"len={rng.choice((512, 4096, 4096, rng.randrange(10000))):5d} "
                    f"st={rng.choice(results)}\n")
        output += line.encode()
    return bytes(output[:size])


def table(rng, size):
    output = bytearray()
    first = rng.randrange(1 << 20)
    second = rng.randrange(1 << 16)
    while len(output) < size:
        first += rng.choice((0, 1, 1, 2, 4, 16, 256))
        if rng.random() < 0.1:
            second = rng.randrange(1 << 16)
        output += struct.pack("<IHH", first & 0xFFFFFFFF, second, rng.choice((0, 0, 1, 7)))
    return bytes(output[:size])


def mixed(rng, size, words, state):
    output = bytearray()
    while len(output) < size:
        choice = rng.random()
        length = rng.randint(200, 1500)
        if choice < 0.4:
            output += text(rng, length, words)
        elif choice < 0.65:
            output += records(rng, length, state)
        elif choice < 0.8:
            output += table(rng, length)
        elif choice < 0.86:
            output += rng.randbytes(rng.randint(16, 300))
        elif choice < 0.91:
            output += bytes([rng.choice((0, 0x20, 0xFF))]) * rng.randint(20, 700)
        elif choice < 0.95:
            output += deletions(rng, rng.randint(5, 12))
        elif len(output) > 64:
            # copy of earlier data, often at a far distance
            start = rng.randrange(max(0, len(output) - MAX_OFFSET - 64), len(output) - 32)
            output += edited(rng, output[start:start + rng.randint(32, 400)])
    return bytes(output[:size])


def deletions(rng, copies):
    """A random record copied with one byte less each time, for matches at rep0 - 1 with LL 0."""
    record = bytearray(rng.randbytes(rng.randint(40, 90)))
    output = bytearray(record)
    for _ in range(copies):
        del record[rng.randrange(8, len(record) - 8)]
        output += record
    return bytes(output)


def edited(rng, data):
    """A copy with a few single-byte deletions, insertions and changes."""
    output = bytearray(data)
    for _ in range(rng.randint(0, 3)):
        where = rng.randrange(8, max(9, len(output) - 8))
        edit = rng.randrange(3)
        if edit == 0:
            del output[where]
        elif edit == 1:
            output.insert(where, rng.randrange(256))
        else:
            output[where] ^= 1 + rng.randrange(255)
    return bytes(output)


# beat schedules

class Beat:
    def __init__(self, engine, block, data, first, last, frame):
        self.engine = engine
        self.block = block
        self.data = data
        self.first = first
        self.last = last
        self.frame = frame


def block_beats(engine, block, data, frame):
    beats = []
    for offset in range(0, len(data), LINE_BYTES):
        chunk = data[offset:offset + LINE_BYTES]
        beats.append(Beat(engine, block, chunk, offset == 0,
                          offset + LINE_BYTES >= len(data), frame))
    return beats


def plan_beats(plans):
    """Per-engine lists of beats from per-engine lists of (data, frame)."""
    queues = []
    for engine, blocks in enumerate(plans):
        queue = []
        for index, (data, frame) in enumerate(blocks):
            queue.append(block_beats(engine, index, data, frame))
        queues.append(queue)
    return queues


def round_robin(plans, turn):
    queues = [[beat for block in queue for beat in block] for queue in plan_beats(plans)]
    order = []
    while any(queues):
        for queue in queues:
            order.extend(queue[:turn])
            del queue[:turn]
    return order


def shuffled(plans, rng, shortest=1, longest=64):
    queues = [[beat for block in queue for beat in block] for queue in plan_beats(plans)]
    order = []
    while any(queues):
        queue = rng.choice([queue for queue in queues if queue])
        count = rng.randint(shortest, longest)
        order.extend(queue[:count])
        del queue[:count]
    return order


def whole_blocks(plans):
    queues = plan_beats(plans)
    order = []
    while any(queues):
        for queue in queues:
            if queue:
                order.extend(queue.pop(0))
    return order


# case builder

class Case:
    def __init__(self, name, seed, compare_bytes=COMPARE_BYTES, margins=None, revision="base"):
        options = REVISIONS[revision]
        self.name = name
        self.seed = seed
        self.revision = revision
        self.rng = random.Random(seed)
        self.words = make_words(self.rng, 400)
        self.state = {"time": 0, "id": 0}
        self.top = TopModel(compare_bytes, margins or options["margins"], options["blockrep"])
        self.stimulus = []
        self.apb_accesses = 0

    def emit(self, word):
        self.stimulus.append(word)
        self.top.apply(word)

    def send(self, beats):
        for beat in beats:
            self.emit(beat_word(beat.engine, beat.data, beat.first, beat.last, beat.frame))

    def write(self, address, data):
        error = not self.top.writable(address)
        self.apb_accesses += 1
        self.emit(write_word(address, data, error))

    def read(self, address):
        data, error = self.top.register(address)
        self.apb_accesses += 1
        self.emit(read_word(address, data, error))

    def wait_idle(self):
        self.emit(KIND_IDLE << 156)

    def wait_end_records(self):
        self.emit((KIND_IDLE << 156) | IDLE_END_RECORDS)

    def write_ctrl(self, value):
        self.wait_idle()
        self.write(ADDRESS_CTRL, value)
        self.read(ADDRESS_CTRL)

    def read_counters(self, engines=range(ENGINES)):
        self.wait_idle()
        self.read(ADDRESS_STATUS)
        for engine in engines:
            for name in COUNTER_NAMES:
                self.read(counter_address(engine, name))

    def core_reset(self, cycles, order, cut, accesses=(), read_after_rise=False):
        """Sends order up to cut, resets the core, lists the rest of the cut blocks, makes the
        APB accesses (address and data, None for a read) while the core is in reset, resumes."""
        if not 5 <= cycles <= 255:
            raise ValueError(f"a core reset of {cycles} cycles")
        if read_after_rise and accesses:
            raise ValueError("a read after the rise needs a reset without accesses")
        self.send(order[:cut])
        flags = CORE_RESET_READ_AFTER_RISE if read_after_rise else 0
        self.emit((KIND_CORE_RESET << 156) | flags | cycles)
        cut_blocks = {(beat.engine, beat.block) for beat in order[:cut]
                      if beat.engine in self.top.open}
        self.send([beat for beat in order[cut:] if (beat.engine, beat.block) in cut_blocks])
        for address, data in accesses:
            if data is None:
                self.read(address)
            else:
                self.write(address, data)
        self.emit(KIND_RESUME << 156)

    def apb_reset(self, cycles, address, beat_beside=False):
        self.apb_accesses += 1
        self.emit((KIND_APB_RESET << 156) | (address << 32)
                  | (APB_RESET_BEAT_BESIDE if beat_beside else 0) | cycles)

    def finish(self):
        self.emit(KIND_END << 156)
        for engine, count in enumerate(self.top.sent_bytes):
            if count <= 8192:
                raise ValueError(f"{self.name}: engine {engine} takes only {count} bytes")

    # text of the two files
    def header(self, compare_bytes, margins):
        lines = [f"// Generated by model/gen_cases.py from the reference model, case {self.name}"
                 f" (seed {self.seed}). Do not edit.",
                 f"// COMPARE_BYTES {compare_bytes}, deferral margins {margins[0]} and {margins[1]}"]
        if self.revision != "base":
            lines.append(f"// revision {self.revision}")
        return lines

    def files(self):
        engine = self.top.engines[0]
        header = self.header(engine.compare_bytes, engine.margins)
        stimulus = header + [f"{word:040x}" for word in self.stimulus]
        expected = header + [f"{word:020x}" for word in self.top.expected]
        return {"stim.hex": "\n".join(stimulus) + "\n", "expect.hex": "\n".join(expected) + "\n"}


# the runs

def case_workload(case):
    plans = [[(case.rng.randbytes(8192), index == 0) for index in range(3)]
             for _ in range(ENGINES)]
    case.send(round_robin(plans, 32))


def case_bursts(case):
    plans = [[(case.rng.randbytes(8192), index == 0) for index in range(3)]
             for _ in range(ENGINES)]
    case.send(whole_blocks(plans))


def case_compress(case):
    rng = case.rng
    plans = []
    for _ in range(ENGINES):
        blocks = []
        for sizes in ((4096, 8192, 2048 + rng.randint(1, 15)), (6144, 3000 + rng.randint(0, 200))):
            for index, size in enumerate(sizes):
                blocks.append((mixed(rng, size, case.words, case.state), index == 0))
        plans.append(blocks)
    case.send(shuffled(plans, rng))


def case_stalls(case):
    rng = case.rng
    plans = []
    for _ in range(ENGINES):
        blocks = []
        for index in range(4):
            size = 4096 if index < 3 else 4096 - rng.randint(1, 15)
            data = records(rng, size // 2, case.state) + text(rng, size - size // 2, case.words[:60])
            blocks.append((data, index == 0))
        plans.append(blocks)
    case.send(shuffled(plans, rng, 1, 24))


def case_longruns(case):
    rng = case.rng
    plans = []

    # zero run of 4,096 bytes from position 1,001, then records repeated at 3 KB
    record = mixed(rng, 3072, case.words, case.state)
    head = rng.randbytes(1001) + bytes(4096) + rng.randbytes(1500)
    body = record + record + record[:1500] + b"!" + record[1501:] + record
    data = head + body + rng.randbytes(8)
    plans.append([(data[:16384], True), (data[16384:] + record[:2000], False)])

    # run across a block boundary and records of 5 KB and 7.9 KB
    record = text(rng, 5120, case.words)
    far = mixed(rng, 7900, case.words, case.state)
    data = rng.randbytes(100) + bytes([0x55]) * 6000 + record + record + far + far[:4000]
    plans.append([(data[:4096], True), (data[4096:12288], False), (data[12288:], False)])

    # two-byte and three-byte periods, an 0xFF run and a long self-overlap
    data = (b"ab" * 3000 + rng.randbytes(50) + b"xyz" * 2000 + bytes([0xFF]) * 5000
            + text(rng, 3000, case.words))
    plans.append([(data[:8192], True), (data[8192:], False)])

    # a 4 KB record repeated with one byte changed every 1 KB
    record = bytearray(mixed(rng, 4096, case.words, case.state))
    data = bytearray(record)
    for copy in range(4):
        for offset in range(512 + 64 * copy, 4096, 1024):
            record[offset] ^= 0x5A
        data += record
    plans.append([(bytes(data[:12288]), True), (bytes(data[12288:]), False)])

    case.send(shuffled(plans, rng))


def far_pattern(rng, distances, filler=0x00, tail=0xFF):
    """Unique strings, each copied once at its distance, between runs of two fillers."""
    data = bytearray(rng.randbytes(48))
    strings = []
    while len(data) < 6000:
        data += bytes([filler]) * rng.randint(150, 300)
        strings.append((len(data), rng.randbytes(24)))
        data += strings[-1][1]
        if len(strings) % 5 == 0:
            # a prefix again so the far copy sits in hash way 1
            data += bytes([filler]) * 40
            data += strings[-1][1][:6] + rng.randbytes(4)
    data += bytes([filler]) * 200
    for index, (position, string) in enumerate(strings):
        target = position + distances[index % len(distances)]
        if target < len(data) + 8:
            continue
        gap = target - len(data)
        run = bytearray([tail]) * gap
        if index % 3 == 0 and gap > 60:
            # a short match that ends exactly where the far one begins
            short = rng.randbytes(4)
            run[gap - 50:gap - 46] = short
            run[gap - 4:] = short
        data += run + string
    data += bytes([tail]) * 100
    return bytes(data)


def case_offsets(case):
    rng = case.rng
    plans = []
    data = far_pattern(rng, (MAX_OFFSET, MAX_OFFSET + 1, MAX_OFFSET - 1))
    plans.append([(data, True)])
    data = far_pattern(rng, (MAX_OFFSET,), 0x20, 0x00)
    cut = len(data) // 4096 * 4096
    plans.append([(data[index:index + 4096], index == 0) for index in range(0, cut, 4096)]
                 + [(data[cut:], False)])
    data = far_pattern(rng, (MAX_OFFSET + 1, MAX_OFFSET), 0x11, 0x22)
    plans.append([(data[:8192], True), (data[8192:], False)])

    # frame start limits: a string at the frame's first byte, and one just before it
    blocks = []
    string = rng.randbytes(20)
    first = string + text(rng, 4076, case.words)
    blocks.append((first, True))
    blocks.append((text(rng, 2048, case.words) + string + text(rng, 2028, case.words), False))
    blocks.append((text(rng, 4064, case.words) + string[:16], True))
    blocks.append((string + text(rng, 4076, case.words), True))
    blocks.append((text(rng, 1024, case.words), False))
    plans.append(blocks)
    case.send(shuffled(plans, rng))


def case_bigframe(case):
    rng = case.rng
    pattern = bytearray(mixed(rng, 1500, case.words, case.state))
    data = bytearray()
    while len(data) < 9 * 8192:
        for _ in range(5):
            pattern[rng.randrange(len(pattern))] = rng.randrange(256)
        data += pattern
    plans = [[(bytes(data[index:index + 8192]), index == 0) for index in range(0, 9 * 8192, 8192)]]
    for _ in range(1, ENGINES):
        plans.append([(text(rng, 6144, case.words), True), (text(rng, 4000, case.words), False)])
    case.send(shuffled(plans, rng))


def case_blocks(case):
    rng = case.rng
    words = case.words

    def small_frames():
        blocks = []
        base = text(rng, 4096, words)
        blocks += [(base, True), (base[1000:1016], False), (rng.randbytes(16), False),
                   (base[2000:2005], False)]
        for size in (1, 3, 4, 5, 16, 17):
            blocks.append((text(rng, size, words), True))
        for size in (4, 3, 1):
            base = text(rng, 2048, words)
            blocks += [(base, True), (base[700:700 + size], False)]
        blocks.append((rng.randbytes(4096), True))
        return blocks

    def protocol_errors():
        # a 1,000-byte block, then a block that repeats it at a true offset of 200
        first = text(rng, 1000, words)
        second = first[800:] + text(rng, 1848, words)
        blocks = [(first, True), (second, False), (second[100:] + second[:100], False)]

        # blocks A to D of one frame, B ends on 5 bytes of its last line
        a = text(rng, 2048, words)
        b = text(rng, 1029, words)
        c = b[100:400] + a[300:600] + text(rng, 1448, words)
        d = a[1000:1300] + c[1000:1300] + b[500:700] + text(rng, 1248, words)
        blocks += [(a, True), (b, False), (c, False), (d, False), (text(rng, 2000, words), False)]
        return blocks

    def boundaries():
        base = text(rng, 4096, words)
        span = base[1000:1400]
        data = bytearray(text(rng, 8192, words))
        data[4096 - 150:4096 + 250] = span
        blocks = [(bytes(data[:4096]), True), (bytes(data[4096:]), False)]
        blocks = [(base, True)] + [(block, False) for block, _ in blocks]
        blocks.append((rng.randbytes(4096), True))
        blocks += [(bytes(2048), True), (bytes(2048), False), (bytes(100) + b"end", False)]
        return blocks

    def small_in_frames():
        records_data = records(rng, 16 * 9 + 1, case.state)
        blocks = [(records_data[index:index + 16], index == 0) for index in range(0, 16 * 8, 16)]
        blocks.append((records_data[128:128 + 17], False))
        for size in (1, 3, 4, 5):
            base = text(rng, 2048, words)
            blocks += [(base, True), (base[100:100 + size], False)]
        blocks.append((text(rng, 1000, words), True))
        return blocks

    plans = [small_frames(), protocol_errors(), boundaries(), small_in_frames()]
    case.send(shuffled(plans, rng))

    # Rule W1 at a frame start on engine 3. The new frame matches at 8 with
    # repeat 0 (distance 1) for 9 bytes, up to byte 16. Its line 1 takes the
    # ring line that the old frame's first line ("b" and zeros) wrote 8,192
    # positions earlier, and a line store slot that held zeros. Issued before
    # line 1 is written, the search of 8 would find 10 bytes against the old
    # ring line or 8 against the old slot. Line 0 goes alone into an idle
    # engine and the other engines' beats follow before line 1.
    engine = 3
    old_start = case.top.engines[engine].next_start
    plans = [[(text(rng, 1024, words), True)] for _ in range(ENGINES)]
    plans[engine] = [(b"b" + bytes(8175), True)]
    case.send(shuffled(plans, rng))
    case.wait_idle()

    new = b"ABCDEFG" + b"a" * 10 + b"b" + text(rng, 78, words)
    first, *rest = block_beats(engine, 0, new, True)
    plans = [[(text(rng, 2048, words), True)] for _ in range(ENGINES)]
    plans[engine] = []
    case.send([first] + shuffled(plans, rng) + rest)
    new_start = case.top.engines[engine].blocks[-1].start
    if new_start + LINE_BYTES - old_start != 8192:
        raise ValueError(f"line 1 of the frame at {new_start} does not reuse the line at {old_start}")

    # The same tail on every engine. Twenty one-line blocks in a row use up the
    # engine's end-record credits, so later first lines must wait for them. Then
    # a compressible block and a tiny block of its frame with nothing behind
    # them: the hash front end skips the tiny block and runs dry while the
    # search still works on the block before it.
    tails = []
    for _ in range(ENGINES):
        lines = records(rng, 16 * 20, case.state)
        tail = [(lines[index:index + 16], index == 0) for index in range(0, len(lines), 16)]
        last = text(rng, 2048, words)
        tails.append(tail + [(last, True), (last[500:503], False)])
    case.send(shuffled(tails, rng))

    if case.revision == "margin":
        blocks_margins(case)


def planted(size, pieces, stride=1):
    """Filler above 127 with the pieces written over it. No 4-byte string of filler
    repeats within 128 bytes or in filler of another odd stride."""
    data = bytearray(128 + (index * stride) % 128 for index in range(size))
    for position, string in pieces:
        data[position:position + len(string)] = string
    return bytes(data)


@dataclass(frozen=True)
class MarginExample:
    name: str
    blocks: tuple
    block: int
    position: int
    gains: tuple
    to_end: int
    caught: tuple
    whole_gain: int = None


# Each example is a few blocks, the first starting a frame, with p at position
# in blocks[block] and E - p = to_end. Gains are s(p + 1) - s(p) and
# s(p + 2) - s(p), None where that position has no score. The example must give
# other sequences under each pair of margins in caught, and with whole_gain the
# blocks sent as one must gain at least that much at p + 1, so that only the
# block end keeps p.
#
# A gain of 4 at p + 1 or 7 at p + 2 defers under the base margins too, so
# those examples put a gain of 1 or 2 after the deferral, which only the base
# defers for. At the block end nothing can follow the deferral, and those two
# examples are caught by margins of 5 and 8 alone.
MARGIN_EXAMPLES = (
    MarginExample("gain 3 at p + 1",
                  ((planted(128, [(40, b"PQRS"), (10, b"QRSTU"), (80, b"PQRSTU")]), True),),
                  0, 80, (3, -1), 47, ((1, 1), (3, 7))),
    MarginExample("gain 4 at p + 1",
                  ((planted(128, [(40, b"PQRS"), (51, b"QRSTU"), (62, b"RSTUV"),
                                  (80, b"PQRSTUV")]), True),),
                  0, 80, (4, 5), 47, ((1, 1), (5, 7))),
    MarginExample("gain 6 at p + 2",
                  ((planted(128, [(40, b"PQRS"), (72, b"RSTUV"), (80, b"PQRSTUV")]), True),),
                  0, 80, (None, 6), 47, ((1, 1), (4, 6))),
    MarginExample("gain 7 at p + 2",
                  ((planted(128, [(10, b"PQRS"), (43, b"STUVWX"), (72, b"RSTUV"),
                                  (80, b"PQRSTUVWX")]), True),),
                  0, 80, (None, 7), 47, ((1, 1), (4, 8))),

    # p = E - 4: p + 1 is cut to 4 bytes and p + 2 is not searchable, although
    # the next block goes on with the match (8 bytes and a gain of 19 in one block)
    MarginExample("gain 3 at p + 1, block end",
                  ((planted(128, [(53, b"PQRS"), (114, b"QRSTUVWX"), (123, b"PQRST")]), True),
                   (b"UVWX" + planted(124, [], 3), False)),
                  0, 123, (3, None), 4, ((1, 1), (3, 7)), whole_gain=4),
    MarginExample("gain 4 at p + 1, block end",
                  ((planted(128, [(83, b"VWXY"), (116, b"WXYZ"), (123, b"VWXYZ")]), True),),
                  0, 123, (4, None), 4, ((5, 7),)),

    # p = E - 5: p + 2 is the last searchable position, cut to 4 bytes
    MarginExample("gain 6 at p + 2, block end",
                  ((planted(128, [(52, b"Paaa"), (122, b"Paaaaa")]), True),),
                  0, 122, (None, 6), 5, ((1, 1), (4, 6))),
    MarginExample("gain 7 at p + 2, block end",
                  ((planted(128, [(100, b"Paaa")]), True), (planted(128, [(122, b"Paaaaa")], 3), False)),
                  1, 122, (None, 7), 5, ((4, 8),)),
)


def run_alone(blocks, margins, trace=False):
    engine = Engine(margins=margins)
    engine.trace = trace
    sequences = [engine.block(data, frame) for data, frame in blocks]
    return engine, sequences


def check_margin_example(example, records, margins):
    """The example's gains at its p in the case, and the margins that it tells apart."""
    info = records[example.block].info
    position = info.start + example.position
    decision = next((row for row in info.decisions or [] if row.position == position), None)
    gains = decision and (decision.gain(1), decision.gain(2))
    if gains != example.gains or info.end - position != example.to_end:
        raise ValueError(f"margin example {example.name}: gains {gains} at E - {info.end - position},"
                         f" planned {example.gains} at E - {example.to_end}")

    _, alone = run_alone(example.blocks, margins)
    if alone != [record.sequences for record in records]:
        raise ValueError(f"margin example {example.name}: other sequences in the case than alone")
    for other in example.caught:
        if run_alone(example.blocks, other)[1] == alone:
            raise ValueError(f"margin example {example.name}: margins {other} give the same sequences")

    if example.whole_gain is not None:
        whole = b"".join(data for data, _ in example.blocks)
        engine, _ = run_alone([(whole, True)], margins, trace=True)
        row = next(row for row in engine.blocks[0].decisions if row.position == example.position)
        if row.gain(1) is None or row.gain(1) < example.whole_gain:
            raise ValueError(f"margin example {example.name}: in one block the gain at p + 1 is"
                             f" {row.gain(1)}, below {example.whole_gain}")


def blocks_margins(case):
    # Two examples on each engine, after the base's traffic. Their records are
    # found again by engine and order. They wait for the engines to go idle, so
    # that the tail's tiny block still leaves the hash front end dry.
    case.wait_idle()
    margins = case.top.engines[0].margins
    plans = [[] for _ in range(ENGINES)]
    placed = [[] for _ in range(ENGINES)]
    for index, example in enumerate(MARGIN_EXAMPLES):
        plans[index % ENGINES] += list(example.blocks)
        placed[index % ENGINES].append(example)
    done = [len([record for record in case.top.blocks if record.engine == engine])
            for engine in range(ENGINES)]

    for engine in case.top.engines:
        engine.trace = True
    case.send(shuffled(plans, case.rng))
    for engine in case.top.engines:
        engine.trace = False

    for engine in range(ENGINES):
        records = [record for record in case.top.blocks if record.engine == engine][done[engine]:]
        for example in placed[engine]:
            check_margin_example(example, records[:len(example.blocks)], margins)
            del records[:len(example.blocks)]


def case_control(case):
    rng = case.rng
    words = case.words

    # register map at reset
    case.read(ADDRESS_ID)
    case.read(ADDRESS_CTRL)
    case.read_counters()
    for address in (0x00C, 0x050, 0x100, 0xFFC):
        case.read(address)
    for address in (ADDRESS_ID, ADDRESS_STATUS, counter_address(2, "bytes"), 0x00C, 0x800):
        case.write(address, 0xFFFFFFFF)
    case.read(ADDRESS_ID)
    case.read(0x003)
    case.read_counters([2])

    # plain traffic
    first = [text(rng, 2048, words) for _ in range(ENGINES)]
    plans = [[(first[engine], True), (text(rng, 2048, words), False)] for engine in range(ENGINES)]
    case.send(shuffled(plans, rng))
    case.read_counters()

    # bit 1: history limited to the block
    case.write_ctrl(0x00000003)
    plans = [[(first[engine][:1024] + first[engine][:1024], False)] for engine in range(ENGINES)]
    case.send(shuffled(plans, rng))

    # bit 0 clear for one block, then a block that matches into it
    case.write_ctrl(0x00000000)
    quiet = records(rng, 2048, case.state)
    case.send(round_robin([[], [(quiet, False)], [], []], 32))
    case.write_ctrl(0x00000001)
    plans = [[(first[engine][500:1500] + text(rng, 1048, words), False)] for engine in range(ENGINES)]
    plans[1] = [(quiet[1024:] + quiet[:1024], False)]
    case.send(shuffled(plans, rng))
    case.read_counters()

    # Reserved bits are set only for blocks that start a frame, so the run stays
    # valid for a revision that gives one of them a function at block starts.
    for value in (0xA5A5A5A1, 0x5A5A5A5B, 0xFFFFFFFD):
        case.write_ctrl(value)
        plans = [[(text(rng, 2048, words), True)] for _ in range(ENGINES)]
        case.send(shuffled(plans, rng))

    # a partial-line protocol error on engine 3
    case.write_ctrl(0x00000001)
    short = text(rng, 1000, words)
    plans = [[(text(rng, 1024, words), True)] for _ in range(ENGINES)]
    plans[3] = [(short, True), (short[800:] + text(rng, 1848, words), False)]
    case.send(shuffled(plans, rng))
    case.read_counters()
    case.read(ADDRESS_CTRL)

    if case.revision == "blockrep":
        control_block_repeats(case)


def repeating(rng, record, start, size):
    """The record repeated in step with window positions from start, broken by a
    byte outside it every 60 to 160 bytes up to the last 64, and by another at the
    first byte. The next block then matches first at its second byte, at the
    record's length, since neither its first byte nor the clean tail before it
    matches at another offset."""
    first, outside = [value for value in range(256) if value not in record][:2]
    data = bytearray(record[(start + index) % len(record)] for index in range(size))
    data[0] = first
    where = rng.randint(60, 160)
    while where < size - 64:
        data[where] = outside
        where += rng.randint(60, 160)
    return bytes(data)


class RepeatingBlocks:
    """Blocks that repeat each engine's record at the record's length, so that a
    block's last match leaves that length in rep0. The next block's first match is
    then a repeat code only if the offsets were not reset at that block."""

    def __init__(self, case):
        self.case = case
        self.rng = case.rng
        self.records = [self.rng.randbytes(length) for length in (37, 44, 53, 61)]
        self.checked = []

    def blocks(self, engine, sizes, frame=False):
        start = self.case.top.engines[engine].next_start
        plan = []
        for index, size in enumerate(sizes):
            plan.append((repeating(self.rng, self.records[engine], start, size), frame and index == 0))
            start += -(-size // LINE_BYTES) * LINE_BYTES
        return plan

    def step(self, ctrl, sizes, frame=False, edge=False, check=True):
        case = self.case
        mark = len(case.top.blocks)
        if edge:
            case.wait_end_records()
            case.write(ADDRESS_CTRL, ctrl)
        else:
            case.write_ctrl(ctrl)
        plans = [self.blocks(engine, [size], frame) if size else [] for engine, size in enumerate(sizes)]
        case.send(shuffled(plans, self.rng))
        if check:
            self.checked.extend(case.top.blocks[mark:])

    def check(self):
        """Each block with a search shows in its first match whether its offsets were
        reset: the match lies at an offset that the block would start from without any
        reset, so it is a repeat code exactly when there was none, and none of 1, 4 and 8."""
        top = self.case.top
        for record in self.checked:
            first = next((sequence for sequence in record.sequences if not sequence.end), None)
            if first is None:
                continue
            history = top.blocks_of(record.engine, record.segment)
            index = next(index for index, info in enumerate(history) if info is record.info)
            while index > 0 and not searched(history[index - 1]):
                index -= 1
            unreset = history[index].repeats_left
            if first.off not in unreset or first.off in INITIAL_REPEATS or first.ll == 0:
                raise ValueError(f"engine {record.engine} block at {record.info.start}: first match "
                                 f"{first.tuple()} does not show a reset against {unreset}")


def repeats_alternating(run):
    # bit 2 alone, with bit 1 and with bit 0 clear, each between blocks with it clear
    for ctrl in (0x00000005, 0x00000007, 0x00000004):
        run.step(ctrl, [1024] * ENGINES)
        run.step(0x00000001, [1024] * ENGINES)


def repeats_short_blocks(run):
    # On engine 2 a tiny block with bit 2, on engine 3 a partial line before a
    # block with bit 2. Both following blocks are protocol errors.
    run.step(0x00000001, [0, 0, 0, 1000])
    run.step(0x00000005, [0, 0, 3, 1024])
    run.step(0x00000001, [0, 0, 1024, 1024])
    run.case.read_counters()


def repeats_twice(run):
    run.step(0x00000005, [512] * ENGINES)
    run.step(0x00000005, [512] * ENGINES)
    run.step(0x00000001, [512] * ENGINES)


def repeats_at_the_sampling_point(run):
    # The write follows the last end record at once, and the next block's first
    # beat follows the write's acknowledge, so each engine takes that block's
    # first line right after the change. A block without a search hands its bit
    # on across the write.
    for ctrl in (0x00000005, 0x00000001, 0x00000004, 0x00000001, 0x00000000, 0x00000005, 0x00000001):
        run.step(ctrl, [512] * ENGINES, edge=True)
    run.step(0x00000005, [3, 3, 512, 512], edge=True)
    run.step(0x00000001, [512] * ENGINES, edge=True)
    run.step(0x00000001, [512, 512, 3, 3], edge=True)
    run.step(0x00000005, [512] * ENGINES, edge=True)
    run.case.read_counters()


def repeats_new_frames(run):
    run.step(0x00000005, [512] * ENGINES, frame=True)
    run.step(0x00000001, [512] * ENGINES)
    run.step(0x00000005, [512] * ENGINES, frame=True, edge=True)
    run.step(0x00000001, [512] * ENGINES, edge=True)


def repeats_core_reset(run):
    # In mid-traffic with bit 2 set. The bench reads ENGINE_CTRL in the first
    # APB cycle after rst_n rises and offers the first beat in the first clk
    # cycle. Bit 2 is then clear, so each frame's second block goes on with the
    # offsets of its first.
    case = run.case
    case.write_ctrl(0x00000005)
    order = shuffled([run.blocks(engine, [1024, 1024]) for engine in range(ENGINES)], run.rng)
    case.core_reset(24, order, len(order) // 2, read_after_rise=True)
    mark = len(case.top.blocks)
    case.send(shuffled([run.blocks(engine, [1024, 1024], True) for engine in range(ENGINES)], run.rng))
    run.checked.extend(record for record in case.top.blocks[mark:] if not record.frame)
    case.read_counters()
    case.read(ADDRESS_CTRL)
    run.step(0x00000005, [512] * ENGINES)


def repeats_apb_reset(run):
    # In mid-traffic with bit 2 set. The read after it and the first beat of a
    # block go out in the first cycle, and both still see bit 2.
    case = run.case
    case.write_ctrl(0x00000005)
    order = shuffled([run.blocks(engine, [512, 512, 512]) for engine in range(ENGINES)], run.rng)
    cut = next(index for index in range(len(order) // 2, len(order)) if order[index].first)
    mark = len(case.top.blocks)
    case.send(order[:cut])
    case.apb_reset(4, ADDRESS_ID, beat_beside=True)
    case.read(ADDRESS_CTRL)
    case.send(order[cut:])
    run.checked.extend(case.top.blocks[mark:])
    run.step(0x00000001, [512] * ENGINES)
    case.read_counters()


REPEATS_PARTS = (repeats_alternating, repeats_short_blocks, repeats_twice, repeats_at_the_sampling_point,
                 repeats_new_frames, repeats_core_reset, repeats_apb_reset)


def control_block_repeats(case):
    run = RepeatingBlocks(case)
    run.step(0x00000001, [1024] * ENGINES, True, check=False)
    for part in REPEATS_PARTS:
        part(run)
    run.check()


def searched(info):
    return bool(info.ctrl & CTRL_ENABLE) and info.end - info.start >= 3


def case_core_reset(case):
    rng = case.rng
    case.write_ctrl(0x00000003)
    plans = []
    for _ in range(ENGINES):
        blocks = []
        for _ in range(2):
            sizes = [16 * rng.randint(64, 192) for _ in range(2)]
            for index, size in enumerate(sizes):
                blocks.append((mixed(rng, size, case.words, case.state), index == 0))
        plans.append(blocks)
    order = shuffled(plans, rng)

    # A long reset in mid-traffic, with a read of a counter that has counted and
    # a write that would stop the search, both refused while rst_n is low
    case.core_reset(240, order, len(order) * 3 // 5,
                    [(counter_address(2, "bytes"), None), (ADDRESS_CTRL, 0x5A5A5A58)])

    # a short one late in the next traffic, which the bench's own read overlaps
    plans = [[(mixed(rng, 4096, case.words, case.state), True),
              (mixed(rng, 4096, case.words, case.state), False),
              (mixed(rng, 2000 + rng.randint(0, 40), case.words, case.state), False)]
             for _ in range(ENGINES)]
    order = shuffled(plans, rng)
    case.core_reset(8, order, len(order) * 4 // 5)

    plans = [[(mixed(rng, 1500 + rng.randint(0, 40), case.words, case.state), True)]
             for _ in range(ENGINES)]
    case.send(shuffled(plans, rng))
    case.read_counters()
    case.read(ADDRESS_CTRL)


def case_apb_reset(case):
    rng = case.rng
    plans = [[(mixed(rng, 4096, case.words, case.state), True),
              (mixed(rng, 4096, case.words, case.state), False),
              (mixed(rng, 4096, case.words, case.state), False),
              (mixed(rng, 500 + rng.randint(0, 15), case.words, case.state), False)]
             for _ in range(ENGINES)]
    order = shuffled(plans, rng)
    case.send(order[:len(order) * 2 // 5])
    case.apb_reset(3, ADDRESS_ID)
    case.read(ADDRESS_ID)
    case.read(ADDRESS_CTRL)
    case.send(order[len(order) * 2 // 5:len(order) * 7 // 10])
    case.apb_reset(6, counter_address(1, "bytes"))
    case.read(ADDRESS_CTRL)
    case.send(order[len(order) * 7 // 10:])
    case.read_counters()


CASES = {
    "workload": (case_workload, 101),
    "compress": (case_compress, 102),
    "longruns": (case_longruns, 103),
    "blocks": (case_blocks, 104),
    "offsets": (case_offsets, 105),
    "bigframe": (case_bigframe, 106),
    "control": (case_control, 107),
    "core_reset": (case_core_reset, 108),
    "apb_reset": (case_apb_reset, 109),
    "bursts": (case_bursts, 110),
    "stalls": (case_stalls, 111),
}


def build(name, compare_bytes=COMPARE_BYTES, margins=None, revision="base"):
    function, seed = CASES[name]
    case = Case(name, seed, compare_bytes, margins, revision)
    function(case)
    case.finish()
    return case


# reading the files back

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def replay(stimulus, compare_bytes=COMPARE_BYTES, margins=(1, 1), blockrep=False):
    """Runs a stimulus through the model; returns the model and the mismatched reads."""
    top = TopModel(compare_bytes, margins, blockrep)
    mismatches = []
    for index, word in enumerate(stimulus):
        kind = field(word, 159, 156)
        if kind == KIND_READ:
            address = field(word, 43, 32)
            expected = (field(word, 31, 0), bool(field(word, 48, 48)))
            if top.register(address) != expected:
                mismatches.append((index, address, expected, top.register(address)))
        elif kind == KIND_WRITE:
            address = field(word, 43, 32)
            if bool(field(word, 48, 48)) == top.writable(address):
                mismatches.append((index, address, "pslverr", not top.writable(address)))
        top.apply(word)
    return top, mismatches


def summary(case):
    top = case.top
    beats = sum(1 for word in case.stimulus if field(word, 159, 156) == KIND_BEAT)
    lines = [f"{case.name}: {beats} beats, {case.apb_accesses} APB accesses, "
             f"{len(top.expected)} expected lines"]
    for engine in range(ENGINES):
        blocks = [record for record in top.blocks if record.engine == engine]
        sequences = [sequence for record in blocks for sequence in record.sequences]
        matches = [sequence for sequence in sequences if not sequence.end]
        matched = sum(sequence.ml for sequence in matches)
        size = sum(len(record.data) for record in blocks)
        literals = size - matched
        repeat_codes = sum(1 for sequence in matches if sequence.ov <= 3)
        zero_codes = sum(1 for sequence in matches if sequence.ov <= 3 and sequence.ll == 0)
        longest = max((sequence.ml for sequence in matches), default=0)
        farthest = max((sequence.off for sequence in matches), default=0)
        ratio = size / (literals + 3 * len(matches)) if size else 0.0
        lines.append(f"  engine {engine}: {top.sent_bytes[engine]} bytes sent, {size} modelled,"
                     f" {len(blocks)} blocks, {len(sequences)} sequences, {len(matches)} matches,"
                     f" {100.0 * matched / max(size, 1):.1f}% matched, ratio {ratio:.2f},"
                     f" {repeat_codes} repeat codes ({zero_codes} with LL 0),"
                     f" longest {longest}, farthest {farthest}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write")
    parser.add_argument("--out", default=CASES_DIRECTORY, help="directory of the case folders")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk and write nothing")
    parser.add_argument("--quiet", action="store_true", help="print no summary")
    parser.add_argument("--compare-bytes", type=int, default=COMPARE_BYTES,
                        help="COMPARE_BYTES of the engine")
    parser.add_argument("--revision", choices=list(REVISIONS), default="base",
                        help="revision after netlist freeze whose cases to write")
    parser.add_argument("--margins", type=int, nargs=2, metavar=("M1", "M2"),
                        help="deferral margins in place of the revision's own")
    arguments = parser.parse_args()
    if (arguments.revision != "base" and not arguments.check
            and os.path.abspath(arguments.out) == CASES_DIRECTORY):
        parser.error(f"the {arguments.revision} cases would replace the base's in {CASES_DIRECTORY}:"
                     " give --out")

    stale = []
    for name in arguments.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        margins = tuple(arguments.margins) if arguments.margins else None
        case = build(name, arguments.compare_bytes, margins, arguments.revision)
        folder = os.path.join(arguments.out, name)
        for file_name, content in case.files().items():
            path = os.path.join(folder, file_name)
            if arguments.check:
                present = open(path).read() if os.path.exists(path) else ""
                if present != content:
                    stale.append(path)
                    diff = difflib.unified_diff(present.splitlines(), content.splitlines(),
                                                path, "generated", n=0, lineterm="")
                    print("\n".join(list(diff)[:12]))
            else:
                os.makedirs(folder, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(content)
        if not arguments.quiet:
            print(summary(case))
    if stale:
        print(f"out of date: {' '.join(stale)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
