#!/usr/bin/env python3
# ----------------------------------------------------------------
# views_ports.py
# Liberty views read back and held to flat port timing
# ----------------------------------------------------------------

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KINDS = (("in", 0, "input setup"), ("in", 1, "input hold"), ("out", 0, "output max"), ("out", 1, "output min"),
         ("bound", 0, "input bound"))


def fail(message):
    print(f"views_ports: {message}", file=sys.stderr)
    sys.exit(2)


def run(command, env, log, out):
    pathlib.Path(out).unlink(missing_ok=True)
    with open(log, "w") as stream:
        status = subprocess.run(command, env=dict(os.environ, **env), stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not pathlib.Path(out).is_file():
        return f"{' '.join(command[:1])} failed (exit {status}); see {log}"
    return ""


def read_ports(path):
    table = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0] != "port\tdirection\tsetup_ns\thold_ns":
        fail(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}: cannot read '{line}'")
        table[fields[0]] = (fields[1], tuple(None if value == "-" else float(value) for value in fields[2:]))
    if not table:
        fail(f"{path}: no port")
    return table


def read_readback(path):
    figures = {"lef_only": [], "lib_only": []}
    for line in pathlib.Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        if key in figures:
            figures[key].append(value.strip())
        else:
            figures[key] = value.strip()
    for key in ("size_um", "lef_pins", "lib_pins"):
        if key not in figures:
            fail(f"{path}: no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--mode", default="func", help="mode of the views and of their hand-off SDC")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--view-corner", action="append", default=[],
                        help="CORNER=VIEW: hold CORNER's flat timing to another corner's view")
    parser.add_argument("--note", type=float, default=0.020, help="list every arc off by more (ns)")
    parser.add_argument("--limit", type=float, default=0.100, help="fail on an arc off by more (ns)")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--compare-only", action="store_true", help="compare the results of an earlier run")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    views, work = pathlib.Path(args.views), pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split()
    chosen = dict(item.split("=", 1) for item in args.view_corner)
    netlist = os.environ.get("NETLIST", "")
    if not netlist:
        fail("NETLIST must be set, with SPEF_<CORNER> for each corner")
    sdc = views / f"rauma_src_{args.mode}.sdc"
    lef = views / "rauma_src.lef"

    # The func views keep the names of the first hand-off, without the mode.
    def liberty_of(corner):
        stem = "rauma_src" if args.mode == "func" else f"rauma_src_{args.mode}"
        return views / f"{stem}_{chosen.get(corner, corner)}.lib"

    for path in [sdc, lef] + [liberty_of(corner) for corner in corners]:
        if not path.is_file():
            fail(f"missing view {path}")

    jobs = []
    for corner in corners:
        liberty = liberty_of(corner)
        common = {"CORNERS": corner, "SDC": str(sdc.resolve()), "NETLIST": netlist}
        jobs.append((["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts/views_readback.tcl")],
                     {"LEF": str(lef.resolve()), "LIBERTY": str(liberty.resolve()), "OUT": str(work / f"readback_{corner}.txt")},
                     work / f"readback_{corner}.log", work / f"readback_{corner}.txt"))
        jobs.append((["sta", "-threads", "1", "-exit", str(ROOT / "scripts/views_ports.tcl")],
                     dict(common, KIND="view", LIBERTY=str(liberty.resolve()), OUT=str(work / f"view_{corner}.tsv")),
                     work / f"view_{corner}.log", work / f"view_{corner}.tsv"))
        jobs.append((["sta", "-threads", "1", "-exit", str(ROOT / "scripts/views_ports.tcl")],
                     dict(common, KIND="flat", OUT=str(work / f"flat_{corner}.tsv")),
                     work / f"flat_{corner}.log", work / f"flat_{corner}.tsv"))
    if not args.compare_only:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            errors = [error for error in pool.map(lambda job: run(*job), jobs) if error]
        if errors:
            fail("; ".join(errors))
    for *_, out in jobs:
        if not pathlib.Path(out).is_file():
            fail(f"missing result {out}")

    lines, failed, listed = [], [], []
    header = f"{'corner':<6} {'view':<6} {'arc kind':<13} {'arcs':>5} {'largest (ns)':>12} {'mean (ns)':>10}  port"
    for corner in corners:
        view_corner = chosen.get(corner, corner)
        readback = read_readback(work / f"readback_{corner}.txt")
        if readback["lef_only"] or readback["lib_only"] or readback["lef_pins"] != readback["lib_pins"]:
            failed.append(f"{corner}: LEF and Liberty ports differ")
        flat = read_ports(work / f"flat_{corner}.tsv")
        view = read_ports(work / f"view_{corner}.tsv")
        # An input with a setup but no hold check in flat timing is held by
        # the SDC's bound alone (set_max_delay -ignore_clock_latency with
        # set_false_path -hold). The view folds the clock's latency into its
        # recovery arc, which the bound does not see, so these are listed
        # apart and not held to the limit.
        for port, (side, slacks) in flat.items():
            if side == "in" and slacks[0] is not None and slacks[1] is None:
                flat[port] = ("bound", slacks)
                view[port] = ("bound", view.get(port, (side, (None, None)))[1])
        for direction, column, kind in KINDS:
            differences = []
            for port, (side, flat_slacks) in sorted(flat.items()):
                if side != direction:
                    continue
                ours = flat_slacks[column]
                theirs = view.get(port, (side, (None, None)))[1][column]
                if (ours is None) != (theirs is None):
                    failed.append(f"{corner}: {kind} of {port} only in the {'flat timing' if theirs is None else 'view'}")
                    continue
                if ours is None:
                    continue
                differences.append((theirs - ours, port))
            if not differences:
                lines.append(f"{corner:<6} {view_corner:<6} {kind:<13} {0:>5} {'-':>12} {'-':>10}  -")
                continue
            largest, port = max(differences, key=lambda item: abs(item[0]))
            mean = sum(value for value, _ in differences) / len(differences)
            lines.append(f"{corner:<6} {view_corner:<6} {kind:<13} {len(differences):>5} {largest:>+12.4f} {mean:>+10.4f}  {port}")
            for value, name in differences:
                if abs(value) > args.note:
                    listed.append(f"{corner:<6} {kind:<13} {name:<24} {value:+.4f}")
                if abs(value) > args.limit and direction != "bound":
                    failed.append(f"{corner}: {kind} of {name} off by {value:+.4f} ns")

    named = f"{views} ({args.mode} mode)" if args.mode != "func" else str(views)
    text = [f"views             {named}",
            f"view per corner   {', '.join(f'{corner}: {chosen.get(corner, corner)}' for corner in corners)}",
            "difference        view's slack less flat slack, at each port (+: the view is optimistic)",
            "",
            header] + lines + ["", f"arcs off by more than {args.note} ns: {len(listed)}"] + listed + [""]
    text.append(f"result: {'FAIL ' + '; '.join(failed[:20]) if failed else 'pass'}")
    pathlib.Path(args.report).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
