#!/usr/bin/env python3
"""Static IR map of one level from sign-off's voltage files: figures and a PNG for each rail"""
import argparse
import csv
import os
import re
import struct
import sys
import zlib
from array import array
from collections import Counter, namedtuple

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The ir check of sign-off runs at the typical corner, whose supply is 0.7 V
SUPPLY_VOLTS = 0.7

# A node this close to a pin shape's edge lies on it (one DEF unit)
EDGE_UM = 0.001

Component = namedtuple("Component", "master x y orientation")
Abstract = namedtuple("Abstract", "width height pins")
CopyNodes = namedtuple("CopyNodes", "outline inside pins others")


class InputError(Exception):
    """An input from which the figures can't be read"""


def percent(volts):
    return 100 * volts / SUPPLY_VOLTS


def figure(volts):
    return f"{1000 * volts:.2f} mV ({percent(volts):.3f}%)"


# Layouts

def read_def(path, clock_masters=None):
    """Die, placed components and, where a master pattern is given, the clock-tree cells of a DEF, in um"""
    if not os.path.exists(path):
        raise InputError(f"no layout ({path})")
    units = None
    die = None
    components = {}
    clock_cells = set()
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            tokens = line.replace("\\", "").split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "UNITS":
                    units = float(tokens[3])
                elif tokens[0] == "DIEAREA":
                    numbers = [float(token) for token in tokens if re.fullmatch(r"-?\d+(\.\d*)?", token)]
                    die = [min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])]
                elif tokens[0] == "COMPONENTS" or (tokens[0] == "NETS" and clock_masters):
                    if units is None:
                        raise InputError(f"{path} gives no UNITS ahead of {tokens[0]}")
                    section = tokens[0]
                continue
            if tokens[0] == "END" and tokens[1:2] == [section]:
                if section == "COMPONENTS" and not clock_masters:
                    break
                section = None
                continue
            words.extend(tokens)
            if not words[-1].endswith(";"):
                continue
            statement, words = words, []
            if statement[0] != "-":
                continue
            if section == "COMPONENTS":
                place = next((index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")),
                             None)
                if place is not None:
                    components[statement[1]] = Component(statement[2], float(statement[place + 2]) / units,
                                                         float(statement[place + 3]) / units,
                                                         statement[place + 5].rstrip(";"))
            else:
                connections = []
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    connections.append(statement[index + 1])
                    index += 4
                clock = any(word == "USE" and statement[number + 1].rstrip(";") == "CLOCK"
                            for number, word in enumerate(statement[:-1]))
                if clock:
                    clock_cells.update(name for name in connections
                                       if name in components and clock_masters.match(components[name].master))
    if units is None or die is None:
        raise InputError(f"{path} gives no UNITS or DIEAREA")
    die = [value / units for value in die]
    return die, components, clock_cells


def read_abstract(path, macro):
    """Size and pin shapes, as (layer, rectangle) lists by pin name, of one macro of a LEF, in um"""
    if not os.path.exists(path):
        raise InputError(f"no abstract of {macro} ({path})")
    origin = (0.0, 0.0)
    size = None
    pins = {}
    current = pin = layer = None
    in_port = False
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                current = words[1]
                continue
            if current != macro:
                continue
            if key == "END" and len(words) > 1 and words[1] == macro:
                break
            if key == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "PORT" and pin:
                in_port = True
            elif key == "OBS":
                pin = None
            elif key == "END":
                in_port = False
            elif key == "LAYER" and in_port:
                layer = words[1]
            elif key in ("RECT", "POLYGON") and in_port:
                # Supply pins are rectangles; a polygon counts as its bounding box
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?\d+(\.\d*)?", word)]
                if key == "RECT" and words[1] == "MASK":
                    numbers = numbers[1:]
                xs, ys = numbers[0::2], numbers[1::2]
                pins.setdefault(pin, []).append(
                    (layer, (min(xs) + origin[0], min(ys) + origin[1], max(xs) + origin[0], max(ys) + origin[1])))
    if size is None:
        raise InputError(f"{path} holds no MACRO {macro} with a SIZE")
    return Abstract(size[0], size[1], pins)


def to_top(placement, width, height, x, y):
    """Block coordinates, numbers or arrays, in the level above by the copy's placement"""
    forms = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}
    if placement.orientation not in forms:
        raise InputError(f"orientation {placement.orientation} is not a DEF orientation")
    local_x, local_y = forms[placement.orientation]
    return placement.x + local_x, placement.y + local_y


