import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

import gen_cases
import sad_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def result(prev, minimum, nxt, lag=0, edge=False):
    return model.LaneResult(sad_next=nxt, sad_min=minimum, sad_prev=prev,
                            lag=lag, edge=edge, last=False)


def read_hex(path):
    lines = path.read_text().split()
    count = int(lines[0], 16)
    assert len(lines) == count + 1, path
    return [int(v, 16) for v in lines[1:]]


# DEPTHS AND WINDOW

@pytest.mark.parametrize("samples, depths", [(128, 5), (132, 5), (144, 6), (400, 22), (1024, 61)])
def test_depth_count(samples, depths):
    assert model.depth_count(samples) == depths


def test_window_start():
    assert model.window_start(0, 0, 1024) == 0
    assert model.window_start(16, 0, 1024) == 8
    assert model.window_start(160, -20, 1024) == 132
    assert model.window_start(960, 0, 1024) == 944        # N - W with W = 80
    assert model.window_start(960, 0, 1024, lags=16) == 945
    assert model.window_start(16, -119, 1024) == 0
    assert model.window_start(16, 0, 1024, lags=17) == 8
    assert model.window_start(16, 0, 1024, lags=12) == 10


# TIE RULE

def test_smallest_sad_wins():
    sads = [9] * 16
    sads[3] = 8
    assert model.pick_minimum(sads, start=152, position=160, center=0) == 3


def test_tie_nearest_center():
    # Lags 12 to 27 around a center of 20; flat data must hold it.
    assert model.pick_minimum([0] * 16, start=172, position=160, center=20) == 8
    # Lags -8 to 7 around 0.
    assert model.pick_minimum([5] * 16, start=152, position=160, center=0) == 8


def test_tie_equally_near_takes_lower():
    sads = [9] * 16
    sads[7] = sads[9] = 4                               # lags -1 and +1
    assert model.pick_minimum(sads, start=152, position=160, center=0) == 7


def test_tie_center_outside_window():
    # First depth: window clamped to lags 0 to 15, center 0.
    assert model.pick_minimum([0] * 16, start=0, position=0, center=0) == 0
    # Clamped near the line end: lags -15 to 0, center 20.
    assert model.pick_minimum([0] * 16, start=945, position=960, center=20) == 15


def test_rank_form_matches_tie_rule():
    rng = gen_cases.random.Random(5)
    for _ in range(2000):
        position = 16 * rng.randint(0, 60)
        center = rng.randint(-119, 119)
        start = model.window_start(position, center, 1024)
        sads = [rng.randint(0, 3) for _ in range(16)]
        middle = position + center - start

        def rank(j):
            return 2 * (j - middle) if j >= middle else 2 * (middle - j) - 1
        expected = min(range(16), key=lambda j: (sads[j], rank(j)))
        assert model.pick_minimum(sads, start, position, center) == expected


# CENTER AND CLAMP

@pytest.mark.parametrize("lag, limit, center", [
    (40, 32, 32), (-40, 32, -32), (31, 32, 31), (-126, 119, -119), (5, 0, 0)])
def test_next_center(lag, limit, center):
    assert model.next_center(lag, limit) == center


def test_limit_zero_holds_center():
    rng = gen_cases.random.Random(11)
    base = gen_cases.texture(rng, 512)
    reference, tracking = gen_cases.make_pair(base, 512, gen_cases.constant_shift(12))
    results = model.search_line(reference, tracking, limit=0)
    assert results[0].lag == 12
    # The last depth's window is clamped at the line end.
    for r in results[1:-1]:
        assert -8 <= r.lag <= 7
    assert results[-1].lag <= 0
    followed = model.search_line(reference, tracking, limit=32)
    assert all(r.lag == 12 for r in followed[:-1])


@pytest.mark.parametrize("written, stored", [
    (0, 0), (32, 32), (118, 118), (119, 119), (120, 119), (127, 119)])
