#!/usr/bin/env python3
"""Plant a fault in a copy of a chain order file: swap two flops of a chain, or drop one."""
import sys

usage = "usage: scan_order.py swap SCAN_CHAINS CHAIN POSITION OTHER OUTPUT\n" \
        "       scan_order.py drop SCAN_CHAINS CHAIN POSITION OUTPUT"
if len(sys.argv) < 2 or (sys.argv[1], len(sys.argv)) not in (("swap", 7), ("drop", 6)):
    sys.exit(usage)
mode, chains_path = sys.argv[1:3]
chain, position = int(sys.argv[3]), int(sys.argv[4])
other = int(sys.argv[5]) if mode == "swap" else None
output_path = sys.argv[-1]

with open(chains_path) as chains:
    header = next(chains)
    rows = [line.split(maxsplit=2) for line in chains]
order = {int(place): row for row in rows if int(row[0]) == chain for place in [row[1]]}
for place in (position, other):
    if place is not None and place not in order:
        sys.exit(f"chain {chain} has no position {place}")

if mode == "swap":
    order[position][2], order[other][2] = order[other][2], order[position][2]
    print(f"swap chain {chain} positions {position} and {other}")
else:
    # later flops move up one place, as if the flop were cut out of the chain
    print(f"drop chain {chain} position {position} ({order[position][2].strip()})")
    rows.remove(order[position])
    for place in range(position + 1, len(order)):
        order[place][1] = str(place - 1)

with open(output_path, "w") as out:
    out.write(header)
    for row in rows:
        out.write(" ".join(row[:2]) + " " + row[2])
