# Foyle-DET reference model tests

import itertools
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import foyle_det_model as model  # noqa: E402


def empty_map():
    return np.zeros((model.BINS, model.DELAYS), dtype=np.int64)


# Arithmetic

def test_square():
    assert model.square(100, 0) == (156, 0)
    assert model.square(0, 1) == (-1, 0)
    assert model.square(-512, 0) == (4095, 0)
    assert model.square(0, -512) == (-4096, 0)
    assert model.square(511, 511) == (0, 4095)
    assert model.square(-512, 511) == (15, -4096)
    assert model.square(-100, 0) == model.square(100, 0)


def test_accumulate_order():
    total = 0
    for g, value in enumerate([4080] * 9 + [-4080] * 7):
        total = model.accumulate(total, value, g == 0)
    assert total == 32767 - 7 * 4080
    assert model.accumulate(12345, -3, True) == -3
    assert model.accumulate(-32000, -4096, False) == -32768


def test_energy():
    assert model.energy(0, 0) == 0
    assert model.energy(64, 0) == 1
    assert model.energy(32767, 0) == 65535
    assert model.energy(-32768, -32768) == 65535
    assert model.energy(1000, 1000) == 2000000 >> 12


# Local maxima

def test_plateau_passes_once():
    emap = empty_map()
    emap[4][10:13] = 65535
    emap[5][10:13] = 65535
    assert model.scan(emap, 0, 0x30) == [(4, 10)]


def test_wrap_pair():
    emap = empty_map()
    emap[6][255] = 500
    emap[6][0] = 500
    assert model.scan(emap, 0, 0x30) == [(6, 0)]


def test_zero_map_and_threshold():
    emap = empty_map()
    assert model.scan(emap, 0, 0x30) == []
    emap[3][3] = 30
    assert model.scan(emap, 10, 0x30) == []
    emap[3][3] = 31
    assert model.scan(emap, 10, 0x30) == [(3, 3)]


def test_near_ties():
    emap = empty_map()
    emap[8][10] = 0x8001
    emap[7][9:12] = 0x8000
    emap[8][9] = 0x8000
    emap[8][11] = 0x8001
    emap[9][9:12] = 0x8001
    assert model.scan(emap, 0, 0x30) == [(8, 10)]
    for cell in ((7, 11), (8, 9), (9, 11), (8, 11)):
        raised = emap.copy()
        raised[cell] += 1 << 4
        assert (8, 10) not in model.scan(raised, 0, 0x30), cell


def test_scan_matches_cell_test():
    rng = np.random.default_rng(11)
    for _ in range(4):
        emap = rng.integers(0, 6, size=(model.BINS, model.DELAYS))
        floor = model.noise_floor(emap)
        mask = model.local_max_mask(emap, floor, 0x10)
        for b in range(model.BINS):
            for d in range(model.DELAYS):
                assert mask[b][d] == model.is_local_max(emap, b, d, floor, 0x10)


# Candidate list

def test_list_order_and_overflow():
    entries = [(500, 3, 7), (500, 1, 9), (500, 1, 2), (900, 15, 0), (100, 0, 0), (500, 3, 1)]
    results = set()
    for order in itertools.permutations(entries):
        candidates = model.CandidateList(4)
        for entry in order:
            candidates.insert(*entry)
        assert candidates.overflow
        results.add(tuple(candidates.entries()))
    assert results == {((900, 15, 0), (500, 1, 2), (500, 1, 9), (500, 3, 1))}


def test_region_wraps():
    candidates = model.CandidateList(8)
    for entry in [(9, 2, 254), (9, 4, 2), (9, 5, 2), (9, 2, 4), (9, 0, 253)]:
        candidates.insert(*entry)
    candidates.remove_region(2, 0)
    assert candidates.entries() == [(9, 2, 4), (9, 5, 2)]


# Cancellation

def test_saturated_plateau_gives_one_report():
    emap = empty_map()
    emap[9][99:102] = 65535
    result = model.detect(emap, model.Settings(), 32)
    assert [(b, d) for d, b, _ in result.reports] == [(9, 99)]


def test_template_subtraction():
    emap = empty_map()
    emap[0][0] = 1600
    emap[0][1] = 1500
    emap[1][255] = 700
    weights = model.template_weights(model.TEMPLATE_RESET)
    model.subtract_footprint(emap, 0, 0, 1600, weights)
    assert emap[0][0] == 0
    assert emap[0][1] == 1500 - 1200
    assert emap[1][255] == 700 - 600


