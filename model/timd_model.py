#!/usr/bin/env python3
# TIMD reference model

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import picture  # noqa: E402

PLANAR = 0
DC = 1

MID = (1, 3, 5, 7, 10, 14, 18, 22, 26, 30, 34, 38, 43, 49, 55, 61)
ANG = (0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32)

MODE_ANGLE = (
    [None, None]
    + [32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0]
    + [-1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32]
    + [-29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0]
    + [1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32]
)

INVERSE_ANGLE = {
    -1: -16384, -2: -8192, -3: -5461, -4: -4096, -6: -2731, -8: -2048,
    -10: -1638, -12: -1365, -14: -1170, -16: -1024, -18: -910, -20: -819,
    -23: -712, -26: -630, -29: -565, -32: -512,
}

FILTER = (
    (0, 64, 0, 0), (-1, 63, 2, 0), (-2, 62, 4, 0), (-2, 60, 7, -1),
    (-2, 58, 10, -2), (-3, 57, 12, -2), (-4, 56, 14, -2), (-4, 55, 15, -2),
    (-4, 54, 16, -2), (-5, 53, 18, -2), (-6, 52, 20, -2), (-6, 49, 24, -3),
    (-6, 46, 28, -4), (-5, 44, 29, -4), (-4, 42, 30, -4), (-4, 39, 33, -4),
    (-4, 36, 36, -4), (-4, 33, 39, -4), (-4, 30, 42, -4), (-4, 29, 44, -5),
    (-4, 28, 46, -6), (-3, 24, 49, -6), (-2, 20, 52, -6), (-2, 18, 53, -5),
    (-2, 16, 54, -4), (-2, 15, 55, -4), (-2, 14, 56, -4), (-2, 12, 57, -3),
    (-2, 10, 58, -2), (-1, 7, 60, -2), (0, 4, 62, -2), (0, 2, 63, -1),
)

HADAMARD = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))


def clip(value):
    return 0 if value < 0 else 1023 if value > 1023 else value


# Bank geometry

