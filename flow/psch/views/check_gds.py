#!/usr/bin/env python3
"""LEF abstract of psch against its GDS: the outline and every pin's layer, shape and label.

Usage: check_gds.py LEF GDS
"""
import re
import sys

import klayout.db as db

# kit layers: drawing numbers of M1 to M9, pin shapes on datatype 251, labels on datatype 2
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_TYPE = 251
LABEL_TYPE = 2
BOUNDARY = (235, 0)


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = shapes
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.split("\n\n")[1])
    (width, height), pins = read_lef(sys.argv[1])
    layout = db.Layout()
    layout.read(sys.argv[2])
    top = layout.top_cell()

    # LEF microns in the GDS's units
    def units(value):
        return round(value / layout.dbu)

    width, height = units(width), units(height)
    pins = {name: [(metal, tuple(units(value) for value in rect)) for metal, rect in rects]
            for name, rects in pins.items()}
    errors = []

    def layer(number, datatype):
        index = layout.find_layer(number, datatype)
        return None if index is None else index

    # outline
    boundary = layer(*BOUNDARY)
    boxes = [shape.bbox() for shape in top.shapes(boundary).each()] if boundary is not None else []
    if len(boxes) != 1:
        errors.append(f"GDS has {len(boxes)} outline shapes on {BOUNDARY[0]}/{BOUNDARY[1]}, not one")
    elif (boxes[0].left, boxes[0].bottom, boxes[0].right, boxes[0].top) != (0, 0, width, height):
        errors.append(f"GDS outline {boxes[0]} differs from the LEF's 0 0 {width} {height}")

    # pin shapes and labels of the top cell, by layer
    shapes = {}
    labels = {}
    for name, number in METALS.items():
        index = layer(number, PIN_TYPE)
        shapes[name] = {(box.left, box.bottom, box.right, box.top)
                        for box in (shape.bbox() for shape in top.shapes(index).each())} if index is not None else set()
        index = layer(number, LABEL_TYPE)
        labels[name] = [(shape.text_string, shape.text_pos.x, shape.text_pos.y)
                        for shape in top.shapes(index).each() if shape.is_text()] if index is not None else []

    used = set()
    for name, rects in pins.items():
        if not rects:
            errors.append(f"LEF pin {name} has no shape")
        for metal, rect in rects:
            if metal not in METALS:
                errors.append(f"LEF pin {name} is on {metal}, no metal of the kit")
                continue
            if rect not in shapes[metal]:
                errors.append(f"LEF pin {name} {metal} {rect} has no equal pin shape in the GDS")
            used.add((metal, rect))
        named = [(metal, rect) for metal, rect in rects
                 if any(text == name and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                        for text, x, y in labels.get(metal, []))]
        if rects and not named:
            errors.append(f"LEF pin {name}: no GDS label {name} on any of its shapes")
    for metal, found in shapes.items():
        for rect in sorted(found):
            if (metal, rect) not in used:
                errors.append(f"GDS pin shape {metal} {rect} is no pin shape of the LEF")

    signal = sum(1 for rects in pins.values() if rects and rects[0][0] != "M9")
    print(f"psch.lef against {sys.argv[2]}: outline {width} x {height} in units of {layout.dbu} um, {len(pins)} pins "
          f"({signal} off M9), {len(used)} pin shapes")
    for error in errors[:20]:
        print(error)
    if errors:
        sys.exit(f"GDS CHECK FAIL: {len(errors)} differences")


if __name__ == "__main__":
    main()
