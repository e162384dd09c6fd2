"""Reference model of the Rajkot-LZMS engine, and a decoder for its sequences."""

from dataclasses import dataclass

COMPARE_BYTES = 16
MAX_OFFSET = 8064
MAX_BLOCK = 131072
LINE_BYTES = 16
POSITION_MASK = 0xFFFF
HASH_BUCKETS = 1024
INITIAL_REPEATS = (1, 4, 8)

CTRL_ENABLE = 1 << 0
CTRL_BLOCK_HISTORY = 1 << 1
CTRL_BLOCK_REPEATS = 1 << 2
CTRL_RESET = 0x00000001

# revisions after netlist freeze, each taken from the base on its own
REVISIONS = {
    "base": {"margins": (1, 1), "blockrep": False},
    "margin": {"margins": (4, 7), "blockrep": False},
    "blockrep": {"margins": (1, 1), "blockrep": True},
}

# sequence word fields: (name, low bit, width)
FIELDS = (("ll", 0, 18), ("ml", 18, 18), ("ov", 36, 14), ("off", 50, 13))
END_BIT = 63


@dataclass(frozen=True)
class Sequence:
    ll: int
    ml: int
    ov: int
    off: int
    end: bool = False

    def word(self):
        value = 0
        for name, low, width in FIELDS:
            field = getattr(self, name)
            if not 0 <= field < 1 << width:
                raise ValueError(f"{name} = {field} does not fit {width} bits")
            value |= field << low
        if self.end:
            value |= 1 << END_BIT
        return value

    @classmethod
    def from_word(cls, value):
        fields = {name: (value >> low) & ((1 << width) - 1) for name, low, width in FIELDS}
        return cls(end=bool(value >> END_BIT & 1), **fields)

    def tuple(self):
        return (self.ll, self.ml, self.ov, self.off)


def end_record(literals):
    return Sequence(literals, 0, 0, 0, True)


def rotate_left10(value, amount):
    return ((value << amount) | (value >> (10 - amount))) & 0x3FF


def hash4(data, index):
    return (data[index]
            ^ rotate_left10(data[index + 1], 3)
            ^ rotate_left10(data[index + 2], 6)
            ^ rotate_left10(data[index + 3], 9))


def offset_value(distance, literal_length, repeats):
    rep0, rep1, rep2 = repeats
    if literal_length > 0:
        codes = ((rep0, 1), (rep1, 2), (rep2, 3))
    else:
        codes = ((rep1, 1), (rep2, 2), (rep0 - 1, 3))
    for candidate, code in codes:
        if distance == candidate:
            return code
    return distance + 3


def update_repeats(distance, literal_length, repeats):
    rep0, rep1, rep2 = repeats
    code = offset_value(distance, literal_length, repeats)
    if code > 3:
        return (distance, rep0, rep1)
    if literal_length > 0 and code == 1:
        return repeats
    if distance == rep1:
        return (rep1, rep0, rep2)
    return (distance, rep0, rep1)


@dataclass(frozen=True)
class Decision:
    """The selector at a searchable position: best scores of p, p + 1 and p + 2."""
    position: int
    scores: tuple
    accepted: bool

    def gain(self, ahead):
        current, later = self.scores[0], self.scores[ahead]
        if current is None or later is None:
            return None
        return later - current


@dataclass
class BlockInfo:
    start: int
    end: int
    history_start: int
    frame_start: bool
    protocol_error: bool
    ctrl: int
    sequences: list
    decisions: list = None
    repeats_left: tuple = INITIAL_REPEATS


