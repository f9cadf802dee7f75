# ----------------------------------------------------------------------------
# cbca_model.py
# Bit-exact reference model of the engine
# ----------------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass, fields
from pathlib import Path

import numpy as np

from model import streams

WIDTH = 640
DISPARITIES = 64
OFFSETS = (-3, -1, 1, 3)
HARM_MAX = 15
VARM_MAX = 4
COST_OUT = 127
NORM_MAX = 1023
BORDER_COLUMNS = 63

POPCOUNT = np.array([bin(value).count("1") for value in range(1 << 16)], dtype=np.int16)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    frame_rows: int = 480
    wh: int = 4
    wl: int = 2
    th: int = 16
    tl: int = 24
    tau: int = 20
    p1: int = 16
    p2: int = 64
    u: int = 2

    def __post_init__(self):
        limits = {"frame_rows": (8, 480), "wh": (0, 15), "wl": (0, 15), "th": (0, 31),
                  "tl": (0, 127), "tau": (0, 255), "p1": (0, 1023), "p2": (0, 1023),
                  "u": (0, 15)}
        for field in fields(self):
            low, high = limits[field.name]
            value = getattr(self, field.name)
            if not low <= value <= high:
                raise ValueError(f"{field.name} = {value} outside {low} to {high}")

    def register_words(self):
        """FRAME_ROWS, COST, ARM, PENALTY and UNIQUE as written on APB."""
        return [
            self.frame_rows,
            self.wh | self.wl << 4 | self.th << 8 | self.tl << 16,
            self.tau,
            self.p1 | self.p2 << 16,
            self.u,
        ]

    @classmethod
    def from_register_words(cls, words):
        rows, cost, arm, penalty, unique = words[:5]
        return cls(frame_rows=rows & 0x1FF,
                   wh=cost & 0xF, wl=cost >> 4 & 0xF, th=cost >> 8 & 0x1F, tl=cost >> 16 & 0x7F,
                   tau=arm & 0xFF, p1=penalty & 0x3FF, p2=penalty >> 16 & 0x3FF, u=unique & 0xF)


# ----------------------------------------------------------------------------
# Pixel steps
# ----------------------------------------------------------------------------

def luma(rgb):
    rgb = rgb.astype(np.int32)
    return (77 * rgb[..., 0] + 150 * rgb[..., 1] + 29 * rgb[..., 2] + 128) >> 8


def neighbour(image, dy, dx, fill=None):
    """image shifted so that out[y, x] = image[y + dy, x + dx]; outside reads fill or the centre."""
    rows, width = image.shape[:2]
    out = image.copy() if fill is None else np.full_like(image, fill)
    y0, y1 = max(0, -dy), min(rows, rows - dy)
    x0, x1 = max(0, -dx), min(width, width - dx)
    if y0 < y1 and x0 < x1:
        out[y0:y1, x0:x1] = image[y0 + dy:y1 + dy, x0 + dx:x1 + dx]
    return out


def census(y_image):
    y_image = np.asarray(y_image, dtype=np.int32)
    result = np.zeros(y_image.shape, dtype=np.int32)
    for j, dy in enumerate(OFFSETS):
        for k, dx in enumerate(OFFSETS):
            smaller = neighbour(y_image, dy, dx) < y_image
            result |= smaller.astype(np.int32) << (4 * j + k)
    return result


def matching_cost(luma_left, census_left, luma_right, census_right, config, disparities=DISPARITIES):
    rows, width = luma_left.shape
    cost = np.full((rows, width, disparities), COST_OUT, dtype=np.int16)
    for d in range(min(disparities, width)):
        hamming = POPCOUNT[census_left[:, d:] ^ census_right[:, :width - d]].astype(np.int32)
        difference = np.abs(luma_left[:, d:] - luma_right[:, :width - d])
        value = config.wh * np.minimum(hamming, config.th) + config.wl * np.minimum(difference, config.tl)
        cost[:, d:, d] = np.minimum(COST_OUT, value)
    return cost


# ----------------------------------------------------------------------------
# Support region
# ----------------------------------------------------------------------------

