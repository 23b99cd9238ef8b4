#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_check.py
# Judges workload power and SRAM enable duty
# ----------------------------------------------------------------

"""Holds the power and SRAM enable figures of three workloads to their limits.

Standard-cell power (every group but the macros and pads) at idle must be
at most 15 % and at partial load at most 25 % of full load. The mean
enable duty of the 18 SRAM macros at partial load must be at most 6 %,
and at idle no macro may be enabled outside a host access. Each run must
pass its bench, match its RTL run cycle for cycle, and cover exactly the
window of its activity file. A missing file, section or figure, or a line
that cannot be read, fails. With --pending, a power ratio over its limit
is reported but passes while the open-items file lists its key
(idle_power, partial_power).
"""

import argparse
import re
import sys
from pathlib import Path

WORKLOADS = ("workload", "partial", "idle")
FRAME_CYCLES = 2250
MACROS = 18
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.25
DUTY_LIMIT = 0.06
ANNOTATION_LIMIT = 0.005
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
MACRO_LINE = re.compile(r"^POWER macro (\S+) enabled (\d+) outside_host (\d+) reads (\d+) writes (\d+) "
                        r"bist (\d+) unknown (\d+)$")


# ---------------------------------------------------------------- simulation

def read_run(path):
    """Probe figures of one simulation log."""
    run = {"passed": False, "macros": {}}
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("BENCH PASS"):
            run["passed"] = True
        if not line.startswith("POWER "):
            continue
        words = line.split()
        kind = words[1]
        if kind in ("strobe", "commit"):
            continue
        if kind == "macro":
            match = MACRO_LINE.match(line)
            if not match:
                raise ValueError(f"{path}: cannot read '{line}'")
            name = match.group(1).removesuffix(".u_power_count")
            run["macros"][name] = dict(zip(("enabled", "outside_host", "reads", "writes", "bist", "unknown"),
                                           (int(value) for value in match.groups()[1:])))
        elif kind == "end":
            run["end"] = (int(words[2]), float(words[3]))
        elif kind == "period_ns":
            run["period_ns"] = float(words[2])
        elif kind == "window_from_ns":
            run["from_ns"] = float(words[2])
        elif kind == "window_cycles":
            run["window_cycles"] = int(words[2])
        elif kind == "host_accesses":
            run["host_accesses"] = int(words[2])
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    return run


def saif_duration(path):
    """DURATION of a SAIF file, in its time unit, and that unit in ps."""
    with path.open() as stream:
        head = stream.read(4096)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    timescale = re.search(r"\(TIMESCALE (\d+) (ps|ns)\)", head)
    if not duration or not timescale:
        raise ValueError(f"{path}: no DURATION or TIMESCALE")
    unit_ps = int(timescale.group(1)) * (1000 if timescale.group(2) == "ns" else 1)
    return int(duration.group(1)) * unit_ps


def unknown_nets(path):
    """Nets that are unknown through the whole window, and nets that are unknown in part of it."""
    duration = None
    whole = part = nets = 0
    for line in path.open():
        if duration is None:
            found = re.match(r"^\(DURATION (\d+)\)", line)
            if found:
                duration = int(found.group(1))
            continue
        found = re.search(r"\(TX (\d+)\) \(TC \d+\)\)$", line)
        if not found:
            continue
        nets += 1
        unknown = int(found.group(1))
        whole += unknown == duration
        part += 0 < unknown < duration
    if duration is None or not nets:
        raise ValueError(f"{path}: no DURATION or no nets")
    return nets, whole, part


def check_run(sim_dir, workload, frames, problems):
    netlist = read_run(sim_dir / f"{workload}.log")
    rtl = read_run(sim_dir / f"{workload}_rtl.log")
    for name, run in (("netlist", netlist), ("RTL", rtl)):
        if not run["passed"]:
            problems.append(f"{workload}: the {name} run did not pass its bench")
    for key in ("end", "period_ns", "from_ns", "window_cycles"):
        if key not in netlist:
            raise ValueError(f"{sim_dir / (workload + '.log')}: no '{key}' line from the probe")
    if "end" not in rtl:
        raise ValueError(f"{sim_dir / (workload + '_rtl.log')}: no 'end' line from the probe")
    if netlist["end"] != rtl["end"]:
        problems.append(f"{workload}: the netlist run ends at {netlist['end']}, the RTL run at {rtl['end']}")
    if netlist["window_cycles"] != frames * FRAME_CYCLES:
        problems.append(f"{workload}: the window holds {netlist['window_cycles']} cycles, "
                        f"not {frames * FRAME_CYCLES}")
    window_ps = round(netlist["end"][1] * 1000) - round(netlist["from_ns"] * 1000)
    duration_ps = saif_duration(sim_dir / f"{workload}.saif")
    if abs(duration_ps - window_ps) > 1:
        problems.append(f"{workload}: the activity covers {duration_ps} ps, the window {window_ps} ps")
    if len(netlist["macros"]) != MACROS:
        problems.append(f"{workload}: {len(netlist['macros'])} SRAM macros counted, not {MACROS}")
    for name, counts in netlist["macros"].items():
        if counts["unknown"] or counts["bist"]:
            problems.append(f"{workload}: {name} has an unknown enable or BIST access in the window")
    nets, whole, part = unknown_nets(sim_dir / f"{workload}_nets.saif")
    if part:
        problems.append(f"{workload}: {part} nets are unknown in part of the window")
    netlist["unknown_nets"] = (nets, whole)
    netlist["window_ns"] = window_ps / 1000.0
    return netlist


