#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as db

FILL = 22
ACTIV_MASK = 20
SLIT = 24
PR_BOUNDARY = (189, 0)
SEAL_BOUNDARY = (39, 4)


class Layer:
    def __init__(self, name, gds, datatypes, minimum, maximum=None, window=None):
        self.name = name
        self.gds = gds
        self.datatypes = datatypes
        self.minimum = minimum
        self.maximum = maximum
        self.window = window


# each limit is (rule name, key in the kit's rule values), as the kit's density deck pairs them
def metal(number, gds):
    return Layer(f"Metal{number}", gds, (0, FILL),
                 (f"M{number}.j", "M1_j" if number == 1 else "Mn_j"),
                 (f"M{number}.k", "M1_k" if number == 1 else "Mn_k"),
                 ((f"M{number}Fil.h", "MFil_h"), (f"M{number}Fil.k", "MFil_k"), "MFil_h_w", "met"))


LAYERS = [
    Layer("Activ", 1, (0, ACTIV_MASK, FILL), ("AFil.g", "AFil_g"), ("AFil.g1", "AFil_g1"),
          (("AFil.g2", "AFil_g2"), ("AFil.g3", "AFil_g3"), "AFil_g_w", "act")),
    Layer("GatPoly", 5, (0, FILL), ("GFil.g", "GFil_g")),
    metal(1, 8),
    metal(2, 10),
    metal(3, 30),
    metal(4, 50),
    metal(5, 67),
    Layer("TopMetal1", 126, (0, FILL), ("TM1.c", "TM1_c"), ("TM1.d", "TM1_d")),
    Layer("TopMetal2", 134, (0, FILL), ("TM2.c", "TM2_c"), ("TM2.d", "TM2_d")),
]
METALS = {layer.name for layer in LAYERS if "Metal" in layer.name}


class Failure(Exception):
    pass