def placed_box(placement, width, height, box):
    corners = [to_top(placement, width, height, x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def within(x, y, box):
    return (x >= box[0] - EDGE_UM) & (x <= box[2] + EDGE_UM) & (y >= box[1] - EDGE_UM) & (y <= box[3] + EDGE_UM)


def layer_above(name):
    match = re.fullmatch(r"(\D*)(\d+)", name)
    return f"{match.group(1)}{int(match.group(2)) + 1}" if match else None


# Voltage files

class VoltageMap:
    """One rail's voltage file, streamed into arrays of x, y, drop, layer and instance"""

    def __init__(self, path, ground):
        if not os.path.exists(path):
            raise InputError(f"no voltage map ({path})")
        self.path = path
        xs, ys, drops = array("d"), array("d"), array("d")
        layers, owners = array("h"), array("i")
        self.layer_names, self.layer_codes = [], {}
        self.instance_names, self.instance_codes = [], {}
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header:
                raise InputError(f"{path} is empty")
            names = [cell.strip().lower() for cell in header]

            def column(pattern, needed=True):
                found = [index for index, name in enumerate(names) if re.search(pattern, name)]
                if not found and needed:
                    raise InputError(f"{path} has no column like {pattern} in its header {header}")
                return found[0] if found else None

            x_column, y_column = column(r"(^|[^a-z])x([^a-z]|$)"), column(r"(^|[^a-z])y([^a-z]|$)")
            volts_column = column(r"volt")
            layer_column, instance_column = column(r"layer", False), column(r"inst", False)
            self.has_layers = layer_column is not None
            for number, row in enumerate(reader, start=2):
                try:
                    x, y, volts = float(row[x_column]), float(row[y_column]), float(row[volts_column])
                    layer = row[layer_column].strip().upper() if layer_column is not None else ""
                    name = row[instance_column].strip().replace("\\", "") if instance_column is not None else ""
                except (ValueError, IndexError):
                    raise InputError(f"{path} line {number} is not a node: {row}")
                xs.append(x)
                ys.append(y)
                drops.append(volts if ground else SUPPLY_VOLTS - volts)
                code = self.layer_codes.get(layer)
                if code is None:
                    code = self.layer_codes[layer] = len(self.layer_names)
                    self.layer_names.append(layer)
                layers.append(code)
                if name:
                    code = self.instance_codes.get(name)
                    if code is None:
                        code = self.instance_codes[name] = len(self.instance_names)
                        self.instance_names.append(name)
                    owners.append(code)
                else:
                    owners.append(-1)
        if not xs:
            raise InputError(f"{path} holds no nodes")
        self.x, self.y, self.drop = numpy.array(xs), numpy.array(ys), numpy.array(drops)
        self.layer, self.owner = numpy.array(layers), numpy.array(owners)

        # worst node of each instance
        named = numpy.nonzero(self.owner >= 0)[0]
        order = named[numpy.lexsort((self.drop[named], self.owner[named]))]
        sorted_owners = self.owner[order]
        last = numpy.r_[sorted_owners[1:] != sorted_owners[:-1], True] if len(order) else numpy.zeros(0, bool)
        self.instance_node = dict(zip(sorted_owners[last].tolist(), order[last].tolist()))

    def __len__(self):
        return len(self.drop)

    def node_of(self, name):
        code = self.instance_codes.get(name)
        return None if code is None else self.instance_node[code]

    def nearest(self, x, y, indices):
        """The node nearest to a point among the given ones, the worst of any at the same distance"""
        if not len(indices):
            raise InputError(f"{self.path} holds no node to read near ({x:.1f}, {y:.1f})")
        distance = numpy.hypot(self.x[indices] - x, self.y[indices] - y)
        closest = numpy.nonzero(distance <= distance.min() + EDGE_UM)[0]
        return indices[closest[numpy.argmax(self.drop[indices[closest]])]]

    def where(self, index):
        owner = self.owner[index]
        name = f"{self.instance_names[owner]} " if owner >= 0 else ""
        return f"{name}({self.x[index]:.1f}, {self.y[index]:.1f}) on {self.layer_names[self.layer[index]] or '?'}"

    def tally(self, indices):
        counts = Counter(self.layer_names[code] or "?" for code in self.layer[indices].tolist())
        return ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items())) or "no node"


