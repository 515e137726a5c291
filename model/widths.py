import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rawenc_model import ESCAPE_WIDTH, bayer_merge, bayer_split, transform_packed  # noqa: E402

PIXEL_MAX = 4095
TOLERANCE = 1e-9

# Derivation geometries as sensor (W, H). Frames up to 256 x 256 hold every
# combination of left, right, top and bottom boundary with an interior
# position of every level, which the support check below confirms.
GEOMETRIES = [(w, h) for w in (64, 128, 256) for h in (16, 32, 64, 128, 256)]

STORED = {
    ("low", "a"): 16,
    ("low", "b"): 16,
    ("high", "a"): 16,
    ("high", "b"): 16,
}


def stored_width(level, side, field):
    if (level, side, field) == (3, "high", "b"):
        return 17
    return STORED.get((side, field))


def signed_bits(low, high):
    bits = 1
    while not (-(1 << (bits - 1)) <= low and high <= (1 << (bits - 1)) - 1):
        bits += 1
    return bits


# AFFINE VALUES

class Vectors:
    """Interned unit-pivot vectors with their positive and negative sums."""

    def __init__(self):
        self.table = {}

    def intern(self, vector):
        index = int(np.argmax(np.abs(vector)))
        pivot = float(vector[index])
        if pivot == 0:
            return None, 0.0
        unit = vector / pivot
        key = unit.tobytes()
        entry = self.table.get(key)
        if entry is None:
            entry = (unit, float(unit[unit > 0].sum()), float(-unit[unit < 0].sum()),
                     int(np.count_nonzero(unit)))
            self.table[key] = entry
        return entry, pivot


VECTORS = Vectors()


def same(first, second):
    return first is second or np.allclose(first[0], second[0], rtol=0, atol=TOLERANCE)


class Affine:
    """scale * outer(v, h) applied to the plane, plus a rounding error in [low, high]."""

    __slots__ = ("v", "h", "scale", "low", "high")

    def __init__(self, v, h, scale, low, high):
        self.v = v
        self.h = h
        self.scale = scale
        self.low = low
        self.high = high

    @staticmethod
    def sample(lines, columns, line, column):
        v = np.zeros(lines)
        h = np.zeros(columns)
        v[line] = 1.0
        h[column] = 1.0
        return Affine(VECTORS.intern(v)[0], VECTORS.intern(h)[0], 1.0, 0.0, 0.0)

    def __add__(self, other):
        if isinstance(other, int):
            return Affine(self.v, self.h, self.scale, self.low + other, self.high + other)
        low = self.low + other.low
        high = self.high + other.high
        if other.scale == 0:
            return Affine(self.v, self.h, self.scale, low, high)
        if self.scale == 0:
            return Affine(other.v, other.h, other.scale, low, high)
        if self.h is other.h or (self.v is not other.v and same(self.h, other.h)):
            v, pivot = VECTORS.intern(self.scale * self.v[0] + other.scale * other.v[0])
            return Affine(v, self.h, pivot, low, high) if v else Affine(self.v, self.h, 0.0, low, high)
        if same(self.v, other.v):
            h, pivot = VECTORS.intern(self.scale * self.h[0] + other.scale * other.h[0])
            return Affine(self.v, h, pivot, low, high) if h else Affine(self.v, self.h, 0.0, low, high)
        raise ValueError("sum of two values that share no factor")

    __radd__ = __add__

    def __neg__(self):
        return Affine(self.v, self.h, -self.scale, -self.high, -self.low)

    def __sub__(self, other):
        return self + (-other)

    def __rsub__(self, other):
        return (-self) + other

    def __mul__(self, factor):
        low, high = sorted((self.low * factor, self.high * factor))
        return Affine(self.v, self.h, self.scale * factor, low, high)

    __rmul__ = __mul__

    def __rshift__(self, shift):
        # floor(y / d) = y / d - f with f in [0, (d - 1) / d] for an integer y.
        divisor = float(1 << shift)
        return Affine(self.v, self.h, self.scale / divisor,
                      self.low / divisor - (divisor - 1) / divisor, self.high / divisor)

    def sums(self):
        if self.scale == 0:
            return 0.0, 0.0
        vp, vn = self.v[1] * abs(self.scale), self.v[2] * abs(self.scale)
        if self.scale < 0:
            vp, vn = vn, vp
        hp, hn = self.h[1], self.h[2]
        return vp * hp + vn * hn, vp * hn + vn * hp

    def bounds(self):
        positive, negative = self.sums()
        return -PIXEL_MAX * negative + self.low, PIXEL_MAX * positive + self.high

    def coefficients(self):
        return self.scale * np.outer(self.v[0], self.h[0])

    def support(self):
        return self.v[3], self.h[3]


