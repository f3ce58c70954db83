#!/usr/bin/env python3
# TIMD reference model self-tests

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import picture  # noqa: E402
import timd_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
failures = []


def check(name, function):
    print("test %-28s" % name, end=" ", flush=True)
    try:
        function()
    except AssertionError as error:
        print("FAIL %s" % error)
        failures.append(name)
        return
    print("ok")


def make_bank(wt, ht, rng=None, fill=None, above=1, left=1):
    """Build a bank from a function of (u, v) or from random samples."""
    bank = model.Bank([0] * 144, [0] * 43, [0] * 43, wt == 16, ht == 16, above, left)
    for u, v in bank.positions():
        bank.template[picture.template_index(u, v)] = fill(u, v) if fill else rng.randrange(1024)
    for k in range(bank.length):
        bank.top[k] = fill(k - 1, -1) if fill else rng.randrange(1024)
        bank.left[k] = fill(-1, k - 1) if fill else rng.randrange(1024)
    if fill:
        bank.left[0] = bank.top[0]
    return bank


GEOMETRIES = [(8, 8), (8, 16), (16, 8), (16, 16)]


# Tables

def test_tables():
    for t in range(16):
        assert model.MID[t] == model.ANG[t] + model.ANG[t + 1], "MID[%d]" % t
    for k, row in enumerate(model.FILTER):
        assert sum(row) == 64, "filter row %d sums to %d" % (k, sum(row))
        if k:
            assert row == tuple(reversed(model.FILTER[32 - k])), "filter rows %d and %d differ" % (k, 32 - k)
    for mode in range(2, 67):
        assert model.MODE_ANGLE[mode] == model.MODE_ANGLE[68 - mode], "angle of mode %d" % mode
    for angle, inverse in model.INVERSE_ANGLE.items():
        exact = 16384 / angle
        rounded = -int(-exact + 0.5)
        assert inverse == rounded, "invA of %d is %d, expected %d" % (angle, inverse, rounded)


# Gradient and histogram

def test_angle_map():
    assert model.angle_mode(100, 0) == 50
    assert model.angle_mode(-100, 0) == 50
    assert model.angle_mode(0, 100) == 18
    assert model.angle_mode(40, 40) == 66
    assert model.angle_mode(-40, -40) == 66
    assert model.angle_mode(40, -40) == 34
    assert model.angle_mode(-40, 40) == 34
    assert model.angle_mode(0, 0) is None
    for _ in range(2000):
        gx = random.randint(-4092, 4092)
        gy = random.randint(-4092, 4092)
        if gx or gy:
            assert 2 <= model.angle_mode(gx, gy) <= 66


def test_histogram_edges():
    # A vertical edge in the template lands in bin 50, a horizontal one in bin 18
    for wt, ht in GEOMETRIES:
        vertical = make_bank(wt, ht, fill=lambda u, v: 800 if u >= 2 else 200)
        h0, h1, flat = model.top_two(model.histogram(vertical))
        assert (h0, h1, flat) == (50, 1, 0), "vertical edge %dx%d gives %s" % (wt, ht, (h0, h1, flat))
        horizontal = make_bank(wt, ht, fill=lambda u, v: 800 if v >= 2 else 200)
        h0, h1, flat = model.top_two(model.histogram(horizontal))
        assert (h0, h1, flat) == (18, 1, 0), "horizontal edge %dx%d gives %s" % (wt, ht, (h0, h1, flat))
        flat_bank = make_bank(wt, ht, fill=lambda u, v: 512)
        assert model.top_two(model.histogram(flat_bank)) == (0, 1, 1)


def test_sobel_centers():
    for wt, ht in GEOMETRIES:
        bank = make_bank(wt, ht, rng=random.Random(wt * ht))
        centers = model.sobel_centers(bank)
        assert len(centers) == 2 * (wt + 2) + 2 * ht, "%d centers for %dx%d" % (len(centers), wt, ht)
        for u, v in centers:
            for du in (-1, 0, 1):
                for dv in (-1, 0, 1):
                    bank.sample(u + du, v + dv)


def test_top_two():
    hist = [0] * 67
    hist[30] = 500
    hist[10] = 500
    hist[40] = 200
    hist[20] = 200
    assert model.top_two(hist) == (10, 30, 0)
    hist = [0] * 67
    hist[44] = 7
    assert model.top_two(hist) == (44, 1, 0)
    assert model.top_two([0] * 67) == (0, 1, 1)