def read_rules(pdk_root, rules_file):
    deck = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    default_file = os.path.join(deck, "rule_decks", "sg13g2_tech_default.json")
    tech_file = rules_file or os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "python",
                                           "sg13g2_pycell_lib", "sg13g2_tech_mod.json")

    # the deck takes its defaults first and lets the process values override them
    values = {}
    for path in (default_file, tech_file):
        try:
            with open(path) as stream:
                values.update(json.load(stream)["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f"rule values {path}: {error}")

    table_file = os.path.join(deck, "docs", "main_rules.md")
    try:
        with open(table_file) as stream:
            table = {}
            for line in stream:
                cells = [cell.strip() for cell in line.split("|")]
                if len(cells) >= 4:
                    table[cells[1]] = (cells[2], cells[3])
    except OSError as error:
        raise Failure(f"rule table: {error}")

    deck_file = os.path.join(deck, "rule_decks", "density.drc")
    try:
        with open(deck_file) as stream:
            deck_text = stream.read()
    except OSError as error:
        raise Failure(f"density deck: {error}")

    def ratio(rule, key):
        text = values.get(key)
        if not isinstance(text, (int, float)) or not 0 <= text <= 1:
            raise Failure(f"rule {rule}: value {key} = {text!r} is not a ratio")
        if rule not in table:
            raise Failure(f"rule {rule}: not in the kit's rule table")
        try:
            listed = float(table[rule][1])
        except ValueError:
            raise Failure(f"rule {rule}: table value {table[rule][1]!r} is not a number")
        if abs(listed - 100 * text) > 1e-6:
            raise Failure(f"rule {rule}: the rule table gives {listed}% and the deck's values {100 * text}%")
        section = table[rule][0].split()[0].rstrip(".")
        return rule, section, text

    rules = {}
    for layer in LAYERS:
        rules[layer.name] = {"minimum": ratio(*layer.minimum),
                             "maximum": ratio(*layer.maximum) if layer.maximum else None}
        if layer.window:
            low, high, width_key, prefix = layer.window
            width = values.get(width_key)
            if not isinstance(width, (int, float)) or width <= 0:
                raise Failure(f"rule {low[0]}: window width {width_key} = {width!r} is not a length")
            match = re.search(rf"^{prefix}_step\s*=\s*([0-9.]+)\s*\*\s*{prefix}_size\s*$", deck_text, re.M)
            if not match:
                raise Failure(f"rule {low[0]}: window step '{prefix}_step' not found in the density deck")
            rules[layer.name]["window"] = (ratio(*low), ratio(*high), width, width * float(match.group(1)))
    return rules


def window_starts(low, length, size, step):
    """Window origins along one axis, as the kit places them: a regular grid from the low edge,
    and one more window set against the high edge when the grid stops short of it."""
    if length <= size:
        return [low]
    count = 1 + (length - size) // step
    starts = [low + index * step for index in range(count)]
    if length > size + (count - 1) * step:
        starts.append(low + length - size)
    return starts


def measure(arguments):
    started = time.time()
    if not os.path.isfile(arguments.gds):
        raise Failure(f"GDS {arguments.gds} not found")
    rules = read_rules(arguments.pdk_root, arguments.rules)

    names = [layer.name for layer in LAYERS]
    for name in (arguments.layers or []) + arguments.allow_empty:
        if name not in names:
            raise Failure(f"unknown layer {name} (known: {' '.join(names)})")
    layers = [layer for layer in LAYERS if not arguments.layers or layer.name in arguments.layers]

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise Failure(f"GDS {arguments.gds}: {error}")
    dbu = layout.dbu
    top = layout.cell(arguments.top)
    if top is None:
        raise Failure(f"top cell {arguments.top} not in {arguments.gds} "
                      f"(top cells: {' '.join(cell.name for cell in layout.top_cells())})")

    store = db.DeepShapeStore()
    store.threads = arguments.threads

    def shapes(gds, datatype):
        index = layout.find_layer(gds, datatype)
        if index is None:
            return None
        return db.Region(top.begin_shapes_rec(index), store)

    # die area, in the kit's order: prBoundary, seal ring boundary, layout extent
    die = None
    for source, pair in (("prBoundary 189/0", PR_BOUNDARY), ("EdgeSeal boundary 39/4", SEAL_BOUNDARY)):
        region = shapes(*pair)
        if region is not None and not region.is_empty():
            die = region.merged().flatten()
            break
    if die is None:
        source = "layout extent"
        die = db.Region(top.bbox())
    die_box = die.bbox()
    die_area = die.area()
    if die_area <= 0:
        raise Failure(f"top cell {arguments.top} has no area")

    # every drawing layer must be there before the long merges start
    for layer in layers:
        if layer.name in arguments.allow_empty:
            continue
        index = layout.find_layer(layer.gds, 0)
        if index is None:
            raise Failure(f"{layer.name} ({layer.gds}/0) is not in {arguments.gds}")
        if top.begin_shapes_rec(index).at_end():
            raise Failure(f"{layer.name} ({layer.gds}/0) has no shapes under {arguments.top}")

    rows = []
    fill_count = 0
    for layer in layers:
        merged = None
        for datatype in layer.datatypes:
            region = shapes(layer.gds, datatype)
            if region is None:
                continue
            if datatype != 0:
                fill_count += region.count()
            merged = region if merged is None else merged + region
        if layer.name in METALS:
            slit = shapes(layer.gds, SLIT)
            if slit is not None and merged is not None:
                merged = merged - slit
        if merged is None:
            merged = db.Region()
        merged = merged.merged().flatten()
        area = merged.area()
        density = area / die_area

        limits = rules[layer.name]
        minimum = limits["minimum"]
        maximum = limits["maximum"]
        if density < minimum[2]:
            verdict = "short"
        elif maximum and density > maximum[2]:
            verdict = "over"
        else:
            verdict = "pass"
        row = {"layer": layer, "area": area * dbu * dbu, "density": density, "minimum": minimum,
               "maximum": maximum, "verdict": verdict, "window": None}

        if "window" in limits:
            low, high, width, step = limits["window"]
            size = round(width / dbu)
            stride = round(step / dbu)
            figures = []
            for y in window_starts(die_box.bottom, die_box.height(), size, stride):
                for x in window_starts(die_box.left, die_box.width(), size, stride):
                    box = db.Box(x, y, x + size, y + size)
                    inside = die.area(box)
                    if inside > 0:
                        figures.append((merged.area(box) / inside, x * dbu, y * dbu))
            lowest = min(figures)
            highest = max(figures)
            if lowest[0] < low[2]:
                window_verdict = "short"
            elif highest[0] > high[2]:
                window_verdict = "over"
            else:
                window_verdict = "pass"
            row["window"] = {"low": low, "high": high, "width": width, "step": step, "count": len(figures),
                             "lowest": lowest, "highest": highest, "verdict": window_verdict}
        rows.append(row)

    # report
    lines = [f"density of {arguments.top} in {arguments.gds}",
             f"die: {source}, {die_box.to_dtype(dbu)}, {die_area * dbu * dbu:.1f} um2",
             f"shapes added to the drawing (Activ mask {ACTIV_MASK}, fill {FILL}): {fill_count or 'none'}",
             ""]
    lines.append(f"{'layer':10} {'area_um2':>12} {'density%':>9} {'min%':>6} {'max%':>6}  {'verdict':7}  rules")
    for row in rows:
        minimum = row["minimum"]
        maximum = row["maximum"]
        rule_names = f"{minimum[0]} ({minimum[1]})" + (f" {maximum[0]} ({maximum[1]})" if maximum else "")
        lines.append(f"{row['layer'].name:10} {row['area']:12.1f} {100 * row['density']:9.3f} "
                     f"{100 * minimum[2]:6.1f} {(f'{100 * maximum[2]:.1f}' if maximum else '-'):>6}  "
                     f"{row['verdict']:7}  {rule_names}")
    windowed = [row for row in rows if row["window"]]
    if windowed:
        grids = sorted({(row["window"]["width"], row["window"]["step"], row["window"]["count"]) for row in windowed})
        grids = " and ".join(f"{width:g} x {width:g} um at a step of {step:g} um ({count} over the die)"
                             for width, step, count in grids)
        lines += ["", f"windows of {grids}, lowest and highest with the window's lower left corner", ""]
        lines.append(f"{'layer':10} {'lowest%':>8} {'at':>18} {'highest%':>9} {'at':>18} {'min%':>6} {'max%':>6}  "
                     f"{'verdict':7}  rules")
        for row in windowed:
            window = row["window"]
            lowest = window["lowest"]
            highest = window["highest"]
            lines.append(f"{row['layer'].name:10} {100 * lowest[0]:8.3f} {f'({lowest[1]:g},{lowest[2]:g})':>18} "
                         f"{100 * highest[0]:9.3f} {f'({highest[1]:g},{highest[2]:g})':>18} "
                         f"{100 * window['low'][2]:6.1f} {100 * window['high'][2]:6.1f}  {window['verdict']:7}  "
                         f"{window['low'][0]} {window['high'][0]} ({window['low'][1]})")

    short = [row["layer"].name for row in rows if row["verdict"] == "short"]
    over = [row["layer"].name for row in rows if row["verdict"] == "over"]
    window_misses = [row["layer"].name for row in windowed if row["window"]["verdict"] != "pass"]
    lines += ["",
              f"below the kit's global minimum: {' '.join(short) or 'none'}",
              f"above the kit's global maximum: {' '.join(over) or 'none'}",
              f"outside the kit's window limits: {' '.join(window_misses) or 'none'}",
              f"measured in {time.time() - started:.0f} s"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as stream:
            stream.write(text)


def write_synthetic(path, width, height, stripe):
    """A die of width x height um with a Metal2 stripe of the given width at its west edge, drawn as
    two overlapping rectangles, one of them in a child cell, and a Metal3 shape in a cell that
    is not placed."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_case")
    child = layout.create_cell("density_child")
    unplaced = layout.create_cell("density_unplaced")
    metal2 = layout.layer(10, 0)
    metal3 = layout.layer(30, 0)
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(db.DBox(0, 0, width, height))
    top.shapes(metal2).insert(db.DBox(0.4 * stripe, 0, stripe, height))
    child.shapes(metal2).insert(db.DBox(0, 0, 0.6 * stripe, height))
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans()))
    unplaced.shapes(metal3).insert(db.DBox(0, 0, 10, 10))
    layout.write(path)


def report_row(path, layer, section):
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = [index for index, line in enumerate(lines) if line.startswith("layer ")][section]
    for line in lines[header + 1:]:
        fields = line.split()
        if fields and fields[0] == layer:
            return fields
    return None


def selftest(arguments):
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    script = os.path.abspath(__file__)
    common = ["--pdk-root", arguments.pdk_root, "--threads", str(arguments.threads)]

    def run(name, options):
        log = os.path.join(work, f"{name}.log")
        with open(log, "w") as stream:
            status = subprocess.run([sys.executable, script] + common + options,
                                    stdout=stream, stderr=subprocess.STDOUT).returncode
        with open(log) as stream:
            return status, stream.read()

    failures = []

    def expect(name, condition, detail):
        print(f"{name}: {'ok' if condition else 'FAIL'} ({detail})")
        if not condition:
            failures.append(name)

    def expect_refusal(name, options, words):
        status, text = run(name, options)
        message = text.strip().splitlines()[-1] if text.strip() else ""
        expect(name, status != 0 and all(word in message for word in words),
               f"exit {status}, {message!r}")

    # known densities
    half = os.path.join(work, "half.gds")
    write_synthetic(half, 100, 100, 50)
    report = os.path.join(work, "half.txt")
    status, _ = run("half", ["--gds", half, "--top", "density_case", "--layers", "Metal2", "--report", report])
    row = report_row(report, "Metal2", 0) if status == 0 else None
    window = report_row(report, "Metal2", 1) if status == 0 else None
    expect("half", row is not None and abs(float(row[2]) - 50) < 0.1 and row[5] == "pass"
           and window is not None and abs(float(window[1]) - 50) < 0.1,
           f"exit {status}, Metal2 {row[2] if row else '?'}% {row[5] if row else '?'}, expected 50% pass")

    stripe = os.path.join(work, "stripe.gds")
    write_synthetic(stripe, 2000, 1000, 400)
    report = os.path.join(work, "stripe.txt")
    status, text = run("stripe", ["--gds", stripe, "--top", "density_case", "--layers", "Metal2", "--report", report])
    row = report_row(report, "Metal2", 0) if status == 0 else None
    window = report_row(report, "Metal2", 1) if status == 0 else None
    expect("stripe", row is not None and abs(float(row[2]) - 20) < 0.1 and row[5] == "short"
           and window is not None and abs(float(window[1])) < 0.1 and abs(float(window[3]) - 50) < 0.1
           and "below the kit's global minimum: Metal2" in text,
           f"exit {status}, Metal2 {row[2] if row else '?'}% {row[5] if row else '?'}, windows "
           f"{window[1] if window else '?'}% to {window[3] if window else '?'}%, expected 20% short, windows 0% to 50%")

    # bad inputs
    missing = os.path.join(work, "missing_metal3.gds")
    if not os.path.isfile(arguments.gds):
        raise Failure(f"GDS {arguments.gds} not found")
    layout = db.Layout()
    layout.read(arguments.gds)
    index = layout.find_layer(30, 0)
    if index is None:
        raise Failure(f"{arguments.gds} has no Metal3 to remove")
    layout.delete_layer(index)
    layout.write(missing)
    del layout
    expect_refusal("missing_metal3", ["--gds", missing, "--top", arguments.top], ["Metal3", "30/0"])
    expect_refusal("empty_metal3", ["--gds", half, "--top", "density_case", "--layers", "Metal2", "Metal3"],
                   ["Metal3", "no shapes"])
    expect_refusal("no_gds", ["--gds", os.path.join(work, "absent.gds"), "--top", arguments.top], ["absent.gds"])
    expect_refusal("unknown_top", ["--gds", half, "--top", "no_such_cell", "--layers", "Metal2"], ["no_such_cell"])

    broken = os.path.join(work, "broken_rules.json")
    with open(broken, "w") as stream:
        json.dump({"drc_rules": {"Mn_j": "35%"}}, stream)
    expect_refusal("unparsed_rule", ["--gds", half, "--top", "density_case", "--layers", "Metal2",
                                     "--rules", broken], ["M2.j", "Mn_j"])

    print(f"density self-test: {'FAIL ' + ' '.join(failures) if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    parser.add_argument("--layers", nargs="+")
    parser.add_argument("--allow-empty", nargs="+", default=[])
    parser.add_argument("--rules")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default="build/density")
    arguments = parser.parse_args()

    try:
        if not arguments.pdk_root:
            raise Failure("PDK_ROOT is not set")
        if arguments.selftest:
            return selftest(arguments)
        measure(arguments)
        return 0
    except Failure as error:
        print(f"layout density: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
