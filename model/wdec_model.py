#!/usr/bin/env python3
# ============================================================================
# wdec_model.py
# Bit-exact reference model of the decompression cluster
# ============================================================================

import argparse
import os
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SLICES             = 8
LANES              = 8
BLOCK_SIZE         = 64
CODES_PER_SEQUENCE = 256
WORDS_PER_BLOCK    = 128
DATA_BEATS         = 32
SIGN_VECTORS       = 128
SEGMENTS_PER_BLOCK = 512

HASH_MULTIPLIER    = 0x020762D1
HASH_INCREMENT     = 0x0491367A
VALUE_OFFSET       = 510

ROW_PASS_LIMIT     = 1 << 15
COLUMN_PASS_LIMIT  = 1 << 21
EXPONENT_BIAS      = 127
SCALE_OFFSET       = 6

TYPE_ABORT         = 0
TYPE_BLOCK         = 1
TYPE_SIGN          = 2

KIND_BITSTREAM     = 0
KIND_SIGN_VECTOR   = 1
KIND_SIGN_INDEX    = 2
KIND_DESCRIPTOR    = 3

MASK_16            = (1 << 16) - 1
MASK_32            = (1 << 32) - 1
MASK_64            = (1 << 64) - 1

GENERATOR_COMMAND  = "python3 model/wdec_model.py --cases tests/cases"


class ModelError(Exception):
    pass


def check_range(values, limit, stage):
    for value in values:
        if value < -limit or value >= limit:
            raise ModelError("%s value %d outside [%d, %d)" % (stage, value, -limit, limit))


# ----------------------------------------------------------------------------
# Random source
# ----------------------------------------------------------------------------

