#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import sys
import tempfile

# A failed check is taken as failed and listed only when all of these hold: its make call exited
# non-zero, make's only error line is the check's own recipe ending with exit 1, the log shows no
# crash, every failure line of the check is its normal failing verdict (at least one), and the
# closing line is there for a check that prints one. Only the checks below have such a verdict. A
# failure of any other check, of a self-test, or one that comes from a prerequisite, a crash, a
# time-out or a missing log is never matched to a row of the pending list, so that a check that
# could not run is never hidden behind an old figure.
LISTABLE = {
    "check-spans": (r"clock gate spans: FAIL", r"clock gate spans: FAIL \(\d+ gates\)$", None),
    "eco-check-spans": (r"clock gate spans: FAIL", r"clock gate spans: FAIL \(\d+ gates\)$", None),
    # the ECO's own proof is matched only when it ends without an answer, never on a difference
    "eco-equiv": (r"equivalence: no proof", r"equivalence: no proof \(exit 2\), see ", None),
    "check-route-overflow": (r"route overflow check: FAIL",
                             r"route overflow check: FAIL, \d+ gcell edges over their adjusted capacity", None),
    "check-lanes": (r"lane placement check: fail", r"lane placement check: fail, \d+ of \d+ lane registers over ",
                    None),
    "check-spares": (r"spare cells: FAIL", r"spare cells: FAIL, \d+ of \d+ rules missed \(", None),
    "check-clock-tree": (r"clock tree check: FAIL",
                         r"clock tree check: FAIL core_clk (insertion delay|skew) [\d.]+ ns is over [\d.]+ ns$",
                         r"clock tree check: \d+ failures$"),
    "check-drop-in": (r"drop-in check: fail", r"drop-in check: fail, \d+ differences between ", None),
}
MAKE_ERROR = re.compile(r"make(\[\d+\])?: \*\*\* (.*)$")
OWN_RECIPE = re.compile(r"\[(?:[^\]]*:\d+: )?(\S+)\] Error (\d+)$")
CRASH = re.compile(r"Traceback \(most recent call last\)|Segmentation fault|core dumped|^Killed|"
                   r"command not found|^\[ERROR |No rule to make target")
FAILURE_WORDS = re.compile(r"FAIL|: fail|[Ee]rror")
REASON_LENGTH = 70
CAUSE_LENGTH = 110


class Failure(Exception):
    pass


