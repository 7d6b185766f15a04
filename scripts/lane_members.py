"""Cells of each rotation lane in a flat synthesized netlist. Synthesis names only the registers after
their unit, so a logic cell joins lane k when every register that it feeds through logic is one of
lane k's. Writes one line a cell (lane number, instance name) and prints each lane's cells and area."""
import argparse
import re
import sys
from collections import defaultdict

from netlist_graph import Netlist, liberty_outputs

LANE = re.compile(r"g_lane\[(\d+)\]\.u_lane\.")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

areas = {}
for path in arguments.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                areas[macro] = float(words[1]) * float(words[3])

netlist = Netlist(arguments.netlist, liberty_outputs(arguments.liberty))
if not netlist.cells:
    sys.exit("lane members: the netlist holds no cells")
for master, pins in netlist.cells.values():
    if master not in areas:
        sys.exit(f"lane members: no LEF gives the size of {master}")


def owner(name):
    found = LANE.match(name)
    return found[1] if found else "other"


# owners of the registers that each logic cell feeds, from the registers backwards
owners = {}
for name in netlist.cells:
    if netlist.is_sequential(name):
        owners[name] = {owner(name)}
pending = [name for name in netlist.cells if name not in owners]
outputs_of = defaultdict(list)
for net, (name, pin) in netlist.driver.items():
    outputs_of[name].append(net)
for start in pending:
    if start in owners:
        continue
    stack = [(start, False)]
    while stack:
        name, expanded = stack.pop()
        if name in owners:
            continue
        loads = [load for net in outputs_of[name] for load, pin in netlist.loads.get(net, [])]
        if not expanded:
            stack.append((name, True))
            stack.extend((load, False) for load in loads if load not in owners and load != name)
            continue
        found = set()
        for load in loads:
            found |= owners.get(load, {"other"})
        owners[name] = found or {"other"}

members = defaultdict(list)
for name in netlist.cells:
    group = owners[name]
    if len(group) == 1 and next(iter(group)) != "other":
        members[next(iter(group))].append(name)
if not members:
    sys.exit("lane members: no lane cells")

with open(arguments.out, "w") as out:
    for lane in sorted(members):
        for name in sorted(members[lane]):
            out.write(f"{lane} {name}\n")

total = sum(areas[master] for master, pins in netlist.cells.values() if not master.startswith("RM_"))
for lane in sorted(members):
    cells = members[lane]
    registers = [name for name in cells if netlist.is_sequential(name)]
    area = sum(areas[netlist.cells[name][0]] for name in cells if not netlist.cells[name][0].startswith("RM_"))
    named = [name for name in cells if owner(name) == lane]
    print(f"lane {lane}: {len(cells)} cells ({len(named)} named after the lane, {len(registers)} registers), "
          f"{area:.0f} um2 of {total:.0f} um2 of standard cells")
