# Synthetic pictures and split trees

import random

import numpy as np

CTU = 128
MID_VALUE = 512
MAX_SAMPLE = 1023
DERIVED_SIDES = (8, 16, 32, 64)


# Picture content

def _direction(rng):
    while True:
        a = rng.randint(-16, 16)
        b = rng.randint(-16, 16)
        if a or b:
            return a, b


def _projection(xs, ys, a, b):
    return a * xs + b * ys


def _stripes(rng, xs, ys, amplitude, square=False):
    a, b = _direction(rng)
    norm = abs(a) + abs(b)
    period = rng.randint(4, 24) * norm
    phase = rng.randrange(period)
    t = (_projection(xs, ys, a, b) + phase) % period
    if square:
        return np.where(2 * t < period, amplitude, 0)
    return amplitude * np.abs(2 * t - period) // period


def _edges(rng, xs, ys, count, width, height):
    out = np.zeros_like(xs)
    for _ in range(count):
        a, b = _direction(rng)
        cx = rng.randrange(width)
        cy = rng.randrange(height)
        step = rng.randint(60, 300)
        out += np.where(_projection(xs - cx, ys - cy, a, b) > 0, step // 2, -(step // 2))
    return out


def _ramp(rng, xs, ys):
    # Use a long triangle wave so that wide pictures do not saturate
    a, b = _direction(rng)
    norm = abs(a) + abs(b)
    period = rng.randint(128, 512) * norm
    amplitude = rng.randint(100, 300)
    t = (_projection(xs, ys, a, b) + rng.randrange(period)) % period
    return amplitude * np.abs(2 * t - period) // period - amplitude // 2


def _noise(rng, shape, level):
    values = [rng.randint(-level, level) for _ in range(shape[0] * shape[1])]
    return np.array(values, dtype=np.int64).reshape(shape)


def _regions(rng, xs, ys, width, height, count):
    seeds = [(rng.randrange(width), rng.randrange(height)) for _ in range(count)]
    distance = np.stack([(xs - sx) ** 2 + (ys - sy) ** 2 for sx, sy in seeds])
    return np.argmin(distance, axis=0)


def _mode_stripes(rng, xs, ys, mode, amplitude, period):
    # Import late because the derivation model imports this module
    from timd_model import MODE_ANGLE
    angle = MODE_ANGLE[mode]
    if mode >= 34:
        projection = 32 * xs - angle * ys
    else:
        projection = 32 * ys - angle * xs
    period *= 32
    t = (projection + rng.randrange(period)) % period
    return amplitude * np.abs(2 * t - period) // period


def _tiles(rng, xs, ys, width, height):
    """Give every 16x16 tile two textures that run exactly along mode directions.

    The bottom five rows carry one texture and the rest another, so that the
    CU below and the CU to the right see different angles. Modes are kept
    three apart from the last six chosen to avoid duplicate candidates.
    """
    value = np.full(xs.shape, 512, dtype=np.int64)
    recent = []

    def pick_mode():
        while True:
            mode = rng.randint(2, 66)
            if all(abs(mode - other) >= 3 for other in recent[-6:]):
                recent.append(mode)
                return mode

    for tile_y in range(0, height, 16):
        for tile_x in range(0, width, 16):
            inside = (xs >= tile_x) & (xs < tile_x + 16) & (ys >= tile_y) & (ys < tile_y + 16)
            right = _mode_stripes(rng, xs, ys, pick_mode(), rng.randint(400, 600), rng.randint(10, 24))
            bottom = _mode_stripes(rng, xs, ys, pick_mode(), rng.randint(400, 600), rng.randint(10, 24))
            value = np.where(inside, 312 + right, value)
            value = np.where(inside & (ys >= tile_y + 11), 312 + bottom, value)
    return value


def make_picture(width, height, seed, style="mixed"):
    """Return a 10-bit picture as a list of rows.

    Styles: mixed (regions of stripes over ramps and edges), tiles (two
    mode-aligned textures per 16x16 tile), noise.
    Only integer arithmetic and Python's own generator are used, so a seed
    gives the same picture on every host.
    """
    rng = random.Random(seed)
    ys, xs = np.mgrid[0:height, 0:width].astype(np.int64)

    # Build the layers
    if style == "mixed":
        value = 512 + _ramp(rng, xs, ys) + _edges(rng, xs, ys, 3, width, height)
        cells = _regions(rng, xs, ys, width, height, max(4, width * height // 1500))
        texture = np.zeros_like(xs)
        for cell in range(int(cells.max()) + 1):
            kind = rng.random()
            if kind < 0.1:
                layer = _stripes(rng, xs, ys, MAX_SAMPLE, square=True) - 512
            elif kind < 0.2:
                layer = np.zeros_like(xs)
            else:
                amplitude = rng.randint(40, 500)
                layer = _stripes(rng, xs, ys, amplitude) - amplitude // 2
            texture = np.where(cells == cell, layer, texture)
        value = value + texture + _noise(rng, xs.shape, 6)
    elif style == "tiles":
        value = _tiles(rng, xs, ys, width, height)
    elif style == "noise":
        value = 512 + _noise(rng, xs.shape, 511)
    else:
        raise ValueError("unknown picture style %r" % style)

    return np.clip(value, 0, MAX_SAMPLE).astype(int).tolist()


# Split trees

def _split_parts(x, y, w, h, kind):
    if kind == "quad":
        hw, hh = w // 2, h // 2
        return [(x, y, hw, hh), (x + hw, y, hw, hh), (x, y + hh, hw, hh), (x + hw, y + hh, hw, hh)]
    if kind == "bh":
        return [(x, y, w, h // 2), (x, y + h // 2, w, h // 2)]
    if kind == "bv":
        return [(x, y, w // 2, h), (x + w // 2, y, w // 2, h)]
    if kind == "th":
        q = h // 4
        return [(x, y, w, q), (x, y + q, w, 2 * q), (x, y + 3 * q, w, q)]
    if kind == "tv":
        q = w // 4
        return [(x, y, q, h), (x + q, y, 2 * q, h), (x + 3 * q, y, q, h)]
    raise ValueError(kind)


def _split_options(w, h, min_side, allow):
    options = []
    if "quad" in allow and w == h and w >= 2 * min_side:
        options.append("quad")
    if "bh" in allow and h >= 2 * min_side:
        options.append("bh")
    if "bv" in allow and w >= 2 * min_side:
        options.append("bv")
    if "th" in allow and h >= 4 * min_side:
        options.append("th")
    if "tv" in allow and w >= 4 * min_side:
        options.append("tv")
    return options


def split_picture(width, height, rng, min_side=4, max_side=128,
                  allow=("quad", "bh", "bv", "th", "tv"), leaf_bias=0.2):
    """Split every CTU at random and return the CUs in decoding order.

    leaf_bias is the chance of stopping at a 128x128 node that may be a leaf.
    The chance doubles for every 16 times smaller area, which keeps most CUs
    at derived sizes. A callable takes (w, h) and returns the chance instead.
    A node that crosses the right or bottom picture edge is always split
    (quad when square, else across the crossing edge), and parts wholly
    outside the picture are dropped.
    """
    if width % 8 or height % 8:
        raise ValueError("picture sides must be multiples of 8")
    if callable(leaf_bias):
        stop_chance = leaf_bias
    else:
        def stop_chance(w, h):
            return min(1.0, leaf_bias * 2 ** ((15 - (w * h).bit_length()) / 4))
    cus = []

    def visit(x, y, w, h):
        if x >= width or y >= height:
            return
        crosses_right = x + w > width
        crosses_bottom = y + h > height

        # Split nodes on the picture edge
        if crosses_right or crosses_bottom:
            forced = []
            if w == h:
                forced.append("quad")
            if crosses_right:
                forced.append("bv")
            if crosses_bottom:
                forced.append("bh")
            kind = rng.choice(forced)
        else:
            options = _split_options(w, h, min_side, allow)
            must_split = w > max_side or h > max_side
            if not options or (not must_split and rng.random() < stop_chance(w, h)):
                cus.append({"x": x, "y": y, "w": w, "h": h})
                return
            kind = rng.choice(options)

        for part in _split_parts(x, y, w, h, kind):
            visit(*part)

    for ctu_y in range(0, height, CTU):
        for ctu_x in range(0, width, CTU):
            visit(ctu_x, ctu_y, CTU, CTU)
    return cus


def build_tree(x, y, w, h, spec):
    """Return the CUs of a hand-written split tree in decoding order.

    spec is None for a leaf, or (kind, [part specs]) with kind one of quad,
    bh, bv, th, tv. A part spec may be the string "leaf" as well.
    """
    if spec is None or spec == "leaf":
        if w not in (4, 8, 16, 32, 64, 128) or h not in (4, 8, 16, 32, 64, 128):
            raise ValueError("CU at (%d, %d) has no legal size %dx%d" % (x, y, w, h))
        return [{"x": x, "y": y, "w": w, "h": h}]
    kind, parts = spec
    regions = _split_parts(x, y, w, h, kind)
    if len(parts) != len(regions):
        raise ValueError("split %s needs %d parts" % (kind, len(regions)))
    cus = []
    for region, part in zip(regions, parts):
        cus.extend(build_tree(*region, part))
    return cus


def enumerate_splits(x, y, size_w, size_h, min_side):
    """Yield every distinct split tree of one region as a CU list in decoding order.

    Trees that give the same CUs in the same order are yielded once.
    """
    def trees(tx, ty, w, h):
        yield [(tx, ty, w, h)]
        for kind in _split_options(w, h, min_side, ("quad", "bh", "bv", "th", "tv")):
            parts = _split_parts(tx, ty, w, h, kind)
            yield from combine(parts)

    def combine(parts):
        if not parts:
            yield []
            return
        for head in trees(*parts[0]):
            for tail in combine(parts[1:]):
                yield head + tail

    seen = set()
    for tree in trees(x, y, size_w, size_h):
        key = tuple(tree)
        if key in seen:
            continue
        seen.add(key)
        yield [{"x": cx, "y": cy, "w": cw, "h": ch} for cx, cy, cw, ch in tree]


def coverage_order(width, height, cus):
    """Return order[py][px], the index of the CU covering each sample."""
    order = np.full((height, width), -1, dtype=np.int32)
    for index, cu in enumerate(cus):
        block = order[cu["y"]:cu["y"] + cu["h"], cu["x"]:cu["x"] + cu["w"]]
        if cu["x"] + cu["w"] > width or cu["y"] + cu["h"] > height:
            raise ValueError("CU %d leaves the picture" % index)
        if (block != -1).any():
            raise ValueError("CU %d overlaps an earlier CU" % index)
        block[:, :] = index
    if (order == -1).any():
        raise ValueError("CUs leave part of the picture uncovered")
    return order


# Template and reference line

def is_derived_size(w, h):
    return w in DERIVED_SIDES and h in DERIVED_SIDES


def reference_length(wt, ht):
    return wt + ht + 11


def template_index(u, v):
    """Bank index of extended-block position (u, v), or None when unused."""
    if v < 4:
        return 20 * v + u
    if u < 4:
        return 80 + 4 * (v - 4) + u
    return None


def sample_available(width, height, order, cu_index, px, py):
    return 0 <= px < width and 0 <= py < height and order[py][px] < cu_index


def cut_reference(picture, width, height, order, cu_index, cus):
    """Cut one CU's template and reference line as the bank holds them."""
    cu = cus[cu_index]
    x, y = cu["x"], cu["y"]
    wt = min(cu["w"], 16)
    ht = min(cu["h"], 16)
    bw, bh = wt + 4, ht + 4
    length = reference_length(wt, ht)

    def sample(i, j):
        px, py = x + i, y + j
        if sample_available(width, height, order, cu_index, px, py):
            return int(picture[py][px])
        return MID_VALUE

    # Fill the template
    template = [0] * 144
    for v in range(bh):
        for u in range(bw):
            index = template_index(u, v)
            if index is not None:
                template[index] = sample(u - 4, v - 4)

    # Fill the reference line
    top = [0] * 43
    left = [0] * 43
    for k in range(length):
        top[k] = sample(k - 5, -5)
        left[k] = sample(-5, k - 5)

    return {
        "template": template,
        "top": top,
        "left": left,
        "wt16": int(wt == 16),
        "ht16": int(ht == 16),
        "above": int(y > 0),
        "left_flag": int(x > 0),
    }


def reference_positions(cu):
    """Picture positions of a CU's template and reference line, available or not."""
    x, y = cu["x"], cu["y"]
    wt = min(cu["w"], 16)
    ht = min(cu["h"], 16)
    length = reference_length(wt, ht)
    positions = []
    for j in range(-4, 0):
        for i in range(-4, wt):
            positions.append((x + i, y + j))
    for j in range(ht):
        for i in range(-4, 0):
            positions.append((x + i, y + j))
    for k in range(length):
        positions.append((x + k - 5, y - 5))
    for k in range(1, length):
        positions.append((x - 5, y + k - 5))
    return positions


# Recorded modes

def recorded_mode(coded_mode):
    return coded_mode if 0 <= coded_mode <= 66 else 0


def neighbor_indices(order, cus, cu_index):
    """Return the indices of the left and above neighbors, None off the picture."""
    cu = cus[cu_index]
    left = None
    above = None
    if cu["x"] > 0:
        left = int(order[cu["y"] + cu["h"] - 1][cu["x"] - 1])
    if cu["y"] > 0:
        above = int(order[cu["y"] - 1][cu["x"] + cu["w"] - 1])
    return left, above


def neighbor_modes(order, cus, cu_index, modes):
    """Return the left and above modes of a CU from the modes recorded so far."""
    left, above = neighbor_indices(order, cus, cu_index)
    left_mode = 0 if left is None else modes[left]
    above_mode = 0 if above is None else modes[above]
    return left_mode, above_mode
