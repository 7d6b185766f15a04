#!/usr/bin/env python3
"""Span of each clock gate's registers, on a placed or final layout.

The span of a gate is the half-perimeter of the bounding box of the registers that it clocks,
through any buffers behind it, with all copies of a gate counted as one gate. The array gates
(lane accumulators and boundary tables) must stay within the limit.
"""

import argparse
import os
import re
import statistics
import sys
import tempfile

GROUPS = [
    ("lane accumulators", re.compile(r"^g_lane\[\d+\]\.u_lane\.u_inner\.g_column\[")),
    ("boundary tables", re.compile(r"^u_boundary\.g_entry\[")),
    ("other gates", re.compile(r"")),
]
ARRAY_GROUPS = ("lane accumulators", "boundary tables")
GATE_MASTERS = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER_MASTERS = re.compile(r"^sg13g2_(buf|inv)_\d+$")
REGISTER_MASTERS = re.compile(r"^sg13g2_s?df\w+$")


class SpanError(Exception):
    pass


def read_def(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SpanError(f"{path}: missing or empty")
    places = {}
    masters = {}
    pins = {}
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "components":
                if len(words) < 3 or words[0] != "-":
                    raise SpanError(f"{path}: component line not understood: {' '.join(words[:6])}")
                name = words[1].replace("\\", "")
                masters[name] = words[2]
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if match:
                    places[name] = (int(match.group(2)), int(match.group(3)))
            else:
                if words[0] != "-":
                    raise SpanError(f"{path}: net line not understood: {' '.join(words[:6])}")
                net = words[1]
                connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words).split(" + ")[0])
                for instance, pin in connections:
                    if instance == "PIN":
                        continue
                    pins.setdefault(net, []).append((instance.replace("\\", ""), pin))
    if not masters:
        raise SpanError(f"{path}: no COMPONENTS section")
    if not pins:
        raise SpanError(f"{path}: no NETS section")
    return places, masters, pins


def gate_spans(places, masters, pins, units_per_micron):
    net_of = {}
    for net, connections in pins.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    registers_of = {}
    for instance, master in masters.items():
        if not GATE_MASTERS.match(master) or instance.startswith("spare_"):
            continue
        gate = re.sub(r"_copy\d+$", "", instance)
        found = registers_of.setdefault(gate, [])
        start = net_of.get((instance, "GCLK"))
        if start is None:
            continue
        queue = [start]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in pins[net]:
                load_master = masters.get(load)
                if load_master is None:
                    raise SpanError(f"net {net} joins {load}, which is no component")
                if REGISTER_MASTERS.match(load_master) and pin == "CLK":
                    if load not in places:
                        raise SpanError(f"register {load} has no place")
                    found.append(places[load])
                elif BUFFER_MASTERS.match(load_master) and pin == "A":
                    output = net_of.get((load, "X")) or net_of.get((load, "Y"))
                    if output is not None:
                        queue.append(output)
    spans = {}
    for gate, locations in registers_of.items():
        if not locations:
            raise SpanError(f"clock gate {gate} clocks no register")
        xs = [x for x, _ in locations]
        ys = [y for _, y in locations]
        spans[gate] = (len(locations), (max(xs) - min(xs) + max(ys) - min(ys)) / units_per_micron)
    return spans


def units_per_micron(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise SpanError(f"{path}: no UNITS DISTANCE MICRONS line")


def report(path, limit, out):
    places, masters, pins = read_def(path)
    spans = gate_spans(places, masters, pins, units_per_micron(path))
    grouped = {name: [] for name, _ in GROUPS}
    for gate, (count, span) in spans.items():
        for name, pattern in GROUPS:
            if pattern.search(gate):
                grouped[name].append((span, count, gate))
                break
    lines = [f"clock gate spans on {path}, limit {limit:.0f} um on the array gates",
             f"{'group':<20} {'gates':>6} {'median um':>10} {'max um':>8}  widest gate"]
    failures = []
    for name, _ in GROUPS:
        entries = sorted(grouped[name])
        if not entries:
            if name in ARRAY_GROUPS:
                raise SpanError(f"no {name} found")
            continue
        median = statistics.median(span for span, _, _ in entries)
        widest = entries[-1]
        lines.append(f"{name:<20} {len(entries):>6} {median:>10.1f} {widest[0]:>8.1f}  {widest[2]} ({widest[1]} registers)")
        if name in ARRAY_GROUPS:
            for span, count, gate in entries:
                if span > limit:
                    failures.append(f"{gate} spans {span:.1f} um over {count} registers")
    verdict = "PASS" if not failures else f"FAIL ({len(failures)} gates)"
    lines += [f"over the limit: {failure}" for failure in failures[:20]]
    lines.append(f"clock gate spans: {verdict}")
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return not failures


SELFTEST_DEF = """VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - g_lane\\[0\\].u_lane.u_inner.g_column\\[1\\].u_real_gate.u_cell sg13g2_slgcp_1 + PLACED ( 0 0 ) N ;
    - spare_00_gate sg13g2_slgcp_1 + PLACED ( 90000 90000 ) N ;
    - u_boundary.g_entry\\[1\\].u_param_gate.u_cell sg13g2_slgcp_1 + PLACED ( 0 0 ) N ;
    - clkbuf_1 sg13g2_buf_4 + PLACED ( 0 0 ) N ;
    - a sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - b sg13g2_sdfrbpq_1 + PLACED ( {far} 10000 ) N ;
    - c sg13g2_sdfrbpq_1 + PLACED ( 5000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - gated ( g_lane\\[0\\].u_lane.u_inner.g_column\\[1\\].u_real_gate.u_cell GCLK ) ( clkbuf_1 A ) ;
    - leaf ( clkbuf_1 X ) ( a CLK ) ( b CLK ) ;
    - table ( u_boundary.g_entry\\[1\\].u_param_gate.u_cell GCLK ) ( c CLK ) ;
END NETS
END DESIGN
"""


def selftest():
    with tempfile.TemporaryDirectory() as folder:
        good = os.path.join(folder, "good.def")
        wide = os.path.join(folder, "wide.def")
        cut = os.path.join(folder, "cut.def")
        tableless = os.path.join(folder, "tableless.def")
        with open(good, "w") as handle:
            handle.write(SELFTEST_DEF.replace("{far}", "20000"))
        with open(wide, "w") as handle:
            handle.write(SELFTEST_DEF.replace("{far}", "200000"))
        with open(tableless, "w") as handle:
            handle.write(SELFTEST_DEF.replace("{far}", "20000").replace("u_boundary.g_entry", "u_other.g_entry"))
        with open(cut, "w") as handle:
            handle.write(SELFTEST_DEF.replace("{far}", "20000").split("NETS 3")[0])
        cases = [("good layout", good, True), ("a word spread over 210 um", wide, False),
                 ("a layout without boundary tables", tableless, False), ("a layout without nets", cut, False),
                 ("a missing layout", os.path.join(folder, "none.def"), False)]
        failed = 0
        for name, path, expected in cases:
            try:
                passed = report(path, 150.0, None)
            except SpanError as error:
                print(f"refused: {error}")
                passed = False
            if passed != expected:
                print(f"self-test: {name} {'passed' if passed else 'failed'}, expected the opposite")
                failed += 1
            else:
                print(f"self-test: {name} {'accepted' if passed else 'refused'} as expected")
        return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--limit", type=float, default=150.0)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    if not arguments.def_file:
        parser.error("a DEF is needed")
    try:
        return 0 if report(arguments.def_file, arguments.limit, arguments.out) else 1
    except SpanError as error:
        print(f"clock gate spans: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
