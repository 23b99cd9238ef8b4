#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_changes.py
# Added and moved cells of a release ECO
# ----------------------------------------------------------------

"""Lists the cells that a release ECO added and the start cells that it
moved, one name a line, for the layout picture. Fill, decap and tap cells
are left out, as in the frozen table."""

import argparse
import sys

from eco_frozen import PHYSICAL, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="routed DEF of the release before")
    parser.add_argument("final", help="routed DEF of the ECO")
    parser.add_argument("--added", required=True)
    parser.add_argument("--moved", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    if not start or not final:
        print("eco_changes.py: a DEF has no components", file=sys.stderr)
        sys.exit(1)

    added = sorted(name for name, cell in final.items()
                   if name not in start and not PHYSICAL.search(cell[0]))
    moved = sorted(name for name, cell in final.items()
                   if name in start and not PHYSICAL.search(cell[0])
                   and cell[1] != start[name][1])

    with open(args.added, "w") as handle:
        handle.writelines(f"{name}\n" for name in added)
    with open(args.moved, "w") as handle:
        handle.writelines(f"{name}\n" for name in moved)
    print(f"eco_changes.py: {len(added)} cells added, {len(moved)} moved")


if __name__ == "__main__":
    main()
