#!/usr/bin/env python3
"""Flat static IR drop: each rail's drop in the bank plus that in the slice top."""
import argparse
import json
import os
import re
import sys

# signoff's ir items read "0.1234 % (at most 0.5), 0.0864 mV at INSTANCE (X, Y)"
DROP = re.compile(r"([0-9.]+(?:e[+-]?\d+)?) % \(at most [0-9.e+-]+\)")


def drops(report):
    if not os.path.isfile(report):
        raise RuntimeError(f"{report} is missing")
    with open(report) as stream:
        checks = json.load(stream).get("checks", {})
    if "ir" not in checks:
        raise RuntimeError(f"{report} has no ir check")
    found = {}
    for item in checks["ir"].get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            raise RuntimeError(f"{report}: unparsed ir item {item['name']}: {item['text']}")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        raise RuntimeError(f"{report}: the ir check gives no drop")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="the bank's report.json")
    parser.add_argument("--slice", required=True, help="the slice's report.json")
    parser.add_argument("--max-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, misses = [], []
    try:
        bank, top = drops(args.bank), drops(args.slice)
    except (RuntimeError, ValueError, KeyError) as error:
        bank, top = {}, {}
        misses.append(str(error))
    rails = sorted(set(bank) | set(top))
    if bank and top:
        lines.append(f"{'rail':8} {'bank %':>8} {'top %':>8} {'flat %':>8}")
    for rail in rails:
        if rail not in bank or rail not in top:
            misses.append(f"{rail}: no drop in the {'bank' if rail not in bank else 'slice'} report")
            continue
        total = bank[rail] + top[rail]
        lines.append(f"{rail:8} {bank[rail]:8.3f} {top[rail]:8.3f} {total:8.3f}")
        if total > args.max_pct:
            misses.append(f"{rail}: {total:.3f}% flat (at most {args.max_pct:g}%)")
    lines += [f"miss: {miss}" for miss in misses]
    lines.append("ir sum: " + ("FAIL" if misses else "PASS"))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
