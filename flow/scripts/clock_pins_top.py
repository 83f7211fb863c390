# dmap_top: the top's M5 on each partition clock pin widened to the pin's width
#
# Not part of the flow. It ran as the top's stage 5_6_clock_pins (flow/top.mk) up to commit
# 910902c, while the partition's clock pin was 48 nm wide. The pin is now one M5 track wide
# and the top's wire lands on it along that track, so nothing is widened; on such a pin the
# script stops with an error. It is kept for the layouts made at that commit.
#
# At that commit the partition's clock pin was 48 nm wide on M5 (pins_chan.tcl), and sign-off
# drew it as metal; the top's open abstract narrowed it to one 24 nm track, on which the
# router landed. In runs 020 and 021 the merged M5 bent where the 24 nm wire met the pin at the partition's
# edge (M5.AUX.3, M5 may not bend; two markers a copy). Here the top's M5 run that lands on
# the pin is drawn at the pin's width over its whole length, from the pin's inner end up, so
# that wire and pin merge into one rectangle:
#   - the run is made at least 481 nm long, since the deck's coding of M5.W.3 (even
#     multiples of the minimum width) flags a 48 nm wide M5 shape only below that length; the
#     rule itself forbids the width at any length, so the widened run breaks it too;
#   - a V4 under the run becomes as wide as the run (V4.M5.AUX.2: V4 as wide as its M5), with
#     M4 around it 12 nm beyond on both ends (V4.M4.EN.1 asks 11);
#   - a V5 over the run needs nothing more (V5.M5.EN.1: 11 nm on two opposite sides; the run
#     gives 12).
# The blockages that global_route_top.tcl put beside each pin at that commit are removed. Any other net's
# M4 or M5 within spacing of the new shapes stops the stage with an error, as does a run that
# leaves its track.
#
# Usage: openroad -python -exit -no_init clock_pins_top.py IN.odb OUT.odb PARTITION.lef
import re
import sys

import odb

source, target, chan_lef = sys.argv[1:4]

# The partition's real clock pin width, from its abstract
with open(chan_lef) as stream:
    text = stream.read()
found = re.search(r"PIN clk\b.*?LAYER M5 ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                  text, re.S)
if not found:
    sys.exit("clock_pins_top: no M5 shape for clk in " + chan_lef)
x0, y0, x1, y1 = (float(v) for v in found.groups())

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
pin_width = round((x1 - x0) * dbu)
m4 = tech.findLayer("M4")
v4 = tech.findLayer("V4")
m5 = tech.findLayer("M5")
track = m5.getWidth()
m5_space = m5.getSpacing()
m4_space = m4.getSpacing()
m4_tip = round(0.040 * dbu)   # M4.S.2, line ends on one track
m5_tip = round(0.040 * dbu)   # M5.S.2
v4_enclosure = round(0.012 * dbu)
min_run = round(0.481 * dbu) + round(0.019 * dbu)
print(f"clock pins: partition pin {pin_width} dbu wide, track {track} dbu, dbu {dbu}/um")
if pin_width <= track:
    sys.exit("clock_pins_top: the partition's clock pin is no wider than a track; nothing to do")


def um(value):
    return f"{value / dbu:.3f}"


def wire_shapes(wire):
    """(layer name, box) of every wire segment and via cut of a net's routed wire"""
    shapes = []
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.getX(), item.point.getY()
                for part in via.getBoxes():
                    shapes.append((part.getTechLayer().getName(),
                                   odb.Rect(part.xMin() + x, part.yMin() + y,
                                            part.xMax() + x, part.yMax() + y)))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.getBox()))
    return shapes


def overlaps(box, x_lo, y_lo, x_hi, y_hi):
    return box.xMax() > x_lo and box.xMin() < x_hi and box.yMax() > y_lo and box.yMin() < y_hi


