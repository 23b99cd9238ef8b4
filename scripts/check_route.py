#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_route.py
# Fails on unlisted negative slack or router violations
# ----------------------------------------------------------------

"""Holds the routed layout's timing and router reports to signoff/pending.

Negative setup or hold slack in any mode, at the slow or the fast corner,
needs the pending row ``rauma_src:slack``, and a router violation needs
``rauma_src:routing``. A missing report, a missing figure, a line that
cannot be read or a mode and corner given twice fails.
"""

import argparse
import math
import re
import sys
from pathlib import Path

SUMMARY_FIELDS = {
    "stage": str,
    "corner": str,
    "setup WNS (ns)": float,
    "setup TNS (ns)": float,
    "hold WNS (ns)": float,
    "cells": int,
    "cell area (um2)": float,
    "macro area (um2)": float,
    "core area (um2)": float,
    "utilization (%)": float,
    "cell utilization of free area (%)": float,
}

# Liberty corner and mode, as in "fast_1p32V_m40C, mode func"
CORNER_LINE = re.compile(r"(slow|fast)_\w+, mode \w+")


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        names = [name for name in SUMMARY_FIELDS if line.startswith(name + " ")]
        if len(names) != 1:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        name = names[0]
        figures[name] = SUMMARY_FIELDS[name](line[len(name):].strip())
        if isinstance(figures[name], float) and not math.isfinite(figures[name]):
            raise ValueError(f"{path}:{number}: '{name}' is not a finite number")
    for name in ("stage", "corner", "setup WNS (ns)", "hold WNS (ns)"):
        if name not in figures:
            raise ValueError(f"{path}: no '{name}'")
    if figures["stage"] != "final":
        raise ValueError(f"{path}: stage is '{figures['stage']}', not final")
    if not CORNER_LINE.fullmatch(figures["corner"]):
        raise ValueError(f"{path}: cannot read the corner '{figures['corner']}'")
    return figures


def count_violations(path):
    count = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("violation type:"):
            count += 1
        elif line.strip() and not line.startswith("\t"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    return count


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--drc", type=Path, required=True)
    parser.add_argument("summaries", type=Path, nargs="+")
    arguments = parser.parse_args()

    failures = []
    try:
        keys = pending_keys(arguments.pending)
        violations = count_violations(arguments.drc)
        summaries = [(path, read_summary(path)) for path in arguments.summaries]
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # Router violations
    print(f"router violations: {violations}")
    if violations and "rauma_src:routing" not in keys:
        failures.append(f"{violations} router violations, not listed as rauma_src:routing")

    # Slack in each mode and corner
    seen = {}
    for path, figures in summaries:
        corner = figures["corner"]
        if corner in seen:
            failures.append(f"{path.name}: {corner} is given by {seen[corner].name} as well")
        seen[corner] = path
        setup = figures["setup WNS (ns)"]
        hold = figures["hold WNS (ns)"]
        print(f"{corner}: setup {setup:+.3f} ns, hold {hold:+.3f} ns")
        for check, slack in (("setup", setup), ("hold", hold)):
            if slack < 0 and "rauma_src:slack" not in keys:
                failures.append(f"{path.name}: {check} slack {slack:+.3f} ns at {corner},"
                                " not listed as rauma_src:slack")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS routed slack and router violations are listed where they miss")
    return 0


if __name__ == "__main__":
    sys.exit(main())
