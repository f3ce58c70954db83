--- a/model/README.rst
+++ b/model/README.rst
@@ -59,6 +59,12 @@
 ternary    512x128   640   8,192  256     loop    nested ternary splits ending derived CUs on
                                                   every even 4-row unit, each with a derived
                                                   left neighbor
+eco_review 4096x32   47    16,416 14      loop    columns of 4, 8 and 4 at the right edge, the
+                                                  lower 8x16 CU at (4084, 16) padded from column
+                                                  4091
+eco_edge   160x136   30    2,720  30      ahead   picture ending inside a CTU, right-edge CUs
+                                                  under reconstructed rows of the CTU and of the
+                                                  line store
 ========== ========= ===== ====== ======= ======= ==============================================
 
 The workload picture gives every 16x16 tile two textures that run exactly along mode
@@ -83,6 +89,11 @@
 halved. The third column has 4-sample CUs along every CTU edge, and the bottom CTU row is 8
 rows high.
 
+The two ``eco_`` cases cover the right-edge padding of the late change. Their pictures carry
+stripes along mode 66 in the columns next to the right edge, so that the steepest vertical
+candidates read the padded reference samples. The generator fails when a case gives the same
+results under the mid-value rule, or when the CU at (4084, 16) does not pad from column 4091.
+
 The ``units`` folder holds 200 derived CUs taken from these cases, at least one of every
 derived size, with a flat CU and a CU without blending among them. Together they use all 67
 modes as candidates, and they reach the clamp of the side reference at ``L - 1`` and the
@@ -175,8 +186,11 @@
 Every entry is costed, duplicates included, so line 1 to 6 costs can be compared whatever
 order the hardware evaluates them in.
 
-Limits
-------
+Right-edge padding
+------------------
 
-The model follows the frozen availability rule, in which every unavailable sample takes 512.
-The late change to right-edge padding is not modeled yet.
+The model follows the late change of the Derivation section. ``cut_reference`` and
+``run_stream`` take ``pad_right=False`` for the frozen mid-value rule, which the ``eco_`` cases
+are checked against. ``python3 model/timd_model.py changes <case> [cases folder]`` lists the
+results whose ``res_data`` differs between the two rules, which are the results that the frozen
+RTL gets wrong on that case.
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -16,7 +16,7 @@
 NO_BEAT = 0xFFFFFFFF
 UNIT_COUNT = 200
 CASE_BEAT_LIMIT = 20000
-TOTAL_BEAT_LIMIT = 65000
+TOTAL_BEAT_LIMIT = 85000
 
 LEAF = "leaf"
 QUAD16 = ("quad", [LEAF] * 4)
@@ -188,7 +188,7 @@
         result["last_beat"] = last_needed_beat(width, height, order, index,
                                                descriptors[index], beat_of)
     return {"name": name, "width": width, "height": height, "descriptors": descriptors,
-            "beats": beats, "results": results, "gating": gating}
+            "beats": beats, "results": results, "gating": gating, "samples": samples}
 
 
 def tile_trees(width, height, tree_of_ctu):
@@ -521,6 +521,101 @@
     return assemble("ternary", width, height, samples, descriptors, "loop")
 
 
