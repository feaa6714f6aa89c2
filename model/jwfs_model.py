import operator
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
FRAME_SIZE = 2048
WINDOW = 64
LANES = 16
BEATS_PER_ROW = FRAME_SIZE // LANES
FRAME_BEATS = FRAME_SIZE * BEATS_PER_ROW
MAX_COLUMNS = 32
MAX_ROWS = 32
MODES = 8
COUNTER_MAX = 0xFFFF
TERMINATOR = (1 << 64) - 1

ADDR_ID = 0x0000
ADDR_GRID_ORIGIN = 0x0001
ADDR_GRID_PITCH = 0x0002
ADDR_GRID_SIZE = 0x0003
ADDR_GRID_STATUS = 0x0004
ADDR_TABLE = 0x1000
ADDR_SLOPE = 0x2000
ADDR_MATRIX = 0x4000

COUNTER_NAMES = ("FRAMES", "SHORT_FRAMES", "LONG_FRAMES", "DROP_BEATS",
                 "GRID_ERRORS", "REC_DROPS", "SLOPE_CUTS")
COUNTER_BASE = 0x0010

# rough offsets in core cycles, used only to order records, streams and
# slope writes against a ready schedule. an outcome that hangs on two events
# closer than DECISION_MARGIN is refused
PIPE_LATENCY = 16
RECORD_LATENCY = 16
DECISION_MARGIN = 1024

# words the slope stream holds read from the banks while slope_ready is
# low. a cut stream still sends them before its terminator, so this value
# must match the stream buffer of the design
STREAM_AHEAD = 5


# fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value):
    return min(value, COUNTER_MAX)


# pixel formula

_HASH_X = [(x * 0x9E3779B1) & MASK32 for x in range(FRAME_SIZE)]
_LOCAL = list(range(WINDOW))


def spot_centre(cell_x, cell_y, seed):
    ox = 16 + (5 * cell_x + 3 * cell_y + seed) % 32
    oy = 16 + (7 * cell_x + 11 * cell_y + 2 * seed) % 32
    amp = 100 + (13 * cell_x + 29 * cell_y + 7 * seed) % 2600
    return ox, oy, amp


def pixel(x, y, seed):
    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + seed * 0xC2B2AE3D) & MASK32
    h ^= h >> 15
    noise = h & 63
    ox, oy, amp = spot_centre(x >> 6, y >> 6, seed)
    d = abs((x & 63) - ox) + abs((y & 63) - oy)
    spot = (24 - d) * amp if d < 24 else 0
    return min(0xFFFF, 100 + noise + spot)


def pixel_row(y, left, seed, width=WINDOW):
    base = (y * 0x85EBCA77 + seed * 0xC2B2AE3D) & MASK32
    hashes = [(hx + base) & MASK32 for hx in _HASH_X[left:left + width]]
    row = [100 + ((h ^ (h >> 15)) & 63) for h in hashes]

    # spots of the cells the row crosses
    cell_y = y >> 6
    for cell_x in range(left >> 6, ((left + width - 1) >> 6) + 1):
        ox, oy, amp = spot_centre(cell_x, cell_y, seed)
        dy = abs((y & 63) - oy)
        if dy >= 24:
            continue
        reach = 23 - dy
        centre = (cell_x << 6) + ox
        # a spot lights only the pixels of its own cell
        first = max(left, centre - reach, cell_x << 6)
        last = min(left + width, centre + reach + 1, (cell_x + 1) << 6)
        for x in range(first, last):
            d = abs(x - centre) + dy
            row[x - left] = min(0xFFFF, row[x - left] + (24 - d) * amp)
    return row


def window_pixels(seed, left, top):
    return [pixel_row(top + ly, left, seed) for ly in range(WINDOW)]


def beat_pixels(beat, seed):
    y, column = divmod(beat, BEATS_PER_ROW)
    return pixel_row(y, column * LANES, seed, LANES)


# window sums and slopes

def window_sums(seed, left, top, threshold):
    intensity = moment_x = moment_y = 0
    for ly in range(WINDOW):
        row = pixel_row(top + ly, left, seed)
        values = [p - threshold if p > threshold else 0 for p in row]
        row_sum = sum(values)
        intensity += row_sum
        moment_y += ly * row_sum
        moment_x += sum(map(operator.mul, values, _LOCAL))
    return intensity, moment_x, moment_y


def centroid(moment, intensity):
    return (1024 * moment) // intensity


