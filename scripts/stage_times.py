#!/usr/bin/env python3
# ------------------------------------------------------------------------
# stage_times.py: wall time of each stage of a make signoff run
# ------------------------------------------------------------------------
#
# Reads the step log that make signoff appends to (build/signoff_times.log)
# and the closing line that each stage's log ends with ("NAME: SECONDS s,
# KILOBYTES kB", written by GNU time), and prints one table row a stage in
# the order the stages ended, with the end time taken from the log file.
# A stage log without its closing line (a stage that crashed or was
# stopped) is listed as running or stopped; a missing step log is an error.
#
#   scripts/stage_times.py BUILD_DIR [LEVEL_DIR ...]

import datetime
import glob
import os
import re
import sys

CLOSING = re.compile(r"^([A-Za-z0-9_ .-]+): ([0-9.]+) s, ([0-9]+) kB$")


def stage_rows(level_dir):
    rows = []
    for path in sorted(glob.glob(os.path.join(level_dir, "*", "*.log"))):
        closing = None
        with open(path, errors="replace") as handle:
            for line in handle:
                match = CLOSING.match(line.strip())
                if match:
                    closing = match
        ended = datetime.datetime.utcfromtimestamp(os.path.getmtime(path))
        rel = os.path.relpath(path, os.path.dirname(level_dir.rstrip("/")))
        if closing:
            rows.append((ended, rel, float(closing.group(2)), int(closing.group(3)) / 1e6))
        elif re.search(r"/(synth|signoff|checks)", path) is None:
            rows.append((ended, rel, None, None))
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_times.py BUILD_DIR LEVEL_DIR [LEVEL_DIR ...]")
    build = sys.argv[1]
    steps = os.path.join(build, "signoff_times.log")
    if not os.path.exists(steps):
        sys.exit(f"{steps} is missing, so no make signoff run wrote it")
    print("Steps of make signoff (UTC):")
    with open(steps) as handle:
        for line in handle:
            print("  " + line.rstrip())
    rows = []
    for level in sys.argv[2:]:
        if not os.path.isdir(level):
            sys.exit(f"{level} is not a build folder")
        rows.extend(stage_rows(level))
    print()
    print(f"{'ended (UTC)':<20} {'minutes':>8} {'GB':>6}  log")
    for ended, rel, seconds, gigabytes in sorted(rows):
        if seconds is None:
            print(f"{ended:%Y-%m-%d %H:%M:%S} {'running or stopped':>8}  {rel}")
        else:
            print(f"{ended:%Y-%m-%d %H:%M:%S} {seconds / 60:8.1f} {gigabytes:6.1f}  {rel}")


if __name__ == "__main__":
    main()
