# ----------------------------------------------------------------------------
# test_model.py
# Self-tests of the reference model
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import cbca_model as model  # noqa: E402
from model import streams  # noqa: E402
from model.cbca_model import Config  # noqa: E402
from model.streams import Transfer  # noqa: E402


# ----------------------------------------------------------------------------
# Luma and census
# ----------------------------------------------------------------------------

def test_luma():
    rgb = np.array([[[255, 255, 255], [1, 0, 0], [0, 1, 1], [0, 0, 0], [10, 20, 30]]], dtype=np.uint8)
    assert model.luma(rgb).tolist() == [[255, 0, 1, 0, 18]]


def test_census_of_patch():
    # Samples of the centre (3, 3) at rows and columns 0, 2, 4 and 6; other pixels 200
    patch = np.full((7, 7), 200)
    patch[3, 3] = 100
    target = 0xA5C3
    for j, row in enumerate((0, 2, 4, 6)):
        for k, column in enumerate((0, 2, 4, 6)):
            bit = 4 * j + k
            if target >> bit & 1:
                patch[row, column] = 50
            else:
                patch[row, column] = 100 if bit % 3 == 0 else 150
    assert model.census(patch)[3, 3] == 0xA5C3


def test_census_point_outside_reads_centre():
    # At (0, 0) only (1, 1), (3, 1), (1, 3) and (3, 3) lie inside
    patch = np.full((7, 7), 200)
    patch[3, 3] = 100
    patch[0, 0] = 150
    assert model.census(patch)[0, 0] == 0x8000

    patch[0, 0] = 255
    patch[6, 6] = 255
    result = model.census(patch)
    assert result[0, 0] == 0xCC00
    assert result[6, 6] == 0x0033


# ----------------------------------------------------------------------------
# Cost
# ----------------------------------------------------------------------------

def test_cost_clipping_and_out_of_range():
    luma_left = np.array([[10, 40, 40, 40]])
    luma_right = np.array([[40, 10, 80, 40]])
    census_left = np.array([[0x0007, 0x0000, 0xFFFF, 0x00FF]])
    census_right = np.array([[0x0000, 0xFFFF, 0x0000, 0x0000]])
    config = Config(wh=4, wl=2, th=16, tl=24)
    cost = model.matching_cost(luma_left, census_left, luma_right, census_right, config, disparities=4)

    # (0, d = 0): H = 3, |dY| = 30 clipped to 24: 4 * 3 + 2 * 24 = 60
    assert cost[0, 0, 0] == 60
    # (1, d = 1): H = 0, dY = 0
    assert cost[0, 1, 1] == 0
    # (2, d = 0): H = 16, |dY| = 40 clipped to 24: 64 + 48 = 112
    assert cost[0, 2, 0] == 112
    assert (cost[0, 0, 1:] == 127).all()
    assert (cost[0, 2, 3:] == 127).all()

    high = Config(wh=15, wl=15, th=31, tl=127)
    cost = model.matching_cost(luma_left, census_left, luma_right, census_right, high, disparities=4)
    assert cost[0, 2, 0] == 127
    assert cost[0, 1, 1] == 0


# ----------------------------------------------------------------------------
# Arms
# ----------------------------------------------------------------------------

def arms_of(columns, rows=9, tau=20):
    rgb = np.broadcast_to(np.array(columns, dtype=np.uint8)[None, :, :], (rows, len(columns), 3)).copy()
    return model.arms(rgb, tau), rgb


def test_arms_stop_at_colour_step_and_edges():
    columns = [[100, 100, 100]] * 20 + [[100, 100, 121]] * 20
    (h_minus, h_plus, v_minus, v_plus), _ = arms_of(columns)
    assert (h_minus[4, 10], h_plus[4, 10]) == (10, 9)
    assert (h_minus[4, 25], h_plus[4, 25]) == (5, 14)
    assert (h_minus[4, 0], h_plus[4, 39]) == (0, 0)
    assert (h_minus[4, 19], h_plus[4, 19]) == (15, 0)
    assert v_minus[:, 3].tolist() == [0, 1, 2, 3, 4, 4, 4, 4, 4]
    assert v_plus[:, 3].tolist() == [4, 4, 4, 4, 4, 3, 2, 1, 0]


