#!/usr/bin/env python3
import argparse
import random
import sys
import zlib
from dataclasses import dataclass, field

FIELD_POLY = 0x11D
RAILS = 8
DATA_RAILS = 6
ROWS = 32
WORD_BYTES = 32
MESSAGE_BYTES = DATA_RAILS * ROWS * WORD_BYTES
BEAT_BYTES = 128
MESSAGE_BEATS = MESSAGE_BYTES // BEAT_BYTES
FRAME_BEATS = ROWS + 2
TRAILER_BYTES = 4
PATTERNS = 64
COEF_BASE = 0x800
COEF_BANK_STRIDE = 0x400
LOST_FLAG = 1 << 63
DESC_MASK = (1 << 64) - 1

STATUS_GOOD = 0
STATUS_CRC = 1
STATUS_FORMAT = 2
STATUS_INDEX = 3


# field arithmetic

def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= FIELD_POLY
        b >>= 1
    return product


def gf_pow(a, exponent):
    result = 1
    for _ in range(exponent):
        result = gf_mul(result, a)
    return result


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return gf_pow(a, 254)


MUL_TABLE = [[gf_mul(a, b) for b in range(256)] for a in range(256)]


def gf_scale(coefficient, word):
    row = MUL_TABLE[coefficient]
    return bytes(row[value] for value in word)


def xor_words(left, right):
    return bytes(a ^ b for a, b in zip(left, right))


# systematic generator: identity, then P = sum d_i, Q = sum 2^i d_i

PARITY_Q = [gf_pow(2, index) for index in range(DATA_RAILS)]
GENERATOR = (
    [[1 if row == column else 0 for column in range(DATA_RAILS)] for row in range(DATA_RAILS)]
    + [[1] * DATA_RAILS, list(PARITY_Q)]
)


def encode_row(data_words):
    zero = bytes(WORD_BYTES)
    words = list(data_words)
    for generator_row in GENERATOR[DATA_RAILS:]:
        parity = zero
        for coefficient, word in zip(generator_row, data_words):
            parity = xor_words(parity, gf_scale(coefficient, word))
        words.append(parity)
    return words


def invert(matrix):
    size = len(matrix)
    work = [list(row) + [1 if row_index == column else 0 for column in range(size)]
            for row_index, row in enumerate(matrix)]
    for column in range(size):
        pivot = next((row for row in range(column, size) if work[row][column]), None)
        if pivot is None:
            raise ValueError("singular submatrix")
        work[column], work[pivot] = work[pivot], work[column]
        scale = gf_inv(work[column][column])
        work[column] = [gf_mul(scale, value) for value in work[column]]
        for row in range(size):
            if row != column and work[row][column]:
                factor = work[row][column]
                work[row] = [value ^ gf_mul(factor, pivot_value)
                             for value, pivot_value in zip(work[row], work[column])]
    return [row[size:] for row in work]


# erasure patterns and coefficient entries

def pattern_index(unused_low, unused_high):
    return 8 * unused_low + unused_high


def pattern_rails(pattern):
    unused_low, unused_high = divmod(pattern, 8)
    if unused_low >= unused_high:
        return None
    return unused_low, unused_high


def decode_coefficients(unused_low, unused_high):
    used = [rail for rail in range(RAILS) if rail not in (unused_low, unused_high)]
    inverse = invert([GENERATOR[rail] for rail in used])
    coef_a = [0] * RAILS
    coef_b = [0] * RAILS
    for lane, target in ((unused_low, coef_a), (unused_high, coef_b)):
        if lane < DATA_RAILS:
            for position, rail in enumerate(used):
                target[rail] = inverse[lane][position]
    return coef_a, coef_b


def pack_entry(coef_a, coef_b):
    entry = 0
    for rail in range(RAILS):
        entry |= coef_a[rail] << (16 * rail)
        entry |= coef_b[rail] << (16 * rail + 8)
    return entry


def unpack_entry(entry):
    coef_a = [(entry >> (16 * rail)) & 0xFF for rail in range(RAILS)]
    coef_b = [(entry >> (16 * rail + 8)) & 0xFF for rail in range(RAILS)]
    return coef_a, coef_b


def coefficient_entry(pattern):
    rails = pattern_rails(pattern)
    if rails is None:
        return 0
    return pack_entry(*decode_coefficients(*rails))


def coefficient_table():
    return [coefficient_entry(pattern) for pattern in range(PATTERNS)]


def ram_words(entry):
    return entry & ((1 << 64) - 1), entry >> 64