+# Right-edge padding cases
+
+def edge_picture(width, height, seed, band):
+    """Mixed content with mode-66 stripes in the band of columns nearest the right edge.
+
+    The stripes run along x + y, so that the steepest vertical modes predict the
+    template from the reference samples beyond the edge.
+    """
+    samples = picture.make_picture(width, height, seed)
+    rng = random.Random(seed + 1)
+    period = rng.randint(9, 15)
+    for y in range(height):
+        for x in range(width - band, width):
+            phase = (x + y) % period
+            stripe = 100 + 800 * abs(2 * phase - period) // period
+            samples[y][x] = min(picture.MAX_SAMPLE, max(0, stripe + rng.randint(-8, 8)))
+    return samples
+
+
+def review_trees(cx, cy):
+    # Columns of 4, 8 and 4 in the last 16x32 block, the middle column halved
+    review = ("tv", [LEAF, ("bh", [LEAF, LEAF]), LEAF])
+    last_32 = ("bv", [("bh", [LEAF, LEAF]), review])
+    last = ("bv", [("bv", [QUAD16, ("bh", [LEAF, ("bv", [LEAF, LEAF])])]),
+                   ("bv", [("bh", [("bv", [LEAF, LEAF]), LEAF]), last_32])])
+    if cx == 31:
+        return 128, 32, last
+    return 128, 32, LEAF
+
+
+def case_eco_review():
+    width, height = 4096, 32
+    samples = edge_picture(width, height, 801, 64)
+    cus = tile_trees(width, height, review_trees)
+    descriptors = make_descriptors(cus, random.Random(802))
+    return assemble("eco_review", width, height, samples, descriptors, "loop")
+
+
+def edge_trees(cx, cy):
+    # Right-edge CUs under full-width CUs, and in the 8-row CTU row under the line store
+    if cy == 1:
+        if cx == 0:
+            return 128, 8, ("bv", [("bv", [LEAF, LEAF]), ("bv", [("bv", [LEAF, LEAF]), LEAF])])
+        return 32, 8, ("bv", [LEAF, ("bv", [LEAF, LEAF])])
+    if cx == 0:
+        return 128, 128, ("quad", [LEAF, ("bh", [LEAF, LEAF]), ("bv", [LEAF, LEAF]), LEAF])
+    upper = ("bh", [("bv", [("bh", [LEAF, LEAF]), ("bh", [LEAF, QUAD16])]),
+                    ("bv", [LEAF, ("th", [LEAF, LEAF, LEAF])])])
+    lower = ("bv", [LEAF, ("bh", [("bv", [LEAF, LEAF]), ("bh", [LEAF, LEAF])])])
+    return 32, 128, ("bh", [upper, lower])
+
+
+def case_eco_edge():
+    width, height = 160, 136
+    samples = edge_picture(width, height, 901, 48)
+    cus = tile_trees(width, height, edge_trees)
+    descriptors = make_descriptors(cus, random.Random(902))
+    return assemble("eco_edge", width, height, samples, descriptors, "ahead")
+
+
+def check_padding(case):
+    """Count right-edge results that the frozen mid-value rule would get wrong."""
+    width, height = case["width"], case["height"]
+    frozen = timd_model.run_stream(case["samples"], width, height, case["descriptors"], pad_right=False)
+    padded = 0
+    differ = 0
+    for result, old in zip(case["results"], frozen):
+        cut = result["cut"]
+        if cut["top"] != old["cut"]["top"]:
+            padded += 1
+        if result["derivation"]["res_data"] != old["derivation"]["res_data"]:
+            differ += 1
+    print("%-10s %d results, %d padded at the right edge, %d differ from the mid-value rule"
+          % (case["name"], len(case["results"]), padded, differ))
+    return padded, differ
+
+
+def check_review(case):
+    """The lower 8x16 CU at (4084, 16) pads from column 4091 of row 11."""
+    for result in case["results"]:
+        descriptor = result["descriptor"]
+        if (descriptor["x"], descriptor["y"]) != (4084, 16):
+            continue
+        top = result["cut"]["top"]
+        row = case["samples"][11]
+        inside = [top[k] for k in range(8, 17)]
+        beyond = [top[k] for k in range(17, result["bank"].length)]
+        if inside != row[4087:4092] + [picture.MID_VALUE] * 4 or set(beyond) != {row[4091]}:
+            print("FAIL eco_review CU (4084, 16) does not pad from column 4091")
+            return 1
+        return 0
+    print("FAIL eco_review has no derived CU at (4084, 16)")
+    return 1
+
+
 def choose_units(cases, count, rng):
     pool = [result for case in cases for result in case["results"]]
     chosen = []
@@ -571,6 +666,8 @@
         ("wide", case_wide),
         ("corner", case_corner),
         ("ternary", case_ternary),
+        ("eco_review", case_eco_review),
+        ("eco_edge", case_eco_edge),
     ]
     cases = []
     for name, build in builders:
@@ -601,6 +698,15 @@
     if missing:
         print("FAIL loop case misses derived sizes %s" % missing)
         failures += 1
+
+    # Check that the padding cases tell the two right-edge rules apart
+    for case in cases:
+        if case["name"].startswith("eco_"):
+            padded, differ = check_padding(case)
+            if differ == 0:
+                print("FAIL %s gives the same results under the mid-value rule" % case["name"])
+                failures += 1
+    failures += check_review(next(case for case in cases if case["name"] == "eco_review"))
     if failures:
         return 1
 
--- a/model/picture.py
+++ b/model/picture.py
@@ -317,8 +317,12 @@
     return 0 <= px < width and 0 <= py < height and order[py][px] < cu_index
 
 
-def cut_reference(picture, width, height, order, cu_index, cus):
-    """Cut one CU's template and reference line as the bank holds them."""
+def cut_reference(picture, width, height, order, cu_index, cus, pad_right=True):
+    """Cut one CU's template and reference line as the bank holds them.
+
+    pad_right selects the late rule for the top reference line beyond the
+    right picture edge, False the frozen mid-value rule.
+    """
     cu = cus[cu_index]
     x, y = cu["x"], cu["y"]
     wt = min(cu["w"], 16)
@@ -347,6 +351,12 @@
         top[k] = sample(k - 5, -5)
         left[k] = sample(-5, k - 5)
 