def test_arms_measured_from_anchor():
    # Each step is 5, so the neighbour rule would run on, but the anchor rule stops at 20
    columns = [[0, 0, 5 * i] for i in range(30)]
    (h_minus, h_plus, _, _), _ = arms_of(columns, rows=1, tau=20)
    assert h_plus[0, 10] == 4
    assert h_minus[0, 10] == 4

    # A failing pixel ends the arm even when later pixels match again
    columns = [[9, 9, 9], [9, 9, 9], [90, 9, 9], [9, 9, 9], [9, 9, 9]]
    (h_minus, h_plus, _, _), _ = arms_of(columns, rows=1, tau=0)
    assert h_plus[0, 0] == 1
    assert h_minus[0, 4] == 1


def test_vertical_arm_stops_at_row_step():
    rgb = np.full((9, 4, 3), 60, dtype=np.uint8)
    rgb[6, 1] = [60, 90, 60]
    _, _, v_minus, v_plus = model.arms(rgb, 20)
    assert v_plus[3, 1] == 2
    assert v_minus[8, 1] == 1
    assert v_plus[3, 0] == 4


def test_sums_and_count():
    cost = np.arange(5 * 6 * 2, dtype=np.int16).reshape(5, 6, 2)
    v_minus = np.array([[0, 1, 2, 3, 4, 0]] * 5)
    v_minus = np.minimum(v_minus, np.arange(5)[:, None])
    v_plus = np.minimum(np.full((5, 6), 1), 4 - np.arange(5)[:, None])
    vsum = model.vertical_sum(cost, v_minus, v_plus)
    y, x = 3, 4
    expected = sum(int(cost[y + k, x, 1]) for k in range(-int(v_minus[y, x]), int(v_plus[y, x]) + 1))
    assert vsum[y, x, 1] == expected

    h_minus = np.full((5, 6), 2)
    h_plus = np.full((5, 6), 1)
    region = model.horizontal_sum(vsum, h_minus, h_plus)
    assert region[2, 3, 0] == sum(int(vsum[2, c, 0]) for c in (1, 2, 3, 4))
    count = model.horizontal_sum(v_minus + v_plus + 1, h_minus, h_plus)
    assert count[2, 3] == sum(int(v_minus[2, c] + v_plus[2, c] + 1) for c in (1, 2, 3, 4))


# ----------------------------------------------------------------------------
# Reciprocal and normalised cost
# ----------------------------------------------------------------------------

def test_reciprocal_table():
    assert model.reciprocal([1, 2, 3, 9, 279]).tolist() == [65536, 32768, 21845, 7282, 235]
    table = model.reciprocal(np.arange(1, 280))
    assert table.max() < 1 << 17


def test_normalised_cost_rounding():
    def norm(region, count):
        return int(model.normalise(np.array([[region]]), model.reciprocal(np.array([count])))[0, 0])

    assert norm(127, 1) == 1016
    assert norm(128, 1) == 1023
    assert norm(0, 1) == 0
    assert norm(1, 3) == 3
    assert norm(1, 279) == 0
    assert norm(18, 279) == 1
    assert norm(17, 279) == 0
    assert norm(35433, 279) == 1016


# ----------------------------------------------------------------------------
# Scanline and winner
# ----------------------------------------------------------------------------

