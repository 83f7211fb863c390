"""Writes legal.gds and broken.gds for check_layout.py: legal holds shapes at each rule's
limit, broken one fault for each rule that the check reads (listed in broken.txt)

Usage: $PYTHON_EXE layout_rule_cases.py OUT_DIR
"""
import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

# Boxes in nm, each case in a 10 um square of its own
legal = [
    ("M5", [(0, 0, 24, 1000), (0, 1040, 24, 2000)]),
    ("M5", [(0, 0, 24, 1000), (48, 1040, 72, 2000)]),
    ("M5", [(0, 0, 24, 1000), (48, 0, 72, 1000), (96, 500, 120, 1500)]),
    ("M5", [(0, 0, 24, 500)]),
    ("M5", [(0, 0, 72, 500)]),
    ("M5", [(0, 0, 120, 2000)]),
    ("M5", [(0, 0, 24, 1000), (-24, 476, 96, 500)]),
    ("M4", [(0, 0, 1000, 24), (1040, 48, 2000, 72)]),
    ("M4", [(0, 0, 1000, 24), (476, -48, 500, 72)]),
    ("M6", [(0, 0, 1000, 32), (1040, 64, 2000, 96)]),
    ("M7", [(0, 0, 32, 1000), (64, 1040, 96, 2000)]),
    ("M2", [(0, 0, 1000, 18), (1031, 0, 2000, 18)]),
    ("M3", [(0, 0, 18, 1000), (0, 1031, 18, 2000)]),
]
broken = [
    ("M5.W.3", "M5", [(0, 0, 48, 400)]),
    ("M5.W.3", "M5", [(0, 0, 48, 500)]),
    ("M5.W.3", "M5", [(0, 0, 24, 1000), (0, 400, 48, 1000)]),
    ("M4.W.3", "M4", [(0, 0, 300, 96)]),
    ("M6.W.3", "M6", [(0, 0, 600, 64)]),
    ("M7.W.3", "M7", [(0, 0, 128, 640)]),
    ("M5.S.2 tips on one track", "M5", [(0, 0, 24, 1000), (0, 1030, 24, 2000)]),
    ("M5.S.3 tips on adjacent tracks", "M5", [(0, 0, 24, 1000), (48, 1020, 72, 2000)]),
    ("M4.S.3 tips on adjacent tracks", "M4", [(0, 0, 1000, 24), (1039, 48, 2000, 72)]),
    ("M6.S.3 tips on adjacent tracks", "M6", [(0, 0, 1000, 32), (1000, 64, 2000, 96)]),
    ("M7.S.2 tips on one track", "M7", [(0, 0, 32, 1000), (0, 1039, 32, 2000)]),
    ("M5.S.1 in every direction", "M5", [(0, 0, 120, 1000), (126, 1008, 246, 2000)]),
    ("M2 end to end", "M2", [(0, 0, 1000, 18), (1030, 0, 2000, 18)]),
    ("M3 end to end", "M3", [(0, 0, 18, 1000), (0, 1025, 18, 2000)]),
]


def write(name, cases):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rule_cases")
    for number, (layer, boxes) in enumerate(cases):
        index = layout.layer(LAYERS[layer], 0)
        for box in boxes:
            x0, y0, x1, y1 = box
            top.shapes(index).insert(db.Box(x0 + 10000 * number, y0, x1 + 10000 * number, y1))
    layout.write(os.path.join(out, name))


write("legal.gds", legal)
write("broken.gds", [(layer, boxes) for _, layer, boxes in broken])
with open(os.path.join(out, "broken.txt"), "w") as stream:
    for rule, _, _ in broken:
        stream.write(rule + "\n")