+    # Pad beyond the right edge from the last available sample of the top line
+    last = top_last_available(width, height, order, cu_index, cu, length)
+    if pad_right and last is not None:
+        for k in range(width - x + 5, length):
+            top[k] = top[last]
+
     return {
         "template": template,
         "top": top,
@@ -358,6 +368,15 @@
     }
 
 
+def top_last_available(width, height, order, cu_index, cu, length):
+    """Index k of the last available sample of the top reference line, or None."""
+    last = None
+    for k in range(length):
+        if sample_available(width, height, order, cu_index, cu["x"] + k - 5, cu["y"] - 5):
+            last = k
+    return last
+
+
 def reference_positions(cu):
     """Picture positions of a CU's template and reference line, available or not."""
     x, y = cu["x"], cu["y"]
--- a/model/store_model.py
+++ b/model/store_model.py
@@ -93,6 +93,12 @@
         self.corner_done = False
         self.read_beat = None
         self.complete_after_beat = None
+        self.top_last = None
+        self.edge_lane = REGION_ROWS
+
+    def pad(self, value, source):
+        for i in range(self.edge_lane, self.length):
+            self.put((i, 0), value, source)
 
     def put(self, lane, value, source):
         old = self.values.get(lane)
@@ -334,6 +340,13 @@
         cu = bank.cu
         ctu_left = self.read_ctu[0] * CTU
         ctu_top = self.read_ctu[1] * CTU
+
+        # Find the top row's last available lane and the first lane beyond the right edge
+        bank.edge_lane = min(self.width - cu.x + 5, REGION_ROWS)
+        for i in range(bank.edge_lane):
+            if self.available(cu.x - 5 + i, cu.y - 5):
+                bank.top_last = i
+
         for lane in REGION:
             i, j = lane
             if region_use(i, j, bank.wt, bank.ht, bank.length) is None:
@@ -343,6 +356,8 @@
                 continue
             column = cu.x - 5 + i
             row = cu.y - 5 + j
+            if j == 0 and i >= bank.edge_lane and bank.top_last is not None:
+                continue
             if not self.available(column, row):
                 bank.put(lane, MID_VALUE, "substitution")
             elif not self.written(column, row):
@@ -352,6 +367,10 @@
             else:
                 bank.put(lane, self.column_frontier[row - ctu_top][column % 6], "column read")
 
+        # Pad only from a last sample that is already written, else the capture pads
+        if bank.top_last is not None and (bank.top_last, 0) in bank.values:
+            bank.pad(bank.values[(bank.top_last, 0)], "padding read")
+
     def read_corner(self, bank):
         cu = bank.cu
         save = None
@@ -388,6 +407,8 @@
         if region_use(i, j, bank.wt, bank.ht, bank.length) is None:
             continue
         bank.put((i, j), value, "capture")
+        if j == 0 and i == bank.top_last:
+            bank.pad(value, "padding capture")
 
 
 # Save bookkeeping checks
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -312,7 +312,46 @@
     assert cut["template"][143] == samples[31][15]
     cut = picture.cut_reference(samples, width, height, order, 6, cus)
     assert cut["top"][36] == samples[27][63]
-    assert cut["top"][37] == 512, "sample right of the picture"
+    assert cut["top"][37] == samples[27][63], "sample right of the picture"
+    cut = picture.cut_reference(samples, width, height, order, 6, cus, pad_right=False)
+    assert cut["top"][37] == 512, "sample right of the picture, mid-value rule"
+
+
+def cut_at(samples, width, height, cus, x, y):
+    order = picture.coverage_order(width, height, cus)
+    index = next(n for n, cu in enumerate(cus) if (cu["x"], cu["y"]) == (x, y))
+    return picture.cut_reference(samples, width, height, order, index, cus)
+
+
+def test_right_edge_padding():
+    # Lower 8x16 CU of columns 4, 8 and 4 at the right edge of a 4,096-wide picture
+    width, height = 4096, 32
+    samples = [[(3 * x + 5 * y) % 1024 for x in range(width)] for y in range(height)]
+    review = ("bv", [("bh", ["leaf", "leaf"]), ("tv", ["leaf", ("bh", ["leaf", "leaf"]), "leaf"])])
+    cus = [{"x": x, "y": 0, "w": 128, "h": 32} for x in range(0, 3968, 128)]
+    cus += picture.build_tree(3968, 0, 128, 32, ("bv", [("bv", ["leaf", "leaf"]), ("bv", ["leaf", review])]))
+    top = cut_at(samples, width, height, cus, 4084, 16)["top"]
+    assert top[12] == samples[11][4091], "last sample of the upper CU"
+    assert top[13:17] == [512] * 4, "columns 4092 to 4095 are not reconstructed yet"
+    assert set(top[17:35]) == {samples[11][4091]}, "padded from column 4091"
+    assert set(cut_at(samples, width, height, cus, 4084, 0)["top"][:27]) == {512}, "no row above"
+
+    # Fully reconstructed rows, in the CTU and in the line store, of a picture ending inside a CTU
+    width, height = 160, 136
+    samples = [[(7 * x + 11 * y) % 1024 for x in range(width)] for y in range(height)]
+    cus = picture.build_tree(0, 0, 128, 128, "leaf")
+    cus += picture.build_tree(128, 0, 32, 128, ("bh", [("bh", ["leaf", ("bv", ["leaf", "leaf"])]), "leaf"]))
+    cus += picture.build_tree(0, 128, 128, 8, ("bv", ["leaf", "leaf"]))
+    cus += picture.build_tree(128, 128, 32, 8, ("bv", ["leaf", ("bv", ["leaf", "leaf"])]))
+    for x, y, row in ((144, 32, 27), (152, 128, 123)):
+        top = cut_at(samples, width, height, cus, x, y)["top"]
+        last = width - x + 4
+        assert top[last] == samples[row][width - 1]
+        assert set(top[last:27]) == {samples[row][width - 1]}, "CU (%d, %d) padded from column 159" % (x, y)
+
+    # Steepest vertical mode reads the padding
+    bank = model.Bank.from_cut(cut_at(samples, width, height, cus, 152, 128))
+    assert model.predict(bank, 66)[(11, 3)] == samples[123][width - 1]
 
 
 # Vector files
