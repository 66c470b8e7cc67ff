#!/usr/bin/env python3
# Foyle-DET test case generator

import argparse
import functools
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import foyle_det_model as model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TAIL = 64


# Stimulus construction

class Builder:

    def __init__(self, name, seed, list_depth):
        self.name = name
        self.seed = seed
        self.list_depth = list_depth
        self.rng = np.random.default_rng(seed)
        self.stim = model.Stimulus()
        self.core_hold = 0
        self.tref_hold = 0
        self.throughput = False
        self.test_mode = 0
        self.test_lines = []

    @property
    def line(self):
        return len(self.stim)

    def add(self, valid=0, config=0, first=0, data=0):
        rst_n = 0 if self.core_hold > 0 else 1
        tref_rst_n = 0 if self.tref_hold > 0 else 1
        self.core_hold = max(0, self.core_hold - 1)
        self.tref_hold = max(0, self.tref_hold - 1)
        self.stim.add(valid, config, first, data, rst_n, tref_rst_n)
        self.test_lines.append(self.test_mode)

    def hold_reset(self, core=0, tref=0):
        self.core_hold = max(self.core_hold, core)
        self.tref_hold = max(self.tref_hold, tref)

    def junk(self):
        return int(self.rng.integers(0, 1 << 40)) << 40 | int(self.rng.integers(0, 1 << 40))

    def idle(self, count, junk=False):
        for _ in range(count):
            if junk:
                self.add(int(self.rng.integers(0, 2)), int(self.rng.integers(0, 2)),
                         int(self.rng.integers(0, 2)), self.junk())
            else:
                self.add(0, 0, int(self.rng.integers(0, 2)), self.junk())

    def config(self, address, value, first=0, spare=0):
        self.add(1, 1, first, model.config_beat(address, value, spare))

    def prologue(self, window=8):
        self.hold_reset(core=32, tref=32)
        self.idle(32, junk=True)
        self.idle(4)
        if window != model.WINDOW_RESET:
            self.config(model.ADDR_WINDOW, window)

    def tail(self):
        self.idle(model.REPORT_LATENCY + self.list_depth + TAIL)


class Traffic:
    """Symbol beats of a list of grids, pulled into a Builder a few lines at a time."""

    def __init__(self, builder, grids, gap_rate=0.0, gap_max=6, inserts=None, first=None):
        self.builder = builder
        self.lines = {}
        self.source = self._lines(grids, gap_rate, gap_max, inserts or {}, first or {})
        self.done = False

    def _lines(self, grids, gap_rate, gap_max, inserts, first):
        rng = self.builder.rng
        for g, (grid_i, grid_q) in enumerate(grids):
            for c in range(model.BEATS):
                for entry in inserts.get((g, c), []):
                    yield entry, None
                if gap_rate and rng.random() < gap_rate:
                    for _ in range(int(rng.integers(1, gap_max + 1))):
                        yield ("idle",), None
                cells = model.beat_cells(c)
                data = model.symbol_beat([(int(grid_i[b][d]), int(grid_q[b][d])) for b, d in cells])
                yield ("beat", first.get((g, c), int(c == 0)), data), (g, c)

    def pull(self, count=None, until_line=None):
        builder = self.builder
        pulled = 0
        while not self.done:
            if count is not None and pulled >= count:
                return
            if until_line is not None and builder.line >= until_line:
                return
            try:
                entry, tag = next(self.source)
            except StopIteration:
                self.done = True
                return
            if tag is not None:
                self.lines[tag] = builder.line
            kind = entry[0]
            if kind == "beat":
                builder.add(1, 0, entry[1], entry[2])
            elif kind == "idle":
                builder.idle(1)
            elif kind == "config":
                builder.config(*entry[1:])
            elif kind == "line":
                builder.add(*entry[1:])
            pulled += 1


# Scenes

def clip10(values):
    return np.clip(np.rint(values), -512, 511).astype(np.int64)


def triangle(x):
    return max(0.0, 1.0 - abs(x) / 2.0)


def random_bursts(rng, count, low=60.0, high=320.0):
    bursts = []
    for _ in range(count):
        bursts.append({
            "delay": int(rng.integers(0, model.DELAYS)),
            "bin": int(rng.integers(0, model.BINS)),
            "amplitude": math.exp(rng.uniform(math.log(low), math.log(high))),
            "phase": rng.uniform(0, 2 * math.pi),
            "fraction": rng.uniform(0, 1),
            "offset": rng.uniform(-0.5, 0.5),
        })
    return bursts


def burst_scene(rng, window, bursts, noise):
    """Correlator output: each burst spreads over two delays and a few bins."""
    grids = []
    for _ in range(window):
        field = np.zeros((model.BINS, model.DELAYS), dtype=complex)
        for burst in bursts:
            bit = 1 if rng.random() < 0.5 else -1
            rotation = burst["amplitude"] * bit * complex(math.cos(burst["phase"]),
                                                          math.sin(burst["phase"]))
            for i in range(-2, 3):
                b = burst["bin"] + i
                if b < 0 or b >= model.BINS:
                    continue
                bin_gain = float(np.sinc(i - burst["offset"]))
                for j in range(-1, 3):
                    delay_gain = triangle(j - burst["fraction"])
                    field[b][(burst["delay"] + j) % model.DELAYS] += rotation * bin_gain * delay_gain
        field += noise * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))
        grids.append((clip10(field.real), clip10(field.imag)))
    return grids


