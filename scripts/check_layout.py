"""Back-end metal rules over the whole die of a GDS or DEF, beside sign-off's windowed deck.

The flow's ASAP7 deck, which sign-off runs on a sample of 10 um windows, codes the rules
below in ways that leave gaps, and we measure them here over every shape:

- W.3 on M4 to M7: no part of a shape may be as wide across the track as an even multiple
  of the minimum width (48, 96, ... nm on M4 and M5; 64, 128, ... nm on M6 and M7), at any
  length. Each merged shape is cut into slices along the track at every corner, and each
  slice's extent across the track is its width there. The deck codes the rule only for
  shapes shorter than 481 nm (M4, M5) or 641 nm (M6, M7) along the track, and so passes a
  48 nm wide M5 shape 500 nm long.
- S.2 and S.3 on M4 to M7: line ends facing each other closer than 40 nm along the track,
  on one track or on adjacent tracks. The deck's S.3 grows the wires before its projection
  check, so it never sees two tips on adjacent tracks.
- S.1 on M4 to M7 measured in every direction: the deck measures it by projection only, so
  two corners 10 nm apart pass it.
- End-to-end spacing on M2 and M3: 31 nm between edges of 24 nm or less, 27 nm between
  edges of 36 nm or less. The deck's S.3 and S.4-5 drop every gap that touches a long edge,
  which takes every wire's line end.

Pin shapes count as metal. Usage:
  $PYTHON_EXE check_layout.py LAYOUT.gds --out DIR
  $PYTHON_EXE check_layout.py LAYOUT.def --lef TECH.lef [--lef CELLS.lef ...] --out DIR
Exit 0 when no rule is broken, 1 when one is, 2 when the layout can't be read.
"""
import argparse
import json
import os
import sys

import klayout.db as db

# name: GDS layer, direction, minimum width, pitch and S.1 spacing (nm)
METALS = {
    "M2": (20, "H", 18, 36, 18),
    "M3": (30, "V", 18, 36, 18),
    "M4": (40, "H", 24, 48, 24),
    "M5": (50, "V", 24, 48, 24),
    "M6": (60, "H", 32, 64, 32),
    "M7": (70, "V", 32, 64, 32),
}
PIN_DATATYPE = 251
WIDE_LAYERS = ("M4", "M5", "M6", "M7")
TIP_SPACING = 40
END_TO_END = ((24, 31), (36, 27))
SHOWN = 20


def read_layout(path, lefs):
    layout = db.Layout()
    if path.lower().endswith(".def"):
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.produce_pins = True
        config.produce_via_geometry = True
        config.produce_routing = True
        config.produce_special_routing = True
        config.produce_obstructions = False
        config.produce_blockages = False
        config.produce_cell_outlines = False
        config.produce_labels = False
        options.lefdef_config = config
        layout.read(path, options)
    else:
        layout.read(path)
    return layout


def metal_region(layout, top, name):
    """Every shape of one metal, drawn and pin, merged and flat"""
    region = db.Region()
    number = METALS[name][0]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        by_number = info.layer == number and info.datatype in (0, PIN_DATATYPE)
        by_name = info.name in (name, name + ".PIN") or info.name.startswith(name + ".PIN")
        if by_number or by_name:
            region.insert(top.begin_shapes_rec(index))
    # Streamed shapes carry net names as properties, which keep them from merging
    region.remove_properties()
    return region.merged()


def along(box, direction):
    """(low, high) of a box along the track and across it"""
    if direction == "H":
        return (box.left, box.right), (box.bottom, box.top)
    return (box.bottom, box.top), (box.left, box.right)


def width_w3(region, name, dbu):
    """Slices whose width across the track is an even multiple of the minimum width"""
    direction, width = METALS[name][1], METALS[name][2]
    step = round(2 * width / 1000.0 / dbu)
    # Slices cut by a horizontal line through every corner (KLayout's simple trapezoid
    # decomposition, a horizontal scan), so that on a vertical layer each slice's x extent
    # is the shape's width there. A horizontal layer is turned a quarter first.
    turn = db.Trans(db.Trans.R90) if direction == "H" else db.Trans()
    found = db.Region()
    for piece in region.transformed(turn).decompose_trapezoids_to_region(db.Polygon.TD_simple).each():
        box = piece.bbox()
        if box.width() % step == 0:
            found.insert(box)
    return [box.bbox() for box in found.transformed(turn.inverted()).merged().each()]


def line_ends(region, name, dbu):
    """Tips: edges across the track no longer than twice the minimum width, with the
    side that faces out of the metal (+1 up or right, -1 down or left)"""
    direction, width = METALS[name][1], METALS[name][2]
    longest = round(2 * width / 1000.0 / dbu)
    tips = []
    for polygon in region.each():
        for edge in polygon.each_edge():
            if direction == "V" and edge.dy() == 0 and abs(edge.dx()) <= longest:
                # Clockwise hulls: an edge running right has the metal below it
                face = 1 if edge.dx() > 0 else -1
                tips.append((edge.y1, min(edge.x1, edge.x2), max(edge.x1, edge.x2), face))
            elif direction == "H" and edge.dx() == 0 and abs(edge.dy()) <= longest:
                face = 1 if edge.dy() < 0 else -1
                tips.append((edge.x1, min(edge.y1, edge.y2), max(edge.y1, edge.y2), face))
    return tips


