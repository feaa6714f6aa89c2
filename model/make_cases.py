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


# bench time at clk_core 8 ns, in core cycles: a setup write takes about 30
# with the ring at 10 ns, a write during an item about 90 with the ring at
# 40 ns, and a run ends with about 5,000 for the last outputs, an idle wait
# and the counter reads. all runs together must stay within the simulator's
# time limit, so each case has a budget
SETUP_WRITE_CYCLES = 30
ITEM_WRITE_CYCLES = 90
RUN_END_CYCLES = 5000
CYCLE_BUDGET = {
    "workload": 700_000,
    "grid_edges": 360_000,
    "thresholds": 460_000,
    "zero_invalid": 80_000,
    "frame_errors": 360_000,
    "backpressure": 200_000,
    "row0_rewrite": 120_000,
}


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


def matrix_writes(rows, coeff_of, modes):
    writes = []
    for m in range(modes):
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


# beats up to the last window's close, then room for the record and the
# stream before the next pix_sof cuts the frame short
def record_beats(grid, tail=256):
    last = grid.close_beat(grid.ny - 1, grid.nx - 1) + 1
    return last + 16 * grid.ny + grid.ny // 2 + grid.nx * grid.ny + tail


# full grid under load: two complete frames back to back, thresholds
# 120 + (r + c) mod 40, references within a quarter pixel of the window
# centre and a dense matrix for all modes
def workload(modes):
    rng = Sequence(0x1001)
    case = Case("workload")
    grid = Grid()
    case.setup += grid_writes(grid)

    def entry(r, c):
        return TableEntry(120 + (r + c) % 40, 32768 + rng.between(-256, 256),
                          32768 + rng.between(-256, 256), 1)

    case.setup += table_writes(32, entry)
    case.setup += matrix_writes(32, random_matrix(rng), modes)
    case.items = [frame(0x1001, 1), frame(0x1002, 2)]
    return case


# windows on the right and bottom edges with odd pitches and an origin off
# the 16-pixel beat grid: 21 x 8 at pitch 97 x 271 from (44, 87) ends at
# x = 2047 and y = 2047, so the frame runs to its last beat. a midframe
# write then gives one row (ny = 1) at y0 = 3, and another one column
# (nx = 1, ny = 2) at the right edge, where the first frame's slopes are
# stale in columns c >= nx. the row frame is cut once its stream is out.
def grid_edges(modes):
    rng = Sequence(0x2002)
    case = Case("grid_edges")
    first = Grid(44, 87, 97, 271, 21, 8)
    row = Grid(0, 3, 64, 64, 32, 1)
    column = Grid(1984, 0, 64, 64, 1, 2)
    assert first.legal() and row.legal() and column.legal()
    assert first.x0 % 16 and first.y0 % 16
    assert first.x0 + (first.nx - 1) * first.px + 63 == 2047
    assert first.y0 + (first.ny - 1) * first.py + 63 == 2047
    assert row.x0 + (row.nx - 1) * row.px + 63 == 2047 == column.x0 + 63

    case.setup += grid_writes(first)
    case.setup += table_writes(first.ny, lambda r, c: TableEntry(
        rng.between(110, 200), rng.between(16384, 49152), rng.between(16384, 49152), 1))
    case.setup += matrix_writes(first.ny, random_matrix(rng), modes)
    case.items = [frame(0x2001, 4), frame(0x2002, 5, record_beats(row)),
                  frame(0x2003, 6, record_beats(column))]
    case.midframe = ([(0, address, data) for address, data in grid_writes(row)]
                     + [(1, address, data) for address, data in grid_writes(column)])
    return case


# a different threshold in every window of the full grid (py = 64, bands
# back to back): 0 in window (0, 0), below and inside the background,
# inside the spot, a few steps of the amplitude under the peak, and one
# under the peak so that a single pixel is left. the second frame follows
# back to back with a new tag, origin (40, 24) and size 31 x 2, and is cut
# once its stream is out.
def thresholds(modes):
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
    case.setup += matrix_writes(32, random_matrix(rng), modes)
    moved = Grid(40, 24, 64, 64, 31, 2)
    assert moved.legal()
    case.items = [frame(0x3001, seed), frame(0x3002, seed + 1, record_beats(moved))]
    origin, _, size = moved.registers()
    case.midframe = [(0, model.ADDR_GRID_ORIGIN, origin), (0, model.ADDR_GRID_SIZE, size)]
    return case