class Engine:
    """One engine's function: the sequences of each block from the bytes since reset."""

    def __init__(self, compare_bytes=COMPARE_BYTES, margins=(1, 1), blockrep=False):
        if not 8 <= compare_bytes <= 16:
            raise ValueError("COMPARE_BYTES runs from 8 to 16")
        self.compare_bytes = compare_bytes
        self.margins = margins
        self.blockrep = blockrep
        self.trace = False
        self.reset()

    @classmethod
    def of_revision(cls, revision, compare_bytes=COMPARE_BYTES):
        return cls(compare_bytes, **REVISIONS[revision])

    def reset(self):
        self.memory = bytearray()
        self.next_start = 0
        self.table = [0] * (2 * HASH_BUCKETS)
        self.repeats = INITIAL_REPEATS
        self.frame_origin = 0
        self.after_reset = True
        self.ended_partial = False
        self.errors = 0
        self.blocks = []

    def block(self, data, frame=False, ctrl=CTRL_RESET):
        size = len(data)
        if not 1 <= size <= MAX_BLOCK:
            raise ValueError(f"block of {size} bytes")
        start = self.next_start
        end = start + size - 1
        self.memory.extend(bytes(start - len(self.memory)))
        self.memory.extend(data)

        # history start and repeat offsets
        repeats_left = self.repeats
        frame_start = frame or self.after_reset
        protocol_error = not frame_start and self.ended_partial
        if frame_start:
            self.frame_origin = start
            self.repeats = INITIAL_REPEATS
        elif protocol_error:
            self.errors += 1
            self.frame_origin = start
        if self.blockrep and ctrl & CTRL_BLOCK_REPEATS:
            self.repeats = INITIAL_REPEATS
        history_start = start if ctrl & CTRL_BLOCK_HISTORY else self.frame_origin

        # hash inserts, independent of selection
        last = end - 3
        hash_candidates = self._insert(start, last)

        decisions = [] if self.trace else None
        if ctrl & CTRL_ENABLE:
            sequences = self._select(start, end, history_start, hash_candidates, decisions)
        else:
            sequences = [end_record(size)]

        self.after_reset = False
        self.ended_partial = size % LINE_BYTES != 0
        self.next_start = start + -(-size // LINE_BYTES) * LINE_BYTES
        self.blocks.append(BlockInfo(start, end, history_start, frame_start, protocol_error,
                                     ctrl, sequences, decisions, repeats_left))
        return sequences

    def _insert(self, start, last):
        memory = self.memory
        table = self.table
        candidates = []
        for position in range(start, last + 1):
            bucket = 2 * hash4(memory, position)
            way0 = table[bucket]
            candidates.append((way0, table[bucket + 1]))
            table[bucket] = position & POSITION_MASK
            table[bucket + 1] = way0
        return candidates

    def _length(self, source, target, limit):
        memory = self.memory
        length = 0
        while length < limit and memory[source + length] == memory[target + length]:
            length += 1
        return length

    def _best(self, position, literal_start, start, end, history_start, hash_candidates):
        """Best candidate of a position as (score, distance, length), or None."""
        if position > end - 3:
            return None
        history = min(MAX_OFFSET, position - history_start)
        limit = min(self.compare_bytes, end - position + 1)
        literal_length = position - literal_start
        way0, way1 = hash_candidates[position - start]
        low = position & POSITION_MASK
        distances = (self.repeats[0], self.repeats[1],
                     (low - way0) & POSITION_MASK, (low - way1) & POSITION_MASK)
        best = None
        for distance in distances:
            if not 1 <= distance <= history:
                continue
            length = self._length(position - distance, position, limit)
            if length < 4:
                continue
            code = offset_value(distance, literal_length, self.repeats)
            score = 4 * length - code.bit_length()
            if best is None or score > best[0]:
                best = (score, distance, length)
        return best

    def _select(self, start, end, history_start, hash_candidates, decisions=None):
        first_margin, second_margin = self.margins
        sequences = []
        literal_start = start
        position = start
        scores = {}

        def best(at):
            if at not in scores:
                scores[at] = self._best(at, literal_start, start, end,
                                        history_start, hash_candidates)
            return scores[at]

        while position <= end - 3:
            current = best(position)
            accept = current is not None
            if accept:
                later = best(position + 1)
                if later is not None and later[0] - current[0] >= first_margin:
                    accept = False
            if accept:
                later = best(position + 2)
                if later is not None and later[0] - current[0] >= second_margin:
                    accept = False
            if decisions is not None:
                row = tuple(None if found is None else found[0]
                            for found in (current, best(position + 1), best(position + 2)))
                decisions.append(Decision(position, row, accept))
            if not accept:
                position += 1
                continue

            # accept and extend
            _, distance, length = current
            if length == self.compare_bytes and position + length <= end:
                length = self._length(position - distance, position, end - position + 1)
            literal_length = position - literal_start
            code = offset_value(distance, literal_length, self.repeats)
            sequences.append(Sequence(literal_length, length, code, distance))
            self.repeats = update_repeats(distance, literal_length, self.repeats)
            position += length
            literal_start = position
            scores = {}

        sequences.append(end_record(end + 1 - literal_start))
        return sequences


class DecodeError(Exception):
    pass


class Decoder:
    """A Zstandard-style decoder of one engine's frames, which also checks OFF."""

    def __init__(self):
        self.new_frame()

    def new_frame(self):
        self.history = bytearray()
        self.repeats = INITIAL_REPEATS

    def block(self, data, sequences, compressed=True):
        if not compressed:
            self.history.extend(data)
            return bytes(data)
        if not sequences or not sequences[-1].end:
            raise DecodeError("block does not close with an end record")
        output = bytearray()
        for index, sequence in enumerate(sequences):
            if sequence.end != (index == len(sequences) - 1):
                raise DecodeError(f"end record out of place at sequence {index}")
            if len(output) + sequence.ll > len(data):
                raise DecodeError(f"sequence {index} runs past the block's {len(data)} bytes")
            output.extend(data[len(output):len(output) + sequence.ll])
            if sequence.end:
                if sequence.ml or sequence.ov or sequence.off:
                    raise DecodeError("end record with a match")
                break
            if sequence.ml < 4:
                raise DecodeError(f"sequence {index} has match length {sequence.ml}")
            distance = self._repeat(sequence.ov, sequence.ll)
            if distance != sequence.off:
                raise DecodeError(f"sequence {index}: OV {sequence.ov} gives offset "
                                  f"{distance}, OFF is {sequence.off}")
            available = len(self.history) + len(output)
            if not 1 <= distance <= min(available, MAX_OFFSET):
                raise DecodeError(f"sequence {index}: offset {distance} outside the history")
            source = len(output) - distance
            for _ in range(sequence.ml):
                if source >= 0:
                    output.append(output[source])
                else:
                    output.append(self.history[source])
                source += 1
        if len(output) != len(data) or output != data:
            raise DecodeError("decoded bytes differ from the block")
        self.history.extend(output)
        return bytes(output)

    def _repeat(self, code, literal_length):
        """Offset of a code, with the repeat offsets updated by the code as Zstandard does."""
        rep0, rep1, rep2 = self.repeats
        if code > 3:
            self.repeats = (code - 3, rep0, rep1)
            return code - 3
        if code < 1:
            raise DecodeError("offset value 0 in a match")
        index = code - 1 + (literal_length == 0)
        if index == 0:
            return rep0
        distance = rep0 - 1 if index == 3 else self.repeats[index]
        if index == 1:
            self.repeats = (distance, rep0, rep2)
        else:
            self.repeats = (distance, rep0, rep1)
        return distance


class Recoder:
    """Codes offset values again from OFF and LL after a block that left as Raw or RLE."""

    def __init__(self):
        self.repeats = INITIAL_REPEATS

    def new_frame(self):
        self.repeats = INITIAL_REPEATS

    def block(self, sequences, compressed=True):
        if not compressed:
            return list(sequences)
        recoded = []
        for sequence in sequences:
            if sequence.end:
                recoded.append(sequence)
                continue
            code = offset_value(sequence.off, sequence.ll, self.repeats)
            self.repeats = update_repeats(sequence.off, sequence.ll, self.repeats)
            recoded.append(Sequence(sequence.ll, sequence.ml, code, sequence.off))
        return recoded