def test_extreme_ranges():
    # Check bin and cost widths on the harshest template
    for wt, ht in GEOMETRIES:
        bank = make_bank(wt, ht, fill=lambda u, v: 1023 * ((u + v) % 2))
        assert max(model.histogram(bank)) < 1 << 20
        for mode in range(67):
            assert model.template_cost(bank, model.predict(bank, mode)) < 1 << 22


# Candidate list

def test_candidates():
    assert model.adjacent_modes(2) == (66, 3)
    assert model.adjacent_modes(66) == (65, 2)
    assert model.adjacent_modes(0) == (50, 18)
    assert model.adjacent_modes(1) == (50, 18)
    assert model.candidate_list(30, 12, 5, 6) == [30, 12, 5, 6, 29, 31]
    assert model.duplicates([30, 12, 30, 12, 29, 31]) == [False, False, True, True, False, False]


# Prediction

def test_prediction_copies():
    rng = random.Random(5)
    for wt, ht in GEOMETRIES:
        bank = make_bank(wt, ht, rng=rng)
        p50 = model.predict(bank, 50)
        p18 = model.predict(bank, 18)
        p66 = model.predict(bank, 66)
        p2 = model.predict(bank, 2)
        p34 = model.predict(bank, 34)
        for u, v in bank.positions():
            assert p50[(u, v)] == bank.top[u + 1], "mode 50 at (%d, %d)" % (u, v)
            assert p18[(u, v)] == bank.left[v + 1], "mode 18 at (%d, %d)" % (u, v)
            assert p66[(u, v)] == bank.top[u + v + 2], "mode 66 at (%d, %d)" % (u, v)
            assert p2[(u, v)] == bank.left[u + v + 2], "mode 2 at (%d, %d)" % (u, v)
            if u >= v:
                expected = bank.top[u - v]
            else:
                expected = bank.left[v - u]
            assert p34[(u, v)] == expected, "mode 34 at (%d, %d)" % (u, v)


def test_prediction_reach():
    # Every mode stays inside the reference line and the 10-bit range
    rng = random.Random(6)
    for wt, ht in GEOMETRIES:
        for _ in range(3):
            bank = make_bank(wt, ht, rng=rng)
            for mode in range(67):
                values = model.predict(bank, mode).values()
                assert all(0 <= value <= 1023 for value in values)


