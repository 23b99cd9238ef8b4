#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_window.py
# Start of the activity window from a bench log
# ----------------------------------------------------------------

"""Prints the start of the activity window, in ns, from the probe lines of a run.

The window is the last FRAMES sample periods of the run, so it ends where
the bench ends and covers every cycle of the frame equally often. It must
begin at least three periods after the last commit, so that ramps, fills
and the fetch window have settled.
"""

import argparse
import sys
from pathlib import Path

FRAME_CYCLES = 2250
SETTLE_FRAMES = 3


def read_probe(path):
    """The probe's strobe, commit and end lines, with the bench verdict."""
    strobes = []
    commits = []
    end = None
    period = None
    passed = False
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if line.startswith("BENCH PASS"):
            passed = True
        if not words or words[0] != "POWER":
            continue
        if words[1] == "strobe":
            strobes.append((int(words[2]), float(words[3])))
        elif words[1] == "commit":
            commits.append((int(words[2]), float(words[3])))
        elif words[1] == "end":
            end = (int(words[2]), float(words[3]))
        elif words[1] == "period_ns":
            period = float(words[2])
    return strobes, commits, end, period, passed


def window_start(path, frames):
    strobes, commits, end, period, passed = read_probe(path)
    if not passed:
        raise ValueError(f"{path}: the bench did not pass")
    if end is None or period is None:
        raise ValueError(f"{path}: no end or period line from the probe")
    if len(strobes) < frames + 1:
        raise ValueError(f"{path}: {len(strobes)} strobes, fewer than {frames + 1}")
    steps = {later[0] - earlier[0] for earlier, later in zip(strobes[-frames - 1:], strobes[-frames:])}
    if steps != {FRAME_CYCLES}:
        raise ValueError(f"{path}: strobe spacing {sorted(steps)} in the last frames, not {FRAME_CYCLES}")
    start = end[1] - frames * FRAME_CYCLES * period
    settled = (commits[-1][1] if commits else 0.0) + SETTLE_FRAMES * FRAME_CYCLES * period
    if start < settled:
        raise ValueError(f"{path}: window from {start:.3f} ns starts before the run settles at {settled:.3f} ns")
    return start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", type=Path)
    parser.add_argument("frames", type=int)
    arguments = parser.parse_args()
    try:
        start = window_start(arguments.log, arguments.frames)
    except (OSError, ValueError) as error:
        print(f"power_window: {error}", file=sys.stderr)
        return 1
    print(f"{start:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
