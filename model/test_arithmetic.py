# Arithmetic self-tests

import random
import unittest
from fractions import Fraction

from dbf_model import (
    cascade, complex_product, beam_output, round_field, wrap_field,
    pack_samples, unpack_samples, pack_weight_word, unpack_weight_word,
    pack_lanes, unpack_lanes, weight_address, ELEMENTS,
)


def single_element(element, sample, weight):
    samples = [(0, 0)] * ELEMENTS
    weights = [(0, 0)] * ELEMENTS
    samples[element] = sample
    weights[element] = weight
    return samples, weights


class ComplexProduct(unittest.TestCase):

    def test_hand_worked(self):
        # (3 - 2j)(4 + 5j) = 12 + 15j - 8j + 10 = 22 + 7j
        self.assertEqual(complex_product((3, -2), (4, 5)), (22, 7))
        self.assertEqual(complex_product((1, 0), (0, 1)), (0, 1))
        self.assertEqual(complex_product((0, 1), (0, 1)), (-1, 0))

    def test_most_negative(self):
        self.assertEqual(complex_product((-128, -128), (-128, -128)), (0, 32768))
        self.assertEqual(complex_product((-128, 0), (-128, 0)), (16384, 0))
        self.assertEqual(complex_product((-128, -128), (-128, 127)), (32640, 128))
        self.assertEqual(complex_product((-128, 127), (127, -128)), (0, 32513))

    def test_range_fits_17_bits(self):
        corners = [-128, -127, -1, 0, 1, 127]
        for xi in corners:
            for xq in corners:
                for wi in corners:
                    for wq in corners:
                        product_i, product_q = complex_product((xi, xq), (wi, wq))
                        self.assertEqual(product_i, xi * wi - xq * wq)
                        self.assertEqual(product_q, xi * wq + xq * wi)
                        self.assertTrue(-32640 <= product_i <= 32640)
                        self.assertTrue(-32512 <= product_q <= 32768)


class Cascade(unittest.TestCase):

    def test_one_element_one_beam(self):
        samples, weights = single_element(5, (3, -2), (4, 5))
        sums = cascade(samples, weights, (100, -50))
        self.assertEqual(sums, [(100, -50), (122, -43), (122, -43), (122, -43)])

    def test_each_tile_adds_its_own_elements(self):
        samples = [(1, 0)] * ELEMENTS
        weights = [(element + 1, 0) for element in range(ELEMENTS)]
        sums = cascade(samples, weights)
        self.assertEqual([value_i for value_i, _ in sums], [10, 36, 78, 136])

    def test_full_scale_sum(self):
        samples = [(-128, -128)] * ELEMENTS
        weights = [(-128, -128)] * ELEMENTS
        self.assertEqual(cascade(samples, weights)[-1], (0, 16 * 32768))

    def test_24_bit_wrap(self):
        samples = [(-128, -128)] * ELEMENTS
        weights = [(-128, -128)] * ELEMENTS
        value = cascade(samples, weights, (0x7FFFFF, 0x7FFFFF))[-1]
        self.assertEqual(value, (0x7FFFFF, wrap_field(0x7FFFFF + 0x80000)))
        self.assertEqual(value[1], -0x780001)
        value = cascade(samples, weights, (-0x800000, -0x800000))[-1]
        self.assertEqual(value, (-0x800000, -0x780000))

    def test_upstream_as_unsigned_field(self):
        samples, weights = single_element(0, (1, 0), (1, 0))
        self.assertEqual(cascade(samples, weights, (0xFFFFFF, 0))[-1], (0, 0))

    def test_first_ignores_upstream(self):
        samples, weights = single_element(15, (7, 0), (0, -3))
        self.assertEqual(beam_output(samples, weights, (555, 666), first=True), (0, -21))
        self.assertEqual(beam_output(samples, weights, (555, 666)), (555, 645))


class Rounding(unittest.TestCase):

    def test_ties_and_neighbours(self):
        cases = [
            (0, 0), (127, 0), (128, 0), (129, 1),
            (383, 1), (384, 2), (385, 2),
            (639, 2), (640, 2), (641, 3),
            (-127, 0), (-128, 0), (-129, -1),
            (-383, -1), (-384, -2), (-385, -2),
            (-639, -2), (-640, -2), (-641, -3),
            (256, 1), (-256, -1),
        ]
        for value, expected in cases:
            with self.subTest(value=value):
                self.assertEqual(round_field(value), expected)

    def test_saturation(self):
        cases = [
            (2047 * 256, 2047), (2047 * 256 + 127, 2047),
            (2047 * 256 + 128, 2047), (2048 * 256, 2047), (0x7FFFFF, 2047),
            (-2048 * 256, -2048), (-2048 * 256 - 128, -2048),
            (-2048 * 256 - 129, -2048), (-2049 * 256, -2048), (-0x800000, -2048),
            (2046 * 256 + 128, 2046), (2046 * 256 + 129, 2047),
        ]
        for value, expected in cases:
            with self.subTest(value=value):
                self.assertEqual(round_field(value), expected)

    def test_against_fraction_rounding(self):
        # Check against Python's own half-to-even rounding on exact fractions
        rng = random.Random(7)
        values = list(range(-3000, 3000))
        values += list(range(2046 * 256, 2049 * 256)) + list(range(-2050 * 256, -2047 * 256))
        values += [rng.getrandbits(24) - (1 << 23) for _ in range(20000)]
        for value in values:
            expected = min(max(round(Fraction(value, 256)), -2048), 2047)
            self.assertEqual(round_field(value), expected, value)

    def test_last_output(self):
        samples, weights = single_element(2, (-128, -128), (-128, -128))
        self.assertEqual(beam_output(samples, weights, (384, 0), last=True), (2, 128))
        samples, weights = single_element(2, (0, 0), (0, 0))
        self.assertEqual(beam_output(samples, weights, (640, -640), last=True), (2, -2))
        self.assertEqual(beam_output(samples, weights, (1, 2), first=True, last=True), (0, 0))


class Packing(unittest.TestCase):

    def test_samples(self):
        samples = [(element - 8, 7 - element) for element in range(ELEMENTS)]
        data = pack_samples(samples)
        self.assertEqual(data & 0xFFFF, 0x07F8)
        self.assertEqual(unpack_samples(data), samples)

    def test_weight_word(self):
        word = pack_weight_word((-128, 1), (2, -1))
        self.assertEqual(word, 0xFF020180)
        self.assertEqual(unpack_weight_word(word), ((-128, 1), (2, -1)))

    def test_weight_address(self):
        self.assertEqual(weight_address(0, 0, 0), 0x1000)
        self.assertEqual(weight_address(15, 15, 7), 0x17FF)
        self.assertEqual(weight_address(1, 2, 3), 0x1000 | 1 << 7 | 2 << 3 | 3)

    def test_lanes(self):
        data = pack_lanes([(-1, 2), (-0x800000, 0x7FFFFF)])
        self.assertEqual(data, 0x7FFFFF_800000_000002_FFFFFF)
        self.assertEqual(unpack_lanes(data), [(-1, 2), (-0x800000, 0x7FFFFF)])
        self.assertEqual(pack_lanes([(-2048, 2047)]), 0x0007FF_FFF800)


if __name__ == "__main__":
    unittest.main()
