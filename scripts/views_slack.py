#!/usr/bin/env python3
# ----------------------------------------------------------------
# views_slack.py
# Hand-off SDC against the project's constraints, by slack
# ----------------------------------------------------------------

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    print(f"views_slack: {message}", file=sys.stderr)
    sys.exit(2)


def run_session(work, name, corner, sdc, layout):
    prefix = work / name
    for suffix in (".summary", ".tsv"):
        prefix.with_suffix(suffix).unlink(missing_ok=True)
    env = dict(os.environ, CORNERS=corner, SDC=str(sdc), OUT=str(prefix), **layout)
    with open(prefix.with_suffix(".log"), "w") as log:
        subprocess.run(["sta", "-threads", "1", "-exit", str(ROOT / "scripts/views_timing.tcl")],
                       env=env, stdout=log, stderr=subprocess.STDOUT, check=False)
    return name


def read_session(work, name):
    prefix = work / name
    summary, table = prefix.with_suffix(".summary"), prefix.with_suffix(".tsv")
    if not summary.is_file() or not table.is_file():
        fail(f"session {name} wrote no results; see {prefix.with_suffix('.log')}")
    figures = {}
    for line in summary.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value.strip()
    for key in ("setup_wns", "hold_wns"):
        if key not in figures:
            fail(f"{summary}: no {key}")
        figures[key] = float(figures[key])
    slacks = {}
    lines = table.read_text().splitlines()
    if not lines or lines[0] != "endpoint\tsetup_ns\thold_ns":
        fail(f"{table}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{table}: cannot read '{line}'")
        slacks[fields[0]] = tuple(None if value == "-" else float(value) for value in fields[1:])
    if not slacks:
        fail(f"{table}: no endpoint")
    return figures, slacks


def compare_endpoints(project, handoff, tolerance):
    worst, where, only = 0.0, "-", []
    for endpoint in sorted(set(project) | set(handoff)):
        ours = project.get(endpoint, (None, None))
        theirs = handoff.get(endpoint, (None, None))
        for side, (a, b) in enumerate(zip(ours, theirs)):
            if (a is None) != (b is None):
                only.append(f"{endpoint} {('setup', 'hold')[side]}")
            elif a is not None and abs(a - b) > worst:
                worst, where = abs(a - b), f"{endpoint} {('setup', 'hold')[side]}"
    return worst, where, only


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the hand-off SDC files, MODE.sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", default="func shift mbist")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--drop", help="drop the first line holding this text from each hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = {key: os.environ[key] for key in ("NETLIST", "SPEF_SLOW", "SPEF_TYP", "SPEF_FAST") if key in os.environ}
    if len(layout) != 4:
        fail("NETLIST, SPEF_SLOW, SPEF_TYP and SPEF_FAST must be set")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    modes, corners = args.modes.split(), args.corners.split()

    handoff = {}
    for mode in modes:
        source = pathlib.Path(args.handoff) / f"{mode}.sdc"
        if not source.is_file():
            fail(f"missing hand-off SDC {source}")
        handoff[mode] = source
        if args.drop:
            lines = source.read_text().splitlines(keepends=True)
            hits = [index for index, line in enumerate(lines) if args.drop in line and not line.lstrip().startswith("#")]
            if not hits:
                fail(f"{source}: no line holds '{args.drop}'")
            handoff[mode] = work / f"{mode}_dropped.sdc"
            handoff[mode].write_text("".join(lines[:hits[0]] + lines[hits[0] + 1:]))
            print(f"{mode}: dropped line {hits[0] + 1}: {lines[hits[0]].strip()}")

    sessions = []
    for mode in modes:
        for corner in corners:
            sessions.append((f"{mode}_{corner}_project", corner, ROOT / "constraints" / f"{mode}.sdc"))
            sessions.append((f"{mode}_{corner}_handoff", corner, handoff[mode].resolve()))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name in pool.map(lambda session: run_session(work, *session, layout), sessions):
            print(f"session {name} done", flush=True)

    rows, failed = [], []
    for mode in modes:
        for corner in corners:
            project, project_slacks = read_session(work, f"{mode}_{corner}_project")
            theirs, handoff_slacks = read_session(work, f"{mode}_{corner}_handoff")
            worst, where, only = compare_endpoints(project_slacks, handoff_slacks, args.tolerance)
            setup = theirs["setup_wns"] - project["setup_wns"]
            hold = theirs["hold_wns"] - project["hold_wns"]
            verdict = "pass"
            if max(abs(setup), abs(hold), worst) > args.tolerance or only:
                verdict = "FAIL"
                failed.append(f"{mode}/{corner}")
            rows.append((mode, corner, project["setup_wns"], theirs["setup_wns"], project["hold_wns"],
                         theirs["hold_wns"], worst, where, len(project_slacks), len(only), verdict))
            for item in only[:5]:
                rows.append(("", "", None, None, None, None, None, f"constrained in one only: {item}", None, None, ""))

    lines = [f"hand-off SDC      {args.handoff}{' (dropped: ' + args.drop + ')' if args.drop else ''}",
             f"tolerance (ns)    {args.tolerance}",
             "",
             f"{'mode':<6} {'corner':<6} {'setup proj':>10} {'setup hand':>10} {'hold proj':>10} {'hold hand':>10} "
             f"{'endpt diff':>10} {'endpoints':>9} {'one only':>8}  result  worst endpoint"]
    for row in rows:
        mode, corner, setup_a, setup_b, hold_a, hold_b, worst, where, count, only, verdict = row
        if setup_a is None:
            lines.append(f"{'':<6} {'':<6} {where}")
            continue
        lines.append(f"{mode:<6} {corner:<6} {setup_a:>10.4f} {setup_b:>10.4f} {hold_a:>10.4f} {hold_b:>10.4f} "
                     f"{worst:>10.4f} {count:>9} {only:>8}  {verdict:<6}  {where}")
    lines.append("")
    lines.append(f"result: {'FAIL ' + ', '.join(failed) if failed else 'pass'}")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