def test_scanline_three_columns():
    norm = np.full((2, 3, 64), 50, dtype=np.int32)
    norm[0, 0, 0] = 0
    norm[0, 0, 10] = 0
    norm[0, 1, 11] = 5
    norm[0, 1, 30] = 0
    norm[0, 2, 11] = 0
    norm[0, 2, 0] = 1
    norm[1, 0, 63] = 0
    path = model.scanline(norm, 10, 40)

    assert path[0, 0].tolist() == norm[0, 0].tolist()

    second = {0: 50, 1: 60, 9: 60, 10: 50, 11: 15, 30: 40}
    assert path[0, 1].tolist() == [second.get(d, 90) for d in range(64)]

    third = {0: 36, 10: 60, 11: 0, 12: 60, 29: 85, 30: 75, 31: 85}
    assert path[0, 2].tolist() == [third.get(d, 90) for d in range(64)]

    d1, c1, c2, unique = model.winner(path[:1, 2:3], 2)
    assert (d1[0, 0], c1[0, 0], c2[0, 0], bool(unique[0, 0])) == (11, 0, 36, True)

    # Terms beyond d = 0 and d = 63 are left out, not wrapped
    edge = {62: 60, 63: 50}
    assert path[1, 1].tolist() == [edge.get(d, 90) for d in range(64)]


def winner_of(values, u=2):
    path = np.array(values, dtype=np.int32)[None, None, :]
    d1, c1, c2, unique = model.winner(path, u)
    return int(d1[0, 0]), int(c1[0, 0]), int(c2[0, 0]), bool(unique[0, 0])


def test_winner_tie_takes_lowest_disparity():
    values = [100] * 64
    values[5] = values[40] = 7
    assert winner_of(values) == (5, 7, 7, False)


def test_winner_second_best_skips_neighbours():
    values = [100] * 64
    values[20], values[19], values[21], values[22] = 10, 11, 11, 30
    assert winner_of(values) == (20, 10, 30, True)

    values = [100] * 64
    values[0], values[1], values[2] = 3, 4, 9
    assert winner_of(values) == (0, 3, 9, True)


def test_winner_unique_boundary():
    values = [200] * 64
    values[30], values[40] = 14, 16
    assert winner_of(values, u=2)[3] is False
    values[40] = 17
    assert winner_of(values, u=2)[3] is True
    assert winner_of(values, u=15)[3] is False
    zero = [0] * 64
    assert winner_of(zero, u=0)[3] is False


def test_output_word():
    d1 = np.array([20, 0, 63])
    c1 = np.array([10, 0, 5])
    c2 = np.array([30, 300, 5])
    unique = np.array([True, True, False])
    x = np.array([63, 62, 639])
    assert model.output_word(d1, c1, c2, unique, x).tolist() == [0x1454, 0xFFC0, 0x003F]


# ----------------------------------------------------------------------------
# Whole frame against a scalar implementation
# ----------------------------------------------------------------------------