def axi_writes(table, bank):
    writes = []
    for pattern, entry in enumerate(table):
        for word in range(4):
            address = COEF_BASE + COEF_BANK_STRIDE * bank + 16 * pattern + 4 * word
            writes.append((address, (entry >> (32 * word)) & 0xFFFFFFFF))
    return writes


def select_rails(arrived):
    present = [rail for rail in range(RAILS) if arrived >> rail & 1]
    if len(present) < DATA_RAILS:
        return None
    used = present[:DATA_RAILS]
    unused_low, unused_high = [rail for rail in range(RAILS) if rail not in used]
    use_mask = sum(1 << rail for rail in used)
    return use_mask, unused_low, unused_high


def decode_row(words, use_mask, unused_low, unused_high, entry):
    # the slice zeroes the word and both products of a rail that is not used
    coef_a, coef_b = unpack_entry(entry)
    zero = bytes(WORD_BYTES)
    sum_a = zero
    sum_b = zero
    dec_word = {}
    for rail in range(RAILS):
        if use_mask >> rail & 1:
            word = words[rail]
            dec_word[rail] = word
            sum_a = xor_words(sum_a, gf_scale(coef_a[rail], word))
            sum_b = xor_words(sum_b, gf_scale(coef_b[rail], word))
        else:
            dec_word[rail] = zero
    lanes = []
    for lane in range(DATA_RAILS):
        if lane == unused_low:
            lanes.append(sum_a)
        elif lane == unused_high:
            lanes.append(sum_b)
        else:
            lanes.append(dec_word[lane])
    return lanes


# crc-32 of ieee 802.3, reflected

def _crc_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32(data):
    crc = 0xFFFFFFFF
    for value in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ value) & 0xFF]
    return crc ^ 0xFFFFFFFF


# messages, rows and fragments

def message_rows(message):
    if len(message) != MESSAGE_BYTES:
        raise ValueError(f"a message is {MESSAGE_BYTES} bytes, got {len(message)}")
    rows = []
    for row in range(ROWS):
        base = row * DATA_RAILS * WORD_BYTES
        data_words = [message[base + WORD_BYTES * lane: base + WORD_BYTES * (lane + 1)]
                      for lane in range(DATA_RAILS)]
        rows.append(encode_row(data_words))
    return rows


def message_fragments(message):
    rows = message_rows(message)
    return [[rows[row][rail] for row in range(ROWS)] for rail in range(RAILS)]


@dataclass
class RailBeat:
    data: int
    start: bool
    end: bool
    count: int


@dataclass
class DmaBeat:
    data: int
    desc: int
    start: bool
    end: bool


@dataclass
class Frame:
    status: int
    seq: int = 0
    index: int = 0
    epoch: int = 0
    desc: int = 0
    words: list = field(default_factory=list)


def header_word(seq, index, epoch, desc):
    return (seq & 0xFFFF) | (index & 0xFF) << 16 | (epoch & 0xFF) << 24 | (desc & DESC_MASK) << 32


def build_frame(rail, seq, epoch, desc, words):
    header = header_word(seq, rail, epoch, desc)
    payload = header.to_bytes(WORD_BYTES, "little") + b"".join(words)
    beats = [RailBeat(header, True, False, WORD_BYTES)]
    beats += [RailBeat(int.from_bytes(word, "little"), False, False, WORD_BYTES) for word in words]
    beats.append(RailBeat(crc32(payload), False, True, TRAILER_BYTES))
    return beats


def check_frame(rail, beats):
    # format faults take precedence over a crc fault, and a crc fault over a wrong index
    format_good = (
        len(beats) == FRAME_BEATS
        and beats[0].start
        and not any(beat.start for beat in beats[1:])
        and beats[-1].end
        and not any(beat.end for beat in beats[:-1])
        and all(beat.count == WORD_BYTES for beat in beats[:-1])
        and beats[-1].count == TRAILER_BYTES
    )
    if not format_good:
        return Frame(STATUS_FORMAT)
    payload = b"".join(beat.data.to_bytes(WORD_BYTES, "little") for beat in beats[:-1])
    if crc32(payload) != beats[-1].data & 0xFFFFFFFF:
        return Frame(STATUS_CRC)
    header = beats[0].data
    frame = Frame(
        STATUS_GOOD,
        seq=header & 0xFFFF,
        index=header >> 16 & 0xFF,
        epoch=header >> 24 & 0xFF,
        desc=header >> 32 & DESC_MASK,
        words=[beat.data.to_bytes(WORD_BYTES, "little") for beat in beats[1:-1]],
    )
    if frame.index != rail:
        frame.status = STATUS_INDEX
    return frame


