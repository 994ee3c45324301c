import cmath
import itertools
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import channelizer_model as model  # noqa: E402

# five roundings of at most half an LSB on each component, and the twiddles' own error
FFT_TOLERANCE = 3.5


def scaled_dft(y):
    n = len(y)
    return [sum(complex(*y[t]) * cmath.exp(-2j * cmath.pi * t * k / n) for t in range(n)) / n for k in range(n)]


def distance(bins, reference):
    return max(abs(complex(*got) - want) for got, want in zip(bins, reference))


class FftTest(unittest.TestCase):

    def test_twiddles(self):
        self.assertEqual(model.twiddle(0), (16384, 0))
        self.assertEqual(model.twiddle(4), (11585, -11585))
        self.assertEqual(model.twiddle(8), (0, -16384))
        self.assertEqual(model.twiddle(12), (-11585, -11585))

    def test_impulse(self):
        for value in (32000, -32768, 1000, 7):
            y = [(0, 0)] * 32
            y[0] = (value, -value // 2)
            bins = model.fft32(y)
            self.assertLessEqual(distance(bins, scaled_dft(y)), FFT_TOLERANCE)

    def test_constant(self):
        for value in (20000, -12345, 3):
            y = [(value, 0)] * 32
            bins = model.fft32(y)
            self.assertEqual(bins[0], (value, 0))
            self.assertLessEqual(distance(bins, scaled_dft(y)), FFT_TOLERANCE)

    def test_tone(self):
        y = [(round(16000 * cmath.cos(2 * cmath.pi * 5 * t / 32).real),
              round(16000 * cmath.sin(2 * cmath.pi * 5 * t / 32).real)) for t in range(32)]
        bins = model.fft32(y)
        self.assertLessEqual(abs(bins[5][0] - 16000), FFT_TOLERANCE)
        self.assertLessEqual(distance(bins, scaled_dft(y)), FFT_TOLERANCE)

    def test_random(self):
        rng = random.Random(5)
        for _ in range(20):
            y = [(rng.randint(-16384, 16383), rng.randint(-16384, 16383)) for _ in range(32)]
            self.assertLessEqual(distance(model.fft32(y), scaled_dft(y)), FFT_TOLERANCE)

    def test_saturation(self):
        # a full-scale difference rounds up to 2^15 and must clip, not wrap
        y = [(0, 0)] * 32
        y[0] = (32767, 0)
        y[16] = (-32768, 0)
        stage = model.fft_stage(y, 0)
        self.assertEqual(stage[16], (32767, 0))
        self.assertEqual(model.sat16(-40000), -32768)


class SecdedTest(unittest.TestCase):

    WORDS = [0, (1 << 48) - 1, 0x123456789ABC, 0x800000000001]

    def test_layout(self):
        self.assertEqual(model.secded_encode(0), 0)
        # data bit 0 sits at position 3, which has check bits 0 and 1 set
        self.assertEqual(model.secded_encode(1), (1 << 2) | (1 << 0) | (1 << 1) | (1 << 54))
        self.assertEqual(model.data_bit_to_codeword_bit(0), 2)
        self.assertEqual(model.data_bit_to_codeword_bit(47), 53)

    def test_clean(self):
        for data in self.WORDS:
            self.assertEqual(model.secded_decode(model.secded_encode(data)), (data, "ok"))

    def test_every_single_flip(self):
        rng = random.Random(11)
        for data in self.WORDS + [rng.getrandbits(48) for _ in range(8)]:
            code = model.secded_encode(data)
            for bit in range(model.CODEWORD_BITS):
                self.assertEqual(model.secded_decode(code ^ (1 << bit)), (data, "single"), bit)

    def test_double_flips(self):
        rng = random.Random(12)
        for data in self.WORDS[:2] + [rng.getrandbits(48)]:
            code = model.secded_encode(data)
            for first, second in itertools.combinations(range(model.CODEWORD_BITS), 2):
                flipped = code ^ (1 << first) ^ (1 << second)
                got, status = model.secded_decode(flipped)
                self.assertEqual(status, "double", (first, second))
                self.assertEqual(got, model.secded_extract(flipped))


class FilterTest(unittest.TestCase):

    def test_one_hot_delay(self):
        taps = model.read_taps()
        rng = random.Random(3)
        frames = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(32)] for _ in range(12)]
        for delay in range(taps):
            h = [[0] * 32 for _ in range(taps)]
            for branch in range(32):
                h[delay][branch] = -2048
            words = model.coefficients_to_words(h, taps)
            self.assertEqual(model.words_to_coefficients(words, taps), h)
            for f in range(len(frames)):
                history = [frames[(f - age) % len(frames)] for age in range(taps)]
                y = model.polyphase(history, h, taps)
                want = [(-i, -q) for i, q in frames[(f - delay) % len(frames)]]
                self.assertEqual(y, want)

    def test_rounding(self):
        taps = model.read_taps()
        h = [[0] * 32 for _ in range(taps)]
        h[0][0] = 1024
        history = [[(0, 0)] * 32 for _ in range(taps)]
        for x, want in ((1, 1), (-1, 0), (3, 2), (-3, -1), (2047, 1024), (-2048, -1024)):
            history[0][0] = (x, x)
            self.assertEqual(model.polyphase(history, h, taps)[0], (want, want))

    def test_taps_from_package(self):
        self.assertIn(model.read_taps(), (6, 8))


if __name__ == "__main__":
    unittest.main()