def supply_shapes(abstract, block, net):
    shapes = next((shapes for pin, shapes in abstract.pins.items() if pin.upper() == net.upper()), None)
    if not shapes:
        raise InputError(f"the abstract of {block} has no {net} pin shapes")
    return [(layer.upper(), box) for layer, box in shapes]


def over_copies(voltage_map, copies, abstract, block, net):
    """Each copy's nodes on its supply pins of the rail (the pin layer and the via landings one layer
    above), and its other nodes, which the figures leave out"""
    shapes = supply_shapes(abstract, block, net)
    if not voltage_map.has_layers:
        raise InputError(f"{voltage_map.path} has no layer column, so no node can be placed on the pins")
    pin_layers = sorted({layer for layer, _ in shapes})
    result = {}
    for name, placement in sorted(copies.items()):
        outline = placed_box(placement, abstract.width, abstract.height, (0, 0, abstract.width, abstract.height))
        inside = numpy.nonzero(within(voltage_map.x, voltage_map.y, outline))[0]
        x, y, layer = voltage_map.x[inside], voltage_map.y[inside], voltage_map.layer[inside]
        on_pins = numpy.zeros(len(inside), bool)
        for pin_layer, box in shapes:
            codes = [voltage_map.layer_codes[layer_name] for layer_name in (pin_layer, layer_above(pin_layer))
                     if layer_name in voltage_map.layer_codes]
            if codes:
                on_pins |= numpy.isin(layer, codes) & within(x, y, placed_box(placement, abstract.width,
                                                                              abstract.height, box))
        if not on_pins.any():
            layers = " or ".join(f"{layer} (or {layer_above(layer)} over them)" for layer in pin_layers)
            raise InputError(f"{voltage_map.path} holds no node on the {net} pins of {name} on {layers}; "
                             f"over the copy it holds {voltage_map.tally(inside)}")
        result[name] = CopyNodes(outline, inside, inside[on_pins], inside[~on_pins])
    return result


# Pictures

GLYPHS = {
    '0': "0e11131519110e00", '1': "040c040404040e00", '2': "0e11010204081f00",
    '3': "1f02040201110e00", '4': "02060a121f020200", '5': "1f101e0101110e00",
    '6': "0608101e11110e00", '7': "1f01020408080800", '8': "0e11110e11110e00",
    '9': "0e11110f01020c00", 'A': "0e11111f11111100", 'B': "1e11111e11111e00",
    'C': "0e11101010110e00", 'D': "1c12111111121c00", 'E': "1f10101e10101f00",
    'F': "1f10101e10101000", 'G': "0e11101711110f00", 'H': "1111111f11111100",
    'I': "0e04040404040e00", 'J': "0702020202120c00", 'K': "1112141814121100",
    'L': "1010101010101f00", 'M': "111b151511111100", 'N': "1111191513111100",
    'O': "0e11111111110e00", 'P': "1e11111e10101000", 'Q': "0e11111115120d00",
    'R': "1e11111e14121100", 'S': "0f10100e01011e00", 'T': "1f04040404040400",
    'U': "1111111111110e00", 'V': "11111111110a0400", 'W': "1111111515150a00",
    'X': "11110a040a111100", 'Y': "11110a0404040400", 'Z': "1f01020408101f00",
    'a': "00000e010f110f00", 'b': "1010161911111e00", 'c': "00000e1010110e00",
    'd': "01010d1311110f00", 'e': "00000e111f100e00", 'f': "0609081c08080800",
    'g': "00000f11110f010e", 'h': "1010161911111100", 'i': "04000c0404040e00",
    'j': "020006020202120c", 'k': "1010121418141200", 'l': "0c04040404040e00",
    'm': "00001a1515111100", 'n': "0000161911111100", 'o': "00000e1111110e00",
    'p': "00001e11111e1010", 'q': "00000f11110f0101", 'r': "0000161910101000",
    's': "00000f100e011e00", 't': "08081c0808090600", 'u': "0000111111130d00",
    'v': "00001111110a0400", 'w': "0000111115150a00", 'x': "0000110a040a1100",
    'y': "00001111110f010e", 'z': "00001f0204081f00", '.': "00000000000c0c00",
    ',': "000000000c040800", '%': "1819020408130300", '(': "0204080808040200",
    ')': "0804020202040800", '-': "0000001f00000000", '_': "0000000000001f00",
    '/': "0001020408100000", ':': "000c0c000c0c0000", '+': "0004041f04040000",
    '=': "00001f001f000000", '[': "0e08080808080e00", ']': "0e02020202020e00",
    ' ': "0000000000000000", '?': "0e11010204000400", "'": "0404080000000000",
}
WHITE, BLACK, GREY = (255, 255, 255), (0, 0, 0), (170, 170, 170)


