import os
import subprocess
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tcc_model import (accumulate, column_pass, float_render, frame_words, index_of, lane_results, output_index,
                       pack_term, render, row_pass, spectrum_bank, twiddle, unpack_frame, unpack_term,
                       word_of_index)

MODEL = os.path.dirname(os.path.abspath(__file__))

# float agreement on random spectra whose magnitude stays below 32767, in column pass units
FLOAT_BOUND = 64


def spectrum_with(values):
    re = np.zeros(1024, dtype=np.int64)
    im = np.zeros(1024, dtype=np.int64)
    for k, value in values.items():
        re[k] = value.real
        im[k] = value.imag
    return re, im


class OutputIndex(unittest.TestCase):
    def test_axes_do_not_borrow(self):
        self.assertEqual(int(output_index(32, 1)), 63)
        self.assertEqual(int(output_index(0, 33)), 1023)
        self.assertEqual(int(output_index(index_of(2, 3), index_of(30, 29))), index_of(4, 6))
        self.assertEqual(int(output_index(index_of(5, 2), index_of(5, 2))), 0)

    def test_bank_hash(self):
        self.assertEqual(word_of_index(index_of(5, 3)), 16 * 3 + 2)
        self.assertEqual(spectrum_bank(16 * 3 + 2), 1)
        self.assertEqual(spectrum_bank(16 * 9 + 14), 6 ^ 1)


class Lane(unittest.TestCase):
    def test_two_term_group_by_hand(self):
        a1, b1 = index_of(1, 2), index_of(0, 0)
        a2, b2 = index_of(3, 1), index_of(5, 0)
        re, im = spectrum_with({a1: 3 + 4j, b1: 1 - 2j, a2: -7 + 0j, b2: 2 + 5j})
        terms = [pack_term(a1, b1, 2, -3, 0), pack_term(a2, b2, 100, 1, 1)]
        results = lane_results(terms, re, im, 2, 2)
        # (3+4i)(1+2i)(2-3i) = 20+35i, (-7)(2-5i)(100+i) = -1435+3486i
        self.assertEqual(results, [(index_of(30, 1), -354, 880, -1415, 3521)])

    def test_group_restarts_and_tail_is_dropped(self):
        a, b = index_of(1, 0), index_of(0, 0)
        re, im = spectrum_with({a: 10 + 0j, b: 10 + 0j})
        terms = [pack_term(a, b, 1, 0, 1), pack_term(a, b, 2, 0, 1), pack_term(a, b, 5, 0, 0)]
        results = lane_results(terms, re, im, 0, 3)
        self.assertEqual([r[1] for r in results], [100, 200])

    def test_saturation(self):
        a, b = index_of(0, 0), index_of(0, 0)
        re, im = spectrum_with({a: 2047 + 2047j})
        terms = [pack_term(a, b, 32767, -32768, 1)]
        exact = 2 * 2047 * 2047
        results = lane_results(terms, re, im, 4, 1)
        self.assertEqual(results[0][3], 32767 * exact)
        self.assertEqual(results[0][4], -32768 * exact)
        self.assertEqual(results[0][1:3], (32767, -32768))
        results = lane_results(terms, re, im, 31, 1)
        self.assertEqual(results[0][1:3], ((32767 * exact) >> 31, (-32768 * exact) >> 31))

    def test_exact_against_integers(self):
        rng = np.random.default_rng(11)
        re = rng.integers(-2048, 2048, 1024)
        im = rng.integers(-2048, 2048, 1024)
        terms = []
        sums = []
        total = 0
        for n in range(200):
            a, b = (int(x) for x in rng.integers(0, 1024, 2))
            tr, ti = (int(x) for x in rng.integers(-32768, 32768, 2))
            last = n % 7 == 6 or n == 199
            terms.append(pack_term(a, b, tr, ti, last))
            total += complex(tr, ti) * complex(int(re[a]), int(im[a])) * complex(int(re[b]), -int(im[b]))
            if last:
                sums.append(total)
                total = 0
        results = lane_results(terms, re, im, 20, 200)
        self.assertEqual(len(results), len(sums))
        for result, exact in zip(results, sums):
            self.assertEqual(complex(result[3], result[4]), exact)
            self.assertEqual(result[1], max(-32768, min(32767, result[3] >> 20)))
            self.assertEqual(result[2], max(-32768, min(32767, result[4] >> 20)))