# DERIVATION

class Extreme:
    def __init__(self):
        self.low = None
        self.high = None
        self.span = (0, 0)


def derive(geometries=GEOMETRIES, keep=None):
    """Range of every recorded quantity over all positions of the given geometries."""
    table = {}
    for width, height in geometries:
        lines, columns = height // 2, width // 2
        plane = [[Affine.sample(lines, columns, i, j) for j in range(columns)] for i in range(lines)]

        def probe(level, side, field, form, line, column, value):
            key = (level, side, field, form)
            extreme = table.setdefault(key, Extreme())
            low, high = value.bounds()
            if extreme.high is None or high > extreme.high:
                extreme.high = high
            if extreme.low is None or low < extreme.low:
                extreme.low = low
            rows, cols = value.support()
            extreme.span = (max(extreme.span[0], rows), max(extreme.span[1], cols))
            if keep is not None:
                keep(key, line, column, value, low, high)

        transform_packed(plane, probe)
    return table


def floor_bounds(extreme):
    return int(np.ceil(extreme.low - 1e-6)), int(np.floor(extreme.high + 1e-6))


def width_table(table):
    """Rows of (key, low, high, bits, stored, fits) in a fixed order."""
    rows = []
    order = {"horizontal": 0, "low": 1, "high": 2, "band": 3}
    for key in sorted(table, key=lambda k: (k[0], order[k[1]], k[2], k[3])):
        level, side, field, form = key
        low, high = floor_bounds(table[key])
        bits = signed_bits(low, high)
        if side == "band" and (field != "LL" or level == 3):
            limit = 1 << (ESCAPE_WIDTH[level] - 1)
            stored = ESCAPE_WIDTH[level]
            fits = -limit < low and high < limit
        else:
            stored = stored_width(level, side, field)
            fits = stored is None or bits <= stored
        rows.append((key, low, high, bits, stored, fits))
    return rows


def format_table(rows):
    lines = ["level  side        field   form          min      max  bits  stored  check"]
    for (level, side, field, form), low, high, bits, stored, fits in rows:
        if stored is None:
            check = "datapath"
            stored_text = "-"
        elif side == "band" and stored in ESCAPE_WIDTH.values():
            check = "ok" if fits else "FAIL"
            stored_text = "W=%d" % stored
        else:
            check = "ok" if fits else "FAIL"
            stored_text = "%d" % stored
        lines.append("%5d  %-10s  %-6s  %-11s  %7d  %7d  %4d  %6s  %s"
                     % (level, side, field, form, low, high, bits, stored_text, check))
    return "\n".join(lines)