class Canvas:
    """RGB pixels with rectangles, rings and 5 x 8 text"""

    def __init__(self, width, height, background=(24, 24, 24)):
        self.pixels = numpy.zeros((height, width, 3), numpy.uint8)
        self.pixels[:, :] = background

    def fill(self, left, top, right, bottom, rgb):
        height, width, _ = self.pixels.shape
        left, right = max(0, int(left)), min(width, int(right))
        top, bottom = max(0, int(top)), min(height, int(bottom))
        if left < right and top < bottom:
            self.pixels[top:bottom, left:right] = rgb

    def frame(self, left, top, right, bottom, rgb):
        self.fill(left, top, right + 1, top + 1, rgb)
        self.fill(left, bottom, right + 1, bottom + 1, rgb)
        self.fill(left, top, left + 1, bottom + 1, rgb)
        self.fill(right, top, right + 1, bottom + 1, rgb)

    @staticmethod
    def text_width(message, scale):
        return 6 * scale * len(message) - scale

    def text(self, left, top, message, rgb=WHITE, scale=2, background=None):
        if background is not None:
            self.fill(left - scale, top - scale, left + self.text_width(message, scale) + scale,
                      top + 8 * scale + scale, background)
        for number, character in enumerate(message):
            code = GLYPHS.get(character, GLYPHS["?"])
            bits = numpy.array([[(int(code[2 * row:2 * row + 2], 16) >> (4 - column)) & 1 for column in range(5)]
                                for row in range(8)], bool)
            bits = numpy.kron(bits, numpy.ones((scale, scale), bool))
            x, y = int(left + 6 * scale * number), int(top)
            height, width, _ = self.pixels.shape
            part = bits[:max(0, min(bits.shape[0], height - y)), :max(0, min(bits.shape[1], width - x))]
            if x >= 0 and y >= 0:
                self.pixels[y:y + part.shape[0], x:x + part.shape[1]][part] = rgb

    def ring(self, x, y, inner, outer, rgb):
        height, width, _ = self.pixels.shape
        rows, columns = numpy.ogrid[:height, :width]
        distance = numpy.hypot(columns - x, rows - y)
        self.pixels[(distance >= inner) & (distance <= outer)] = rgb

    def cross(self, x, y, size, rgb):
        for step in range(-size, size + 1):
            for column, row in ((x + step, y + step), (x + step, y - step)):
                self.fill(column, row, column + 1, row + 1, rgb)

    def write(self, path):
        height, width, _ = self.pixels.shape
        rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), self.pixels.reshape(height, 3 * width)], 1)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 6)))
            stream.write(chunk(b"IEND", b""))


def colours(fractions):
    """Blue through green and yellow to red"""
    stops = [0.0, 0.35, 0.7, 1.0]
    channels = [(20, 30, 240, 220), (40, 170, 220, 30), (160, 80, 40, 30)]
    fractions = numpy.clip(fractions, 0.0, 1.0)
    return numpy.stack([numpy.interp(fractions, stops, channel) for channel in channels], -1).astype(numpy.uint8)


def round_up(volts):
    """Top of the colour scale: the next of 1, 1.5, 2, 2.5, 3, 4, 5, 6, 8 times a power of ten"""
    if volts <= 0:
        return 0.001
    power = 10.0 ** numpy.floor(numpy.log10(volts))
    return next(step * power for step in (1, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10) if step * power >= volts * (1 - 1e-9))


