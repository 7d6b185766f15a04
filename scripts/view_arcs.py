#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"timing\s*\(\s*\)\s*\{")
TIMING_TYPE = re.compile(r'timing_type\s*:\s*"?(\w+)')
TABLE = re.compile(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]*)"')
TREE_PATH = re.compile(r'(max_clock_tree_path|min_clock_tree_path)[^{]*\{[^}]*values\s*\(\s*"([^"]*)"')


def group_body(text, start):
    depth = 1
    end = start
    while depth:
        if end >= len(text):
            raise ValueError("unbalanced braces")
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return text[start:end]


# each arc's value at the first point of its tables (smallest slew and load), the larger of rise and fall
def arcs(path):
    text = open(path).read()
    found = {}
    for pin in PIN.finditer(text):
        body = group_body(text, pin.end())
        for timing in TIMING.finditer(body):
            group = group_body(body, timing.end())
            kind = TIMING_TYPE.search(group)
            values = [float(table.group(2).split(",")[0]) for table in TABLE.finditer(group)]
            if values:
                key = (pin.group(1), kind.group(1) if kind else "combinational")
                found[key] = max(found.get(key, values[0]), *values)
        for tree in TREE_PATH.finditer(body):
            key = (pin.group(1), tree.group(1))
            found[key] = max(found.get(key, float("-inf")), float(tree.group(2).split(",")[0]))
    if not found:
        raise ValueError(f"{path}: no timing arc")
    return found


def main():
    parser = argparse.ArgumentParser(description="timing arcs of two timing models, by port group")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--moved", type=float, default=0.1)
    arguments = parser.parse_args()
    try:
        old = arcs(arguments.old)
        new = arcs(arguments.new)
    except (OSError, ValueError) as error:
        print(f"view arcs: FAIL {error}")
        return 1
    if set(old) != set(new):
        print(f"view arcs: the models differ in {len(set(old) ^ set(new))} arcs")
    common = set(old) & set(new)
    moved = sum(1 for key in common if abs(new[key] - old[key]) > arguments.moved)
    print(f"{len(common)} arcs in both models, {moved} moved by more than {arguments.moved} ns")
    groups = defaultdict(lambda: [float("-inf"), float("-inf")])
    for key in common:
        group = groups[(re.sub(r"\[\d+\]", "", key[0]), key[1])]
        group[0] = max(group[0], old[key])
        group[1] = max(group[1], new[key])
    print(f"{'port':24s} {'arc':24s} {'old ns':>8s} {'new ns':>8s} {'change':>8s}")
    for (port, kind), (before, after) in sorted(groups.items(), key=lambda item: -abs(item[1][1] - item[1][0])):
        print(f"{port:24s} {kind:24s} {before:8.3f} {after:8.3f} {after - before:+8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
