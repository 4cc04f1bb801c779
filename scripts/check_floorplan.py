#!/usr/bin/env python3
"""Hold a placed level (its DEF) and its flow settings to the floorplan and scan plan."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

PLANS = {
    "l2c_bank": {
        "north": ["clk", "rst_n", "cmd_", "wdata_", "ret_", "msg_", "scan_"],
        "south": ["fill_", "wb_"],
        "utilization": (0.45, 0.70),
        "macros_in_utilization": True,
    },
    "l2c_slice": {
        "north": ["clk", "rst_n", "req_", "rsp_"],
        "south": ["fill_", "wb_", "scan_"],
        "utilization": (0.10, 0.60),
        "macros_in_utilization": False,
    },
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(y) + int(count_y) * max(int(step_y), 1)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
        elif entry.strip():
            name = entry.split()[1]
            design["components"][name] = (entry.split()[2], "UNPLACED", 0, 0, "N")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            name, net, layer, x, y = found.groups()
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            layers = set(re.findall(r"LAYER\s+(\S+)", entry))
            design["pins"][name] = (layer if len(layers) == 1 else " ".join(sorted(layers)), int(x), int(y), use.group(1) if use else "SIGNAL")
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        words = entry.split()
        if len(words) > 1 and words[0] == "-":
            design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return design


def check(design_name, def_path, lef_paths, config_path, limits_path, halo, global_placement=False):
    plan = PLANS[design_name]
    faults = []
    limits = tomllib.loads(Path(limits_path).read_text())
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    config = Path(config_path).read_text()
    design = read_def(def_path)
    sizes = read_sizes(lef_paths)
    dbu = design["dbu"]

    # routing layers in the settings
    setting = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    if not setting or setting.group(1) != top_layer:
        faults.append(f"layers: MAX_ROUTING_LAYER is {setting.group(1) if setting else 'unset'}, the limit is {top_layer}")

    # core and utilization
    rows = design["rows"]
    if not rows:
        faults.append("core: the DEF has no rows")
        return faults
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu**2
    used = 0.0
    macro_area = 0.0
    macros = []
    unknown = set()
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        used += width * height
        if status == "UNPLACED":
            faults.append(f"placement: {name} is not placed")
        if width > 5 and height > 5:
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, master, x / dbu, y / dbu, width, height, orient))
            macro_area += width * height
    if unknown:
        faults.append(f"sizes: no LEF given for {', '.join(sorted(unknown)[:5])}")
    # the bank counts its macros, the slice only the area that its banks and macros leave
    if plan["macros_in_utilization"]:
        utilization = used / core_area
    else:
        utilization = (used - macro_area) / (core_area - macro_area)
    low, high = plan["utilization"]
    print(f"utilization {utilization:.1%} of a {(core[2]-core[0])/dbu:.2f} x {(core[3]-core[1])/dbu:.2f} um core")
    if not low <= utilization <= high:
        faults.append(f"utilization: {utilization:.1%} is outside {low:.0%} to {high:.0%}")

    # keep-outs: no standard cell within the halo of a macro, once cells are placed in detail
    boxes = [(m[2] - halo, m[3] - halo, m[2] + m[4] + halo, m[3] + m[5] + halo, m[0]) for m in macros]
    if global_placement:
        print("keep-outs not judged on a global placement")
        boxes = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes or sizes[master][0] > 5:
            continue
        width, height = sizes[master]
        left, bottom = x / dbu, y / dbu
        for xl, yl, xh, yh, macro in boxes:
            if left < xh and xl < left + width and bottom < yh and yl < bottom + height:
                faults.append(f"keep-out: {name} ({master}) lies within {halo} um of {macro}")
                break

    # pin sides and layers
    middle = (core[0] + core[2]) / 2 / dbu
    for name, (layer, x, y, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            if layer != supply_layer:
                faults.append(f"supply pin {name} is on {layer}, not {supply_layer}")
            continue
        if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(top_layer):
            faults.append(f"pins: {name} is on {layer}, above {top_layer}")
        base = re.sub(r"\[.*", "", name)
        side = "north" if y >= core[3] - dbu else "south" if y <= core[1] + dbu else "east or west"
        wanted = [edge for edge in ("north", "south") if any(base == p or (p.endswith("_") and base.startswith(p)) for p in plan[edge])]
        if not wanted:
            faults.append(f"pins: {name} has no side in the plan")
        elif side not in wanted:
            faults.append(f"pins: {name} is on the {side} edge, planned {wanted[0]}")
    if "clk" in design["pins"] and abs(design["pins"]["clk"][1] / dbu - middle) > 5:
        faults.append(f"pins: clk is {design['pins']['clk'][1] / dbu - middle:+.1f} um from the middle of the north edge")
    if not any(use in ("POWER", "GROUND") for (_, _, _, use) in design["pins"].values()):
        faults.append(f"supply: no supply pins on {supply_layer}")

    # macro plan of the level
    faults += check_macros(design_name, macros, core, dbu)

    # scan: every register a scan flop on scan enable, chains once stitched
    flops = [n for n, c in design["components"].items() if c[0].startswith("SDFH")]
    plain = [n for n, c in design["components"].items() if PLAIN_FLOP.match(c[0])]
    if plain:
        faults.append(f"scan: {len(plain)} registers without scan, first {plain[0]}")
    net_of = {(inst, pin): net for net, connections in design["nets"].items() for inst, pin in connections}
    open_enable = [f for f in flops if (f, "SE") not in net_of]
    if open_enable:
        faults.append(f"scan: {len(open_enable)} scan flops with SE open, first {open_enable[0]}")
    # Until the chains are stitched, SI takes the flop's own QN and the scan ports are idle.
    # Once they are, every scan input reaches an SI pin and every scan output a QN pin,
    # through the port's buffer where it has one.
    scan_ports = [p for p in design["pins"] if p.startswith(("scan_in", "scan_out"))]
    ends = {}
    for port in scan_ports:
        pins = design["nets"].get(net_of.get(("PIN", port)), [])
        buffers = [inst for inst, pin in pins if inst != "PIN" and design["components"].get(inst, ("",))[0].startswith("BUF")]
        for buffer in buffers[:1]:
            far_pin = "Y" if port.startswith("scan_in") else "A"
            pins = design["nets"].get(net_of.get((buffer, far_pin)), [])
        ends[port] = {pin for inst, pin in pins if inst != "PIN"}
    if any(pins & {"SI", "QN"} for pins in ends.values()):
        unstitched = [port for port, pins in ends.items() if not pins & {"SI", "QN"}]
        print(f"scan flops {len(flops)}, chains stitched")
        if unstitched:
            faults.append(f"scan: {len(unstitched)} scan ports are on no chain, first {unstitched[0]}")
    else:
        print(f"scan flops {len(flops)}, chains not stitched yet")
    return faults


def facing(data, macro, left, right):
    """Free width in front of a data macro's pin edge, and the macro that ends it (None at the core edge)."""
    name, x, y, width, height, orient = macro
    in_row = [m for m in data if m[0] != name and m[3] < y + height and y < m[3] + m[5]]
    if orient == "N":
        ahead = [m for m in in_row if m[2] + m[4] <= x]
        if not ahead:
            return x - left, None
        nearest = max(ahead, key=lambda m: m[2] + m[4])
        return x - nearest[2] - nearest[4], nearest
    ahead = [m for m in in_row if m[2] >= x + width]
    if not ahead:
        return right - x - width, None
    nearest = min(ahead, key=lambda m: m[2])
    return nearest[2] - x - width, nearest


