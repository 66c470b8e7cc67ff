# Foyle-DET reference model

import bisect
from dataclasses import dataclass, field

import numpy as np

BINS = 16
DELAYS = 256
BEATS = 1024
LANES = 4

REPORT_LATENCY = 2048
CANCEL_BUDGET = 24
TIME_BITS = 24

ADDR_THRESHOLD = 0x01
ADDR_WINDOW = 0x02
ADDR_TEMPLATE = 0x03
ADDR_CAP = 0x04

THRESHOLD_RESET = 0x30
WINDOW_RESET = 16
TEMPLATE_RESET = 0x368636CC636863

# Minimum reset lengths in clk cycles. The time-reference reset must cover four
# tref_clk periods at the faster clk (8.695 ns) as well.
MIN_CORE_RESET = 32
MIN_TREF_RESET = 29

# Edges at which TS_INVALID is not predicted exactly, relative to the first low
# and the first high line of a reset. A window whose T0 falls in one of these
# bands is refused, so every case keeps its T0s clear of them.
TREF_ASSERT_BAND = (-2, 30)
RELEASE_BAND = (40, 150)

# Mask of the fields that depend on the implementation
REPORT_MASK = ((1 << TIME_BITS) - 1) << 40
STATUS_MASK = 0x3F << 18

# Footprint offsets in TEMPLATE nibble order
FOOTPRINT = [(-1, -2), (-1, -1), (-1, 0), (-1, 1), (-1, 2),
             (0, -2), (0, -1), (0, 1), (0, 2),
             (1, -2), (1, -1), (1, 0), (1, 1), (1, 2)]


# Arithmetic

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def square(i, q):
    return sat((i * i - q * q) >> 6, 13), sat((i * q) >> 5, 13)


def accumulate(total, value, first):
    if first:
        return value
    return sat(total + value, 16)


def energy(sum_i, sum_q):
    return min(65535, (sum_i * sum_i + sum_q * sum_q) >> 12)


def energy_map(sum_i, sum_q):
    si = np.asarray(sum_i, dtype=np.int64)
    sq = np.asarray(sum_q, dtype=np.int64)
    return np.minimum(65535, (si * si + sq * sq) >> 12)


def noise_floor(energies):
    return int(np.asarray(energies, dtype=np.int64).sum()) >> 12


# Local maxima

def _neighbour(emap, b, d):
    if b < 0 or b >= BINS:
        return 0
    return int(emap[b][d % DELAYS])


def is_local_max(emap, b, d, floor, threshold):
    centre = int(emap[b][d])
    if 16 * centre <= floor * threshold:
        return False
    index = DELAYS * b + d
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            if i == 0 and j == 0:
                continue
            other = _neighbour(emap, b + i, d + j)
            other_index = DELAYS * (b + i) + (d + j) % DELAYS
            if other_index < index and not centre > other:
                return False
            if other_index > index and not centre >= other:
                return False
    return True


def local_max_mask(emap, floor, threshold):
    e = np.asarray(emap, dtype=np.int64)
    padded = np.zeros((BINS + 2, DELAYS), dtype=np.int64)
    padded[1:BINS + 1] = e
    delay = np.arange(DELAYS)
    mask = 16 * e > floor * threshold
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            if i == 0 and j == 0:
                continue
            other = np.roll(padded[1 + i:BINS + 1 + i], -j, axis=1)
            if i < 0:
                lower = np.ones(DELAYS, dtype=bool)
            elif i > 0:
                lower = np.zeros(DELAYS, dtype=bool)
            else:
                lower = (delay + j) % DELAYS < delay
            mask &= np.where(lower, e > other, e >= other)
    return mask


def scan(emap, floor, threshold):
    bins, delays = np.nonzero(local_max_mask(emap, floor, threshold))
    return [(int(b), int(d)) for b, d in zip(bins, delays)]


# Candidate list

class CandidateList:

    def __init__(self, depth):
        self.depth = depth
        self.keys = []
        self.overflow = False

    def __len__(self):
        return len(self.keys)

    def insert(self, energy_value, b, d):
        bisect.insort(self.keys, (-energy_value, b, d))
        if len(self.keys) > self.depth:
            self.keys.pop()
            self.overflow = True

    def pop_first(self):
        key = self.keys.pop(0)
        return -key[0], key[1], key[2]

    def remove_region(self, b, d):
        self.keys = [key for key in self.keys
                     if not (abs(key[1] - b) <= 2 and (key[2] - d + 3) % DELAYS <= 6)]

    def entries(self):
        return [(-key[0], key[1], key[2]) for key in self.keys]