@@ -321,7 +360,7 @@
     if not os.path.isdir(CASES):
         raise AssertionError("no vector files in %s" % CASES)
     checked = 0
-    for case in ("small", "workload", "loop", "split", "wide", "corner", "ternary"):
+    for case in ("small", "workload", "loop", "split", "wide", "corner", "ternary", "eco_review", "eco_edge"):
         width, height, descriptors, samples, expected = model.load_case(os.path.join(CASES, case))
         results = model.run_stream(samples, width, height, descriptors)
         assert len(results) == len(expected), "%s: %d results, %d in res.hex" % (case, len(results), len(expected))
@@ -387,6 +426,7 @@
     ("template availability", test_template_availability),
     ("enumerate splits", test_enumerate_splits),
     ("cut reference", test_cut_reference),
+    ("right edge padding", test_right_edge_padding),
     ("vector cases", test_vector_cases),
     ("vector units", test_vector_units),
 ]
--- a/model/timd_model.py
+++ b/model/timd_model.py
@@ -294,11 +294,12 @@
     return bool(descriptor["derive"]) and picture.is_derived_size(descriptor["w"], descriptor["h"])
 
 
-def run_stream(samples, width, height, descriptors):
+def run_stream(samples, width, height, descriptors, pad_right=True):
     """Derive every derived CU of a picture in decoding order.
 
     Returns one record per derived CU with its descriptor index, bank,
     neighbor modes and derivation. Modes are recorded as the block does.
+    pad_right=False applies the frozen mid-value rule at the right edge.
     """
     order = picture.coverage_order(width, height, descriptors)
     recorded = [0] * len(descriptors)
@@ -309,7 +310,7 @@
             continue
 
         # Derive from the bank and the modes recorded so far
-        cut = picture.cut_reference(samples, width, height, order, index, descriptors)
+        cut = picture.cut_reference(samples, width, height, order, index, descriptors, pad_right)
         bank = Bank.from_cut(cut)
         left_mode, above_mode = picture.neighbor_modes(order, descriptors, index, recorded)
         derivation = derive(bank, left_mode, above_mode, descriptor["tag"])
@@ -468,13 +469,28 @@
     return derivation["res_data"] == expected
 
 
+def rule_changes(case, root):
+    """Return the result indices whose res_data differs under the mid-value rule."""
+    width, height, descriptors, samples, _ = load_case(os.path.join(root, case))
+    padded = run_stream(samples, width, height, descriptors)
+    frozen = run_stream(samples, width, height, descriptors, pad_right=False)
+    return [n for n, (new, old) in enumerate(zip(padded, frozen))
+            if new["derivation"]["res_data"] != old["derivation"]["res_data"]]
+
+
 def main(argv):
+    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+    if len(argv) in (3, 4) and argv[1] == "changes":
+        if len(argv) == 4:
+            root = argv[3]
+        print(" ".join(str(n) for n in rule_changes(argv[2], root)))
+        return 0
     if len(argv) in (4, 5) and argv[1] == "dump":
-        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
         if len(argv) == 5:
             root = argv[4]
         return 0 if dump(argv[2], int(argv[3]), root) else 1
     print("usage: timd_model.py dump <case> <result index> [cases folder]")
+    print("       timd_model.py changes <case> [cases folder]")
     return 2
 
 