def test_interpolation():
    # A linear reference gives the exact sub-sample position for every fraction
    bank = make_bank(16, 16, fill=lambda u, v: 0)
    for k in range(bank.length):
        bank.top[k] = 16 * k
        bank.left[k] = 16 * k
    for mode in range(35, 67):
        angle = model.MODE_ANGLE[mode]
        prediction = model.predict(bank, mode)
        for u in range(4, bank.bw - 4):
            position = 32 * (u + 1) + angle
            assert abs(prediction[(u, 0)] - position // 2) <= 1, "mode %d at u %d" % (mode, u)


def test_planar_dc():
    bank = make_bank(16, 8, rng=random.Random(7))
    planar = model.predict(bank, 0)
    assert planar[(3, 9)] == (bank.top[4] + bank.left[10] + 1) >> 1
    assert model.dc_value(bank) == (sum(bank.top[5:21]) + 8) >> 4
    bank = make_bank(8, 16, rng=random.Random(8))
    assert model.dc_value(bank) == (sum(bank.left[5:21]) + 8) >> 4
    bank = make_bank(8, 8, rng=random.Random(9))
    assert model.dc_value(bank) == (sum(bank.top[5:13]) + sum(bank.left[5:13]) + 8) >> 4
    constant = make_bank(16, 16, fill=lambda u, v: 333)
    assert set(model.predict(constant, 1).values()) == {333}


# Cost

def test_cost():
    zero = [[0] * 4 for _ in range(4)]
    assert model.hadamard_cost(zero) == 0
    for d in (1, -1, 7, -300, 1023):
        for r in range(4):
            for c in range(4):
                block = [[0] * 4 for _ in range(4)]
                block[r][c] = d
                assert model.hadamard_cost(block) == 16 * abs(d), "single %d at (%d, %d)" % (d, r, c)
    rng = random.Random(10)
    for _ in range(200):
        block = [[rng.randint(-1023, 1023) for _ in range(4)] for _ in range(4)]
        transposed = [list(row) for row in zip(*block)]
        assert model.hadamard_cost(block) == model.hadamard_cost(transposed)


def test_block_count():
    for wt, ht in GEOMETRIES:
        bank = make_bank(wt, ht, rng=random.Random(11))
        assert len(bank.blocks()) == (wt + 4) // 4 + ht // 4
        perfect = {(u, v): bank.sample(u, v) for u, v in bank.positions()}
        assert model.template_cost(bank, perfect) == 0


# Ranking and weights

def test_weights():
    assert model.blend_weights(100, 150) == (38, 26)
    assert model.blend_weights(100, 200) == (64, 0)
    assert model.blend_weights(100, 500) == (64, 0)
    assert model.blend_weights(100, 100) == (32, 32)
    assert model.blend_weights(0, 0) == (64, 0)
    assert model.blend_weights(0, 9) == (64, 0)
    rng = random.Random(12)
    for _ in range(5000):
        c0 = rng.randint(1, 2400000)
        c1 = rng.randint(c0, 2 * c0 - 1) if c0 > 1 else c0
        weight0, weight1 = model.blend_weights(c0, c1)
        assert 32 <= weight0 <= 43 and weight0 + weight1 == 64, "(%d, %d)" % (c0, c1)


def test_rank():
    assert model.rank([10, 20, 30, 40, 9, 11], [5, 5, 5, 5, 5, 5]) == (0, 1)
    assert model.rank([10, 20, 10, 40, 9, 11], [9, 8, 1, 7, 6, 5]) == (5, 4)
    assert model.rank([10, 20, 20, 20, 9, 11], [3, 3, 0, 0, 9, 9]) == (0, 1)


# Picture and availability

def test_split_trees():
    rng = random.Random(13)
    for width, height in ((200, 360), (128, 128), (136, 72), (4096, 24)):
        cus = picture.split_picture(width, height, rng)
        order = picture.coverage_order(width, height, cus)
        for index, cu in enumerate(cus):
            assert cu["w"] in (4, 8, 16, 32, 64, 128) and cu["h"] in (4, 8, 16, 32, 64, 128)
            assert cu["x"] % 4 == 0 and cu["y"] % 4 == 0
            left, above = picture.neighbor_indices(order, cus, index)
            assert left is None or left < index
            assert above is None or above < index


def test_template_availability():
    # The above part is available when y > 0 apart from columns left of the picture
    rng = random.Random(14)
    for width, height in ((200, 360), (136, 136)):
        cus = picture.split_picture(width, height, rng)
        order = picture.coverage_order(width, height, cus)
        for index, cu in enumerate(cus):
            if not picture.is_derived_size(cu["w"], cu["h"]):
                continue
            wt, ht = min(cu["w"], 16), min(cu["h"], 16)
            for v in range(4):
                for u in range(wt + 4):
                    px, py = cu["x"] + u - 4, cu["y"] + v - 4
                    available = picture.sample_available(width, height, order, index, px, py)
                    assert available == (cu["y"] > 0 and px >= 0), "above part of CU %d" % index
            for v in range(4, ht + 4):
                for u in range(4):
                    px, py = cu["x"] + u - 4, cu["y"] + v - 4
                    available = picture.sample_available(width, height, order, index, px, py)
                    assert available == (cu["x"] > 0), "left part of CU %d" % index


def test_enumerate_splits():
    trees = list(picture.enumerate_splits(0, 0, 8, 8, 4))
    assert len(trees) == 9, "%d trees of 8x8" % len(trees)
    count = 0
    for tree in picture.enumerate_splits(0, 0, 16, 8, 4):
        order = picture.coverage_order(16, 8, tree)
        for index in range(len(tree)):
            left, above = picture.neighbor_indices(order, tree, index)
            assert left is None or left < index
            assert above is None or above < index
        count += 1
    keys = {tuple((c["x"], c["y"], c["w"], c["h"]) for c in tree)
            for tree in picture.enumerate_splits(0, 0, 16, 8, 4)}
    assert len(keys) == count


def test_cut_reference():
    width, height = 64, 64
    samples = [[(7 * x + 13 * y) % 1024 for x in range(width)] for y in range(height)]
    cus = picture.build_tree(0, 0, 64, 64, ("quad", [("quad", ["leaf"] * 4)] + ["leaf"] * 3))
    order = picture.coverage_order(width, height, cus)
    cut = picture.cut_reference(samples, width, height, order, 3, cus)
    assert (cut["wt16"], cut["ht16"], cut["above"], cut["left_flag"]) == (1, 1, 1, 1)
    assert cut["template"][0] == samples[12][12]
    assert cut["template"][80] == samples[16][12]
    assert cut["top"][0] == samples[11][11] == cut["left"][0]
    assert cut["top"][20] == samples[11][31], "sample of an earlier CU"
    assert cut["top"][21] == 512, "sample of a later CU"
    assert cut["left"][21] == 512, "sample of a later CU"
    assert cut["template"][143] == samples[31][15]
    cut = picture.cut_reference(samples, width, height, order, 6, cus)
    assert cut["top"][36] == samples[27][63]
    assert cut["top"][37] == 512, "sample right of the picture"


# Vector files

def test_vector_cases():
    if not os.path.isdir(CASES):
        raise AssertionError("no vector files in %s" % CASES)
    checked = 0
    for case in ("small", "workload", "loop", "split", "wide", "corner", "ternary"):
        width, height, descriptors, samples, expected = model.load_case(os.path.join(CASES, case))
        results = model.run_stream(samples, width, height, descriptors)
        assert len(results) == len(expected), "%s: %d results, %d in res.hex" % (case, len(results), len(expected))
        for number, (result, line) in enumerate(zip(results, expected)):
            assert result["derivation"]["res_data"] == line & ((1 << 48) - 1), "%s result %d" % (case, number)
        checked += len(results)
    assert checked > 0


def test_vector_units():
    folder = os.path.join(CASES, "units")
    expects = model.read_hex(os.path.join(folder, "expect.hex"))
    units = model.load_units(folder)
    assert len(units) >= 150
    sizes = set()
    for number, (bank, left_mode, above_mode, res_data) in enumerate(units):
        derivation = model.derive(bank, left_mode, above_mode, number)
        assert derivation["res_data"] == res_data, "unit %d" % number
        lines = expects[9 * number:9 * number + 9]
        assert lines[0] == derivation["flat"] << 14 | derivation["h1"] << 7 | derivation["h0"]
        for entry in range(6):
            assert lines[1 + entry] == derivation["modes"][entry] << 22 | derivation["costs"][entry]
        sizes.add((bank.wt, bank.ht))
    assert len(sizes) == 4


def test_picture_streams():
    # Cases of several pictures, and cases that hold descriptors or beats back
    for case, count in (("pictures", 2), ("stream", 4), ("corner_row", 1), ("queue", 1), ("switch", 1),
                        ("hold_row", 1), ("hold_column", 1)):
        folder = os.path.join(CASES, case)
        width, height, pictures, expected = model.load_pictures(folder)
        assert len(pictures) == count, "%s: %d pictures" % (case, len(pictures))
        for descriptors, samples in pictures:
            assert all(value is not None for row in samples for value in row), "%s: samples missing" % case
        results = model.run_pictures(width, height, pictures)
        assert len(results) == len(expected), "%s: %d results, %d in res.hex" % (case, len(results), len(expected))
        for number, (result, line) in enumerate(zip(results, expected)):
            assert result["derivation"]["res_data"] == line & ((1 << 48) - 1), "%s result %d" % (case, number)
        descriptors = sum(len(descriptors) for descriptors, _ in pictures)
        for name, lines in (("cu_hold.hex", descriptors), ("rec_hold.hex", len(model.read_hex(os.path.join(folder, "rec.hex"))))):
            if os.path.exists(os.path.join(folder, name)):
                assert len(model.read_hex(os.path.join(folder, name))) == lines, "%s: %s" % (case, name)


TESTS = [
    ("tables", test_tables),
    ("angle map", test_angle_map),
    ("histogram edges", test_histogram_edges),
    ("sobel centers", test_sobel_centers),
    ("top two", test_top_two),
    ("extreme ranges", test_extreme_ranges),
    ("candidate list", test_candidates),
    ("prediction copies", test_prediction_copies),
    ("prediction reach", test_prediction_reach),
    ("interpolation", test_interpolation),
    ("planar and dc", test_planar_dc),
    ("hadamard cost", test_cost),
    ("cost blocks", test_block_count),
    ("blend weights", test_weights),
    ("ranking", test_rank),
    ("split trees", test_split_trees),
    ("picture streams", test_picture_streams),
    ("template availability", test_template_availability),
    ("enumerate splits", test_enumerate_splits),
    ("cut reference", test_cut_reference),
    ("vector cases", test_vector_cases),
    ("vector units", test_vector_units),
]


def main():
    random.seed(1)
    for name, function in TESTS:
        check(name, function)
    print("%d tests, %d failed" % (len(TESTS), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
