#!/usr/bin/env python3
"""Flat timing of the slice and its banks: runs the sessions, then judges slack or the clock tree."""
import argparse
import collections
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")


class Miss(Exception):
    pass


def run(args):
    inputs = [args.slice_netlist, args.bank_netlist, args.sdc] + ([] if args.ideal else [args.slice_spef, args.bank_spef])
    for path in inputs:
        if not os.path.isfile(path):
            raise Miss(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)
    stamp = os.path.join(args.out, "session.ok")
    if os.path.exists(stamp):
        os.remove(stamp)
    env = dict(os.environ, L2C_OUT=args.out, L2C_CORNER=args.corner, L2C_SDC=args.sdc,
               L2C_SLICE_NETLIST=args.slice_netlist, L2C_BANK_NETLIST=args.bank_netlist,
               L2C_SLICE_SPEF="" if args.ideal else args.slice_spef, L2C_BANK_SPEF="" if args.ideal else args.bank_spef,
               L2C_TREE_BUILT="0" if args.ideal else "1", L2C_CLOCK_REPORT="1" if args.clock_report else "0")
    log = os.path.join(args.out, "session.log")
    with open(log, "w") as stream:
        done = subprocess.run(["sta", "-threads", str(args.threads), "-no_splash", "-exit", os.path.join(HERE, "flat_timing.tcl")],
                              env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    with open(log) as stream:
        finished = "flat timing: done" in stream.read()
    if done.returncode or not finished:
        raise Miss(f"sta stopped (exit {done.returncode}); see {log}")
    with open(stamp, "w") as stream:
        stream.write("ideal clocks, no parasitics\n" if args.ideal else "")


def session(out, mode, corner):
    folder = os.path.join(out, f"{mode}_{corner}")
    if not os.path.isfile(os.path.join(folder, "session.ok")):
        raise Miss(f"{folder} holds no finished session")
    return folder


def slack(args):
    misses, rows = [], []
    for mode in MODES:
        for corner in CORNERS:
            try:
                folder = session(args.out, mode, corner)
                figures, counts = {}, {}
                with open(os.path.join(folder, "summary.tsv")) as stream:
                    for line in stream:
                        fields = line.rstrip("\n").split("\t")
                        if fields[0] in ("unclocked", "unannotated") and len(fields) == 2:
                            counts[fields[0]] = int(fields[1])
                            continue
                        if fields[0] != "slack" or len(fields) < 6:
                            raise Miss(f"{folder}/summary.tsv: unparsed line {line.strip()!r}")
                        figures[fields[1], fields[2]] = (float(fields[3]), float(fields[4]), int(fields[5]))
                if len(figures) != 4 or len(counts) != 2:
                    raise Miss(f"{folder}/summary.tsv is incomplete")
            except (Miss, OSError, ValueError) as error:
                misses.append(f"{mode} {corner}: {error}")
                continue
            if counts["unclocked"]:
                misses.append(f"{mode} {corner}: {counts['unclocked']} register clock pins have no clock")
            if counts["unannotated"]:
                misses.append(f"{mode} {corner}: {counts['unannotated']} loaded drivers lack parasitics (annotation.txt)")
            for (scope, check), (worst, total, failing) in sorted(figures.items()):
                rows.append(f"{mode:6} {corner:5} {scope:6} {check:6} {worst:9.1f} {total:12.1f} {failing:8d}")
                if worst < 0:
                    paths = "all paths" if scope == "all" else "cross-boundary paths"
                    misses.append(f"{mode} {corner}: {check} slack {worst:.1f} ps over {paths}")
    lines = [f"{'mode':6} {'corner':5} {'paths':6} {'check':6} {'WNS ps':>9} {'TNS ps':>12} {'failing':>8}"] + rows
    return lines, misses


def clocks(args):
    lines, misses = [], []
    for corner in CORNERS:
        try:
            folder = session(args.out, "func", corner)
            port, bank_pin, sinks = None, {}, collections.defaultdict(list)
            with open(os.path.join(folder, "clock_sinks.tsv")) as stream:
                for line in stream:
                    kind, level, pin, latency = line.rstrip("\n").split("\t")
                    if kind not in ("port", "bank_pin", "register", "macro") or latency == "":
                        raise Miss(f"{folder}/clock_sinks.tsv: no clock arrival or unparsed line {line.strip()!r}")
                    if kind == "port":
                        port = float(latency)
                    elif kind == "bank_pin":
                        bank_pin[level] = float(latency)
                    else:
                        sinks[level, kind].append((float(latency), pin))
            if port is None or sorted(bank_pin) != list(BANKS):
                raise Miss(f"{folder}/clock_sinks.tsv lacks the port or a bank pin")
            latency = {pin: time for group in sinks.values() for time, pin in group}
            pairs = []
            with open(os.path.join(folder, "cross_pairs.tsv")) as stream:
                for line in stream:
                    if not line.strip():
                        continue
                    launch, capture = line.rstrip("\n").split("\t")
                    pairs.append((latency[capture] - latency[launch], launch, capture))
            if not pairs:
                raise Miss(f"{folder}/cross_pairs.tsv holds no register pair")
        except (Miss, OSError, ValueError, KeyError) as error:
            misses.append(f"{corner}: {error}")
            continue

        lines.append(f"\n{corner} corner, clock port arrival {port:.1f} ps (late arrivals, ps)")
        lines.append(f"{'group':18} {'sinks':>6} {'port min':>9} {'port max':>9} {'pin min':>8} {'pin max':>8} {'spread':>7}")
        macros_expected = {"top": 9, **{bank: 8 for bank in BANKS}}
        for level in ("top",) + BANKS:
            registers, macros = sinks[level, "register"], sinks[level, "macro"]
            if len(macros) != macros_expected[level] or not registers:
                misses.append(f"{corner} {level}: {len(registers)} registers and {len(macros)} macro clock pins")
                continue
            groups = [(f"{level} flops", registers), (f"{level} SRAMs", macros)] if level == "top" else \
                     [(f"{level}", registers + macros)]
            for name, group in groups:
                times = [time for time, _ in group]
                early, late = min(times) - port, max(times) - port
                inside = f"{min(times) - bank_pin[level]:8.1f} {max(times) - bank_pin[level]:8.1f}" \
                    if level != "top" else f"{'':>17}"
                lines.append(f"{name:18} {len(group):6d} {early:9.1f} {late:9.1f} {inside:>17} {max(times) - min(times):7.1f}")
                if late > args.max_insertion:
                    misses.append(f"{corner} {name}: insertion {late:.1f} ps from the port (at most {args.max_insertion:g})")
                if level != "top" and max(times) - bank_pin[level] > args.max_bank_insertion:
                    misses.append(f"{corner} {name}: insertion {max(times) - bank_pin[level]:.1f} ps from the bank pin "
                                  f"(at most {args.max_bank_insertion:g})")
            spread = max(time for time, _ in registers + macros) - min(time for time, _ in registers + macros)
            if spread > args.max_level_skew:
                misses.append(f"{corner} {level}: skew {spread:.1f} ps over its sinks (at most {args.max_level_skew:g})")

        pairs.sort(key=lambda pair: -abs(pair[0]))
        lines.append(f"cross-boundary register pairs: {len(pairs)}, skew = capture - launch")
        bins = collections.Counter(int((skew // 20) * 20) for skew, *_ in pairs)
        for start in sorted(bins):
            lines.append(f"  {start:6d} to {start + 20:4d} ps  {bins[start]:7d}")
        for skew, launch, capture in pairs[:5]:
            lines.append(f"  {skew:7.1f} ps  {launch} -> {capture}")
        if abs(pairs[0][0]) > args.max_cross_skew:
            misses.append(f"{corner}: skew {pairs[0][0]:.1f} ps between {pairs[0][1]} and {pairs[0][2]} "
                          f"(at most {args.max_cross_skew:g})")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    session_args = commands.add_parser("run")
    session_args.add_argument("--out", required=True)
    session_args.add_argument("--corner", choices=CORNERS, required=True)
    session_args.add_argument("--sdc", required=True)
    session_args.add_argument("--slice-netlist", required=True)
    session_args.add_argument("--bank-netlist", required=True)
    session_args.add_argument("--slice-spef", default="")
    session_args.add_argument("--bank-spef", default="")
    session_args.add_argument("--clock-report", action="store_true")
    session_args.add_argument("--ideal", action="store_true", help="placed netlists: ideal clocks, no parasitics")
    session_args.add_argument("--timeout", type=int, default=7200)
    session_args.add_argument("--threads", type=int, default=1)
    for name in ("slack", "clocks"):
        judge = commands.add_parser(name)
        judge.add_argument("--out", required=True)
        judge.add_argument("--report", required=True)
    clock_args = commands.choices["clocks"]
    clock_args.add_argument("--max-insertion", type=float, default=595.0)
    clock_args.add_argument("--max-bank-insertion", type=float, default=350.0)
    clock_args.add_argument("--max-level-skew", type=float, default=80.0)
    clock_args.add_argument("--max-cross-skew", type=float, default=100.0)
    args = parser.parse_args()

    if args.command == "run":
        try:
            run(args)
        except (Miss, subprocess.TimeoutExpired) as error:
            print(f"flat timing: {error}")
            return 1
        return 0

    lines, misses = (slack if args.command == "slack" else clocks)(args)
    folders = [os.path.join(args.out, name) for name in sorted(os.listdir(args.out))] if os.path.isdir(args.out) else []
    if any(os.path.isfile(os.path.join(folder, "session.ok")) and os.path.getsize(os.path.join(folder, "session.ok"))
           for folder in folders):
        misses.append("a session ran with ideal clocks and no parasitics")
    title = "flat timing" if args.command == "slack" else "clock report"
    lines += [f"miss: {miss}" for miss in misses]
    lines.append(f"{title}: " + ("FAIL" if misses else "PASS"))
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
