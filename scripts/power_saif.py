#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_saif.py
# Net activity spread onto the cell pins
# ----------------------------------------------------------------

"""Writes a SAIF file with one entry per cell pin from one with one entry per net.

The simulator records the activity of each net of the flat netlist, but
OpenSTA annotates pins only: the ports of the scope and the pins of its
cell instances. Every pin takes the activity of the net that it is on.
A net of the netlist that the activity file lacks, a line that cannot be
read or a connection that cannot be resolved fails.
"""

import argparse
import re
import sys
from pathlib import Path

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
HEADER = re.compile(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b.*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\[[^\]]*\]|[(){}.,;:\[\]]")


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def escape_instance(name):
    """OpenSTA looks instances up by their raw SAIF name, in which only the
    brackets of a flat name stay escaped, as in the DEF."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_activity(path, scope):
    """Net name -> (T0, T1, TX, TC) inside the scope, with the header values."""
    header = {}
    nets = {}
    depth = 0
    path_names = []
    in_net = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("(INSTANCE "):
            path_names.append(unescape(line.split(None, 1)[1]))
            depth += 1
            continue
        if line == "(NET":
            in_net = True
            continue
        if line == ")":
            if in_net:
                in_net = False
            elif depth:
                depth -= 1
                path_names.pop()
            continue
        match = NET_LINE.match(line)
        if match and in_net:
            if path_names == scope:
                nets[unescape(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            continue
        header_match = HEADER.match(line)
        if header_match and not in_net and not depth:
            header[header_match.group(1)] = line
            continue
        raise ValueError(f"{path}:{number}: cannot read '{raw}'")
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            raise ValueError(f"{path}: no {key}")
    if not nets:
        raise ValueError(f"{path}: no nets under {'/'.join(scope)}")
    return header, nets


def read_netlist(path, top):
    """Instances as (name, {pin: net}), port bits, and all net names."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    tokens = TOKEN.findall(text)
    position = 0
    instances = []
    ports = []
    nets = set()
    widths = {}

    def name_at(index):
        token = tokens[index]
        return token[1:] if token.startswith("\\") else token

    def take_net(index):
        """One net reference, possibly a bit of a vector; returns (names, next index)."""
        name = name_at(index)
        index += 1
        if index < len(tokens) and tokens[index].startswith("[") and len(tokens[index]) > 1:
            bits = tokens[index][1:-1]
            if ":" in bits:
                raise ValueError(f"{path}: part select {name}{tokens[index]} is not handled")
            return [f"{name}[{bits}]"], index + 1
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            if name_at(position + 1) != top:
                raise ValueError(f"{path}: module {name_at(position + 1)}, expected {top}")
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            declared = tokens[position + 1:end]
            width = None
            if declared and declared[0].startswith("["):
                high, low = (int(value) for value in declared[0][1:-1].split(":"))
                width = (high, low)
                declared = declared[1:]
            for item in declared:
                if item == ",":
                    continue
                name = item[1:] if item.startswith("\\") else item
                if width:
                    widths[name] = width
                    high, low = width
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    bits = [name]
                nets.update(bits)
                if token != "wire":
                    ports.extend(bits)
            position = end + 1
            continue

        # Cell instance: CELL NAME ( .PIN(NET), .PIN({NET, ...}), ... );
        cell = token
        name = name_at(position + 1)
        if tokens[position + 2] != "(":
            raise ValueError(f"{path}: cannot read the instance after {cell} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"{path}: instance {name}: expected a pin, found '{tokens[position]}'")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise ValueError(f"{path}: instance {name}: cannot read pin {pin}")
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            if tokens[position] == "{":
                position += 1
                members = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    names, position = take_net(position)
                    members.extend(names)
                position += 1
                for bit, net in enumerate(reversed(members)):
                    pins[f"{pin}[{bit}]"] = net
            else:
                names, position = take_net(position)
                if len(names) == 1:
                    pins[pin] = names[0]
                else:
                    for bit, net in enumerate(reversed(names)):
                        pins[f"{pin}[{bit}]"] = net
            if tokens[position] != ")":
                raise ValueError(f"{path}: instance {name}: pin {pin} is not closed")
            position += 1
        if tokens[position + 1] != ";":
            raise ValueError(f"{path}: instance {name} is not closed")
        position += 2
        instances.append((cell, name, pins))
    else:
        raise ValueError(f"{path}: no endmodule")
    return instances, ports, nets


def entry(name, values):
    t0, t1, tx, tc = values
    return f"({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("activity", type=Path, help="net-level SAIF from the simulator")
    parser.add_argument("output", type=Path, help="pin-level SAIF to write")
    parser.add_argument("--top", default="rauma_src")
    parser.add_argument("--scope", default="rauma_tb/dut")
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    try:
        header, activity = read_activity(arguments.activity, scope)
        instances, ports, nets = read_netlist(arguments.netlist, arguments.top)
    except (OSError, ValueError) as error:
        print(f"power_saif: {error}", file=sys.stderr)
        return 1

    missing = sorted(net for net in nets if net not in activity)
    if missing:
        print(f"power_saif: {len(missing)} nets have no activity, first {missing[:5]}", file=sys.stderr)
        return 1

    pins = 0
    with arguments.output.open("w") as out:
        for key in ("SAIFILE", "SAIFVERSION", "DIRECTION", "DESIGN", "PROGRAM_NAME", "DIVIDER",
                    "TIMESCALE", "DURATION"):
            if key in header:
                out.write(header[key] + "\n")
        for name in scope:
            out.write(f"(INSTANCE {escape(name)}\n")
        out.write("(NET\n")
        for port in ports:
            out.write(entry(port, activity[port]) + "\n")
        out.write(")\n")
        for cell, name, connections in instances:
            if not connections:
                continue
            out.write(f"(INSTANCE {escape_instance(name)}\n(NET\n")
            for pin, net in connections.items():
                if net not in activity:
                    print(f"power_saif: {name}/{pin} is on {net}, which is not declared", file=sys.stderr)
                    return 1
                out.write(entry(pin, activity[net]) + "\n")
                pins += 1
            out.write(")\n)\n")
        out.write(")\n" * len(scope))
        out.write(")\n")

    print(f"power_saif: {len(activity)} nets, {len(instances)} instances, {pins} pins, {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
