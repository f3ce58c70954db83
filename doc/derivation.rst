Derivation
==========

This is the normative derivation that the block reproduces bit for bit. The reference model
(``model/timd_model.py``) implements it, and the testbench compares the block's results with
the model's. All arithmetic is on integers. ``>>`` is an arithmetic shift (rounding toward
minus infinity), ``&`` a bitwise AND on two's complement values, and ``Clip(v)`` limits ``v`` to
0 to 1023.

Template and reference line
---------------------------

For a derived CU at (``x``, ``y``) of width ``W`` and height ``H``, let ``Wt = min(W, 16)`` and
``Ht = min(H, 16)``. Positions below are relative to the CU's top-left sample, column offset
``i`` and row offset ``j``, and ``S(i, j)`` is the sample value after the availability rule.

The *template* is four samples deep and anchored at the CU's top-left corner:

* the above part, rows ``j = -4 .. -1`` and columns ``i = -4 .. Wt-1``,
* the left part, columns ``i = -4 .. -1`` and rows ``j = 0 .. Ht-1``.

It holds ``4 (Wt + 4) + 4 Ht`` samples, 144 for a 16x16 CU and 80 for an 8x8 CU. The template
is treated as part of an *extended block* whose top-left sample is at offset (-4, -4), with
width ``bw = Wt + 4`` and height ``bh = Ht + 4``. Inside it, ``u = i + 4`` and ``v = j + 4``.

The *reference line* lies one sample beyond the template. With ``L = bw + bh + 3``:

* ``top[k] = S(k - 5, -5)`` for ``k = 0 .. L-1``,
* ``left[k] = S(-5, k - 5)`` for ``k = 0 .. L-1``.

``top[0]`` and ``left[0]`` are the same corner sample. A 16x16 CU has ``L = 43``, so the
template and reference line hold 144 + 85 = 229 samples.

Availability
~~~~~~~~~~~~

A sample at picture position (``px``, ``py``) is *available* to a CU when it lies inside the
picture (``0 <= px < width``, ``0 <= py < height``) and belongs to a CU that precedes this CU in
decoding order in the same picture. In terms of position, that is a sample of a CTU row above,
of a CTU to the left in the same CTU row, or of a CU of the same CTU whose descriptor was
accepted before this CU's. An available sample takes its reconstructed value. Every other
sample takes the mid-value 512.

The result's ``above`` flag is 1 when ``y > 0`` and its ``left`` flag when ``x > 0``. Note that
parts of the template can still be unavailable when a flag is 1, for example the four leftmost
columns of the above part when ``x = 0``.

Gradient and histogram
----------------------

A 3x3 Sobel operator runs over the template at these centers:

* ``j = -3`` and ``j = -2``, for ``i = -3 .. Wt-2``,
* ``i = -3`` and ``i = -2``, for ``j = -1 .. Ht-2``.

That is ``2 (Wt + 2) + 2 Ht`` centers, 68 for a 16x16 CU and 36 for an 8x8 CU, and every 3x3
window lies inside the template. With ``a(dx, dy) = S(i + dx, j + dy)``:

* ``Gx = a(1,-1) + 2 a(1,0) + a(1,1) - a(-1,-1) - 2 a(-1,0) - a(-1,1)``
* ``Gy = a(-1,1) + 2 a(0,1) + a(1,1) - a(-1,-1) - 2 a(0,-1) - a(1,-1)``

A center with ``Gx = Gy = 0`` contributes nothing. Otherwise its amplitude is
``A = |Gx| + |Gy|`` and its mode ``m`` is found without a division, by comparing the gradient
against the tangent thresholds

``MID = 1, 3, 5, 7, 10, 14, 18, 22, 26, 30, 34, 38, 43, 49, 55, 61``

which are the sums of neighboring entries of the angle steps
``ANG = 0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32``. With
``ax = |Gx|``, ``ay = |Gy|`` and ``same`` true when ``Gx`` and ``Gy`` have the same sign
or either is 0:

