#!/usr/bin/env python3
"""SLVT share of cells and hold-buffer share of cell area, for each level's database."""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MASTER = re.compile(r"MASTER (\S+) (logic|macro|physical) (\d+) ([0-9.eE+-]+) (\d+)$")


def survey(odb, log):
    if not os.path.isfile(odb):
        raise RuntimeError(f"{odb} is missing")
    run = subprocess.run(["openroad", "-threads", "1", "-no_splash", "-exit", os.path.join(HERE, "cell_mix.tcl")],
                         env=dict(os.environ, L2C_ODB=odb), capture_output=True, text=True, timeout=1800)
    with open(log, "w") as stream:
        stream.write(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    if run.returncode or not any(re.match(r"cell mix: \S+ done$", line) for line in lines):
        raise RuntimeError(f"openroad stopped on {odb}; see {log}")
    masters = []
    for line in lines:
        if line.startswith("MASTER"):
            found = MASTER.match(line)
            if not found:
                raise RuntimeError(f"unparsed line in {log}: {line}")
            name, kind, count, area, holds = found.groups()
            masters.append((name, kind, int(count), float(area), int(holds)))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=ODB")
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--max-hold-pct", type=float, default=10.0)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rows, misses = [], []
    for entry in args.levels:
        level, odb = entry.split("=", 1)
        try:
            masters = survey(odb, os.path.join(args.out, f"{level}.log"))
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            misses.append(f"{level}: {error}")
            continue
        logic = [master for master in masters if master[1] == "logic"]
        cells = sum(count for _, _, count, _, _ in logic)
        if not cells:
            misses.append(f"{level}: no logic cell in {odb}")
            continue
        slvt = sum(count for name, _, count, _, _ in logic if name.endswith("_SL"))
        area = sum(count * each for _, _, count, each, _ in logic)
        hold_cells = sum(holds for *_, holds in logic)
        hold_area = sum(holds * each for _, _, _, each, holds in logic)
        slvt_pct, hold_pct = 100.0 * slvt / cells, 100.0 * hold_area / area
        rows.append((level, cells, slvt, slvt_pct, hold_cells, hold_area, area, hold_pct))
        if slvt_pct > args.max_slvt_pct:
            misses.append(f"{level}: SLVT {slvt_pct:.1f}% of cells (at most {args.max_slvt_pct:g}%)")
        if hold_pct >= args.max_hold_pct:
            misses.append(f"{level}: hold buffers {hold_pct:.2f}% of cell area (under {args.max_hold_pct:g}%)")

    lines = [f"{'level':10} {'cells':>8} {'SLVT':>8} {'SLVT %':>7} {'hold bufs':>9} {'hold um2':>9} {'cell um2':>10} {'hold %':>7}"]
    lines += [f"{level:10} {cells:8d} {slvt:8d} {slvt_pct:7.1f} {hold_cells:9d} {hold_area:9.1f} {area:10.1f} {hold_pct:7.2f}"
              for level, cells, slvt, slvt_pct, hold_cells, hold_area, area, hold_pct in rows]
    lines += [f"miss: {miss}" for miss in misses]
    lines.append("cell mix: " + ("FAIL" if misses else "PASS"))
    with open(os.path.join(args.out, "cell_mix.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
