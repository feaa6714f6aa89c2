#!/usr/bin/env python3
import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import jwfs_model as model
from jwfs_model import FRAME_BEATS, Grid, TableEntry

MASK64 = (1 << 64) - 1
CASE_FILES = ("sizes.hex", "setup.hex", "frames.hex", "records.hex",
              "slopes.hex", "counters.hex", "midframe.hex", "gapwrites.hex")


class Sequence:
    # xorshift64*, so the cases do not depend on the library's generator
    def __init__(self, seed):
        self.state = seed & MASK64 or 1

    def next(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & MASK64
        x ^= x >> 27
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & MASK64

    def between(self, low, high):
        return low + (self.next() >> 11) % (high - low + 1)

    def coefficient(self):
        return self.between(-32768, 32767)


@dataclass
class Case:
    name: str
    setup: list = field(default_factory=list)
    items: list = field(default_factory=list)
    midframe: list = field(default_factory=list)
    gap_writes: list = field(default_factory=list)
    rec_low: list = field(default_factory=list)
    slope_low: list = field(default_factory=list)


# setup and item helpers

def grid_writes(grid):
    origin, pitch, size = grid.registers()
    return [(model.ADDR_GRID_ORIGIN, origin), (model.ADDR_GRID_PITCH, pitch),
            (model.ADDR_GRID_SIZE, size)]


def table_writes(rows, entry_of):
    return [(model.ADDR_TABLE + 32 * r + c, entry_of(r, c).pack())
            for r in range(rows) for c in range(32)]


def matrix_word(coeff_even, coeff_odd):
    halves = (*coeff_even, *coeff_odd)
    return sum(model.to_unsigned(value, 16) << (16 * i) for i, value in enumerate(halves))


def matrix_writes(rows, coeff_of):
    writes = []
    for m in range(model.MODES):
        for r in range(rows):
            for k in range(16):
                word = matrix_word(coeff_of(m, r, 2 * k), coeff_of(m, r, 2 * k + 1))
                writes.append((model.ADDR_MATRIX + 512 * m + 16 * r + k, word))
    return writes


def random_matrix(rng):
    return lambda m, r, c: (rng.coefficient(), rng.coefficient())


def frame(tag, seed, count=FRAME_BEATS):
    return (0, tag, seed, count)


def orphans(seed, count):
    return (1, 0, seed, count)


def gap(cycles):
    return (2, 0, 0, cycles)


def cell_peak(seed, left, top):
    return max(max(row) for row in model.window_pixels(seed, left, top))


def centroid_of(seed, grid, r, c, threshold):
    left, top = grid.corner(r, c)
    intensity, moment_x, moment_y = model.window_sums(seed, left, top, threshold)
    assert intensity > 0
    return model.centroid(moment_x, intensity), model.centroid(moment_y, intensity)


# full grid under load: three complete frames back to back, thresholds
# 120 + (r + c) mod 40, references within a quarter pixel of the window
# centre and a dense matrix for all modes
def workload():
    rng = Sequence(0x1001)
    case = Case("workload")
    grid = Grid()
    case.setup += grid_writes(grid)

    def entry(r, c):
        return TableEntry(120 + (r + c) % 40, 32768 + rng.between(-256, 256),
                          32768 + rng.between(-256, 256), 1)

    case.setup += table_writes(32, entry)
    case.setup += matrix_writes(32, random_matrix(rng))
    case.items = [frame(0x1001, 1), frame(0x1002, 2), frame(0x1003, 3)]
    return case


# windows on the right and bottom edges with odd pitches. x0 = 37, y0 = 21
# reach neither edge with px = 97 and py = 131, so the origin moves to the
# nearest one that does, x0 = 44 (nx = 21) and y0 = 19 (ny = 16). the
# second frame is one column at the right edge (nx = 1, ny = 32), the third
# one row at the bottom (nx = 32, ny = 1), both set by midframe writes.
# stale slopes of the first frame in columns c >= nx check the mask.
def grid_edges():
    rng = Sequence(0x2002)
    case = Case("grid_edges")
    first = Grid(44, 19, 97, 131, 21, 16)
    column = Grid(1984, 0, 64, 64, 1, 32)
    row = Grid(0, 1984, 64, 64, 32, 1)
    for grid in (first, column, row):
        assert grid.legal()
        assert grid.x0 + (grid.nx - 1) * grid.px + 63 == 2047
        assert grid.y0 + (grid.ny - 1) * grid.py + 63 == 2047

    case.setup += grid_writes(first)
    case.setup += table_writes(32, lambda r, c: TableEntry(
        rng.between(110, 200), rng.between(16384, 49152), rng.between(16384, 49152), 1))
    case.setup += matrix_writes(32, random_matrix(rng))
    case.items = [frame(0x2001, 4), frame(0x2002, 5), frame(0x2003, 6)]
    case.midframe = ([(0, address, data) for address, data in grid_writes(column)]
                     + [(1, address, data) for address, data in grid_writes(row)])
    return case


# a different threshold in every window of the full grid (py = 64, bands
# back to back): 0 in window (0, 0), below and inside the background,
# inside the spot, a few steps of the amplitude under the peak, and one
# under the peak so that a single pixel is left. the second frame moves the
# origin to (32, 32) and the size to 31 x 31, and its tag changes.
def thresholds():
    rng = Sequence(0x3003)
    case = Case("thresholds")
    grid = Grid()
    seed = 7
    used = set()

    def entry(r, c):
        left, top = grid.corner(r, c)
        peak = cell_peak(seed, left, top)
        amp = model.spot_centre(c, r, seed)[2]
        kind = (r + 2 * c) % 5
        if (r, c) == (0, 0):
            threshold = 0
        elif kind == 0:
            threshold = rng.between(1, 99)
        elif kind == 1:
            threshold = rng.between(100, 163)
        elif kind == 2:
            threshold = rng.between(164, peak // 2)
        elif kind == 3:
            threshold = 100 + (24 - rng.between(1, 4)) * amp + rng.between(0, 63)
        else:
            threshold = peak - 1
        while threshold in used:
            threshold += 1
        used.add(threshold)
        return TableEntry(threshold, rng.between(16384, 49152), rng.between(16384, 49152), 1)

    case.setup += grid_writes(grid)
    case.setup += table_writes(32, entry)
    assert len(used) == 1024
    case.setup += matrix_writes(32, random_matrix(rng))
    moved = Grid(32, 32, 64, 64, 31, 31)
    case.items = [frame(0x3001, seed), frame(0x3002, seed + 1)]
    origin, _, size = moved.registers()
    case.midframe = [(0, model.ADDR_GRID_ORIGIN, origin), (0, model.ADDR_GRID_SIZE, size)]
    return case


# windows with I = 0 (threshold 65535, or exactly the peak) and windows with
# the valid bit 0, spread over rows and both column parities, with junk in
# the unused table bits. modes 0 to 5 each see one window whose reference
# is set so that the mode lands exactly on a half (+-0.5, +-1.5, +-2.5).
# their other coefficients sit on zero and invalid windows only. modes 6
# and 7 are dense.
TIES = (  # mode, window, axis, coefficient, slope, expected mode value
    (0, (1, 2), "x", 1, 4096, 0),
    (1, (2, 5), "y", 1, 12288, 2),
    (2, (4, 10), "x", -1, 4096, 0),
    (3, (7, 13), "y", 1, -12288, -2),
    (4, (9, 16), "x", 1, 20480, 2),
    (5, (12, 22), "y", -5, 4096, -2),
)


def zero_invalid():
    rng = Sequence(0x4004)
    case = Case("zero_invalid")
    grid = Grid(0, 512, 64, 64, 32, 16)
    seed = 9
    zero = {(r, c) for r in range(16) for c in range(32) if (3 * r + c) % 7 == 0}
    invalid = {(r, c) for r in range(16) for c in range(32) if (r + 5 * c) % 9 == 4}
    at_peak = {(r, c) for r in range(16) for c in range(32) if (2 * r + 3 * c) % 23 == 5}
    ties = {window: (mode, axis, coeff, slope) for mode, window, axis, coeff, slope, _ in TIES}
    assert zero & invalid and not set(ties) & (zero | invalid | at_peak)
    for windows in (zero, invalid, at_peak):
        assert {c % 2 for _, c in windows} == {0, 1}
        assert len({r for r, _ in windows}) >= 8

    def entry(r, c):
        valid = 0 if (r, c) in invalid else 1
        spare = rng.between(0, (1 << 15) - 1)
        ref_x = rng.between(0, 65535)
        ref_y = rng.between(0, 65535)
        if (r, c) in zero:
            threshold = 65535
        elif (r, c) in at_peak:
            left, top = grid.corner(r, c)
            threshold = cell_peak(seed, left, top)
        else:
            threshold = rng.between(100, 400)
        if (r, c) in ties:
            _, axis, _, slope = ties[(r, c)]
            centre_x, centre_y = centroid_of(seed, grid, r, c, threshold)
            ref_x = centre_x - (slope if axis == "x" else 0)
            ref_y = centre_y - (slope if axis == "y" else 0)
            assert 0 <= ref_x <= 65535 and 0 <= ref_y <= 65535
        elif (r, c) in (zero | invalid) and r % 3 == 0:
            ref_x, ref_y = (0, 65535) if c % 2 else (65535, 0)
        return TableEntry(threshold, ref_x, ref_y, valid, spare)

    def coeff(m, r, c):
        if m >= 6 or (r, c) in zero or (r, c) in invalid:
            return rng.coefficient(), rng.coefficient()
        tie = ties.get((r, c))
        if tie and tie[0] == m:
            return (tie[2], 0) if tie[1] == "x" else (0, tie[2])
        return 0, 0

    case.setup += grid_writes(grid)
    case.setup += table_writes(16, entry)
    case.setup += matrix_writes(16, coeff)
    case.items = [frame(0x4001, seed)]
    return case


# frame errors on a 32 x 4 grid: orphan beats before the first pix_sof,
# a good frame, a frame cut in the middle of band 2 (no record), a frame
# cut after its last window closed (record and stream, still short), a
# long frame, and a good frame during which the origin moves to x0 = 1, one
# pixel past the right edge, so that the next frame is ignored for its
# grid. orphan beats after the ignored frame are dropped too.
def frame_errors():
    rng = Sequence(0x5005)
    case = Case("frame_errors")
    grid = Grid(0, 0, 64, 64, 32, 4)
    illegal = Grid(1, 0, 64, 64, 32, 4)
    assert not illegal.legal()

    case.setup += grid_writes(grid)
    case.setup += table_writes(4, lambda r, c: TableEntry(
        rng.between(110, 200), rng.between(16384, 49152), rng.between(16384, 49152), 1))
    case.setup += matrix_writes(4, random_matrix(rng))

    band_two = (2 * 64 + 32) * 128 + 50
    after_last = 300 * 128 + 7
    assert grid.close_beat(1, 31) < band_two < grid.close_beat(2, 0)
    assert grid.close_beat(3, 31) < after_last
    case.items = [
        orphans(11, 1000),
        gap(40),
        frame(0x5001, 11),
        frame(0x5002, 12, band_two),
        frame(0x5003, 13, after_last),
        frame(0x5004, 14, FRAME_BEATS + 500),
        gap(100),
        frame(0x5005, 15),
        frame(0x5006, 16, 3000),
        orphans(17, 200),
    ]
    case.midframe = [(7, model.ADDR_GRID_ORIGIN, illegal.registers()[0])]
    return case


# output backpressure on a 32 x 8 grid, three frames back to back.
# the bench holds rec_ready and slope_ready low from the first cycle of the
# run up to the third frame's pix_sof, and high from that cycle on. the
# first record waits and the second is dropped. the first stream has read
# STREAM_AHEAD words when the second frame's first slope write cuts it, so
# it sends those and the terminator once slope_ready rises, and the second
# and third frames' streams follow whole.
def backpressure():
    rng = Sequence(0x6006)
    case = Case("backpressure")
    grid = Grid(0, 0, 64, 64, 32, 8)
    case.setup += grid_writes(grid)
    case.setup += table_writes(8, lambda r, c: TableEntry(
        rng.between(110, 200), rng.between(16384, 49152), rng.between(16384, 49152), 1))
    case.setup += matrix_writes(8, random_matrix(rng))
    case.items = [frame(0x6001, 21), frame(0x6002, 22), frame(0x6003, 23)]
    third_sof = 2 * FRAME_BEATS
    case.rec_low = [(0, third_sof - 1)]
    case.slope_low = [(0, third_sof - 1)]
    return case


# host writes between frames: every threshold of rows 0 to 3 changes from
# T1 to T2 in the idle gap between two complete frames, and the second frame
# must use T2 in every row, row 0 included (its set follows host writes).
# the gap is 20,000 cycles because 128 ring writes take about 60 core
# cycles each at the 25 MHz ring clock. rows 0 and 1 must be written within
# the gap, and rows 2 and 3 before bands 1 and 2 of the second frame open.
def row0_rewrite():
    rng = Sequence(0x7007)
    case = Case("row0_rewrite")
    grid = Grid(0, 0, 64, 64, 32, 4)
    refs = {(r, c): (rng.between(16384, 49152), rng.between(16384, 49152))
            for r in range(4) for c in range(32)}

    def first(r, c):
        return TableEntry(110 + 7 * (32 * r + c), *refs[(r, c)], 1)

    def second(r, c):
        return TableEntry(1000 + 11 * (32 * r + c), *refs[(r, c)], 1)

    case.setup += grid_writes(grid)
    case.setup += table_writes(4, first)
    case.setup += matrix_writes(4, random_matrix(rng))
    case.items = [frame(0x7001, 31), gap(20000), frame(0x7002, 32)]
    case.gap_writes = [(1, address, data) for address, data in table_writes(4, second)]
    return case


CASES = (workload, grid_edges, thresholds, zero_invalid, frame_errors, backpressure,
         row0_rewrite)


# expected results and files

def run_case(builder):
    case = builder()
    engine = model.Engine()
    for address, data in case.setup:
        assert engine.host_write(address, data), f"{case.name}: setup write {address:#06x}"
    result = engine.run(case.items, case.midframe, case.rec_low, case.slope_low,
                        case.gap_writes)
    check_case(case, result)
    return case, result


def check_case(case, result):
    frames = [item for item in case.items if item[0] == 0]
    assert sum(item[3] for item in frames) <= 3 * FRAME_BEATS + 100_000, case.name
    for index, _, _ in case.midframe:
        assert case.items[index][0] == 0 and case.items[index][3] > 1000, case.name
    for index, _, _ in case.gap_writes:
        assert case.items[index][0] == 2, case.name
    if case.name == "zero_invalid":
        for mode, _, _, _, _, expected in TIES:
            value = model.to_signed(result.records[0] >> (32 * mode), 32)
            assert value == expected, (mode, value, expected)


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(out_dir, case, result):
    path = os.path.join(out_dir, case.name)
    os.makedirs(path, exist_ok=True)
    for name in CASE_FILES:
        if os.path.exists(os.path.join(path, name)):
            os.remove(os.path.join(path, name))

    files = {
        "sizes.hex": hex_lines([len(case.setup), len(case.items), len(result.records),
                                len(result.slopes)], 8),
        "setup.hex": hex_lines([address << 64 | data for address, data in case.setup], 20),
        "frames.hex": hex_lines([tag << 48 | seed << 32 | kind << 30 | count
                                 for kind, tag, seed, count in case.items], 16),
        "records.hex": hex_lines(result.records, 68),
        "slopes.hex": hex_lines([last << 64 | word for last, word in result.slopes], 17),
        "counters.hex": hex_lines(result.counters, 4),
    }
    if case.midframe:
        files["midframe.hex"] = (hex_lines([len(case.midframe)], 8) + hex_lines(
            [index << 80 | address << 64 | data for index, address, data in case.midframe], 24))
    if case.gap_writes:
        files["gapwrites.hex"] = (hex_lines([len(case.gap_writes)], 8) + hex_lines(
            [index << 80 | address << 64 | data for index, address, data in case.gap_writes], 24))
    for name, text in files.items():
        with open(os.path.join(path, name), "w") as handle:
            handle.write(text)


def summary(case, result):
    frames = sum(1 for item in case.items if item[0] == 0)
    counters = " ".join(f"{name}={value}" for name, value
                        in zip(model.COUNTER_NAMES, result.counters))
    return (f"{case.name}: {len(case.setup)} setup writes, {frames} frames, "
            f"{len(result.records)} records, {len(result.slopes)} slope words, {counters}")


README = """\
Test cases
==========

The folders here are generated by model/make_cases.py from the reference
model (``make cases``) and are committed with it. They are not edited by
hand. The format and the cases are described in Jerome-WFS verification,
sections Case files and Cases.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    arguments = parser.parse_args()

    builders = [builder for builder in CASES
                if not arguments.cases or builder.__name__ in arguments.cases]
    unknown = set(arguments.cases) - {builder.__name__ for builder in CASES}
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    os.makedirs(arguments.out, exist_ok=True)
    with ProcessPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        for case, result in pool.map(run_case, builders):
            write_case(arguments.out, case, result)
            print(summary(case, result))
    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(README)


if __name__ == "__main__":
    main()