def receive_stream(rail, beats):
    # a frame is every beat up to and including the next end beat, whatever its start flags
    records = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.end:
            records.append(check_frame(rail, current))
            current = []
    return records


def dma_beats(message, desc, lost_flag_clear=False):
    beats = []
    for index in range(MESSAGE_BEATS):
        chunk = message[BEAT_BYTES * index: BEAT_BYTES * (index + 1)]
        first = index == 0
        beat_desc = 0
        if first:
            beat_desc = desc & ~LOST_FLAG & DESC_MASK if lost_flag_clear else desc & DESC_MASK
        beats.append(DmaBeat(int.from_bytes(chunk, "little"), beat_desc, first, index == MESSAGE_BEATS - 1))
    return beats


def lost_beat(seq, arrived, epoch, desc):
    data = (seq & 0xFFFF) | (arrived & 0xFF) << 16 | (epoch & 0xFF) << 24
    return DmaBeat(data, (desc | LOST_FLAG) & DESC_MASK, True, True)


def rebuild_message(fragments, arrived, seq, epoch, desc, table):
    selection = select_rails(arrived)
    if selection is None:
        return [lost_beat(seq, arrived, epoch, desc)]
    use_mask, unused_low, unused_high = selection
    entry = table[pattern_index(unused_low, unused_high)]
    message = b""
    for row in range(ROWS):
        words = {rail: fragments[rail][row] for rail in range(RAILS) if arrived >> rail & 1}
        message += b"".join(decode_row(words, use_mask, unused_low, unused_high, entry))
    return dma_beats(message, desc, lost_flag_clear=True)


# self-test

