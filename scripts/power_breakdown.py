#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys
import tempfile
import time
from collections import Counter, defaultdict

CELL_LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib"

SHARES = ("clock buffers", "clock gates", "flops behind a gate", "flops on an ungated clock",
          "logic", "repair buffers", "SRAMs", "other")
SHORT = ("clk buf", "clk gate", "ff gated", "ff ungated", "logic", "repair", "SRAM", "other")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REPORT_TOLERANCE = 0.001

# a buffer, inverter or delay cell off the clock nets is a repair buffer unless synthesis named it
# (_N_ or hierarchical) or the timing repair rebuilt it as logic (remap*, gates of every kind)
SYNTHESIS_NAME = re.compile(r"_\d+_$|.*\.")
REMAP_NAME = re.compile(r"remap\d+$")
SCAN_OUT_GATE = re.compile(r"scan_out_gate_\d+$")
SPARE = "spare_"
GROUP = re.compile(r'\s*(cell|pin|bus|ff|latch|test_cell|statetable|pg_pin|bundle)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?([^";]*?)"?\s*;')
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Failure(Exception):
    pass


class Cell:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.functions = {}
        self.storage = False
        self.clock_gate = False

    def kind(self, name):
        if name.startswith("RM_IHPSG13_"):
            return "sram"
        if self.clock_gate:
            return "clock gate"
        if self.storage:
            return "register"
        if not self.outputs:
            return "passive"
        if len(self.outputs) == 1 and len(self.inputs) == 1:
            function = self.functions.get(next(iter(self.outputs)), "").replace(" ", "")
            source = next(iter(self.inputs))
            if function == source:
                return "buffer"
            if function in (f"!{source}", f"!({source})", f"(!{source})", f"{source}'", f"({source})'"):
                return "inverter"
        if not self.inputs and set(self.functions.values()) <= {"0", "1"}:
            return "tie"
        return "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"{path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        for line in text.splitlines():
            opens = line.count("{")
            group = GROUP.match(line)
            if group and opens:
                kind, name = group.groups()
                stack.append((kind, name.strip()))
                opens -= 1
                if kind == "cell" and len(stack) == 2:
                    cells[stack[1][1]] = Cell()
                elif kind in ("ff", "latch") and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]].storage = True
            stack.extend([("", "")] * opens)

            # pins and buses straight under a cell
            attribute = ATTRIBUTE.match(line)
            if attribute and len(stack) >= 2 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                key, value = attribute.groups()
                if key == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell.clock_gate = True
                elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                    pin = stack[2][1]
                    if key == "direction" and value == "output":
                        cell.outputs.add(pin)
                    elif key == "direction" and value == "input":
                        cell.inputs.add(pin)
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.add(pin)

            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    if not cells:
        raise Failure(f"{' '.join(paths)}: no Liberty cells")
    return cells


def plain(name):
    return name.replace("\\", "")


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    declared = {}
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error}")
    with handle:
        net = None
        header = None
        for line in handle:
            if section is None:
                words = line.split()
                if words[:1] and words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    if not words[1].isdigit():
                        raise Failure(f"{path}: cannot read '{line.strip()}'")
                    declared[section] = int(words[1])
                continue
            if line.startswith("END "):
                if header is not None:
                    nets[net] = CONNECTION.findall(header)
                    header = None
                section = None
                continue
            stripped = line.lstrip()
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    components[plain(words[1])] = words[2]
            elif section == "PINS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    ports[plain(words[1])] = direction.group(1) if direction else None
                elif "+ DIRECTION" in line and ports:
                    last = next(reversed(ports))
                    ports[last] = re.search(r"\+ DIRECTION (\w+)", line).group(1)
            elif section == "NETS":
                if stripped.startswith("- "):
                    if header is not None:
                        nets[net] = CONNECTION.findall(header)
                    words = stripped.split(None, 2)
                    net = plain(words[1])
                    rest = words[2] if len(words) > 2 else ""
                    header = re.split(r"\+|;", rest, maxsplit=1)[0]
                    if "+" in rest or ";" in rest:
                        nets[net] = CONNECTION.findall(header)
                        header = None
                elif header is not None:
                    if stripped.startswith("("):
                        header += " " + re.split(r"\+|;", stripped, maxsplit=1)[0]
                        if "+" in stripped or ";" in stripped:
                            nets[net] = CONNECTION.findall(header)
                            header = None
                    else:
                        nets[net] = CONNECTION.findall(header)
                        header = None
    for section, found in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if section not in declared:
            raise Failure(f"{path}: no {section} section")
        if len(found) != declared[section]:
            raise Failure(f"{path}: {len(found)} {section.lower()} read, {declared[section]} declared")
    if not components:
        raise Failure(f"{path}: no components")
    return components, ports, nets


