"""Register-to-register links of each lane in a placed design: for every register bus of a lane, the buses
outside the lane that it reaches or is reached from through logic, with the width in bits and the distance
between the buses' centres."""
import argparse
import re
import statistics
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dlh|sdfbb)|^RM_IHPSG13")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
IGNORED_INPUTS = {"SCD", "SCE", "CLK", "RESET_B", "SET_B", "A_CLK", "A_BIST_CLK", "A_BIST_EN", "A_DLY"}
LANE = re.compile(r"g_lane\[(\d+)\]\.u_lane\.")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--min-bits", type=int, default=4, help="links narrower than this are summed, not listed")
arguments = parser.parse_args()


def fail(message):
    print(f"lane nets: {message}")
    sys.exit(1)


outputs = defaultdict(set)
sizes = {}
known = set()
for path in arguments.lef:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                known.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)

components = {}
nets = {}
with open(arguments.def_file) as def_file:
    section = None
    statement = ""
    for line in def_file:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / int(text.split()[3])
            elif text.split(" ")[0] in ("COMPONENTS", "NETS"):
                section = text.split(" ")[0]
            continue
        if text.startswith("END " + section):
            section = None
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        words = statement.split()
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not found:
                fail(f"component {name} has no place")
            width, height = sizes.get(words[2], (0.0, 0.0))
            if found[3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            components[name] = (words[2], int(found[1]) * scale + width / 2, int(found[2]) * scale + height / 2)
        elif "+ USE CLOCK" not in statement:
            head = statement.split(" + ")[0]
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        statement = ""
if not components or not nets:
    fail("the DEF holds no components or nets")
for master in {value[0] for value in components.values()}:
    if master not in known:
        fail(f"no LEF gives the pins of {master}")


def bus_of(inst):
    """register bus: the register's name with bit indices and the synthesis suffix taken off"""
    name = re.sub(r"\$_\w+_$", "", inst)
    name = re.sub(r"\.u_cell$", "", name)
    return re.sub(r"\[(\d+)\]$", "", re.sub(r"(\[\d+\])+$", "", name))


# driver of each net, and the cells each net feeds
driver = {}
loads = defaultdict(list)
for net, connections in nets.items():
    for inst, pin in connections:
        if inst == "PIN":
            continue
        if pin in outputs[components[inst][0]]:
            driver[net] = inst
        elif pin not in IGNORED_INPUTS:
            loads[net].append(inst)
pin_nets = defaultdict(list)
for net, connections in nets.items():
    for inst, pin in connections:
        if inst != "PIN" and pin in outputs[components[inst][0]]:
            pin_nets[inst].append(net)


def is_register(inst):
    master = components[inst][0]
    return bool(SEQUENTIAL.search(master) or CLOCK_GATE.search(master))


# buses reached from each net through logic, memoized
reached = {}


def reach(net):
    if net in reached:
        return reached[net]
    reached[net] = set()
    found = set()
    for inst in loads[net]:
        if is_register(inst):
            found.add(bus_of(inst))
        else:
            for output in pin_nets[inst]:
                found |= reach(output)
    reached[net] = found
    return found


sys.setrecursionlimit(100000)
links = defaultdict(int)
for inst in components:
    if not is_register(inst) or CLOCK_GATE.search(components[inst][0]):
        continue
    for net in pin_nets[inst]:
        for sink in reach(net):
            links[(bus_of(inst), sink)] += 1

# bus centres
places = defaultdict(list)
for inst, (master, x, y) in components.items():
    if is_register(inst):
        places[bus_of(inst)].append((x, y))
centre = {bus: (statistics.median(p[0] for p in points), statistics.median(p[1] for p in points)) for bus, points in places.items()}


def lane_of(bus):
    found = LANE.match(bus)
    return found[1] if found else None


def unit_of(bus):
    found = LANE.match(bus)
    if found:
        return f"lane {found[1]}"
    return bus.split(".")[0]


lanes = sorted({lane_of(bus) for bus in places if lane_of(bus) is not None})
if not lanes:
    fail("no lane registers")
for lane in lanes:
    bank = centre.get(f"g_lane[{lane}].u_lane.u_bank.u_macro")
    if bank is None:
        fail(f"lane {lane} has no bank")
    print(f"lane {lane}: bank centre at ({bank[0]:.0f}, {bank[1]:.0f}) um")
    print(f"  {'bits':>5s} {'um':>6s}  {'from':44s} {'to':44s}")
    rows = []
    narrow = defaultdict(lambda: [0, 0])
    for (source, sink), bits in links.items():
        if (lane_of(source) == lane) == (lane_of(sink) == lane):
            continue
        a, b = centre[source], centre[sink]
        distance = abs(a[0] - b[0]) + abs(a[1] - b[1])
        if bits >= arguments.min_bits:
            rows.append((bits, distance, source, sink))
        else:
            key = (unit_of(source), unit_of(sink))
            narrow[key][0] += bits
            narrow[key][1] += 1
    for bits, distance, source, sink in sorted(rows, key=lambda row: -row[0] * row[1]):
        print(f"  {bits:5d} {distance:6.0f}  {source:44s} {sink:44s}")
    for (source, sink), (bits, count) in sorted(narrow.items()):
        print(f"  {bits:5d} {'':6s}  {source + ' (' + str(count) + ' narrow links)':44s} {sink:44s}")
    print("  lane register buses, centre and distance to the bank centre:")
    for bus in sorted(bus for bus in places if lane_of(bus) == lane):
        x, y = centre[bus]
        print(f"    {len(places[bus]):5d} ({x:5.0f}, {y:5.0f}) {abs(x - bank[0]) + abs(y - bank[1]):6.0f}  {bus}")
    print()
