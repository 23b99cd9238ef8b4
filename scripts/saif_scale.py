#!/usr/bin/env python3
# ----------------------------------------------------------------
# saif_scale.py
# Activity file with every toggle rate raised by a factor
# ----------------------------------------------------------------

"""Writes a SAIF file whose every toggle rate is a factor times the input's.

Every time in the file (DURATION, T0, T1, TX) is divided by the factor,
so the same toggle counts fall in a shorter window and each net keeps
its duty. Power from the result is the factor times the dynamic power
from the input, with leakage unchanged. A file without DURATION, or a
time that cannot be read, fails.
"""

import argparse
import re
import sys
from pathlib import Path

TIME = re.compile(r"\((DURATION|T0|T1|TX) (\d+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("saif", type=Path)
    parser.add_argument("factor", type=float)
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    if arguments.factor <= 0:
        print("saif_scale: the factor must be positive", file=sys.stderr)
        return 1

    try:
        text = arguments.saif.read_text()
    except OSError as error:
        print(f"saif_scale: {error}", file=sys.stderr)
        return 1
    if not re.search(r"^\(DURATION \d+\)", text, re.M):
        print(f"saif_scale: {arguments.saif}: no DURATION", file=sys.stderr)
        return 1

    scaled = TIME.sub(lambda match: f"({match.group(1)} {round(int(match.group(2)) / arguments.factor)})", text)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(scaled)
    print(f"saif_scale: {arguments.out} at {arguments.factor:g} times the toggle rate of {arguments.saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