def energy_table(window):
    return [model.energy(min(32767, window * model.square(a, 0)[0]), 0) for a in range(512)]


def amplitude_for(target, window):
    table = energy_table(window)
    return min(range(512), key=lambda a: (abs(table[a] - target), a))


def cell_scene(rng, window, cells, background=0):
    """Grids with a constant BPSK amplitude per cell, or a list of (I, Q) per grid."""
    grids = []
    for g in range(window):
        grid_i = rng.integers(-background, background + 1, size=(model.BINS, model.DELAYS))
        grid_q = rng.integers(-background, background + 1, size=(model.BINS, model.DELAYS))
        for (b, d), value in cells.items():
            if isinstance(value, list):
                grid_i[b][d], grid_q[b][d] = value[g]
            else:
                bit = 1 if rng.random() < 0.5 else -1
                grid_i[b][d] = bit * value
                grid_q[b][d] = 0
        grids.append((grid_i, grid_q))
    return grids


def exact_sums(target):
    """Every pair of I and Q sums whose energy is exactly target, largest I first."""
    low = target << 12
    high = ((target + 1) << 12) - 1
    for sum_i in range(math.isqrt(high), 0, -1):
        sum_q = math.isqrt(max(0, low - sum_i * sum_i - 1)) + 1 if low > sum_i * sum_i else 0
        if sum_q * sum_q <= high - sum_i * sum_i:
            yield sum_i, sum_q


@functools.lru_cache(maxsize=None)
def square_table():
    """One symbol for each squared value, by its (SI, SQ) pair."""
    values = np.arange(-512, 512)
    i, q = np.meshgrid(values, values, indexing="ij")
    square_i = np.clip((i * i - q * q) >> 6, -4096, 4095)
    square_q = np.clip((i * q) >> 5, -4096, 4095)
    table = {}
    for key in zip(square_i.ravel().tolist(), square_q.ravel().tolist(), i.ravel().tolist(), q.ravel().tolist()):
        table.setdefault(key[:2], key[2:])
    return table


def exact_cell(rng, target, window, table):
    """Symbols of one cell, one per grid, whose window energy is exactly target."""
    for sum_i, sum_q in exact_sums(target):
        for base in range(511, 0, -1):
            rest = (sum_i - (window - 1) * model.square(base, 0)[0], sum_q)
            if rest[0] > 4095:
                break
            if rest not in table:
                continue
            symbols = [(base, 0)] * (window - 1) + [table[rest]]
            signs = rng.choice([-1, 1], size=window)
            cell = [(int(sign) * i, int(sign) * q) for sign, (i, q) in zip(signs, symbols)]
            sums = [0, 0]
            for g, (i, q) in enumerate(cell):
                square = model.square(i, q)
                sums = [model.accumulate(sums[n], square[n], g == 0) for n in range(2)]
            assert model.energy(*sums) == target
            return cell
    raise ValueError(f"no symbols for energy {target}")


def zero_scene(window):
    zero = np.zeros((model.BINS, model.DELAYS), dtype=np.int64)
    return [(zero, zero)] * window


# Cases

def case_workload(b):
    b.prologue()
    b.throughput = True
    grids = []
    for _ in range(4):
        bursts = random_bursts(b.rng, int(b.rng.integers(6, 13)))
        grids += burst_scene(b.rng, 8, bursts, 12.0)
    Traffic(b, grids).pull()
    b.tail()


def case_config(b):
    depth = b.list_depth
    b.prologue()

    # Rejected values before the first window
    b.config(model.ADDR_THRESHOLD, 0)
    b.config(model.ADDR_WINDOW, 7)
    b.config(model.ADDR_WINDOW, 17)
    b.config(model.ADDR_CAP, depth + 1)
    b.config(0x00, 0x10)
    b.config(0x05, 0x10)
    b.config(0xFF, 0x10, spare=0xA5)
    b.idle(3)

    # Window A keeps the reset values, and B's settings arrive inside A
    scene_a = burst_scene(b.rng, 8, random_bursts(b.rng, 12, 45, 300), 12.0)
    scene_b = burst_scene(b.rng, 8, random_bursts(b.rng, 12, 45, 300), 12.0)
    a_inserts = {(3, 500): [("config", model.ADDR_CAP, 2, 0, 0x5A)],
                 (5, 17): [("config", model.ADDR_THRESHOLD, 0xFFFF_FF20, 1)]}
    window_a = Traffic(b, scene_a, inserts=a_inserts)
    window_a.pull()
    t0_a = window_a.lines[(7, 1023)]

    # Start window B at T0 + 1 and write C's settings before T0 + 2048
    window_b = Traffic(b, scene_b)
    window_b.pull(until_line=t0_a + 700)
    b.config(model.ADDR_CAP, 0)
    b.config(model.ADDR_THRESHOLD, 0x80)
    b.config(model.ADDR_WINDOW, 0x109)
    b.config(model.ADDR_WINDOW, 17)
    b.config(model.ADDR_TEMPLATE, 0xFF_0123456789ABCD)
    window_b.pull(until_line=t0_a + 1900)
    b.config(model.ADDR_CAP, 1)
    b.config(model.ADDR_CAP, 0)
    window_b.pull()

    # Window C: nine grids, cap 0 gives a status word alone
    scene_c = burst_scene(b.rng, 9, random_bursts(b.rng, 14, 45, 300), 12.0)
    c_inserts = {(4, 3): [("config", model.ADDR_WINDOW, 8)],
                 (6, 1000): [("config", model.ADDR_THRESHOLD, 0xFF),
                             ("config", model.ADDR_CAP, 5)],
                 (8, 20): [("config", model.ADDR_TEMPLATE, 0x0F_F0F0F0F0F0F0F0)]}
    Traffic(b, scene_c, inserts=c_inserts).pull()

    # Window D: a cap write in the cycle before its first beat, clustered bursts
    b.idle(5)
    b.config(model.ADDR_CAP, depth)
    bursts = random_bursts(b.rng, 6, 200, 380)
    for burst in list(bursts):
        for step in (3, 4, -5):
            neighbour = dict(burst)
            neighbour["delay"] = (burst["delay"] + step) % model.DELAYS
            neighbour["amplitude"] = burst["amplitude"] * b.rng.uniform(0.6, 0.95)
            bursts.append(neighbour)
    Traffic(b, burst_scene(b.rng, 8, bursts, 12.0)).pull()
    b.tail()


