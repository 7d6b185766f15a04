#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tempfile
from collections import Counter, defaultdict

ROLES = {
    "inv0": "sg13g2_inv_2", "inv1": "sg13g2_inv_2",
    "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1", "nand3": "sg13g2_nand3_1",
    "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1", "nor3": "sg13g2_nor3_1",
    "aoi21": "sg13g2_a21oi_1", "aoi22": "sg13g2_a22oi_1", "oai21": "sg13g2_o21ai_1",
    "xor": "sg13g2_xor2_1", "xnor": "sg13g2_xnor2_1",
    "mux0": "sg13g2_mux2_1", "mux1": "sg13g2_mux2_1", "buf": "sg13g2_buf_4",
    "flop0": "sg13g2_sdfrbpq_1", "flop1": "sg13g2_sdfrbpq_1", "flop2": "sg13g2_sdfrbpq_1",
    "gate": "sg13g2_slgcp_1",
}
TIE_LOW_ROLES = {f"tielo{index}": "sg13g2_tielo" for index in range(7)}
TIE_HIGH_ROLES = {"tiehi": "sg13g2_tiehi"}
ALL_ROLES = {**ROLES, **TIE_LOW_ROLES, **TIE_HIGH_ROLES}
FLOP_ROLES = ("flop0", "flop1", "flop2")
LOGIC_ROLES = tuple(role for role in ROLES if role not in FLOP_ROLES and role != "gate")

UNITS = [
    ("lane 0", ("g_lane[0].u_lane.",)),
    ("lane 1", ("g_lane[1].u_lane.",)),
    ("boundary cell", ("u_boundary.",)),
    ("basis generator", ("u_basis.",)),
    ("binning", ("u_binning.",)),
    ("capture", ("u_capture.",)),
    ("sequencer", ("u_sequencer.", "u_coef_port.", "u_core_reset.")),
    ("ring", ("u_registers.", "u_ring_node.", "u_ring_reset.")),
]
RULES = ("cells", "ties", "outputs", "regions", "share", "flop reach", "logic reach")

