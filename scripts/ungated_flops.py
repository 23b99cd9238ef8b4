#!/usr/bin/env python3
# ----------------------------------------------------------------
# ungated_flops.py
# Core flops clocked without a clock gate
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"^sg13g2_s?df")
CLOCK_PINS = ("CLK",)
OUTPUT_PINS = ("X", "Y", "Q", "GCLK")

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
ASSIGN = re.compile(r"^\s+assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*;$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s.*;$")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def unit_of(instance):
    if instance.startswith("g_lane["):
        return instance.split(".")[0]
    head = re.split(r"[./]", instance)[0]
    return head if head.startswith("u_") else "top"


def read_netlist(path):
    cells = {}
    sinks = defaultdict(list)
    aliases = defaultdict(list)
    current = None
    header = False
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if header:
                header = not text.endswith(");")
                continue
            if current:
                if text == ");":
                    current = None
                    continue
                pin = PIN.match(line)
                if not pin:
                    raise SystemExit(f"ungated_flops.py: line {number} not understood: {text[:80]}")
                name, net = pin.group(1), pin.group(2).strip()
                if net.startswith("{") or not net:
                    continue
                cells[current][1][name] = net_name(net)
                if name not in OUTPUT_PINS:
                    sinks[net_name(net)].append((current, name))
                continue
            if line.startswith("module "):
                header = not text.endswith(");")
                continue
            if not text or text == "endmodule" or text.startswith("/*") or DECLARATION.match(line):
                continue
            assign = ASSIGN.match(line)
            if assign:
                aliases[net_name(assign.group(2))].append(net_name(assign.group(1)))
                continue
            start = INSTANCE.match(line)
            if start:
                current = start.group(2).lstrip("\\")
                cells[current] = (start.group(1), {})
                continue
            raise SystemExit(f"ungated_flops.py: line {number} not understood: {text[:80]}")
    return cells, sinks, aliases


def trace(cells, sinks, aliases, root):
    ungated = []
    gated = []
    gates = []
    seen = set()
    queue = [(root, False)]
    while queue:
        net, behind_gate = queue.pop()
        if (net, behind_gate) in seen:
            continue
        seen.add((net, behind_gate))
        for alias in aliases.get(net, ()):
            queue.append((alias, behind_gate))
        for instance, pin in sinks.get(net, ()):
            cell, pins = cells[instance]
            if cell == GATE_CELL:
                if pin == "CLK":
                    gates.append(instance)
                    queue.append((pins["GCLK"], True))
                continue
            if FLOP_CELL.match(cell):
                if pin in CLOCK_PINS:
                    (gated if behind_gate else ungated).append(instance)
                continue
            if cell.startswith("sg13g2_"):
                for output in OUTPUT_PINS:
                    if output in pins:
                        queue.append((pins[output], behind_gate))
    return ungated, gated, gates


def main():
    parser = argparse.ArgumentParser(description="List the flops reached from a clock without a clock gate.")
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--limit", type=int, help="fail when more ungated flops than this are found")
    parser.add_argument("--list", action="store_true", help="print every ungated flop")
    args = parser.parse_args()

    try:
        cells, sinks, aliases = read_netlist(args.netlist)
    except OSError as error:
        sys.exit(f"ungated_flops.py: {error}")
    if args.clock not in sinks:
        sys.exit(f"ungated_flops.py: no sink of clock {args.clock} in {args.netlist}")
    ungated, gated, gates = trace(cells, sinks, aliases, args.clock)
    if not ungated and not gated:
        sys.exit(f"ungated_flops.py: no flop on clock {args.clock}")

    free = Counter(unit_of(name) for name in ungated)
    behind = Counter(unit_of(name) for name in gated)
    print(f"{'unit':<20}{'ungated':>9}{'gated':>9}")
    for unit in sorted(set(free) | set(behind)):
        print(f"{unit:<20}{free[unit]:>9}{behind[unit]:>9}")
    print(f"{'total':<20}{len(ungated):>9}{len(gated):>9}")
    print(f"clock gates on {args.clock}: {len(gates)}")
    if args.list:
        for name in sorted(ungated):
            print(f"ungated {name}")

    if args.limit is not None and len(ungated) > args.limit:
        print(f"ungated_flops.py: {len(ungated)} flops on {args.clock} without a clock gate, limit {args.limit}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
