#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

# ---------------------------------------------------------------- targets

UTILIZATION = (0.615, 0.645)    # macros and placed cells over the core area
WEST_WIDTH_UM = 465.0
MACRO_KEEPOUT_UM = 4.9          # no cell closer to a macro than this
SOUTH_SHARE = 0.25              # chain ends in this share of the core height above the south edge
LOWEST_SHARE = 0.10             # or, for a chain further north, this share above its lowest flop
CHAIN_COUNT = 17
CHAIN_SPREAD = 1.15             # longest over shortest core chain
TOP_SIGNAL_LAYER = "Metal5"
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Port patterns by side of the die.
SIDES = {
    "west": [r"req_", r"fill_"],
    "east": [r"out_"],
    "north": [r"s_axil_", r"irq$", r"strobe$", r"clk$", r"ctrl_clk$", r"rst_n$", r"ctrl_rst_n$"],
    "south": [r"tck$", r"tms$", r"tdi$", r"tdo$", r"trst_n$", r"test_mode$", r"scan_en$", r"scan_in", r"scan_out"],
}

# Master, lanes, DEF orientation, and whether it lies north of the middle.
MACROS = [
    ("RM_IHPSG13_1P_1024x64_c2_bm_bist", range(0, 4), "N", True),
    ("RM_IHPSG13_1P_1024x64_c2_bm_bist", range(4, 8), "FS", False),
    ("RM_IHPSG13_1P_256x64_c2_bm_bist", range(0, 4), "FS", True),
    ("RM_IHPSG13_1P_256x64_c2_bm_bist", range(4, 8), "N", False),
]
STATE_SRAM = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "W")

# Flops that stay plain: synchronizer first stages and the tck domain.
PLAIN_FLOPS = [r"first_stage", r"^u_tap[./]", r"^u_tap_reset_sync[./]"]
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv_")


# ---------------------------------------------------------------- reading

