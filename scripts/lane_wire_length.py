"""Routed wire length of each lane's own nets in a routed DEF: the signal nets whose cells all belong to
one lane, by the lane cell list that the floorplan stage writes, and the nets between a lane and the rest."""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--members", required=True, help="lane number and instance name, one cell a line")
arguments = parser.parse_args()

lane_of = {}
with open(arguments.members) as members:
    for line in members:
        lane, name = line.split()
        lane_of[name] = lane
if not lane_of:
    sys.exit("lane wire length: the member list is empty")

point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
totals = defaultdict(float)
counts = defaultdict(int)
scale = None
with open(arguments.def_file) as def_file:
    in_nets = False
    statement = ""
    for line in def_file:
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            scale = 1.0 / int(text.split()[3])
        if not in_nets:
            in_nets = text.startswith("NETS ")
            continue
        if text.startswith("END NETS"):
            break
        statement += " " + text
        if not text.endswith(";"):
            continue
        head = statement.split(" + ")[0]
        cells = {inst.replace("\\", "") for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"}
        lanes = {lane_of.get(cell, "other") for cell in cells}
        if "+ USE CLOCK" in statement or not cells or lanes == {"other"}:
            statement = ""
            continue
        key = f"lane {lanes.pop()} inside" if len(lanes) == 1 else "lane to other"
        length = 0
        for element in re.split(r"\+ ROUTED |NEW ", statement)[1:]:
            last = None
            for x, y in point.findall(element.split("RECT")[0]):
                if last is not None:
                    x_value = last[0] if x == "*" else int(x)
                    y_value = last[1] if y == "*" else int(y)
                    length += abs(x_value - last[0]) + abs(y_value - last[1])
                    last = (x_value, y_value)
                else:
                    last = (int(x), int(y))
        totals[key] += length
        counts[key] += 1
        statement = ""
if scale is None or not totals:
    sys.exit("lane wire length: no units or no lane nets in the DEF")
for key in sorted(totals):
    print(f"{key:16s} {counts[key]:7d} nets {totals[key] * scale / 1000:9.1f} mm")
