"""Line ends that break S.2 or S.3 on M4 to M7 in a routed DEF, and what the flow's tip mend
(flow/scripts/tip_mend.tcl) needs to route them again.

The rules and their reading are those of check_layout.py: facing line ends on one track or on
adjacent tracks (a gap across the track under one pitch) must stand 40 nm apart along the
track. The router keeps the kit's end-of-line rule only, which reaches 40 nm to the side, so a
signal line end may stop short of the M4 of a grid via stack whose edge is 41 to 47 nm away
across the track.

For each place, one tip stays and the other's nets are routed again: a tip that touches a
supply net stays, and of two signal tips the one that faces up or right stays. The zone is
the box in front of the tip that stays: 40 nm along the track from its edge, and across the
track every wire whose gap to it is under one pitch. The mend puts a routing obstruction over
the zone and takes up the wires of the nets to route again and of every signal net with metal
in the zone.

Usage:
  $PYTHON_EXE tip_places.py ROUTED.def --lef TECH.lef [--lef CELLS.lef ...] --out PLACES.json
Exit 0 with the places written (none is a result too), 2 when the layout can't be read.
"""
import argparse
import json
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_layout  # noqa: E402

NET = "net"
SUPPLIES = ("VDD", "VSS")


def read_def(path, lefs):
    layout = db.Layout()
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
    config.net_property_name = NET
    options.lefdef_config = config
    layout.read(path, options)
    return layout


def layer_indexes(layout, name):
    number = check_layout.METALS[name][0] if name in check_layout.METALS else None
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        by_number = info.layer == number and info.datatype in (0, check_layout.PIN_DATATYPE)
        by_name = info.name in (name, name + ".PIN") or info.name.startswith(name + ".PIN")
        if by_number or by_name:
            found.append(index)
    return found


def neighbours(name):
    """The metals below and above one"""
    level = int(name[1:])
    return [f"M{level - 1}", f"M{level + 1}"]


def owners(layout, top, name, merged, tip, direction):
    """Nets of the merged shape that holds a tip. Wires and pins carry their net's name, but
    vias do not, so a shape made of vias only takes the nets of the wires on the metals
    below and above that touch it (a grid via stack's M4 takes the rail's and the strap's
    supply net). None stands for a shape that no named metal touches."""
    shape = merged.interacting(db.Region(tip_box(tip, direction)))
    names = nets_in(layout, top, layer_indexes(layout, name), shape)
    if not names:
        for other in neighbours(name):
            names |= nets_in(layout, top, layer_indexes(layout, other), shape)
    return names if names else {None}


def nets_in(layout, top, indexes, shape):
    """Names of the nets whose named shapes touch a region"""
    names = set()
    box = shape.bbox()
    for index in indexes:
        shapes = top.begin_shapes_rec_touching(index, box)
        while not shapes.at_end():
            found = shapes.shape()
            name = found.property(NET)
            if name is not None:
                polygon = found.polygon
                if polygon is not None and not shape.interacting(
                        db.Region(polygon.transformed(shapes.trans()))).is_empty():
                    names.add(str(name))
            shapes.next()
    return names


def nets_touching(layout, top, indexes, box, inside=False):
    """Names of the nets whose shapes touch a box, or reach inside it; None stands for a
    shape without a net"""
    names = set()
    for index in indexes:
        if inside:
            shapes = top.begin_shapes_rec_overlapping(index, box)
        else:
            shapes = top.begin_shapes_rec_touching(index, box)
        while not shapes.at_end():
            shape = shapes.shape()
            name = shape.property(NET)
            names.add(None if name is None else str(name))
            shapes.next()
    return names


def tip_box(tip, direction):
    """A tip's edge as a box one unit deep"""
    position, low, high = tip
    if direction == "V":
        return db.Box(low, position - 1, high, position + 1)
    return db.Box(position - 1, low, position + 1, high)


def zone_box(tip, face, name, dbu):
    """In front of a tip: 40 nm along the track, and across it every wire under a pitch away"""
    direction, pitch = check_layout.METALS[name][1], check_layout.METALS[name][3]
    along = round(check_layout.TIP_SPACING / 1000.0 / dbu)
    across = round(pitch / 1000.0 / dbu) - 1
    position, low, high = tip
    start, end = sorted((position, position + face * along))
    if direction == "V":
        return db.Box(low - across, start, high + across, end)
    return db.Box(start, low - across, end, high + across)


def um(box, dbu):
    return [round(v * dbu, 4) for v in (box.left, box.bottom, box.right, box.top)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.layout] + args.lef:
        if not os.path.isfile(path):
            print(f"tip places: FAIL no file at {path}")
            return 2
    layout = read_def(args.layout, args.lef)
    top = layout.top_cell()
    if top is None:
        print("tip places: FAIL no top cell")
        return 2
    dbu = layout.dbu
    places = []
    shapes = 0
    for name in check_layout.WIDE_LAYERS:
        indexes = layer_indexes(layout, name)
        region = db.Region()
        for index in indexes:
            region.insert(top.begin_shapes_rec(index))
        region.remove_properties()
        region = region.merged()
        shapes += region.count()
        print(f"tip places: {name} {region.count()} merged shapes")
        direction = check_layout.METALS[name][1]
        for pair in check_layout.tip_pairs(region, name, dbu):
            kind, rising, falling = pair
            owned = [owners(layout, top, name, region, tip, direction) for tip in (rising, falling)]
            fixed = [bool(nets & set(SUPPLIES)) or None in nets for nets in owned]
            if fixed[0] and fixed[1]:
                stay, move = None, None
            elif fixed[1]:
                stay, move = 1, 0
            else:
                stay, move = 0, 1
            place = {
                "layer": name,
                "rule": f"{name}.{'S.2' if kind == 'same' else 'S.3'}",
                "at": um(check_layout.pair_box(pair, name), dbu),
                "nets": [sorted(str(n) for n in nets) for nets in owned],
            }
            if stay is None:
                place["mendable"] = False
                place["reroute"] = []
                place["zone"] = None
            else:
                zone = zone_box((rising, falling)[stay], 1 if stay == 0 else -1, name, dbu)
                in_zone = nets_touching(layout, top, indexes, zone, inside=True)
                reroute = owned[move] | {n for n in in_zone if n is not None and n not in SUPPLIES}
                place["mendable"] = True
                place["zone"] = um(zone, dbu)
                place["reroute"] = sorted(reroute)
            places.append(place)
    if shapes == 0:
        print("tip places: FAIL no metal shapes read on M4 to M7")
        return 2
    with open(args.out, "w") as stream:
        json.dump({"layout": args.layout, "places": places}, stream, indent=1)
    unmendable = sum(not place["mendable"] for place in places)
    print(f"tip places: {len(places)} places on M4 to M7, {unmendable} between fixed shapes only")
    for place in places[:check_layout.SHOWN]:
        at = " ".join(f"{v:.3f}" for v in place["at"])
        print(f"    {place['rule']} at {at} um, nets {place['nets']}, route again {place['reroute']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
