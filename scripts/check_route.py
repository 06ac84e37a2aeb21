#!/usr/bin/env python3
# ============================================================================
# check_route.py : router violations and final slack of each level
# ============================================================================

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")

# Every line of a router report belongs to one violation, which opens with
# its type
VIOLATION = re.compile(r"^\s*violation type\s*:")
DETAIL = re.compile(r"^\s*(srcs|bbox|congestion|comment)\b")

SLACK_FIGURE = re.compile(r"^slack_([a-z]+)_([a-z]+)_(setup|hold)_ns$")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def newest(folder, pattern, what):
    """The newest file of the folder that matches pattern."""
    found = [path for path in glob.glob(os.path.join(folder, pattern)) if os.path.isfile(path)]
    if not found:
        raise InputError(f"no {what} in {folder}")
    return max(found, key=lambda path: (os.path.getmtime(path), path))


def read_drc(path):
    """Violation count of one router report. An empty report is a clean route."""
    count = 0
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if VIOLATION.match(line):
                count += 1
            elif not (count and DETAIL.match(line)):
                raise InputError(f"{path} line {number} not understood: {line.strip()[:60]}")
    return count


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                continue
            match = SLACK_FIGURE.match(words[0])
            if not match:
                continue
            key = match.groups()
            if key in slacks:
                raise InputError(f"{path} line {number} repeats {words[0]}")
            if words[1] == "none":
                slacks[key] = None
                continue
            try:
                slacks[key] = float(words[1])
            except ValueError:
                raise InputError(f"{path} line {number} has no number: {line.strip()}")
    return slacks


def read_pending(path, prefix):
    """Keys of the pending list that belong to this check."""
    keys = set()
    if not os.path.exists(path):
        raise InputError(f"pending list {path} is missing")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].startswith(prefix):
                keys.add(words[0])
    return keys


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Results:
    def __init__(self, pending):
        self.rows = []
        self.pending = pending
        self.judged = set()

    def add(self, key, figure, target, passed):
        self.judged.add(key)
        if key in self.pending:
            state = "FAIL" if passed else "pending"
            if passed:
                figure += ", listed as pending but passes"
        else:
            state = "pass" if passed else "FAIL"
        self.rows.append((key, state, figure, target))

    def broken(self, key, reason):
        self.judged.add(key)
        self.rows.append((key, "FAIL", reason, ""))

    def stale(self, levels):
        for key in sorted(self.pending - self.judged):
            level = key.split("/")[1] if key.count("/") else ""
            if level in levels:
                self.rows.append((key, "FAIL", "listed as pending but names no item of this check", ""))

    def failed(self):
        return any(state == "FAIL" for _, state, _, _ in self.rows)

    def print(self):
        width = max(len(key) for key, _, _, _ in self.rows)
        for key, state, figure, target in self.rows:
            print(f"{key:<{width}}  {state:<7}  {figure:<40}  {target}".rstrip())


def check_level(results, level, folder):
    key = f"route/{level}/drc"
    try:
        report = newest(folder, "*_drc.rpt", "router DRC report")
        count = read_drc(report)
    except (InputError, OSError) as error:
        results.broken(key, str(error))
    else:
        results.add(key, f"{count} violations ({os.path.basename(report)})", "0", count == 0)

    base = f"route/{level}"
    try:
        figures = newest(folder, "6_final.figures", "final figures")
        slacks = read_slacks(figures)
    except (InputError, OSError) as error:
        results.broken(f"{base}/slack", str(error))
        return
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = f"{base}/{mode}/{corner}/{check}"
                if (mode, corner, check) not in slacks:
                    results.broken(key, f"no slack_{mode}_{corner}_{check}_ns in {figures}")
                    continue
                value = slacks[(mode, corner, check)]
                if value is None:
                    results.broken(key, f"nothing timed in {figures}")
                    continue
                results.add(key, f"{value:+.3f} ns", ">= 0 ns", value >= 0.0)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="layout folder of each level, named after the level")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    args = parser.parse_args(argv)

    levels = {os.path.basename(os.path.normpath(folder)): folder for folder in args.folders}

    try:
        pending = read_pending(args.pending, "route/")
    except InputError as error:
        print(f"route/pending  FAIL  {error}")
        return 1
    results = Results(pending)
    for level, folder in levels.items():
        check_level(results, level, folder)
    results.stale(set(levels))

    results.print()
    return 1 if results.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