class Accumulation(unittest.TestCase):
    def test_modulo_wrap(self):
        re, im = accumulate([[(39, 30000, -30000, 0, 0)], [(39, 30000, -30000, 0, 0)]])
        self.assertEqual((int(re[39]), int(im[39])), (-5536, 5536))

    def test_order_is_free(self):
        parts = [(69, 30000, 0, 0, 0), (69, 10000, 0, 0, 0), (69, -20000, 0, 0, 0)]
        for order in ([0, 1, 2], [2, 0, 1], [1, 2, 0]):
            re, _ = accumulate([[parts[i]] for i in order])
            self.assertEqual(int(re[69]), 20000)


class Transform(unittest.TestCase):
    def test_twiddles(self):
        self.assertEqual(twiddle(0), (16384, 0))
        self.assertEqual(twiddle(8), (0, 16384))
        self.assertEqual(twiddle(4), (11585, 11585))
        self.assertEqual(twiddle(2), (15137, 6270))
        self.assertEqual(twiddle(15), (-16069, 3196))

    def test_constant_image(self):
        # 32001 / 32 is not whole, so each stage's floor shows
        re, im = spectrum_with({0: 32001 + 0j})
        pixels, _, _, column = render(re, im, 0, 4)
        self.assertTrue(np.all(column == 1000))
        self.assertTrue(np.all(pixels == 1000))

    def test_float_agreement(self):
        rng = np.random.default_rng(3)
        worst = 0
        for _ in range(40):
            band = int(rng.integers(0, 17))
            re = rng.integers(-20000, 20001, 1024)
            im = rng.integers(-20000, 20001, 1024)
            _, _, _, column = render(re, im, band, 0)
            worst = max(worst, float(np.abs(column - float_render(re, im, band, 0)).max()))
        self.assertLess(worst, FLOAT_BOUND)

    def test_band_rows_ignored(self):
        re, im = spectrum_with({32 * 11 + 3: 20000 + 0j, 32 * 21: 5000 + 0j})
        pixels, _, _, column = render(re, im, 10, 0)
        self.assertTrue(np.all(column == 0))
        row_re, row_im, _ = row_pass(re, im, 10)
        self.assertEqual(int(row_re[11, 3]), 20000)
        pixels, column = column_pass(row_re, row_im, 11, 0)
        self.assertGreater(int(np.abs(column).max()), 0)

    def test_row_saturation_and_pixel_clamp(self):
        # quarter turns of 32767(1 + i) that line up at x = 1 exceed 16 bits there
        values = {}
        for u in range(32):
            turns = [(1 + 1j) * 1j ** s * np.exp(2j * np.pi * u / 32) for s in range(4)]
            best = max(range(4), key=lambda s: turns[s].real)
            values[u] = 32767 * (1 + 1j) * 1j ** best
        re, im = spectrum_with({u: complex(round(c.real), round(c.imag)) for u, c in values.items()})
        row_re, row_im, peak = row_pass(re, im, 0)
        self.assertGreater(peak, 32767)
        self.assertEqual(int(row_re[0].max()), 32767)
        pixels, column = column_pass(row_re, row_im, 0, 0)
        self.assertEqual(int(pixels.min()), 0)
        self.assertLess(int(column.min()), 0)
        pixels, column = column_pass(row_re * 0 + 32767, row_im * 0, 16, 0)
        self.assertEqual(int(pixels[0]), 65535)
        pixels, column = column_pass(row_re * 0 + 4000, row_im * 0, 16, 7)
        self.assertEqual(int(pixels[0]), (4000 * 32 << 4) >> 7)


class Formats(unittest.TestCase):
    def test_frame_round_trip(self):
        rng = np.random.default_rng(4)
        re = rng.integers(-2048, 2048, 1024)
        im = rng.integers(-2048, 2048, 1024)
        words = frame_words(re, im, 7)
        self.assertEqual(len(words), 385)
        self.assertEqual(words[0], 0x7CC1_0180_0000_0007)
        back_re, back_im = unpack_frame(words)
        self.assertTrue(np.array_equal(back_re, re))
        self.assertTrue(np.array_equal(back_im, im))
        self.assertEqual(words[1] & 0xFFFFFF, (int(im[0]) & 0xFFF) << 12 | (int(re[0]) & 0xFFF))
        self.assertEqual(words[3] >> 40, (int(im[7]) & 0xFFF) << 12 | (int(re[7]) & 0xFFF))

    def test_term_round_trip(self):
        word = pack_term(1023, 5, -2, 32767, 1)
        self.assertEqual(word >> 53, 0)
        self.assertEqual(unpack_term(word), (1023, 5, -2, 32767, 1))


class Cases(unittest.TestCase):
    def test_cases_regenerate_exactly(self):
        run = subprocess.run([sys.executable, os.path.join(MODEL, "make_cases.py"), "--check"],
                             capture_output=True, text=True, timeout=600)
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)


if __name__ == "__main__":
    unittest.main()
