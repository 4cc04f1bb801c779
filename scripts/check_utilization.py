#!/usr/bin/env python3
"""Starting utilization of a floorplan (its DEF) against the limit, and the channels of a slice."""

import argparse
import sys

from check_floorplan import read_def, read_sizes

TAP_PREFIXES = ("TAPCELL",)


def measure(design, sizes):
    """Core area from the rows, and the areas of cells, taps and macros in um2."""
    dbu = design["dbu"]
    rows = design["rows"]
    if not rows:
        raise ValueError("the DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    areas = {"core": (core[2] - core[0]) * (core[3] - core[1]) / dbu**2, "cells": 0.0, "taps": 0.0, "macros": 0.0}
    macros = []
    unknown = set()
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if width > 5 and height > 5:
            areas["macros"] += width * height
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, master, x / dbu, y / dbu, width, height))
        elif master.startswith(TAP_PREFIXES):
            areas["taps"] += width * height
        else:
            areas["cells"] += width * height
    if unknown:
        raise ValueError(f"no LEF given for {', '.join(sorted(unknown)[:5])}")
    return core, areas, macros


def channels(macros):
    """Gaps between the four banks of a slice: between the columns of each row, then between the rows."""
    banks = {m[0].rsplit("u_bank", 1)[-1]: m for m in macros if m[1] == "l2c_bank"}
    if sorted(banks) != ["0", "1", "2", "3"]:
        raise ValueError(f"{len(banks)} banks named u_bank0 to u_bank3, planned 4")
    north_west, north_east, south_west, south_east = (banks[str(i)] for i in range(4))
    return {
        "north columns": north_east[2] - north_west[2] - north_west[4],
        "south columns": south_east[2] - south_west[2] - south_west[4],
        "rows": north_west[3] - south_west[3] - south_west[5],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=["l2c_bank", "l2c_slice"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=53.0, help="starting utilization of a bank, percent")
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel of a slice, um")
    parser.add_argument("--pending", help="the open items file; a miss listed there under --key is reported as open")
    parser.add_argument("--key", help="key of this check in the open items file")
    arguments = parser.parse_args()

    faults = []
    try:
        core, areas, macros = measure(read_def(arguments.def_file), read_sizes(arguments.lef))
    except (ValueError, AttributeError) as error:
        print(f"FAIL {error}")
        print(f"check_utilization {arguments.design}: FAIL")
        return 1

    print(f"core {areas['core']:.1f} um2, cells {areas['cells']:.1f} um2, macros {areas['macros']:.1f} um2, taps {areas['taps']:.1f} um2")
    if arguments.design == "l2c_bank":
        # Cells and macros of the netlist as it enters placement; taps are shown apart.
        utilization = 100 * (areas["cells"] + areas["macros"]) / areas["core"]
        with_taps = 100 * (areas["cells"] + areas["macros"] + areas["taps"]) / areas["core"]
        print(f"starting utilization {utilization:.2f}% ({with_taps:.2f}% with taps), limit {arguments.limit:.2f}%")
        if utilization > arguments.limit:
            faults.append(f"utilization: {utilization:.2f}% is above {arguments.limit:.2f}%")
    else:
        try:
            gaps = channels(macros)
        except ValueError as error:
            faults.append(f"channels: {error}")
            gaps = {}
        for name, width in gaps.items():
            print(f"channel {name} {width:.2f} um")
            if width > arguments.channel or width < 0:
                faults.append(f"channels: the {name} channel is {width:.2f} um, limit {arguments.channel:.2f} um")

    listed = arguments.key is not None and arguments.key in pending_keys(arguments.pending)
    for fault in faults:
        print(f"{'OPEN' if listed else 'FAIL'} {fault}")
    if listed and not faults:
        print(f"FAIL {arguments.key} is listed as open in {arguments.pending}, but nothing under it fails")
        print(f"check_utilization {arguments.design}: FAIL")
        return 1
    verdict = "PASS" if not faults else ("OPEN" if listed else "FAIL")
    print(f"check_utilization {arguments.design}: {verdict}")
    return 1 if verdict == "FAIL" else 0


def pending_keys(path):
    """First word of each row of the open items file."""
    if path is None:
        return set()
    with open(path, encoding="utf-8") as rows:
        return {line.split()[0] for line in rows if line.strip() and not line.startswith("#")}


if __name__ == "__main__":
    sys.exit(main())