class Bank:
    """A CU's template and reference line as the template bank holds them."""

    def __init__(self, template, top, left, wt16, ht16, above, left_flag):
        self.template = list(template)
        self.top = list(top)
        self.left = list(left)
        self.wt = 16 if wt16 else 8
        self.ht = 16 if ht16 else 8
        self.above = int(above)
        self.left_flag = int(left_flag)
        self.bw = self.wt + 4
        self.bh = self.ht + 4
        self.length = picture.reference_length(self.wt, self.ht)

    @classmethod
    def from_cut(cls, cut):
        return cls(cut["template"], cut["top"], cut["left"], cut["wt16"], cut["ht16"],
                   cut["above"], cut["left_flag"])

    def positions(self):
        for v in range(self.bh):
            for u in range(self.bw):
                if picture.template_index(u, v) is not None:
                    yield u, v

    def sample(self, u, v):
        index = picture.template_index(u, v)
        if index is None or u >= self.bw or v >= self.bh:
            raise IndexError("(%d, %d) is not a template position" % (u, v))
        return self.template[index]

    def blocks(self):
        """Top-left (u, v) of every 4x4 cost block."""
        above = [(4 * b, 0) for b in range(self.bw // 4)]
        left = [(0, 4 + 4 * b) for b in range(self.ht // 4)]
        return above + left


# Gradient and histogram

def angle_mode(gx, gy):
    """Map a gradient to an angular mode, or None for a zero gradient."""
    if gx == 0 and gy == 0:
        return None
    ax, ay = abs(gx), abs(gy)
    same = (gx >= 0 and gy >= 0) or (gx <= 0 and gy <= 0)
    if ax >= ay:
        k = sum(1 for t in MID if 64 * ay > t * ax)
        return 50 + k if same else 50 - k
    k = sum(1 for t in MID if 64 * ax > t * ay)
    return 18 - k if same else 18 + k


def sobel_centers(bank):
    centers = []
    for v in (1, 2):
        for u in range(1, bank.bw - 1):
            centers.append((u, v))
    for v in range(3, bank.bh - 1):
        for u in (1, 2):
            centers.append((u, v))
    return centers


def sobel(bank, u, v):
    def a(dx, dy):
        return bank.sample(u + dx, v + dy)
    gx = a(1, -1) + 2 * a(1, 0) + a(1, 1) - a(-1, -1) - 2 * a(-1, 0) - a(-1, 1)
    gy = a(-1, 1) + 2 * a(0, 1) + a(1, 1) - a(-1, -1) - 2 * a(0, -1) - a(1, -1)
    return gx, gy


def histogram(bank):
    hist = [0] * 67
    for u, v in sobel_centers(bank):
        gx, gy = sobel(bank, u, v)
        mode = angle_mode(gx, gy)
        if mode is not None:
            hist[mode] += abs(gx) + abs(gy)
    return hist


def top_two(hist):
    """Return (h0, h1, flat) with ties to the lower mode."""
    h0 = max(range(2, 67), key=lambda m: (hist[m], -m))
    if hist[h0] == 0:
        return PLANAR, DC, 1
    h1 = max((m for m in range(2, 67) if m != h0), key=lambda m: (hist[m], -m))
    if hist[h1] == 0:
        h1 = DC
    return h0, h1, 0


# Candidate list

def adjacent_modes(h0):
    if h0 < 2:
        return 50, 18
    below = 66 if h0 == 2 else h0 - 1
    above = 2 if h0 == 66 else h0 + 1
    return below, above


def candidate_list(h0, h1, left_mode, above_mode):
    adj0, adj1 = adjacent_modes(h0)
    return [h0, h1, left_mode, above_mode, adj0, adj1]


def duplicates(modes):
    return [modes[e] in modes[:e] for e in range(len(modes))]


# Template prediction

def angular_sample(bank, mode, u, v):
    angle = MODE_ANGLE[mode]
    if mode >= 34:
        p, q, main, side = u, v, bank.top, bank.left
    else:
        p, q, main, side = v, u, bank.left, bank.top
    pos = (q + 1) * angle
    offset = pos >> 5
    fraction = pos & 31
    taps = FILTER[fraction]
    total = 32
    for t in range(4):
        n = p + offset + t
        if n >= 0:
            if n >= bank.length:
                raise IndexError("main reference index %d beyond %d" % (n, bank.length - 1))
            value = main[n]
        else:
            value = side[min((n * INVERSE_ANGLE[angle] + 256) >> 9, bank.length - 1)]
        total += taps[t] * value
    return clip(total >> 6)


def log2(value):
    return value.bit_length() - 1


def dc_value(bank):
    top_sum = sum(bank.top[5:5 + bank.wt])
    left_sum = sum(bank.left[5:5 + bank.ht])
    if bank.wt == bank.ht:
        return (top_sum + left_sum + bank.wt) >> log2(2 * bank.wt)
    if bank.wt > bank.ht:
        return (top_sum + bank.wt // 2) >> log2(bank.wt)
    return (left_sum + bank.ht // 2) >> log2(bank.ht)


def predict(bank, mode):
    """Return the prediction of every template position as {(u, v): value}."""
    if mode == PLANAR:
        return {(u, v): (bank.top[u + 1] + bank.left[v + 1] + 1) >> 1 for u, v in bank.positions()}
    if mode == DC:
        value = dc_value(bank)
        return {(u, v): value for u, v in bank.positions()}
    return {(u, v): angular_sample(bank, mode, u, v) for u, v in bank.positions()}


# Cost

def hadamard_cost(diff):
    rows = [[sum(HADAMARD[r][k] * diff[k][c] for k in range(4)) for c in range(4)] for r in range(4)]
    coefficients = [[sum(rows[r][k] * HADAMARD[c][k] for k in range(4)) for c in range(4)] for r in range(4)]
    return sum(abs(value) for row in coefficients for value in row)


def template_cost(bank, prediction):
    cost = 0
    for u0, v0 in bank.blocks():
        diff = [[bank.sample(u0 + c, v0 + r) - prediction[(u0 + c, v0 + r)] for c in range(4)]
                for r in range(4)]
        cost += hadamard_cost(diff)
    return cost


# Ranking and weights

def rank(modes, costs):
    """Return entry numbers (b0, b1) of the two best distinct modes."""
    keep = [e for e, duplicate in enumerate(duplicates(modes)) if not duplicate]
    best = min(keep, key=lambda e: (costs[e], e))
    second = min((e for e in keep if e != best), key=lambda e: (costs[e], e))
    return best, second


def blend_weights(c0, c1):
    if c1 < 2 * c0:
        weight0 = (64 * c1 + (c0 + c1) // 2) // (c0 + c1)
        return weight0, 64 - weight0
    return 64, 0


# Result

def pack_result(mode0, mode1, weight0, weight1, tag, above, left, flat):
    value = mode0 & 0x7F
    value |= (mode1 & 0x7F) << 7
    value |= (weight0 & 0x7F) << 14
    value |= (weight1 & 0x7F) << 21
    value |= (tag & 0xFFFF) << 28
    value |= int(weight1 != 0) << 44
    value |= int(above) << 45
    value |= int(left) << 46
    value |= int(flat) << 47
    return value


def derive(bank, left_mode, above_mode, tag=0):
    """Run the whole derivation of one CU and keep every intermediate."""
    hist = histogram(bank)
    h0, h1, flat = top_two(hist)
    modes = candidate_list(h0, h1, left_mode, above_mode)
    costs = [template_cost(bank, predict(bank, mode)) for mode in modes]
    best, second = rank(modes, costs)
    weight0, weight1 = blend_weights(costs[best], costs[second])
    mode0, mode1 = modes[best], modes[second]
    return {
        "hist": hist,
        "h0": h0,
        "h1": h1,
        "flat": flat,
        "modes": modes,
        "costs": costs,
        "duplicate": duplicates(modes),
        "best": best,
        "second": second,
        "mode0": mode0,
        "mode1": mode1,
        "weight0": weight0,
        "weight1": weight1,
        "tag": tag,
        "res_data": pack_result(mode0, mode1, weight0, weight1, tag, bank.above,
                                bank.left_flag, flat),
    }


# Picture stream

def is_derived(descriptor):
    return bool(descriptor["derive"]) and picture.is_derived_size(descriptor["w"], descriptor["h"])


def run_stream(samples, width, height, descriptors):
    """Derive every derived CU of a picture in decoding order.

    Returns one record per derived CU with its descriptor index, bank,
    neighbor modes and derivation. Modes are recorded as the block does.
    """
    order = picture.coverage_order(width, height, descriptors)
    recorded = [0] * len(descriptors)
    results = []
    for index, descriptor in enumerate(descriptors):
        if not is_derived(descriptor):
            recorded[index] = picture.recorded_mode(descriptor["coded_mode"])
            continue

        # Derive from the bank and the modes recorded so far
        cut = picture.cut_reference(samples, width, height, order, index, descriptors)
        bank = Bank.from_cut(cut)
        left_mode, above_mode = picture.neighbor_modes(order, descriptors, index, recorded)
        derivation = derive(bank, left_mode, above_mode, descriptor["tag"])
        recorded[index] = derivation["mode0"]
        results.append({
            "index": index,
            "descriptor": descriptor,
            "cut": cut,
            "bank": bank,
            "left_mode": left_mode,
            "above_mode": above_mode,
            "derivation": derivation,
        })
    return results


# Vector files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def decode_descriptor(value):
    return {
        "x": value & 0xFFF,
        "y": (value >> 12) & 0x1FFF,
        "w": 4 << ((value >> 25) & 7),
        "h": 4 << ((value >> 28) & 7),
        "derive": (value >> 31) & 1,
        "coded_mode": (value >> 32) & 0x7F,
        "tag": (value >> 39) & 0xFFFF,
    }


def load_pictures(folder):
    """Rebuild the pictures of a top-level case, each with its descriptors and samples.

    A new picture starts with the CU at (0, 0), and the beats follow the CUs in order.
    """
    meta = read_hex(os.path.join(folder, "meta.hex"))
    width, height = meta[0], meta[1]
    pictures = []
    for value in read_hex(os.path.join(folder, "cu.hex")):
        descriptor = decode_descriptor(value)
        if not pictures or (descriptor["x"], descriptor["y"]) == (0, 0):
            pictures.append(([], [[None] * width for _ in range(height)]))
        pictures[-1][0].append(descriptor)

    # Give each beat to the picture of its CU, counting last beats
    beats = read_hex(os.path.join(folder, "rec.hex"))
    ends = [len(descriptors) for descriptors, _ in pictures]
    number = 0
    done = 0
    for beat in beats:
        tag = (beat >> 80) & ((1 << 27) - 1)
        x = tag & 0xFFF
        y = (tag >> 12) & 0x1FFF
        count = 4 if (tag >> 25) & 1 else 8
        samples = pictures[number][1]
        for i in range(count):
            samples[y][x + i] = (beat >> (10 * i)) & 0x3FF
        if (tag >> 26) & 1:
            done += 1
            if done == ends[number] and number + 1 < len(pictures):
                number += 1
                done = 0
    expected = read_hex(os.path.join(folder, "res.hex"))
    return width, height, [(descriptors, samples) for descriptors, samples in pictures], expected


def load_case(folder):
    """Rebuild a top-level case's picture and descriptors from its vector files."""
    width, height, pictures, expected = load_pictures(folder)
    if len(pictures) != 1:
        raise ValueError("%s holds %d pictures" % (folder, len(pictures)))
    descriptors, samples = pictures[0]
    return width, height, descriptors, samples, expected


def run_pictures(width, height, pictures):
    """Derive each picture of a stream on its own and number the results from the stream's start."""
    results = []
    first = 0
    for descriptors, samples in pictures:
        for result in run_stream(samples, width, height, descriptors):
            result["index"] += first
            results.append(result)
        first += len(descriptors)
    return results


def load_units(folder):
    banks = read_hex(os.path.join(folder, "bank.hex"))
    expects = read_hex(os.path.join(folder, "expect.hex"))
    count = read_hex(os.path.join(folder, "count.hex"))[0]
    units = []
    for n in range(count):
        lines = banks[232 * n:232 * (n + 1)]
        geometry = lines[0]
        bank = Bank(lines[1:145], lines[145:188], lines[188:231], geometry & 1,
                    (geometry >> 1) & 1, (geometry >> 2) & 1, (geometry >> 3) & 1)
        left_mode = lines[231] & 0x7F
        above_mode = (lines[231] >> 7) & 0x7F
        units.append((bank, left_mode, above_mode, expects[9 * n + 8]))
    return units


# Debug dump

def print_derivation(bank, left_mode, above_mode, derivation):
    print("geometry  Wt %d  Ht %d  L %d  above %d  left %d" %
          (bank.wt, bank.ht, bank.length, bank.above, bank.left_flag))
    print("template (rows v, columns u)")
    for v in range(bank.bh):
        columns = range(bank.bw) if v < 4 else range(4)
        print("  v=%2d  %s" % (v, " ".join("%4d" % bank.sample(u, v) for u in columns)))
    print("top     %s" % " ".join("%d" % s for s in bank.top[:bank.length]))
    print("left    %s" % " ".join("%d" % s for s in bank.left[:bank.length]))
    hist = derivation["hist"]
    ranked = sorted(range(2, 67), key=lambda m: (-hist[m], m))[:4]
    print("histogram top bins  %s" % "  ".join("%d:%d" % (m, hist[m]) for m in ranked))
    print("h0 %d  h1 %d  flat %d  left mode %d  above mode %d" %
          (derivation["h0"], derivation["h1"], derivation["flat"], left_mode, above_mode))
    names = ("h0", "h1", "left", "above", "adj0", "adj1")
    for entry, name in enumerate(names):
        note = "  duplicate" if derivation["duplicate"][entry] else ""
        print("entry %d %-5s mode %2d  cost %7d%s" %
              (entry, name, derivation["modes"][entry], derivation["costs"][entry], note))
    print("rank  b0 entry %d (mode %d)  b1 entry %d (mode %d)" %
          (derivation["best"], derivation["mode0"], derivation["second"], derivation["mode1"]))
    print("weights  %d %d" % (derivation["weight0"], derivation["weight1"]))
    print("res_data %012x" % derivation["res_data"])


def dump(case, result_index, root):
    folder = os.path.join(root, case)
    if case == "units":
        bank, left_mode, above_mode, expected = load_units(folder)[result_index]
        derivation = derive(bank, left_mode, above_mode, result_index)
        print("units CU %d" % result_index)
    else:
        width, height, pictures, expected_all = load_pictures(folder)
        result = run_pictures(width, height, pictures)[result_index]
        descriptor = result["descriptor"]
        bank = result["bank"]
        left_mode, above_mode = result["left_mode"], result["above_mode"]
        derivation = result["derivation"]
        expected = expected_all[result_index] & ((1 << 48) - 1)
        print("%s result %d: descriptor %d, CU (%d, %d) %dx%d, tag %04x" %
              (case, result_index, result["index"], descriptor["x"], descriptor["y"],
               descriptor["w"], descriptor["h"], descriptor["tag"]))
    print_derivation(bank, left_mode, above_mode, derivation)
    match = "matches" if derivation["res_data"] == expected else "DIFFERS FROM"
    print("model %s the vector file (%012x)" % (match, expected))
    return derivation["res_data"] == expected


def main(argv):
    if len(argv) in (4, 5) and argv[1] == "dump":
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        if len(argv) == 5:
            root = argv[4]
        return 0 if dump(argv[2], int(argv[3]), root) else 1
    print("usage: timd_model.py dump <case> <result index> [cases folder]")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