def test_stored_limit(written, stored):
    assert model.stored_limit(written) == stored


# FIT

@pytest.mark.parametrize("prev, minimum, nxt, fraction", [
    (300, 100, 200, 43),          # 128*100/300 = 42.67
    (200, 100, 300, -43),
    (1257, 1000, 1255, 1),        # 0.5 rounds away from zero
    (1255, 1000, 1257, -1),
    (1259, 1000, 1253, 2),        # 1.5
    (1253, 1000, 1259, -2),
    (1261, 1000, 1251, 3),        # 2.5
    (500, 100, 100, 128),         # |num| = den
    (100, 100, 500, -128),
    (100, 100, 100, 0),           # zero denominator
    (400, 100, 400, 0),
])
def test_fit_fraction(prev, minimum, nxt, fraction):
    assert model.fit_fraction(result(prev, minimum, nxt)) == fraction


def test_fit_edge_gives_zero():
    assert model.fit_fraction(result(model.SAD_NONE, 100, 300, edge=True)) == 0
    assert model.fit_fraction(result(300, 100, model.SAD_NONE, edge=True)) == 0


@pytest.mark.parametrize("lag, prev, minimum, nxt, word", [
    (-3, 200, 100, 300, 0xFCD5_0064),     # -3*256 - 43 = -811
    (5, 300, 100, 200, 0x052B_0064),
    (0, 70000, 65535, 70000, 0x0000_FFFF),
    (0, 70000, 65536, 70000, 0x0000_FFFF),
    (0, 262143, 262142, 262143, 0x0000_FFFF),
])
def test_disp_data(lag, prev, minimum, nxt, word):
    assert model.disp_data(result(prev, minimum, nxt, lag=lag)) == word


def test_res_data_fields():
    r = model.LaneResult(sad_next=0x3FFFF, sad_min=0x12345, sad_prev=0x00001,
                         lag=-127, edge=True, last=True)
    word = r.word()
    assert word >> 64 == 1
    assert (word >> 46) & 0x3FFFF == 0x3FFFF
    assert (word >> 28) & 0x3FFFF == 0x12345
    assert (word >> 10) & 0x3FFFF == 0x00001
    assert (word >> 1) & 0x1FF == 0x181                   # -127 in 9 bits
    assert word & 1 == 1


# LIMIT RANGE

@pytest.mark.parametrize("lags", [12, 13, 14, 15, 16, 17])
def test_displacement_range_at_limit(lags):
    half = lags // 2
    low = -model.LIMIT_MAX - half
    high = model.LIMIT_MAX + lags - 1 - half
    cases = [(low, model.SAD_NONE, 0, True), (high, 0, model.SAD_NONE, True)]
    for lag in (low + 1, high - 1):
        cases += [(lag, 0, 300, False), (lag, 300, 0, False)]
    for lag, prev, nxt, edge in cases:
        r = result(prev, 0, nxt, lag=lag, edge=edge)
        value = model.displacement(model.disp_data(r))
        assert value == lag + model.fit_fraction(r) / 256
        assert -127.5 <= value <= 127.5


def test_limit_127_would_wrap():
    # The failing case of a limit of 127: lag -135 wraps to +121.0.
    word = model.disp_data(result(model.SAD_NONE, 0, 0, lag=-135, edge=True))
    assert model.displacement(word) == 121.0


# INGRESS

def lines_of(*lengths):
    stream = []
    for n in lengths:
        stream.extend((b, b == n - 1) for b in range(n))
    return stream


def test_short_and_long_lines():
    stream = lines_of(100, 10, 32, 31, 33, 300, 256)
    lines = model.ingress(stream, [127] * 7)
    assert [line.lane for line in lines] == [0, 1, 1, 2, 2, 3, 0]
    assert [line.accepted for line in lines] == [True, False, True, False, True, True, True]
    assert [line.error for line in lines] == ["", "short", "", "short", "", "long", ""]
    assert [len(line.forwarded) for line in lines] == [100, 10, 32, 31, 33, 256, 256]
    assert [line.limit for line in lines] == [119] * 7
    for line in lines:
        assert [last for _, last in line.forwarded].count(True) == 1
        assert line.forwarded[-1][1]