def check_workload(expected, depth):
    assert len(expected.windows) == 4
    for record in expected.windows:
        assert record.result.reports and not record.result.overflow and not record.ts_invalid


def check_config(expected, depth):
    a, b_, c, d = expected.windows
    settings = [(record.settings.window, record.settings.threshold, record.settings.cap)
                for record in expected.windows]
    assert settings == [(8, 0x30, depth), (8, 0x20, 2), (9, 0x80, 0), (8, 0xFF, depth)], settings
    assert c.settings.template == 0x0123456789ABCD and d.settings.template == 0xF0F0F0F0F0F0F0
    assert [record.config_error for record in expected.windows] == [True, True, False, False]
    assert len(a.result.reports) > 2 and b_.result.cap_reached
    assert not c.result.reports and c.result.cap_reached and c.words_sent == 1


def lattice(b0, d0):
    return [(b0 + i, (d0 + j) % model.DELAYS) for i in (-2, 0, 2) for j in (-3, -1, 1, 3)]


def lattice_scene(b, window, b0, d0, others, background=6):
    """A strong pick whose cancellation makes all twelve lattice cells pass at once."""
    rng = b.rng
    cells = {(b0, d0): amplitude_for(60000, window)}
    for cell in lattice(b0, d0):
        if cell[0] == b0 and cell[1] in ((d0 - 1) % 256, (d0 + 1) % 256):
            target = 58000 if cell[1] == (d0 + 1) % 256 else 56500
        else:
            target = rng.uniform(30000, 52000)
        cells[cell] = amplitude_for(target, window)
    placed = 0
    positions = [(bin_, delay) for bin_ in range(0, 16, 2) for delay in range(1, 256, 5)]
    rng.shuffle(positions)
    for bin_, delay in positions:
        if placed == others:
            break
        if abs(bin_ - b0) <= 3 and (delay - d0 + 6) % 256 <= 12:
            continue
        cells[(bin_, delay)] = amplitude_for(rng.uniform(20000, 59000), window)
        placed += 1
    return cell_scene(rng, window, cells, background)


def check_lattice(result, depth, pick, full):
    for step in result.iterations:
        if step.pick[:2] != pick or step.passers != 12:
            continue
        if full and step.listed_before_insert + 12 <= depth:
            continue
        return step
    raise AssertionError(f"no iteration with 12 passers at {pick}")


TIE_HIGH = 0x8001
TIE_LOW = 0x8000
TIE_PICKS = [(2, 31, 61000), (6, 93, 60000), (10, 154, 59000), (13, 216, 58000)]


def tie_cells(b0, d0):
    """Cells at d0 - 3 and d0 + 3 that pass again after the pick at (b0, d0), each against
    neighbours one below it (earlier in scan order) or equal to it (later)."""
    cells = {}
    for side in (-1, 1):
        for i, j, value in ((0, 3, TIE_HIGH), (0, 4, TIE_LOW if side < 0 else TIE_HIGH),
                            (-1, 3, TIE_LOW), (-1, 4, TIE_LOW),
                            (1, 3, TIE_HIGH), (1, 4, TIE_HIGH)):
            cells[(b0 + i, (d0 + side * j) % model.DELAYS)] = value
    return cells


def tie_scene(b, window):
    """Picks at every delay offset within a map word, with near ties at the edges of the
    re-evaluated region. Energies are exact, so one wrong bit in a stored neighbour
    changes a comparison."""
    table = square_table()
    energies = {}
    for b0, d0, pick in TIE_PICKS:
        energies[(b0, d0)] = pick
        energies.update(tie_cells(b0, d0))
    cells = {cell: exact_cell(b.rng, value, window, table) for cell, value in energies.items()}
    return cell_scene(b.rng, window, cells, background=6)


def case_dense(b):
    depth = b.list_depth
    b.prologue()

    # D1: default template, 45 other peaks keep the list full
    d1 = lattice_scene(b, 8, 7, 120, 45)
    d1_inserts = {(2, 100): [("config", model.ADDR_TEMPLATE, 0), ("config", model.ADDR_CAP, 5)]}

    # D2: zero template and a cap of 5, the lattice across the delay wrap
    d2 = lattice_scene(b, 8, 2, 1, 20)
    d2_inserts = {(3, 0): [("config", model.ADDR_THRESHOLD, 0x10),
                           ("config", model.ADDR_TEMPLATE, model.TEMPLATE_RESET),
                           ("config", model.ADDR_CAP, depth)]}

    # D3: strong noise and a low threshold give hundreds of candidates
    d3 = burst_scene(b.rng, 8, random_bursts(b.rng, 10, 150, 400), 70.0)

    # D4: near ties beside the re-evaluated region, default settings again
    d3_inserts = {(7, 1000): [("config", model.ADDR_THRESHOLD, model.THRESHOLD_RESET)]}
    d4 = tie_scene(b, 8)

    Traffic(b, d1, inserts=d1_inserts).pull()
    Traffic(b, d2, inserts=d2_inserts).pull()
    Traffic(b, d3, inserts=d3_inserts).pull()
    Traffic(b, d4).pull()
    b.tail()


