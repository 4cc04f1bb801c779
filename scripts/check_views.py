#!/usr/bin/env python3
"""Clock-to-output of a block's Liberty views: each corner must carry its own delays.

A view written with several corners loaded takes the slow corner's clock-to-output at every
corner. We compare the first entry of each output's cell_rise table across the views, which
must fall from slow to typical to fast on every pin.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

RISE = re.compile(r'cell_rise\(\w+\)\s*\{[^}]*?values\("\s*([0-9.eE+-]+)', re.S)


def clock_to_output(path):
    """{pin: first cell_rise value} for every output timed from a rising clock edge."""
    delays = {}
    text = Path(path).read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if "direction : output" not in body or "rising_edge" not in body:
            continue
        found = RISE.search(body)
        if found:
            delays[name] = float(found.group(1))
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow")
    parser.add_argument("typical")
    parser.add_argument("fast")
    arguments = parser.parse_args()

    views = {}
    faults = []
    for corner in ("slow", "typical", "fast"):
        views[corner] = clock_to_output(getattr(arguments, corner))
        values = list(views[corner].values())
        if not values:
            faults.append(f"{corner}: no clock-to-output arc found")
            continue
        print(f"{corner:8s} {len(values):5d} outputs, clock-to-output {min(values):.1f} to {max(values):.1f}, "
              f"median {statistics.median(values):.1f}")
    if not faults:
        pins = set(views["slow"])
        for corner in ("typical", "fast"):
            if set(views[corner]) != pins:
                faults.append(f"{corner}: {len(pins ^ set(views[corner]))} outputs differ from the slow view")
        for pin in sorted(pins & set(views["typical"]) & set(views["fast"])):
            slow, typical, fast = (views[corner][pin] for corner in ("slow", "typical", "fast"))
            if not fast < typical < slow:
                faults.append(f"{pin}: slow {slow:.1f}, typical {typical:.1f}, fast {fast:.1f}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print(f"check_views: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