# ---------------------------------------------------------------- power reports

def read_power(path, workload):
    """Group powers in W, per-macro powers in W and the activity annotation."""
    lines = path.read_text().splitlines()
    header = {}
    groups = {}
    macros = {}
    annotation = {}
    section = "header"
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if section == "header":
            if words[0] in ("workload", "activity", "layout", "corner"):
                header[words[0]] = " ".join(words[1:])
                continue
            section = "annotation"
        if section == "annotation":
            if len(words) == 2 and words[1].isdigit():
                annotation[words[0]] = int(words[1])
                continue
            if words[0] == "Group":
                section = "groups"
                continue
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        if section == "groups":
            if words[0] in GROUPS and len(words) == 6:
                groups[words[0]] = float(words[4])
                if words[0] == "Total":
                    section = "after groups"
                continue
            if line.startswith("-") or words[0] == "Power":
                continue
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        if section == "after groups":
            if all(re.fullmatch(r"\d+(\.\d+)?%", word) for word in words):
                continue
            if words[0] == "Internal":
                section = "instances"
                continue
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        if section == "instances":
            if line.startswith("-") or words[0] == "Power":
                continue
            if len(words) == 5 and all(re.fullmatch(NUMBER, word) for word in words[:4]):
                macros[words[4]] = float(words[3])
                continue
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if header.get("workload") != workload:
        raise ValueError(f"{path}: workload '{header.get('workload')}', expected '{workload}'")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ValueError(f"{path}: no power for {', '.join(missing)}")
    if len(macros) != MACROS:
        raise ValueError(f"{path}: power of {len(macros)} macro instances, expected {MACROS}")
    if "unannotated" not in annotation or "saif" not in annotation:
        raise ValueError(f"{path}: no activity annotation counts")
    return header, groups, macros, annotation


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_sram(path):
    """Workload -> access-based power of all macros, in W."""
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t")[:2] != ["workload", "macro"]:
        raise ValueError(f"{path}: not an SRAM power table")
    totals = {}
    counts = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 9:
            raise ValueError(f"{path}:{number}: cannot read '{row}'")
        power = float(fields[7]) + float(fields[8])
        for key in (fields[0], (fields[0], macro_kind(fields[1]))):
            totals[key] = totals.get(key, 0.0) + power
        counts[fields[0]] = counts.get(fields[0], 0) + 1
    for workload in WORKLOADS:
        if counts.get(workload) != MACROS:
            raise ValueError(f"{path}: {counts.get(workload, 0)} macros for {workload}, expected {MACROS}")
    return totals


# ---------------------------------------------------------------- judgement

def row(workload, label, value):
    return f"{workload:10s} {label:24s} {value}"


