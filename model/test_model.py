import math
import os
import sys
import unittest
from fractions import Fraction
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import jwfs_model as model
from jwfs_model import FRAME_BEATS, Grid, TableEntry


# direct formulas, written from the specification without the model's code

def direct_pixel(x, y, s):
    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + s * 0xC2B2AE3D) % 2**32
    h = h ^ (h >> 15)
    noise = h % 64
    cx, cy = x // 64, y // 64
    ox = 16 + (5 * cx + 3 * cy + s) % 32
    oy = 16 + (7 * cx + 11 * cy + 2 * s) % 32
    d = abs(x % 64 - ox) + abs(y % 64 - oy)
    amp = 100 + (13 * cx + 29 * cy + 7 * s) % 2600
    spot = (24 - d) * amp if d < 24 else 0
    return min(65535, 100 + noise + spot)


def direct_sums(seed, left, top, threshold):
    total = [0, 0, 0]
    for ly in range(64):
        for lx in range(64):
            v = max(direct_pixel(left + lx, top + ly, seed) - threshold, 0)
            total[0] += v
            total[1] += v * lx
            total[2] += v * ly
    return tuple(total)


def direct_word(sums, threshold, ref_x, ref_y, valid):
    intensity, sx, sy = sums
    if not valid:
        return 0
    if intensity == 0:
        return 0
    gx = math.floor(Fraction(1024 * sx, intensity)) - ref_x
    gy = math.floor(Fraction(1024 * sy, intensity)) - ref_y
    assert -2**17 <= gx < 2**17 and -2**17 <= gy < 2**17
    return intensity * 2**36 + (gy % 2**18) * 2**18 + gx % 2**18


def direct_mode(total):
    value = round(Fraction(total, 2**13))
    assert -2**31 <= value < 2**31
    return value


def signed(value, bits):
    return value - 2**bits if value >= 2**(bits - 1) else value


class Lcg:
    def __init__(self, seed):
        self.state = seed

    def below(self, n):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) % 2**64
        return (self.state >> 33) % n


# checks shared by the tests and the deliberately broken runs

def rounding_mismatches():
    values = [0, 1, -1, 4095, 4096, 4097, -4095, -4096, -4097, 12288, -12288,
              20480, -20480, 8192 * 77 + 4096, -8192 * 77 - 4096, 2**42 + 4096,
              -2**42 - 4096, 2**43 - 1, -2**43 + 1]
    random = Lcg(5)
    values += [random.below(2**44) - 2**43 for _ in range(2000)]
    return [(v, model.mode_value(v), direct_mode(v))
            for v in values if model.mode_value(v) != direct_mode(v)]


def window_mismatches():
    cases = [  # seed, left, top, threshold, ref_x, ref_y, valid
        (1, 0, 0, 0, 32768, 32768, 1),
        (2, 37, 21, 120, 30000, 34000, 1),
        (3, 1984, 1984, 400, 65535, 0, 1),
        (4, 640, 128, 65535, 12345, 54321, 1),
        (5, 97, 131, 150, 32768, 32768, 0),
        (6, 448, 1024, 0, 0, 65535, 1),
    ]
    mismatches = []
    for seed, left, top, threshold, ref_x, ref_y, valid in cases:
        sums = direct_sums(seed, left, top, threshold)
        entry = TableEntry(threshold, ref_x, ref_y, valid)
        got = (model.window_sums(seed, left, top, threshold),
               model.window_result(sums, entry))
        want = (sums, direct_word(sums, threshold, ref_x, ref_y, valid))
        if got != want:
            mismatches.append((seed, left, top, got, want))
    return mismatches