def check_dense(expected, depth):
    d1, d2, d3, d4 = expected.windows
    check_lattice(d1.result, depth, (7, 120), True)
    check_lattice(d2.result, depth, (2, 1), False)
    for record in (d1, d2, d3):
        assert record.result.cap_reached, "dense window without CAP_REACHED"
    assert d1.result.overflow and d3.result.overflow, "dense window without OVERFLOW"
    assert d3.result.candidates > 2 * depth
    check_ties(d4.result)


def check_ties(result):
    reports = [(bin_, delay) for delay, bin_, _ in result.reports]
    for b0, d0, pick in TIE_PICKS:
        tied = [(b0, (d0 - 3) % model.DELAYS), (b0, (d0 + 3) % model.DELAYS)]
        assert (b0, d0) in reports, (b0, d0)
        for cell in tied:
            assert cell in reports and reports.index(cell) > reports.index((b0, d0)), cell
    assert len({d0 % 4 for _, d0, _ in TIE_PICKS}) == 4


def saturating_cell(first, later, grids, split):
    return [first] * split + [later] * (grids - split)


def case_edges(b):
    rng = b.rng
    b.prologue(window=model.WINDOW_RESET)
    table = energy_table(16)

    # E1: sixteen grids at reset values, grid edges, plateaus and saturated sums
    full = 511
    cells = {
        (0, 0): 240, (0, 255): 120, (0, 1): 120, (1, 0): 150,
        (15, 255): 230, (15, 254): 110, (15, 0): 100, (14, 255): 140,
        (5, 255): 180, (5, 0): 180,
        (9, 99): full, (9, 100): full, (9, 101): full,
        (12, 40): full, (12, 41): full, (13, 40): full, (13, 41): full,
        (3, 180): saturating_cell((full, 0), (0, full), 16, 9),
        (3, 190): saturating_cell((0, full), (full, 0), 16, 10),
        (3, 200): [(full, full)] * 16,
        (3, 210): [(-512, 0)] * 16,
        (7, 60): [(-512, -512), (0, 0)] * 8,
        (6, 30): 170, (6, 10): 170, (2, 230): 170,
        (11, 60): 200, (8, 60): 200, (8, 58): 200,
    }
    assert table[170] < 65535 and table[200] < 65535
    e1 = cell_scene(rng, 16, cells, background=4)
    e1_inserts = {(14, 512): [("config", model.ADDR_WINDOW, 8)]}
    Traffic(b, e1, inserts=e1_inserts).pull()

    # E2: a window of zeros
    e2_inserts = {(6, 900): [("config", model.ADDR_CAP, 2)]}
    Traffic(b, zero_scene(8), inserts=e2_inserts).pull()

    # E3: three saturated peaks and a cap of 2, one of them re-entered by the first pick
    cells = {(2, 100): full, (4, 103): full, (5, 20): full, (10, 150): 250}
    e3_inserts = {(7, 1000): [("config", model.ADDR_CAP, b.list_depth), ("config", model.ADDR_THRESHOLD, 0xFF)]}
    Traffic(b, cell_scene(rng, 8, cells, background=3), inserts=e3_inserts).pull()

    # E4 and E5: cells at the detection limit, with every threshold bit set, then one
    e4_inserts = {(7, 1000): [("config", model.ADDR_THRESHOLD, 0x10)]}
    Traffic(b, limit_scene(b, 8, 0xFF), inserts=e4_inserts).pull()
    Traffic(b, limit_scene(b, 8, 0x10)).pull()

    # E6: 24 peaks of one energy, so their order comes from bin and delay alone
    Traffic(b, equal_scene(b, 8)).pull()
    b.tail()


LIMIT_FLOOR = 1600
LIMIT_PASS = (3, 40)
LIMIT_EXACT = (3, 43)


def limit_scene(b, window, threshold):
    """A cell exactly at FLOOR x THRESHOLD / 16, which must fail, and one a unit above it.
    Every other cell has one exact energy, so the floor and the limit are exact, and no
    other cell passes while THRESHOLD is at least 0x10."""
    edge = LIMIT_FLOOR * threshold // 16
    assert edge * 16 == LIMIT_FLOOR * threshold and threshold >= 0x10
    others = model.BINS * model.DELAYS - 2
    background = next(value for value in range(1, 65536)
                      if (others * value + 2 * edge + 1) >> 12 == LIMIT_FLOOR)
    table = square_table()
    symbols = {value: exact_cell(b.rng, value, window, table) for value in (background, edge, edge + 1)}
    cells = {}
    for row in range(model.BINS):
        for delay in range(model.DELAYS):
            sign = 1 if b.rng.random() < 0.5 else -1
            cells[(row, delay)] = [(sign * i, sign * q) for i, q in symbols[background]]
    cells[LIMIT_PASS] = symbols[edge + 1]
    cells[LIMIT_EXACT] = symbols[edge]
    return cell_scene(b.rng, window, cells)