# windows with I = 0 (threshold 65535, or exactly the peak) and windows with
# the valid bit 0, spread over the four rows and both column parities, with
# junk in the unused table bits. modes 0 to 5 each see one window whose
# reference is set so that the mode lands exactly on a half (+-0.5, +-1.5,
# +-2.5). their other coefficients sit on zero and invalid windows only.
# modes 6 and 7 are dense. with three modes only the first three ties are
# set (+0.5, +1.5, -0.5), and the other tie windows are plain windows.
TIES = (  # mode, window, axis, coefficient, slope, expected mode value
    (0, (0, 2), "x", 1, 4096, 0),
    (1, (1, 5), "y", 1, 12288, 2),
    (2, (2, 10), "x", -1, 4096, 0),
    (3, (3, 13), "y", 1, -12288, -2),
    (4, (1, 16), "x", 1, 20480, 2),
    (5, (2, 23), "y", -5, 4096, -2),
)


def ties_of(modes):
    return [tie for tie in TIES if tie[0] < modes]


def zero_invalid(modes):
    rng = Sequence(0x4004)
    case = Case("zero_invalid")
    grid = Grid(0, 0, 64, 64, 32, 4)
    seed = 9
    windows = set(grid.windows())
    zero = {(r, c) for r, c in windows if (3 * r + c) % 7 == 0}
    invalid = {(r, c) for r, c in windows if (r + 5 * c) % 9 == 4}
    at_peak = {(r, c) for r, c in windows if (2 * r + 3 * c) % 23 == 5}
    ties = {window: (mode, axis, coeff, slope) for mode, window, axis, coeff, slope, _ in ties_of(modes)}
    assert zero & invalid and not set(ties) & (zero | invalid | at_peak)
    for group in (zero, invalid, at_peak):
        assert {c % 2 for _, c in group} == {0, 1}
        assert len({r for r, _ in group}) >= 3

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
    case.setup += table_writes(grid.ny, entry)
    case.setup += matrix_writes(grid.ny, coeff, modes)
    case.items = [frame(0x4001, seed, record_beats(grid))]
    return case


# frame errors on a 32 x 2 grid, each followed by a frame whose record and
# stream are checked: orphan beats before the first pix_sof, then a long
# frame with 500 extra beats, a good frame, a frame cut in the middle of
# band 1 (no record), a good frame during which the origin moves to x0 = 1,
# one pixel past the right edge, a frame ignored for that grid during which
# the origin moves back, orphan beats, and a last good frame. the good
# frames are cut once their streams are out, so they count as short.
def frame_errors(modes):
    rng = Sequence(0x5005)
    case = Case("frame_errors")
    grid = Grid(0, 0, 64, 64, 32, 2)
    illegal = Grid(1, 0, 64, 64, 32, 2)
    assert not illegal.legal()

    case.setup += grid_writes(grid)
    case.setup += table_writes(grid.ny, lambda r, c: TableEntry(
        rng.between(110, 200), rng.between(16384, 49152), rng.between(16384, 49152), 1))
    case.setup += matrix_writes(grid.ny, random_matrix(rng), modes)

    good = record_beats(grid)
    band_one = (64 + 32) * 128 + 50
    assert grid.close_beat(0, 31) < band_one < grid.close_beat(1, 0)
    case.items = [
        orphans(11, 1000),
        gap(40),
        frame(0x5001, 12, FRAME_BEATS + 500),
        frame(0x5002, 13, good),
        frame(0x5003, 14, band_one),
        frame(0x5004, 15, good),
        frame(0x5005, 16, 3000),
        orphans(17, 200),
        frame(0x5006, 18, good),
    ]
    case.midframe = [(5, model.ADDR_GRID_ORIGIN, illegal.registers()[0]),
                     (6, model.ADDR_GRID_ORIGIN, grid.registers()[0])]
    return case


# output backpressure on a 32 x 2 grid, three frames back to back.
# the bench holds rec_ready and slope_ready low from the first cycle of the
# run up to the third frame's pix_sof, and high from that cycle on. the
# first record waits and the second is dropped. the first stream has read
# STREAM_AHEAD words when the second frame's first slope write cuts it, so
# it sends those and the terminator once slope_ready rises, and the second
# and third frames' streams follow whole. the second frame runs long enough
# past its record for the drop to be clear of the release.
def backpressure(modes):
    rng = Sequence(0x6006)
    case = Case("backpressure")
    grid = Grid(0, 0, 64, 64, 32, 2)
    case.setup += grid_writes(grid)
    case.setup += table_writes(grid.ny, lambda r, c: TableEntry(
        rng.between(110, 200), rng.between(16384, 49152), rng.between(16384, 49152), 1))
    case.setup += matrix_writes(grid.ny, random_matrix(rng), modes)
    first, second = record_beats(grid), record_beats(grid, 1500)
    case.items = [frame(0x6001, 21, first), frame(0x6002, 22, second),
                  frame(0x6003, 23, record_beats(grid))]
    third_sof = first + second
    case.rec_low = [(0, third_sof - 1)]
    case.slope_low = [(0, third_sof - 1)]
    return case


