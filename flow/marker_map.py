# Generates a PNG map of detailed-route markers beside cell density, with the macro outlines.
# Usage: marker_map.py ROUTE_DRC_RPT BOXES OUT_PNG [BIN_UM]

import collections
import re
import struct
import sys
import zlib

import numpy


def read_markers(path):
    markers = []
    kind = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
    if not markers:
        raise SystemExit(f"{path}: no markers parsed")
    return markers


def read_boxes(path):
    boxes = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            boxes[fields[0]].append((fields[1:-4], tuple(float(value) for value in fields[-4:])))
    for kind in ("die", "core", "cell", "macro", "stack"):
        if not boxes[kind]:
            raise SystemExit(f"{path}: no {kind} boxes")
    return boxes


def bin_area(grid, box, bin_size):
    x0, y0, x1, y1 = box
    for column in range(int(x0 // bin_size), int(x1 // bin_size) + 1):
        for row in range(int(y0 // bin_size), int(y1 // bin_size) + 1):
            if row >= grid.shape[0] or column >= grid.shape[1]:
                continue
            width = min(x1, (column + 1) * bin_size) - max(x0, column * bin_size)
            height = min(y1, (row + 1) * bin_size) - max(y0, row * bin_size)
            if width > 0 and height > 0:
                grid[row, column] += width * height


def color(value):
    # White through yellow and red to black
    stops = [(0.0, (255, 255, 255)), (0.33, (255, 220, 60)), (0.66, (220, 40, 30)), (1.0, (40, 0, 0))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    report, boxes_path, out_path = sys.argv[1:4]
    bin_size = float(sys.argv[4]) if len(sys.argv) > 4 else 5.0

    print(f"Reading {report}")
    markers = read_markers(report)
    boxes = read_boxes(boxes_path)
    die = boxes["die"][0][1]
    macros = [box for _, box in boxes["macro"]]
    stacks = [box for _, box in boxes["stack"]]
    print(f"{len(markers)} markers, {len(boxes['cell'])} cells, {len(macros)} macros, {len(stacks)} grid stacks")

    # Count markers by layer and type
    by_layer = collections.Counter(layer for _, layer, _, _ in markers)
    by_type = collections.Counter(kind for kind, _, _, _ in markers)
    print("markers by layer: " + ", ".join(f"{layer} {count}" for layer, count in by_layer.most_common()))
    print("markers by type: " + ", ".join(f"{kind} {count}" for kind, count in by_type.most_common()))

    # Bin markers, cell area and free area
    columns = int(die[2] // bin_size) + 1
    rows = int(die[3] // bin_size) + 1
    marker_grid = numpy.zeros((rows, columns))
    for _, _, x, y in markers:
        marker_grid[int(y // bin_size), int(x // bin_size)] += 1
    cell_grid = numpy.zeros((rows, columns))
    for _, box in boxes["cell"]:
        bin_area(cell_grid, box, bin_size)
    free_grid = numpy.zeros((rows, columns))
    bin_area(free_grid, boxes["core"][0][1], bin_size)
    blocked_grid = numpy.zeros((rows, columns))
    for box in macros:
        bin_area(blocked_grid, box, bin_size)
    free_grid = numpy.maximum(free_grid - blocked_grid, 0.0)
    usable = free_grid > 0.5 * bin_size * bin_size
    density = numpy.where(usable, cell_grid / numpy.maximum(free_grid, 1e-9), 0.0)
    print(f"cells {cell_grid.sum():.0f} um2 on {free_grid.sum():.0f} um2 free, mean {cell_grid.sum() / free_grid.sum():.3f}")

    # Relate marker density to cell density
    print(f"marker density against cell density ({bin_size:g} um bins outside the macros)")
    print("  cell density   bins   share of free area   markers   share of markers   markers per bin")
    edges = [0.0, 0.2, 0.4, 0.5, 0.6, 0.7, 0.8, 2.0]
    usable_markers = marker_grid[usable].sum()
    for low, high in zip(edges, edges[1:]):
        chosen = usable & (density >= low) & (density < high)
        count = int(chosen.sum())
        found = marker_grid[chosen].sum()
        per_bin = found / count if count else 0.0
        print(f"  {low:4.2f} to {high:4.2f}  {count:6d}   {100 * free_grid[chosen].sum() / free_grid[usable].sum():6.1f} %"
              f"            {found:7.0f}   {100 * found / usable_markers:6.1f} %           {per_bin:8.1f}")
    correlation = numpy.corrcoef(density[usable], marker_grid[usable])[0, 1]
    print(f"  correlation of markers per bin with cell density: {correlation:.3f}")

    # Compare the markers near grid stacks with the area near them
    stack_columns = sorted({round((box[0] + box[2]) / 2, 2) for box in stacks})
    stack_xs = numpy.array(stack_columns)
    core = boxes["core"][0][1]
    sample_xs = numpy.arange(core[0], core[2], 0.01)
    for reach in (0.25, 0.5, 1.0):
        near_area = numpy.mean(numpy.min(numpy.abs(sample_xs[:, None] - stack_xs[None, :]), axis=1) <= reach)
        for layer_group in (("M2",), ("M3",), ("M4",), ("M2", "M3", "M4", "V2", "V3", "V4")):
            chosen = [x for _, layer, x, _ in markers if layer in layer_group]
            if not chosen:
                continue
            distance = numpy.min(numpy.abs(numpy.array(chosen)[:, None] - stack_xs[None, :]), axis=1)
            print(f"  within {reach:4.2f} um of a stack column ({len(stack_xs)} columns, {100 * near_area:4.1f} % of the core width):"
                  f" {'+'.join(layer_group):14s} {100 * numpy.mean(distance <= reach):5.1f} % of {len(chosen)}")

    # Compare the markers near macro edges with the area near them
    for reach in (2.0, 5.0):
        near = 0
        for _, _, x, y in markers:
            for x0, y0, x1, y1 in macros:
                if x0 - reach <= x <= x1 + reach and y0 - reach <= y <= y1 + reach:
                    near += 1
                    break
        grow = numpy.zeros((rows, columns))
        for x0, y0, x1, y1 in macros:
            bin_area(grow, (x0 - reach, y0 - reach, x1 + reach, y1 + reach), bin_size)
        ring = (numpy.minimum(grow, bin_size * bin_size) - blocked_grid).clip(0).sum()
        print(f"  within {reach:g} um of a macro (inside or around): {100 * near / len(markers):5.1f} % of markers,"
              f" ring {100 * ring / free_grid.sum():4.1f} % of the free area")

    # Count the markers on the lower layers by the cell under them
    # A master whose cells carry many more markers each than the mean points at its pin access, not at crowding.
    cell_index = collections.defaultdict(list)
    for fields, box in boxes["cell"]:
        for column in range(int(box[0] // 1.0), int(box[2] // 1.0) + 1):
            cell_index[(column, int(box[1] // 1.0))].append((fields[0], box))
    instances = collections.Counter(fields[0] for fields, _ in boxes["cell"])
    under = collections.Counter()
    pin_layers = ("M1", "V1", "M2")
    lower = [(x, y) for _, layer, x, y in markers if layer in pin_layers]
    outside = 0
    for x, y in lower:
        found = None
        for master, box in cell_index.get((int(x // 1.0), int(y // 1.0)), []):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found = master
                break
        if found is None:
            outside += 1
        else:
            under[found] += 1
    mean = (len(lower) - outside) / max(sum(instances.values()), 1)
    print(f"markers on {'/'.join(pin_layers)} over a cell: {len(lower) - outside} of {len(lower)},"
          f" {mean:.3f} a cell on average")
    print("  master                          cells   markers   per cell   against the mean")
    ranked = sorted(under, key=lambda master: -under[master])
    for master in ranked[:15]:
        each = under[master] / instances[master]
        print(f"  {master:30s} {instances[master]:6d}   {under[master]:7d}   {each:8.3f}   {each / mean:6.2f}")

    # Draw both maps side by side
    scale = 3
    gap = 12
    width = int(die[2] * scale)
    height = int(die[3] * scale)
    image = numpy.full((height, 2 * width + gap, 3), 255, dtype=numpy.uint8)
    top_markers = max(numpy.percentile(marker_grid[usable], 99), 1.0)
    for row in range(rows):
        for column in range(columns):
            x0 = int(column * bin_size * scale)
            x1 = min(int((column + 1) * bin_size * scale), width)
            y0 = height - min(int((row + 1) * bin_size * scale), height)
            y1 = height - int(row * bin_size * scale)
            image[y0:y1, x0:x1] = color(marker_grid[row, column] / top_markers)
            image[y0:y1, width + gap + x0:width + gap + x1] = color(density[row, column])
    for offset in (0, width + gap):
        for x0, y0, x1, y1 in macros + [die]:
            left = offset + int(x0 * scale)
            right = offset + min(int(x1 * scale), width - 1)
            top = height - 1 - min(int(y1 * scale), height - 1)
            bottom = height - 1 - int(y0 * scale)
            outline = (30, 60, 200) if (x0, y0, x1, y1) != die else (0, 0, 0)
            image[top:bottom + 1, left] = outline
            image[top:bottom + 1, right] = outline
            image[top, left:right + 1] = outline
            image[bottom, left:right + 1] = outline
    write_png(out_path, image)
    print(f"Wrote {out_path}: markers per {bin_size:g} um bin (left, full color at {top_markers:.0f}),"
          f" cell density (right, full color at 1.0)")


main()