@dataclass
class TableEntry:
    threshold: int = 0
    ref_x: int = 0
    ref_y: int = 0
    valid: int = 0
    spare: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF,
                   (word >> 48) & 1, word >> 49)

    def pack(self):
        return (self.threshold | self.ref_x << 16 | self.ref_y << 32
                | self.valid << 48 | self.spare << 49)


def slope_word(intensity, slope_x, slope_y):
    return (intensity << 36 | to_unsigned(slope_y, 18) << 18
            | to_unsigned(slope_x, 18))


def split_slope_word(word):
    return word >> 36, to_signed(word, 18), to_signed(word >> 18, 18)


def window_result(sums, entry):
    intensity, moment_x, moment_y = sums
    if not entry.valid:
        return 0
    if intensity == 0:
        return slope_word(0, 0, 0)
    slope_x = centroid(moment_x, intensity) - entry.ref_x
    slope_y = centroid(moment_y, intensity) - entry.ref_y
    return slope_word(intensity, slope_x, slope_y)


# reconstruction and record

def round_half_even(value, shift):
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def mode_value(total):
    return to_signed(round_half_even(total, 13), 32)


def coefficients(matrix_word, column):
    shift = 32 * (column & 1)
    return (to_signed(matrix_word >> shift, 16),
            to_signed(matrix_word >> (shift + 16), 16))


def mode_sum(slope_banks, matrix_bank, nx, ny):
    total = 0
    for r in range(ny):
        for c in range(nx):
            address = 16 * r + c // 2
            _, slope_x, slope_y = split_slope_word(slope_banks[c & 1][address])
            coeff_x, coeff_y = coefficients(matrix_bank[address], c)
            total += slope_x * coeff_x + slope_y * coeff_y
    return total


def record_word(tag, modes):
    word = (tag & 0xFFFF) << 256
    for m, value in enumerate(modes):
        word |= to_unsigned(value, 32) << (32 * m)
    return word


def stream_order(nx, ny):
    return [(r, c) for r in range(ny) for c in range(nx)]


# grid

@dataclass(frozen=True)
class Grid:
    x0: int = 0
    y0: int = 0
    px: int = 64
    py: int = 64
    nx: int = 32
    ny: int = 32

    @classmethod
    def from_registers(cls, origin, pitch, size):
        return cls(origin & 0x7FF, (origin >> 16) & 0x7FF, pitch & 0xFFF,
                   (pitch >> 16) & 0xFFF, size & 0x3F, (size >> 8) & 0x3F)

    def registers(self):
        return (self.x0 | self.y0 << 16, self.px | self.py << 16,
                self.nx | self.ny << 8)

    def legal(self):
        return (64 <= self.px <= 2048 and 64 <= self.py <= 2048
                and 1 <= self.nx <= MAX_COLUMNS and 1 <= self.ny <= MAX_ROWS
                and self.x0 + (self.nx - 1) * self.px + WINDOW - 1 <= FRAME_SIZE - 1
                and self.y0 + (self.ny - 1) * self.py + WINDOW - 1 <= FRAME_SIZE - 1)

    def corner(self, r, c):
        return self.x0 + c * self.px, self.y0 + r * self.py

    def close_beat(self, r, c):
        left, top = self.corner(r, c)
        return (top + WINDOW - 1) * BEATS_PER_ROW + (left + WINDOW - 1) // LANES

    def windows(self):
        return stream_order(self.nx, self.ny)


def bank_address(r, c):
    return c & 1, 16 * r + c // 2


# engine

@dataclass
class FrameRun:
    index: int
    tag: int
    seed: int
    grid: Grid
    start: int
    beats: int = 0
    words: dict = field(default_factory=dict)
    write_times: list = field(default_factory=list)
    record: int = None
    ready_time: int = None
    stream: list = field(default_factory=list)
    long: bool = False


@dataclass
class RunResult:
    records: list
    slopes: list
    counters: list
    frames: list


class ScheduleError(Exception):
    pass


