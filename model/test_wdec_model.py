# ============================================================================
# test_wdec_model.py
# Tests of the cluster reference model
# ============================================================================

import math
import os
import struct
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import wdec_model as model

REPOSITORY = os.path.dirname(HERE)
CASES = os.path.join(REPOSITORY, "tests", "cases")
SIZE = 64


# ----------------------------------------------------------------------------
# Independent reference
# ----------------------------------------------------------------------------

def reference_hash(state):
    x = (state * 34038481 + 76625530) % (1 << 32)
    return sum(x.to_bytes(4, "little")) - 510


def reference_code(words, lane, sequence_set, index):
    index %= 256
    word = words[64 * sequence_set + index // 4]
    return (word >> (8 * lane + 2 * (index % 4))) & 3


def reference_values(words):
    # State at code i is the circular window of codes i-7..i
    values = [[0] * SIZE for _ in range(SIZE)]
    for row in range(SIZE):
        for column in range(SIZE):
            lane = column // 8
            sequence_set = row // 32
            index = (row % 32) * 8 + column % 8
            state = 0
            for back in range(8):
                state |= reference_code(words, lane, sequence_set, index - back) << (2 * back)
            values[row][column] = reference_hash(state)
    return values


HADAMARD = [[-1 if bin(a & b).count("1") % 2 else 1 for b in range(SIZE)] for a in range(SIZE)]


def multiply(left, right):
    columns = list(zip(*right))
    return [[sum(x * y for x, y in zip(row, column)) for column in columns] for row in left]


def diagonal(vector):
    return [[(-1 if (vector >> i) & 1 else 1) if i == j else 0 for j in range(SIZE)]
            for i in range(SIZE)]


def forward_rotation(weights, row_signs, column_signs):
    """H * D_r * W * D_c * H."""
    product = multiply(HADAMARD, diagonal(row_signs))
    product = multiply(product, weights)
    product = multiply(product, diagonal(column_signs))
    return multiply(product, HADAMARD)


def reference_bf16(scaled, e):
    # Round the float64 pattern to 7 fraction bits, carry runs into the exponent
    value = math.ldexp(scaled, e - 6)
    if value == 0:
        return 0
    bits = struct.unpack("<Q", struct.pack("<d", value))[0]
    sign = (bits >> 63) << 15
    magnitude = bits & ((1 << 63) - 1)
    odd = (magnitude >> 45) & 1
    rounded = (magnitude + (1 << 44) - 1 + odd) >> 45
    exponent = (rounded >> 7) - 1023 + 127
    if exponent >= 255:
        return sign | 0x7F80
    if exponent <= 0:
        return sign
    return sign | (exponent << 7) | (rounded & 0x7F)


def bf16_scaled(weights):
    """Exact integers S and a power k with weight = S * 2^k, or None for infinity."""
    nonzero = [w for row in weights for w in row if w & 0x7FFF]
    if any((w >> 7) & 0xFF == 0xFF for w in nonzero):
        return None
    lowest = min((w >> 7) & 0xFF for w in nonzero)
    scaled = []
    for row in weights:
        out = []
        for w in row:
            exponent = (w >> 7) & 0xFF
            if exponent == 0:
                out.append(0)
                continue
            magnitude = (0x80 | (w & 0x7F)) << (exponent - lowest)
            out.append(-magnitude if w & 0x8000 else magnitude)
        scaled.append(out)
    return scaled, lowest - 127 - 7


def words_with(assignments):
    words = [0] * model.WORDS_PER_BLOCK
    for lane, sequence_set, index, code in assignments:
        words[64 * sequence_set + index // 4] |= code << (8 * lane + 2 * (index % 4))
    return words


# ----------------------------------------------------------------------------
# Hash and lanes
# ----------------------------------------------------------------------------

class HashTest(unittest.TestCase):

    def test_state_zero(self):
        x = (0 * model.HASH_MULTIPLIER + model.HASH_INCREMENT) % (1 << 32)
        self.assertEqual(x, 76625530)
        self.assertEqual(x, 0x0491367A)
        self.assertEqual(0x04 + 0x91 + 0x36 + 0x7A, 325)
        self.assertEqual(model.hash_value(0), 325 - 510)
        self.assertEqual(model.hash_value(0), -185)

    def test_state_one(self):
        # 34038481 + 76625530 = 110664011 = 0x0698994B
        self.assertEqual(0x06 + 0x98 + 0x99 + 0x4B, 386)
        self.assertEqual(model.hash_value(1), -124)

    def test_every_state(self):
        for state in range(1 << 16):
            value = model.hash_value(state)
            self.assertEqual(value, reference_hash(state))
            self.assertTrue(-510 <= value <= 510)


class LaneTest(unittest.TestCase):

    def test_tail_biting_seed_set0(self):
        # Code 255 of lane 0, set 0 is 1, every other code is 0
        values = model.decode_values(words_with([(0, 0, 255, 1)]))
        expected = [[model.hash_value(0)] * SIZE for _ in range(SIZE)]
        expected[0][0] = model.hash_value(0x0004)
        expected[0][1] = model.hash_value(0x0010)
        expected[0][2] = model.hash_value(0x0040)
        expected[0][3] = model.hash_value(0x0100)
        expected[0][4] = model.hash_value(0x0400)
        expected[0][5] = model.hash_value(0x1000)
        expected[0][6] = model.hash_value(0x4000)
        expected[31][7] = model.hash_value(0x0001)
        self.assertEqual(values, expected)

    def test_tail_biting_seed_set1(self):
        # Code 249 of lane 5, set 1 is 2: it reaches bits [15:14] at code 0
        values = model.decode_values(words_with([(5, 1, 249, 2)]))
        self.assertEqual(values[63][41], model.hash_value(0x0002))
        self.assertEqual(values[63][47], model.hash_value(0x2000))
        self.assertEqual(values[32][40], model.hash_value(0x8000))
        self.assertEqual(values[32][41], model.hash_value(0x0000))
        changed = sum(1 for row in values for v in row if v != model.hash_value(0))
        self.assertEqual(changed, 8)

    def test_lane_mapping(self):
        rng = model.SplitMix64(11)
        for _ in range(3):
            words = [rng.bits(64) for _ in range(model.WORDS_PER_BLOCK)]
            self.assertEqual(model.decode_values(words), reference_values(words))


# ----------------------------------------------------------------------------
# Rotation
# ----------------------------------------------------------------------------

class RotationTest(unittest.TestCase):

    def setUp(self):
        rng = model.SplitMix64(21)
        self.words = [rng.bits(64) for _ in range(model.WORDS_PER_BLOCK)]
        self.row_signs = rng.bits(64)
        self.column_signs = rng.bits(64)
        self.values = reference_values(self.words)

    def test_forward_rotation_exact(self):
        scaled = model.rotate(self.values, self.row_signs, self.column_signs)
        back = forward_rotation(scaled, self.row_signs, self.column_signs)
        expected = [[4096 * v for v in row] for row in self.values]
        self.assertEqual(back, expected)

    def test_forward_rotation_bf16(self):
        e = -9
        weights = model.decode_block(self.words, e, self.row_signs, self.column_signs)
        scaled, power = bf16_scaled(weights)
        back = forward_rotation(scaled, self.row_signs, self.column_signs)

        # Target 2^(e-6) * 4096 * C in units of 2^power
        shift = e + 6 - power
        self.assertGreaterEqual(shift, 0)
        target = [[v << shift for v in row] for row in self.values]

        # Each weight is off by at most 2^-8 of itself
        bound = sum(abs(s) for row in scaled for s in row)
        worst = max(abs(b - t) for b_row, t_row in zip(back, target)
                    for b, t in zip(b_row, t_row))
        self.assertLessEqual(256 * worst, bound)

        recovered = sum(1 for b_row, v_row in zip(back, self.values)
                        for b, v in zip(b_row, v_row) if round(b / (1 << shift)) == v)
        self.assertGreater(recovered, 0.75 * SIZE * SIZE)

    def test_sign_placement(self):
        plain = model.rotate(self.values, 0, 0)
        rows = model.rotate(self.values, 1 << 5, 0)
        columns = model.rotate(self.values, 0, 1 << 9)
        for r in range(SIZE):
            for c in range(SIZE):
                self.assertEqual(rows[r][c], -plain[r][c] if r == 5 else plain[r][c])
                self.assertEqual(columns[r][c], -plain[r][c] if c == 9 else plain[r][c])

    def test_equal_values(self):
        # All-zero bitstream: every state is 0, so C is constant and only W[0][0] is set
        words = [0] * model.WORDS_PER_BLOCK
        self.assertEqual(model.decode_values(words), [[-185] * SIZE for _ in range(SIZE)])
        weights = model.decode_block(words, 0, 0, 0)
        self.assertEqual(weights[0][0], 0xC639)
        self.assertEqual(sum(1 for row in weights for w in row if w), 1)
        self.assertEqual(model.decode_block(words, 0, 1, 0)[0][0], 0x4639)
        self.assertEqual(model.decode_block(words, 0, 1, 1)[0][0], 0xC639)

        # All-one bitstream: state 0xFFFF everywhere
        words = [(1 << 64) - 1] * model.WORDS_PER_BLOCK
        value = reference_hash(0xFFFF)
        scaled = model.rotate(model.decode_values(words), 0, 0)
        self.assertEqual(scaled[0][0], 4096 * value)
        self.assertEqual(sum(1 for row in scaled for u in row if u), 1)

    def test_largest_values_fit(self):
        values = [[510] * SIZE for _ in range(SIZE)]
        scaled = model.rotate(values, 0, 0)
        self.assertEqual(scaled[0][0], 64 * 64 * 510)

    def test_range_checks(self):
        values = [[0] * SIZE for _ in range(SIZE)]
        values[3][3] = 511
        with self.assertRaises(model.ModelError):
            model.rotate(values, 0, 0)
        model.check_range([-32768, 32767], model.ROW_PASS_LIMIT, "row pass")
        with self.assertRaises(model.ModelError):
            model.check_range([32768], model.ROW_PASS_LIMIT, "row pass")
        model.check_range([-(1 << 21), (1 << 21) - 1], model.COLUMN_PASS_LIMIT, "column pass")
        with self.assertRaises(model.ModelError):
            model.check_range([1 << 21], model.COLUMN_PASS_LIMIT, "column pass")


# ----------------------------------------------------------------------------
# BF16 conversion
# ----------------------------------------------------------------------------

class BF16Test(unittest.TestCase):

    def test_exact_values(self):
        self.assertEqual(model.to_bf16(0, 6), 0x0000)
        self.assertEqual(model.to_bf16(0, -128), 0x0000)
        self.assertEqual(model.to_bf16(1, 6), 0x3F80)
        self.assertEqual(model.to_bf16(-1, 6), 0xBF80)
        self.assertEqual(model.to_bf16(386, 6), 0x43C1)
        self.assertEqual(model.to_bf16(1, 5), 0x3F00)

    def test_ties_to_even(self):
        self.assertEqual(model.to_bf16(385, 6), 0x43C0)
        self.assertEqual(model.to_bf16(387, 6), 0x43C2)
        self.assertEqual(model.to_bf16(-387, 6), 0xC3C2)
        self.assertEqual(model.to_bf16(770, 6), 0x4440)
        self.assertEqual(model.to_bf16(771, 6), 0x4441)
        self.assertEqual(model.to_bf16(774, 6), 0x4442)

    def test_carry_out(self):
        self.assertEqual(model.to_bf16(511, 6), 0x4400)
        self.assertEqual(model.to_bf16(-511, 6), 0xC400)
        self.assertEqual(model.to_bf16((1 << 21) - 1, 6), 0x4A00)

    def test_overflow(self):
        self.assertEqual(model.to_bf16(1 << 20, 113), 0x7F00)
        self.assertEqual(model.to_bf16(1 << 20, 114), 0x7F80)
        self.assertEqual(model.to_bf16(-(1 << 20), 114), 0xFF80)
        self.assertEqual(model.to_bf16((1 << 21) - (1 << 13), 113), 0x7F7F)
        self.assertEqual(model.to_bf16((1 << 21) - 1, 113), 0x7F80)
        self.assertEqual(model.to_bf16(-((1 << 21) - 1), 113), 0xFF80)

    def test_underflow(self):
        self.assertEqual(model.to_bf16(1, -120), 0x0080)
        self.assertEqual(model.to_bf16(1, -121), 0x0000)
        self.assertEqual(model.to_bf16(-1, -121), 0x8000)
        self.assertEqual(model.to_bf16(255, -128), 0x0000)
        self.assertEqual(model.to_bf16(-255, -128), 0x8000)
        self.assertEqual(model.to_bf16(256, -128), 0x0080)

        # Below the 8-bit range of e: rounding lifts the exponent from 0 to 1
        self.assertEqual(model.to_bf16(511, -129), 0x0080)
        self.assertEqual(model.to_bf16(510, -129), 0x0000)

    def test_against_float(self):
        rng = model.SplitMix64(31)
        samples = [0, 1, -1, 255, 256, 385, 511, (1 << 21) - 1, -(1 << 21)]
        samples += [rng.between(-(1 << 21), (1 << 21) - 1) for _ in range(300)]
        samples += [rng.between(-4096, 4096) for _ in range(100)]
        for e in range(-128, 128):
            for scaled in samples:
                self.assertEqual(model.to_bf16(scaled, e), reference_bf16(scaled, e),
                                 "U %d e %d" % (scaled, e))


# ----------------------------------------------------------------------------
# Output segments
# ----------------------------------------------------------------------------

class SegmentTest(unittest.TestCase):

    def test_order(self):
        weights = [[(64 * r + c) & 0xFFFF for c in range(SIZE)] for r in range(SIZE)]
        segments = model.block_segments(weights)
        self.assertEqual(len(segments), 512)

        k = 0
        for m in range(8):
            for g in range(2):
                for p in range(2):
                    for t in range(8):
                        for q in range(2):
                            column = 8 * (4 * g + 2 * p + q) + m
                            last, data = segments[k]
                            self.assertEqual(last, 1 if k == 511 else 0)
                            for a in range(8):
                                value = (data >> (16 * a)) & 0xFFFF
                                self.assertEqual(value, weights[8 * t + a][column])
                            k += 1


# ----------------------------------------------------------------------------
# Stream and slice words
# ----------------------------------------------------------------------------

class StreamTest(unittest.TestCase):

    def setUp(self):
        self.rng = model.SplitMix64(41)

    def words(self):
        return [self.rng.bits(64) for _ in range(model.WORDS_PER_BLOCK)]

    def vectors(self):
        return [self.rng.bits(64) for _ in range(4)]

    def run_slice(self, dest, beats):
        beats_by_slice = [[] for _ in range(model.SLICES)]
        beats_by_slice[dest] = beats
        segments, errors, blocks = model.run_cluster(beats_by_slice)
        return segments[dest], errors[dest], blocks[dest]

    def expected(self, words, e, row_signs, column_signs):
        return model.block_segments(model.decode_block(words, e, row_signs, column_signs))

    def test_sign_packet_after_commit(self):
        old = self.vectors()
        new = self.vectors()
        words = self.words()
        beats = model.sign_packet(2, 3, old)
        beats += model.block_packet(2, -3, 5, 4, words)
        beats += model.sign_packet(2, 3, new)
        segments, errors, _ = self.run_slice(2, beats)

        self.assertEqual(segments, self.expected(words, -3, old[2], old[1]))
        self.assertNotEqual(segments, self.expected(words, -3, new[2], new[1]))
        self.assertFalse(errors["packet"] or errors["invalid_type"])

    def test_later_block_uses_new_vectors(self):
        old = self.vectors()
        new = self.vectors()
        words = self.words()
        beats = model.sign_packet(2, 3, old)
        beats += model.block_packet(2, -3, 5, 6, words)
        beats += model.sign_packet(2, 3, new)
        beats += model.block_packet(2, -3, 5, 6, words)
        segments, _, _ = self.run_slice(2, beats)
        self.assertEqual(segments[:512], self.expected(words, -3, old[2], old[3]))
        self.assertEqual(segments[512:], self.expected(words, -3, new[2], new[3]))

    def test_wrong_data_beat_count(self):
        good = self.words()
        beats = model.sign_packet(3, 8, self.vectors())
        beats += model.block_packet(3, 0, 8, 9, self.words(), data_beats=31)
        beats += model.block_packet(3, 0, 8, 9, self.words(), data_beats=33,
                                    extra_words=self.words()[:4])
        self.assertEqual(len(beats), 2 + 32 + 34)
        beats += model.block_packet(3, 2, 8, 9, good)
        segments, errors, blocks = self.run_slice(3, beats)

        self.assertEqual(len(blocks), 1)
        self.assertEqual(blocks[0]["words"], good)
        self.assertTrue(errors["packet"])
        self.assertFalse(errors["invalid_type"])

    def test_short_packet_then_good_block(self):
        # Without the abort the good block would land at fill address 124
        vectors = self.vectors()
        good = self.words()
        beats = model.sign_packet(3, 8, vectors)
        beats += model.block_packet(3, 0, 8, 9, self.words(), data_beats=31)
        beats += model.block_packet(3, 2, 8, 9, good)
        segments, _, _ = self.run_slice(3, beats)
        self.assertEqual(segments, self.expected(good, 2, vectors[0], vectors[1]))

    def test_invalid_type(self):
        vectors = self.vectors()
        good = self.words()
        beats = model.invalid_packet(4, 0, [self.rng.bits(256) for _ in range(32)])
        beats += model.sign_packet(4, 40, vectors)
        beats += model.invalid_packet(4, 0xF, [])
        beats += model.block_packet(4, 4, 41, 43, good)
        segments, errors, _ = self.run_slice(4, beats)
        self.assertEqual(segments, self.expected(good, 4, vectors[1], vectors[3]))
        self.assertTrue(errors["invalid_type"])
        self.assertFalse(errors["packet"])

    def test_sign_index_wraps(self):
        vectors = self.vectors()
        words = self.words()
        beats = model.sign_packet(1, 126, vectors)
        beats += model.block_packet(1, 0, 127, 1, words)
        segments, _, _ = self.run_slice(1, beats)
        self.assertEqual(segments, self.expected(words, 0, vectors[1], vectors[3]))

    def test_descriptor_fields(self):
        vectors = self.vectors()
        beats = model.sign_packet(0, 0, vectors)
        beats += model.block_packet(0, -128, 2, 3, self.words(), upper=(1 << 192) - 1)
        header = beats[2][2]
        self.assertEqual(header & ((1 << 64) - 1), 0x03028001)
        _, _, blocks = self.run_slice(0, beats)
        self.assertEqual(blocks[0]["e"], -128)
        self.assertEqual(blocks[0]["row_signs"], vectors[2])
        self.assertEqual(blocks[0]["column_signs"], vectors[3])

    def test_unwritten_vector(self):
        beats = model.sign_packet(0, 0, self.vectors())
        beats += model.block_packet(0, 0, 0, 9, self.words())
        with self.assertRaises(model.ModelError):
            self.run_slice(0, beats)

    def test_beat_layout(self):
        words = list(range(1, 129))
        beats = model.block_packet(6, 1, 0, 0, words)
        self.assertEqual(len(beats), 33)
        self.assertEqual([beat[0] for beat in beats], [0] * 32 + [1])
        self.assertEqual(beats[1][2], (4 << 192) | (3 << 128) | (2 << 64) | 1)
        line = model.format_beat(beats[32])
        self.assertEqual(len(line), 65)
        self.assertEqual(line[0], "e")


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

class CaseTest(unittest.TestCase):

    def test_cases_reproduce(self):
        self.assertTrue(os.path.isdir(CASES), "no cases in %s; run %s" % (CASES, model.GENERATOR_COMMAND))
        with tempfile.TemporaryDirectory() as scratch:
            model.write_cases(scratch, quiet=True)
            names = sorted(os.listdir(scratch))
            self.assertEqual(names, sorted(["workload", "smoke", "sign_reuse", "malformed",
                                            "every_slice_back_to_back"]))
            for name in names:
                for file_name in ("beats.hex", "segments.hex", "counts.hex", "case.txt"):
                    with open(os.path.join(scratch, name, file_name), "rb") as handle:
                        fresh = handle.read().splitlines()
                    with open(os.path.join(CASES, name, file_name), "rb") as handle:
                        committed = handle.read().splitlines()
                    self.assertEqual(len(fresh), len(committed), "%s/%s length" % (name, file_name))
                    for number, (a, b) in enumerate(zip(fresh, committed), 1):
                        if a != b:
                            self.fail("%s/%s line %d differs" % (name, file_name, number))

    def test_cases_read_back(self):
        self.assertTrue(os.path.isdir(CASES), "no cases in %s" % CASES)
        total = 0
        for name in sorted(os.listdir(CASES)):
            directory = os.path.join(CASES, name)
            beats_by_slice, segments_by_slice = model.read_case(directory)
            expected = model.run_cluster(beats_by_slice)[0]
            for dest in range(model.SLICES):
                self.assertEqual(len(expected[dest]), len(segments_by_slice[dest]))
                for number, (a, b) in enumerate(zip(expected[dest], segments_by_slice[dest])):
                    if a != b:
                        self.fail("%s slice %d segment %d differs" % (name, dest, number))
            total += sum(os.path.getsize(os.path.join(directory, f)) for f in os.listdir(directory))
        self.assertLess(total, 5 * 1024 * 1024)

    def test_workload_ranges(self):
        _, _, beats_by_slice = model.case_workload()
        segments_by_slice, _, blocks_by_slice = model.run_cluster(beats_by_slice)
        self.assertEqual([len(s) for s in segments_by_slice], [2048] * model.SLICES)
        classes = model.bf16_classes(blocks_by_slice)
        self.assertGreater(classes["overflow"], 0)
        self.assertGreater(classes["underflow"], 0)
        self.assertGreater(classes["normal"], 0.9 * sum(classes.values()))

    def test_sign_reuse_sensitive(self):
        # A and B would change if they took the rewritten vectors
        _, _, beats_by_slice = model.case_sign_reuse()
        segments, _, blocks = model.run_cluster(beats_by_slice)
        first, second, third = blocks[2]
        self.assertEqual(second["words"], third["words"])
        self.assertNotEqual(segments[2][512:1024], segments[2][1024:])
        for number, block in enumerate((first, second)):
            changed = model.block_segments(model.decode_block(
                block["words"], block["e"], third["row_signs"], third["column_signs"]))
            self.assertNotEqual(segments[2][512 * number:512 * (number + 1)], changed)

    def test_malformed_outputs(self):
        _, _, beats_by_slice = model.case_malformed()
        segments, errors, blocks = model.run_cluster(beats_by_slice)
        self.assertEqual([len(s) for s in segments], [0, 0, 0, 512, 512, 0, 0, 0])
        self.assertTrue(errors[3]["packet"])
        self.assertTrue(errors[4]["invalid_type"])


if __name__ == "__main__":
    unittest.main()