class SplitMix64:
    """Own generator, so the cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & MASK_64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK_64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK_64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK_64
        return z ^ (z >> 31)

    def bits(self, count):
        value = 0
        filled = 0
        while filled < count:
            value |= self.next64() << filled
            filled += 64
        return value & ((1 << count) - 1)

    def below(self, bound):
        width = max(1, (bound - 1).bit_length())
        while True:
            value = self.bits(width)
            if value < bound:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)


# ----------------------------------------------------------------------------
# Trellis decoding
# ----------------------------------------------------------------------------

def hash_value(state):
    x = (state * HASH_MULTIPLIER + HASH_INCREMENT) & MASK_32
    return (x & 0xFF) + ((x >> 8) & 0xFF) + ((x >> 16) & 0xFF) + (x >> 24) - VALUE_OFFSET


def lane_codes(words, lane, sequence_set):
    codes = []
    for k in range(CODES_PER_SEQUENCE // 4):
        byte = (words[64 * sequence_set + k] >> (8 * lane)) & 0xFF
        for c in range(4):
            codes.append((byte >> (2 * c)) & 3)
    return codes


def sequence_values(codes):
    # Tail-biting seed: codes 249..255, code 255 in bits [1:0]
    state = 0
    for code in codes[CODES_PER_SEQUENCE - 7:]:
        state = (state << 2) | code

    values = []
    for code in codes:
        state = ((state << 2) | code) & MASK_16
        values.append(hash_value(state))
    return values


def decode_values(words):
    if len(words) != WORDS_PER_BLOCK:
        raise ModelError("block has %d words, expected %d" % (len(words), WORDS_PER_BLOCK))
    matrix = [[0] * BLOCK_SIZE for _ in range(BLOCK_SIZE)]
    for lane in range(LANES):
        for sequence_set in range(2):
            values = sequence_values(lane_codes(words, lane, sequence_set))
            for i, value in enumerate(values):
                matrix[32 * sequence_set + i // 8][8 * lane + i % 8] = value
    return matrix


# ----------------------------------------------------------------------------
# Rotation
# ----------------------------------------------------------------------------

def walsh_hadamard(vector):
    # Natural (Sylvester) order, unnormalized
    result = list(vector)
    span = 1
    while span < len(result):
        for start in range(0, len(result), 2 * span):
            for i in range(start, start + span):
                a = result[i]
                b = result[i + span]
                result[i] = a + b
                result[i + span] = a - b
        span *= 2
    return result


def sign_of(vector, index):
    return -1 if (vector >> index) & 1 else 1


def rotate(values, row_signs, column_signs):
    """Integer U with W = 2^(e-6) * U; raises ModelError on a range violation."""
    for row in values:
        check_range(row, VALUE_OFFSET + 1, "decoded")

    # Row pass, then column signs
    row_pass = []
    for row in values:
        transformed = walsh_hadamard(row)
        row_pass.append([sign_of(column_signs, c) * t for c, t in enumerate(transformed)])
    for row in row_pass:
        check_range(row, ROW_PASS_LIMIT, "row pass")

    # Column pass, then row signs
    result = [[0] * BLOCK_SIZE for _ in range(BLOCK_SIZE)]
    for c in range(BLOCK_SIZE):
        column = walsh_hadamard([row_pass[r][c] for r in range(BLOCK_SIZE)])
        check_range(column, COLUMN_PASS_LIMIT, "column pass")
        for r in range(BLOCK_SIZE):
            result[r][c] = sign_of(row_signs, r) * column[r]
    return result


# ----------------------------------------------------------------------------
# BF16 conversion
# ----------------------------------------------------------------------------

def to_bf16(scaled, e):
    """BF16 of scaled * 2^(e-6): round to nearest even, then range test."""
    if scaled == 0:
        return 0x0000
    sign = 0x8000 if scaled < 0 else 0
    magnitude = abs(scaled)
    power = magnitude.bit_length() - 1

    if power > 7:
        shift = power - 7
        mantissa = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and mantissa & 1):
            mantissa += 1
        if mantissa == 0x100:
            power += 1
            mantissa = 0x80
    else:
        mantissa = magnitude << (7 - power)

    exponent = power + e - SCALE_OFFSET + EXPONENT_BIAS
    if exponent >= 255:
        return sign | 0x7F80
    if exponent <= 0:
        return sign
    return sign | (exponent << 7) | (mantissa & 0x7F)


def decode_block(words, e, row_signs, column_signs):
    if not -128 <= e <= 127:
        raise ModelError("exponent %d outside the signed 8-bit range" % e)
    scaled = rotate(decode_values(words), row_signs, column_signs)
    return [[to_bf16(u, e) for u in row] for row in scaled]


# ----------------------------------------------------------------------------
# Output segments
# ----------------------------------------------------------------------------

def segment_position(k):
    """Column and first row of segment k of a block."""
    q = k & 1
    t = (k >> 1) & 7
    p = (k >> 4) & 1
    g = (k >> 5) & 1
    m = k >> 6
    return 8 * (4 * g + 2 * p + q) + m, 8 * t


def block_segments(weights):
    segments = []
    for k in range(SEGMENTS_PER_BLOCK):
        column, first_row = segment_position(k)
        data = 0
        for a in range(8):
            data |= weights[first_row + a][column] << (16 * a)
        segments.append((1 if k == SEGMENTS_PER_BLOCK - 1 else 0, data))
    return segments


# ----------------------------------------------------------------------------
# Stream packets
# ----------------------------------------------------------------------------

def make_beat(last, dest, data):
    return (last, dest, data)


def block_header(e, row_index, column_index, type_code=TYPE_BLOCK, upper=0):
    return (type_code & 0xF) | ((e & 0xFF) << 8) | ((row_index & 0x7F) << 16) \
        | ((column_index & 0x7F) << 24) | (upper << 64)


def pack_words(words):
    data = 0
    for n, word in enumerate(words):
        data |= (word & MASK_64) << (64 * n)
    return data


def block_packet(dest, e, row_index, column_index, words, data_beats=DATA_BEATS,
                 extra_words=(), upper=0, type_code=TYPE_BLOCK):
    """Header and data beats; data_beats other than 32 makes a malformed packet."""
    stream_words = list(words) + list(extra_words)
    if len(stream_words) < 4 * data_beats:
        raise ModelError("not enough words for %d data beats" % data_beats)
    beats = [make_beat(0, dest, block_header(e, row_index, column_index, type_code, upper))]
    for b in range(data_beats):
        last = 1 if b == data_beats - 1 else 0
        beats.append(make_beat(last, dest, pack_words(stream_words[4 * b:4 * b + 4])))
    return beats


def sign_packet(dest, first_index, vectors):
    if not vectors or len(vectors) % 4:
        raise ModelError("a sign packet carries a positive multiple of 4 vectors")
    beats = [make_beat(0, dest, TYPE_SIGN | ((first_index & 0x7F) << 16))]
    beat_count = len(vectors) // 4
    for b in range(beat_count):
        last = 1 if b == beat_count - 1 else 0
        beats.append(make_beat(last, dest, pack_words(vectors[4 * b:4 * b + 4])))
    return beats


def invalid_packet(dest, type_code, data_beat_values):
    if type_code in (TYPE_BLOCK, TYPE_SIGN):
        raise ModelError("type %d is a valid packet type" % type_code)
    header_last = 0 if data_beat_values else 1
    beats = [make_beat(header_last, dest, type_code & 0xF)]
    for b, value in enumerate(data_beat_values):
        beats.append(make_beat(1 if b == len(data_beat_values) - 1 else 0, dest, value))
    return beats


# ----------------------------------------------------------------------------
# Spine serializer
# ----------------------------------------------------------------------------

def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[0]:
            packets.append(current)
            current = []
    if current:
        raise ModelError("stream ends inside a packet")
    return packets


def serialize(beats):
    """Slice words (kind, data) of one slice's beats, and its error flags."""
    words = []
    errors = {"packet": False, "invalid_type": False}
    for packet in split_packets(beats):
        header = packet[0][2]
        data_beats = [beat[2] for beat in packet[1:]]
        type_code = header & 0xF

        if type_code == TYPE_BLOCK:
            for data in data_beats[:DATA_BEATS]:
                for n in range(4):
                    words.append((KIND_BITSTREAM, (data >> (64 * n)) & MASK_64))
            descriptor = header & MASK_64
            if len(data_beats) != DATA_BEATS:
                descriptor &= ~0xF
                errors["packet"] = True
            words.append((KIND_DESCRIPTOR, descriptor))

        elif type_code == TYPE_SIGN:
            if not data_beats:
                raise ModelError("sign packet without data beats")
            words.append((KIND_SIGN_INDEX, (header >> 16) & 0x7F))
            for data in data_beats:
                for n in range(4):
                    words.append((KIND_SIGN_VECTOR, (data >> (64 * n)) & MASK_64))

        else:
            errors["invalid_type"] = True
    return words, errors


