#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_chains.py
# Scan chain tracing and broken netlist copies
# ----------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 17
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
STITCH = re.compile(r"chain\s+(\d+)\s+(\d+) flops")

# Cells that pass a scan bit on, inverted or not
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate|inv)\w*$")
RESET_SYNCS = ("u_core_reset_sync", "u_ctrl_reset_sync", "u_bist_reset_sync", "u_tap_reset_sync")


def fail(message):
    print(f"scan_chains.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        cells.append((match.group(1), match.group(2).strip(), pins))
    if len(cells) < 1000:
        fail(f"{path}: only {len(cells)} cells parsed")
    return text, cells


def driver_map(cells):
    drivers = {}
    for master, name, pins in cells:
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (master, name, pins)
    return drivers


def trace(cells):
    """Chains as lists of flop names from scan_in to scan_out, and the
    number of inversions on each chain's path."""
    drivers = driver_map(cells)
    scan_flops = {name for master, name, pins in cells if master.startswith("sg13g2_sdf")}
    chains = []
    parities = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net == f"scan_in[{chain}]":
                break
            if net in seen or net not in drivers:
                fail(f"chain {chain}: no path from scan_out back to scan_in (stopped at net {net})")
            seen.add(net)
            master, name, pins = drivers[net]
            if master.startswith("sg13g2_sdf"):
                flops.append(name)
                net = pins.get("SCD", "")
            elif PASS_CELLS.match(master):
                inversions += "_inv_" in master
                net = pins.get("A", "")
            else:
                fail(f"chain {chain}: link through {master} {name}")
        chains.append(list(reversed(flops)))
        parities.append(inversions % 2)

    stitched = sum(len(flops) for flops in chains)
    if stitched != len(scan_flops):
        fail(f"{stitched} flops in chains, {len(scan_flops)} scan flops in the netlist")
    return chains, parities


# Chain tables are printed by the stitching of the flow and by a
# functional ECO that stitches new flops into the chains.
STITCH_SOURCES = ("scan_stitch.tcl", "eco_function.tcl")


def stitch_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if any(source in line for source in STITCH_SOURCES):
                match = STITCH.search(line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path}: stitch lines for chains {sorted(lengths)}")
    return [lengths[chain] for chain in range(CHAINS)]


def command_trace(arguments):
    _, cells = read_netlist(arguments.netlist)
    chains, parities = trace(cells)
    lengths = [len(flops) for flops in chains]
    expected = stitch_lengths(arguments.stitch_log) if arguments.stitch_log else lengths

    status = 0
    for chain, flops in enumerate(chains):
        note = ""
        if lengths[chain] != expected[chain]:
            note = f"  MISMATCH, stitch log gives {expected[chain]}"
            status = 1
        inverted = "  inverted" if parities[chain] else ""
        print(f"chain {chain:2d}  {lengths[chain]:5d} flops{inverted}{note}")
    print(f"total     {sum(lengths):5d} flops")

    # Position of every reset synchronizer flop that lies in a chain
    positions = []
    for chain, flops in enumerate(chains):
        for index, name in enumerate(flops):
            if name.lstrip("\\").split(".")[0] in RESET_SYNCS:
                positions.append((chain, index, name))
                print(f"reset synchronizer flop {name} at chain {chain} position {index}")
    if not positions:
        print("no reset synchronizer flop in any chain")
        status = 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for chain in range(CHAINS):
                handle.write(f"+length{chain}={expected[chain]}\n")
                handle.write(f"+inverted{chain}={parities[chain]}\n")
    return status


def rewire(text, name, pin, net):
    """Text with pin of instance name connected to net instead."""
    pattern = re.compile(r"\s" + re.escape(name) + r"\s*\(.*?\);", re.S)
    found = pattern.search(text)
    if not found:
        fail(f"instance {name} not found")
    body = found.group(0)
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", body)
    if count != 1:
        fail(f"instance {name} has {count} {pin} pins")
    return text[:found.start()] + changed + text[found.end():]


def break_netlist(text, cells, kind):
    chains, _ = trace(cells)
    pins_of = {name: pins for master, name, pins in cells}

    # Links into two flops of chain 3, 800 positions apart
    first, second = chains[3][100], chains[3][900]
    if kind == "cut":
        print(f"chain 3 cut at {first}")
        return rewire(text, first, "SCD", "1'b0")
    if kind == "swap":
        print(f"chain 3 links into {first} and {second} exchanged")
        text = rewire(text, first, "SCD", pins_of[second]["SCD"] + " ")
        return rewire(text, second, "SCD", pins_of[first]["SCD"] + " ")

    if kind == "bypass":
        return remove_bypass(text, cells)

    # The register behind s_axil_bvalid loses its reset
    drivers = driver_map(cells)
    net = "s_axil_bvalid"
    while True:
        if net not in drivers:
            fail(f"no flop found behind s_axil_bvalid (net {net})")
        master, name, pins = drivers[net]
        if "RESET_B" in pins:
            break
        if not PASS_CELLS.match(master):
            fail(f"s_axil_bvalid is driven through {master} {name}")
        net = pins["A"]
    print(f"reset of {name} removed")
    return rewire(text, name, "RESET_B", "1'b1")


def remove_bypass(text, cells):
    """The core reset synchronizer's test-mode mux held on the flop."""
    loads = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y"):
                loads.setdefault(net, []).append((master, name, pins))
    nets = ["\\u_core_reset_sync.second_stage"]
    while nets:
        net = nets.pop()
        for master, name, pins in loads.get(net, []):
            if master.startswith("sg13g2_mux2"):
                select = "1'b1" if pins.get("A1") == net else "1'b0"
                print(f"test-mode bypass {name} of u_core_reset_sync held at S = {select}")
                return rewire(text, name, "S", select)
            if PASS_CELLS.match(master) and "_inv_" not in master:
                nets.append(pins["X"])
    fail("no reset mux found behind u_core_reset_sync.second_stage")


def command_break(arguments):
    text, cells = read_netlist(arguments.netlist)
    broken = break_netlist(text, cells, arguments.kind)
    with open(arguments.out, "w") as handle:
        handle.write(broken)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a flat netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("stitch_log", nargs="?")
    tracing.add_argument("--plusargs")
    tracing.set_defaults(run=command_trace)

    breaking = commands.add_parser("break")
    breaking.add_argument("netlist")
    breaking.add_argument("kind", choices=("swap", "cut", "bypass", "noreset"))
    breaking.add_argument("out")
    breaking.set_defaults(run=command_break)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