def read_pending(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            raise Failure(f"{path}:{number}: a row needs a key and a reason")
        key, reason = words
        if ":" in key:
            continue
        if key in rows:
            raise Failure(f"{path}:{number}: {key} is listed twice")
        rows[key] = reason.strip()
    return rows


def shorten(text, length):
    if len(text) <= length:
        return text
    return text[:length].rsplit(" ", 1)[0] + " ..."


# the state of one check (passed, failed in its normal way, failed otherwise, or could not run) and the cause
def judge(check, folder):
    log_path = os.path.join(folder, f"{check}.log")
    status_path = os.path.join(folder, f"{check}.status")
    try:
        status = int(open(status_path).read().strip())
    except (OSError, ValueError):
        return "broken", "no exit status recorded"
    try:
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError:
        return "broken", "no log"
    if status == 0:
        return "passed", ""

    crash = next((number for number, line in enumerate(lines) if CRASH.search(line)), None)
    if crash is not None:
        if lines[crash].startswith("Traceback"):
            exception = next((line for line in lines[crash + 1:] if line and not line[0].isspace()), "")
            return "broken", f"crashed with {exception.strip()}"
        return "broken", lines[crash].strip()
    errors = [found.group(2) for found in map(MAKE_ERROR.match, lines) if found]
    if not errors:
        return "broken", f"exit {status} without an error line from make"
    for error in errors:
        recipe = OWN_RECIPE.fullmatch(error)
        if not recipe or recipe.group(1) != check:
            return "broken", error
        if recipe.group(2) != "1":
            return "broken", f"its recipe ended with error {recipe.group(2)}"

    first = next((line for line in lines if FAILURE_WORDS.search(line) and not MAKE_ERROR.match(line)), errors[0])
    if check not in LISTABLE:
        return "failed", first.strip()
    failure, normal, closing = LISTABLE[check]
    verdicts = [line for line in lines if re.match(failure, line)]
    if not verdicts:
        return "broken", f"no verdict line, {first.strip()}"
    odd = [line for line in verdicts if not re.match(normal, line)]
    if odd:
        return "broken", odd[0].strip()
    if closing and not any(re.match(closing, line) for line in lines):
        return "broken", "no closing line"
    return "normal", verdicts[-1].strip()


def summarize(checks, folder, pending_path):
    rows = read_pending(pending_path)
    lines = [f"{'own check':<30} result"]
    counts = {"passed": 0, "listed": 0, "failed": 0}
    for check in checks:
        state, cause = judge(check, folder)
        listed = check in rows
        cause = shorten(cause, CAUSE_LENGTH)
        if state == "passed":
            result = "passes: remove its row" if listed else "passed"
            counts["passed"] += 1
        elif state == "normal" and listed:
            result = f"failed, listed: {shorten(rows[check], REASON_LENGTH)}"
            counts["listed"] += 1
        else:
            counts["failed"] += 1
            if state == "broken":
                result = f"FAILED, {'listed but ' if listed else ''}could not run: {cause}"
            elif listed:
                result = f"FAILED, listed but its failures are never matched to a row: {cause}"
            else:
                result = f"FAILED: {cause}"
        lines.append(f"{check:<30} {result}")
    for key in rows:
        if key not in checks:
            lines.append(f"note: {pending_path} lists {key}, which is not among the checks run")
    verdict = "FAIL" if counts["failed"] else "PASS"
    lines.append(f"own checks: {counts['passed']} passed, {counts['listed']} failed and listed,"
                 f" {counts['failed']} failed (logs in {folder}): {verdict}")
    return lines, not counts["failed"]


def run(checks, folder, pending_path):
    try:
        if not checks:
            raise Failure("no own check given")
        lines, passed = summarize(list(dict.fromkeys(checks)), folder, pending_path)
    except Failure as error:
        lines, passed = [f"own checks: FAIL, {error}"], False
    print("\n".join(lines))
    return passed


SPANS_FAIL = ["python3 scripts/clock_gate_span.py --limit 150 build/flow/6_final.def build/flow/spans_final.txt",
              "over the limit: g_lane[0].u_lane.u_inner.g_column[3].u_real_gate.u_cell spans 812.0 um",
              "clock gate spans: FAIL (212 gates)",
              "make[1]: *** [Makefile:137: check-spans] Error 1"]
OVERFLOW_FAIL = ["route overflow check: FAIL, 3 gcell edges over their adjusted capacity",
                 "make[1]: *** [Makefile:145: check-route-overflow] Error 1"]
CLOCK_TREE_FAIL = ["clock tree check: core_clk 11441 sinks, insertion 2.220 ns, skew 0.632 ns",
                   "clock tree check: FAIL core_clk skew 0.632 ns is over 0.60 ns",
                   "clock tree check: 1 failures",
                   "make[1]: *** [Makefile:238: check-clock-tree] Error 1"]
PENDING = ("dpd_adapt:timing  sign-off's own row, not for this summary\n"
           "check-spans  the largest span of an accumulator clock gate's registers is 879 um against the"
           " specification's 150 um\n")


ECO_EQUIV_NO_ANSWER = ["[info] [eqcheck] Verdict: INCONCLUSIVE (exit 2): budget-exhausted",
                       "equivalence: no proof (exit 2), see build/eco2/equiv/prove/eqcheck.log",
                       "make[1]: *** [tools/eco.mk:25: eco-equiv] Error 1"]
ECO_EQUIV_DIFFERENCE = ["[info] [eqcheck] Verdict: NOT EQUIVALENT (exit 1)",
                        "equivalence: no proof (exit 1), see build/eco2/equiv/prove/eqcheck.log",
                        "make[1]: *** [tools/eco.mk:25: eco-equiv] Error 1"]
ECO_PENDING = PENDING + "eco-equiv  the proof of the ECO's netlist ends without an answer\n"


def selftest():
    passing = (0, ["check-lanes-selftest: pass"])
    cases = [
        ("a listed check that fails in the normal way", {"check-spans": (2, SPANS_FAIL), "unit": passing},
         PENDING, True, "failed, listed"),
        ("a failure that is not listed", {"check-spans": (2, SPANS_FAIL), "check-route-overflow": (2, OVERFLOW_FAIL)},
         PENDING, False, "FAILED: route overflow check"),
        ("a listed check that crashed", {"check-spans": (1, SPANS_FAIL[:1] + [
            "Traceback (most recent call last):", "KeyError: 'GCLK'",
            "make[1]: *** [Makefile:137: check-spans] Error 1"])},
         PENDING, False, "listed but could not run: crashed with KeyError"),
        ("a listed check without a log or status", {"check-spans": None}, PENDING, False, "no exit status"),
        ("a listed check whose layout failed to build", {"check-spans": (2, [
            "make[1]: *** [Makefile:179: build/flow/6_final.def] Error 1"])}, PENDING, False, "6_final.def] Error 1"),
        ("a listed check that could not read its layout", {"check-spans": (2, [
            "clock gate spans: FAIL (build/flow/6_final.def: missing or empty)",
            "make[1]: *** [Makefile:137: check-spans] Error 1"])}, PENDING, False, "could not run: clock gate spans"),
        ("a listed check that timed out", {"check-spans": (2, SPANS_FAIL[:-1] + [
            "make[1]: *** [Makefile:137: check-spans] Error 124"])}, PENDING, False, "error 124"),
        ("a listed check without a normal verdict", {"unit": (2, [
            "coefficient port: FAIL with exit 1 in 3.0 s, log build/unit/coef_port.log",
            "make[1]: *** [tools/unit.mk:75: unit] Error 1"])},
         PENDING + "unit  one bench fails\n", False, "never matched to a row: coefficient port: FAIL"),
        ("a make error", {"check-spans": (2, ["make[1]: *** No rule to make target 'check-spans'.  Stop."])},
         PENDING, False, "No rule to make target"),
        ("a listed clock tree check that fails in the normal way", {"check-clock-tree": (2, CLOCK_TREE_FAIL)},
         PENDING + "check-clock-tree  skew over the bar\n", True, "failed, listed: skew"),
        ("a listed clock tree check that stopped early",
         {"check-clock-tree": (2, CLOCK_TREE_FAIL[1:2] + CLOCK_TREE_FAIL[3:])},
         PENDING + "check-clock-tree  skew over the bar\n", False, "could not run: no closing line"),
        ("a listed check that passes", {"check-spans": passing}, PENDING, True, "passes: remove its row"),
        ("a listed proof that ends without an answer", {"eco-equiv": (2, ECO_EQUIV_NO_ANSWER)}, ECO_PENDING, True,
         "failed, listed: the proof"),
        ("a listed proof that finds a difference", {"eco-equiv": (2, ECO_EQUIV_DIFFERENCE)}, ECO_PENDING, False,
         "listed but could not run: equivalence: no proof (exit 1)"),
        ("a pending row without a reason", {"check-spans": (2, SPANS_FAIL)}, PENDING + "check-lanes\n", False,
         "a key and a reason"),
    ]
    failed = []
    with tempfile.TemporaryDirectory() as folder:
        for number, (title, logs, pending, expected, phrase) in enumerate(cases):
            case_folder = os.path.join(folder, str(number))
            os.mkdir(case_folder)
            for check, content in logs.items():
                if content is None:
                    continue
                status, lines = content
                with open(os.path.join(case_folder, f"{check}.log"), "w") as handle:
                    handle.write("\n".join(lines) + "\n")
                with open(os.path.join(case_folder, f"{check}.status"), "w") as handle:
                    handle.write(f"{status}\n")
            pending_path = os.path.join(case_folder, "pending")
            with open(pending_path, "w") as handle:
                handle.write(pending)
            print(f"-- {title}")
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                passed = run(list(logs), case_folder, pending_path)
            text = output.getvalue().replace(folder + "/", "")
            print(text, end="")
            if passed != expected or phrase not in text:
                failed.append(title)
    if failed:
        print(f"own checks self-test: FAIL, wrong outcome for {', '.join(failed)}")
        return False
    print(f"own checks self-test: PASS, {len(cases)} cases")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", nargs="*")
    parser.add_argument("--logs", help="folder of CHECK.log and CHECK.status")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    if not arguments.logs:
        parser.error("--logs is needed, or --selftest")
    return 0 if run(arguments.checks, arguments.logs, arguments.pending) else 1


if __name__ == "__main__":
    sys.exit(main())