# Cancellation

def template_weights(template):
    return [(template >> (4 * n)) & 0xF for n in range(len(FOOTPRINT))]


def subtract_footprint(emap, b, d, pick, weights):
    emap[b][d] = 0
    for (i, j), weight in zip(FOOTPRINT, weights):
        row = b + i
        if row < 0 or row >= BINS:
            continue
        column = (d + j) % DELAYS
        value = int(emap[row][column])
        if pick == 65535 and value == 65535:
            emap[row][column] = 0
        else:
            emap[row][column] = max(0, value - ((pick * weight) >> 4))


@dataclass
class Iteration:
    pick: tuple
    passers: int
    listed_before_insert: int
    dropped: int


def cancel(emap, candidates, floor, threshold, template, cap):
    weights = template_weights(template)
    reports = []
    iterations = []
    while len(candidates) > 0 and len(reports) < cap:
        pick, b, d = candidates.pop_first()
        reports.append((d, b, pick))
        subtract_footprint(emap, b, d, pick, weights)
        candidates.remove_region(b, d)

        # re-evaluate every cell whose neighbourhood meets the footprint
        passers = []
        for row in range(b - 2, b + 3):
            if row < 0 or row >= BINS:
                continue
            for offset in range(-3, 4):
                column = (d + offset) % DELAYS
                if is_local_max(emap, row, column, floor, threshold):
                    passers.append((int(emap[row][column]), row, column))
        listed = len(candidates)
        for entry in passers:
            candidates.insert(*entry)
        dropped = listed + len(passers) - len(candidates)
        iterations.append(Iteration((b, d, pick), len(passers), listed, dropped))
    return reports, len(candidates) > 0, iterations


# Window

@dataclass
class Settings:
    threshold: int = THRESHOLD_RESET
    window: int = WINDOW_RESET
    template: int = TEMPLATE_RESET
    cap: int = 32


@dataclass
class WindowResult:
    floor: int
    candidates: int
    overflow: bool
    cap_reached: bool
    reports: list
    iterations: list


def detect(energies, settings, list_depth=32):
    emap = np.array(energies, dtype=np.int64)
    floor = noise_floor(emap)
    passers = scan(emap, floor, settings.threshold)
    candidates = CandidateList(list_depth)
    for b, d in passers:
        candidates.insert(int(emap[b][d]), b, d)
    reports, cap_reached, iterations = cancel(emap, candidates, floor, settings.threshold,
                                              settings.template, settings.cap)
    return WindowResult(floor, min(4095, len(passers)), candidates.overflow, cap_reached,
                        reports, iterations)


# Configuration registers

class Registers:

    def __init__(self, list_depth=32):
        self.list_depth = list_depth
        self.reset()

    def reset(self):
        self.threshold = THRESHOLD_RESET
        self.window = WINDOW_RESET
        self.template = TEMPLATE_RESET
        self.cap = self.list_depth

    def write(self, address, value):
        field8 = value & 0xFF
        if address == ADDR_THRESHOLD and 1 <= field8 <= 255:
            self.threshold = field8
        elif address == ADDR_WINDOW and 8 <= field8 <= 16:
            self.window = field8
        elif address == ADDR_TEMPLATE:
            self.template = value & ((1 << 56) - 1)
        elif address == ADDR_CAP and field8 <= self.list_depth:
            self.cap = field8
        else:
            return False
        return True

    def settings(self):
        return Settings(self.threshold, self.window, self.template, self.cap)


# Words

def report_word(delay, bin_, energy_value, window, timestamp=0):
    return (delay | bin_ << 8 | energy_value << 12 | (window & 0xFFF) << 28
            | (timestamp & 0xFFFFFF) << 40)


def status_word(window, reports, cancel_cycles, ts_invalid, config_error, overflow,
                cap_reached, aborts, floor, candidates):
    return ((window & 0xFFF) | reports << 12 | cancel_cycles << 18 | int(ts_invalid) << 24
            | int(config_error) << 25 | int(overflow) << 26 | int(cap_reached) << 27
            | min(aborts, 255) << 28 | floor << 36 | min(candidates, 4095) << 52)