SPARE_NAME = re.compile(r"spare_(\d{2,})_(\w+)")
REGISTER_MASTER = re.compile(r"sg13g2_s?dfr")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LEF = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_LEFS = sorted(glob.glob(os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")))


class Failure(Exception):
    pass


class Macro:
    def __init__(self):
        self.size = None
        self.block = False
        self.inputs = set()
        self.outputs = set()


class Cell:
    def __init__(self, name, master, x, y, orientation):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation
        self.centre = None


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Failure(f"{path}: {error}")
        macro = pin = None
        direction = use = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = macros.setdefault(words[1], Macro())
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                macro = pin = None
            elif words[0] == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1:2] == ["BLOCK"]:
                macro.block = True
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and words[1:] == [pin]:
                if use not in ("POWER", "GROUND"):
                    if direction == "INPUT":
                        macro.inputs.add(pin)
                    elif direction == "OUTPUT":
                        macro.outputs.add(pin)
                pin = None
    if not macros:
        raise Failure(f"{' '.join(paths)}: no MACRO")
    return macros


def read_def(path):
    try:
        with open(path) as handle:
            return parse_def(handle, path)
    except OSError as error:
        raise Failure(f"{path}: {error}")
    except (ValueError, IndexError) as error:
        raise Failure(f"{path}: not understood ({error})")


def parse_def(handle, path):
    units = None
    declared = {}
    components = {}
    nets = {}
    section = None
    statement = ""
    head = None
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if section is None:
            words = text.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if text == f"END {section}":
            if statement or head is not None:
                raise Failure(f"{path}:{number}: {section} ends inside a statement")
            section = None
            continue

        # components: one statement up to its semicolon
        if section == "COMPONENTS":
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise Failure(f"{path}:{number}: component not understood: {' '.join(words[:6])}")
            name = words[1].replace("\\", "")
            placement = PLACEMENT.search(statement)
            if placement:
                cell = Cell(name, words[2], int(placement.group(2)), int(placement.group(3)), placement.group(4))
            else:
                cell = Cell(name, words[2], None, None, None)
            components[name] = cell
            statement = ""
            continue

        # nets: the connections come before the first property, and routing lines are skipped
        if head is None:
            if not text.startswith("- "):
                raise Failure(f"{path}:{number}: net not understood: {text[:60]}")
            head = ""
            open_head = True
        if open_head:
            part = re.split(r"[+;]", text, maxsplit=1)[0]
            head += " " + part
            open_head = part == text
        if text.endswith(";"):
            words = head.split()
            connections = [(instance.replace("\\", ""), pin.replace("\\", ""))
                           for instance, pin in CONNECTION.findall(" ".join(words[2:]))]
            nets[words[1].replace("\\", "")] = connections
            head = None
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            raise Failure(f"{path}: no {section} section")
        if len(found) != declared[section]:
            raise Failure(f"{path}: {len(found)} {section.lower()} read, {declared[section]} declared")
    for cell in components.values():
        if cell.x is not None:
            cell.x /= units
            cell.y /= units
    return components, nets


USED_COLUMNS = ["change", "spare", "master", "pin", "net"]


class Use:
    def __init__(self, change, master):
        self.change = change
        self.master = master
        self.pins = {}


# the change list writes net names without DEF escapes, and the DEF reader drops them too
def read_used(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    uses = {}
    faults = []
    header = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip().replace("\\", "") for field in line.split("\t")]
        if not header:
            if fields != USED_COLUMNS:
                raise Failure(f"{path}:{number}: header is not {' '.join(USED_COLUMNS)} (tab-separated)")
            header = True
            continue
        if len(fields) != len(USED_COLUMNS) or not all(fields):
            raise Failure(f"{path}:{number}: not five tab-separated fields: {line.strip()[:80]}")
        change, spare, master, pin, net = fields
        use = uses.setdefault(spare, Use(change, master))
        if (use.change, use.master) != (change, master):
            faults.append(f"{spare} is listed as {use.change} {use.master} and as {change} {master}")
        if use.pins.setdefault(pin, net) != net:
            faults.append(f"{spare} {pin} is listed on both {use.pins[pin]} and {net}")
    if not header:
        raise Failure(f"{path}: no header line")
    if not uses:
        raise Failure(f"{path}: no used spare listed")
    return uses, faults


class Design:
    def __init__(self, def_path, lef_paths, radius):
        self.macros = read_lef(lef_paths)
        self.components, self.nets = read_def(def_path)
        for cell in self.components.values():
            macro = self.macros.get(cell.master)
            if macro is None or macro.size is None:
                raise Failure(f"no LEF size for {cell.master} ({cell.name})")
            if cell.x is not None:
                width, height = macro.size
                if cell.orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cell.centre = (cell.x + width / 2, cell.y + height / 2)
        self.net_of = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.net_of[instance, pin] = net
        self.spares = {name: cell for name, cell in self.components.items() if name.startswith("spare_")}
        self.clusters = defaultdict(dict)
        self.misnamed = []
        for name, cell in sorted(self.spares.items()):
            found = SPARE_NAME.fullmatch(name)
            if found and found.group(2) in ALL_ROLES:
                self.clusters[found.group(1)][found.group(2)] = cell
            else:
                self.misnamed.append(name)
        self.regions = self.assign_regions(radius)

    def standard(self, cell):
        return not self.macros[cell.master].block and not FILL_MASTER.match(cell.master)

    def unit_of(self, name):
        for label, prefixes in UNITS:
            if name.startswith(prefixes):
                return label
        return None

    def registers(self):
        return [cell for name, cell in self.components.items()
                if REGISTER_MASTER.match(cell.master) and not name.startswith("spare_")]

    def cluster_centre(self, cells):
        placed = [cell.centre for cell in cells if cell.centre]
        if not placed:
            return None
        return (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))

    # each cluster goes to the unit with the most registers within the radius, and a tie to the
    # earlier unit in the list
    def assign_regions(self, radius):
        registers = [(self.unit_of(cell.name), cell.centre) for cell in self.registers() if cell.centre]
        regions = {}
        for number, cells in self.clusters.items():
            centre = self.cluster_centre(cells.values())
            if centre is None:
                regions[number] = None
                continue
            votes = Counter(unit for unit, (x, y) in registers
                            if unit and abs(x - centre[0]) + abs(y - centre[1]) <= radius)
            ranked = sorted(votes.items(), key=lambda item: (-item[1], [label for label, _ in UNITS].index(item[0])))
            regions[number] = ranked[0][0] if ranked else None
        return regions


