#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_sram.py
# SRAM power from access counts and Liberty energies
# ----------------------------------------------------------------

"""Writes the power of each SRAM macro from its counted accesses.

OpenSTA weighs each clock-pin energy of a macro by the product of the
static probabilities of A_MEN, A_WEN and A_REN, as if they were
independent. They are not, so it understates the macros' power at low
duty. Here each read and write counted at the macro's clock in the
activity window costs its Liberty energy, and leakage is added.
"""

import argparse
import os
import re
import sys
from pathlib import Path

READ = ("A_MEN", "!A_WEN", "A_REN")
WRITE = ("A_MEN", "A_WEN", "!A_REN")
WORKLOADS = ("workload", "partial", "idle")
MACRO_LINE = re.compile(r"^POWER macro rauma_tb\.dut\.(\S+)\.u_power_count enabled (\d+) outside_host \d+ "
                        r"reads (\d+) writes (\d+) ")


def energies(path):
    """Read and write energy at the clock pin in J, and leakage in W."""
    text = path.read_text()
    clock = re.search(r"pin\s*\(\s*A_CLK\s*\)(.*?)\n\s*(?:bus|pin)\s*\(", text, re.S)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)", text, re.M)
    energy_unit = re.search(r'internal_power\s+unit\s*:\s*"1e-12', text)
    leakage_unit = re.search(r'leakage_power_unit\s*:\s*"1nW"', text)
    if not clock or not leakage or not energy_unit or not leakage_unit:
        raise ValueError(f"{path}: no A_CLK pin, leakage or the expected units")
    found = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]+)"\s*;?\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*'
                                  r'values\s*\(\s*([0-9.eE+-]+)\s*\)', clock.group(1)):
        found[tuple(sorted(term.strip() for term in when.split("&")))] = float(value) * 1e-12
    read = found.get(tuple(sorted(READ)))
    write = found.get(tuple(sorted(WRITE)))
    if read is None or write is None:
        raise ValueError(f"{path}: no read or write energy at A_CLK")
    return read, write, float(leakage.group(1)) * 1e-9


def macro_cells(netlist):
    """Instance name -> SRAM cell name, from the netlist."""
    cells = {}
    for cell, name in re.findall(r"^\s*(RM_IHPSG13_\S+)\s+\\?(\S+)\s*\(", netlist.read_text(), re.M):
        cells[name] = cell
    if not cells:
        raise ValueError(f"{netlist}: no SRAM macros")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("sim", type=Path, help="folder of the netlist runs' logs")
    parser.add_argument("output", type=Path, help="table to write")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    arguments = parser.parse_args()

    library = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    rows = ["workload\tmacro\tcell\treads\twrites\tenabled\tcycles\tdynamic_W\tleakage_W"]
    try:
        cells = macro_cells(arguments.netlist)
        costs = {cell: energies(library / f"{cell}_{arguments.corner}.lib") for cell in set(cells.values())}
        for workload in WORKLOADS:
            log = (arguments.sim / f"{workload}.log").read_text(errors="replace")
            cycles = re.search(r"^POWER window_cycles (\d+)$", log, re.M)
            period = re.search(r"^POWER period_ns (\S+)$", log, re.M)
            if not cycles or not period:
                raise ValueError(f"{workload}.log: no window or period line")
            seconds = int(cycles.group(1)) * float(period.group(1)) * 1e-9
            seen = 0
            for line in log.splitlines():
                if not line.startswith("POWER macro "):
                    continue
                match = MACRO_LINE.match(line)
                if not match:
                    raise ValueError(f"{workload}.log: cannot read '{line}'")
                name, enabled, reads, writes = match.group(1), *(int(value) for value in match.groups()[1:])
                if name not in cells:
                    raise ValueError(f"{workload}.log: {name} is not an SRAM of the netlist")
                read, write, leakage = costs[cells[name]]
                dynamic = (reads * read + writes * write) / seconds
                rows.append(f"{workload}\t{name}\t{cells[name]}\t{reads}\t{writes}\t{enabled}\t"
                            f"{cycles.group(1)}\t{dynamic:.6e}\t{leakage:.6e}")
                seen += 1
            if seen != len(cells):
                raise ValueError(f"{workload}.log: {seen} macros counted, the netlist has {len(cells)}")
    except (OSError, ValueError, KeyError) as error:
        print(f"power_sram: {error}", file=sys.stderr)
        return 1

    arguments.output.write_text("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
