#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys
import tempfile

BANK_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
LANE = re.compile(r"g_lane\[(\d+)\]\.u_lane\.(.+)")
FLOP_MASTER = re.compile(r"sg13g2_(s?df\w*|dl[hl]\w*)_\d+")
CLOCK_GATE_MASTER = re.compile(r"sg13g2_s?lgcp_\d+")
REGISTER_SUFFIX = re.compile(r"(\$_[A-Z]*(DFF|DLATCH)\w*|_reg(\[\d+\])*)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")
GROUPS = ("read", "accumulator", "inner", "selection", "rotation")


class Failure(Exception):
    pass


def read_sizes(path):
    sizes = {}
    macro = None
    try:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    except (OSError, IndexError, ValueError) as error:
        raise Failure(f"{path}: {error}")
    if not sizes:
        raise Failure(f"{path}: no MACRO with a SIZE")
    return sizes


def read_components(path):
    try:
        with open(path) as def_file:
            units = None
            for line in def_file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    break
            else:
                raise Failure(f"{path}: no COMPONENTS section")
            text = []
            for line in def_file:
                if line.startswith("END COMPONENTS"):
                    break
                text.append(line)
            else:
                raise Failure(f"{path}: COMPONENTS section not closed")
    except (OSError, ValueError, IndexError) as error:
        raise Failure(f"{path}: {error}")
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")

    components = {}
    for statement in "".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: cannot read component '{' '.join(words[:6])}'")
        name = re.sub(r"\\(.)", r"\1", words[1])
        placement = PLACEMENT.search(statement)
        if placement:
            x, y = int(placement.group(2)) / units, int(placement.group(3)) / units
            components[name] = (words[2], x, y, placement.group(4))
        else:
            components[name] = (words[2], None, None, None)
    if len(components) != declared:
        raise Failure(f"{path}: {len(components)} components read, {declared} declared")
    return components