def mask_mismatches():
    random = Lcg(9)
    banks = [[random.below(2**64) for _ in range(512)] for _ in range(2)]
    matrix = [random.below(2**64) for _ in range(512)]
    mismatches = []
    for nx, ny in ((32, 32), (1, 32), (32, 1), (21, 16), (5, 3)):
        want = 0
        for r in range(ny):
            for c in range(nx):
                word = banks[c % 2][16 * r + c // 2]
                coeff = matrix[16 * r + c // 2] >> (32 * (c % 2))
                gx, gy = signed(word % 2**18, 18), signed((word >> 18) % 2**18, 18)
                want += gx * signed(coeff % 2**16, 16) + gy * signed((coeff >> 16) % 2**16, 16)
        got = model.mode_sum(banks, matrix, nx, ny)
        if got != want:
            mismatches.append((nx, ny, got, want))
    return mismatches


def derivative_mismatches(make_engine, modes=3):
    mismatches = []
    engine = make_engine(modes)
    word = engine.host_read(model.ADDR_ID)
    if word != 0x4A57_0100 | modes:
        mismatches.append(("ID", word))

    # every present bank holds a known word where the absent bank is tried
    random = Lcg(3)
    for bank in range(modes, 8):
        for address in (0, 1, 16 * 7 + 9, 16 * 31 + 15, 511):
            known = [random.below(2**64) for _ in range(modes)]
            for present, value in enumerate(known):
                engine.host_write(model.ADDR_MATRIX + 512 * present + address, value)
            target = model.ADDR_MATRIX + 512 * bank + address
            if engine.host_write(target, random.below(2**64)):
                mismatches.append(("write taken", bank, address))
            if engine.host_read(target) is not None:
                mismatches.append(("read taken", bank, address))
            for present, value in enumerate(known):
                if engine.host_read(model.ADDR_MATRIX + 512 * present + address) != value:
                    mismatches.append(("bank reached", bank, address, present))

    # records against the full block with the same tables
    records = []
    for count in (modes, model.MODES):
        engine = make_engine(count)
        random = Lcg(7)
        for address, data in zip((1, 2, 3), Grid(0, 0, 64, 64, 4, 2).registers()):
            engine.host_write(address, data)
        for r in range(2):
            for c in range(32):
                engine.host_write(0x1000 + 32 * r + c, TableEntry(130, 32768, 32768, 1).pack())
        for m in range(count):
            for address in range(32):
                engine.host_write(model.ADDR_MATRIX + 512 * m + address, random.below(2**64))
        items = [(0, 0x3A, 5, FRAME_BEATS), (0, 0x3B, 6, FRAME_BEATS)]
        records.append(engine.run(items).records)
    low = (1 << 32 * modes) - 1
    for derived, full in zip(*records):
        if derived >> (32 * modes) & ((1 << 32 * (8 - modes)) - 1):
            mismatches.append(("slots", hex(derived)))
        if derived & low != full & low or derived >> 256 != full >> 256:
            mismatches.append(("modes", hex(derived), hex(full)))
    if [len(r) for r in records] != [2, 2]:
        mismatches.append(("records", records))
    return mismatches


class PixelTest(unittest.TestCase):
    def test_points(self):
        random = Lcg(1)
        for _ in range(3000):
            x, y, s = random.below(2048), random.below(2048), random.below(65536)
            self.assertEqual(model.pixel(x, y, s), direct_pixel(x, y, s))

    def test_rows(self):
        for seed, left, y in ((0, 0, 0), (1, 37, 40), (3, 1984, 2047), (65535, 1000, 1234)):
            want = [direct_pixel(left + i, y, seed) for i in range(64)]
            self.assertEqual(model.pixel_row(y, left, seed), want)

    def test_beat_lanes(self):
        for beat in (0, 127, 128, 262143, 8067):
            y, column = divmod(beat, 128)
            want = [direct_pixel(16 * column + i, y, 7) for i in range(16)]
            self.assertEqual(model.beat_pixels(beat, 7), want)

    def test_rows_and_beats_at_cell_edges(self):
        random = Lcg(11)
        for _ in range(400):
            seed = random.below(65536)
            cell_x, cell_y = random.below(32), random.below(32)
            oy = 16 + (7 * cell_x + 11 * cell_y + 2 * seed) % 32
            # rows through the spot centre, or anywhere, and windows that straddle a cell edge
            y = 64 * cell_y + (oy if random.below(2) else random.below(64))
            left = min(max(64 * cell_x + random.below(128) - 64, 0), 2048 - 64)
            want = [direct_pixel(left + i, y, seed) for i in range(64)]
            self.assertEqual(model.pixel_row(y, left, seed), want, (seed, y, left))

            beat = 128 * y + 4 * cell_x + random.below(4)
            want = [direct_pixel(16 * (beat % 128) + i, y, seed) for i in range(16)]
            self.assertEqual(model.beat_pixels(beat, seed), want, (seed, beat))

    def test_peak_below_limit(self):
        self.assertEqual(100 + 63 + 24 * 2699, 64939)
        peak = max(model.pixel(64 * cx + model.spot_centre(cx, cy, 0)[0],
                               64 * cy + model.spot_centre(cx, cy, 0)[1], 0)
                   for cx in range(32) for cy in range(32))
        self.assertLessEqual(peak, 64939)


class WindowTest(unittest.TestCase):
    def test_sums_and_words(self):
        self.assertEqual(window_mismatches(), [])

    def test_zero_intensity(self):
        sums = model.window_sums(4, 640, 128, 65535)
        self.assertEqual(sums, (0, 0, 0))
        self.assertEqual(model.window_result(sums, TableEntry(65535, 1000, 2000, 1)), 0)

    def test_invalid_window(self):
        sums = model.window_sums(5, 97, 131, 150)
        self.assertGreater(sums[0], 0)
        self.assertEqual(model.window_result(sums, TableEntry(150, 32768, 32768, 0)), 0)

    def test_centroid_truncates(self):
        for moment, intensity in ((7, 3), (1, 1024), (63 * 5000, 5000), (2**33, 2**27 - 1)):
            self.assertEqual(model.centroid(moment, intensity),
                             math.floor(Fraction(1024 * moment, intensity)))

    def test_negative_slopes(self):
        word = model.window_result((3, 0, 189), TableEntry(0, 65535, 0, 1))
        intensity, gx, gy = model.split_slope_word(word)
        self.assertEqual((intensity, gx, gy), (3, -65535, 64512))
        self.assertEqual(word & (2**18 - 1), 2**18 - 65535)

    def test_table_spare_bits(self):
        entry = TableEntry.unpack(0xFFFE_0001_2345_6789 | 1 << 48)
        self.assertEqual((entry.threshold, entry.ref_x, entry.ref_y, entry.valid),
                         (0x6789, 0x2345, 0x0001, 1))


class ReconstructionTest(unittest.TestCase):
    def test_round_half_even(self):
        self.assertEqual(rounding_mismatches(), [])
        ties = {4096: 0, -4096: 0, 12288: 2, -12288: -2, 20480: 2, -20480: -2}
        for total, value in ties.items():
            self.assertEqual(model.mode_value(total), value)

    def test_grid_mask(self):
        self.assertEqual(mask_mismatches(), [])

    def test_record_layout(self):
        modes = [1, -1, 2**31 - 1, -2**31, 0, 5, -5, 0x1234]
        text = f"{model.record_word(0xBEEF, modes):068x}"
        self.assertEqual(text[:4], "beef")
        slots = [int(text[4 + 8 * i:12 + 8 * i], 16) for i in range(8)][::-1]
        self.assertEqual(slots, [v % 2**32 for v in modes])

    def test_stream_order(self):
        self.assertEqual(model.stream_order(3, 2), [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2)])


class GridTest(unittest.TestCase):
    def test_legal_edges(self):
        self.assertTrue(Grid(1984, 1984, 64, 64, 1, 1).legal())
        self.assertFalse(Grid(1985, 0, 64, 64, 1, 1).legal())
        self.assertTrue(Grid(44, 19, 97, 131, 21, 16).legal())
        self.assertFalse(Grid(45, 19, 97, 131, 21, 16).legal())
        self.assertFalse(Grid(0, 0, 63, 64, 1, 1).legal())
        self.assertFalse(Grid(0, 0, 64, 64, 33, 1).legal())
        self.assertFalse(Grid(0, 0, 64, 64, 0, 1).legal())
        self.assertTrue(Grid(0, 0, 2048, 2048, 1, 1).legal())

    def test_registers(self):
        engine = model.Engine()
        self.assertEqual(engine.host_read(model.ADDR_ID), 0x4A570108)
        self.assertEqual(engine.host_read(model.ADDR_GRID_STATUS), 1)
        engine.host_write(model.ADDR_GRID_SIZE, 0xFFFF_FF21)
        self.assertEqual(engine.host_read(model.ADDR_GRID_SIZE), 0x3F21)
        self.assertEqual(engine.host_read(model.ADDR_GRID_STATUS), 0)
        self.assertFalse(engine.host_write(model.ADDR_GRID_STATUS, 1))
        self.assertFalse(engine.host_write(0x2000, 1))
        self.assertIsNone(engine.host_read(0x0005))


class DerivativeTest(unittest.TestCase):
    def test_three_modes(self):
        self.assertEqual(derivative_mismatches(model.Engine), [])

    def test_id_and_banks(self):
        engine = model.Engine(3)
        self.assertEqual(engine.host_read(model.ADDR_ID), 0x4A570103)
        self.assertTrue(engine.host_write(0x45FF, 1))
        self.assertEqual(engine.host_read(0x45FF), 1)
        for address in (0x4600, 0x47FF, 0x4A00, 0x4FFF):
            self.assertFalse(engine.host_write(address, 2))
            self.assertIsNone(engine.host_read(address))


def small_engine(grid):
    engine = model.Engine()
    for address, data in zip((1, 2, 3), grid.registers()):
        engine.host_write(address, data)
    for r in range(32):
        for c in range(32):
            engine.host_write(0x1000 + 32 * r + c, TableEntry(130, 32768, 32768, 1).pack())
    for address in range(0x4000, 0x5000):
        engine.host_write(address, 0x0001_0002_0003_0004)
    return engine


class FrameTest(unittest.TestCase):
    def test_frame_errors(self):
        engine = small_engine(Grid(0, 0, 64, 64, 2, 2))
        items = [(1, 0, 1, 10), (0, 0xA, 1, FRAME_BEATS), (0, 0xB, 2, 5000),
                 (0, 0xC, 3, FRAME_BEATS + 7), (0, 0xD, 4, 20000)]
        result = engine.run(items, [(3, 1, 1985)])
        self.assertEqual(result.counters, [2, 1, 1, 10 + 7 + 20000, 1, 0, 0])
        self.assertEqual([r >> 256 for r in result.records], [0xA, 0xC])
        self.assertEqual([last for last, _ in result.slopes], [0, 0, 0, 1] * 2)

    def test_backpressure(self):
        engine = small_engine(Grid(0, 0, 64, 64, 4, 2))
        items = [(0, 1, 1, FRAME_BEATS), (0, 2, 2, FRAME_BEATS), (0, 3, 3, FRAME_BEATS)]
        low = [(0, 2 * FRAME_BEATS - 1)]
        result = engine.run(items, (), low, low)
        self.assertEqual([r >> 256 for r in result.records], [1, 3])
        self.assertEqual(result.counters[5:], [1, 1])
        ahead = model.STREAM_AHEAD
        self.assertEqual(result.slopes[ahead], (1, model.TERMINATOR))
        self.assertEqual(len(result.slopes), ahead + 1 + 8 + 8)

    def test_counter_saturation(self):
        engine = small_engine(Grid())
        engine.run([(1, 0, 0, 70000)])
        self.assertEqual(engine.host_read(0x0013), 65535)


class BrokenRuleTest(unittest.TestCase):
    # each rule is broken on purpose and the checks above must notice

    def test_half_up_rounding_is_caught(self):
        def half_up(value, shift):
            return (value + (1 << (shift - 1))) >> shift
        with mock.patch.object(model, "round_half_even", half_up):
            self.assertNotEqual(rounding_mismatches(), [])

    def test_ignored_valid_bit_is_caught(self):
        original = model.window_result

        def no_valid(sums, entry):
            return original(sums, TableEntry(entry.threshold, entry.ref_x, entry.ref_y, 1))
        with mock.patch.object(model, "window_result", no_valid):
            self.assertNotEqual(window_mismatches(), [])

    def test_missing_mask_is_caught(self):
        original = model.mode_sum

        def no_mask(banks, matrix, nx, ny):
            return original(banks, matrix, 32, ny)
        with mock.patch.object(model, "mode_sum", no_mask):
            self.assertNotEqual(mask_mismatches(), [])


    def test_aliased_bank_is_caught(self):
        class Aliased(model.Engine):
            def host_write(self, address, data):
                if model.ADDR_MATRIX + 512 * self.modes <= address < model.ADDR_MATRIX + 4096:
                    m, word = divmod(address - model.ADDR_MATRIX, 512)
                    self.matrix[m % self.modes][word] = data
                    return False
                return super().host_write(address, data)
        self.assertTrue(any(item[0] == "bank reached" for item in derivative_mismatches(Aliased)))

    def test_full_id_is_caught(self):
        class FullId(model.Engine):
            def host_read(self, address):
                word = super().host_read(address)
                return word | 8 if address == model.ADDR_ID else word
        self.assertTrue(any(item[0] == "ID" for item in derivative_mismatches(FullId)))

    def test_set_slot_is_caught(self):
        original = model.record_word

        def slot_three(tag, modes):
            return original(tag, modes) | 1 << 96
        with mock.patch.object(model, "record_word", slot_three):
            self.assertTrue(any(item[0] == "slots" for item in derivative_mismatches(model.Engine)))


if __name__ == "__main__":
    unittest.main()