class Engine:
    def __init__(self, modes=MODES):
        self.modes = modes
        self.origin, self.pitch, self.size = Grid().registers()
        self.table = [[0] * 512 for _ in range(2)]
        self.slope_banks = [[0] * 512 for _ in range(2)]
        self.matrix = [[0] * 512 for _ in range(modes)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def grid(self):
        return Grid.from_registers(self.origin, self.pitch, self.size)

    def count(self, name, amount=1):
        self.counters[name] = saturate(self.counters[name] + amount)

    def entry(self, r, c):
        bank, address = bank_address(r, c)
        return TableEntry.unpack(self.table[bank][address])

    # host access: write returns False where the node answers ERROR,
    # read returns None for ERROR

    def host_write(self, address, data):
        data &= (1 << 64) - 1
        if address == ADDR_GRID_ORIGIN:
            self.origin = data & 0x07FF07FF
        elif address == ADDR_GRID_PITCH:
            self.pitch = data & 0x0FFF0FFF
        elif address == ADDR_GRID_SIZE:
            self.size = data & 0x3F3F
        elif ADDR_TABLE <= address < ADDR_TABLE + 1024:
            r, c = divmod(address - ADDR_TABLE, 32)
            bank, word = bank_address(r, c)
            self.table[bank][word] = data
        elif ADDR_MATRIX <= address < ADDR_MATRIX + 512 * self.modes:
            m, word = divmod(address - ADDR_MATRIX, 512)
            self.matrix[m][word] = data
        else:
            return False
        return True

    def host_read(self, address):
        if address == ADDR_ID:
            return (0x4A57 << 16) | (1 << 8) | self.modes
        if address == ADDR_GRID_ORIGIN:
            return self.origin
        if address == ADDR_GRID_PITCH:
            return self.pitch
        if address == ADDR_GRID_SIZE:
            return self.size
        if address == ADDR_GRID_STATUS:
            return int(self.grid().legal())
        if COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES):
            return self.counters[COUNTER_NAMES[address - COUNTER_BASE]]
        for base, banks in ((ADDR_TABLE, self.table), (ADDR_SLOPE, self.slope_banks)):
            if base <= address < base + 1024:
                r, c = divmod(address - base, 32)
                bank, word = bank_address(r, c)
                return banks[bank][word]
        if ADDR_MATRIX <= address < ADDR_MATRIX + 512 * self.modes:
            m, word = divmod(address - ADDR_MATRIX, 512)
            return self.matrix[m][word]
        return None

    # frame processing

    def close_windows(self, frame):
        grid = frame.grid
        for r, c in grid.windows():
            beat = grid.close_beat(r, c)
            if beat >= frame.beats:
                continue
            left, top = grid.corner(r, c)
            entry = self.entry(r, c)
            sums = window_sums(frame.seed, left, top, entry.threshold)
            word = window_result(sums, entry)
            bank, address = bank_address(r, c)
            self.slope_banks[bank][address] = word
            frame.words[(r, c)] = word
            frame.write_times.append(frame.start + beat + PIPE_LATENCY)

        last = (grid.ny - 1, grid.nx - 1)
        if last not in frame.words:
            return
        modes = [mode_value(mode_sum(self.slope_banks, self.matrix[m], grid.nx, grid.ny))
                 for m in range(self.modes)]
        modes += [0] * (MODES - self.modes)
        frame.record = record_word(frame.tag, modes)
        frame.ready_time = (frame.write_times[-1] + 16 * grid.ny + grid.ny // 2
                            + RECORD_LATENCY)
        frame.stream = [frame.words[window] for window in grid.windows()]

    # midframe writes (grid registers only) apply from the next pix_sof on,
    # gap writes are made during an idle item and may go anywhere
    def run(self, items, midframe=(), rec_low=(), slope_low=(), gap_writes=()):
        writes_by_item = {}
        for index, address, data in midframe:
            writes_by_item.setdefault(index, []).append((address, data))
        gap_by_item = {}
        for index, address, data in gap_writes:
            gap_by_item.setdefault(index, []).append((address, data))

        frames = []
        open_frame = None
        time = 0
        for index, (kind, tag, seed, count) in enumerate(items):
            if kind == 2:
                for address, data in gap_by_item.pop(index, []):
                    if not self.host_write(address, data):
                        raise ValueError(f"item {index}: gap write to {address:#06x}")
                time += count
                continue

            if kind == 1:
                if open_frame is not None and open_frame.beats < FRAME_BEATS:
                    raise ValueError(f"item {index}: beats without pix_sof continue an open frame")
                self.drop_beats(open_frame, count)
                time += count
                continue

            if kind != 0:
                raise ValueError(f"item {index}: unknown kind {kind}")

            # pix_sof ends the open frame
            if open_frame is not None and open_frame.beats < FRAME_BEATS:
                self.count("SHORT_FRAMES")
            open_frame = None

            grid = self.grid()
            if grid.legal():
                open_frame = FrameRun(index, tag, seed, grid, time)
                frames.append(open_frame)
                open_frame.beats = min(count, FRAME_BEATS)
                self.close_windows(open_frame)
                self.drop_beats(open_frame, count - open_frame.beats)
            else:
                self.count("GRID_ERRORS")
                self.count("DROP_BEATS", count)
            time += count

            for address, data in writes_by_item.pop(index, []):
                if address not in (ADDR_GRID_ORIGIN, ADDR_GRID_PITCH, ADDR_GRID_SIZE):
                    raise ValueError(f"item {index}: midframe write to {address:#06x}")
                self.host_write(address, data)

        if writes_by_item or gap_by_item:
            raise ValueError(f"writes for items of the wrong kind: {sorted(writes_by_item)} {sorted(gap_by_item)}")

        records = self.resolve_records(frames, rec_low)
        slopes = self.resolve_streams(frames, slope_low)
        counters = [self.counters[name] for name in COUNTER_NAMES]
        return RunResult(records, slopes, counters, frames)

    def drop_beats(self, frame, count):
        if count <= 0:
            return
        if frame is not None and frame.beats == FRAME_BEATS:
            if not frame.long:
                self.count("LONG_FRAMES")
                frame.long = True
        self.count("DROP_BEATS", count)

    # outputs against the ready schedule

    def resolve_records(self, frames, rec_low):
        records = []
        waiting_until = None
        for frame in frames:
            if frame.record is None:
                continue
            ready = frame.ready_time
            if waiting_until is not None:
                check_margin(ready, waiting_until, "record ready against the waiting record")
                if ready < waiting_until:
                    self.count("REC_DROPS")
                    continue
            waiting_until = first_high(ready, rec_low)
            records.append(frame.record)
            self.count("FRAMES")
        return records

    def resolve_streams(self, frames, slope_low):
        write_times = sorted(t for frame in frames for t in frame.write_times)
        lines = []
        previous_end = 0
        for frame in frames:
            if frame.record is None:
                continue
            pending = frame.ready_time
            start = max(pending, previous_end)
            cut = next((t for t in write_times if t > pending), None)

            if cut is not None and cut < start:
                check_margin(cut, start, "slope write against the stream start")
                self.count("SLOPE_CUTS")
                continue

            total = len(frame.stream)
            all_read = read_done_time(start, total, slope_low)
            if cut is None or cut > all_read:
                if cut is not None:
                    check_margin(cut, all_read, "slope write against the stream's last read")
                lines += [(0, word) for word in frame.stream[:-1]]
                lines.append((1, frame.stream[-1]))
                previous_end = transfer_time(start, total, slope_low)
                continue

            # cut while stalled, words read so far and the terminator
            check_stalled(start, cut, slope_low)
            sent = min(total, transfers_before(start, cut, slope_low) + STREAM_AHEAD)
            lines += [(0, word) for word in frame.stream[:sent]]
            lines.append((1, TERMINATOR))
            self.count("SLOPE_CUTS")
            done = transfers_before(start, cut, slope_low)
            previous_end = transfer_time(cut, sent - done + 1, slope_low)
        return lines


# ready schedules are lists of (first, last) cycles with the ready low

def is_low(time, low):
    return any(first <= time <= last for first, last in low)


def first_high(time, low):
    while is_low(time, low):
        time = max(last for first, last in low if first <= time <= last) + 1
    return time


def transfers_before(start, end, low):
    blocked = sum(max(0, min(last + 1, end) - max(first, start)) for first, last in low)
    return max(0, end - start - blocked)


def transfer_time(start, count, low):
    time = start
    while count > 0:
        time = first_high(time, low)
        count -= 1
        time += 1
    return time


def read_done_time(start, count, low):
    if count <= STREAM_AHEAD:
        return start + count
    return transfer_time(start, count - STREAM_AHEAD, low) + STREAM_AHEAD


def check_margin(first, second, what):
    if abs(first - second) < DECISION_MARGIN:
        raise ScheduleError(f"{what} within {DECISION_MARGIN} cycles ({first} and {second})")


def check_stalled(start, cut, low):
    settled = cut - DECISION_MARGIN
    if settled >= start and any(first <= settled and cut <= last for first, last in low):
        return
    raise ScheduleError(f"stream cut at {cut} without slope_ready held low since {settled}")