def check_macros(design_name, macros, core, dbu):
    faults = []
    left, bottom, right, top = (value / dbu for value in core)
    if design_name == "l2c_bank":
        data = [m for m in macros if m[1] == "fakeram_256x128"]
        columns = sorted({round(m[2], 2) for m in data})
        if len(data) != 8 or len(columns) != 4:
            faults.append(f"macros: {len(data)} data macros in {len(columns)} columns, planned 8 in 4")
        # R0 has its pins on the west edge, MY on the east edge. An inner column's pins face the
        # logic region; an outer column's pins face a pin channel and the back of an inner column
        # of the same orientation, whose pins face the logic.
        for name, master, x, y, width, height, orient in data:
            if orient not in ("N", "FN"):
                faults.append(f"macros: {name} is {orient}, planned N or FN")
                continue
            gap, neighbour = facing(data, (name, x, y, width, height, orient), left, right)
            if gap >= 20:
                continue
            if neighbour is None or gap < 3:
                faults.append(f"macros: pins of {name} face {gap:.1f} um of logic")
                continue
            behind = facing(data, neighbour[:1] + neighbour[2:], left, right)[0]
            if neighbour[6] != orient or behind < 20:
                faults.append(f"macros: pins of {name} face {gap:.1f} um and {neighbour[0]}, whose pins do not face the logic")
        # One macro of each column sits on the south core edge and one on the north, with full rows
        # between. The rows stop short of the core's north edge by less than a row.
        row_height = 0.27
        for column in columns:
            stack = sorted((m[3], m[5]) for m in data if round(m[2], 2) == column)
            if (len(stack) != 2 or abs(stack[0][0] - bottom) > 0.01
                    or not 0 <= stack[-1][0] + stack[-1][1] - top < row_height):
                faults.append(f"macros: the column at x = {column} um is not one macro on the south core edge and one on the north")
    else:
        banks = sorted((m for m in macros if m[1] == "l2c_bank"), key=lambda m: m[0])
        tags = [m for m in macros if m[1] == "fakeregfile_128x64"]
        if len(banks) != 4:
            faults.append(f"macros: {len(banks)} banks, planned 4")
            return faults
        for name, master, x, y, width, height, orient in banks:
            if orient != "N":
                faults.append(f"macros: {name} is {orient}, banks stay unmirrored")
        position = {re.sub(r".*u_bank", "", m[0]): m for m in banks}
        try:
            north_west, north_east, south_west, south_east = (position[str(i)] for i in range(4))
        except KeyError:
            return faults + ["macros: banks are not named u_bank0 to u_bank3"]
        if not (north_west[2] < north_east[2] and south_west[2] < south_east[2] and north_west[3] > south_west[3]):
            faults.append("macros: banks are not u_bank0 and u_bank1 north, u_bank2 and u_bank3 south, west first")
        channels = [north_east[2] - north_west[2] - north_west[4], south_east[2] - south_west[2] - south_west[4],
                    north_west[3] - south_west[3] - south_west[5]]
        if max(channels) > 12.0 or min(channels) < 0:
            faults.append(f"macros: channels of {', '.join(f'{c:.1f}' for c in channels)} um, planned at most 12")
        band = north_west[3] + north_west[5]
        if len(tags) != 9 or any(m[3] < band for m in tags):
            faults.append(f"macros: {len(tags)} tag macros, planned 9 in the north band")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=sorted(PLANS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--global-placement", action="store_true", help="cells not yet placed in detail")
    arguments = parser.parse_args()
    faults = check(arguments.design, arguments.def_file, arguments.lef, arguments.config, arguments.limits, arguments.halo,
                   arguments.global_placement)
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print(f"check_floorplan {arguments.design}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