EQUAL_ENERGY = 30000
EQUAL_PAIRS = {3: (2, 5, 9, 14), 8: (21, 30, 43, 58), 13: (0, 37, 50, 63)}


def equal_cells():
    """Pairs of equal peaks at delays 4j and 4j + 3, which the scan inserts in one cycle."""
    return [(bin_, 4 * j + k) for bin_, columns in EQUAL_PAIRS.items() for j in columns for k in (0, 3)]


def equal_scene(b, window):
    cell = exact_cell(b.rng, EQUAL_ENERGY, window, square_table())
    return cell_scene(b.rng, window, {position: cell for position in equal_cells()}, background=6)


def check_edges(expected, depth):
    e1, e2, e3, e4, e5, e6 = expected.windows
    reports = [(bin_, delay) for delay, bin_, _ in e6.result.reports]
    assert reports == sorted(equal_cells())[:depth], reports
    for record, threshold in ((e4, 0xFF), (e5, 0x10)):
        reports = [(bin_, delay) for delay, bin_, _ in record.result.reports]
        assert record.settings.threshold == threshold and record.result.floor == LIMIT_FLOOR
        assert reports == [LIMIT_PASS] and record.result.candidates == 1, reports
    reports = [(bin_, delay) for delay, bin_, _ in e1.result.reports]
    assert reports.count((9, 99)) == 1 and (9, 100) not in reports and (9, 101) not in reports
    assert (12, 40) in reports and not {(12, 41), (13, 40), (13, 41)} & set(reports)
    order = [cell for cell in reports if cell in ((6, 30), (6, 10), (2, 230))]
    assert order == [(2, 230), (6, 10), (6, 30)], order
    assert e2.result.candidates == 0 and e2.result.floor == 0 and not e2.result.reports
    assert [(bin_, delay) for delay, bin_, _ in e3.result.reports] == [(2, 100), (4, 103)]
    assert e3.result.cap_reached


def case_gaps_first(b):
    rng = b.rng
    b.prologue()

    def scene():
        return burst_scene(rng, 8, random_bursts(rng, int(rng.integers(6, 11))), 12.0)

    # Two windows cut short by an early in_first, the second one starting the next
    grid0 = scene()
    Traffic(b, grid0[:1], first={(0, 0): 1}).pull(count=300)
    Traffic(b, grid0[:1]).pull(count=600)

    # G1: valid gaps, configuration beats inside grids, ignored in_first
    inserts = {
        (0, 77): [("line", 0, 0, 1, b.junk())],
        (1, 500): [("config", model.ADDR_THRESHOLD, 0x28, 1)],
        (2, 1023): [("line", 0, 1, 1, b.junk())],
        (4, 0): [("config", model.ADDR_TEMPLATE, 0x0123456789ABCD)],
        (4, 600): [("line", 0, 1, 1, b.junk()), ("line", 1, 1, 1, b.junk())],
        (7, 1023): [("idle",), ("idle",), ("idle",)],
    }
    Traffic(b, scene(), gap_rate=0.12, inserts=inserts).pull()
    b.idle(7)

    # G2: in_first on the last beat of the last grid aborts and starts G3
    Traffic(b, scene(), gap_rate=0.02, first={(7, 1023): 1}).pull()

    # Drop the second in_first of G3 and G4, and start G4 40 beats late
    g3 = scene()
    Traffic(b, g3[:3], first={(0, 0): 0, (1, 0): 0, (1, 40): 1, (2, 0): 0}).pull()
    b.config(model.ADDR_TEMPLATE, model.TEMPLATE_RESET)

    # Every in_first of a run aborts the window of the one before
    run = scene()
    Traffic(b, run[:5], first={(g, c): 1 for g in range(5) for c in range(model.BEATS)}).pull(count=4100)

    # Abort the run's last window with the first beat of G5
    Traffic(b, scene(), gap_rate=0.05).pull()
    b.tail()


def check_gaps_first(expected, depth):
    g1, g5 = expected.windows[0], expected.windows[-1]
    assert len(expected.windows) == 2, len(expected.windows)
    assert g1.aborts == 2 and g5.aborts == 255
    assert g5.number == (g1.number + 4104) % 4096, g5.number


