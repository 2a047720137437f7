#!/usr/bin/env python3
"""Liberty view of psch against the block's own port timing at the same corner.

Usage: liberty_timing.py loads LIB
       liberty_timing.py adjust LIB FIGURES
       liberty_timing.py check LIB FIGURES REPORT

FIGURES comes from block_timing.tcl. loads prints the load index of the clock-to-output tables.
adjust sets the setup constraints of LIB to the block's derated setup, raises each hold constraint
to at least the block's derated hold, and puts the block's own clock-to-output at each load into
the tables. check compares every port arc and constraint with the block's figures and fails on a
missing arc or a difference beyond the tolerance.
"""
import bisect
import collections
import re
import sys

# setup (derated), clock-to-output and clock tree paths: the larger of 2 ps and 1% of the figure
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01
# hold: never below the block's derated hold, beyond rounding
HOLD_ROUNDING_PS = 0.01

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
    """(pin, kind, clock, transition) -> (value or (index, values), start and end of the values text)."""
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
                if index:
                    value = ([float(value) for value in index.group(1).split(",")], numbers)
                else:
                    value = numbers[0]
                span = (start + table.end() + values.start(1), start + table.end() + values.end(1))
                found[key] = (value, span)
    return found


def at_load(value, load):
    if not isinstance(value, tuple):
        return value
    index, values = value
    if load <= index[0]:
        position = 1
    elif load >= index[-1]:
        position = len(index) - 1
    else:
        position = bisect.bisect_right(index, load)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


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
    indexes = {tuple(index) for (_, kind, _, _), (value, _) in arcs(text).items()
               if kind == "clock_to_output" for index in [value[0]] if isinstance(value, tuple)}
    if len(indexes) != 1:
        raise ValueError(f"clock-to-output tables have {len(indexes)} load indexes, not one")
    return list(indexes.pop())


def adjust(lib_path, figures_path):
    text = open(lib_path).read()
    block, _ = figures(figures_path)
    edits = []
    changed = collections.Counter()
    largest = collections.defaultdict(float)
    for (pin, kind, clock, transition), (value, span) in arcs(text).items():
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
            index, values = value
            table = []
            for load, old in zip(index, values):
                figure = block.get(("table", pin, f"clock_to_output@{load:.2f}", clock, transition))
                if figure is None:
                    raise ValueError(f"{label}: no block figure at {load} fF")
                table.append(figure)
                largest[kind] = max(largest[kind], abs(figure - old))
            edits.append((span, ",".join(f"{figure:.5f}" for figure in table)))
            changed[kind] += 1
    for (start, end), new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    note = (" Setup and hold constraints are the block's with the sign-off derates (hold never below the"
            " model's), and clock-to-output tables the block's own arrival at each load.")
    text, count = re.subn(r'(comment\s*:\s*"[^"]*)"', lambda match: match.group(1) + note + '"', text, count=1)
    if not count:
        raise ValueError(f"{lib_path}: no comment to take the note")
    with open(lib_path, "w") as out:
        out.write(text)
    print(f"{lib_path}: " + ", ".join(f"{changed[kind]} {kind} arcs changed by up to {largest[kind]:.2f} ps"
                                      for kind in ("setup", "hold", "clock_to_output")))


def check(lib_path, figures_path, report_path):
    library = arcs(open(lib_path).read())
    block, loads = figures(figures_path)
    errors = []
    worst = collections.defaultdict(lambda: (0.0, ""))
    lines = ["arc lib_ps block_ps difference_ps limit_ps"]

    def note(kind, difference, label):
        if abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, label)

    for key, (value, _) in sorted(library.items()):
        pin, kind, clock, transition = key
        label = f"{pin} {kind} {clock} {transition}"
        model = block.get(("model", pin, kind, clock, transition))
        if model is None:
            errors.append(f"{label}: the block has no such path")
            continue
        if kind == "clock_to_output":
            if pin not in loads:
                errors.append(f"{label}: the SDC sets no load on {pin}")
                continue
            value = at_load(value, loads[pin])
        elif isinstance(value, tuple):
            errors.append(f"{label}: a table where a single value was expected")
            continue
        if kind == "setup":
            derated = block.get(("derated", pin, kind, clock, transition))
            if derated is None:
                errors.append(f"{label}: no derated setup figure")
                continue
            note("setup against model", value - model, label)
            model = derated
        difference = value - model
        if kind == "hold":
            derated = block.get(("derated", pin, kind, clock, transition))
            if derated is None:
                errors.append(f"{label}: no derated hold figure")
                continue
            difference = value - derated
            lines.append(f"{label} {value:.3f} {derated:.3f} {difference:.3f} >={-HOLD_ROUNDING_PS}")
            note("hold against derated", difference, label)
            note("hold against model", value - model, label)
            if difference < -HOLD_ROUNDING_PS:
                errors.append(f"{label}: the view states {value:.3f} ps of hold, the derated block needs {derated:.3f}")
            continue
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(model))
        lines.append(f"{label} {value:.3f} {model:.3f} {difference:.3f} {limit:.3f}")
        note(kind, difference, label)
        if abs(difference) > limit:
            errors.append(f"{label}: {value:.3f} ps in the view, {model:.3f} in the block")
    for (run, pin, kind, clock, transition) in sorted(block):
        if run == "model" and kind != "clock_to_output_min" and (pin, kind, clock, transition) not in library:
            errors.append(f"{pin} {kind} {clock} {transition}: the view has no such arc")

    # earliest clock-to-output, which the view does not hold
    spread = 0.0
    for (run, pin, kind, clock, transition), value in block.items():
        if run == "model" and kind == "clock_to_output":
            early = block.get(("model", pin, "clock_to_output_min", clock, transition))
            if early is not None:
                spread = max(spread, value - early)

    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{lib_path}: {len(library)} arcs against {figures_path}")
    for kind, (difference, label) in sorted(worst.items()):
        print(f"  worst {kind:24s} {difference:+8.3f} ps  {label}")
    print(f"  clock-to-output, latest less earliest path of the block, up to {spread:.1f} ps")
    for error in errors[:20]:
        print(error)
    if errors:
        sys.exit(f"LIBERTY TIMING FAIL: {len(errors)} arcs")


def main():
    try:
        if len(sys.argv) == 3 and sys.argv[1] == "loads":
            print(" ".join(f"{load:.2f}" for load in table_index(open(sys.argv[2]).read())))
        elif len(sys.argv) == 4 and sys.argv[1] == "adjust":
            adjust(*sys.argv[2:])
        elif len(sys.argv) == 5 and sys.argv[1] == "check":
            check(*sys.argv[2:])
        else:
            sys.exit(__doc__.split("\n\n")[1])
    except (OSError, ValueError) as error:
        sys.exit(f"LIBERTY TIMING FAIL: {error}")


if __name__ == "__main__":
    main()
