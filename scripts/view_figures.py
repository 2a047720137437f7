#!/usr/bin/env python3
"""Port figures of psch's Liberty views, as the table of the integration note.

Usage: view_figures.py VIEWS_DIR [VARIANT]

Reads the late views psch_slow.lib, psch_fast.lib and psch_typ.lib in VIEWS_DIR and the early
views psch_CORNER_min.lib beside them, and prints, for each corner, the setup and hold
requirements of hdr_valid and desc_valid against the rising edge of clk (the larger of the rise
and fall values, at the smallest transitions where the arc is a table), the clock-to-output of
desc_ready and tok_valid from the early view's smaller to the late view's larger of rise and fall,
at the smallest load of the table, and the clock tree path of clk (the smaller minimum to the
larger maximum). The output is a reStructuredText list table. Any missing view, pin or arc stops
the script with an error.
"""
import re
import sys

CORNERS = ("slow", "fast", "typ")


def group_body(text, start):
    """Text between the brace that opens at or after start and its matching close."""
    open_at = text.index("{", start)
    depth = 0
    for pos in range(open_at, len(text)):
        if text[pos] == "{":
            depth += 1
        elif text[pos] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:pos]
    raise ValueError("unbalanced braces after offset %d" % start)


def subgroups(body, name):
    """Bodies of the groups 'name(...) {' directly or deeper inside body, in order."""
    found = []
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % re.escape(name), body):
        found.append(group_body(body, match.start()))
    return found


def first_value(body, table):
    """First entry of a table's values, or None when the table is absent."""
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{" % re.escape(table), body)
    if not match:
        return None
    values = re.search(r'values\s*\(\s*"([^"]*)"', group_body(body, match.start()))
    if not values:
        raise ValueError("table %s without values" % table)
    return float(values.group(1).split(",")[0])


def pin_body(text, pin):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        raise ValueError("pin %s not in view" % pin)
    return group_body(text, match.start())


def arc(text, pin, timing_type, related="clk"):
    """The timing group of pin with this timing_type (and related pin, where one is given)."""
    for body in subgroups(pin_body(text, pin), "timing"):
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind or kind.group(1) != timing_type:
            continue
        rel = re.search(r'related_pin\s*:\s*"?(\w+)"?', body)
        if related is not None and (not rel or rel.group(1) != related):
            continue
        return body
    raise ValueError("pin %s has no %s arc from %s" % (pin, timing_type, related))


def larger(body, tables):
    values = [v for v in (first_value(body, t) for t in tables) if v is not None]
    if not values:
        raise ValueError("arc without any of %s" % ", ".join(tables))
    return max(values)


def smaller(body, tables):
    values = [v for v in (first_value(body, t) for t in tables) if v is not None]
    if not values:
        raise ValueError("arc without any of %s" % ", ".join(tables))
    return min(values)


def figures(text, early):
    constraint = ("rise_constraint", "fall_constraint")
    delay = ("cell_rise", "cell_fall")
    row = []
    for pin in ("hdr_valid", "desc_valid"):
        setup = larger(arc(text, pin, "setup_rising"), constraint)
        hold = larger(arc(text, pin, "hold_rising"), constraint)
        row.append("%.0f, %.0f ps" % (setup, hold))
    for pin in ("desc_ready", "tok_valid"):
        row.append("%.0f to %.0f ps" % (smaller(arc(early, pin, "rising_edge"), delay),
                                        larger(arc(text, pin, "rising_edge"), delay)))
    low = smaller(arc(text, "clk", "min_clock_tree_path", None), delay)
    high = larger(arc(text, "clk", "max_clock_tree_path", None), delay)
    row.append("%.0f to %.0f ps" % (low, high))
    return row


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.split("\n\n")[1])
    folder = sys.argv[1]
    variant = sys.argv[2] if len(sys.argv) == 3 else folder
    rows = []
    for corner in CORNERS:
        with open("%s/psch_%s.lib" % (folder, corner)) as handle:
            text = handle.read()
        with open("%s/psch_%s_min.lib" % (folder, corner)) as handle:
            early = handle.read()
        try:
            rows.append((corner,) + tuple(figures(text, early)))
        except ValueError as error:
            sys.exit("psch_%s.lib or psch_%s_min.lib: %s" % (corner, corner, error))
    heads = ("corner", "``hdr_valid`` setup, hold", "``desc_valid`` setup, hold",
             "``desc_ready`` clock-to-output, early to late", "``tok_valid`` clock-to-output, early to late",
             "``clk`` clock tree path, min to max")
    print(".. Generated by scripts/view_figures.py from the views of %s." % variant)
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in (heads,) + tuple(rows):
        print("   * - " + "\n     - ".join(row))


if __name__ == "__main__":
    main()
