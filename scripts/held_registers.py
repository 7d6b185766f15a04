#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import tempfile
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ACTIVITY = re.compile(r'set "::so::activity\((.*)\.(CLK|Q)\)" \{(\S+) (\S+)\}$')
ANY_ACTIVITY = re.compile(r'set "::so::activity\(')
REGISTER_CELL = re.compile(r"^sg13g2_s?dfr")


class Failure(Exception):
    pass


def read_activity(path):
    # the table of pin activities, then the loop that applies it
    pins = defaultdict(dict)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach "):
                break
            if not ANY_ACTIVITY.match(line):
                raise Failure(f"{path}:{number}: not an activity line")
            found = ACTIVITY.match(line)
            if found:
                pins[found.group(1).replace("\\", "")][found.group(2)] = float(found.group(3))
    if not pins:
        raise Failure(f"{path}: no register clock or output pin")
    return pins


def read_power(path):
    power = {}
    with open(path) as file:
        rows = csv.DictReader(file, delimiter="\t")
        if tuple(rows.fieldnames or ()) != COLUMNS:
            raise Failure(f"{path}: columns are not {' '.join(COLUMNS)}")
        for row in rows:
            try:
                power[row["instance"].replace("\\", "")] = (row["cell"], float(row["internal_w"]))
            except (TypeError, ValueError):
                raise Failure(f"{path}: unreadable row for {row.get('instance')}")
    if not power:
        raise Failure(f"{path}: no instance")
    return power


def word(name):
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[]", name).replace("g_lane[]", "g_lane[*]")


def held(pins, power, frequency, clocked, toggling):
    words = defaultdict(lambda: [0, 0.0])
    registers = 0
    for instance, (cell, internal) in power.items():
        if not REGISTER_CELL.match(cell) or instance.startswith("spare_"):
            continue
        registers += 1
        activity = pins.get(instance)
        if activity is None or "CLK" not in activity or "Q" not in activity:
            raise Failure(f"no activity for the clock or output of register {instance}")
        if activity["CLK"] / (2 * frequency) > clocked and activity["Q"] / frequency < toggling:
            entry = words[word(instance)]
            entry[0] += 1
            entry[1] += internal * 1000
    return registers, words


def report(registers, words, clocked, toggling):
    count = sum(entry[0] for entry in words.values())
    milliwatts = sum(entry[1] for entry in words.values())
    lines = [f"{count} of {registers} registers clocked in more than {clocked:.0%} of cycles with an output "
             f"changing in less than {toggling:.0%} of them, {milliwatts:.2f} mW of internal power",
             "registers  internal_mw  word"]
    for name, (number, power) in sorted(words.items(), key=lambda item: (-item[1][1], item[0])):
        lines.append(f"{number:9d}  {power:11.3f}  {name}")
    return "\n".join(lines) + "\n"


def selftest():
    with tempfile.TemporaryDirectory() as folder:
        activity = os.path.join(folder, "activity.tcl")
        table = os.path.join(folder, "instances.tsv")
        with open(table, "w") as file:
            file.write("\t".join(COLUMNS) + "\n")
            file.write("u_a.word_q\\[0\\]$_DFF_P_\tsg13g2_sdfrbpq_1\t5e-06\t0\t0\t5e-06\n")
            file.write("u_a.count_q\\[0\\]$_DFF_P_\tsg13g2_sdfrbpq_1\t6e-06\t0\t0\t6e-06\n")
            file.write("spare_00_flop0\tsg13g2_sdfrbpq_1\t1e-09\t0\t0\t1e-09\n")
        lines = ['set "::so::activity(u_a.word_q\\[0\\]\\$_DFF_P_.CLK)" {2.8e+08 0.5}',
                 'set "::so::activity(u_a.word_q\\[0\\]\\$_DFF_P_.Q)" {1e+05 0.5}',
                 'set "::so::activity(u_a.count_q\\[0\\]\\$_DFF_P_.CLK)" {2.8e+08 0.5}',
                 'set "::so::activity(u_a.count_q\\[0\\]\\$_DFF_P_.Q)" {7e+07 0.5}']
        with open(activity, "w") as file:
            file.write("\n".join(lines) + "\n")
        registers, words = held(read_activity(activity), read_power(table), 1.4e8, 0.5, 0.02)
        if registers != 2 or list(words) != ["u_a.word_q[]"]:
            raise Failure("self-test: the held word was not found alone")
        cases = {"an unparsed activity line": (lines + ["garbage"], table),
                 "a register without activity": (lines[:2], table)}
        for name, (content, power_table) in cases.items():
            with open(activity, "w") as file:
                file.write("\n".join(content) + "\n")
            try:
                held(read_activity(activity), read_power(power_table), 1.4e8, 0.5, 0.02)
            except Failure as failure:
                print(f"self-test: {name} refused ({failure})")
                continue
            raise Failure(f"self-test: {name} was accepted")
    print("held registers self-test: pass")


def main():
    parser = argparse.ArgumentParser(description="registers that the workload clocks but that hold their value")
    parser.add_argument("--activity")
    parser.add_argument("--instances")
    parser.add_argument("--frequency-mhz", type=float, default=140.0)
    parser.add_argument("--clocked", type=float, default=0.5)
    parser.add_argument("--toggling", type=float, default=0.02)
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            selftest()
            return 0
        if not (arguments.activity and arguments.instances and arguments.out):
            raise Failure("--activity, --instances and --out are required")
        for path in (arguments.activity, arguments.instances):
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        registers, words = held(read_activity(arguments.activity), read_power(arguments.instances),
                                arguments.frequency_mhz * 1e6, arguments.clocked, arguments.toggling)
        text = report(registers, words, arguments.clocked, arguments.toggling)
        with open(arguments.out, "w") as file:
            file.write(text)
        print(text.splitlines()[0])
        return 0
    except Failure as failure:
        print(f"held registers: FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