def status_fields(word):
    return {
        "window": word & 0xFFF,
        "reports": (word >> 12) & 0x3F,
        "cancel_cycles": (word >> 18) & 0x3F,
        "ts_invalid": (word >> 24) & 1,
        "config_error": (word >> 25) & 1,
        "overflow": (word >> 26) & 1,
        "cap_reached": (word >> 27) & 1,
        "aborts": (word >> 28) & 0xFF,
        "floor": (word >> 36) & 0xFFFF,
        "candidates": (word >> 52) & 0xFFF,
    }


# Beats

def symbol_beat(symbols):
    word = 0
    for k, (i, q) in enumerate(symbols):
        word |= ((q & 0x3FF) << 10 | (i & 0x3FF)) << (20 * k)
    return word


def beat_symbols(word):
    symbols = []
    for k in range(LANES):
        part = (word >> (20 * k)) & 0xFFFFF
        i = part & 0x3FF
        q = part >> 10
        symbols.append((i - 1024 if i >= 512 else i, q - 1024 if q >= 512 else q))
    return symbols


def config_beat(address, value, spare=0):
    return (value & ((1 << 64) - 1)) << 16 | (spare & 0xFF) << 8 | (address & 0xFF)


def beat_cells(c):
    b = c >> 6
    return [(b, 4 * (c & 63) + k) for k in range(LANES)]


# Stimulus and cycle-level behaviour

class Stimulus:

    def __init__(self):
        self.rst_n = []
        self.tref_rst_n = []
        self.valid = []
        self.config = []
        self.first = []
        self.data = []

    def __len__(self):
        return len(self.valid)

    def add(self, valid=0, config=0, first=0, data=0, rst_n=1, tref_rst_n=1):
        self.rst_n.append(rst_n)
        self.tref_rst_n.append(tref_rst_n)
        self.valid.append(valid)
        self.config.append(config)
        self.first.append(first)
        self.data.append(data)

    def hold_reset(self, start, length, core=True, tref=False):
        for line in range(start, start + length):
            if core:
                self.rst_n[line] = 0
            if tref:
                self.tref_rst_n[line] = 0


@dataclass
class Word:
    line: int
    status: int
    data: int
    mask: int
    timestamp_checked: int


@dataclass
class WindowRecord:
    number: int
    start: int
    t0: int
    settings: Settings
    result: WindowResult
    ts_invalid: bool
    config_error: bool
    aborts: int
    words_sent: int = 0


@dataclass
class Expected:
    cycles: int
    words: list = field(default_factory=list)
    t0_lines: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    aborted: int = 0


def low_runs(levels):
    runs = []
    start = None
    for line, level in enumerate(levels):
        if level == 0 and start is None:
            start = line
        elif level == 1 and start is not None:
            runs.append((start, line))
            start = None
    if start is not None:
        runs.append((start, len(levels)))
    return runs


class TimestampState:

    def __init__(self, core_runs, tref_runs):
        self.core_runs = core_runs
        self.tref_runs = tref_runs

    def invalid_at(self, line):
        invalid = False
        for low, high in self.tref_runs:
            if low + TREF_ASSERT_BAND[0] <= line <= low + TREF_ASSERT_BAND[1]:
                raise ValueError(f"T0 at line {line} too near a time-reference reset at {low}")
            if high + RELEASE_BAND[0] <= line <= high + RELEASE_BAND[1]:
                raise ValueError(f"T0 at line {line} too near a time-reference release at {high}")
            if low + TREF_ASSERT_BAND[1] < line < high + RELEASE_BAND[0]:
                invalid = True
        for low, high in self.core_runs:
            if high + RELEASE_BAND[0] <= line <= high + RELEASE_BAND[1]:
                raise ValueError(f"T0 at line {line} too near a core reset release at {high}")
            if low <= line < high + RELEASE_BAND[0]:
                invalid = True
        return invalid


