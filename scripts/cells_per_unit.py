#!/usr/bin/env python3
"""Cells and area per module instance from the yosys statistics. A flat synthesis shows its top and the modules that it keeps."""

import re
import sys
from pathlib import Path


def read_modules(text):
    modules = {}
    text = text.split("=== design hierarchy ===")[0]
    parts = re.split(r"^=== (\S+) ===$", text, flags=re.M)
    for name, body in zip(parts[1::2], parts[2::2]):
        cells = re.search(r"^\s+(\d+)\s+([0-9.E+]+) cells$", body, re.M)
        if not cells:
            raise SystemExit(f"cells_per_unit: no cell count for module {name}")
        children = re.findall(r"^\s+(\d+)\s+-\s+(\S+\$\S+)$", body, re.M)
        modules[name] = (int(cells.group(1)), float(cells.group(2)), [(int(n), child) for n, child in children])
    return modules


def total(modules, name):
    cells, area, children = modules[name]
    for count, child in children:
        child_cells, child_area = total(modules, child)
        cells += count * child_cells
        area += count * child_area
    return cells, area


def main():
    path = Path(sys.argv[1])
    modules = read_modules(path.read_text())
    tops = [name for name in modules if "$" not in name]
    if len(tops) != 1:
        raise SystemExit(f"cells_per_unit: expected one top module, found {tops}")
    top = tops[0]
    own_cells, own_area, units = modules[top]
    rows = [(child.split("$")[1].split(".", 1)[1], child.split("$")[0], *total(modules, child)) for _, child in units]
    rows.append(("(top)", top, own_cells, own_area))
    all_cells, all_area = total(modules, top)
    print(f"{'instance':<16} {'module':<18} {'cells':>8} {'area um2':>10}")
    for instance, module, cells, area in sorted(rows, key=lambda row: -row[2]):
        print(f"{instance:<16} {module:<18} {cells:>8} {area:>10.1f}")
    print(f"{top + ' total':<35} {all_cells:>8} {all_area:>10.1f}")


if __name__ == "__main__":
    main()