def case_core_reset(b):
    rng = b.rng
    b.prologue()

    def scene():
        return burst_scene(rng, 8, random_bursts(rng, int(rng.integers(7, 12)), 80, 300), 12.0)

    # Settings that the reset must restore
    b.config(model.ADDR_THRESHOLD, 0x90)
    b.config(model.ADDR_CAP, 3)
    b.config(model.ADDR_TEMPLATE, 0x11111111111111)

    # C1: reset during accumulation, with beats in the first cycles after release
    c1 = Traffic(b, scene())
    c1.pull(count=2600)
    b.config(0x07, 1)
    b.hold_reset(core=model.MIN_CORE_RESET)
    c1.pull(count=model.MIN_CORE_RESET)
    b.add(1, 0, 1, b.junk())
    b.config(model.ADDR_CAP, 1)
    b.config(model.ADDR_WINDOW, 8)
    c1.pull(count=1500)

    # Reset during the scan of C2, which also drops C3
    c2 = Traffic(b, scene())
    c2.pull()
    t0 = b.line - 1
    c3 = Traffic(b, scene())
    c3.pull(until_line=t0 + 1000)
    b.hold_reset(core=model.MIN_CORE_RESET)
    c3.pull(count=model.MIN_CORE_RESET)
    b.idle(2)
    b.config(model.ADDR_WINDOW, 8)
    b.config(model.ADDR_CAP, 6)
    b.config(model.ADDR_THRESHOLD, 0x20)

    # Reset while the first word of C4 is out, which also drops C5
    c4 = Traffic(b, scene())
    c4.pull()
    t0 = b.line - 1
    c5 = Traffic(b, scene())
    c5.pull(until_line=t0 + model.REPORT_LATENCY + 1)
    b.hold_reset(core=model.MIN_CORE_RESET)
    c5.pull(count=model.MIN_CORE_RESET + 2)
    b.config(model.ADDR_WINDOW, 8)

    # C6 at reset values apart from the window length
    c5.pull(count=200)
    Traffic(b, scene()).pull()

    # Reset the core in test mode once C6's words are out, where rst_n reaches the flops
    # without its synchronizer. Switch test mode only while the reset is inactive.
    b.idle(model.REPORT_LATENCY + b.list_depth + TAIL)
    b.config(model.ADDR_THRESHOLD, 0x90)
    b.config(model.ADDR_CAP, 2)
    b.idle(4)
    b.test_mode = 1
    b.idle(4)
    b.hold_reset(core=model.MIN_CORE_RESET)
    b.idle(model.MIN_CORE_RESET + 8)
    b.test_mode = 0
    b.idle(4)
    b.config(model.ADDR_WINDOW, 8)

    # C7 at reset values again
    Traffic(b, scene()).pull()
    b.tail()


def check_core_reset(expected, depth):
    c2, c4, c6, c7 = expected.windows
    assert c2.words_sent == 0, "window C2 should be dropped by the reset"
    assert c4.words_sent == 3 and len(c4.result.reports) >= 4
    for record in (c6, c7):
        assert record.number == 0 and record.settings.cap == depth and record.result.reports
        assert record.settings.threshold == model.THRESHOLD_RESET
    assert len(c7.result.reports) > 2