# host writes between frames: every threshold of rows 0 and 1 changes from
# T1 to T2 in the idle gap between two frames, and the second frame must use
# T2 in both rows, row 0 included (its set follows host writes). the 64
# ring writes take about 90 core cycles each at the 25 MHz ring clock, and
# all of them must land in the gap: row 1 loads when band 0 opens.
def row0_rewrite(modes):
    rng = Sequence(0x7007)
    case = Case("row0_rewrite")
    grid = Grid(0, 0, 64, 64, 32, 2)
    refs = {(r, c): (rng.between(16384, 49152), rng.between(16384, 49152))
            for r, c in grid.windows()}

    def first(r, c):
        return TableEntry(110 + 7 * (32 * r + c), *refs[(r, c)], 1)

    def second(r, c):
        return TableEntry(1000 + 11 * (32 * r + c), *refs[(r, c)], 1)

    case.setup += grid_writes(grid)
    case.setup += table_writes(grid.ny, first)
    case.setup += matrix_writes(grid.ny, random_matrix(rng), modes)
    case.items = [frame(0x7001, 31, record_beats(grid)), gap(8000),
                  frame(0x7002, 32, record_beats(grid))]
    case.gap_writes = [(1, address, data) for address, data in table_writes(grid.ny, second)]
    return case


CASES = (workload, grid_edges, thresholds, zero_invalid, frame_errors, backpressure,
         row0_rewrite)


# expected results and files

def run_case(builder, modes=model.MODES):
    case = builder(modes)
    engine = model.Engine(modes)
    for address, data in case.setup:
        assert engine.host_write(address, data), f"{case.name}: setup write {address:#06x}"
    result = engine.run(case.items, case.midframe, case.rec_low, case.slope_low,
                        case.gap_writes)
    check_case(case, result, modes)
    return case, result


def estimated_cycles(case):
    return (SETUP_WRITE_CYCLES * len(case.setup) + sum(item[3] for item in case.items)
            + RUN_END_CYCLES)


def check_case(case, result, modes):
    cycles = estimated_cycles(case)
    assert cycles <= CYCLE_BUDGET[case.name], \
        f"{case.name}: about {cycles} core cycles, over the budget of {CYCLE_BUDGET[case.name]}"
    writes = {}
    for index, _, _ in case.midframe:
        assert case.items[index][0] == 0, case.name
        writes[index] = writes.get(index, 0) + 1
    for index, _, _ in case.gap_writes:
        assert case.items[index][0] == 2, case.name
        writes[index] = writes.get(index, 0) + 1
    for index, count in writes.items():
        assert ITEM_WRITE_CYCLES * count + 100 <= case.items[index][3], \
            f"{case.name}: {count} writes do not fit in item {index}"
    if case.name == "zero_invalid":
        for mode, _, _, _, _, expected in ties_of(modes):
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
            f"{len(result.records)} records, {len(result.slopes)} slope words, "
            f"about {estimated_cycles(case)} core cycles, {counters}")


README = """\
Test cases
==========

The folders here are generated by model/make_cases.py from the reference
model (``make cases``) and are committed with it. They are not edited by
hand. The format and the cases are described in Jerome-WFS verification,
sections Case files and Cases.
"""

README_MODES = """\
{title}
{underline}

The folders here are generated by model/make_cases.py from the reference
model at MODES = {modes} (``make cases-m{modes}``) and are committed with it.
They are not edited by hand. The cases are those of tests/cases, with the
matrix written for modes 0 to {last} only and zero expected in record slots
{modes} to 7. In zero_invalid only the rounding ties of modes 0 to {last} are
set. The format and the cases are described in Jerome-WFS verification,
sections Case files and Cases.
"""


def readme(modes):
    if modes == model.MODES:
        return README
    title = f"Test cases at MODES = {modes}"
    return README_MODES.format(title=title, underline="=" * len(title), modes=modes, last=modes - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--modes", type=int, default=model.MODES, choices=range(3, model.MODES + 1),
                        metavar="3..8", help="mode count of the design, 8 by default")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    arguments = parser.parse_args()

    builders = [builder for builder in CASES
                if not arguments.cases or builder.__name__ in arguments.cases]
    unknown = set(arguments.cases) - {builder.__name__ for builder in CASES}
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    os.makedirs(arguments.out, exist_ok=True)
    with ProcessPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        for case, result in pool.map(run_case, builders, [arguments.modes] * len(builders)):
            write_case(arguments.out, case, result)
            print(summary(case, result))
    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(readme(arguments.modes))


if __name__ == "__main__":
    main()