def draw(path, title, notes, die, voltage_map, shown, dilated, outlines, worst, left_out, width, fills=()):
    """Each pixel shows the worst drop among the nodes in it, black where there is none; each of
    fills, a box and a drop, is drawn in that drop's colour wherever no node is worse"""
    margin, scale = 12, 2
    line = 8 * scale + 8
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    map_width = width - 2 * margin
    map_height = max(40, round(map_width * die_height / die_width))
    map_top = margin + line
    legend_top = map_top + map_height + 10 + line * len(notes)
    canvas = Canvas(width, legend_top + 3 * line + 16 + margin)
    canvas.text(margin, margin, title, scale=scale)

    def pixel(x, y):
        column = numpy.clip(((x - die[0]) / die_width * map_width).astype(int), 0, map_width - 1)
        row = numpy.clip(((die[3] - y) / die_height * map_height).astype(int), 0, map_height - 1)
        return column, row

    # nodes
    highest = max([float(voltage_map.drop[shown].max())] if len(shown) else [0.0])
    highest = max([highest] + [float(drop) for _, drop in fills])
    top_volts = round_up(highest) if highest > 0 else 0.001
    cells = numpy.full(map_width * map_height, -numpy.inf)
    for box, drop in fills:
        left, top = pixel(numpy.array(box[0]), numpy.array(box[3]))
        right, bottom = pixel(numpy.array(box[2]), numpy.array(box[1]))
        grid = cells.reshape(map_height, map_width)
        grid[int(top):int(bottom) + 1, int(left):int(right) + 1] = numpy.maximum(
            grid[int(top):int(bottom) + 1, int(left):int(right) + 1], drop)
    column, row = pixel(voltage_map.x[shown], voltage_map.y[shown])
    numpy.maximum.at(cells, row * map_width + column, voltage_map.drop[shown])
    column, row = pixel(voltage_map.x[dilated], voltage_map.y[dilated])
    for step_x in (-1, 0, 1):
        for step_y in (-1, 0, 1):
            spread_column = numpy.clip(column + step_x, 0, map_width - 1)
            spread_row = numpy.clip(row + step_y, 0, map_height - 1)
            numpy.maximum.at(cells, spread_row * map_width + spread_column, voltage_map.drop[dilated])
    area = numpy.zeros((map_height * map_width, 3), numpy.uint8)
    drawn = numpy.isfinite(cells)
    area[drawn] = colours(cells[drawn] / top_volts)
    canvas.pixels[map_top:map_top + map_height, margin:margin + map_width] = area.reshape(map_height, map_width, 3)
    canvas.frame(margin - 1, map_top - 1, margin + map_width, map_top + map_height, GREY)

    # partition outlines, left-out nodes and the worst point
    for name, box in outlines:
        left, top = pixel(numpy.array(box[0]), numpy.array(box[3]))
        right, bottom = pixel(numpy.array(box[2]), numpy.array(box[1]))
        canvas.frame(margin + left, map_top + top, margin + right, map_top + bottom, WHITE)
        if name:
            canvas.text(margin + left + 4, map_top + top + 4, name, scale=scale, background=BLACK)
    for index in left_out:
        column, row = pixel(voltage_map.x[index], voltage_map.y[index])
        canvas.cross(margin + int(column), map_top + int(row), 4, GREY)
    column, row = pixel(voltage_map.x[worst], voltage_map.y[worst])
    x, y = margin + int(column), map_top + int(row)
    canvas.ring(x, y, 7, 9, BLACK)
    canvas.ring(x, y, 5, 7, WHITE)
    label = f"worst {1000 * voltage_map.drop[worst]:.2f} mV, {percent(voltage_map.drop[worst]):.3f}%"
    label_width = canvas.text_width(label, scale)
    label_x = x + 14 if x + 14 + label_width < margin + map_width else x - 14 - label_width
    label_y = min(max(y - 4 * scale, map_top + 2), map_top + map_height - 9 * scale)
    canvas.text(label_x, label_y, label, scale=scale, background=BLACK)
    for number, note in enumerate(notes):
        canvas.text(margin, map_top + map_height + 10 + line * number, note, scale=scale)

    # colour scale
    units = ["drop, mV", f"% of {SUPPLY_VOLTS} V"]
    bar_left = margin + canvas.text_width(units[1], scale) + 60
    bar_right = width - margin - 40
    bar_top = legend_top + line
    steps = numpy.linspace(0.0, 1.0, bar_right - bar_left)
    canvas.pixels[bar_top:bar_top + 16, bar_left:bar_right] = colours(steps)[numpy.newaxis, :, :]
    canvas.text(margin, bar_top - line + 2, units[0], scale=scale)
    canvas.text(margin, bar_top + 16 + 6, units[1], scale=scale)
    digits = 1 if top_volts >= 0.01 else 2
    for tick in range(5):
        volts = top_volts * tick / 4
        x = bar_left + round((bar_right - bar_left - 1) * tick / 4)
        canvas.fill(x, bar_top - 4, x + 1, bar_top + 20, WHITE)
        for text, y in ((f"{1000 * volts:.{digits}f}", bar_top - line + 2), (f"{percent(volts):.2f}", bar_top + 22)):
            canvas.text(x - canvas.text_width(text, scale) // 2, y, text, scale=scale)
    canvas.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a level's sign-off output folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--block", default="dmap_chan", help="hardened block whose copies get figures of their own")
    parser.add_argument("--abstract", help="the block's LEF (default build/BLOCK/views/BLOCK.lef)")
    parser.add_argument("--run", help="run named in the picture titles (default the folder)")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--stand-in", metavar="FOLDER",
                        help="draw the top from scripts/ir_stand_in.py's maps in FOLDER, each copy at its tied pins")
    parser.add_argument("--maps-from", default="pins cut by ir_stand_in.py",
                        help="with --stand-in: what made the maps, for the picture's note (for example "
                             "sign-off's own voltage files, with the pins whole)")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    try:
        report(arguments)
    except InputError as error:
        print(f"ir_map FAIL: {error}")
        sys.exit(1)