def test_cancel_matches_fresh_scan():
    rng = np.random.default_rng(5)
    for trial in range(6):
        emap = rng.integers(0, 40, size=(model.BINS, model.DELAYS)) ** 3
        settings = model.Settings(threshold=0x30, template=int(rng.integers(0, 1 << 56)), cap=12)
        floor = model.noise_floor(emap)
        candidates = model.CandidateList(4096)
        work = emap.copy()
        for b, d in model.scan(work, floor, settings.threshold):
            candidates.insert(int(work[b][d]), b, d)
        model.cancel(work, candidates, floor, settings.threshold, settings.template, settings.cap)
        fresh = sorted((-int(work[b][d]), b, d) for b, d in model.scan(work, floor, settings.threshold))
        assert [(-e, b, d) for e, b, d in candidates.entries()] == fresh, trial


def test_cap_zero():
    emap = empty_map()
    emap[2][2] = 900
    result = model.detect(emap, model.Settings(cap=0), 32)
    assert result.reports == [] and result.cap_reached and result.candidates == 1


# Registers and words

def test_register_ranges():
    registers = model.Registers(20)
    assert not registers.write(model.ADDR_THRESHOLD, 0)
    assert registers.write(model.ADDR_THRESHOLD, 0xFF00 | 0x01) and registers.threshold == 1
    assert not registers.write(model.ADDR_WINDOW, 7)
    assert not registers.write(model.ADDR_WINDOW, 17)
    assert registers.write(model.ADDR_WINDOW, 0x100 | 16) and registers.window == 16
    assert not registers.write(model.ADDR_CAP, 21)
    assert registers.write(model.ADDR_CAP, 0) and registers.cap == 0
    assert registers.write(model.ADDR_TEMPLATE, (0xAB << 56) | 5) and registers.template == 5
    assert not registers.write(0x00, 1) and not registers.write(0x05, 1)


def test_beat_packing():
    symbols = [(-512, 511), (0, -1), (17, -300), (511, 0)]
    assert model.beat_symbols(model.symbol_beat(symbols)) == symbols
    word = model.config_beat(0x02, 9, 0x77)
    assert word & 0xFF == 2 and (word >> 8) & 0xFF == 0x77 and word >> 16 == 9


# Cycle-level behaviour

def grid_beats(stimulus, value=0, first_at=0, count=model.BEATS):
    hot = model.symbol_beat([(value, 0), (0, 0), (0, 0), (0, 0)])
    for c in range(count):
        stimulus.add(1, 0, int(c == first_at), hot if c % 100 == 5 else 0)


def started(reset=32):
    stimulus = model.Stimulus()
    for _ in range(reset):
        stimulus.add(rst_n=0, tref_rst_n=0)
    stimulus.add()
    stimulus.add()
    stimulus.add(1, 1, 0, model.config_beat(model.ADDR_WINDOW, 8))
    return stimulus


def test_words_leave_at_t0_plus_2048():
    stimulus = started()
    for _ in range(8):
        grid_beats(stimulus, 200)
    t0 = len(stimulus) - 1
    for _ in range(2100):
        stimulus.add()
    expected = model.simulate(stimulus)
    assert expected.t0_lines == [t0]
    assert expected.words[0].line == t0 + 2048
    assert expected.words[-1].status == 1
    assert [word.line for word in expected.words] == list(range(t0 + 2048, t0 + 2048 + len(expected.words)))


def test_early_first_starts_new_window():
    stimulus = started()
    grid_beats(stimulus, 100, count=600)
    for _ in range(8):
        grid_beats(stimulus, 100)
    for _ in range(2100):
        stimulus.add()
    expected = model.simulate(stimulus)
    assert [(record.number, record.aborts) for record in expected.windows] == [(1, 1)]


def test_missing_first_waits():
    stimulus = started()
    grid_beats(stimulus, 100)
    grid_beats(stimulus, 100, first_at=-1)
    for _ in range(8):
        grid_beats(stimulus, 100)
    for _ in range(2100):
        stimulus.add()
    expected = model.simulate(stimulus)
    assert [(record.number, record.aborts) for record in expected.windows] == [(1, 1)]


def test_reset_release_timing():
    stimulus = started()
    for _ in range(8):
        grid_beats(stimulus, 200)
    t0 = len(stimulus) - 1
    for _ in range(2048):
        stimulus.add()
    low = len(stimulus)
    for _ in range(32):
        stimulus.add(rst_n=0)
    stimulus.add(1, 1, 0, model.config_beat(model.ADDR_WINDOW, 8))
    stimulus.add(1, 1, 0, model.config_beat(model.ADDR_WINDOW, 8))
    stimulus.add(1, 1, 0, model.config_beat(model.ADDR_CAP, 1))
    for _ in range(16):
        grid_beats(stimulus, 200)
    for _ in range(2100):
        stimulus.add()
    expected = model.simulate(stimulus)
    first, second = expected.windows
    assert len(first.result.reports) == 11
    assert low == t0 + 2049 and first.words_sent == 3
    assert second.number == 0 and second.settings.window == 16 and second.settings.cap == 1


if __name__ == "__main__":
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        test()
        print(f"{name}: pass", flush=True)
    print(f"{len(tests)} tests pass")
