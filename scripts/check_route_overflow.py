#!/usr/bin/env python3
"""Global-route overflow where detailed routing starts, from the route stage's log and congestion report."""

import argparse
import os
import re
import sys
import tempfile

FLOW_LINE = re.compile(r"^route: (\d+) gcell edges over their adjusted capacity where detailed routing starts$")
MARKER = re.compile(r"^violation type: ", re.MULTILINE)


class Failure(Exception):
    pass


def overflow_edges(log_path, report_path):
    if not os.path.isfile(log_path):
        raise Failure(f"{log_path}: no route log")
    with open(log_path) as handle:
        counts = [int(match.group(1)) for match in map(FLOW_LINE.match, handle.read().splitlines()) if match]
    if len(counts) != 1:
        raise Failure(f"{log_path}: {len(counts)} lines give the overflow where detailed routing starts, not one")
    edges = counts[0]
    markers = 0
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            markers = len(MARKER.findall(handle.read()))
    if markers != edges:
        raise Failure(f"{log_path} gives {edges} gcell edges over capacity, and {report_path} holds {markers} markers")
    return edges


def check(log_path, report_path, out):
    try:
        edges = overflow_edges(log_path, report_path)
    except Failure as failure:
        print(f"route overflow check: FAIL {failure}")
        return 1
    verdict = "pass" if edges == 0 else "FAIL"
    text = f"route overflow check: {verdict}, {edges} gcell edges over their adjusted capacity where detailed routing starts"
    if out:
        with open(out, "w") as handle:
            handle.write(text + "\n")
    print(text)
    return 0 if edges == 0 else 1


def selftest():
    line = "route: {} gcell edges over their adjusted capacity where detailed routing starts\n"
    marker = "violation type: Vertical congestion\n\tsrcs: net:a\n\tcomment: capacity:11 usage:12 congestion:1\n"
    cases = [
        ("no edge over", line.format(0), None, 0),
        ("two edges over", line.format(2), marker * 2, 1),
        ("no count in the log", "global route done\n", None, 1),
        ("count and report disagree", line.format(0), marker, 1),
        ("two counts", line.format(0) * 2, None, 1),
    ]
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        log = os.path.join(folder, "route.log")
        report = os.path.join(folder, "congestion.rpt")
        for name, log_text, report_text, expected in cases:
            with open(log, "w") as handle:
                handle.write(log_text)
            if report_text is None:
                if os.path.exists(report):
                    os.remove(report)
            else:
                with open(report, "w") as handle:
                    handle.write(report_text)
            status = check(log, report, None)
            if status != expected:
                print(f"selftest: {name} gave {status}, expected {expected}")
                failed += 1
        missing = check(os.path.join(folder, "absent.log"), report, None)
        if missing != 1:
            print("selftest: a missing log passed")
            failed += 1
    print("route overflow check selftest:", "FAIL" if failed else "pass")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("log", nargs="?")
    parser.add_argument("report", nargs="?")
    parser.add_argument("out", nargs="?")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.log or not args.report:
        parser.error("the route log and the congestion report are needed")
    return check(args.log, args.report, args.out)


if __name__ == "__main__":
    sys.exit(main())
