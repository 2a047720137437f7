#!/usr/bin/env python3
"""Break one scan chain of a netlist: cut a link, or swap two flops two places apart."""
import re
import sys

if len(sys.argv) != 7 or sys.argv[1] not in ("cut", "swap"):
    sys.exit("usage: scan_break.py cut|swap NETLIST SCAN_CHAINS CHAIN POSITION OUTPUT")
mode, netlist_path, chains_path, chain, position, output_path = sys.argv[1:]
chain = int(chain)
position = int(position)

order = {}
with open(chains_path) as chains:
    next(chains)
    for line in chains:
        number, place, instance = line.split(maxsplit=2)
        if int(number) == chain:
            order[int(place)] = re.sub(r"\\(.)", r"\1", instance.strip())

netlist = open(netlist_path).read()


def scan_input(place):
    name = order[place]
    match = re.search(re.escape("\\" + name + " ") + r"\s*\(.*?\.SI\(([^()]*)\)", netlist, re.S)
    if not match:
        sys.exit(f"{name} not found")
    return match


def set_scan_input(place, net):
    global netlist
    match = scan_input(place)
    netlist = netlist[:match.start(1)] + net + netlist[match.end(1):]


if mode == "cut":
    set_scan_input(position, "1'b0")
else:
    # p-1, p, p+1, p+2, p+3 becomes p-1, p+2, p+1, p, p+3
    nets = {place: scan_input(place).group(1) for place in range(position, position + 4)}
    set_scan_input(position, nets[position + 2])
    set_scan_input(position + 1, nets[position + 3])
    set_scan_input(position + 2, nets[position])
    set_scan_input(position + 3, nets[position + 1])

with open(output_path, "w") as out:
    out.write(netlist)
print(f"{mode} chain {chain} at position {position} ({order[position]})")