def read_power(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    if not lines:
        raise Failure(f"{path}: empty file")
    if tuple(lines[0].split("\t")) != COLUMNS:
        raise Failure(f"{path} line 1: header is not {' '.join(COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path} line {number}: {len(fields)} columns, {len(COLUMNS)} expected")
        values = []
        for column, field in zip(COLUMNS[2:], fields[2:]):
            try:
                values.append(float(field))
            except ValueError:
                raise Failure(f"{path} line {number}: {column} '{field}' is not a number")
            if not math.isfinite(values[-1]):
                raise Failure(f"{path} line {number}: {column} '{field}' is not a finite number")
        name = plain(fields[0])
        if name in power:
            raise Failure(f"{path} line {number}: {name} listed twice")
        power[name] = (fields[1], values[3])
    if not power:
        raise Failure(f"{path}: no instances")
    return power


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        return float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power_mw figure ({error})")


def unit_of_name(name):
    if "." not in name:
        return None
    top = name.split(".", 1)[0]
    if top.startswith("g_lane[") and "u_inner.g_column" in name:
        return f"{top} accumulators"
    if top == "u_boundary" and ".g_entry" in name:
        return "u_boundary tables"
    return top


class Breakdown:
    def __init__(self, power_path, def_path, liberty_paths, report_path=None):
        self.power = read_power(power_path)
        self.components, self.ports, nets = read_def(def_path)
        cells = read_liberty(liberty_paths)

        # instances of both files
        missing = sorted(set(self.components) - set(self.power))
        if missing:
            raise Failure(f"{len(missing)} instances of {def_path} are not in {power_path} (first {missing[0]})")
        extra = sorted(set(self.power) - set(self.components))
        if extra:
            raise Failure(f"{len(extra)} instances of {power_path} are not in {def_path} (first {extra[0]})")
        for name, master in self.components.items():
            if self.power[name][0] != master:
                raise Failure(f"{name} is {master} in {def_path} but {self.power[name][0]} in {power_path}")
            if master not in cells:
                raise Failure(f"no Liberty cell for {master} ({name})")
        self.total = sum(total for cell, total in self.power.values()) * 1e3
        if self.total <= 0:
            raise Failure(f"{power_path}: total power is {self.total} mW")
        self.reported = None
        if report_path:
            self.reported = read_report(report_path)
            if abs(self.total - self.reported) > REPORT_TOLERANCE * abs(self.reported):
                raise Failure(f"instances sum to {self.total:.3f} mW, {report_path} gives {self.reported:.3f} mW")

        self.cells = cells
        self.kind = {name: cells[master].kind(master) for name, master in self.components.items()}
        self.connect(nets)
        self.trace_clocks()
        self.assign_shares()
        self.assign_units()

    def connect(self, nets):
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        for net, connections in nets.items():
            for owner, pin in connections:
                owner, pin = plain(owner), plain(pin)
                if owner == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = (None, pin)
                    else:
                        self.loads[net].append((None, pin))
                    continue
                if owner not in self.components:
                    raise Failure(f"net {net} connects {owner}, which is no component")
                self.pins[owner][pin] = net
                if bus_base(pin) in self.cells[self.components[owner]].outputs:
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def clock_pins(self, name):
        cell = self.cells[self.components[name]]
        return [pin for pin in self.pins[name] if bus_base(pin) in cell.clocks]

    def input_net(self, name):
        cell = self.cells[self.components[name]]
        for pin, net in self.pins[name].items():
            if pin in cell.inputs:
                return net
        return None

    def trace_clocks(self):
        # registers and SRAMs back to a clock port, through buffers, inverters and clock gates
        self.clock_cells = set()
        self.clock_root = {}
        memo = {}
        for name, kind in self.kind.items():
            if kind not in ("register", "sram"):
                continue
            roots = []
            for pin in self.clock_pins(name):
                net = self.pins[name][pin]
                chain = []
                while net not in memo:
                    source = self.driver.get(net)
                    if source is None:
                        memo[net] = (None, False)
                        break
                    owner, pin_name = source
                    if owner is None:
                        memo[net] = (pin_name, False)
                        break
                    kind_of_source = self.kind[owner]
                    if kind_of_source in ("buffer", "inverter"):
                        chain.append((net, owner, False))
                        net = self.input_net(owner)
                    elif kind_of_source == "clock gate":
                        chain.append((net, owner, True))
                        net = self.pins[owner].get(self.clock_pins(owner)[0]) if self.clock_pins(owner) else None
                    else:
                        memo[net] = (None, False)
                        break
                    if net is None:
                        break
                root, gated = memo.get(net, (None, False))
                for chain_net, owner, is_gate in reversed(chain):
                    gated = gated or is_gate
                    memo[chain_net] = (root, gated)
                    if root is not None:
                        self.clock_cells.add(owner)
                roots.append(memo.get(self.pins[name][pin], (None, False)))
            live = [root for root in roots if root[0] is not None]
            if live:
                self.clock_root[name] = (live[0][0], any(gated for root, gated in live))
        self.clock_ports = {root for root, gated in self.clock_root.values()}

        # forward from the clock ports, for buffers that clock nothing and for the gated side of the tree
        self.behind_gate = set()
        stack = [(net, False) for net, (owner, pin) in self.driver.items() if owner is None and pin in self.clock_ports]
        seen = set()
        while stack:
            net, gated = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner is None:
                    continue
                kind = self.kind[owner]
                if kind in ("buffer", "inverter") or (kind == "clock gate" and pin in self.clock_pins(owner)):
                    self.clock_cells.add(owner)
                    if gated:
                        self.behind_gate.add(owner)
                    for output in self.cells[self.components[owner]].outputs:
                        if output in self.pins[owner]:
                            stack.append((self.pins[owner][output], gated or kind == "clock gate"))

    def assign_shares(self):
        self.share = {}
        self.other = Counter()
        for name, kind in self.kind.items():
            master = self.components[name]
            if name.startswith(SPARE):
                self.share[name] = "other"
                self.other["spare cells"] += 1
                continue
            if kind == "sram":
                share = "SRAMs"
            elif kind == "clock gate":
                share = "clock gates"
            elif kind == "register" and name in self.clock_root:
                share = "flops behind a gate" if self.clock_root[name][1] else "flops on an ungated clock"
            elif name in self.clock_cells:
                share = "clock buffers"
            elif kind in ("buffer", "inverter") and not SYNTHESIS_NAME.match(name) and not REMAP_NAME.match(name):
                share = "repair buffers"
            elif kind in ("logic", "buffer", "inverter") and not SCAN_OUT_GATE.match(name):
                share = "logic"
            else:
                share = "other"
                if kind == "register":
                    label = "registers on no clock port"
                elif SCAN_OUT_GATE.match(name):
                    label = "scan_out gates"
                elif master.startswith("sg13g2_fill"):
                    label = "fillers"
                else:
                    label = {"tie": "tie cells", "passive": master}.get(kind, master)
                self.other[label] += 1
            self.share[name] = share

    def assign_units(self):
        self.unit = {}
        for name in self.kind:
            if name.startswith(SPARE):
                self.unit[name] = "spare cells"
        registers = [name for name, kind in self.kind.items() if kind in ("register", "sram") and name not in self.unit]
        for name in registers:
            self.unit[name] = unit_of_name(name) or "shared"

        # clock buffers and gates go with the unit that owns more than half of the registers that they
        # clock, and to the trunk where no unit does
        clocked = {}

        def clocked_by(name):
            if name in clocked:
                return clocked[name]
            counts = Counter()
            for output in self.cells[self.components[name]].outputs:
                for owner, pin in self.loads.get(self.pins[name].get(output), []):
                    if owner is None:
                        continue
                    if owner in self.unit and pin in self.clock_pins(owner):
                        counts[self.unit[owner]] += 1
                    elif owner in self.clock_cells or self.kind[owner] == "clock gate":
                        counts.update(clocked_by(owner))
            clocked[name] = counts
            return counts

        for name, kind in self.kind.items():
            if (name in self.clock_cells or kind == "clock gate") and name not in self.unit:
                self.unit[name] = dominant(clocked_by(name), "clock trunk")

        # unnamed cells go with the unit that owns more than half of the registers whose data, scan,
        # reset or enable pins their outputs reach through logic, and are shared where no unit does
        sinks = sorted((name for name, kind in self.kind.items() if kind in ("register", "sram", "clock gate")),
                       key=lambda name: self.unit[name])
        bit = {name: index for index, name in enumerate(sinks)}
        ranges = {}
        for index, name in enumerate(sinks):
            ranges[self.unit[name]] = (ranges.get(self.unit[name], (index,))[0], index + 1)
        reach = {}
        entered = set()
        self.unassigned = 0
        for start in self.kind:
            if start in self.unit:
                continue
            named = unit_of_name(start)
            if named:
                self.unit[start] = named
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in reach or (not expanded and name in entered):
                    continue
                entered.add(name)
                loads = []
                for output in self.cells[self.components[name]].outputs:
                    net = self.pins[name].get(output)
                    if net is not None:
                        loads.extend(self.loads.get(net, []))
                if not expanded:
                    stack.append((name, True))
                    stack.extend((owner, False) for owner, pin in loads
                                 if owner is not None and owner not in bit and owner not in self.clock_cells
                                 and owner not in entered)
                    continue
                bits = 0
                for owner, pin in loads:
                    if owner is None or owner in self.clock_cells:
                        continue
                    if owner in bit:
                        if pin not in self.clock_pins(owner):
                            bits |= 1 << bit[owner]
                    else:
                        bits |= reach.get(owner, 0)
                reach[name] = bits
            bits = reach[start]
            counts = Counter({unit: (bits >> low & ((1 << (high - low)) - 1)).bit_count()
                              for unit, (low, high) in ranges.items()})
            if not bits and self.cells[self.components[start]].outputs:
                self.unassigned += 1
            self.unit[start] = dominant(+counts, "shared")

    def table(self):
        table = defaultdict(float)
        for name, (master, total) in self.power.items():
            table[self.unit[name], self.share[name]] += total * 1e3
        return table

    def share_totals(self):
        totals = Counter()
        counts = Counter()
        for name, (master, total) in self.power.items():
            totals[self.share[name]] += total * 1e3
            counts[self.share[name]] += 1
        return totals, counts


def dominant(counts, fallback):
    if not counts:
        return fallback
    unit, count = counts.most_common(1)[0]
    return unit if 2 * count > sum(counts.values()) else fallback


def unit_order(units):
    def key(unit):
        lane = re.match(r"g_lane\[(\d+)\]", unit)
        if lane:
            return (0, int(lane.group(1)), unit)
        if unit in ("clock trunk", "shared", "spare cells"):
            return (2, 0, unit)
        return (1, 0, unit)
    return sorted(units, key=key)


def share_lines(breakdown, label):
    totals, counts = breakdown.share_totals()
    lines = [f"power by share, {label}", "",
             f"{'share':28s} {'cells':>7s} {'mW':>9s} {'%':>6s}"]
    for share in SHARES:
        lines.append(f"{share:28s} {counts[share]:7d} {totals[share]:9.3f} {100 * totals[share] / breakdown.total:6.1f}")
    lines.append(f"{'total':28s} {sum(counts.values()):7d} {breakdown.total:9.3f} {100.0:6.1f}")
    if breakdown.reported is not None:
        lines.append(f"{'report.json power_mw':28s} {'':7s} {breakdown.reported:9.3f}")
    lines.append("")
    lines.append("other: " + ", ".join(f"{count} {kind}" for kind, count in sorted(breakdown.other.items())))
    stray = len([name for name, kind in breakdown.kind.items()
                 if kind == "register" and name not in breakdown.clock_root and not name.startswith(SPARE)])
    lines.append(f"clock ports: {' '.join(sorted(breakdown.clock_ports))}; registers on no clock port: {stray}")
    lines.append(f"cells whose outputs reach no register (unit shared): {breakdown.unassigned}")
    return lines


def unit_lines(breakdown, label):
    table = breakdown.table()
    units = unit_order({unit for unit, share in table})
    width = max(len(unit) for unit in units) + 1
    lines = [f"power by unit and share (mW), {label}", "",
             f"{'unit':{width}s}" + "".join(f"{short:>11s}" for short in SHORT) + f"{'total':>11s}"]
    for unit in units:
        row = [table.get((unit, share), 0.0) for share in SHARES]
        lines.append(f"{unit:{width}s}" + "".join(f"{value:11.3f}" for value in row) + f"{sum(row):11.3f}")
    column = [sum(table.get((unit, share), 0.0) for unit in units) for share in SHARES]
    lines.append(f"{'total':{width}s}" + "".join(f"{value:11.3f}" for value in column) + f"{sum(column):11.3f}")
    return lines


def clock_table(breakdown):
    table = defaultdict(float)
    for name, share in breakdown.share.items():
        if share == "clock gates":
            part = "gates"
        elif share == "clock buffers":
            part = "behind" if name in breakdown.behind_gate else "ahead"
        else:
            continue
        table[breakdown.unit[name], part] += breakdown.power[name][1] * 1e3
    return table


def clock_lines(breakdown, label):
    table = clock_table(breakdown)
    units = unit_order({unit for unit, part in table})
    width = max(len(unit) for unit in units) + 1
    lines = [f"clock network by unit (mW), {label}: buffers ahead of every gate, gates, buffers behind a gate", "",
             f"{'unit':{width}s}{'ahead':>10s}{'gates':>10s}{'behind':>10s}{'total':>10s}"]
    for unit in units + ["total"]:
        row = [sum(value for (name, part), value in table.items() if part == column and unit in (name, "total"))
               for column in ("ahead", "gates", "behind")]
        lines.append(f"{unit:{width}s}" + "".join(f"{value:10.3f}" for value in row) + f"{sum(row):10.3f}")
    return lines


def compare_lines(after, before, after_label, before_label):
    lines = [f"power by share (mW), {before_label} against {after_label}", "",
             f"{'share':28s} {before_label[:12]:>12s} {after_label[:12]:>12s} {'change':>9s}"]
    after_totals, counts = after.share_totals()
    before_totals, counts = before.share_totals()
    for share in SHARES:
        lines.append(f"{share:28s} {before_totals[share]:12.3f} {after_totals[share]:12.3f} "
                     f"{after_totals[share] - before_totals[share]:+9.3f}")
    lines.append(f"{'total':28s} {before.total:12.3f} {after.total:12.3f} {after.total - before.total:+9.3f}")

    after_table, before_table = after.table(), before.table()
    units = unit_order({unit for unit, share in after_table} | {unit for unit, share in before_table})
    width = max(len(unit) for unit in units) + 1
    lines += ["", f"clock network (buffers and gates) and unit total by unit (mW), {before_label} against {after_label}", "",
              f"{'unit':{width}s}{'clock':>10s}{'clock':>10s}{'change':>9s}{'total':>10s}{'total':>10s}{'change':>9s}"]
    for unit in units:
        clock = [sum(table.get((unit, share), 0.0) for share in SHARES[:2]) for table in (before_table, after_table)]
        total = [sum(table.get((unit, share), 0.0) for share in SHARES) for table in (before_table, after_table)]
        lines.append(f"{unit:{width}s}{clock[0]:10.3f}{clock[1]:10.3f}{clock[1] - clock[0]:+9.3f}"
                     f"{total[0]:10.3f}{total[1]:10.3f}{total[1] - total[0]:+9.3f}")
    return lines


def run(arguments):
    after = Breakdown(arguments.instances, arguments.def_file, arguments.liberty, arguments.report)
    lines = share_lines(after, arguments.label) + [""] + unit_lines(after, arguments.label)
    lines += [""] + clock_lines(after, arguments.label)
    if arguments.compare:
        if len(arguments.compare) not in (2, 3):
            raise Failure("--compare takes TSV DEF [REPORT]")
        before = Breakdown(*arguments.compare[:2], arguments.liberty, *arguments.compare[2:])
        lines += ["", ""] + share_lines(before, arguments.compare_label) + [""] + unit_lines(before, arguments.compare_label)
        lines += [""] + clock_lines(before, arguments.compare_label)
        lines += ["", ""] + compare_lines(after, before, arguments.label, arguments.compare_label)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")


# small design for the self-test: a clock port through a buffer to one flop and through a clock gate
# to another, a logic cell and a repair buffer between them, and a tie cell
SELFTEST_COMPONENTS = (
    ("clkbuf_0_core_clk", "sg13g2_buf_4"), ("u_sequencer.u_run_gate.u_cell", "sg13g2_slgcp_1"),
    ("u_sequencer.state_q$_DFF_P_", "sg13g2_dfrbpq_1"), ("u_capture.count_q$_DFF_P_", "sg13g2_dfrbpq_1"),
    ("_000001_", "sg13g2_nand2_1"), ("rebuffer1", "sg13g2_buf_1"), ("_000002_", "sg13g2_tiehi"),
    ("FILLER_0_0", "sg13g2_fill_1"), ("spare_00_flop0", "sg13g2_sdfrbpq_1"), ("spare_00_gate", "sg13g2_slgcp_1"),
    ("spare_00_tielo0", "sg13g2_tielo"))
SELFTEST_PORTS = (("core_clk", "INPUT"), ("core_rst_n", "INPUT"), ("run", "INPUT"))
SELFTEST_NETS = (
    ("core_clk", "( PIN core_clk ) ( clkbuf_0_core_clk A )"),
    ("clk_0", "( clkbuf_0_core_clk X ) ( u_sequencer.u_run_gate.u_cell CLK ) ( u_sequencer.state_q$_DFF_P_ CLK )"),
    ("clk_gated", "( u_sequencer.u_run_gate.u_cell GCLK ) ( u_capture.count_q$_DFF_P_ CLK )"),
    ("run", "( PIN run ) ( u_sequencer.u_run_gate.u_cell GATE ) ( _000001_ A )"),
    ("core_rst_n", "( PIN core_rst_n ) ( u_sequencer.state_q$_DFF_P_ RESET_B ) ( u_capture.count_q$_DFF_P_ RESET_B )"),
    ("state", "( u_sequencer.state_q$_DFF_P_ Q ) ( _000001_ B )"),
    ("next", "( _000001_ Y ) ( rebuffer1 A )"),
    ("next_buffered", "( rebuffer1 X ) ( u_capture.count_q$_DFF_P_ D )"),
    ("one", "( _000002_ L_HI ) ( u_sequencer.state_q$_DFF_P_ D )"),
    ("spare_00_low0", "( spare_00_tielo0 L_LO ) ( spare_00_flop0 CLK ) ( spare_00_flop0 D ) ( spare_00_gate CLK )"
                      " ( spare_00_gate GATE )"))
SELFTEST_POWER = {"clkbuf_0_core_clk": 2e-4, "u_sequencer.u_run_gate.u_cell": 1e-4, "u_sequencer.state_q$_DFF_P_": 3e-4,
                  "u_capture.count_q$_DFF_P_": 4e-4, "_000001_": 5e-5, "rebuffer1": 2e-5, "_000002_": 1e-8,
                  "FILLER_0_0": 0.0, "spare_00_flop0": 1e-7, "spare_00_gate": 1e-7, "spare_00_tielo0": 1e-8}
SELFTEST_EXPECTED = {"clkbuf_0_core_clk": ("clock buffers", "clock trunk"),
                     "u_sequencer.u_run_gate.u_cell": ("clock gates", "u_capture"),
                     "u_sequencer.state_q$_DFF_P_": ("flops on an ungated clock", "u_sequencer"),
                     "u_capture.count_q$_DFF_P_": ("flops behind a gate", "u_capture"),
                     "_000001_": ("logic", "u_capture"), "rebuffer1": ("repair buffers", "u_capture"),
                     "_000002_": ("other", "u_sequencer"),
                     "spare_00_flop0": ("other", "spare cells"), "spare_00_gate": ("other", "spare cells")}


def selftest_def(components=SELFTEST_COMPONENTS):
    escape = lambda name: re.sub(r"([\[\]])", r"\\\1", name)
    lines = ["VERSION 5.8 ;", "DESIGN selftest ;", "UNITS DISTANCE MICRONS 2000 ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {escape(name)} {master} + PLACED ( 0 0 ) N ;" for name, master in components]
    lines += ["END COMPONENTS", f"PINS {len(SELFTEST_PORTS)} ;"]
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;" for name, direction in SELFTEST_PORTS]
    lines += ["END PINS", f"NETS {len(SELFTEST_NETS)} ;"]
    for name, connections in SELFTEST_NETS:
        lines += [f"    - {name} {connections}", "      + USE SIGNAL", "      + ROUTED Metal2 ( 0 0 ) ( 100 * ) ;"]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def selftest_tsv(power=SELFTEST_POWER):
    masters = dict(SELFTEST_COMPONENTS)
    lines = ["\t".join(COLUMNS)]
    for name, total in power.items():
        lines.append(f"{name}\t{masters.get(name, 'sg13g2_buf_1')}\t{total * 0.7}\t{total * 0.3}\t0.0\t{total}")
    return "\n".join(lines) + "\n"


def selftest(liberty):
    total_mw = sum(SELFTEST_POWER.values()) * 1e3
    good_tsv = selftest_tsv()
    good_def = selftest_def()
    good_report = json.dumps({"figures": {"power_mw": total_mw}})
    lines = good_tsv.splitlines(True)
    cases = (
        ("missing file", None, good_def, good_report, "No such file"),
        ("empty file", "", good_def, good_report, "empty file"),
        ("truncated line", "".join(lines[:4]) + lines[4][:40] + "\n", good_def, good_report, "columns, 6 expected"),
        ("empty layout", good_tsv, "", good_report, "no COMPONENTS section"),
        ("not a number", good_tsv.replace("\t0.0002\n", "\t0.0x02\n"), good_def, good_report, "not a number"),
        ("instance missing from the table", "".join(line for line in lines if not line.startswith("rebuffer1")),
         good_def, good_report, "not in"),
        ("instance missing from the layout", good_tsv,
         selftest_def(tuple(item for item in SELFTEST_COMPONENTS if item[0] != "FILLER_0_0")), good_report, "not in"),
        ("total against report.json", good_tsv, good_def, json.dumps({"figures": {"power_mw": total_mw * 1.002}}),
         "gives"),
        ("report.json without power_mw", good_tsv, good_def, json.dumps({"figures": {}}), "no power_mw"),
    )
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        def write(name, text):
            path = os.path.join(folder, name)
            if text is not None:
                with open(path, "w") as out:
                    out.write(text)
            return path

        for name, tsv, def_text, report, reason in cases:
            paths = (write("case.tsv", tsv), write("case.def", def_text), write("case.json", report))
            try:
                Breakdown(paths[0], paths[1], liberty, paths[2])
            except Failure as error:
                if reason in str(error):
                    print(f"{name}: refused ({error})".replace(folder + "/", ""))
                else:
                    print(f"{name}: refused for another reason ({error})")
                    failed += 1
            else:
                print(f"{name}: accepted, which is wrong")
                failed += 1
            for path in paths:
                if os.path.exists(path):
                    os.remove(path)

        paths = (write("good.tsv", good_tsv), write("good.def", good_def), write("good.json", good_report))
        try:
            breakdown = Breakdown(paths[0], paths[1], liberty, paths[2])
            wrong = [f"{name} is {breakdown.share[name]} in {breakdown.unit[name]}"
                     for name, expected in SELFTEST_EXPECTED.items()
                     if (breakdown.share[name], breakdown.unit[name]) != expected]
            if wrong:
                print("good input: " + "; ".join(wrong))
                failed += 1
            else:
                print(f"good input: accepted, {breakdown.total:.3f} mW, every cell in its expected share and unit")
        except Failure as error:
            print(f"good input: refused ({error})")
            failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--report")
    parser.add_argument("--liberty", nargs="+", default=[CELL_LIBERTY] + sorted(glob.glob(SRAM_LIBERTY)))
    parser.add_argument("--out")
    parser.add_argument("--label", default="this run")
    parser.add_argument("--compare", nargs="+", metavar="TSV DEF [REPORT]")
    parser.add_argument("--compare-label", default="other run")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    if arguments.selftest:
        failed = selftest(arguments.liberty)
        print(f"power breakdown self-test: {'FAIL' if failed else 'PASS'}")
        sys.exit(1 if failed else 0)
    if not (arguments.instances and arguments.def_file and arguments.out):
        parser.error("--instances, --def and --out are needed")
    start = time.time()
    try:
        run(arguments)
    except Failure as error:
        print(f"power breakdown: FAIL {error}")
        sys.exit(1)
    print(f"power breakdown: {arguments.out} ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