def macro_kind(name):
    for kind in ("sample_ram", "kernel_ram", "pos_ram", "motion_ram"):
        if kind in name:
            return kind
    raise ValueError(f"macro {name} is of no known kind")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim", type=Path, required=True, help="folder of the simulation logs and SAIF files")
    parser.add_argument("--power", type=Path, required=True, help="folder of the power reports")
    parser.add_argument("--sram", type=Path, required=True, help="access-based SRAM power table")
    parser.add_argument("--frames", type=int, default=8)
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--pending", type=Path, help="open items that excuse a listed power miss")
    arguments = parser.parse_args()

    problems = []
    listed = []
    lines = []
    try:
        runs = {name: check_run(arguments.sim, name, arguments.frames, problems) for name in WORKLOADS}
        reports = {name: read_power(arguments.power / f"power_{name}.rpt", name) for name in WORKLOADS}
        kinds = {name: macro_kind(name) for name in runs["partial"]["macros"]}
        counted = read_sram(arguments.sram)
        pending = pending_keys(arguments.pending) if arguments.pending else set()
    except (OSError, ValueError) as error:
        print(f"power_check: {error}", file=sys.stderr)
        return 1

    layout = reports["workload"][0].get("layout", "unknown")
    lines.append(row("", "layout", layout))
    lines.append(row("", "window", f"last {arguments.frames} sample periods of each run"))

    cell_power = {}
    for name in WORKLOADS:
        header, groups, macros, annotation = reports[name]
        if header.get("layout") != layout:
            problems.append(f"{name}: power of layout {header.get('layout')}, not {layout}")
        pins = sum(annotation.values())
        unannotated = annotation["unannotated"] / pins if pins else 1.0
        if unannotated > ANNOTATION_LIMIT:
            problems.append(f"{name}: {100 * unannotated:.2f} % of pins without activity, "
                            f"limit {100 * ANNOTATION_LIMIT:.1f} %")
        cell_power[name] = groups["Total"] - groups["Macro"] - groups["Pad"]
        lines.append(row(name, "total, OpenSTA (mW)", f"{1000 * groups['Total']:8.2f}"))
        lines.append(row(name, "cells (mW)", f"{1000 * cell_power[name]:8.2f}"))
        lines.append(row(name, "clock group (mW)", f"{1000 * groups['Clock']:8.2f}"))
        lines.append(row(name, "SRAM, OpenSTA (mW)", f"{1000 * groups['Macro']:8.2f}"))
        lines.append(row(name, "SRAM counted (mW)", f"{1000 * counted[name]:8.2f}"))
        lines.append(row(name, "total counted (mW)", f"{1000 * (cell_power[name] + counted[name]):8.2f}"))
        for kind in ("sample_ram", "kernel_ram", "pos_ram", "motion_ram"):
            lines.append(row(name, f"{kind} (mW)", f"{1000 * counted[name, kind]:8.3f}"))
        lines.append(row(name, "pins without activity (%)", f"{100 * unannotated:8.3f}"))
        nets, whole = runs[name]["unknown_nets"]
        lines.append(row(name, "nets unknown throughout", f"{whole:8d} of {nets}"))

    if cell_power["workload"] <= 0:
        problems.append("full-load standard-cell power is not positive")
    else:
        for name, limit in (("idle", IDLE_LIMIT), ("partial", PARTIAL_LIMIT)):
            ratio = cell_power[name] / cell_power["workload"]
            verdict = "pass" if ratio <= limit else "FAIL"
            lines.append(row(name, "cells / full load (%)", f"{100 * ratio:8.2f}  limit {100 * limit:.0f}  {verdict}"))
            if ratio > limit:
                miss = f"{name} standard-cell power is {100 * ratio:.1f} % of full load, limit {100 * limit:.0f} %"
                (listed if f"{name}_power" in pending else problems).append(miss)

    for name in WORKLOADS:
        run = runs[name]
        cycles = run["window_cycles"]
        duties = {macro: counts["enabled"] / cycles for macro, counts in run["macros"].items()}
        mean = sum(duties.values()) / MACROS
        for kind in ("sample_ram", "kernel_ram", "pos_ram", "motion_ram"):
            members = [duty for macro, duty in duties.items() if kinds.get(macro) == kind]
            if members:
                lines.append(row(name, f"{kind} duty (%)", f"{100 * sum(members) / len(members):8.3f}"))
        reads = sum(counts["reads"] for counts in run["macros"].values())
        writes = sum(counts["writes"] for counts in run["macros"].values())
        outside = sum(counts["outside_host"] for counts in run["macros"].values())
        lines.append(row(name, "mean duty of 18 (%)", f"{100 * mean:8.3f}"))
        lines.append(row(name, "SRAM accesses", f"{reads} reads, {writes} writes in {cycles} cycles"))
        lines.append(row(name, "enabled outside host", f"{outside} macro cycles"))
        if name == "partial":
            verdict = "pass" if mean <= DUTY_LIMIT else "FAIL"
            lines.append(row(name, "mean duty limit (%)", f"{100 * DUTY_LIMIT:8.0f}  {verdict}"))
            if mean > DUTY_LIMIT:
                problems.append(f"partial-load mean enable duty {100 * mean:.2f} %, limit {100 * DUTY_LIMIT:.0f} %")
        if name == "idle":
            verdict = "pass" if outside == 0 else "FAIL"
            lines.append(row(name, "none outside host", f"{'':8s}  {verdict}"))
            if outside:
                problems.append(f"idle: {outside} enabled SRAM cycles outside host access")

    text = "\n".join(lines) + "\n"
    text += "".join(f"listed miss: {miss}\n" for miss in listed)
    text += "".join(f"miss: {problem}\n" for problem in problems)
    text += "result: " + ("FAIL" if problems else "pass") + (f", {len(listed)} listed misses" if listed else "") + "\n"
    if arguments.summary:
        arguments.summary.write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
