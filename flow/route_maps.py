"""Maps of global-route congestion and detour.

Usage:
    route_maps.py overflow CONGESTION_REPORT [TILE_UM]
    route_maps.py detour DETOUR_TSV [TILE_UM]

overflow reads a congestion report of OpenROAD's global router (one record per gcell: type, sources, comment with
capacity, usage and overflow, bbox) and prints the overflow summed over square tiles, north at the top.
detour reads the table of flow/route_detour.tcl and prints the guide length above the pins' box, summed by the
box's center over the same tiles, with the spread of guide-to-box ratios.
Either stops on a record it cannot read or on an empty input.
"""

import collections
import re
import sys

DIE_WIDTH_UM = 300.51
DIE_HEIGHT_UM = 200.34

RECORD = re.compile(
    r"violation type: (\w+) congestion\s*\n"
    r"\s*srcs:[^\n]*\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n"
    r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*\n"
)


def print_map(tiles, tile):
    columns = int(DIE_WIDTH_UM // tile) + 1
    rows = int(DIE_HEIGHT_UM // tile) + 1
    print("     x=" + "".join("%6d" % (column * tile) for column in range(columns)))
    for row in range(rows - 1, -1, -1):
        cells = []
        for column in range(columns):
            value = tiles.get((column, row), 0)
            cells.append("%6s" % (round(value) if value else "."))
        print("y=%3d " % (row * tile) + "".join(cells))


def overflow(path, tile):
    text = open(path).read()
    records = RECORD.findall(text)
    if text.count("violation type:") != len(records):
        sys.exit("%s: %d records, %d read" % (path, text.count("violation type:"), len(records)))
    if not records:
        sys.exit("%s: no congestion records" % path)
    tiles = collections.Counter()
    kinds = collections.Counter()
    for kind, _capacity, _usage, over, x0, y0, _x1, _y1, _layer in records:
        tiles[(int(float(x0) // tile), int(float(y0) // tile))] += int(over)
        kinds[kind] += int(over)
    print("%d gcells, overflow %s" % (len(records), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    print("overflow per %g um tile" % tile)
    print_map(tiles, tile)


def detour(path, tile):
    tiles = collections.Counter()
    ratios = collections.Counter()
    totals = collections.Counter()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["net", "type", "pins", "hpwl_um", "x_um", "y_um", "guide_um"]:
            sys.exit("%s: unexpected header %s" % (path, header))
        count = 0
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit("%s:%d: %d fields" % (path, number, len(fields)))
            hpwl, x, y, guide = (float(value) for value in fields[3:7])
            totals[fields[1] + " box"] += hpwl
            totals[fields[1] + " guides"] += guide
            tiles[(int(x // tile), int(y // tile))] += guide - hpwl
            if hpwl > 5:
                ratios[min(int(guide / hpwl), 10)] += 1
            count += 1
    if count == 0:
        sys.exit("%s: no nets" % path)
    print("%d nets; %s" % (count, ", ".join("%s %d um" % item for item in sorted(totals.items()))))
    print("nets over 5 um by guide-to-box ratio: " + ", ".join("%s%d: %d" % ("" if r < 10 else ">=", r, n) for r, n in sorted(ratios.items())))
    print("guide length above the pins' box per %g um tile, by box center" % tile)
    print_map(tiles, tile)


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("overflow", "detour"):
        sys.exit(__doc__)
    tile = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    (overflow if sys.argv[1] == "overflow" else detour)(sys.argv[2], tile)


if __name__ == "__main__":
    main()