# ----------------------------------------------------------------------------
# Slice ingress
# ----------------------------------------------------------------------------

class SliceModel:
    """Word-level behaviour of one slice; timing is not modelled."""

    def __init__(self):
        self.fill = []
        self.sign_store = [None] * SIGN_VECTORS
        self.sign_pointer = 0
        self.blocks = []
        self.aborted = 0

    def push(self, kind, data):
        if kind == KIND_BITSTREAM:
            if len(self.fill) < WORDS_PER_BLOCK:
                self.fill.append(data & MASK_64)

        elif kind == KIND_SIGN_INDEX:
            self.sign_pointer = data & 0x7F

        elif kind == KIND_SIGN_VECTOR:
            self.sign_store[self.sign_pointer] = data & MASK_64
            self.sign_pointer = (self.sign_pointer + 1) % SIGN_VECTORS

        elif kind == KIND_DESCRIPTOR:
            if (data & 0xF) == TYPE_BLOCK and len(self.fill) == WORDS_PER_BLOCK:
                self.commit(data)
            else:
                self.aborted += 1
            self.fill = []

        else:
            raise ModelError("unknown word kind %d" % kind)

    def commit(self, descriptor):
        e = (descriptor >> 8) & 0xFF
        if e >= 128:
            e -= 256
        row_index = (descriptor >> 16) & 0x7F
        column_index = (descriptor >> 24) & 0x7F
        row_signs = self.sign_store[row_index]
        column_signs = self.sign_store[column_index]
        for index, vector in ((row_index, row_signs), (column_index, column_signs)):
            if vector is None:
                raise ModelError("sign vector %d used before it was written" % index)

        # Vectors are copied here, so later sign words cannot reach this block
        self.blocks.append({
            "words": list(self.fill),
            "e": e,
            "row_index": row_index,
            "column_index": column_index,
            "row_signs": row_signs,
            "column_signs": column_signs,
        })

    def segments(self):
        result = []
        for block in self.blocks:
            weights = decode_block(block["words"], block["e"], block["row_signs"],
                                   block["column_signs"])
            result.extend(block_segments(weights))
        return result


# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

def run_cluster(beats_by_slice):
    """Expected segments and error flags per slice."""
    segments_by_slice = []
    errors_by_slice = []
    blocks_by_slice = []
    for dest in range(SLICES):
        beats = beats_by_slice[dest]
        for beat in beats:
            if beat[1] != dest:
                raise ModelError("beat for slice %d in the list of slice %d" % (beat[1], dest))
        words, errors = serialize(beats)
        slice_model = SliceModel()
        for kind, data in words:
            slice_model.push(kind, data)
        segments_by_slice.append(slice_model.segments())
        errors_by_slice.append(errors)
        blocks_by_slice.append(slice_model.blocks)
    return segments_by_slice, errors_by_slice, blocks_by_slice


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def format_beat(beat):
    last, dest, data = beat
    return "%01x%064x" % ((last << 3) | dest, data)


def format_segment(segment):
    last, data = segment
    return "%01x%032x" % (last, data)


def write_case(directory, description, beats_by_slice):
    segments_by_slice = run_cluster(beats_by_slice)[0]
    os.makedirs(directory, exist_ok=True)

    with open(os.path.join(directory, "beats.hex"), "w", newline="\n") as handle:
        for beats in beats_by_slice:
            for beat in beats:
                handle.write(format_beat(beat) + "\n")

    with open(os.path.join(directory, "segments.hex"), "w", newline="\n") as handle:
        for segments in segments_by_slice:
            for segment in segments:
                handle.write(format_segment(segment) + "\n")

    with open(os.path.join(directory, "counts.hex"), "w", newline="\n") as handle:
        for beats in beats_by_slice:
            handle.write("%08x\n" % len(beats))
        for segments in segments_by_slice:
            handle.write("%08x\n" % len(segments))

    with open(os.path.join(directory, "case.txt"), "w", newline="\n") as handle:
        handle.write(description + "\n")
    return segments_by_slice


