#!/usr/bin/env python3
"""Self-test of the reference model and its tables."""

import random
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_tables  # noqa: E402
import gmc_model as model  # noqa: E402
import make_cases  # noqa: E402


def gray(value):
    return (value, value, value)


def uniform_frame(width, height, hdr_value, sdr_value):
    hdr = [[gray(hdr_value)] * width for _ in range(height)]
    sdr = [[gray(sdr_value)] * width for _ in range(height)]
    return hdr, sdr


class Tables(unittest.TestCase):

    def test_widths(self):
        formats = gen_tables.LOG2_FORMATS + gen_tables.EXP2_FORMATS
        tables = (gen_tables.LOG2_C0, gen_tables.LOG2_C1, gen_tables.LOG2_C2,
                  gen_tables.EXP2_C0, gen_tables.EXP2_C1, gen_tables.EXP2_C2)
        expected = {"LOG2_C0": (16, False), "LOG2_C1": (14, False), "LOG2_C2": (12, True),
                    "EXP2_C0": (16, False), "EXP2_C1": (13, False), "EXP2_C2": (10, False)}
        for (name, bits, signed), values in zip(formats, tables):
            self.assertEqual((bits, signed), expected[name], name)
            self.assertEqual(len(values), 32, name)
            low = -(1 << (bits - 1)) if signed else 0
            high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
            for index, value in enumerate(values):
                self.assertTrue(low <= value <= high, f"{name}[{index}] = {value}")

    def test_fit_check_rejects_overflow(self):
        with self.assertRaises(ValueError):
            gen_tables.check_fit(([0] * 31 + [1 << 16],), (("LOG2_C0", 16, False),))
        with self.assertRaises(ValueError):
            gen_tables.check_fit(([-2049],), (("LOG2_C2", 12, True),))

    def test_package_is_current(self):
        package = (ROOT / "rtl" / "gmc_tables_pkg.sv").read_text()
        self.assertEqual(package, gen_tables.package_text(),
                         "rtl/gmc_tables_pkg.sv differs from what model/gen_tables.py writes")

    def test_log2_error(self):
        error, _ = gen_tables.log2_max_error()
        self.assertLess(error, 2.5)

    def test_exp2_error(self):
        error, _ = gen_tables.exp2_max_error()
        self.assertLess(error, 2.5)