def report(arguments):
    folder = arguments.folder.rstrip("/")
    level = os.path.basename(folder)
    die, components, _ = read_def(f"{folder}/layout/final.def")
    copies = {name: component for name, component in components.items() if component.master == arguments.block}
    abstract = None
    if copies:
        abstract = read_abstract(arguments.abstract or f"build/{arguments.block}/views/{arguments.block}.lef",
                                 arguments.block)
    os.makedirs(arguments.out, exist_ok=True)

    for net in arguments.nets:
        source = f"{arguments.stand_in}/{net}.voltage.csv" if arguments.stand_in else f"{folder}/ir/{net}.voltage.csv"
        voltage_map = VoltageMap(source, net.upper().startswith("VSS"))
        picture = f"{arguments.out}/{level}_{net}.png"
        title = f"{level} {net} static drop, {arguments.run or folder}"
        everything = numpy.arange(len(voltage_map))
        heading = f"ir_map {level} {net}"
        if arguments.stand_in:
            if not copies:
                raise InputError(f"{folder}/layout/final.def holds no {arguments.block} for the stand-in's maps")
            stand_in(arguments, picture, title, heading, die, voltage_map, copies, abstract)
            continue
        if not copies:
            worst = int(numpy.argmax(voltage_map.drop))
            draw(picture, title, [], die, voltage_map, everything, everything[:0], [("", die)], worst, [],
                 arguments.width)
            print(f"{heading}: worst drop {figure(voltage_map.drop[worst])} at {voltage_map.where(worst)}, "
                  f"{len(voltage_map)} nodes, picture {picture}")
            continue

        # The solver draws each copy's whole current at one node at the copy's centre, which says
        # nothing of the top's grid, so the top is read where the partitions draw current, at
        # their supply pins, and at its own cells.
        nodes = over_copies(voltage_map, copies, abstract, arguments.block, net)
        print(f"{heading}: {len(voltage_map)} nodes, picture {picture}")
        candidates = []
        left_out = []
        pin_layers = {layer for layer, _ in supply_shapes(abstract, arguments.block, net)}
        for name, copy in nodes.items():
            worst = copy.pins[numpy.argmax(voltage_map.drop[copy.pins])]
            candidates.append(worst)
            print(f"{heading} {name} pins: worst drop {figure(voltage_map.drop[worst])} at "
                  f"{voltage_map.where(worst)}, {len(copy.pins)} pin nodes ({voltage_map.tally(copy.pins)})")

            # nodes left out over the copy
            pin_and_landing = pin_layers | {layer_above(layer) for layer in pin_layers}
            upper = [voltage_map.layer_codes[layer] for layer in pin_and_landing if layer in voltage_map.layer_codes]
            below = numpy.isin(voltage_map.layer[copy.others], upper, invert=True)
            for nodes_left, what in ((copy.others[below], "nodes below the pin layer"),
                                     (copy.others[~below], f"top grid nodes off the {net} pins")):
                if not len(nodes_left):
                    continue
                highest = nodes_left[numpy.argmax(voltage_map.drop[nodes_left])]
                print(f"{heading} {name} left out: {what}, {len(nodes_left)} ({voltage_map.tally(nodes_left)}), "
                      f"worst {figure(voltage_map.drop[highest])} at {voltage_map.where(highest)}")
            if below.sum() == 1:
                print(f"{heading} {name}: that one node below the pin layer is the solver's single node for "
                      f"the copy's whole current")
            if below.any():
                left_out.append(copy.others[below][numpy.argmax(voltage_map.drop[copy.others[below]])])
        inside = numpy.zeros(len(voltage_map), bool)
        for copy in nodes.values():
            inside[copy.inside] = True
        copy_codes = [voltage_map.instance_codes[name] for name in copies if name in voltage_map.instance_codes]
        own = numpy.nonzero(~inside & (voltage_map.owner >= 0) & ~numpy.isin(voltage_map.owner, copy_codes))[0]
        if not len(own):
            raise InputError(f"{voltage_map.path} holds no node of the top's own cells outside the copies")
        worst = own[numpy.argmax(voltage_map.drop[own])]
        candidates.append(worst)
        print(f"{heading} own cells outside the copies: worst drop {figure(voltage_map.drop[worst])} at "
              f"{voltage_map.where(worst)}, {len(own)} cell nodes")
        worst = max(candidates, key=lambda index: voltage_map.drop[index])
        print(f"{heading} stand-in: worst drop {figure(voltage_map.drop[worst])} at {voltage_map.where(worst)}, "
              f"over the {arguments.block} pins and the top's own cells")

        pins = numpy.concatenate([copy.pins for copy in nodes.values()])
        shown = numpy.nonzero(~inside)[0]
        notes = [f"white: {arguments.block} copies, read at their {net} pin nodes",
                 "grey x: the solver's node over each copy, left out"]
        draw(picture, title, notes, die, voltage_map, numpy.concatenate([shown, pins]), pins,
             [(name, copy.outline) for name, copy in nodes.items()], worst, left_out, arguments.width)