* if ``ax >= ay``: ``k`` is the number of thresholds ``t`` with ``64 ay > MID[t] ax``, and
  ``m = 50 + k`` when ``same``, else ``m = 50 - k``,
* otherwise: ``k`` is the number of thresholds ``t`` with ``64 ax > MID[t] ay``, and
  ``m = 18 - k`` when ``same``, else ``m = 18 + k``.

A vertical edge (``Gy = 0``) gives mode 50 and a horizontal edge (``Gx = 0``) mode 18. The
histogram ``Hist[m]``, for ``m = 2 .. 66``, is the sum of the amplitudes of the centers that
map to ``m``. A center's amplitude is at most 8,184 and a bin at most 556,512 (20 bits).

The histogram's first mode ``h0`` is the mode with the largest bin, ties to the lower mode
number, and its second mode ``h1`` is the largest of the other bins, ties likewise. When the
largest bin is 0, the histogram is *empty* (the result's ``flat`` flag) and ``h0 = 0``
(planar). When the second bin is 0, ``h1 = 1`` (DC).

Candidate list
--------------

The list has six entries in this fixed order:

===== ========= ===========================================================================
Entry Name      Mode
===== ========= ===========================================================================
0     ``h0``    histogram's first mode
1     ``h1``    histogram's second mode
2     ``left``  mode recorded for the CU covering (``x - 1``, ``y + H - 1``), 0 when ``x = 0``
3     ``above`` mode recorded for the CU covering (``x + W - 1``, ``y - 1``), 0 when ``y = 0``
4     ``adj0``  ``h0 - 1``, or 66 when ``h0 = 2``, or 50 when ``h0 < 2``
5     ``adj1``  ``h0 + 1``, or 2 when ``h0 = 66``, or 18 when ``h0 < 2``
===== ========= ===========================================================================

A derived CU records its ``mode0`` and a recorded-only CU its ``coded_mode``. The left and
above positions always belong to CUs that precede the current one. An entry whose mode equals
the mode of an earlier entry is a *duplicate*. Every entry is predicted and costed, and
duplicates are left out of the ranking.

Template prediction
-------------------

Every candidate mode predicts every template sample from the reference line, giving
``P(u, v)``.

Angular modes
~~~~~~~~~~~~~

Modes 2 to 66 use the angle ``A`` of the mode:

========= ============================================================================
Modes     ``A``
========= ============================================================================
2 .. 18   32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0
19 .. 34  -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32
35 .. 50  -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0
51 .. 66  1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32
========= ============================================================================

Modes 34 to 66 are *vertical* and predict from ``main = top`` with ``side = left``. Modes 2 to
33 are *horizontal* and predict from ``main = left`` with ``side = top``. For a vertical mode
let ``(p, q) = (u, v)``, for a horizontal mode ``(p, q) = (v, u)``. Then:

* ``pos = (q + 1) A``, ``iIdx = pos >> 5``, ``iFact = pos & 31``,
* ``P = Clip((f[iFact][0] r(p + iIdx) + f[iFact][1] r(p + iIdx + 1) + f[iFact][2] r(p + iIdx + 2) + f[iFact][3] r(p + iIdx + 3) + 32) >> 6)``,

where ``r(n) = main[n]`` for ``n >= 0``. For ``n < 0``, which only negative angles reach,
``r(n) = side[min((n invA + 256) >> 9, L - 1)]`` with ``invA = round(16384 / A)``, rounded half
away from zero:

======= ========= ======= =========
``A``   ``invA``  ``A``   ``invA``
======= ========= ======= =========
-1      -16384    -14     -1170
-2      -8192     -16     -1024
-3      -5461     -18     -910
-4      -4096     -20     -819
-6      -2731     -23     -712
-8      -2048     -26     -630
-10     -1638     -29     -565
-12     -1365     -32     -512
======= ========= ======= =========

The index ``p + iIdx + 3`` never exceeds ``L - 1``. The filter ``f`` is the codec's 4-tap
interpolation filter, each row summing to 64:

========= ==================== ========= ====================
``iFact`` taps                 ``iFact`` taps
========= ==================== ========= ====================
0         0, 64, 0, 0          16        -4, 36, 36, -4
1         -1, 63, 2, 0         17        -4, 33, 39, -4
2         -2, 62, 4, 0         18        -4, 30, 42, -4
3         -2, 60, 7, -1        19        -4, 29, 44, -5
4         -2, 58, 10, -2       20        -4, 28, 46, -6
5         -3, 57, 12, -2       21        -3, 24, 49, -6
6         -4, 56, 14, -2       22        -2, 20, 52, -6
7         -4, 55, 15, -2       23        -2, 18, 53, -5
8         -4, 54, 16, -2       24        -2, 16, 54, -4
9         -5, 53, 18, -2       25        -2, 15, 55, -4
10        -6, 52, 20, -2       26        -2, 14, 56, -4
11        -6, 49, 24, -3       27        -2, 12, 57, -3
12        -6, 46, 28, -4       28        -2, 10, 58, -2
13        -5, 44, 29, -4       29        -1, 7, 60, -2
14        -4, 42, 30, -4       30        0, 4, 62, -2
15        -4, 39, 33, -4       31        0, 2, 63, -1
========= ==================== ========= ====================

Four template samples that are adjacent along ``p`` at the same ``q`` share ``iIdx`` and
``iFact``, and together read the seven reference samples ``r(p0 + iIdx) .. r(p0 + iIdx + 6)``.
The hardware predicts such a *quad* in one lane group.

Planar and DC
~~~~~~~~~~~~~

Mode 0 (planar) predicts ``P(u, v) = (top[u + 1] + left[v + 1] + 1) >> 1``.

Mode 1 (DC) predicts one value for the whole template from the reference samples beside the
CU, ``St`` the sum of ``top[5 .. 4 + Wt]`` and ``Sl`` the sum of ``left[5 .. 4 + Ht]``:

* ``Wt = Ht``: ``(St + Sl + Wt) >> log2(2 Wt)``,
* ``Wt > Ht``: ``(St + Wt / 2) >> log2(Wt)``,
* ``Wt < Ht``: ``(Sl + Ht / 2) >> log2(Ht)``.

Cost
----

The template is tiled into 4x4 blocks: ``bw / 4`` blocks across the above part (rows
``j = -4 .. -1``) and ``Ht / 4`` blocks down the left part (columns ``i = -4 .. -1``), nine
for a 16x16 CU. For each block the difference ``D = S - P`` is transformed with the 4x4
Hadamard matrix

``Hd = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]``

