import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("lane 0", "#1f5fbf", ["g_lane[0].u_lane"]),
    ("lane 1", "#6fb6f0", ["g_lane[1].u_lane"]),
    ("boundary cell", "#d62728", ["u_boundary"]),
    ("basis generator", "#ff9f1c", ["u_basis"]),
    ("binning", "#2ca02c", ["u_binning"]),
    ("capture", "#9467bd", ["u_capture"]),
    ("sequencer", "#e377c2", ["u_sequencer", "u_coef_port", "u_core_reset"]),
    ("ring, registers", "#a6a61e", ["u_registers", "u_ring_node", "u_ring_reset"]),
]
NEUTRAL = "#c4c4c4"
INK = "#202020"
CLOCK = "#000000"
TREE = "#505050"
SPARE = "#5c3300"

SRAMS = [
    (r"g_lane\[(\d+)\]\.u_lane\.u_bank\.u_macro", "lane {} bank"),
    (r"u_binning\.u_bin_memory\.u_macro", "bin memory"),
    (r"u_capture\.u_ref_buffer\.u_macro", "ref buffer"),
    (r"u_capture\.u_obs_buffer\.u_macro", "obs buffer"),
]

PIN_GROUPS = [
    ("ref in", r"ref_"),
    ("coef out", r"coef_"),
    ("obs in", r"obs_"),
    ("ring in", r"ring_in_"),
    ("ring out", r"ring_out_"),
    (None, r"ring_clk$"),
    ("scan", r"scan_|test_mode$|\w+_rst_n$"),
    ("core_clk", r"core_clk$"),
]

SPARE_CELL = re.compile(r"spare_(\d+)_")
FLOW_ADDED = re.compile(r"(rebuffer|fanout|hold|input|output|load_slew|max_cap|core_clk_trunk)\d+|clkbuf_.+")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")
SCAN_AND_CLOCK_PINS = {"SCD", "SCE", "CLK", "RESET_B", "GATE"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=720)
parser.add_argument("--mark", help="file of instance names, one a line, drawn as framed squares over the cells")
parser.add_argument("--mark-label", default="marked cells", help="legend entry of the marked cells")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"layout picture: {message}")


for path in [arguments.def_file] + arguments.lef:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# cell sizes and output pins
sizes = {}
outputs = defaultdict(set)
blocks = set()
for path in arguments.lef:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)

# placed design
die = None
components = {}
pins = {}
nets = {}
clock_routes = {}
point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
with open(arguments.def_file) as def_file:
    section = None
    statement = ""
    for line in def_file:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                die = db.DBox(values[0] * scale, values[1] * scale, values[2] * scale, values[3] * scale)
            elif text.split(" ")[0] in ("COMPONENTS", "PINS", "NETS"):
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
            if found:
                components[name] = (words[2], int(found[1]) * scale, int(found[2]) * scale, found[3])
        elif section == "PINS":
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if found and "+ SPECIAL" not in statement:
                pins[name] = db.DPoint(int(found[1]) * scale, int(found[2]) * scale)
        else:
            head = statement.split(" + ")[0]
            connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            nets[name] = [(inst, pin) for inst, pin in connections if inst == "PIN" or inst in components]
            if "+ USE CLOCK" in statement:
                wires = []
                for element in re.split(r"\+ ROUTED |NEW ", statement)[1:]:
                    element = element.split("RECT")[0]
                    path = []
                    for x, y in point.findall(element):
                        last = path[-1] if path else None
                        path.append(db.DPoint(last.x if x == "*" else int(x) * scale, last.y if y == "*" else int(y) * scale))
                    if len(path) > 1:
                        wires.append(path)
                clock_routes[name] = wires
        statement = ""

if die is None or not components or not nets:
    fail("the DEF holds no die area, components or nets")

# nets of every component pin
pin_nets = defaultdict(dict)
for net, connections in nets.items():
    for inst, pin in connections:
        pin_nets[inst][pin] = net

# units by name, with the spare cells left out
units = {}
for inst in components:
    if SPARE_CELL.match(inst):
        continue
    for index, (label, color, prefixes) in enumerate(UNITS):
        if any(inst.startswith(prefix + ".") for prefix in prefixes):
            units[inst] = index
for index, (label, color, prefixes) in enumerate(UNITS):
    if index not in units.values():
        fail(f"no cells of unit {label}")

# synthesis names only the registers after their unit, so every other cell takes the unit that most of its
# neighbours on the signal nets already have, spreading out from the registers
neighbours = defaultdict(set)
for net, connections in nets.items():
    members = [inst for inst, pin in connections
               if inst != "PIN" and pin not in SCAN_AND_CLOCK_PINS and not SPARE_CELL.match(inst)]
    if len(members) <= 16:
        for inst in members:
            neighbours[inst].update(members)
frontier = set(units)
while frontier:
    candidates = {other for inst in frontier for other in neighbours[inst] if other not in units}
    assigned = {}
    for inst in candidates:
        votes = Counter(units[other] for other in neighbours[inst] if other in units)
        assigned[inst] = votes.most_common(1)[0][0]
    units.update(assigned)
    frontier = set(assigned)