def read_hex_lines(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise ModelError("%s:%d: expected %d hex digits" % (path, number, digits))
            values.append(int(text, 16))
    return values


def read_case(directory):
    """Beats and segments per slice of a case directory."""
    counts = read_hex_lines(os.path.join(directory, "counts.hex"), 8)
    if len(counts) != 2 * SLICES:
        raise ModelError("counts.hex has %d lines, expected %d" % (len(counts), 2 * SLICES))
    beat_values = read_hex_lines(os.path.join(directory, "beats.hex"), 65)
    segment_values = read_hex_lines(os.path.join(directory, "segments.hex"), 33)
    if len(beat_values) != sum(counts[:SLICES]):
        raise ModelError("beats.hex does not match counts.hex")
    if len(segment_values) != sum(counts[SLICES:]):
        raise ModelError("segments.hex does not match counts.hex")

    beats_by_slice = []
    segments_by_slice = []
    beat_start = 0
    segment_start = 0
    for dest in range(SLICES):
        beats = []
        for value in beat_values[beat_start:beat_start + counts[dest]]:
            beats.append(((value >> 259) & 1, (value >> 256) & 7, value & ((1 << 256) - 1)))
        beats_by_slice.append(beats)
        beat_start += counts[dest]

        segments = []
        for value in segment_values[segment_start:segment_start + counts[SLICES + dest]]:
            if value >> 129:
                raise ModelError("segment pad bits are not zero")
            segments.append(((value >> 128) & 1, value & ((1 << 128) - 1)))
        segments_by_slice.append(segments)
        segment_start += counts[SLICES + dest]
    return beats_by_slice, segments_by_slice


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def random_words(rng, count=WORDS_PER_BLOCK):
    return [rng.bits(64) for _ in range(count)]


def random_vectors(rng, count):
    return [rng.bits(64) for _ in range(count)]


def case_workload():
    rng = SplitMix64(0x5EED0001)
    beats_by_slice = []

    # Blocks that reach overflow or underflow: (slice, block) -> e
    edge_exponents = {
        (1, 2): 122,
        (3, 0): 120,
        (6, 3): 127,
        (2, 1): -128,
        (5, 2): -125,
        (7, 0): -127,
    }

    for dest in range(SLICES):
        first_index = rng.below(SIGN_VECTORS)
        if dest == 4:
            first_index = 120
        indices = [(first_index + i) % SIGN_VECTORS for i in range(16)]

        beats = sign_packet(dest, first_index, random_vectors(rng, 16))
        for block in range(4):
            if block == 2:
                rewrite_start = indices[4 * rng.below(4)]
                beats += sign_packet(dest, rewrite_start, random_vectors(rng, 4))
            e = edge_exponents.get((dest, block), rng.between(-30, 10))
            row_index = indices[rng.below(16)]
            column_index = indices[rng.below(16)]
            beats += block_packet(dest, e, row_index, column_index, random_words(rng),
                                  upper=rng.bits(192))
        beats_by_slice.append(beats)

    description = ("workload: 4 blocks per slice on every slice, sign packets ahead and "
                   "between blocks, random bitstreams and signs, e from -30 to 10 with "
                   "overflow (e 120, 122, 127) and underflow (e -125, -127, -128) blocks, "
                   "random reserved bits above tdata[63:0] in block headers")
    return "workload", description, beats_by_slice


def case_smoke():
    rng = SplitMix64(0x5EED0002)
    beats_by_slice = [[] for _ in range(SLICES)]
    for dest in (0, 5):
        beats = sign_packet(dest, 0, random_vectors(rng, 4))
        beats += block_packet(dest, rng.between(-8, 8), 1, 2, random_words(rng))
        beats_by_slice[dest] = beats
    description = "smoke: one block on slice 0 and one on slice 5, sign vectors 0 to 3 written first"
    return "smoke", description, beats_by_slice


def case_sign_reuse():
    rng = SplitMix64(0x5EED0003)
    beats_by_slice = [[] for _ in range(SLICES)]
    dest = 2
    old_vectors = random_vectors(rng, 4)
    new_vectors = random_vectors(rng, 4)
    shared_words = random_words(rng)

    beats = sign_packet(dest, 3, old_vectors)
    beats += block_packet(dest, -3, 5, 4, random_words(rng))
    beats += block_packet(dest, -3, 5, 6, shared_words)
    beats += sign_packet(dest, 3, new_vectors)
    beats += block_packet(dest, -3, 5, 6, shared_words)
    beats_by_slice[dest] = beats

    description = ("sign_reuse: slice 2 gets block A (dr 5, dc 4) and block B (dr 5, dc 6), "
                   "then a sign packet rewriting vectors 3 to 6, then block C (dr 5, dc 6, "
                   "same bitstream as B); A and B use the old vectors, C the new ones")
    return "sign_reuse", description, beats_by_slice


def case_malformed():
    rng = SplitMix64(0x5EED0004)
    beats_by_slice = [[] for _ in range(SLICES)]

    # Slice 3: short and long block packets, then a good block
    dest = 3
    beats = sign_packet(dest, 8, random_vectors(rng, 4))
    beats += block_packet(dest, 0, 8, 9, random_words(rng), data_beats=31)
    beats += block_packet(dest, 1, 10, 11, random_words(rng), data_beats=33,
                          extra_words=random_words(rng, 4))
    beats += block_packet(dest, -2, 9, 10, random_words(rng))
    beats_by_slice[dest] = beats

    # Slice 4: invalid header types around a good block
    dest = 4
    beats = invalid_packet(dest, TYPE_ABORT, [rng.bits(256) for _ in range(32)])
    beats += sign_packet(dest, 40, random_vectors(rng, 4))
    beats += invalid_packet(dest, 3, [rng.bits(256) for _ in range(2)])
    beats += invalid_packet(dest, 0xF, [])
    beats += block_packet(dest, 4, 41, 43, random_words(rng))
    beats_by_slice[dest] = beats

    description = ("malformed: slice 3 gets a block packet with 31 data beats and one with 33 "
                   "(both aborted, no output, slice packet error) and then a good block; "
                   "slice 4 gets packets with header types 0 (33 beats), 3 (3 beats) and 15 "
                   "(header only), all dropped, and a good block")
    return "malformed", description, beats_by_slice


def case_every_slice_back_to_back():
    rng = SplitMix64(0x5EED0005)
    beats_by_slice = []
    for dest in range(SLICES):
        first_index = 16 * dest
        beats = sign_packet(dest, first_index, random_vectors(rng, 4))
        for _ in range(2):
            row_index = first_index + rng.below(4)
            column_index = first_index + rng.below(4)
            beats += block_packet(dest, rng.between(-12, 4), row_index, column_index,
                                  random_words(rng))
        beats_by_slice.append(beats)
    description = ("every_slice_back_to_back: 2 blocks per slice on every slice after one "
                   "sign packet, for runs that send a slice its next block as it goes idle")
    return "every_slice_back_to_back", description, beats_by_slice


CASES = [
    case_workload,
    case_smoke,
    case_sign_reuse,
    case_malformed,
    case_every_slice_back_to_back,
]


def bf16_classes(blocks_by_slice):
    """Counts of zero, normal, flushed and infinite weights."""
    counts = {"zero": 0, "normal": 0, "underflow": 0, "overflow": 0}
    for blocks in blocks_by_slice:
        for block in blocks:
            scaled = rotate(decode_values(block["words"]), block["row_signs"],
                            block["column_signs"])
            for row in scaled:
                for u in row:
                    weight = to_bf16(u, block["e"])
                    if u == 0:
                        counts["zero"] += 1
                    elif weight & 0x7FFF == 0:
                        counts["underflow"] += 1
                    elif weight & 0x7FFF == 0x7F80:
                        counts["overflow"] += 1
                    else:
                        counts["normal"] += 1
    return counts


def write_cases(root, quiet=False):
    for make_case in CASES:
        name, description, beats_by_slice = make_case()
        text = "%s. Generated by %s." % (description, GENERATOR_COMMAND)
        segments_by_slice = write_case(os.path.join(root, name), text, beats_by_slice)
        if not quiet:
            beats = [len(beats) for beats in beats_by_slice]
            segments = [len(segments) for segments in segments_by_slice]
            classes = bf16_classes(run_cluster(beats_by_slice)[2])
            print("%-26s beats %-40s segments %s" % (name, beats, segments))
            print("%-26s %s" % ("", " ".join("%s %d" % item for item in classes.items())))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def run_checks():
    import unittest
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import test_wdec_model
    suite = unittest.defaultTestLoader.loadTestsFromModule(test_wdec_model)
    if suite.countTestCases() == 0:
        print("no model tests found")
        return 1
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    return 0 if result.wasSuccessful() else 1


def main():
    parser = argparse.ArgumentParser(description="Reference model of the decompression cluster")
    parser.add_argument("--cases", metavar="DIR", help="write every test case below DIR")
    parser.add_argument("--check", action="store_true", help="run the model tests")
    parser.add_argument("--quiet", action="store_true", help="no case summary")
    arguments = parser.parse_args()
    if not arguments.cases and not arguments.check:
        parser.error("nothing to do: give --cases DIR or --check")

    if arguments.cases:
        write_cases(arguments.cases, arguments.quiet)
    if arguments.check:
        return run_checks()
    return 0


if __name__ == "__main__":
    sys.exit(main())