def support_check(table):
    """Every impulse response must span less than half of the largest derivation plane."""
    lines = max(h for _, h in GEOMETRIES) // 2
    columns = max(w for w, _ in GEOMETRIES) // 2
    worst = max(extreme.span[0] for extreme in table.values()), max(
        extreme.span[1] for extreme in table.values())
    return worst, (lines // 2, columns // 2), worst[0] < lines // 2 and worst[1] < columns // 2


# WORST-CASE PATCHES

TARGETS = [("low", "a", "even"), ("low", "b", "even"), ("low", "a", "odd"), ("low", "a", "last"),
           ("high", "a", "even"), ("high", "a", "odd"), ("high", "b", "odd"),
           ("band", "LH", "coefficient"), ("band", "HL", "coefficient"),
           ("band", "HH", "coefficient"),
           ("low", "t-x+1", "even"), ("low", "b+LH", "even"), ("low", "b+LH", "flush"),
           ("high", "t-x+1", "odd"), ("high", "b+HH", "odd"), ("high", "b+HH", "flush"),
           ("high", "d", "flush")]

CASE_GEOMETRY = {1: (128, 32), 2: (256, 64), 3: (512, 128)}


def level_targets(level):
    targets = [(level,) + target for target in TARGETS]
    if level == 3:
        targets.append((3, "band", "LL", "coefficient"))
    return targets


def case_candidates(level):
    """Every position of the case geometry for each target, with its bounds."""
    width, height = CASE_GEOMETRY[level]
    targets = level_targets(level)
    candidates = {key: [] for key in targets}

    def keep(key, line, column, value, low, high):
        if key in candidates:
            candidates[key].append((line, column, value, low, high))

    derive([(width, height)], keep)
    return candidates


def place_patches(level, table):
    """Sign patterns of the impulse responses, placed apart on the four planes."""
    width, height = CASE_GEOMETRY[level]
    lines, columns = height // 2, width // 2
    candidates = case_candidates(level)
    planes = [np.zeros((lines, columns), dtype=np.int64) for _ in range(4)]
    taken = [np.zeros((lines, columns), dtype=bool) for _ in range(4)]
    placed = []

    for key in level_targets(level):
        for direction in ("max", "min"):
            goal = table[key].high if direction == "max" else table[key].low
            options = []
            for line, column, value, low, high in candidates[key]:
                reach = high if direction == "max" else low
                options.append((abs(reach - goal), line, column, value, reach))
            options.sort(key=lambda option: option[:3])

            for gap, line, column, value, reach in options:
                coefficients = value.coefficients()
                if direction == "min":
                    coefficients = -coefficients
                rows = np.nonzero(np.abs(coefficients).sum(axis=1))[0]
                cols = np.nonzero(np.abs(coefficients).sum(axis=0))[0]
                box = (slice(rows.min(), rows.max() + 1), slice(cols.min(), cols.max() + 1))
                free = [p for p in range(4) if not taken[p][box].any()]
                if not free:
                    continue
                plane = free[0]
                block = planes[plane][box]
                block[coefficients[box] > TOLERANCE] = PIXEL_MAX
                taken[plane][box] = True
                placed.append({"key": key, "direction": direction, "plane": plane, "line": line,
                               "column": column, "reach": reach, "goal": goal,
                               "slack": value.high - value.low})
                break
            else:
                raise RuntimeError("no room for the %s patch of %s" % (direction, key))
    return planes, placed


def worst_case_frame(level, table):
    planes, placed = place_patches(level, table)
    return bayer_merge(planes), placed


_CACHE = {}


def derived_table():
    if "table" not in _CACHE:
        _CACHE["table"] = derive()
    return _CACHE["table"]


def worst_case(level):
    """Case geometry and frame builder for the case generator."""
    width, height = CASE_GEOMETRY[level]

    def build():
        frame, _ = worst_case_frame(level, derived_table())
        return frame

    return width, height, build


def check_patches(level, table):
    """Runs the integer model on the worst-case frame and compares each target with its bound."""
    frame, placed = worst_case_frame(level, table)
    planes = bayer_split(frame)
    results = []
    for item in placed:
        wanted = item["key"] + (item["line"], item["column"])
        found = []

        def probe(level, side, field, form, line, column, value):
            if (level, side, field, form, line, column) == wanted:
                found.append(value)

        transform_packed(planes[item["plane"]].tolist(), probe)
        low, high = floor_bounds(table[item["key"]])
        value = found[0]
        if item["direction"] == "max":
            short = high - value
        else:
            short = value - low
        ok = low <= value <= high and short <= item["slack"] + abs(item["reach"] - item["goal"])
        results.append(dict(item, value=value, bound=high if item["direction"] == "max" else low,
                            short=short, ok=ok))
    return results


def format_patches(level, results):
    lines = ["worst_l%d: W=%d H=%d" % ((level,) + CASE_GEOMETRY[level]),
             "side        field   form         dir  plane  line  column    bound  reached  short"]
    for item in results:
        _, side, field, form = item["key"]
        lines.append("%-10s  %-6s  %-11s  %-3s  %5d  %4d  %6d  %7d  %7d  %5d%s"
                     % (side, field, form, item["direction"], item["plane"], item["line"],
                        item["column"], item["bound"], item["value"], item["short"],
                        "" if item["ok"] else "  FAIL"))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Derive the stored widths of the transform.")
    parser.add_argument("--patches", action="store_true", help="also check the worst-case patches")
    args = parser.parse_args()

    table = derived_table()
    rows = width_table(table)
    print(format_table(rows))
    failed = [row for row in rows if not row[5]]
    span, limit, ok = support_check(table)
    print("widest impulse response %s plane samples, limit %s" % (span, limit))
    print("%d quantities, %d do not fit" % (len(rows), len(failed)))

    missed = 0
    if args.patches:
        for level in (1, 2, 3):
            results = check_patches(level, table)
            print(format_patches(level, results))
            missed += sum(1 for item in results if not item["ok"])
    return 1 if failed or not ok or missed else 0


if __name__ == "__main__":
    sys.exit(main())