# core_clk tree from its port through buffers and inverters, as far as the clock gates
def buffers_on(net):
    return [inst for inst, pin in nets[net]
            if inst != "PIN" and BUFFER.match(components[inst][0]) and pin not in outputs[components[inst][0]]]


def sinks_on(net):
    return [inst for inst, pin in nets[net] if inst != "PIN" and pin not in outputs[components[inst][0]]]


port_nets = [net for net, connections in nets.items() if ("PIN", "core_clk") in connections]
if not port_nets:
    fail("no net on the core_clk port")
tree = [port_nets[0]]
for net in tree:
    for inst in buffers_on(net):
        for output in outputs[components[inst][0]]:
            driven = pin_nets[inst].get(output)
            if driven and driven not in tree:
                tree.append(driven)

# the trunk ends at the first net that fans out
trunk = [port_nets[0]]
while len(sinks_on(trunk[-1])) == 1 and buffers_on(trunk[-1]):
    buffer = buffers_on(trunk[-1])[0]
    trunk.append(pin_nets[buffer][next(iter(outputs[components[buffer][0]]))])
trunk = trunk[:-1]
trunk_buffers = [inst for net in trunk for inst in sinks_on(net)]
branches = [net for net in tree if net not in trunk and buffers_on(net)]
if not trunk_buffers or not branches:
    fail(f"no clock trunk or tree from core_clk ({len(trunk)} trunk nets, {len(branches)} branch nets)")
for net in trunk + branches:
    if not clock_routes.get(net):
        fail(f"clock net {net} has no routing")

# picture frame in micrometres, with room for pin labels around the die and the legend below it
margin_px = 38
top_px = 22
spare_clusters = defaultdict(list)
for inst, (master, x, y, orientation) in components.items():
    spare = SPARE_CELL.match(inst)
    if spare:
        width, height = sizes.get(master, (0.0, 0.0))
        spare_clusters[spare.group(1)].append((x + width / 2, y + height / 2))
legend_rows = 5 if arguments.mark or spare_clusters else 4
row_px = 22
um_per_px = die.width() / (arguments.width - 2 * margin_px)
height_px = int(math.ceil(die.height() / um_per_px + top_px + margin_px + legend_rows * row_px + 6))
frame = db.DBox(die.left - margin_px * um_per_px, die.top - (height_px - top_px) * um_per_px,
                die.right + margin_px * um_per_px, die.top + top_px * um_per_px)
text_height = 15 * um_per_px

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
cellview = view.cellview(view.create_layout(False))
layout = cellview.layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
cellview.cell = top
generator = db.TextGenerator.default_generator()
styles = []


def layer(fill, frame_color=None, line_px=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame_color or fill, line_px))
    return index


def write(index, string, x, y, size=text_height, rotate=False, centre=False, right=False):
    region = generator.text(string, layout.dbu, size / generator.dheight())
    box = region.bbox()
    shift_x = -box.width() / 2 if centre else -box.width() if right else 0
    if rotate:
        region.transform(db.ICplxTrans(1, 90, False, 0, 0))
        region.move(int(x / layout.dbu), int(y / layout.dbu + shift_x))
    else:
        region.move(int(x / layout.dbu + shift_x), int(y / layout.dbu))
    top.shapes(index).insert(region)


def wire(index, paths, width_px):
    for path in paths:
        top.shapes(index).insert(db.DPath(path, width_px * um_per_px))


# cells
neutral_layer = layer(NEUTRAL)
unit_layers = [layer(color) for label, color, prefixes in UNITS]
srams = []
coloured = 0
for inst, (master, x, y, orientation) in components.items():
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if master in blocks:
        srams.append((inst, box))
    elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") or SPARE_CELL.match(inst):
        continue
    elif FLOW_ADDED.fullmatch(inst) or master.startswith("sg13g2_tie") or inst not in units:
        top.shapes(neutral_layer).insert(box)
    else:
        top.shapes(unit_layers[units[inst]]).insert(box)
        coloured += 1

# cells merged and widened by a quarter pixel, so that the rows do not show as stripes
for index in [neutral_layer] + unit_layers:
    region = db.Region(top.shapes(index)).sized(int(0.25 * um_per_px / layout.dbu))
    top.shapes(index).clear()
    top.shapes(index).insert(region)

# memories
if not srams:
    fail("no SRAM in the design")
sram_layer = layer("#ffffff", INK, 2)
label_layer = layer(INK)
for inst, box in srams:
    for pattern, label in SRAMS:
        found = re.fullmatch(pattern, inst)
        if found:
            break
    else:
        fail(f"no label for SRAM {inst}")
    top.shapes(sram_layer).insert(box)
    write(label_layer, label.format(*found.groups()), box.center().x, box.center().y - text_height / 2, centre=True)

# clock tree and trunk
branch_layer = layer(TREE)
for net in branches:
    wire(branch_layer, clock_routes[net], 1)
trunk_layer = layer(CLOCK)
for net in trunk:
    wire(trunk_layer, clock_routes[net], 3)
