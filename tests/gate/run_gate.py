#!/usr/bin/env python3
# ----------------------------------------------------------------
# run_gate.py
# Gate-level checks of the routed netlist
# ----------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
SIMULATE = os.path.join(REPO, "tools", "netlist_sim.sh")
CHAINS = 17
MACROS = 18

BENCHES = {
    "scan": ("scan_shift_tb", [os.path.join(HERE, "scan_shift_tb.sv")]),
    "reset": ("reset_x_tb", [os.path.join(HERE, "reset_x_tb.sv")]),
    "mbist": ("mbist_tb", [os.path.join(REPO, "tb", "rauma_tap_driver.sv"), os.path.join(HERE, "mbist_tb.sv")]),
}
SCAN_ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(-?\d+)\s+(\d+)\s+(\d+)\s*$")
MBIST_ROW = re.compile(r"^\s*(\d+)\s+([01x])\s+(\d+|x)\s+(\d+)\s+(\d+)\s*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def scan_rows(log):
    rows = {}
    header = False
    for line in log:
        if line.startswith("chain  length"):
            header = True
            continue
        match = SCAN_ROW.match(line) if header else None
        if match:
            chain, length, measured, compared, mismatches = map(int, match.groups())
            rows[chain] = (length, measured, compared, mismatches)
    if sorted(rows) != list(range(CHAINS)):
        fail(f"chain table unparsed ({len(rows)} rows)")
    return rows


def mbist_rows(log):
    rows = {}
    header = False
    for line in log:
        if line.startswith("macro  fail"):
            header = True
            continue
        match = MBIST_ROW.match(line) if header else None
        if match:
            rows[int(match.group(1))] = match.group(2)
    if sorted(rows) != list(range(MACROS)):
        fail(f"macro table unparsed ({len(rows)} rows)")
    return rows


def main():
    # With --bad or --fault the check runs on a broken copy and succeeds
    # only if it fails on exactly the broken part.
    parser = argparse.ArgumentParser(description="Gate-level check of a netlist")
    parser.add_argument("check", choices=sorted(BENCHES))
    parser.add_argument("netlist")
    parser.add_argument("stitch_log", nargs="?")
    parser.add_argument("--bad", choices=("swap", "cut", "bypass", "noreset"))
    parser.add_argument("--fault", type=int, choices=range(MACROS), metavar="MACRO")
    parser.add_argument("--work", help="work folder (default build/gatesim/CHECK)")
    arguments = parser.parse_args()

    check = arguments.check
    bad = arguments.bad
    if bad and (check == "mbist" or (bad == "noreset") != (check == "reset")):
        parser.error(f"--bad {bad} does not apply to {check}")
    if arguments.fault is not None and check != "mbist":
        parser.error("--fault applies to mbist only")
    if check == "scan" and not arguments.stitch_log:
        parser.error("scan needs the stitch log")
    for path in (arguments.netlist, arguments.stitch_log):
        if path and not os.path.isfile(path):
            fail(f"missing {path}")

    label = check + (f"-{bad}" if bad else "") + (f"-fault{arguments.fault}" if arguments.fault is not None else "")
    work = os.path.abspath(arguments.work or os.path.join(REPO, "build", "gatesim", label))
    os.makedirs(work, exist_ok=True)
    netlist = os.path.abspath(arguments.netlist)
    plusargs = []

    # Chains traced on the given netlist and held against the stitch log
    if check == "scan":
        lengths = os.path.join(work, "lengths.f")
        traced = subprocess.run([sys.executable, os.path.join(HERE, "scan_chains.py"), "trace", netlist,
                                 arguments.stitch_log, "--plusargs", lengths], text=True, capture_output=True)
        print(traced.stdout, end="")
        if traced.returncode != 0:
            print(traced.stderr, end="")
            fail("chain tracing")
        plusargs += ["-f", lengths]

    if bad:
        broken = os.path.join(work, f"{bad}.v")
        made = subprocess.run([sys.executable, os.path.join(HERE, "scan_chains.py"), "break", netlist, bad, broken],
                              text=True, capture_output=True)
        print(made.stdout + made.stderr, end="")
        if made.returncode != 0:
            fail(f"no {bad} copy of the netlist")
        netlist = broken
    if arguments.fault is not None:
        plusargs.append(f"+fault_macro={arguments.fault}")

    top, sources = BENCHES[check]
    log_path = os.path.join(work, "sim.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    start = time.time()
    status = subprocess.run(["bash", SIMULATE, work, top, netlist] + sources + plusargs).returncode
    seconds = time.time() - start
    try:
        with open(log_path) as handle:
            log = handle.read().splitlines()
    except OSError:
        fail(f"no simulation log {log_path}")

    print("\n".join(log))
    print(f"simulation: exit status {status}, {seconds:.0f} s, log {log_path}")

    if status == 124:
        fail("time-out")
    results = [line for line in log if line.startswith("RESULT ")]
    if len(results) != 1:
        fail(f"{len(results)} result lines in the log")
    passed = results[0].startswith(f"RESULT {check} PASS")

    # Good input: the simulator, the bench and its table must all pass
    if not bad and arguments.fault is None:
        if status != 0 or not passed:
            fail(f"{check} check on {arguments.netlist}")
        if check == "scan":
            for chain, (length, measured, compared, mismatches) in scan_rows(log).items():
                if mismatches or measured != length or compared == 0:
                    fail(f"chain {chain} in the table")
        elif check == "reset":
            if "end, unknown: none" not in log:
                fail("no final line of known outputs")
        elif any(flag != "0" for flag in mbist_rows(log).values()):
            fail("a macro is flagged in the table")
        print(f"PASS: {check} check on {arguments.netlist}")
        return

    # Bad input: the bench must fail, and on the broken part alone
    if status == 0 or passed:
        fail(f"{check} check passed on a bad input")
    if check == "scan":
        failing = {chain for chain, (length, measured, compared, mismatches) in scan_rows(log).items()
                   if mismatches or measured != length}
        expected = set(range(16)) if bad == "bypass" else {3}
        if failing != expected:
            fail(f"chains {sorted(failing)} failed, expected {sorted(expected)}")
    elif check == "reset":
        unknown = [line for line in log if line.startswith("end, unknown:")]
        if unknown != ["end, unknown: s_axil_bvalid"]:
            fail(f"unknown outputs at the end: {unknown}")
    else:
        flagged = {macro for macro, flag in mbist_rows(log).items() if flag != "0"}
        if flagged != {arguments.fault}:
            fail(f"macros {sorted(flagged)} reported failing, expected {arguments.fault}")
    print(f"PASS: {check} check rejected the {bad or 'stuck data bit'} input as expected")


if __name__ == "__main__":
    main()
