#!/usr/bin/env python3
# ----------------------------------------------------------------
# remove_port.py
# Turns a top-level output port into an internal net
# ----------------------------------------------------------------

"""Writes a copy of a flat netlist in which one output port of the first
module becomes an internal wire, so that a check can leave it out."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: remove_port.py NETLIST PORT OUTPUT")
        return 2
    source, port, target = sys.argv[1:]
    text = open(source).read()

    header_end = text.index(");") + 2
    header = text[:header_end]
    body = text[header_end:]
    new_header = re.sub(rf",\s*{port}\s*\)", ")", header)
    new_header = re.sub(rf"\b{port},\s*", "", new_header, count=1)
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port};", re.MULTILINE)
    new_body, count = declaration.subn(rf"\1wire\2 {port};", body, count=1)
    if new_header == header or count != 1:
        print(f"remove_port.py: port {port} not found in {source}")
        return 1

    open(target, "w").write(new_header + new_body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