for inst in trunk_buffers:
    centre = db.DPoint(components[inst][1], components[inst][2])
    top.shapes(trunk_layer).insert(db.DBox(centre, centre).enlarged(4 * um_per_px, 4 * um_per_px))

# die and pins
die_layer = layer(None, INK, 1)
top.shapes(die_layer).insert(die)
pin_layer = layer(INK)
groups = defaultdict(list)
for name, location in pins.items():
    for label, pattern in PIN_GROUPS:
        if re.match(pattern, name):
            groups[label].append(location)
            break
    else:
        fail(f"pin {name} belongs to no group")
mark = 12 * um_per_px
gap = 5 * um_per_px
half = 0.5 * um_per_px
for label, locations in groups.items():
    index = trunk_layer if label in (None, "core_clk") else pin_layer
    sides = Counter()
    for location in locations:
        side = min([(location.x - die.left, "west"), (die.right - location.x, "east"),
                    (location.y - die.bottom, "south"), (die.top - location.y, "north")])[1]
        sides[side] += 1
        if side == "west":
            tick = db.DBox(die.left - mark, location.y - half, die.left, location.y + half)
        elif side == "east":
            tick = db.DBox(die.right, location.y - half, die.right + mark, location.y + half)
        elif side == "south":
            tick = db.DBox(location.x - half, die.bottom - mark, location.x + half, die.bottom)
        else:
            tick = db.DBox(location.x - half, die.top, location.x + half, die.top + mark)
        top.shapes(index).insert(tick)
    if label is None:
        continue
    side = sides.most_common(1)[0][0]
    middle_x = sum(location.x for location in locations) / len(locations)
    middle_y = sum(location.y for location in locations) / len(locations)
    if side == "west":
        write(label_layer, label, die.left - mark - gap, middle_y, rotate=True, centre=True)
    elif side == "east":
        write(label_layer, label, die.right + mark + gap + text_height, middle_y, rotate=True, centre=True)
    elif side == "south":
        write(label_layer, label, middle_x, die.bottom - mark - gap - text_height, centre=True)
    else:
        left = min(location.x for location in locations)
        write(label_layer, label, left - gap, die.top + 3 * um_per_px, right=True)

# spare clusters as small dark squares
spare_layer = layer(SPARE)
for number, centres in spare_clusters.items():
    centre = db.DPoint(sum(x for x, y in centres) / len(centres), sum(y for x, y in centres) / len(centres))
    top.shapes(spare_layer).insert(db.DBox(centre, centre).enlarged(3 * um_per_px, 3 * um_per_px))

# marked cells, such as an ECO's, as squares framed in a colour of their own
marked = []
if arguments.mark:
    with open(arguments.mark) as source:
        marked = [line.strip().replace("\\", "") for line in source if line.strip()]
    missing = [inst for inst in marked if inst not in components]
    if not marked or missing:
        fail(f"marked cells not in the layout: {missing[:5] or 'none given'}")
    mark_layer = layer(None, "#ff00ff", 2)
    for inst in marked:
        centre = db.DPoint(components[inst][1], components[inst][2])
        top.shapes(mark_layer).insert(db.DBox(centre, centre).enlarged(6 * um_per_px, 6 * um_per_px))

# legend in columns
swatch = 14 * um_per_px
column = die.width() / 3
legend = [(index, label, None) for index, (label, color, prefixes) in zip(unit_layers, UNITS)]
legend += [(neutral_layer, "other cells", None), (sram_layer, "SRAM", None),
           (trunk_layer, "clock trunk", 3), (branch_layer, "clock tree", 1)]
if spare_clusters:
    legend.append((spare_layer, "spare cells", None))
if marked:
    legend.append((mark_layer, arguments.mark_label, None))
for number, (index, label, width_px) in enumerate(legend):
    x = die.left + (number // legend_rows) * column
    y = die.bottom - (margin_px + (number % legend_rows + 1) * row_px) * um_per_px
    if width_px:
        wire(index, [[db.DPoint(x, y + swatch / 2), db.DPoint(x + swatch, y + swatch / 2)]], width_px)
    else:
        top.shapes(index).insert(db.DBox(x, y, x + swatch, y + swatch))
    write(label_layer, label, x + swatch + 6 * um_per_px, y + (swatch - text_height) / 2)

for index, fill, frame_color, line_px in styles:
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    if fill:
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
    else:
        properties.dither_pattern = 1
    properties.frame_color = int(frame_color[1:], 16)
    properties.width = line_px
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.save_image_with_options(arguments.out, arguments.width, height_px, 0, 2, 0, frame, False)
if not os.path.isfile(arguments.out):
    fail(f"{arguments.out} was not written")
print(f"layout picture: {len(srams)} SRAMs, {coloured} cells in {len(UNITS)} units, {len(trunk_buffers)} trunk buffers, "
      f"{len(branches)} tree nets, {len(pins)} pins, {len(spare_clusters)} spare clusters, {len(marked)} marked cells, "
      f"{arguments.width} x {height_px} px")