as ``M = Hd D Hd^T``, and the block's cost is the sum of ``|M|`` over its 16 coefficients. A
block costs at most 65,472 (16 times the largest difference, 1,023, times 4), so a candidate's
cost, the sum over all blocks, is at most 589,248 and fits the 22-bit cost field. Transposing a block
leaves its cost unchanged, so a block may be formed from rows or from columns.

Ranking and blend weights
-------------------------

Among the entries that are not duplicates, ``b0`` is the entry with the lowest cost and
``b1`` the entry with the lowest cost among the rest, ties going to the lower entry number in
both cases. The list always holds at least two different modes. With ``c0`` and ``c1`` their
costs:

* if ``c1 < 2 c0``: ``weight0 = floor((64 c1 + floor((c0 + c1) / 2)) / (c0 + c1))`` and
  ``weight1 = 64 - weight0``. ``weight0`` then lies between 32 and 43.
* otherwise ``weight0 = 64`` and ``weight1 = 0``.

The result holds ``mode0`` and ``mode1``, the modes of ``b0`` and ``b1``, the weights, the tag
and the flags. The derived CU's ``mode0`` is recorded as its intra mode.

Late change
-----------

After RTL freeze the reference-availability rule changes for samples beyond the picture's
right edge. Such a sample (``px >= width``, which only the top reference line reaches) no
longer takes 512. It takes the value of the last available sample of the same row of the
reference line, that is the available sample with the largest column below ``width`` in that
row. When no sample of that row is available it keeps 512. Samples inside the picture that are
not yet reconstructed keep 512. The frozen design implements the mid-value rule, and the change
is applied as an ECO.
