#!/usr/bin/env python3
# Neighbor store model tests

import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import picture  # noqa: E402
import store_model  # noqa: E402
from picture import build_tree  # noqa: E402

LEAF = "leaf"
QUAD16 = ("quad", [LEAF] * 4)


def run(width, height, cus, seed=1, ahead=0.3, late=0.0):
    samples = picture.make_picture(width, height, seed)
    flags = store_model.derived_all(cus)
    return store_model.simulate(width, height, samples, cus, flags, random.Random(seed),
                                ahead=ahead, late=late)


def four_sample_area():
    # 16x16 quad whose last block splits into columns of widths 4, 8 and 4
    last = ("tv", [LEAF, ("bh", [LEAF, LEAF]), LEAF])
    return build_tree(0, 0, 32, 32, ("quad", [LEAF, LEAF, LEAF, last]))


def test_four_sample_columns():
    """The 8-wide CUs right of a 4-wide column get their corner column from the own corner save."""
    cus = four_sample_area()
    assert {"x": 20, "y": 16, "w": 8, "h": 8} in cus
    for ahead in (0.0, 0.5, 1.0):
        result = run(32, 32, cus, ahead=ahead)
        assert result["checked"] == sum(store_model.derived_all(cus))


def test_four_sample_save_content():
    """The save keyed (20, 16) holds rows 11 to 15 of columns 15 to 19 after CU (0, 16) overwrote column 15."""
    cus = four_sample_area()
    samples = picture.make_picture(32, 32, 5)
    store = store_model.Store(32, 32)
    monitor = store_model.Monitor(picture.coverage_order(32, 32, cus),
                                  [store_model.Cu(n, c["x"], c["y"], c["w"], c["h"], False)
                                   for n, c in enumerate(cus)], 32, 32)
    for n, cu in enumerate(cus):
        item = store_model.Cu(n, cu["x"], cu["y"], cu["w"], cu["h"], False)
        store.start_cu(item, monitor)
        if (cu["x"], cu["y"]) == (16, 16):
            save = store.find_save(20, 16)
            expected = [[samples[row][column] for column in range(15, 20)] for row in range(11, 16)]
            assert save == expected, "save keyed (20, 16) is %s" % save
            return
        for row, column, step in store_model.beats_of(item):
            store.write_beat(item, row, column, samples[row][column:column + step])
        store.finish_cu(item)
    raise AssertionError("CU (16, 16) not reached")


def test_leak_example():
    """Four 32x32 CUs and a 64x64 CU: the save keyed (64, 32) is never used and its slot is reused."""
    spec = ("quad", [("quad", [LEAF] * 4), LEAF, LEAF, LEAF])
    cus = build_tree(0, 0, 128, 128, spec)
    assert {"x": 64, "y": 0, "w": 64, "h": 64} in cus
    result = run(128, 128, cus)
    assert result["valid"] <= store_model.SPARE_WORDS


def test_ctu_rows_and_partial_ctus():
    """Random trees over three CTU rows with a partial CTU on both edges."""
    rng = random.Random(3)
    cus = picture.split_picture(328, 264, rng)
    result = run(328, 264, cus, seed=3, ahead=0.5)
    assert result["checked"] > 50


def test_check_fails_on_a_bad_bank():
    """A wrong sample in a bank must fail the comparison against the reference."""
    cus = build_tree(0, 0, 32, 32, ("quad", [LEAF] * 4))
    samples = picture.make_picture(32, 32, 9)
    order = picture.coverage_order(32, 32, cus)
    cu = store_model.Cu(3, 16, 16, 16, 16, True)
    bank = store_model.Bank(cu)
    reference = picture.cut_reference(samples, 32, 32, order, 3, cus)
    for lane in store_model.REGION:
        use = store_model.region_use(lane[0], lane[1], bank.wt, bank.ht, bank.length)
        field, index = use[0] if use else ("template", None)
        bank.values[lane] = reference[field][index] if use else 0
    store_model.check_bank(bank, samples, 32, 32, order, cus)
    bank.values[(2, 7)] += 1
    try:
        store_model.check_bank(bank, samples, 32, 32, order, cus)
    except store_model.ModelError:
        return
    raise AssertionError("a corrupted bank passed the check")


def test_dump_lines():
    """A dumped case holds 231 lines for every derived CU."""
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    if not os.path.isdir(os.path.join(cases, "small")):
        raise AssertionError("tests/cases/small is missing")
    with tempfile.TemporaryDirectory() as out:
        store_model.dump_case(os.path.join(cases, "small"), os.path.join(out, "small"))
        with open(os.path.join(out, "small", "bank.hex")) as handle:
            lines = [line for line in handle if not line.startswith("//")]
        with open(os.path.join(out, "small", "count.hex")) as handle:
            count = int([line for line in handle if not line.startswith("//")][0], 16)
        assert len(lines) == 231 * count


TESTS = [
    test_four_sample_columns,
    test_four_sample_save_content,
    test_leak_example,
    test_ctu_rows_and_partial_ctus,
    test_check_fails_on_a_bad_bank,
    test_dump_lines,
]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
            print("test_store_model: %-34s PASS" % test.__name__, flush=True)
        except (AssertionError, store_model.ModelError) as error:
            failures += 1
            print("test_store_model: %-34s FAIL %s" % (test.__name__, error), flush=True)
    print("test_store_model: %d of %d passed" % (len(TESTS) - failures, len(TESTS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