def test_tracker_counters_and_lengths():
    stream = lines_of(10, 32, 300)
    output = model.run_tracker(stream, [32] * 3)
    assert output.counters == {"LINES_IN": 2, "LINES_OUT": 2, "RESULTS": 5 + 61, "ERRORS": 2}
    assert [last for _, last in output.results].count(True) == 2
    assert len(output.lane_results[0]) == 5 and len(output.lane_results[1]) == 61
    assert len(output.lane_loads[0]) == 10 + 32


def test_stream_must_end_with_last():
    with pytest.raises(ValueError):
        model.ingress([(0, False)] * 40, [32])


# COMMITTED VECTORS

def test_flat_holds_center():
    lanes = [read_hex(CASES_DIR / "flat" / f"lane{k}.hex") for k in range(4)]
    for word in lanes[0] + lanes[1]:
        assert (word >> 1) & 0x1FF == 0
    for word in read_hex(CASES_DIR / "flat" / "results.hex")[61:122]:
        assert word & 0xFFFF == 0xFFFF
    textured = lanes[2]
    for d in range(23, 39):
        assert (textured[d] >> 1) & 0x1FF == 20
        assert (textured[d] >> 28) & 0x3FFFF == 0
    alternating = lanes[3]
    assert (alternating[0] >> 1) & 0x1FF == 1
    for word in alternating[1:-1]:
        assert model.to_signed(word >> 1, 9) == -1


def test_limit_case_reaches_limit():
    lanes = [read_hex(CASES_DIR / "limit" / f"lane{k}.hex") for k in range(4)]
    lags = [[model.to_signed(w >> 1, 9) for w in lane] for lane in lanes]
    top = 119 + model.LANE_LAGS - 1 - model.LANE_LAGS // 2
    assert max(lags[0]) == top and max(lags[1]) == top
    assert min(lags[2]) == -127
    assert max(lags[3]) == 80 + model.LANE_LAGS - 1 - model.LANE_LAGS // 2
    for word in read_hex(CASES_DIR / "limit" / "results.hex"):
        assert -127.5 <= model.displacement(word) <= 127.5
    assert read_hex(CASES_DIR / "limit" / "limits.hex") == [0x7F, 0x7F, 0x7F, 0x50]


def test_lags17_case_reaches_both_ends():
    lanes = [read_hex(CASES_DIR / "lags17" / f"lane{k}.hex") for k in range(4)]
    lags = [model.to_signed(w >> 1, 9) for lane in lanes for w in lane]
    assert max(lags) == 127 and min(lags) == -127
    for word in read_hex(CASES_DIR / "lags17" / "results.hex"):
        assert -127.5 <= model.displacement(word) <= 127.5


def test_results_match_lane_words():
    for case in gen_cases.CASES:
        results = read_hex(CASES_DIR / case / "results.hex")
        lanes = [read_hex(CASES_DIR / case / f"lane{k}.hex") for k in range(4)]
        assert len(results) == sum(len(lane) for lane in lanes)
        assert sum(w >> 32 for w in results) == sum(w >> 64 for lane in lanes for w in lane)


def test_committed_cases_are_current(tmp_path):
    generator = Path(gen_cases.__file__)
    subprocess.run([sys.executable, str(generator), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    for case in gen_cases.CASES:
        fresh = sorted(p.name for p in (tmp_path / case).iterdir())
        committed = sorted(p.name for p in (CASES_DIR / case).iterdir())
        assert fresh == committed, case
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / case, CASES_DIR / case,
                                                   fresh, shallow=False)
        assert not mismatch and not errors, (case, mismatch, errors)