class SelfTest:
    def __init__(self, seed, rows_per_pattern, table):
        self.random = random.Random(seed)
        self.rows_per_pattern = rows_per_pattern
        self.table = table
        self.failures = []
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures.append(message)

    def random_word(self):
        return self.random.randbytes(WORD_BYTES)

    def field(self):
        for value in range(1, 256):
            self.expect(gf_mul(value, gf_inv(value)) == 1, f"gf inverse of {value:#04x}")
        powers = {gf_pow(2, exponent) for exponent in range(255)}
        self.expect(len(powers) == 255, "alpha = 2 does not generate the field")

    def patterns(self):
        for pattern, entry in enumerate(self.table):
            rails = pattern_rails(pattern)
            if rails is None:
                self.expect(entry == 0, f"pattern {pattern}: unused index is not zero")
                continue
            unused_low, unused_high = rails
            coef_a, coef_b = unpack_entry(entry)
            for rail in (unused_low, unused_high):
                self.expect(coef_a[rail] == 0 and coef_b[rail] == 0,
                            f"pattern {pattern}: unused rail {rail} has coefficients")
            if unused_low >= DATA_RAILS:
                self.expect(not any(coef_a), f"pattern {pattern}: parity lane {unused_low} has coef_a")
            if unused_high >= DATA_RAILS:
                self.expect(not any(coef_b), f"pattern {pattern}: parity lane {unused_high} has coef_b")
            use_mask = (1 << RAILS) - 1 & ~(1 << unused_low) & ~(1 << unused_high)
            mismatches = 0
            for _ in range(self.rows_per_pattern):
                data_words = [self.random_word() for _ in range(DATA_RAILS)]
                row = encode_row(data_words)
                words = {rail: row[rail] for rail in range(RAILS) if use_mask >> rail & 1}
                if decode_row(words, use_mask, unused_low, unused_high, entry) != data_words:
                    mismatches += 1
            self.expect(mismatches == 0,
                        f"pattern {pattern} (rails {unused_low}, {unused_high} unused): "
                        f"{mismatches} of {self.rows_per_pattern} rows rebuilt wrong")

    def crc(self):
        self.expect(crc32(b"123456789") == 0xCBF43926, "crc check value")
        for length in list(range(0, 70)) + [1056, 1057, 2048]:
            data = self.random.randbytes(length)
            self.expect(crc32(data) == zlib.crc32(data), f"crc of {length} bytes differs from zlib")

    def frames(self):
        fragment = [self.random_word() for _ in range(ROWS)]
        desc = self.random.getrandbits(64)
        good = build_frame(3, 0x1234, 0x56, desc, fragment)
        frame = check_frame(3, good)
        self.expect(frame.status == STATUS_GOOD and frame.words == fragment and frame.desc == desc
                    and frame.seq == 0x1234 and frame.epoch == 0x56, "good frame round trip")

        flipped = [RailBeat(beat.data, beat.start, beat.end, beat.count) for beat in good]
        flipped[17].data ^= 1 << self.random.randrange(256)
        self.expect(check_frame(3, flipped).status == STATUS_CRC, "bit error not caught")
        self.expect(check_frame(4, good).status == STATUS_INDEX, "wrong index not caught")
        short = good[:20] + good[-1:]
        self.expect(check_frame(3, short).status == STATUS_FORMAT, "short frame not caught")
        counted = [RailBeat(beat.data, beat.start, beat.end, beat.count) for beat in good]
        counted[5].count = 31
        self.expect(check_frame(3, counted).status == STATUS_FORMAT, "byte count not caught")

        unended = good[:33] + [RailBeat(good[33].data, False, False, TRAILER_BYTES)]
        stray = [RailBeat(0, False, False, WORD_BYTES)]
        stream = stray + good + good[:10] + good + good + unended + good + good[:2]
        statuses = [record.status for record in receive_stream(3, stream)]
        self.expect(statuses == [STATUS_FORMAT, STATUS_FORMAT, STATUS_GOOD, STATUS_FORMAT],
                    f"stream framing gave statuses {statuses}")

    def messages(self, count):
        for trial in range(count):
            message = self.random.randbytes(MESSAGE_BYTES)
            desc = self.random.getrandbits(64)
            seq = self.random.getrandbits(16)
            epoch = self.random.getrandbits(8)
            beats_in = dma_beats(message, desc)
            reassembled = b"".join(beat.data.to_bytes(BEAT_BYTES, "little") for beat in beats_in)
            self.expect(reassembled == message and beats_in[0].desc == desc, "dma beats of a message")

            fragments = []
            for rail in range(RAILS):
                words = message_fragments(message)[rail]
                frame = check_frame(rail, build_frame(rail, seq, epoch, desc, words))
                self.expect(frame.status == STATUS_GOOD, f"frame of rail {rail}")
                fragments.append(frame.words)

            arrived_count = self.random.choice([8, 7, 6, 6, 6, 5, 3])
            arrived = sum(1 << rail for rail in self.random.sample(range(RAILS), arrived_count))
            beats_out = rebuild_message(fragments, arrived, seq, epoch, desc, self.table)
            if arrived_count >= DATA_RAILS:
                expected = dma_beats(message, desc, lost_flag_clear=True)
            else:
                expected = [lost_beat(seq, arrived, epoch, desc)]
            self.expect(beats_out == expected,
                        f"message {trial}: arrived {arrived:08b} returned the wrong beats")

    def run(self):
        self.field()
        self.patterns()
        self.crc()
        self.frames()
        self.messages(24)
        for message in self.failures:
            print(f"FAIL {message}")
        print(f"{self.checks - len(self.failures)} passed, {len(self.failures)} failed")
        return 0 if not self.failures else 1


def parse_corruption(text):
    pattern, _, bit = text.partition(":")
    return int(pattern, 0), int(bit or "0", 0)


def main():
    parser = argparse.ArgumentParser(description="Reference model of the erasure-coded transfer engine")
    parser.add_argument("--self-test", action="store_true", help="check every pattern, the CRC and the frames")
    parser.add_argument("--coefficients", action="store_true",
                        help="print each pattern's two 64-bit coefficient RAM words")
    parser.add_argument("--axi-writes", type=int, choices=(0, 1), metavar="BANK",
                        help="print the address and data of every COEF write for one bank")
    parser.add_argument("--corrupt-coefficient", metavar="PATTERN[:BIT]",
                        help="flip one bit of one coefficient entry before the self-test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=64, help="random rows per pattern in the self-test")
    arguments = parser.parse_args()

    table = coefficient_table()
    if arguments.corrupt_coefficient:
        pattern, bit = parse_corruption(arguments.corrupt_coefficient)
        table[pattern] ^= 1 << bit

    if arguments.coefficients:
        for pattern, entry in enumerate(table):
            low, high = ram_words(entry)
            print(f"{pattern:02d} {low:016x} {high:016x}")
    if arguments.axi_writes is not None:
        for address, data in axi_writes(table, arguments.axi_writes):
            print(f"{address:03x} {data:08x}")
    if arguments.self_test:
        return SelfTest(arguments.seed, arguments.rows, table).run()
    if not (arguments.coefficients or arguments.axi_writes is not None):
        parser.print_usage()
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
