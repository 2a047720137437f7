#!/usr/bin/env python3
"""Port slacks of psch's Liberty views against those of the routed block, at one corner.

Usage: compare_ports.py BLOCK MODEL REPORT [LEFT_OUT]

BLOCK and MODEL come from port_slacks.tcl. The check fails on a port, transition or clock figure
that only one side has, and on any difference beyond the tolerance below. Figures whose kind
begins with LEFT_OUT are not compared (hold@ for the late view alone, setup@ for the early view).
"""
import collections
import sys

# setup slack at the inputs
SETUP_PS = 2.0
# hold slack: never above the block's beyond rounding, and at most this far below it
ROUNDING_PS = 0.01
HOLD_BELOW_PS = 2.0
# clock-to-output and clock latency: the larger of these, either way (early: only below)
DELAY_PS = 2.0
DELAY_SHARE = 0.01
# The SDC's loads (2 and 10 fF) are points of the early table, so its hold slack there may exceed
# the block's only by rounding. Read between points, the table gave 0.34 ps too much on r8-eco.
EARLY_PS = 0.01


def read(path):
    slacks = {}
    periods = {}
    clocks = {}
    with open(path) as handle:
        if handle.readline().split() != ["port", "kind", "transition", "ps"]:
            raise ValueError(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()}")
            name, kind, transition, value = words
            if kind == "clock":
                clocks[name] = value
            elif kind == "period":
                periods[name] = float(value)
            else:
                slacks[(name, kind, transition)] = float("inf") if value == "INF" else float(value)
    if not slacks or not periods or not clocks:
        raise ValueError(f"{path}: no slacks, clock periods or port clocks")
    return slacks, periods, clocks


def limits(kind, block, period):
    """Lowest and highest model figure allowed, and the figure set beside them."""
    if "clock_tree_path" in kind:
        room = max(DELAY_PS, DELAY_SHARE * abs(block))
        return block - room, block + room
    if "@" not in kind:
        if kind == "setup":
            return block - SETUP_PS, block + SETUP_PS
        return block - HOLD_BELOW_PS, block + ROUNDING_PS
    arrival = period - block if kind.startswith("setup") else block
    room = max(DELAY_PS, DELAY_SHARE * abs(arrival))
    if kind.startswith("setup"):
        return block - room, block + room
    return block - room, block + EARLY_PS


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.split("\n\n")[1])
    left_out = sys.argv[4] if len(sys.argv) == 5 else None
    try:
        block, periods, clocks = read(sys.argv[1])
        model, model_periods, model_clocks = read(sys.argv[2])
    except (OSError, ValueError) as error:
        sys.exit(f"PORT TIMING FAIL: {error}")
    if periods != model_periods or clocks != model_clocks:
        sys.exit("PORT TIMING FAIL: the two sides time other clocks or give ports other clocks")

    errors = []
    worst = collections.defaultdict(lambda: (0.0, "-"))
    lines = ["port kind transition block_ps model_ps difference_ps low_ps high_ps"]
    for key in sorted(set(block) | set(model)):
        name, kind, transition = key
        label = " ".join(key)
        if left_out and kind.startswith(left_out):
            continue
        if key not in model:
            errors.append(f"{label}: the views have no figure")
            continue
        if key not in block:
            errors.append(f"{label}: the block has no figure")
            continue
        ours, theirs = block[key], model[key]
        if ours == float("inf") or theirs == float("inf"):
            lines.append(f"{label} {ours} {theirs} - - -")
            if ours != theirs:
                side = "the views" if ours == float("inf") else "the block"
                errors.append(f"{label}: only {side} constrain this port ({ours} against {theirs})")
            continue
        clock = clocks.get(name, name)
        if "@" in kind and clock not in periods:
            errors.append(f"{label}: no period for clock {clock}")
            continue
        low, high = limits(kind, ours, periods.get(clock, 0.0))
        difference = theirs - ours
        lines.append(f"{label} {ours:.3f} {theirs:.3f} {difference:+.3f} {low:.3f} {high:.3f}")
        group = kind if "clock_tree_path" in kind else kind.split("@")[0] + (" output" if "@" in kind else " input")
        if abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, label)
        if theirs < low or theirs > high:
            errors.append(f"{label}: the views give {theirs:.3f} ps of slack, the block {ours:.3f} "
                          f"(allowed {low:.3f} to {high:.3f})")

    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{sys.argv[2]} against {sys.argv[1]}: {len(block)} figures")
    for group, (difference, label) in sorted(worst.items()):
        print(f"  worst {group:22s} {difference:+8.3f} ps  {label}")
    for error in errors:
        print(error)
    if errors:
        sys.exit(f"PORT TIMING FAIL: {len(errors)} figures")


if __name__ == "__main__":
    main()