class Nearest:
    def __init__(self, cells, step=50.0):
        self.step = step
        self.buckets = defaultdict(list)
        for cell in cells:
            x, y = cell.centre
            self.buckets[int(x // step), int(y // step)].append(cell)
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    # after ring r of buckets is searched, every cell not yet seen lies at least r steps away
    def find(self, x, y):
        column, row = int(x // self.step), int(y // self.step)
        best = None
        ring = 0
        left, right, bottom, top = self.bounds
        last = max(abs(column - left), abs(column - right), abs(row - bottom), abs(row - top))
        while ring <= last:
            for i in range(column - ring, column + ring + 1):
                for j in (range(row - ring, row + ring + 1) if abs(i - column) == ring
                          else (row - ring, row + ring)):
                    for cell in self.buckets.get((i, j), ()):
                        distance = abs(cell.centre[0] - x) + abs(cell.centre[1] - y)
                        if best is None or distance < best[0]:
                            best = (distance, cell)
            if best is not None and best[0] <= ring * self.step:
                break
            ring += 1
        return best


def farthest(sources, targets):
    if not targets:
        return None
    index = Nearest(targets)
    worst = None
    for cell in sources:
        distance, target = index.find(*cell.centre)
        if worst is None or distance > worst[0]:
            worst = (distance, cell.name, target.name)
    return worst


def check(design, limits, uses=None, use_faults=()):
    problems = defaultdict(list)
    lines = []
    clusters = design.clusters
    uses = uses or {}
    listed = {(spare, pin): net for spare, use in uses.items() for pin, net in use.pins.items()}
    rules = ("used",) + RULES if uses else RULES

    # used spares against their change list
    problems["used"] += use_faults
    for spare, use in sorted(uses.items()):
        cell = design.spares.get(spare)
        if cell is None:
            problems["used"].append(f"{spare} of {use.change} is not a spare cell of the layout")
            continue
        if cell.master != use.master:
            problems["used"].append(f"{spare} is a {cell.master}, listed as {use.master}")
        macro = design.macros[cell.master]
        for pin, net in sorted(use.pins.items()):
            actual = design.net_of.get((spare, pin))
            if pin not in macro.inputs | macro.outputs:
                problems["used"].append(f"{spare} has no signal pin {pin}, listed on net {net}")
            elif actual is None:
                problems["used"].append(f"{spare} {pin} floats, listed on net {net}")
            elif actual != net:
                problems["used"].append(f"{spare} {pin} is on net {actual}, listed on net {net}")

    # names, masters, complete clusters and placement
    for name in design.misnamed:
        problems["cells"].append(f"{name} is not spare_NN_ROLE with a known role")
    for number, cells in sorted(clusters.items()):
        missing = [role for role in ALL_ROLES if role not in cells]
        if missing:
            problems["cells"].append(f"cluster {number} lacks {', '.join(missing[:6])}")
        for role, cell in cells.items():
            if cell.master != ALL_ROLES[role]:
                problems["cells"].append(f"{cell.name} is a {cell.master}, not {ALL_ROLES[role]}")
            if cell.centre is None:
                problems["cells"].append(f"{cell.name} is not placed")
    if not clusters:
        problems["cells"].append("no spare cells in the layout")

    # every input not listed on a low tie of its own cluster, and each tie within the fanout limit
    inputs = 0
    for number, cells in sorted(clusters.items()):
        ties = {cell.name for role, cell in cells.items() if role in TIE_LOW_ROLES}
        spare_inputs = {(cell.name, pin) for role, cell in cells.items() if role in ROLES
                        for pin in design.macros[cell.master].inputs}
        for cell_name, pin in sorted(spare_inputs):
            if (cell_name, pin) in listed:
                continue
            inputs += 1
            net = design.net_of.get((cell_name, pin))
            if net is None:
                problems["ties"].append(f"{cell_name} {pin} floats")
                continue
            drivers = [instance for instance, other in design.nets[net] if instance in ties and other == "L_LO"]
            if len(drivers) != 1:
                problems["ties"].append(f"{cell_name} {pin} is on net {net}, not on a low tie of cluster {number}")
        for tie in sorted(ties):
            net = design.net_of.get((tie, "L_LO"))
            if net is None:
                continue
            loads = [(instance, pin) for instance, pin in design.nets[net] if (instance, pin) != (tie, "L_LO")]
            strangers = [f"{instance} {pin}" for instance, pin in loads if (instance, pin) not in spare_inputs]
            if strangers and (tie, "L_LO") not in listed:
                problems["ties"].append(f"{tie} drives {', '.join(strangers[:3])} outside its cluster's spare inputs")
            if len(loads) > limits.tie_fanout:
                problems["ties"].append(f"{tie} drives {len(loads)} pins, over {limits.tie_fanout}")

    # outputs not listed without loads, the low ties' excepted
    outputs = 0
    for number, cells in sorted(clusters.items()):
        for role, cell in cells.items():
            if role in TIE_LOW_ROLES:
                continue
            for pin in sorted(design.macros[cell.master].outputs):
                if (cell.name, pin) in listed:
                    continue
                outputs += 1
                net = design.net_of.get((cell.name, pin))
                if net is None:
                    continue
                others = [f"{instance} {other}" for instance, other in design.nets[net]
                          if (instance, other) != (cell.name, pin)]
                if others:
                    problems["outputs"].append(f"{cell.name} {pin} drives {', '.join(others[:3])}")

    # clusters by region, and those still holding unused spares
    counts = Counter(design.regions.values())
    spare_logic = Counter()
    reserve_counts = Counter()
    reserve_logic = Counter()
    for number, cells in clusters.items():
        spare_logic[design.regions[number]] += sum(1 for role in cells if role in ROLES)
        remaining = sum(1 for role, cell in cells.items() if role in ROLES and cell.name not in uses)
        reserve_logic[design.regions[number]] += remaining
        reserve_counts[design.regions[number]] += 1 if remaining else 0
    for label, _ in UNITS:
        if not counts[label]:
            problems["regions"].append(f"no cluster in region {label}")
        elif uses and not reserve_counts[label]:
            problems["regions"].append(f"no unused spare left in region {label}")

    # share of the placed cells without spares and fill
    base = [cell for name, cell in design.components.items()
            if cell.centre and design.standard(cell) and not name.startswith("spare_")]
    spare_cells = sum(spare_logic.values())
    share = 100.0 * spare_cells / len(base) if base else 0.0
    if not limits.share[0] <= share <= limits.share[1]:
        problems["share"].append(f"{spare_cells} spare cells are {share:.2f}% of {len(base)} placed cells,"
                                 f" outside {limits.share[0]:g}% to {limits.share[1]:g}%")
    reserve_cells = sum(reserve_logic.values())
    reserve_share = 100.0 * reserve_cells / len(base) if base else 0.0

    # reach of the spare flops and logic cells, with used spares counted as the design's cells
    placed_spares = [cell for cells in clusters.values() for cell in cells.values() if cell.centre]
    flops = [cell for cell in placed_spares if SPARE_NAME.fullmatch(cell.name).group(2) in FLOP_ROLES]
    logic = [cell for cell in placed_spares if SPARE_NAME.fullmatch(cell.name).group(2) in LOGIC_ROLES]
    registers = [cell for cell in design.registers() if cell.centre]
    reaches = (("flop reach", farthest(registers, flops), limits.flop_reach),
               ("logic reach", farthest(base, logic), limits.logic_reach))
    if uses:
        taken = [cell for cell in placed_spares if cell.name in uses]
        reaches_all = reaches
        reaches = (("flop reach", farthest(registers + [cell for cell in taken if REGISTER_MASTER.match(cell.master)],
                                           [cell for cell in flops if cell.name not in uses]), limits.flop_reach),
                   ("logic reach", farthest(base + [cell for cell in taken if design.standard(cell)],
                                            [cell for cell in logic if cell.name not in uses]), limits.logic_reach))
    for rule, reach, bar in reaches:
        if reach is None:
            problems[rule].append("no placed spare cell of the kind")
        elif reach[0] > bar:
            problems[rule].append(f"{reach[0]:.1f} um from {reach[1]} to {reach[2]}, over {bar:g} um")

    # report
    if uses:
        lines.append(f"{'':<16} {'all spares':>15}   {'unused':>15}")
        lines.append(f"{'region':<16} {'clusters':>8} {'cells':>6}   {'clusters':>8} {'cells':>6}")
        for label in [label for label, _ in UNITS] + [None]:
            if label is None and not counts[None]:
                continue
            lines.append(f"{label or 'none':<16} {counts[label]:>8} {spare_logic[label]:>6}"
                         f"   {reserve_counts[label]:>8} {reserve_logic[label]:>6}")
        lines.append(f"{'total':<16} {len(clusters):>8} {spare_cells:>6}   {sum(reserve_counts.values()):>8}"
                     f" {reserve_cells:>6}")
        lines.append(f"share: all {spare_cells} spare cells are {share:.2f}% of {len(base)} placed cells without spares"
                     f" and fill (bar {limits.share[0]:g}% to {limits.share[1]:g}%), the {reserve_cells} unused"
                     f" {reserve_share:.2f}%")
        lines.append("")
        changes = sorted({use.change for use in uses.values()})
        lines.append(f"used: {len(uses)} spares with {len(listed)} pins listed, in {len(changes)}"
                     f" change{'' if len(changes) == 1 else 's'}")
        lines.append(f"  {'change':<24} {'spare':<18} {'master':<18} {'x_um':>9} {'y_um':>9} orientation")
        for spare, use in sorted(uses.items(), key=lambda item: (item[1].change, item[0])):
            cell = design.spares.get(spare)
            place = (f"{cell.x:>9.3f} {cell.y:>9.3f} {cell.orientation}" if cell and cell.x is not None
                     else "not placed" if cell else "not in the layout")
            lines.append(f"  {use.change:<24} {spare:<18} {use.master:<18} {place}")
    else:
        lines.append(f"{'region':<16} {'clusters':>8} {'cells':>6}")
        for label in [label for label, _ in UNITS] + [None]:
            if label is None and not counts[None]:
                continue
            lines.append(f"{label or 'none':<16} {counts[label]:>8} {spare_logic[label]:>6}")
        lines.append(f"{'total':<16} {len(clusters):>8} {spare_cells:>6}  {share:.2f}% of {len(base)} placed cells"
                     f" without spares and fill (bar {limits.share[0]:g}% to {limits.share[1]:g}%)")
    lines.append("")
    ties = sum(1 for cells in clusters.values() for role in cells if role in TIE_LOW_ROLES or role in TIE_HIGH_ROLES)
    lines.append(f"cells: {len(design.spares)} spares in {len(clusters)} clusters, {ties} of them ties")
    unlisted = " not listed as used" if uses else ""
    if problems["ties"]:
        lines.append(f"ties: {len(problems['ties'])} faults among {inputs} spare inputs{unlisted} and their ties")
    else:
        lines.append(f"ties: {inputs} spare inputs{unlisted}, each on a low tie of its own cluster with at most"
                     f" {limits.tie_fanout} pins a tie")
    lines.append(f"outputs: {outputs} spare outputs{unlisted}, {len(problems['outputs'])} of them loaded")
    if uses:
        lines.append(f"reach is measured to the unused spares only, and the {len(uses)} used spares count"
                     f" among the registers and cells")
    for index, (rule, reach, bar) in enumerate(reaches):
        if reach:
            line = f"{rule}: {reach[0]:.1f} um from {reach[1]} to {reach[2]} (bar {bar:g} um)"
            if uses and reaches_all[index][1]:
                line += f", {reaches_all[index][1][0]:.1f} um with every spare"
            lines.append(line)
    lines.append("")
    missed = [rule for rule in rules if problems[rule]]
    faults = []
    for rule in missed:
        faults += [f"{rule}: {problem}" for problem in problems[rule][:10]]
        if len(problems[rule]) > 10:
            faults.append(f"{rule}: {len(problems[rule]) - 10} more")
    if missed:
        faults.append(f"spare cells: FAIL, {len(missed)} of {len(rules)} rules missed ({', '.join(missed)})")
    else:
        faults.append("spare cells: PASS")
    return lines + faults, missed, faults


class Limits:
    def __init__(self, share=(1.0, 2.0), flop_reach=250.0, logic_reach=250.0, radius=100.0, tie_fanout=8):
        self.share = share
        self.flop_reach = flop_reach
        self.logic_reach = logic_reach
        self.radius = radius
        self.tie_fanout = tie_fanout


def run(def_path, lef_paths, limits, out=None, verbose=True, used_path=None):
    try:
        uses, use_faults = read_used(used_path) if used_path else (None, ())
        design = Design(def_path, lef_paths, limits.radius)
        lines, missed, faults = check(design, limits, uses, use_faults)
        title = f"spare cells on {def_path}" + (f" with the used spares of {used_path}" if used_path else "")
        lines = [title, ""] + lines
    except Failure as error:
        lines, missed = [f"spare cells: FAIL, cannot run: {error}"], None
        faults = lines
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    print("\n".join(lines if verbose else faults))
    return missed


# a 600 x 300 um core in eight 150 um tiles, one unit each, with registers and logic on a grid and a
# spare cluster at each tile's centre
def selftest_design(inputs, move_capture=False, float_pin=False, overload_tie=False, tie_to_logic=False,
                    load_output=False, wrong_master=False, uses=(), float_used_input=False):
    tile = 150.0
    components = []
    nets = []
    listed = {(spare, pin) for _, spare, _, pin, _ in uses}
    used_cells = {spare for _, spare, _, _, _ in uses}
    for index, (label, prefixes) in enumerate(UNITS):
        left, bottom = (index % 4) * tile, (index // 4) * tile
        prefix = prefixes[0].replace("[", "\\[").replace("]", "\\]")
        for row in range(36):
            for column in range(37):
                x = left + 3.0 + column * 4.0
                y = bottom + 3.0 + row * 4.0
                if (row + column) % 30 == 0:
                    name, master = f"{prefix}word_q\\[{row}_{column}\\]$_DFF_P_", "sg13g2_sdfrbpq_1"
                else:
                    name, master = f"_{index}_{row}_{column}_", "sg13g2_nand2_1"
                components.append((name, master, x, y))
        centre_x, centre_y = left + tile / 2, bottom + tile / 2
        if move_capture and label == "capture":
            centre_x = left + tile + 15.0
        masters = dict(ALL_ROLES)
        if wrong_master and index == 0:
            masters["nand3"] = "sg13g2_nand2_1"
        for position, (role, master) in enumerate(masters.items()):
            components.append((f"spare_{index:02d}_{role}", master,
                               centre_x - 20.0 + (position % 7) * 6.0, centre_y - 8.0 + (position // 7) * 3.78))

        # tie nets and a net on one spare output
        pins = [(f"spare_{index:02d}_{role}", pin) for role in ROLES for pin in sorted(inputs[masters[role]])]
        pins = [entry for entry in pins if entry not in listed]
        if float_used_input:
            floating = next((entry for entry in pins if entry[0] in used_cells), None)
            pins = [entry for entry in pins if entry != floating]
        if float_pin and index == 2:
            pins = pins[1:]
        groups = [pins[start:start + 8] for start in range(0, len(pins), 8)]
        if overload_tie and index == 3:
            groups[0].append(groups[1].pop())
        if tie_to_logic and index == 6:
            groups[-1].append((f"_{index}_2_2_", "B"))
        for number, group in enumerate(groups):
            connections = [(f"spare_{index:02d}_tielo{number}", "L_LO")] + group
            nets.append((f"spare_{index:02d}_low{number}", connections))
        loads = [(f"_{index}_1_1_", "A")] if load_output and index == 4 else []
        nets.append((f"spare_{index:02d}_inv0_y", [(f"spare_{index:02d}_inv0", "Y")] + loads))
        nets.append((f"n_{index}", [(f"_{index}_0_1_", "Y"), (f"_{index}_0_2_", "A")]))

    # nets of the used spares, on the design's nets or new ones
    for change, spare, master, pin, net in uses:
        named = [connections for name, connections in nets if name == net]
        if named:
            named[0].append((spare, pin))
        else:
            nets.append((net, [(spare, pin)]))

    lines = ["VERSION 5.8 ;", "DESIGN selftest ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 600000 300000 ) ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;"
              for name, master, x, y in components]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, connections in nets:
        escaped = [(instance.replace("[", "\\[").replace("]", "\\]"), pin) for instance, pin in connections]
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in escaped))
        lines += ["      + USE SIGNAL", "      + ROUTED Metal2 ( 1000 1000 ) ( * 2000 )",
                  "      NEW Metal1 ( 1000 1000 ) Via1_XY ;"]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# lane 1's farthest register is 136 um from a spare flop, 142 um with one of its cluster's flops used and
# 166 um with all three, so this bar fails only when used flops are taken out of the reserve
SELFTEST_REACH = 150.0

# a change in lane 1's cluster: a spare inverter on n_1 into a spare flop
SELFTEST_USES = [
    ("flag_fix", "spare_01_inv1", "sg13g2_inv_2", "A", "n_1"),
    ("flag_fix", "spare_01_inv1", "sg13g2_inv_2", "Y", "flag_fix_inverted"),
    ("flag_fix", "spare_01_flop0", "sg13g2_sdfrbpq_1", "D", "flag_fix_inverted"),
    ("flag_fix", "spare_01_flop0", "sg13g2_sdfrbpq_1", "Q", "flag_fix_q"),
]


def selftest(lef_paths):
    macros = read_lef(lef_paths)
    inputs = {master: macro.inputs for master, macro in macros.items()}
    uses = SELFTEST_USES
    all_flops = uses + [("flag_fix", f"spare_01_flop{number}", "sg13g2_sdfrbpq_1", pin, net)
                        for number in (1, 2) for pin, net in (("D", "flag_fix_inverted"), ("Q", f"flag_fix_q{number}"))]
    elsewhere = [(change, spare, master, pin, "n_2" if (spare, pin) == ("spare_01_inv1", "A") else net)
                 for change, spare, master, pin, net in uses]
    renamed = [(change, spare, "sg13g2_inv_1" if spare == "spare_01_inv1" else master, pin, net)
               for change, spare, master, pin, net in uses]
    unconnected = uses + [("flag_fix", "spare_01_flop1", "sg13g2_sdfrbpq_1", "Q", "flag_fix_spare")]
    absent = uses + [("flag_fix", "spare_12_flop0", "sg13g2_sdfrbpq_1", "D", "flag_fix_inverted")]
    cases = [
        ("good layout", {}, Limits(), [], None),
        ("a spare input that floats", {"float_pin": True}, Limits(), ["ties"], None),
        ("a region without a cluster", {"move_capture": True}, Limits(), ["regions"], None),
        ("a low tie on nine pins", {"overload_tie": True}, Limits(), ["ties"], None),
        ("a low tie that drives logic", {"tie_to_logic": True}, Limits(), ["ties"], None),
        ("a spare output that drives logic", {"load_output": True}, Limits(), ["outputs"], None),
        ("a spare of the wrong master", {"wrong_master": True}, Limits(), ["cells"], None),
        ("a share under the bar", {}, Limits(share=(2.0, 3.0)), ["share"], None),
        ("spare flops out of reach", {}, Limits(flop_reach=100.0), ["flop reach"], None),
        ("spare logic out of reach", {}, Limits(logic_reach=100.0), ["logic reach"], None),

        # the same layout after a change that takes spares into use
        ("used spares without their list", {"uses": uses}, Limits(), ["ties", "outputs"], None),
        ("used spares as listed", {"uses": uses}, Limits(flop_reach=SELFTEST_REACH), [], uses),
        ("a used pin on another net", {"uses": uses}, Limits(), ["used"], elsewhere),
        ("a used pin that floats", {"uses": uses}, Limits(), ["used"], unconnected),
        ("a used spare of another master", {"uses": uses}, Limits(), ["used"], renamed),
        ("a used spare not in the layout", {"uses": uses}, Limits(), ["used"], absent),
        ("an unlisted input of a used spare that floats", {"uses": uses, "float_used_input": True}, Limits(),
         ["ties"], uses),
        ("an unused spare's output that drives logic", {"uses": uses, "load_output": True}, Limits(),
         ["outputs"], uses),
        ("every spare flop of a cluster used", {"uses": all_flops}, Limits(flop_reach=SELFTEST_REACH),
         ["flop reach"], all_flops),
    ]
    failed = []
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "spares.def")
        used_path = os.path.join(folder, "used.tsv")
        for title, options, limits, expected, listed in cases:
            print(f"-- {title}")
            with open(path, "w") as handle:
                handle.write(selftest_design(inputs, **options))
            if listed is not None:
                with open(used_path, "w") as handle:
                    handle.write("\n".join("\t".join(row) for row in [USED_COLUMNS] + listed) + "\n")
            missed = run(path, lef_paths, limits, verbose=False, used_path=used_path if listed is not None else None)
            if missed != expected:
                failed.append(f"{title} missed {missed}, expected {expected}")

        # layouts and lists that cannot be read
        text = selftest_design(inputs)
        with open(used_path, "w") as handle:
            handle.write("\n".join(" ".join(row) for row in [USED_COLUMNS] + uses) + "\n")
        broken_cases = (("a used list that is not tab-separated", text),
                        ("a layout without nets", text.split("NETS ")[0] + "END DESIGN\n"),
                        ("a net cut short", text.replace(" ;\n    - n_0", "\n    - n_0", 1)),
                        ("a missing layout", None))
        for title, broken in broken_cases:
            print(f"-- {title}")
            if broken is None:
                os.remove(path)
            else:
                with open(path, "w") as handle:
                    handle.write(broken)
            list_path = used_path if title.startswith("a used list") else None
            if run(path, lef_paths, Limits(), verbose=False, used_path=list_path) is not None:
                failed.append(f"{title} was read")
    if failed:
        print("spare cells self-test: FAIL, " + "; ".join(failed))
        return False
    print(f"spare cells self-test: PASS, {len(cases) + len(broken_cases)} cases")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("report", nargs="?")
    parser.add_argument("--lef", nargs="+", default=[CELL_LEF] + SRAM_LEFS)
    parser.add_argument("--share", nargs=2, type=float, default=(1.0, 2.0), metavar=("MIN", "MAX"),
                        help="percent of the placed cells without spares and fill")
    parser.add_argument("--flop-reach", type=float, default=250.0)
    parser.add_argument("--logic-reach", type=float, default=250.0)
    parser.add_argument("--radius", type=float, default=100.0)
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--used", metavar="FILE", help="the ECO's list of used spares and their nets")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest(arguments.lef) else 1
    if not arguments.def_file:
        parser.error("a DEF is needed, or --selftest")
    limits = Limits(tuple(arguments.share), arguments.flop_reach, arguments.logic_reach, arguments.radius,
                    arguments.tie_fanout)
    return 0 if run(arguments.def_file, arguments.lef, limits, arguments.report, used_path=arguments.used) == [] else 1


if __name__ == "__main__":
    sys.exit(main())