class MapCode(unittest.TestCase):

    def assert_methods_agree(self, offset, span):
        recip = model.reciprocal(span)
        self.assertLess(recip, 1 << 32)
        exact = model.map_code_exact(offset, span)
        self.assertEqual(model.map_code_block(offset, span, recip), exact, f"a={offset} D={span}")
        self.assertTrue(0 <= exact <= 255)
        return exact

    def test_midpoint(self):
        self.assertEqual(self.assert_methods_agree(28672, 57344), 128)
        self.assertEqual(model.map_code(-4096, -32768, 24576), 128)

    def test_near_tie(self):
        self.assertEqual(self.assert_methods_agree(157649, 400005), 100)
        # a reciprocal rounded up with 32 fraction bits lands on the wrong side
        rounded_up = -(-(255 << 32) // 400005)
        self.assertEqual((157649 * rounded_up + (1 << 31)) >> 32, 101)

    def test_zero_range(self):
        self.assertEqual(model.map_code(1234, 500, 500), 0)
        self.assertEqual(model.map_code(1234, 600, 500), 0)
        self.assertEqual(model.reciprocal(0), 0)

    def test_clamped_offset(self):
        self.assertEqual(model.map_code(-100000, -1000, 1000), 0)
        self.assertEqual(model.map_code(100000, -1000, 1000), 255)
        self.assertEqual(model.map_code(100000, 0, 1), 255)

    def test_edges(self):
        spans = [1, 2, 3, 255, 256, 510, 511, 57344, 400005, (1 << 19), (1 << 20) - 1]
        for span in spans:
            for offset in {0, 1, span // 2, span // 2 + 1, span - 1, span}:
                if 0 <= offset <= span:
                    self.assert_methods_agree(offset, span)

    def test_small_spans_exhaustive(self):
        for span in range(1, 700):
            recip = model.reciprocal(span)
            for offset in range(span + 1):
                self.assertEqual(model.map_code_block(offset, span, recip),
                                 model.map_code_exact(offset, span), f"a={offset} D={span}")

    def test_random(self):
        rng = random.Random(11)
        for _ in range(100000):
            span = rng.randrange(1, 1 << 20)
            self.assert_methods_agree(rng.randrange(span + 1), span)


class Upsampling(unittest.TestCase):

    def test_left_edge(self):
        expected = {0: (0, 0, 5), 1: (0, 0, 7), 2: (0, 1, 1), 3: (0, 1, 3),
                    4: (0, 1, 5), 5: (0, 1, 7), 6: (1, 2, 1)}
        for position, weights in expected.items():
            self.assertEqual(model.upsample_position(position, 4), weights, f"x={position}")

    def test_right_edge(self):
        self.assertEqual(model.upsample_position(13, 4), (2, 3, 7))
        self.assertEqual(model.upsample_position(14, 4), (3, 3, 1))
        self.assertEqual(model.upsample_position(15, 4), (3, 3, 3))

    def test_single_region(self):
        for position in range(4):
            self.assertEqual(model.upsample_position(position, 1)[:2], (0, 0))

    def test_value(self):
        codes = [[0, 64], [128, 255]]
        self.assertEqual(model.upsample(codes, 2, 2), 7 * 64 + 7 * 128 + 255)
        self.assertEqual(model.upsample([[255]], 0, 0), 16320)


class HandValues(unittest.TestCase):

    def test_luma(self):
        self.assertEqual(model.luma(2048, 2048, 2048), 2080)
        self.assertEqual(model.luma(65535, 0, 0), 13965)
        self.assertEqual(model.luma(0, 0, 0), 32)

    def test_log2(self):
        self.assertEqual(gen_tables.log2_fixed(2048), 720896)
        self.assertEqual(gen_tables.LOG2_C0[16], 38336)
        self.assertEqual(gen_tables.log2_fixed(3072), 759232)
        self.assertEqual(gen_tables.log2_fixed(32), 5 << 16)

    def test_gain(self):
        self.assertEqual(model.gain(4096, 2048), 2048)
        self.assertEqual(model.gain(2048, 4096), -2048)
        self.assertEqual(model.gain(2080, 2080), 0)
        rounding = {-17: -1, -16: 0, 15: 0, 16: 1, 1 << 21: 32767, -(1 << 21): -32768}
        for difference, expected in rounding.items():
            self.assertEqual(model.gain_of_difference(difference), expected, f"d={difference}")

    def test_region_sum(self):
        hdr, sdr = uniform_frame(8, 4, 4064, 2016)
        self.assertEqual(model.region_sums(hdr, sdr, 8, 4), [[32768, 32768]])
        self.assertEqual(model.measure(hdr, sdr, 8, 4), (32768, 32768, 32))

    def test_map_beats(self):
        codes = list(range(10))
        self.assertEqual(model.pack_map_row(codes), [0x0706050403020100, 0x0908])
        self.assertEqual(model.unpack_map([0x0706050403020100, 0x0908], 40, 4), [codes])

    def test_step(self):
        self.assertEqual(model.step_size(4080), 4096)
        self.assertEqual(model.step_size(57344), 57568)
        self.assertEqual(model.step_size((1 << 20) - 1), 1052687)

    def test_dequantize(self):
        self.assertEqual(model.dequantize(16320, 0, 4096), 255)
        self.assertEqual(model.dequantize(128 * 64, -32768, 57568), -249)
        self.assertEqual(model.dequantize(0, 32768, 0), 2048)
        halves = {8: 1, 7: 0, -8: 0, -9: -1}
        for minimum, expected in halves.items():
            self.assertEqual(model.dequantize(0, minimum, 0), expected, f"MIN={minimum}")
        self.assertEqual(model.dequantize(16320, (1 << 19) - 1, 1052687), 32767)

    def test_exp2(self):
        self.assertEqual(model.exp2(0), (0, 32768))
        self.assertEqual(model.exp2(2048), (1, 32768))
        self.assertEqual(model.exp2(-32768), (-16, 32768))
        self.assertEqual(model.exp2(-1)[0], -1)
        self.assertTrue(abs(model.exp2(-1)[1] - 65514) <= 3)

    def test_predict(self):
        self.assertEqual(model.predict(2080, 2048), 4160)
        self.assertEqual(model.predict(2080, 0), 2080)
        self.assertEqual(model.predict(3, -2048), 2)
        self.assertEqual(model.predict(4127, 15 * 2048), 4127 * 32768)

    def test_error_and_bins(self):
        self.assertEqual(model.luma_error(4160, 4096), 64)
        self.assertEqual(model.luma_error(0, 1 << 25), (1 << 24) - 1)
        bins = {0: 0, 1: 1, 2: 2, 3: 2, 4: 3, 64: 7, 16383: 14, 16384: 15, 32768: 15,
                (1 << 24) - 1: 15}
        for error, expected in bins.items():
            self.assertEqual(model.hist_bin(error), expected, f"err={error}")

    def test_whole_passes(self):
        hdr, sdr = uniform_frame(4, 4, 4064, 2016)
        self.assertEqual(model.measure(hdr, sdr, 4, 4), (32768, 32768, 16))
        codes, beats = model.encode(hdr, sdr, 4, 4, 32768, 32768)
        self.assertEqual((codes, beats), ([[0]], [0]))
        self.assertEqual(model.verify(hdr, sdr, codes, 4, 4, 32768, 32768),
                         (0, [16] + [0] * 15, 16))

    def test_map_row_beats(self):
        for width, per_row in ((4, 1), (32, 1), (36, 2), (64, 2), (68, 3), (8192, 256)):
            hdr, sdr = uniform_frame(width, 4, 4064, 2016)
            _, beats = model.encode(hdr, sdr, width, 4, 0, 65536)
            self.assertEqual(len(beats), per_row, f"width {width}")
            self.assertTrue(all(beat == 0x8080808080808080 for beat in beats[:-1]))

    def test_bad_frames(self):
        hdr, sdr = uniform_frame(6, 4, 1, 1)
        with self.assertRaises(ValueError):
            model.measure(hdr, sdr, 6, 4)
        with self.assertRaises(ValueError):
            model.encode(*uniform_frame(4, 4, 1, 1), 4, 4, 0, 1 << 19)


class Beats(unittest.TestCase):

    def test_three_lanes(self):
        # width 8 is three beats a line, the last with two pixels and a zero lane
        row = [(x, 0x100 + x, 0x200 + x) for x in range(8)]
        lines = make_cases.beat_lines([row], 8, 3, 16)
        self.assertEqual(len(lines), 3)
        for beat, line in enumerate(lines):
            self.assertEqual(len(line), 36)
            word = int(line, 16)
            for lane in range(3):
                x = 3 * beat + lane
                pixel = (word >> (48 * lane)) & ((1 << 48) - 1)
                expected = x | (0x100 + x) << 16 | (0x200 + x) << 32 if x < 8 else 0
                self.assertEqual(pixel, expected, f"beat {beat} lane {lane}")

    def test_sdr_lanes(self):
        # width 4 is two beats a line, the second with one pixel
        row = [(4095, 0, 1)] * 4
        lines = make_cases.beat_lines([row], 4, 3, 12)
        self.assertEqual(lines, ["001000fff" * 3, "0" * 18 + "001000fff"])


if __name__ == "__main__":
    unittest.main()