def outline(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def group_of(local_name):
    name = REGISTER_SUFFIX.sub("", local_name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    if "select" in name:
        return "selection"
    if name in ("read_q", "word_q"):
        return "read"
    if re.fullmatch(r"u_inner\.g_column\[\d+\]\.(real_part|imaginary_part)", name):
        return "accumulator"
    if name.startswith("u_inner."):
        return "inner"
    return "rotation"


def measure(def_path, cell_lef, bank_lef):
    sizes = read_sizes(cell_lef)
    sizes.update(read_sizes(bank_lef))
    if BANK_MASTER not in sizes:
        raise Failure(f"{bank_lef}: no MACRO {BANK_MASTER}")
    components = read_components(def_path)

    # lanes and their banks
    lanes = {}
    for name, component in components.items():
        match = LANE.fullmatch(name)
        if match:
            lanes.setdefault(int(match.group(1)), {})[match.group(2)] = component
    if not lanes:
        raise Failure(f"{def_path}: no instance under g_lane[k].u_lane")
    banks = {}
    for lane, cells in sorted(lanes.items()):
        bank = cells.get("u_bank.u_macro")
        if bank is None:
            raise Failure(f"lane {lane} has no bank g_lane[{lane}].u_lane.u_bank.u_macro")
        if bank[0] != BANK_MASTER:
            raise Failure(f"lane {lane} bank is a {bank[0]}, {BANK_MASTER} expected")
        if bank[1] is None:
            raise Failure(f"lane {lane} bank is not placed")
        banks[lane] = outline(bank, sizes)

    # registers and their distance to the lane bank
    registers = []
    for lane, cells in sorted(lanes.items()):
        count = 0
        for local_name, component in sorted(cells.items()):
            master, x, y, _ = component
            if CLOCK_GATE_MASTER.fullmatch(master) or local_name == "u_bank.u_macro":
                continue
            if not FLOP_MASTER.fullmatch(master):
                if REGISTER_SUFFIX.search(local_name):
                    raise Failure(f"g_lane[{lane}].u_lane.{local_name}: register name"
                                  f" on unknown master {master}")
                continue
            if x is None:
                raise Failure(f"g_lane[{lane}].u_lane.{local_name} is not placed")
            if master not in sizes:
                raise Failure(f"{master} not in {cell_lef}")
            left, bottom, right, top = outline(component, sizes)
            center_x, center_y = (left + right) / 2, (bottom + top) / 2
            bank_left, bank_bottom, bank_right, bank_top = banks[lane]
            distance = (max(0.0, bank_left - center_x, center_x - bank_right)
                        + max(0.0, bank_bottom - center_y, center_y - bank_top))
            registers.append((lane, group_of(local_name), f"g_lane[{lane}].u_lane.{local_name}", distance))
            count += 1
        if count == 0:
            raise Failure(f"lane {lane} has no registers")
    return sorted(banks), registers


def report(def_path, lanes, registers, limit):
    lines = [f"design: {def_path}", f"lanes: {len(lanes)}", f"limit: {limit:g} um", ""]

    # registers per group
    lines.append(f"{'group':<12} {'registers':>9}")
    for group in GROUPS:
        count = sum(1 for register in registers if register[1] == group)
        lines.append(f"{group:<12} {count:>9}")
    lines.append(f"{'total':<12} {len(registers):>9}")
    lines.append("")

    # distance per lane and group
    lines.append(f"{'lane':>4} {'group':<12} {'count':>6} {'median um':>10} {'max um':>8} {'over':>6}")
    for lane in lanes:
        for group in GROUPS:
            distances = [r[3] for r in registers if r[0] == lane and r[1] == group]
            if not distances:
                continue
            over = sum(1 for distance in distances if distance > limit)
            lines.append(f"{lane:>4} {group:<12} {len(distances):>6} {statistics.median(distances):>10.1f}"
                         f" {max(distances):>8.1f} {over:>6}")
    lines.append("")

    lines.append("worst registers")
    worst = sorted(registers, key=lambda register: -register[3])
    for lane, group, name, distance in worst[:10]:
        lines.append(f"{distance:>8.1f} um  {group:<12} {name}")
    lines.append("")

    over = [register for register in registers if register[3] > limit]
    if over:
        lines.append(f"lane placement check: fail, {len(over)} of {len(registers)} lane registers"
                     f" over {limit:g} um from their bank (worst {worst[0][3]:.1f} um, {worst[0][2]})")
    else:
        lines.append(f"lane placement check: pass, {len(registers)} registers in {len(lanes)} lanes"
                     f" within {limit:g} um of their bank (worst {worst[0][3]:.1f} um)")
    return lines, not over


def run(def_path, report_path, cell_lef, bank_lef, limit):
    try:
        lanes, registers = measure(def_path, cell_lef, bank_lef)
    except Failure as error:
        lines, passed = [f"lane placement check: fail, {error}"], False
    else:
        lines, passed = report(def_path, lanes, registers, limit)
    print("\n".join(lines))
    try:
        with open(report_path, "w") as target:
            target.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"lane placement check: fail, {error}")
        return False
    return passed


def selftest(cell_lef, bank_lef):
    # one lane with its bank at the origin and one register at the given spot, or no bank
    def write(folder, register_x, with_bank=True):
        components = [f"- g_lane\\[0\\].u_lane.u_inner.g_column\\[0\\].real_part\\[0\\]$_DFF_P_"
                      f" sg13g2_sdfrbpq_1 + PLACED ( {register_x} 200000 ) N ;"]
        if with_bank:
            components.append(f"- g_lane\\[0\\].u_lane.u_bank.u_macro {BANK_MASTER} + FIXED ( 0 0 ) N ;")
        path = os.path.join(folder, f"lane_{register_x}_{with_bank}.def")
        with open(path, "w") as target:
            target.write("\n".join(["UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(components)} ;",
                                    *components, "END COMPONENTS", ""]))
        return path

    cases = [("register beside its bank", 700000, True, True),
             ("register far from its bank", 2000000, True, False),
             ("lane without a bank", 700000, False, False)]
    failed = []
    with tempfile.TemporaryDirectory() as folder:
        for title, register_x, with_bank, expected in cases:
            print(f"-- {title}")
            path = write(folder, register_x, with_bank)
            if run(path, os.path.join(folder, "report.txt"), cell_lef, bank_lef, 1000.0) != expected:
                failed.append(title)
    if failed:
        print(f"lane placement self-test: fail, wrong outcome for {', '.join(failed)}")
        return False
    print(f"lane placement self-test: pass, {len(cases)} cases")
    return True


pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
parser = argparse.ArgumentParser()
parser.add_argument("def_file", nargs="?")
parser.add_argument("report", nargs="?")
parser.add_argument("--lef", default=os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                                                  f"{BANK_MASTER}.lef"))
parser.add_argument("--cell-lef", default=os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                                                       "lef", "sg13g2_stdcell.lef"))
parser.add_argument("--limit", type=float, default=1000.0, help="um from a register to its bank")
parser.add_argument("--selftest", action="store_true")
arguments = parser.parse_args()

if arguments.selftest:
    passed = selftest(arguments.cell_lef, arguments.lef)
elif arguments.def_file and arguments.report:
    passed = run(arguments.def_file, arguments.report, arguments.cell_lef, arguments.lef, arguments.limit)
else:
    parser.error("a DEF and a report path are needed, or --selftest")
sys.exit(0 if passed else 1)