def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [part.strip() for part in body.group(1).split(";") if part.strip().startswith("-")]


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError("no ROW in the DEF")
    xs, ys = [], []
    for x, y, count_x, count_y, step_x, step_y in rows:
        xs += [int(x), int(x) + int(count_x) * int(step_x)]
        ys += [int(y), int(y) + max(int(count_y) * int(step_y), 1)]
    design["core"] = [min(xs), min(ys), max(xs), max(ys)]

    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+)(?:.*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", item, re.S)
        if not found:
            raise ValueError(f"unread component: {item[:80]}")
        name, master, status, x, y, orient = found.groups()
        design["components"][clean(name)] = {
            "master": master, "status": status, "x": int(x) if x else None,
            "y": int(y) if y else None, "orient": orient}

    design["pins"] = {}
    for item in statements(text, "PINS"):
        name = clean(item.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        special = re.search(r"\+ SPECIAL", item) or re.search(r"\+ USE (POWER|GROUND)", item)
        design["pins"][name] = {"layer": layer.group(1) if layer else None,
                                "place": tuple(int(v) for v in place.groups()) if place else None,
                                "special": bool(special)}

    design["nets"] = {}
    for item in statements(text, "NETS"):
        name = clean(item.split()[1])
        head = item.split("+")[0]
        design["nets"][name] = [(clean(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
    return design


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            start = re.match(r"^MACRO (\S+)", line)
            if start:
                master = start.group(1)
            size = re.match(r"^\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if size and master:
                sizes[master] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


# ---------------------------------------------------------------- checks

class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, ok, text):
        if ok:
            self.passes += 1
        else:
            self.failures.append(text)
            print(f"FAIL  {text}")


def footprint(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def check_macros(design, sizes, report):
    units = design["units"]
    core = [value / units for value in design["core"]]
    middle = (core[1] + core[3]) / 2
    macros = {name: item for name, item in design["components"].items()
              if item["master"].startswith("RM_IHPSG13")}
    report.check(len(macros) == 18, f"macros: {len(macros)} placed, 18 expected")

    for name, item in macros.items():
        report.check(item["status"] in ("FIXED", "FIRM"), f"macro {name} is {item['status']}, not fixed")
        box = footprint(item, sizes, units)
        lane = re.search(r"g_lane\[(\d+)\]", name)
        if lane:
            lane = int(lane.group(1))
            rule = [entry for entry in MACROS if entry[0] == item["master"] and lane in entry[1]]
            if not rule:
                report.check(False, f"macro {name} ({item['master']}) has no place in the floorplan")
                continue
            _, _, orient, north = rule[0]
            report.check(item["orient"] == orient, f"macro {name} is {item['orient']}, {orient} expected")
            report.check(((box[1] + box[3]) / 2 > middle) == north,
                         f"macro {name} lies {'south' if north else 'north'} of the middle")
        else:
            master, orient = STATE_SRAM
            report.check(item["master"] == master and "u_sequencer" in name,
                         f"macro {name} ({item['master']}) has no place in the floorplan")
            report.check(item["orient"] == orient, f"macro {name} is {item['orient']}, {orient} expected")
            report.check(box[2] <= core[0] + WEST_WIDTH_UM, f"macro {name} lies outside the west region")
    return [footprint(item, sizes, units) for item in macros.values()]


def check_cells(design, sizes, macro_boxes, report):
    units = design["units"]
    core = [value / units for value in design["core"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macro_boxes)
    cell_area = 0.0
    too_close = []
    for name, item in design["components"].items():
        master = item["master"]
        if master.startswith("RM_IHPSG13") or re.match(r"sg13g2_(fill|decap)", master):
            continue
        if master not in sizes:
            report.check(False, f"cell {name}: no LEF size for {master}")
            continue
        if item["x"] is None:
            report.check(False, f"cell {name} is not placed")
            continue
        width, height = sizes[master]
        cell_area += width * height
        x, y = item["x"] / units, item["y"] / units
        for box in macro_boxes:
            if (x + width > box[0] - MACRO_KEEPOUT_UM and x < box[2] + MACRO_KEEPOUT_UM and
                    y + height > box[1] - MACRO_KEEPOUT_UM and y < box[3] + MACRO_KEEPOUT_UM):
                too_close.append(name)
                break
    utilization = (cell_area + macro_area) / core_area
    print(f"cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 over {core_area:.0f} um2 of core: "
          f"{100 * utilization:.1f}% ({100 * cell_area / (core_area - macro_area):.1f}% of the free area)")
    report.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"utilization {100 * utilization:.1f}% outside {100 * UTILIZATION[0]:.1f} to {100 * UTILIZATION[1]:.1f}%")
    report.check(not too_close, f"{len(too_close)} cells inside a macro keep-out, such as {too_close[:3]}")


def check_pins(design, report):
    x0, y0, x1, y1 = design["die"]
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        sides = [side for side, patterns in SIDES.items() if any(re.match(p, name) for p in patterns)]
        if not sides:
            report.check(False, f"port {name} has no side in the floorplan")
            continue
        if pin["place"] is None:
            report.check(False, f"port {name} is not placed")
            continue
        x, y = pin["place"]
        # A pin's origin lies within a micron of its edge.
        near = design["units"]
        actual = {"west": abs(x - x0) <= near, "east": abs(x - x1) <= near,
                  "south": abs(y - y0) <= near, "north": abs(y - y1) <= near}
        report.check(actual[sides[0]], f"port {name} is not on the {sides[0]} edge")
        report.check(pin["layer"] in PIN_LAYERS, f"port {name} is on {pin['layer']}")


def check_chains(design, report):
    units = design["units"]
    core = [value / units for value in design["core"]]
    components = design["components"]

    # Net of each pin, and the driver of each net: a flop's Q, a buffer's
    # output or a port.
    pin_net = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance == "PIN" and pin.startswith("scan_in") or instance == "PIN" and pin == "scan_en":
                drivers[net] = ("PIN", pin)
            elif instance in components and pin in ("Q", "X", "Y"):
                drivers[net] = (instance, pin)

    def source(net):
        # Follows buffers and pairs of inverters back to a flop output or a port.
        inverted = False
        for _ in range(64):
            found = drivers.get(net)
            if found is None or found[0] == "PIN" or found[1] == "Q":
                return None if inverted else found
            master = components[found[0]]["master"]
            if INVERTERS.match(master):
                inverted = not inverted
            elif not BUFFERS.match(master):
                return None
            net = pin_net.get((found[0], "A"))
        return None

    scan_flops = {name for name, item in components.items() if item["master"].startswith("sg13g2_sdf")}
    plain = [name for name, item in components.items()
             if re.match(r"sg13g2_dfrbp", item["master"]) and not any(re.search(p, name) for p in PLAIN_FLOPS)]
    report.check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")

    for flop in sorted(scan_flops):
        enable = source(pin_net.get((flop, "SCE")))
        if enable != ("PIN", "scan_en"):
            report.check(False, f"scan flop {flop}: SCE is not driven from scan_en")
            break

    seen = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        port = f"scan_out[{chain}]"
        net = pin_net.get(("PIN", port))
        tail = source(net) if net else None
        if tail is None or tail[0] == "PIN":
            report.check(False, f"chain {chain}: {port} is not driven by a scan flop")
            continue
        report.check(not re.search("first_stage", tail[0]), f"chain {chain} ends on {tail[0]}")
        length = 0
        lowest = None
        current = tail
        while current and current[0] != "PIN":
            if current[0] in seen or current[0] not in scan_flops:
                report.check(False, f"chain {chain} runs through {current[0]} twice or through a plain flop")
                break
            seen.add(current[0])
            length += 1
            y = components[current[0]]["y"] / units
            lowest = y if lowest is None else min(lowest, y)
            current = source(pin_net.get((current[0], "SCD")))
        report.check(current == ("PIN", f"scan_in[{chain}]"), f"chain {chain} does not start at scan_in[{chain}]")
        lengths.append(length)
        end = components[tail[0]]["y"] / units
        # A chain ends near the south edge, where the scan ports are, or at its
        # own southern end where all its flops lie further north.
        height = core[3] - core[1]
        report.check(lowest is None or end <= core[1] + SOUTH_SHARE * height
                     or end <= lowest + LOWEST_SHARE * height,
                     f"chain {chain} ends at y = {end:.0f} um, far from the south edge and from its lowest flop")
        print(f"chain {chain:2d}: {length:5d} flops, ends at {tail[0]} (y = {end:.0f} um)")

    report.check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain")
    core_lengths = lengths[:16]
    if core_lengths and min(core_lengths) > 0:
        report.check(max(core_lengths) <= CHAIN_SPREAD * min(core_lengths),
                     f"core chains run from {min(core_lengths)} to {max(core_lengths)} flops")


def check_settings(settings, report):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.check(low in LAYERS and high in LAYERS, f"routing layers {low} to {high} are not both set")
    if low in LAYERS and high in LAYERS:
        report.check(LAYERS.index(high) <= LAYERS.index(TOP_SIGNAL_LAYER),
                     f"signals may route up to {high}, above {TOP_SIGNAL_LAYER}")
        report.check(LAYERS.index(low) <= LAYERS.index("Metal2"), f"signals start on {low}, above Metal2")
    report.check(settings.get("GPL_TIMING_DRIVEN") == "0", "timing-driven global placement is on")
    for hook in ("POST_FLOORPLAN_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL", "MACRO_PLACEMENT_TCL", "PDN_TCL"):
        report.check(hook in settings, f"{hook} is not set")


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"))
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = args.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
        os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
        for size in ("1024x64", "256x64", "64x64")]

    design = read_def(args.def_file)
    sizes = read_sizes(lefs)
    settings = read_config(args.config)

    report = Report()
    boxes = check_macros(design, sizes, report)
    check_cells(design, sizes, boxes, report)
    check_pins(design, report)
    check_chains(design, report)
    check_settings(settings, report)

    print(f"{report.passes} passed, {len(report.failures)} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