def tip_pairs(region, name, dbu):
    """Facing line ends closer than 40 nm along the track, on one track or adjacent ones:
    (kind, tip facing up or right, tip facing down or left), each tip as (position along the
    track, low and high across it), and kind 'same' or 'beside'"""
    pitch = METALS[name][3]
    gap_limit = round(TIP_SPACING / 1000.0 / dbu)
    adjacent = round(pitch / 1000.0 / dbu)
    tips = line_ends(region, name, dbu)
    ends = {}
    for position, low, high, face in tips:
        if face < 0:
            ends.setdefault(position // gap_limit, []).append((position, low, high))
    pairs = []
    for position, low, high, face in tips:
        if face < 0:
            continue
        for bucket in (position // gap_limit, position // gap_limit + 1):
            for other, other_low, other_high in ends.get(bucket, ()):
                gap = other - position
                if gap < 0 or gap >= gap_limit:
                    continue
                across = max(other_low, low) - min(other_high, high)
                if across < 0:
                    kind = "same"
                elif across < adjacent:
                    kind = "beside"
                else:
                    continue
                pairs.append((kind, (position, low, high), (other, other_low, other_high)))
    return pairs


def pair_box(pair, name):
    """The box that spans both tips of a pair"""
    _, (position, low, high), (other, other_low, other_high) = pair
    if METALS[name][1] == "V":
        return db.Box(min(low, other_low), position, max(high, other_high), other)
    return db.Box(position, min(low, other_low), other, max(high, other_high))


def tip_gaps(region, name, dbu):
    """Facing line ends closer than 40 nm along the track, on one track or adjacent ones"""
    same, beside = [], []
    for pair in tip_pairs(region, name, dbu):
        (same if pair[0] == "same" else beside).append(pair_box(pair, name))
    return same, beside


def corner_space(region, name, dbu):
    spacing = round(METALS[name][4] / 1000.0 / dbu)
    pairs = region.space_check(spacing, False, db.Metrics.Euclidian)
    return merged_places(pairs)


def end_to_end(region, name, dbu):
    found = []
    edges = region.edges()
    for longest, spacing in END_TO_END:
        short = edges.with_length(0, round(longest / 1000.0 / dbu) + 1, False)
        pairs = short.space_check(round(spacing / 1000.0 / dbu), False, db.Metrics.Projection)
        found.extend(pairs.each())
    return merged_places(found)


def merged_places(pairs):
    """One box for each place, however many edge pairs mark it"""
    places = db.Region()
    for pair in pairs:
        places.insert(pair.bbox().enlarged(1, 1))
    return [polygon.bbox().enlarged(-1, -1) for polygon in places.merged().each()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top", default=None)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.layout):
        print(f"layout rules: FAIL no layout at {args.layout}")
        return 2
    for lef in args.lef:
        if not os.path.isfile(lef):
            print(f"layout rules: FAIL no LEF at {lef}")
            return 2
    layout = read_layout(args.layout, args.lef)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print("layout rules: FAIL no top cell")
        return 2
    dbu = layout.dbu
    print(f"layout rules: {args.layout}, top cell {top.name}, die {top.bbox().to_dtype(dbu)}")

    rules = {}
    shapes = 0
    for name in METALS:
        region = metal_region(layout, top, name)
        count = region.count()
        shapes += count
        print(f"layout rules: {name} {count} merged shapes")
        if name in WIDE_LAYERS:
            rules[f"{name}.W.3"] = width_w3(region, name, dbu)
            same, beside = tip_gaps(region, name, dbu)
            rules[f"{name}.S.2 tips on one track"] = same
            rules[f"{name}.S.3 tips on adjacent tracks"] = beside
            rules[f"{name}.S.1 in every direction"] = corner_space(region, name, dbu)
        else:
            rules[f"{name} end to end"] = end_to_end(region, name, dbu)
    if shapes == 0:
        print("layout rules: FAIL no metal shapes read")
        return 2

    os.makedirs(args.out, exist_ok=True)
    broken = 0
    report = {"layout": args.layout, "top": top.name, "rules": {}}
    for rule, boxes in rules.items():
        places = [[round(v * dbu, 4) for v in (b.left, b.bottom, b.right, b.top)] for b in boxes]
        report["rules"][rule] = places
        verdict = "FAIL" if boxes else "pass"
        print(f"layout rules: {verdict} {rule}: {len(boxes)}")
        for place in places[:SHOWN]:
            print(f"    at {place[0]:.3f} {place[1]:.3f} {place[2]:.3f} {place[3]:.3f} um")
        broken += bool(boxes)
    with open(os.path.join(args.out, "layout_rules.json"), "w") as stream:
        json.dump(report, stream, indent=1)
    print(f"layout rules: {'FAIL' if broken else 'PASS'}, {broken} of {len(rules)} rules broken")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