def arm_length(rgb, tau, dy, dx, limit):
    rgb = rgb.astype(np.int16)
    length = np.zeros(rgb.shape[:2], dtype=np.int32)
    alive = np.ones(rgb.shape[:2], dtype=bool)
    inside = np.ones(rgb.shape[:2], dtype=bool)
    for step in range(1, limit + 1):
        other = neighbour(rgb, dy * step, dx * step)
        within = neighbour(inside, dy * step, dx * step, fill=False)
        close = np.all(np.abs(other - rgb) <= tau, axis=-1)
        alive &= within & close
        length += alive
    return length


def arms(rgb, tau):
    """h-, h+, v-, v+ of every pixel."""
    return (arm_length(rgb, tau, 0, -1, HARM_MAX),
            arm_length(rgb, tau, 0, 1, HARM_MAX),
            arm_length(rgb, tau, -1, 0, VARM_MAX),
            arm_length(rgb, tau, 1, 0, VARM_MAX))


def vertical_sum(cost, v_minus, v_plus):
    rows = cost.shape[0]
    total = np.zeros(cost.shape, dtype=np.int32)
    for k in range(-VARM_MAX, VARM_MAX + 1):
        if abs(k) >= rows:
            continue
        use = ((k >= -v_minus) & (k <= v_plus))[..., None]
        if k >= 0:
            total[:rows - k] += np.where(use[:rows - k], cost[k:], 0)
        else:
            total[-k:] += np.where(use[-k:], cost[:rows + k], 0)
    return total


def horizontal_sum(values, h_minus, h_plus):
    """Sum of values[y, x'] over x' from x - h- to x + h+, per trailing index."""
    width = values.shape[1]
    expand = values.ndim == 3
    total = np.zeros(values.shape, dtype=np.int32)
    for i in range(-HARM_MAX, HARM_MAX + 1):
        if abs(i) >= width:
            continue
        use = (i >= -h_minus) & (i <= h_plus)
        if expand:
            use = use[..., None]
        if i >= 0:
            total[:, :width - i] += np.where(use[:, :width - i], values[:, i:], 0)
        else:
            total[:, -i:] += np.where(use[:, -i:], values[:, :width + i], 0)
    return total


