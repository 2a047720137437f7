#!/usr/bin/env python3
"""Liberty views of psch adjusted to the block's own port timing at the same corner.

Usage: liberty_timing.py loads LIB SDC
       liberty_timing.py adjust LIB FIGURES EARLY_LIB

FIGURES comes from block_timing.tcl. loads prints the load index of the clock-to-output tables
together with the output loads of SDC. adjust sets the setup constraints of LIB to the block's
derated setup, raises each hold constraint to at least the block's derated hold, and writes the
block's latest clock-to-output into the tables at each load of their index and at the SDC's loads.
It then writes EARLY_LIB, the same view with the earliest clock-to-output instead, for early
analysis (read_liberty -min).
"""
import collections
import re
import sys

KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output",
         "min_clock_tree_path": "min_clock_tree_path", "max_clock_tree_path": "max_clock_tree_path"}


def group_end(text, open_at):
    depth = 0
    for pos in range(open_at, len(text)):
        if text[pos] == "{":
            depth += 1
        elif text[pos] == "}":
            depth -= 1
            if depth == 0:
                return pos
    raise ValueError(f"unbalanced braces after offset {open_at}")


def arcs(text):
    """(pin, kind, clock, transition) -> (value or (index, values), span of the values text, span of
    the index text or None)."""
    found = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        pin_end = group_end(text, pin.end() - 1)
        body_start = pin.end()
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[body_start:pin_end]):
            start = body_start + timing.end() - 1
            end = group_end(text, start)
            body = text[start:end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not kind:
                raise ValueError(f"pin {pin.group(1)}: timing group without timing_type")
            if kind.group(1) not in KINDS:
                raise ValueError(f"pin {pin.group(1)}: timing_type {kind.group(1)} is not judged here")
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', body)
            clock = related.group(1) if related else "-"
            for table in re.finditer(r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{", body):
                table_end = group_end(body, table.end() - 1)
                table_body = body[table.end():table_end]
                values = re.search(r'values\s*\(\s*"([^)]*)"\s*\)', table_body)
                numbers = [float(value) for value in re.sub(r'[\\"\s]', "", values.group(1)).split(",")]
                index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', table_body)
                transition = "rise" if table.group(1) in ("rise_constraint", "cell_rise") else "fall"
                key = (pin.group(1), KINDS[kind.group(1)], clock, transition)
                offset = start + table.end()
                if index:
                    value = ([float(value) for value in index.group(1).split(",")], numbers)
                    index_span = (offset + index.start(1), offset + index.end(1))
                else:
                    value = numbers[0]
                    index_span = None
                span = (offset + values.start(1), offset + values.end(1))
                found[key] = (value, span, index_span)
    return found


def figures(path):
    block = {}
    loads = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["pass", "port", "kind", "clock", "transition", "ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()}")
            run, port, kind, clock, transition, value = words
            if run == "load":
                loads[port] = float(value)
            elif run in ("model", "derated", "table"):
                block[(run, port, kind, clock, transition)] = float(value)
            else:
                raise ValueError(f"{path}:{number}: unknown pass {run}")
    return block, loads


def table_index(text):
    indexes = {tuple(index) for (_, kind, _, _), (value, _, _) in arcs(text).items()
               if kind == "clock_to_output" for index in [value[0]] if isinstance(value, tuple)}
    if len(indexes) != 1:
        raise ValueError(f"clock-to-output tables have {len(indexes)} load indexes, not one")
    return list(indexes.pop())


def sdc_loads(path):
    """Loads that set_load puts on ports in an SDC file, in its own capacitance unit."""
    loads = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not re.search(r"\bset_load\b", line.split("#")[0]):
                continue
            match = re.fullmatch(r"\s*set_load\s+(?:-pin_load\s+)?(\d+(?:\.\d*)?)\s+\[get_ports\s+(?:\{[^{}]+\}|[^\s\[\]{}]+)\]\s*",
                                 line.rstrip("\n"))
            if not match:
                raise ValueError(f"{path}:{number}: set_load line not understood: {line.strip()}")
            load = float(match.group(1))
            if abs(load - round(load, 2)) > 1e-9:
                raise ValueError(f"{path}:{number}: load {match.group(1)} has more than two decimals")
            loads.add(round(load, 2))
    if not loads:
        raise ValueError(f"{path}: no set_load on any port")
    return loads


def interpolate(index, values, load):
    """The table read at load as OpenSTA reads it, on straight lines beyond its ends too."""
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    left, right = index[segment], index[segment + 1]
    low, high = values[segment], values[segment + 1]
    return low + (high - low) * (load - left) / (right - left)


def tables(text, block, kind, extra_loads):
    """Edits that put the block's figures of kind into every clock-to-output table, at each load of
    its index and at extra_loads, and the largest change from the old table read at those loads."""
    edits = []
    largest = 0.0
    for (pin, arc_kind, clock, transition), (value, span, index_span) in arcs(text).items():
        if arc_kind != "clock_to_output":
            continue
        index, values = value
        loads = sorted(set(round(load, 2) for load in index) | set(extra_loads))
        table = []
        for load in loads:
            figure = block.get(("table", pin, f"{kind}@{load:.2f}", clock, transition))
            if figure is None:
                raise ValueError(f"{pin} {kind} {clock} {transition}: no block figure at {load} fF")
            table.append(figure)
            largest = max(largest, abs(figure - interpolate(index, values, load)))
        edits.append((index_span, ",  ".join(f"{load:.5f}" for load in loads)))
        edits.append((span, ",".join(f"{figure:.5f}" for figure in table)))
    return edits, largest


def edit(text, edits):
    for (start, end), new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def output_capacitance(text):
    """Text with every output pin's capacitance at zero, and the number of pins changed."""
    return re.subn(r"(pin\s*\(\s*\"?[^\")]+\"?\s*\)\s*\{\s*direction\s*:\s*output\s*;\s*capacitance\s*:\s*)[-\d.]+",
                   lambda match: match.group(1) + "0.0000", text)


def adjust(lib_path, figures_path, early_path):
    text = open(lib_path).read()
    block, port_loads = figures(figures_path)
    extra_loads = {round(load, 2) for load in port_loads.values()}
    if not extra_loads:
        raise ValueError(f"{figures_path}: no port loads")
    edits = []
    changed = collections.Counter()
    largest = collections.defaultdict(float)
    for (pin, kind, clock, transition), (value, span, _) in arcs(text).items():
        label = f"{pin} {kind} {clock} {transition}"
        if kind in ("setup", "hold"):
            derated = block.get(("derated", pin, kind, clock, transition))
            if derated is None:
                raise ValueError(f"{label}: no derated figure")
            new = derated if kind == "setup" else max(derated, value)
            if new != value:
                edits.append((span, f"{new:.5f}"))
                changed[kind] += 1
                largest[kind] = max(largest[kind], abs(new - value))
        elif kind == "clock_to_output":
            changed[kind] += 1
    late, largest["clock_to_output"] = tables(text, block, "clock_to_output", extra_loads)
    text = edit(text, edits + late)

    # A top adds an output pin's capacitance to the load it reads the table at, but the block's
    # arrival already counts the port's own wire.
    text, outputs = output_capacitance(text)
    if not outputs:
        raise ValueError(f"{lib_path}: no output pin capacitance")
    note = (" Setup and hold constraints are the block's with the sign-off derates (hold never below the"
            " model's), clock-to-output tables the block's own latest arrival at each external load,"
            " the SDC's output loads among them, and output pins have no capacitance.")
    comment = r'(comment\s*:\s*"[^"]*)"'
    late_text, count = re.subn(comment, lambda match: match.group(1) + note + '"', text, count=1)
    if not count:
        raise ValueError(f"{lib_path}: no comment to take the note")
    with open(lib_path, "w") as out:
        out.write(late_text)
    print(f"{lib_path}: " + ", ".join(f"{changed[kind]} {kind} arcs changed by up to {largest[kind]:.2f} ps"
                                      for kind in ("setup", "hold", "clock_to_output"))
          + f", {outputs} output pin capacitances zeroed")

    # early view: the same constraints, with the earliest arrival in the tables
    early, spread = tables(text, block, "clock_to_output_min", extra_loads)
    early_text = edit(text, early)
    note = (" Early view for read_liberty -min: setup and hold constraints as in the late view, with the"
            " sign-off derates, clock-to-output tables the block's own earliest arrival at each external"
            " load, the SDC's output loads among them, and output pins have no capacitance.")
    early_text, count = re.subn(comment, lambda match: match.group(1) + note + '"', early_text, count=1)
    name = re.search(r"^library\s*\((\w+)\)", early_text, re.M)
    if not count or not name:
        raise ValueError(f"{lib_path}: no comment or library name for the early view")
    early_text = early_text[:name.start(1)] + name.group(1) + "_min" + early_text[name.end(1):]
    with open(early_path, "w") as out:
        out.write(early_text)
    print(f"{early_path}: {len(early)} clock-to-output arcs, up to {spread:.2f} ps below the late view")


def main():
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "loads":
            index = {round(load, 2) for load in table_index(open(sys.argv[2]).read())}
            print(" ".join(f"{load:.2f}" for load in sorted(index | sdc_loads(sys.argv[3]))))
        elif len(sys.argv) == 5 and sys.argv[1] == "adjust":
            adjust(*sys.argv[2:])
        else:
            sys.exit(__doc__.split("\n\n")[1])
    except (OSError, ValueError) as error:
        sys.exit(f"LIBERTY TIMING FAIL: {error}")


if __name__ == "__main__":
    main()