def stand_in(arguments, picture, title, heading, die, voltage_map, copies, abstract):
    """The stand-in's map: the top's own instances, and each copy filled with the drop at its
    supply pins, which the solver ties to the copy's one node"""
    outlines, fills, tied = [], [], []
    inside = numpy.zeros(len(voltage_map), bool)
    for name, placement in sorted(copies.items()):
        node = voltage_map.node_of(name)
        if node is None:
            raise InputError(f"{voltage_map.path} holds no node of {name}")
        outline = placed_box(placement, abstract.width, abstract.height, (0, 0, abstract.width, abstract.height))
        inside |= within(voltage_map.x, voltage_map.y, outline)
        outlines.append((name, outline))
        fills.append((outline, voltage_map.drop[node]))
        tied.append(node)
        print(f"{heading} {name} supply pins: {figure(voltage_map.drop[node])} (the copy's tied node)")
    own = numpy.nonzero(~inside & (voltage_map.owner >= 0))[0]
    if not len(own):
        raise InputError(f"{voltage_map.path} holds no node of the top's own instances outside the copies")
    worst_own = own[numpy.argmax(voltage_map.drop[own])]
    print(f"{heading} own instances: worst drop {figure(voltage_map.drop[worst_own])} at "
          f"{voltage_map.where(worst_own)}, {len(own)} nodes")
    worst = max(tied + [worst_own], key=lambda index: voltage_map.drop[index])
    notes = [f"white: {arguments.block} copies, each filled with the drop at its tied supply pins",
             f"other pixels: the top's own cells, {arguments.maps_from}"]
    draw(picture, title, notes, die, voltage_map, own, own[:0], outlines, worst, [], arguments.width, fills)
    print(f"{heading}: worst drop {figure(voltage_map.drop[worst])} at {voltage_map.where(worst)}, picture {picture}")


if __name__ == "__main__":
    main()