def reciprocal(count):
    count = np.asarray(count, dtype=np.int64)
    return (65536 + count // 2) // count


def normalise(region_sum, recip):
    scaled = (region_sum.astype(np.int64) * np.asarray(recip, dtype=np.int64)[..., None] + 4096) >> 13
    return np.minimum(NORM_MAX, scaled).astype(np.int32)


# ----------------------------------------------------------------------------
# Scanline and winner
# ----------------------------------------------------------------------------

def scanline(norm_cost, p1, p2):
    rows, width, disparities = norm_cost.shape
    path = np.empty((rows, width, disparities), dtype=np.int32)
    path[:, 0] = norm_cost[:, 0]
    for x in range(1, width):
        previous = path[:, x - 1]
        least = previous.min(axis=1, keepdims=True)
        best = np.minimum(previous, least + p2)
        best[:, 1:] = np.minimum(best[:, 1:], previous[:, :-1] + p1)
        best[:, :-1] = np.minimum(best[:, :-1], previous[:, 1:] + p1)
        path[:, x] = norm_cost[:, x] + best - least
    return path


def winner(path, u):
    """d1, c1, c2 and the unique flag of every pixel."""
    disparities = path.shape[-1]
    d1 = np.argmin(path, axis=-1)
    c1 = np.take_along_axis(path, d1[..., None], axis=-1)[..., 0]
    index = np.arange(disparities)
    far = np.abs(index - d1[..., None]) >= 2
    c2 = np.where(far, path, np.iinfo(np.int32).max).min(axis=-1)
    unique = 16 * c1 < (16 - u) * c2
    return d1, c1, c2, unique


def output_word(d1, c1, c2, unique, x):
    margin = np.minimum(255, c2 - c1)
    border = np.asarray(x) < BORDER_COLUMNS
    return (margin << 8 | border.astype(np.int64) << 7 | unique.astype(np.int64) << 6 | d1).astype(np.int64)


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

def evaluate(left_rgb, right_rgb, config, disparities=DISPARITIES):
    """All intermediates of one frame pair; images are (rows, width, 3) uint8."""
    left_rgb = np.asarray(left_rgb, dtype=np.uint8)
    right_rgb = np.asarray(right_rgb, dtype=np.uint8)
    if left_rgb.shape != right_rgb.shape or left_rgb.ndim != 3 or left_rgb.shape[2] != 3:
        raise ValueError("left and right must be (rows, width, 3) of equal shape")
    rows, width = left_rgb.shape[:2]

    luma_left, luma_right = luma(left_rgb), luma(right_rgb)
    census_left, census_right = census(luma_left), census(luma_right)
    cost = matching_cost(luma_left, census_left, luma_right, census_right, config, disparities)

    h_minus, h_plus, v_minus, v_plus = arms(left_rgb, config.tau)
    vsum = vertical_sum(cost, v_minus, v_plus)
    region = horizontal_sum(vsum, h_minus, h_plus)
    count = horizontal_sum(v_minus + v_plus + 1, h_minus, h_plus)
    recip = reciprocal(count)
    norm = normalise(region, recip)
    path = scanline(norm, config.p1, config.p2)

    d1, c1, c2, unique = winner(path, config.u)
    columns = np.broadcast_to(np.arange(width), (rows, width))
    word = output_word(d1, c1, c2, unique, columns)

    return {
        "luma_left": luma_left, "luma_right": luma_right,
        "census_left": census_left, "census_right": census_right,
        "cost": cost,
        "h_minus": h_minus, "h_plus": h_plus, "v_minus": v_minus, "v_plus": v_plus,
        "vsum": vsum, "region": region, "count": count, "recip": recip,
        "norm": norm, "path": path,
        "d1": d1, "c1": c1, "c2": c2, "unique": unique, "word": word,
    }


def disparity_words(left_rgb, right_rgb, config):
    return evaluate(left_rgb, right_rgb, config)["word"]


def unpack_rgb(values):
    values = np.asarray(values, dtype=np.int64)
    return np.stack([values >> 16 & 0xFF, values >> 8 & 0xFF, values & 0xFF], axis=-1).astype(np.uint8)


def pack_rgb(rgb):
    rgb = np.asarray(rgb, dtype=np.int64)
    return rgb[..., 0] << 16 | rgb[..., 1] << 8 | rgb[..., 2]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        values.append(int(line, 16))
    return values


def case_directory(name):
    path = Path(name)
    if path.is_dir():
        return path
    return Path(__file__).resolve().parent.parent / "tests" / "cases" / name


def load_case(name):
    """Configurations per frame, paired frames and expected words of a case."""
    directory = case_directory(name)
    if not (directory / "config.hex").is_file():
        raise FileNotFoundError(f"no case at {directory}")
    header = read_hex(directory / "config.hex")
    if len(header) != 9:
        raise ValueError(f"{directory / 'config.hex'} holds {len(header)} lines, 9 expected")
    configs = [Config.from_register_words(header)]
    if (directory / "config2.hex").is_file():
        configs.append(Config.from_register_words(read_hex(directory / "config2.hex")))

    left = streams.decode_transfers(read_hex(directory / "left.hex"))
    right = streams.decode_transfers(read_hex(directory / "right.hex"))
    expected = read_hex(directory / "expected.hex")
    if (len(left), len(right), len(expected)) != tuple(header[5:8]):
        raise ValueError(f"{directory}: file lengths disagree with config.hex")

    rows = configs[0].frame_rows
    if any(config.frame_rows != rows for config in configs):
        raise ValueError("FRAME_ROWS must not change within a case")
    frames = streams.pair_frames(streams.align_stream(left, rows), streams.align_stream(right, rows))
    if len(frames) != header[8]:
        raise ValueError(f"{directory}: {len(frames)} frames aligned, config.hex says {header[8]}")
    frame_configs = [configs[min(index, len(configs) - 1)] for index in range(len(frames))]
    return frame_configs, frames, expected


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def command_check(arguments):
    configs, frames, expected = load_case(arguments.case)
    words = []
    for config, (left, right) in zip(configs, frames):
        words.extend(expected_words(disparity_words(unpack_rgb(left), unpack_rgb(right), config)))
    mismatches = sum(1 for got, want in zip(words, expected) if got != want)
    mismatches += abs(len(words) - len(expected))
    print(f"{arguments.case}: {len(expected)} words, {mismatches} mismatches")
    return 1 if mismatches else 0


def expected_words(word):
    rows, width = word.shape
    result = []
    for y in range(rows):
        for x in range(width):
            sof = 1 if x == 0 and y == 0 else 0
            eol = 1 if x == width - 1 else 0
            result.append(sof << 17 | eol << 16 | int(word[y, x]))
    return result


def command_dump(arguments):
    configs, frames, expected = load_case(arguments.case)
    if not 0 <= arguments.frame < len(frames):
        raise SystemExit(f"frame {arguments.frame} outside 0 to {len(frames) - 1}")
    config = configs[arguments.frame]
    left, right = frames[arguments.frame]
    x, y = arguments.x, arguments.y
    if not (0 <= x < WIDTH and 0 <= y < config.frame_rows):
        raise SystemExit(f"pixel ({x}, {y}) outside the frame")
    result = evaluate(unpack_rgb(left), unpack_rgb(right), config)

    index = (arguments.frame * config.frame_rows + y) * WIDTH + x
    word = result["word"][y, x]
    print(f"case {arguments.case} frame {arguments.frame} pixel ({x}, {y})  {config}")
    print(f"left rgb      {int(left[y, x]):06x}")
    print(f"luma left     {result['luma_left'][y, x]}")
    print(f"census left   {result['census_left'][y, x]:04x}")
    print(f"arms          h- {result['h_minus'][y, x]}  h+ {result['h_plus'][y, x]}"
          f"  v- {result['v_minus'][y, x]}  v+ {result['v_plus'][y, x]}")
    print(f"count N       {result['count'][y, x]}")
    print(f"reciprocal    {result['recip'][y, x]}")
    print(f"winner        d1 {result['d1'][y, x]}  c1 {result['c1'][y, x]}  c2 {result['c2'][y, x]}"
          f"  unique {int(result['unique'][y, x])}")
    print(f"word          {int(word):04x}  expected.hex {expected[index] & 0xFFFF:04x}"
          f"  (line {index + 2} of the file)")
    print()
    print(f"{'d':>3} {'rgb_r':>6} {'yR':>4} {'cR':>5} {'H':>3} {'C':>4} {'V':>5} {'A':>6} {'Cn':>5} {'L':>5}")
    for d in range(DISPARITIES):
        if x - d >= 0:
            rgb_right = f"{int(right[y, x - d]):06x}"
            luma_right = f"{result['luma_right'][y, x - d]}"
            census_right = f"{result['census_right'][y, x - d]:04x}"
            hamming = f"{POPCOUNT[result['census_left'][y, x] ^ result['census_right'][y, x - d]]}"
        else:
            rgb_right = luma_right = census_right = hamming = "-"
        print(f"{d:>3} {rgb_right:>6} {luma_right:>4} {census_right:>5} {hamming:>3}"
              f" {result['cost'][y, x, d]:>4} {result['vsum'][y, x, d]:>5}"
              f" {result['region'][y, x, d]:>6} {result['norm'][y, x, d]:>5} {result['path'][y, x, d]:>5}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cbca_model")
    commands = parser.add_subparsers(dest="command", required=True)

    dump = commands.add_parser("dump", help="print the intermediates of one pixel of a case")
    dump.add_argument("case", help="case name under tests/cases or a case folder")
    dump.add_argument("x", type=int)
    dump.add_argument("y", type=int)
    dump.add_argument("--frame", type=int, default=0)
    dump.set_defaults(run=command_dump)

    check = commands.add_parser("check", help="recompute a case and compare with its expected words")
    check.add_argument("case")
    check.set_defaults(run=command_check)

    arguments = parser.parse_args(argv)
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