def scalar_words(left, right, config):
    rows, width = left.shape[:2]

    def y_of(rgb):
        r, g, b = (int(v) for v in rgb)
        return (77 * r + 150 * g + 29 * b + 128) >> 8

    yl = [[y_of(left[y, x]) for x in range(width)] for y in range(rows)]
    yr = [[y_of(right[y, x]) for x in range(width)] for y in range(rows)]

    def census_of(img, x, y):
        value = 0
        for j, oy in enumerate((-3, -1, 1, 3)):
            for k, ox in enumerate((-3, -1, 1, 3)):
                xx, yy = x + ox, y + oy
                if 0 <= xx < width and 0 <= yy < rows and img[yy][xx] < img[y][x]:
                    value |= 1 << (4 * j + k)
        return value

    cl = [[census_of(yl, x, y) for x in range(width)] for y in range(rows)]
    cr = [[census_of(yr, x, y) for x in range(width)] for y in range(rows)]

    def cost(x, y, d):
        if x - d < 0:
            return 127
        h = bin(cl[y][x] ^ cr[y][x - d]).count("1")
        return min(127, config.wh * min(h, config.th) + config.wl * min(abs(yl[y][x] - yr[y][x - d]), config.tl))

    def close(a, b):
        return all(abs(int(a[c]) - int(b[c])) <= config.tau for c in range(3))

    def arm(x, y, dx, dy, limit):
        k = 0
        while k < limit:
            xx, yy = x + dx * (k + 1), y + dy * (k + 1)
            if not (0 <= xx < width and 0 <= yy < rows) or not close(left[yy, xx], left[y, x]):
                break
            k += 1
        return k

    vm = [[arm(x, y, 0, -1, 4) for x in range(width)] for y in range(rows)]
    vp = [[arm(x, y, 0, 1, 4) for x in range(width)] for y in range(rows)]
    words = np.zeros((rows, width), dtype=np.int64)
    for y in range(rows):
        vsum = [[sum(cost(x, y + k, d) for k in range(-vm[y][x], vp[y][x] + 1)) for d in range(64)]
                for x in range(width)]
        previous = None
        for x in range(width):
            hm, hp = arm(x, y, -1, 0, 15), arm(x, y, 1, 0, 15)
            span = range(x - hm, x + hp + 1)
            n = sum(vm[y][c] + vp[y][c] + 1 for c in span)
            recip = (65536 + n // 2) // n
            norm = [min(1023, (sum(vsum[c][d] for c in span) * recip + 4096) >> 13) for d in range(64)]
            if previous is None:
                path = norm
            else:
                m = min(previous)
                path = []
                for d in range(64):
                    terms = [previous[d], m + config.p2]
                    if d > 0:
                        terms.append(previous[d - 1] + config.p1)
                    if d < 63:
                        terms.append(previous[d + 1] + config.p1)
                    path.append(norm[d] + min(terms) - m)
            previous = path
            c1 = min(path)
            d1 = path.index(c1)
            c2 = min(path[d] for d in range(64) if abs(d - d1) >= 2)
            unique = 16 * c1 < (16 - config.u) * c2
            words[y, x] = min(255, c2 - c1) << 8 | (x < 63) << 7 | unique << 6 | d1
    return words


@pytest.mark.parametrize("config", [
    Config(),
    Config(wh=15, wl=15, th=31, tl=127, tau=0, p1=1023, p2=1023, u=15),
    Config(wh=1, wl=7, th=5, tl=9, tau=60, p1=3, p2=11, u=9),
])
def test_frame_matches_scalar_implementation(config):
    rng = np.random.default_rng(7)
    base = rng.integers(0, 4, size=(10, 90, 1)) * 60 + rng.integers(0, 30, size=(10, 90, 3))
    left = np.clip(base, 0, 255).astype(np.uint8)
    right = np.roll(left, -5, axis=1)
    right[:, 40:] = np.roll(left, -12, axis=1)[:, 40:]
    right = np.clip(right.astype(np.int32) + rng.integers(-3, 4, size=right.shape), 0, 255).astype(np.uint8)
    assert (model.disparity_words(left, right, config) == scalar_words(left, right, config)).all()


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

W = 8
ROWS = 2


def clean_frame(base):
    frame = np.arange(ROWS * W, dtype=np.int64).reshape(ROWS, W) + base
    return frame, streams.frame_transfers(frame)


def plain(value, eol=False, sof=False):
    return Transfer(value, sof, eol)


def test_stream_clean_and_seek():
    frame, transfers = clean_frame(0x100)
    result = streams.align_stream([plain(1), plain(2, eol=True)] + transfers, ROWS, W)
    assert len(result.frames) == 1
    assert (result.frames[0] == frame).all()
    assert (result.discarded, result.padded, result.faults, result.state) == (2, 0, 0, streams.SEEK)


def test_stream_early_eol_pads_line():
    frame, transfers = clean_frame(0x100)
    line = transfers[:5]
    line[-1] = plain(line[-1].rgb, eol=True, sof=line[-1].sof)
    result = streams.align_stream(line + transfers[W:], ROWS, W)
    expected = frame.copy()
    expected[0, 5:] = 0
    assert (result.frames[0] == expected).all()
    assert (result.discarded, result.padded, result.faults) == (0, 3, 1)


def test_stream_missing_eol_discards_through_next_eol():
    frame, transfers = clean_frame(0x100)
    line = transfers[:W]
    line[-1] = plain(line[-1].rgb)
    extra = [plain(0xAAAAAA), plain(0xBBBBBB, eol=True)]
    result = streams.align_stream(line + extra + transfers[W:], ROWS, W)
    assert (result.frames[0] == frame).all()
    assert (result.discarded, result.padded, result.faults) == (2, 0, 1)


def test_stream_missing_eol_on_last_line_seeks():
    frame, transfers = clean_frame(0x100)
    second, more = clean_frame(0x200)
    transfers[-1] = plain(transfers[-1].rgb)
    extra = [plain(0xAAAAAA), plain(0xBBBBBB, eol=True), plain(0xCCCCCC)]
    result = streams.align_stream(transfers + extra + more, ROWS, W)
    assert len(result.frames) == 2
    assert (result.frames[0] == frame).all() and (result.frames[1] == second).all()
    assert (result.discarded, result.faults) == (3, 1)


def test_stream_early_sof_closes_frame():
    frame, transfers = clean_frame(0x100)
    second, more = clean_frame(0x200)
    result = streams.align_stream(transfers[:W + 3] + more, ROWS, W)
    expected = frame.copy()
    expected[1, 3:] = 0
    assert len(result.frames) == 2
    assert (result.frames[0] == expected).all() and (result.frames[1] == second).all()
    assert (result.discarded, result.padded, result.faults) == (0, 5, 1)


def test_stream_sof_ends_discard():
    frame, transfers = clean_frame(0x100)
    second, more = clean_frame(0x200)
    line = transfers[:W]
    line[-1] = plain(line[-1].rgb)
    result = streams.align_stream(line + [plain(0xAAAAAA)] + more, ROWS, W)
    expected = frame.copy()
    expected[1] = 0
    assert len(result.frames) == 2
    assert (result.frames[0] == expected).all() and (result.frames[1] == second).all()
    assert (result.discarded, result.padded, result.faults) == (1, W, 2)


def test_pair_half_frame_rule():
    frame, left = clean_frame(0x100)
    _, right_frame = clean_frame(0x200)
    limit = W // 2 * ROWS

    # The left stream keeps its held pixel through exactly the limit
    right = [plain(0xEE)] * limit + right_frame
    order = "L" + "R" * (limit + 1) + "L" * (len(left) - 1) + "R" * (len(right_frame) - 1)
    left_result, right_result = streams.align_pair(left, right, ROWS, order, W)
    assert len(left_result.frames) == 1 and len(right_result.frames) == 1
    assert (left_result.frames[0] == frame).all()
    assert (left_result.discarded, right_result.discarded) == (0, limit)

    # One more discard drops it, and the left stream seeks through the rest of its frame
    right = [plain(0xEE)] * (limit + 1) + right_frame
    order = "L" + "R" * (limit + 1) + "L" * (len(left) - 1) + "R"
    left_result, right_result = streams.align_pair(left, right, ROWS, order, W)
    assert left_result.frames == [] and right_result.frames == []
    assert (left_result.discarded, right_result.discarded) == (len(left), limit + 1)
    assert right_result.state == streams.HOLD


@pytest.mark.parametrize("lead", [-7, -3, -1, 1, 3, 7])
def test_pair_offset_streams_meet_on_one_frame(lead):
    # The right stream starts lead pixels into the left's first frame (ahead),
    # or -lead pixels before its end (behind); both must meet on one frame.
    frames = [clean_frame(0x100 * (index + 1)) for index in range(6)]
    stream = [transfer for _, transfers in frames for transfer in transfers]
    if lead > 0:
        left, right = stream, stream[lead:]
    else:
        left, right = stream[W * ROWS:], stream[W * ROWS + lead:]
    left_result, right_result = streams.align_pair(left, right, ROWS, None, W)
    pairs = streams.pair_frames(left_result, right_result)
    assert len(pairs) >= 4
    for left_frame, right_frame in pairs:
        assert (left_frame == right_frame).all()


def test_pair_refuses_transfer_while_held():
    _, left = clean_frame(0x100)
    _, right = clean_frame(0x200)
    with pytest.raises(ValueError):
        streams.align_pair(left, right, ROWS, "LL", W)


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("case", ["small", "extremes", "extremes_low", "config", "markers"])
def test_committed_case_matches_model(case, capsys):
    assert model.main(["check", case]) == 0
    assert "0 mismatches" in capsys.readouterr().out