# Every net's M4 and M5 shapes, for the spacing checks
others = []
for net in block.getNets():
    for layer, box in wire_shapes(net.getWire()):
        if layer in ("M4", "M5", "V4"):
            others.append((net.getName(), layer, box))
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                continue
            layer = sbox.getTechLayer().getName()
            if layer in ("M4", "M5"):
                others.append((net.getName(), layer,
                               odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
print(f"clock pins: {len(others)} M4, V4 and M5 shapes read")

partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dmap_chan"]
if not partitions:
    sys.exit("clock_pins_top: no partition clock pin found")

bar = None
patched = 0
for inst in sorted(partitions, key=lambda i: i.getName()):
    iterm = inst.findITerm("clk")
    net = iterm.getNet()
    pin = iterm.getBBox()
    edge = inst.getBBox().yMax()
    if pin.yMax() != edge:
        sys.exit(f"clock_pins_top: {inst.getName()}/clk does not end on the block's north edge")
    center = (pin.xMin() + pin.xMax()) // 2
    left, right = center - pin_width // 2, center + pin_width // 2

    # The net's M5 run on the pin's track, grown upward from the pin
    own = wire_shapes(net.getWire())
    column = [box for layer, box in own if layer == "M5"
              and box.xMin() < center < box.xMax()]
    run_lo = run_hi = None
    for box in sorted(column, key=lambda b: b.yMin()):
        if run_lo is None:
            if box.yMin() <= edge and box.yMax() >= pin.yMin():
                run_lo, run_hi = box.yMin(), box.yMax()
            continue
        if box.yMin() <= run_hi:
            run_hi = max(run_hi, box.yMax())
    if run_lo is None:
        sys.exit(f"clock_pins_top: {net.getName()} has no M5 on {inst.getName()}/clk")
    for box in column:
        if box.yMax() >= run_lo and box.yMin() <= run_hi and \
                (box.xMin() < center - track // 2 or box.xMax() > center + track // 2):
            sys.exit(f"clock_pins_top: {net.getName()} leaves the pin's track on M5 at "
                     f"{um(box.xMin())} {um(box.yMin())}")
    run_lo = pin.yMin()
    if run_hi - run_lo < min_run:
        run_hi = run_lo + min_run

    # V4 cuts under the run, each made as wide as the run
    cuts = [box for layer, box in own if layer == "V4"
            and box.xMin() < center < box.xMax() and box.yMin() >= run_lo and box.yMax() <= run_hi]
    m4_boxes = [(left - v4_enclosure, cut.yMin(), right + v4_enclosure, cut.yMax()) for cut in cuts]

    # Room: no other net's M5 within spacing of the run, no other net's M4 within spacing
    # of the wider M4
    for name, layer, box in others:
        if name == net.getName():
            continue
        if layer == "M5" and overlaps(box, left - m5_space, run_lo - m5_tip,
                                      right + m5_space, run_hi + m5_tip):
            sys.exit(f"clock_pins_top: {name} M5 at {um(box.xMin())} {um(box.yMin())} "
                     f"{um(box.xMax())} {um(box.yMax())} is too near {inst.getName()}/clk")
        if layer == "M4":
            for m4_box in m4_boxes:
                if overlaps(box, m4_box[0] - m4_tip, m4_box[1] - m4_space,
                            m4_box[2] + m4_tip, m4_box[3] + m4_space):
                    sys.exit(f"clock_pins_top: {name} M4 at {um(box.xMin())} {um(box.yMin())} "
                             f"is too near the V4 of {inst.getName()}/clk")

    # The wider run and its vias, as special wiring of the clock net
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(swire, m5, left, run_lo, right, run_hi, "NONE")
    for cut, m4_box in zip(cuts, m4_boxes):
        if bar is None or bar.getName() != f"clock_pin_v4_{pin_width}_{cut.dy()}":
            name = f"clock_pin_v4_{pin_width}_{cut.dy()}"
            bar = block.findVia(name) or odb.dbVia_create(block, name)
            if not list(bar.getBoxes()):
                half_x, half_y = pin_width // 2, cut.dy() // 2
                odb.dbBox_create(bar, v4, -half_x, -half_y, half_x, half_y)
                odb.dbBox_create(bar, m4, -half_x - v4_enclosure, -half_y,
                                 half_x + v4_enclosure, half_y)
                odb.dbBox_create(bar, m5, -half_x, -half_y, half_x, half_y)
        odb.dbSBox_create(swire, bar, center, (cut.yMin() + cut.yMax()) // 2, "NONE")
    print(f"clock pins: {inst.getName()}/clk ({net.getName()}): M5 {um(left)} {um(run_lo)} "
          f"{um(right)} {um(run_hi)}, {len(cuts)} V4 widened")
    patched += 1

# The blockages beside the pins have served
removed = 0
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M5" and \
            box.getDX() == track and any(
                box.yMax() > inst.getBBox().yMax() and
                abs((box.xMin() + box.xMax()) // 2 - (inst.findITerm("clk").getBBox().xMin() +
                     inst.findITerm("clk").getBBox().xMax()) // 2) == m5.getPitch()
                for inst in partitions):
        odb.dbObstruction_destroy(obstruction)
        removed += 1
print(f"clock pins: {patched} pins widened, {removed} blockages removed")
if patched != len(partitions):
    sys.exit("clock_pins_top: not every partition clock pin was widened")
odb.write_db(db, target)
