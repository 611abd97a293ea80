#!/usr/bin/env python3
# ------------------------------------------------------------------------
# own_checks.py: runs the project's own checks, prints their verdicts
# ------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

# Make targets and the verdict keys that each one prints
TARGETS = [
    ("flat-timing", ["flat_setup", "flat_hold"]),
    ("flat-clock", ["flat_clock_insertion", "flat_clock_skew"]),
    ("channel-utilization", ["channel_utilization"]),
    ("channel-width", ["channel_width"]),
    ("hold-vt-channel", ["hold_buffer_area_channel", "vt_mix_channel"]),
    ("hold-vt-top", ["hold_buffer_area_top", "vt_mix_top"]),
    ("top-ir-drop", ["top_ir_drop"]),
    ("scan-sim-channel", ["scan_shift_channel"]),
    ("scan-sim-top", ["scan_shift_top"]),
    ("four-state", ["four_state"]),
]

# Targets that take a bad input, each of which must fail
BAD_TARGETS = TARGETS[:7]

PENDING = "signoff/pending"
LOG_DIR = "build/checks/logs"


# ------------------------------------------------------------------------
# Verdict from figure files
# ------------------------------------------------------------------------

def judge(value, rule, limit):
    if rule == "within":
        low, high = (float(part) for part in limit.split(".."))
        return low <= value <= high
    bound = float(limit)
    return {">=": value >= bound, "<=": value <= bound, "<": value < bound}[rule]


def badness(value, rule, limit):
    if rule == "within":
        low, high = (float(part) for part in limit.split(".."))
        return abs(value - (low + high) / 2)
    return -value if rule == ">=" else value


def merge(key, paths):
    """Prints every figure of one key and its verdict; True on a pass."""
    figures = []
    problems = []
    for path in paths:
        if not os.path.exists(path):
            problems.append(f"{path} was not written, so its session did not finish")
            continue
        with open(path) as handle:
            for line in handle:
                fields = line.split(maxsplit=4)
                if not fields or fields[0] != key:
                    continue
                if len(fields) < 4 or fields[2] not in (">=", "<=", "<", "within"):
                    problems.append(f"{path}: line not understood: {line.strip()}")
                    continue
                try:
                    value = float(fields[1])
                except ValueError:
                    problems.append(f"{path}: figure not a number: {line.strip()}")
                    continue
                label = fields[4].strip() if len(fields) > 4 else ""
                figures.append((value, fields[2], fields[3], label))

    for value, rule, limit, label in figures:
        state = "meets" if judge(value, rule, limit) else "misses"
        print(f"{key}  {value:g} {state} {rule} {limit}  {label}")
    for problem in problems:
        print(f"{key}  {problem}")
    if not figures:
        print(f"CHECK {key} FAIL none -")
        return False

    worst = max(figures, key=lambda figure: badness(*figure[:3]))
    passed = not problems and all(judge(*figure[:3]) for figure in figures)
    print(f"CHECK {key} {'PASS' if passed else 'FAIL'} {worst[0]:g} {worst[2]}")
    return passed


# ------------------------------------------------------------------------
# Bad input for flat timing
# ------------------------------------------------------------------------

def drop_net(source, target):
    """Copies a SPEF without the first net that has a driver and a load."""
    with open(source) as handle:
        text = handle.read()
    for match in re.finditer(r"^\*D_NET (\S+).*?^\*END\s*$", text, re.M | re.S):
        connections = re.search(r"^\*CONN\s*$(.*?)^\*(CAP|RES|END)", match.group(0), re.M | re.S)
        if connections and len(re.findall(r"^\*[PI] ", connections.group(1), re.M)) >= 2:
            with open(target, "w") as handle:
                handle.write(text[:match.start()] + text[match.end():])
            print(f"{target}: {source} without net {match.group(1)}")
            return True
    print(f"{source}: no net with a driver and a load")
    return False


# ------------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------------

def pending_keys():
    keys = set()
    with open(PENDING) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def run_target(target, extra):
    os.makedirs(LOG_DIR, exist_ok=True)
    log = os.path.join(LOG_DIR, target + ("-bad" if "BAD_INPUT=1" in extra else "") + ".log")
    command = ["make", "--no-print-directory", target] + extra
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        handle.write(result.stdout)
    verdicts = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "CHECK":
            verdicts[fields[1]] = fields[2:]
    # The simulation targets print a PASS or FAIL line of their own
    # instead, which counts only together with the exit status
    passed = re.search(r"\bPASS\b", result.stdout) and not re.search(r"\bFAIL\b", result.stdout)
    fallback = ["PASS" if passed and result.returncode == 0 else "FAIL", "-", "-"]
    return result.returncode, verdicts, fallback, log


def run_all(bad, extra, only=None, without=()):
    targets = BAD_TARGETS if bad else TARGETS
    names = [target for target, _ in TARGETS]
    for name in (only or []) + list(without):
        if name not in names:
            raise SystemExit(f"own_checks.py: no check target {name}")
    targets = [(target, keys) for target, keys in targets
               if (only is None or target in only) and target not in without]
    if bad:
        extra = ["CHECK_DIR=build/checks/bad", "BAD_INPUT=1"] + extra
    pending = set() if bad else pending_keys()

    rows = []
    for target, keys in targets:
        status, verdicts, fallback, log = run_target(target, extra)
        for key in keys:
            verdict, figure, limit = verdicts.get(key, ["FAIL", "none", "-"] if verdicts else fallback)
            if status != 0 and verdict == "PASS":
                verdict = "FAIL"
            if verdict == "FAIL" and key in pending:
                verdict = "OPEN"
            rows.append((key, verdict, figure, limit, target, log))
            print(f"{key:26} {verdict:5} {figure:>10} {limit:>8}  make {target}", flush=True)

    print()
    print(f"{'key':26} {'verdict':7} {'figure':>10} {'limit':>8}  log")
    for key, verdict, figure, limit, target, log in rows:
        print(f"{key:26} {verdict:7} {figure:>10} {limit:>8}  {log}")

    if bad:
        passing = [row[0] for row in rows if row[1] != "FAIL"]
        print(f"\n{len(rows) - len(passing)} of {len(rows)} checks fail on their bad input")
        return not passing

    failed = [row[0] for row in rows if row[1] == "FAIL"]
    opened = [row[0] for row in rows if row[1] == "OPEN"]
    print(f"\n{len(rows) - len(failed) - len(opened)} passed, {len(opened)} open, {len(failed)} failed")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", action="store_true", help="run each check on its bad input; pass only if all fail")
    parser.add_argument("--merge", nargs="+", metavar=("KEY", "FILE"), help="verdict of one key from figure files")
    parser.add_argument("--drop-net", nargs=2, metavar=("SOURCE", "TARGET"), help="copy a SPEF without one net")
    parser.add_argument("--only", action="append", metavar="TARGET", help="run this check target only (repeatable)")
    parser.add_argument("--without", action="append", default=[], metavar="TARGET", help="leave this check target out (repeatable)")
    parser.add_argument("variables", nargs="*", help="VARIABLE=value, passed to every make call")
    arguments = parser.parse_args()

    if arguments.merge:
        return 0 if merge(arguments.merge[0], arguments.merge[1:]) else 1
    if arguments.drop_net:
        return 0 if drop_net(*arguments.drop_net) else 1
    return 0 if run_all(arguments.bad, arguments.variables, arguments.only, arguments.without) else 1


if __name__ == "__main__":
    sys.exit(main())
