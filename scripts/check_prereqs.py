#!/usr/bin/env python3
# ============================================================================
# check_prereqs.py : tools, Python modules and folders that a target needs
# ============================================================================
"""Checks, before a long target starts, that every command, Python module
and folder that it needs is present, and names each one that is missing
with the step that installs it. Exit status 1 if anything is missing."""

import argparse
import importlib.util
import os
import shutil
import sys


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--target", default="the target", help="name printed in messages")
    parser.add_argument("--command", action="append", default=[], help="command on PATH")
    parser.add_argument("--module", action="append", default=[], help="Python module")
    parser.add_argument("--folder", action="append", default=[], help="folder, as NAME=PATH")
    parser.add_argument("--module-hint", default="python3 -m pip install -r requirements-model.txt",
                        help="install step printed for a missing module")
    args = parser.parse_args(argv)

    missing = []
    for command in args.command:
        if shutil.which(command) is None:
            missing.append(f"command '{command}' is not on PATH")
    for module in args.module:
        if importlib.util.find_spec(module) is None:
            missing.append(f"Python module '{module}' is not installed for {sys.executable}"
                           f" (install: {args.module_hint})")
    for entry in args.folder:
        name, sep, path = entry.partition("=")
        if not sep:
            missing.append(f"folder entry '{entry}' is not NAME=PATH")
        elif not path or not os.path.isdir(path):
            missing.append(f"{name} folder '{path}' does not exist")

    checked = len(args.command) + len(args.module) + len(args.folder)
    if checked == 0:
        print(f"prereqs: nothing was given to check for {args.target}")
        return 1
    for line in missing:
        print(f"prereqs: {args.target}: {line}")
    if missing:
        print(f"prereqs: {args.target} cannot run; {len(missing)} of {checked} prerequisites missing")
        return 1
    print(f"prereqs: {args.target}: all {checked} prerequisites present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