def tref_phase_line(line, phase, period=9.09, tref_period=61.035, offset=1.001):
    """First line from this one whose input change falls in clk slot phase of a tref_clk period."""
    while int(((line * period - offset) % tref_period) // period) != phase:
        line += 1
    return line


def case_tref_reset(b):
    rng = b.rng
    b.prologue()

    def scene():
        return burst_scene(rng, 8, random_bursts(rng, int(rng.integers(6, 11))), 12.0)

    # T1: a time-reference reset in each clk slot of a tref_clk period
    t1 = Traffic(b, scene())
    start = b.line
    for phase in range(7):
        t1.pull(until_line=tref_phase_line(start + 500 + 900 * phase, phase))
        b.hold_reset(tref=model.MIN_TREF_RESET)
        t1.pull(count=model.MIN_TREF_RESET)
    t1.pull()
    t0 = b.line - 1

    # T2 ends 31 cycles after a time-reference release, so its timestamp is invalid
    t2 = Traffic(b, scene())
    t2.pull(until_line=t0 + 8 * model.BEATS - 60)
    b.hold_reset(tref=model.MIN_TREF_RESET)
    t2.pull()

    # T3: a long time-reference reset early on, valid again at T0. In test mode the reset
    # ports bypass their synchronizers, and switching it is safe while no reset is active.
    t3 = Traffic(b, scene())
    t3.pull(count=1000)
    b.test_mode = 1
    t3.pull(count=500)
    b.hold_reset(tref=300)
    t3.pull(count=1000)
    b.test_mode = 0
    t3.pull()
    b.tail()


def check_tref_reset(expected, depth):
    flags = [record.ts_invalid for record in expected.windows]
    assert flags == [False, True, False], flags
    numbers = [record.number for record in expected.windows]
    assert numbers == [0, 1, 2], numbers


def case_both_resets(b):
    rng = b.rng
    b.prologue()
    b.config(model.ADDR_CAP, 4)

    # Reset both domains during the reports of B1
    scene = burst_scene(rng, 8, random_bursts(rng, 9, 90, 300), 12.0)
    Traffic(b, scene).pull()
    t0 = b.line - 1
    b2 = Traffic(b, burst_scene(rng, 8, random_bursts(rng, 8), 12.0))
    b2.pull(until_line=t0 + model.REPORT_LATENCY + 1)
    b.hold_reset(core=model.MIN_CORE_RESET, tref=model.MIN_TREF_RESET)
    b2.pull(count=model.MIN_CORE_RESET)

    # Beats in the two cycles after release are ignored, the third starts B3
    b.config(model.ADDR_WINDOW, 8)
    b.add(1, 0, 1, b.junk())
    Traffic(b, burst_scene(rng, 16, random_bursts(rng, 10, 50, 250), 12.0)).pull()
    b.tail()


def check_both_resets(expected, depth):
    b1, b3 = expected.windows
    assert b1.words_sent == 3, b1.words_sent
    assert b3.number == 0 and b3.settings.window == 16 and not b3.ts_invalid


def case_mixed(b):
    rng = b.rng
    depth = b.list_depth
    b.prologue()

    def random_config():
        address = int(rng.choice([1, 2, 3, 4, 0, 9]))
        value = int(rng.integers(0, 1 << 62))
        if address == model.ADDR_WINDOW:
            value = value & ~0xFF | int(rng.integers(7, 11))
        elif address == model.ADDR_CAP:
            value = value & ~0xFF | int(rng.integers(0, depth + 2))
        elif address == model.ADDR_THRESHOLD:
            value = value & ~0xFF | int(rng.integers(0, 0x60))
        return ("config", address, value, int(rng.integers(0, 2)), int(rng.integers(0, 256)))

    # Randomize settings, gaps and configuration beats, and abort one window early
    for window in range(3):
        bursts = random_bursts(rng, int(rng.integers(4, 16)), 40, 380)
        grids = burst_scene(rng, 9, bursts, float(rng.uniform(6, 30)))
        inserts = {}
        for _ in range(int(rng.integers(2, 8))):
            spot = (int(rng.integers(0, 8)), int(rng.integers(0, model.BEATS)))
            inserts.setdefault(spot, []).append(random_config())
        first = {(3, int(rng.integers(1, model.BEATS))): 1} if window == 1 else {}
        traffic = Traffic(b, grids, gap_rate=float(rng.uniform(0, 0.08)), inserts=inserts, first=first)
        traffic.pull()
        b.config(model.ADDR_WINDOW, 8)
    b.tail()


def check_mixed(expected, depth):
    assert len(expected.windows) >= 2
    assert any(record.aborts for record in expected.windows)


SHORT_SINGLES = {(1, 20): 10000, (1, 60): 11000, (1, 100): 12000, (1, 140): 13000}
SHORT_PAIR = {(3, 36): 20000, (3, 39): 20500}
EDGE_PEAKS = [((4, 63), 60000, (4, 66), 40000), ((11, 160), 59000, (11, 157), 20000)]
EDGE_BELOW = ((9, 201), 57000, (11, 204), 35000)
# Pick, weaker peak three delays away in its bin, stronger peak across the grid's edge
GRID_EDGE = [((0, 100), 60000, (0, 103), 20000, (15, 103), 40000),
             ((15, 200), 59000, (15, 203), 19000, (0, 203), 39000)]
FULL_PICK = (7, 100)
TIE_PICK = (9, 202)


def exact_scene(b, window, energies):
    table = square_table()
    cells = {cell: exact_cell(b.rng, value, window, table) for cell, value in energies.items()}
    return cell_scene(b.rng, window, cells, background=6)


def full_list_cells(depth):
    """Exactly depth candidates. The first pick's region holds the entries ranked 3,
    depth - 5 and depth - 4, so its pop leaves four holes, and the re-evaluation puts
    those three back with a fourth cell that the footprint uncovers, which fills the list.
    The second pick re-evaluates two cells, at frame positions 4 and 9, that stay 10 below
    their upper-left neighbours, the two weakest entries, whose bit 6 is set. A wrong pass
    of either cell would overflow the list."""
    b0, d0 = FULL_PICK
    b1, d1 = TIE_PICK
    ranked = {1: TIE_PICK, 3: (b0, d0 + 3), depth - 5: (b0 - 2, d0 - 3),
              depth - 4: (b0 - 2, d0 + 1), depth - 2: (b1 - 3, d1 + 2), depth - 1: (b1 + 1, d1 - 3)}
    delays = [delay for delay in range(20, 256, 30) if abs(delay - d1) > 12]
    others = [(bin_, delay) for delay in delays for bin_ in (0, 2, 12, 14)]
    cells = {FULL_PICK: 60000, (b0 + 1, d0 + 1): 31000, (b0 + 2, d0 + 1): 25000,
             (b1 + 1, d1 + 1): 31000, (b1 + 2, d1 + 1): 25000}
    for rank in range(1, depth):
        cell = ranked[rank] if rank in ranked else others.pop(0)
        cells[cell] = 58000 - 1000 * (rank - 1)
    ties = (((b1 + 1, d1 - 3), (b1 + 2, d1 - 2)), ((b1 - 3, d1 + 2), (b1 - 2, d1 + 3)))
    for upper, lower in ties:
        assert cells[upper] & 0x40
        cells[lower] = cells[upper] - 10
    return cells


def case_list_moves(b):
    b.prologue()

    # L1: four lone peaks, then a stronger pair at delays 4j and 4j + 3, inserted in one
    # cycle, which moves the weakest entry down two places. No later pick finds it again.
    Traffic(b, exact_scene(b, 8, {**SHORT_SINGLES, **SHORT_PAIR})).pull()

    # L2: picks at delay offsets 3 and 0 of a map word, each with a weaker peak three delays
    # away in its bin, which the re-evaluation finds alone at the last frame position of its
    # row, or first at the first position. The second peak's energy has bit 14 set. A
    # third pick finds a peak two bins below it at frame position 8, which no other pick
    # re-evaluates.
    edge = {}
    for pick, pick_energy, peak, peak_energy in EDGE_PEAKS + [EDGE_BELOW]:
        edge[pick] = pick_energy
        edge[peak] = peak_energy
    Traffic(b, exact_scene(b, 8, edge)).pull()

    # L3: a full list whose first pop leaves holes that compaction closes in two cycles, and
    # near ties at frame positions 4 and 9 in the second pick's region
    Traffic(b, exact_scene(b, 8, full_list_cells(b.list_depth))).pull()
    b.tail()


def check_list_moves(expected, depth):
    short, edge, full = expected.windows
    reports = sorted((bin_, delay) for delay, bin_, _ in short.result.reports)
    assert reports == sorted({**SHORT_SINGLES, **SHORT_PAIR}), reports
    reports = [(bin_, delay, value) for delay, bin_, value in edge.result.reports]
    for pick, pick_energy, peak, peak_energy in EDGE_PEAKS + [EDGE_BELOW]:
        assert (*pick, pick_energy) in reports and (*peak, peak_energy) in reports, reports
    assert len(reports) == 6, reports
    assert [step.passers for step in edge.result.iterations[:3]] == [1, 1, 1]
    first = full.result.iterations[0]
    assert full.result.candidates == depth and not full.result.overflow
    assert first.pick[:2] == FULL_PICK and first.listed_before_insert == depth - 4
    assert first.passers == 4 and first.dropped == 0
    second = full.result.iterations[1]
    assert second.pick[:2] == TIE_PICK and second.passers == 2 and second.dropped == 0


def case_grid_edge(b):
    b.prologue()

    # Picks at bins 0 and 15, each with a weaker peak three delays away in its bin, which the
    # re-evaluation must find again with zeros beyond the grid's edge, and a stronger peak in
    # the bin across that edge (bin 15 above bin 0, bin 0 below bin 15), at the weaker peak's
    # delay. A frame row beyond the edge that read the bin it wraps to would hide the weaker
    # peak.
    wrap = {}
    for pick, pick_energy, peak, peak_energy, across, across_energy in GRID_EDGE:
        wrap[pick] = pick_energy
        wrap[peak] = peak_energy
        wrap[across] = across_energy
    Traffic(b, exact_scene(b, 8, wrap)).pull()
    b.tail()


def check_grid_edge(expected, depth):
    (record,) = expected.windows
    reports = [(bin_, delay, value) for delay, bin_, value in record.result.reports]
    assert len(reports) == 3 * len(GRID_EDGE), reports
    for pick, pick_energy, peak, peak_energy, across, across_energy in GRID_EDGE:
        for cell, value in ((pick, pick_energy), (peak, peak_energy), (across, across_energy)):
            assert (*cell, value) in reports, reports
    iterations = record.result.iterations
    assert [step.pick[:2] for step in iterations[:2]] == [edge[0] for edge in GRID_EDGE]
    assert [step.passers for step in iterations[:2]] == [1, 1]


CASES = {
    "workload": (case_workload, check_workload),
    "config": (case_config, check_config),
    "dense": (case_dense, check_dense),
    "edges": (case_edges, check_edges),
    "gaps_first": (case_gaps_first, check_gaps_first),
    "core_reset": (case_core_reset, check_core_reset),
    "tref_reset": (case_tref_reset, check_tref_reset),
    "both_resets": (case_both_resets, check_both_resets),
    "mixed": (case_mixed, check_mixed),
    "list_moves": (case_list_moves, check_list_moves),
    "grid_edge": (case_grid_edge, check_grid_edge),
}


# Files

def write_case(builder, expected, directory):
    stim = builder.stim
    title = f"// Generated by model/gen_cases.py (case {builder.name}, seed {builder.seed}, LIST_DEPTH {builder.list_depth}), do not edit\n"
    marks = set(expected.t0_lines)
    with open(os.path.join(directory, builder.name + ".stim"), "w") as handle:
        handle.write(title)
        handle.write(f"{int(builder.throughput) << 32 | len(stim):022x}\n")
        for line in range(len(stim)):
            word = (builder.test_lines[line] << 86 | int(line in marks) << 85
                    | stim.rst_n[line] << 84 | stim.tref_rst_n[line] << 83
                    | stim.valid[line] << 82 | stim.config[line] << 81 | stim.first[line] << 80
                    | stim.data[line])
            handle.write(f"{word:022x}\n")
    with open(os.path.join(directory, builder.name + ".exp"), "w") as handle:
        handle.write(title)
        handle.write(f"{len(expected.words):024x}\n")
        for word in expected.words:
            flags = word.status | word.timestamp_checked << 1
            handle.write(f"{word.line << 72 | flags << 64 | (word.data & ~word.mask):024x}\n")


def summary(expected):
    parts = []
    for record in expected.windows:
        status = model.status_fields(model.status_word(
            record.number, len(record.result.reports), 0, record.ts_invalid, record.config_error,
            record.result.overflow, record.result.cap_reached, record.aborts, record.result.floor,
            record.result.candidates))
        flags = " ".join(name for name in ("ts_invalid", "config_error", "overflow", "cap_reached")
                         if status[name])
        longest = max([step.passers for step in record.result.iterations], default=0)
        parts.append(f"    window {record.number:4d} T0 {record.t0:6d} reports {len(record.result.reports):2d} "
                     f"candidates {record.result.candidates:4d} floor {record.result.floor:5d} "
                     f"aborts {record.aborts:3d} most passers {longest:2d} words sent {record.words_sent:2d} {flags}")
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Write the Foyle-DET test cases")
    parser.add_argument("--list-depth", type=int, default=16, choices=range(16, 33), metavar="16..32")
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    total = 0
    for seed, name in enumerate(CASES, start=1):
        if name not in args.cases:
            continue
        build, check = CASES[name]
        print(f"case {name}: building", flush=True)
        builder = Builder(name, seed, args.list_depth)
        build(builder)
        expected = model.simulate(builder.stim, args.list_depth)
        if check:
            check(expected, args.list_depth)
        write_case(builder, expected, args.out)
        size = sum(os.path.getsize(os.path.join(args.out, name + suffix)) for suffix in (".stim", ".exp"))
        total += size
        print(f"case {name}: {len(builder.stim)} cycles, {len(expected.windows)} windows, "
              f"{len(expected.words)} words, {size // 1024} KiB", flush=True)
        print(summary(expected), flush=True)
    print(f"total {total / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
