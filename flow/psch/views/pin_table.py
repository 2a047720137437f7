#!/usr/bin/env python3
"""Pin table of psch from its LEF abstract, held equal to the pin order file.

Usage: pin_table.py LEF PIN_ORDER TABLE [HEADER]

With HEADER the table is written to TABLE. Without it the table is built again and compared with
TABLE. Either way every pin must stand where the pin order file puts it.
"""
import re
import sys

EDGES = ("west", "east", "north", "south")
# a pin may sit this far (um) outside its group's span, since it is moved to the nearest track
TRACK_SLACK = 0.2


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if len(shapes) != 1:
            sys.exit(f"{path}: pin {name} has {len(shapes)} shapes, not one")
        layer, *box = shapes[0]
        pins[name] = (layer, [float(value) for value in box])
    if not pins:
        sys.exit(f"{path}: no signal pins")
    return width, height, pins


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    touching = [edge for edge, hit in (("west", x0 == 0), ("east", abs(x1 - width) < 1e-6),
                                       ("south", y0 == 0), ("north", abs(y1 - height) < 1e-6)) if hit]
    return touching[0] if len(touching) == 1 else None


def expand(word):
    bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
    if not bus:
        return [word]
    name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_order(path):
    groups = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in EDGES:
            sys.exit(f"{path}:{number}: unknown edge {words[0]}")
        layers = [word for word in words[3:] if re.match(r"^M\d$", word)]
        names = [name for word in words[3:] if not re.match(r"^M\d$", word) for name in expand(word)]
        groups.append((words[0], float(words[1]), float(words[2]), layers, names))
    return groups


def build(lef_path, order_path):
    """Table rows in the order of the pin order file, and the differences found."""
    width, height, pins = read_lef(lef_path)
    errors = []
    rows = []
    listed = set()
    for edge, start, end, layers, names in read_order(order_path):
        along, length = (1, height) if edge in ("west", "east") else (0, width)
        centres = []
        for index, name in enumerate(names):
            listed.add(name)
            if name not in pins:
                errors.append(f"{name} of the pin order file has no pin in the LEF")
                continue
            layer, box = pins[name]
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            found = edge_of(box, width, height)
            if found != edge:
                errors.append(f"{name} is on the {found} edge, not {edge}")
            if layer != layers[index % len(layers)]:
                errors.append(f"{name} is on {layer}, not {layers[index % len(layers)]}")
            if not start * length - TRACK_SLACK <= centre[along] <= end * length + TRACK_SLACK:
                errors.append(f"{name} at {centre[along]:.3f} um lies outside {start} to {end} of the {edge} edge")
            centres.append((centre[along], name))
            bit = re.search(r"\[(\d+)\]$", name)
            rows.append((name, edge, layer, centre[0], centre[1], bit.group(1) if bit else "-"))
        in_place = [name for _, name in sorted(centres)]
        expected = [name for name in names if name in pins]
        if in_place != expected:
            first = next(i for i, (a, b) in enumerate(zip(in_place, expected)) if a != b)
            errors.append(f"{edge} edge: {in_place[first]} stands where the pin order file has {expected[first]}")
    for name in sorted(set(pins) - listed):
        errors.append(f"pin {name} of the LEF is not in the pin order file")
    return rows, errors


def render(rows, header):
    lines = [f"# {header}", "# pin edge layer x_um y_um bit"]
    lines += [f"{name} {edge} {layer} {x:.3f} {y:.3f} {bit}" for name, edge, layer, x, y, bit in rows]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.split("\n\n")[1])
    lef_path, order_path, table_path = sys.argv[1:4]
    rows, errors = build(lef_path, order_path)
    if len(sys.argv) == 5:
        with open(table_path, "w") as out:
            out.write(render(rows, sys.argv[4]))
    else:
        committed = open(table_path).read()
        header = committed.splitlines()[0][2:] if committed.startswith("# ") else ""
        if render(rows, header) != committed:
            errors.append(f"{table_path} differs from the table built from {lef_path}")
    for error in errors[:20]:
        print(error)
    if errors:
        sys.exit(f"PIN TABLE FAIL: {len(errors)} differences")
    print(f"pin table: {len(rows)} pins agree with {order_path}")


if __name__ == "__main__":
    main()