class Ingress:

    WAITING = 0
    IN_GRID = 1
    GRID_DUE = 2

    def __init__(self, list_depth):
        self.list_depth = list_depth
        self.registers = Registers(list_depth)
        self.reset()

    def reset(self):
        self.registers.reset()
        self.state = self.WAITING
        self.next_number = 0
        self.aborts = 0
        self.config_error = False
        self.window = None

    def start(self, line):
        self.window = {
            "number": self.next_number,
            "start": line,
            "settings": self.registers.settings(),
            "grid": 0,
            "beat": 0,
            "sum_i": [[0] * DELAYS for _ in range(BINS)],
            "sum_q": [[0] * DELAYS for _ in range(BINS)],
        }
        self.next_number = (self.next_number + 1) % 4096

    def abort(self):
        self.aborts += 1
        self.window = None

    def take(self, word):
        window = self.window
        first = window["grid"] == 0
        sum_i = window["sum_i"]
        sum_q = window["sum_q"]
        for (b, d), (i, q) in zip(beat_cells(window["beat"]), beat_symbols(word)):
            square_i, square_q = square(i, q)
            sum_i[b][d] = accumulate(sum_i[b][d], square_i, first)
            sum_q[b][d] = accumulate(sum_q[b][d], square_q, first)
        window["beat"] += 1
        if window["beat"] < BEATS:
            self.state = self.IN_GRID
            return False
        window["beat"] = 0
        window["grid"] += 1
        if window["grid"] < window["settings"].window:
            self.state = self.GRID_DUE
            return False
        self.state = self.WAITING
        return True

    def beat(self, line, config, first, data):
        """Return the finished window at its T0, else None."""
        if config:
            if not self.registers.write(data & 0xFF, data >> 16):
                self.config_error = True
            return None
        if self.state == self.WAITING:
            if not first:
                return None
            self.start(line)
        elif self.state == self.IN_GRID:
            if first:
                self.abort()
                self.start(line)
        elif not first:
            self.abort()
            self.state = self.WAITING
            return None
        if self.take(data):
            finished = self.window
            self.window = None
            return finished
        return None


def simulate(stimulus, list_depth=32):
    core_runs = low_runs(stimulus.rst_n)
    tref_runs = low_runs(stimulus.tref_rst_n)
    for low, high in core_runs:
        if high - low < MIN_CORE_RESET:
            raise ValueError(f"core reset at line {low} shorter than {MIN_CORE_RESET} cycles")
    for low, high in tref_runs:
        if high - low < MIN_TREF_RESET:
            raise ValueError(f"time-reference reset at line {low} shorter than {MIN_TREF_RESET} cycles")
    timestamps = TimestampState(core_runs, tref_runs)

    # Edges at which the clk domain is held in reset
    cleared = {}
    for low, high in core_runs:
        for line in range(low + 2, min(high + 2, len(stimulus))):
            cleared[line] = line == low + 2

    expected = Expected(len(stimulus))
    ingress = Ingress(list_depth)
    pending = {}
    for line in range(len(stimulus)):
        if line in cleared:
            if cleared[line]:
                for due in [due for due in pending if due >= line]:
                    del pending[due]
                expected.aborted += ingress.window is not None
                ingress.reset()
            continue
        if not stimulus.valid[line]:
            continue
        finished = ingress.beat(line, stimulus.config[line], stimulus.first[line],
                                stimulus.data[line])
        if finished is None:
            continue

        # Detection and words of a finished window
        energies = energy_map(finished["sum_i"], finished["sum_q"])
        result = detect(energies, finished["settings"], list_depth)
        record = WindowRecord(finished["number"], finished["start"], line, finished["settings"],
                              result, timestamps.invalid_at(line), ingress.config_error,
                              min(ingress.aborts, 255))
        ingress.config_error = False
        ingress.aborts = 0
        expected.windows.append(record)
        due = line + REPORT_LATENCY
        for delay, bin_, energy_value in result.reports:
            pending[due] = (record, 0, report_word(delay, bin_, energy_value, record.number),
                            REPORT_MASK, int(not record.ts_invalid))
            due += 1
        pending[due] = (record, 1, status_word(record.number, len(result.reports), 0,
                                               record.ts_invalid, record.config_error,
                                               result.overflow, result.cap_reached,
                                               record.aborts, result.floor, result.candidates),
                        STATUS_MASK, 0)

    for due in sorted(pending):
        if due >= len(stimulus):
            raise ValueError(f"word due at line {due} after the end of the stimulus")
        record, status, data, mask, checked = pending[due]
        record.words_sent += 1
        expected.words.append(Word(due, status, data, mask, checked))
    expected.t0_lines = [record.t0 for record in expected.windows if record.words_sent > 0]
    return expected
