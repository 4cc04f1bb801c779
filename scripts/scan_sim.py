#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist against its chain list."""

import argparse
import gzip
import os
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MARGIN = 16


# Chain list: one row per position, "chain position name parity". Position 0
# is the scan input port, the last position the scan output port, and the
# parity counts the inversions from the input port to that point. The slice's
# list starts at the first stop after the port, whose chain number it is, and
# names a bank's scan_in pin where the chain runs through the bank; rows
# behind a bank count parity from the bank's scan_out pin.
HEADER = ["chain", "order", "instance", "parity"]


def read_rows(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields == HEADER and not chains:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
            raise ValueError(f"{path}:{number}: not 'chain position instance parity': {line}")
        chain, position = int(fields[0]), int(fields[1])
        rows = chains.setdefault(chain, [])
        if position != len(rows):
            raise ValueError(f"{path}:{number}: chain {chain} position {position} out of order")
        rows.append((fields[2], int(fields[3])))
    if not chains:
        raise ValueError(f"{path}: no chain")
    return chains


# Rows become (name, parity, scope), where scope is the block instance that
# holds the flop, or empty at the top.
def read_chains(path, blocks=None, placed=None):
    chains = {}
    for chain, rows in read_rows(path).items():
        if not rows[0][0].startswith("scan_in"):
            rows.insert(0, (f"scan_in[{chain}]", 0))
        listed, offset = [], 0
        for index, (name, parity) in enumerate(rows):
            pin = re.fullmatch(r"(\w+)/(scan_in\[(\d+)\])", name)
            if not pin or index == 0:
                listed.append((name, parity ^ offset, ""))
                continue
            instance, port = pin.group(1), int(pin.group(3))
            module = (placed or {}).get(instance)
            if module not in (blocks or {}):
                raise ValueError(f"{path}: chain {chain} runs through {name}, and no chain list is given "
                                 f"for {instance} (module {module})")
            inner = blocks[module].get(port)
            if inner is None:
                raise ValueError(f"{path}: the chain list of {module} has no chain {port}")
            entry = parity ^ offset
            listed += [(flop, entry ^ inner_parity, instance) for flop, inner_parity, _ in inner[1:-1]]
            offset = entry ^ inner[-1][1]
        chains[chain] = listed
    for chain, rows in chains.items():
        if len(rows) < 3 or rows[0][1] != 0:
            raise ValueError(f"{path}: chain {chain} has no flop, or its input parity is not 0")
        for name, _, scope in (rows[0], rows[-1]):
            if scope or not name.startswith(("scan_in", "scan_out")):
                raise ValueError(f"{path}: chain {chain} does not run from a scan_in to a scan_out port")
    return chains


def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not match:
        return name, None
    return match.group(1), int(match.group(2))


# Netlist: the cells it uses and the ports of the top
def read_netlist(paths, top):
    cells = set()
    connected = set()
    instances = set()
    placed = {}
    modules = set()
    ports = None
    for path in paths:
        text = path.read_text()
        modules |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        cells |= set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
        connected |= set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(\s*\.", text, re.M))
        for cell, instance in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", text, re.M):
            instances.add(instance)
            placed.setdefault(instance, cell)
        match = re.search(r"^\s*module\s+" + top + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
        if match:
            ports = {}
            for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
    cells -= modules
    cells -= {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}
    if ports is None:
        raise ValueError(f"no module {top} in the netlist")
    return cells, cells - connected, ports, instances, placed


# Liberty models of the cells, without timing
def liberty_files(vts):
    files = []
    for vt in sorted(vts):
        for path in sorted(LIBERTY.glob(f"asap7sc7p5t_*_{VT_NAMES[vt]}_TT_nldm_*.lib*")):
            if "FAKE" not in path.name:
                files.append(path)
    return files


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


def verilog_expression(function):
    if re.search(r"[^A-Za-z0-9_ ()!*+^]", function):
        raise ValueError(f"Liberty function {function!r} uses an operator that this script does not read")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, body):
    pins = []
    outputs = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.start())
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body).group(1)
        if direction == "internal":
            continue
        pins.append((match.group(1), direction))
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if direction == "output" and function:
            outputs[match.group(1)] = verilog_expression(function.group(1))
    header = ", ".join(f"{'input ' if d == 'input' else 'output'} {p}" for p, d in pins)
    lines = [f"module {name} ({header});"]

    # The clock gate is written out by hand: a latch open while CLK is low
    # takes ENA or SE, and GCLK is CLK while it holds a one.
    if "clock_gating_integrated_cell" in body:
        if not re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", body) \
                or {p for p, _ in pins} != {"CLK", "ENA", "SE", "GCLK"}:
            raise ValueError(f"{name}: clock gate of a kind that this script does not model")
        lines += ["  reg enabled;", "  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;",
                  "  assign GCLK = CLK & enabled;", "endmodule", ""]
        return "\n".join(lines)

    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
    if flop:
        flop_body = group_body(body, flop.start())
        if re.search(r"\b(clear|preset)\s*:", flop_body):
            raise ValueError(f"{name}: flop with a clear or preset")
        state, inverse = flop.group(1), flop.group(2)
        clock = re.search(r"clocked_on\s*:\s*\"(\w+)\"", flop_body).group(1)
        next_state = verilog_expression(re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1))
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @(posedge {clock}) {state} <= {next_state};"]
    elif re.search(r"\b(latch|statetable)\s*\(", body):
        raise ValueError(f"{name}: latch or state table that this script does not model")
    for pin, direction in pins:
        if direction == "output":
            if pin not in outputs:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {outputs[pin]};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# Cells without a connection (taps, fillers) are in no Liberty, and get an
# empty module.
def write_cell_models(cells, physical, path):
    kit = {cell for cell in cells - physical if re.search(r"_ASAP7_75t_(L|SL|R)$", cell)}
    vts = {cell.rsplit("_", 1)[1] for cell in kit}
    found = {}
    for library in liberty_files(vts):
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in kit and match.group(1) not in found:
                found[match.group(1)] = cell_model(match.group(1), group_body(text, match.start()))
    missing = kit - set(found)
    if missing:
        raise ValueError(f"no Liberty cell for {', '.join(sorted(missing))}")
    empty = "".join(f"module {cell} ();\nendmodule\n\n" for cell in sorted(physical))
    path.write_text("// cell models from the kit's Liberty, without timing\n" + "".join(found[c] for c in sorted(found)) + empty)
    return cells - kit - physical


# Each chain gets its own stream: alternating bits offset by the chain's
# number, then a pseudo-random run from a 16-bit LFSR seeded by the chain,
# then zeros with a single one placed per chain, so that crossed chains show
# too. The flops are read at the end of the alternating run and in the last
# twelve cycles of the random one. Two neighbours that trade places hold the
# same bits in the alternating run, and differ in a random cycle with even odds.
class Schedule:
    def __init__(self, chains):
        longest = max(len(rows) - 2 for rows in chains.values())
        self.alternate = longest + MARGIN
        self.random_end = self.alternate + longest + MARGIN
        self.pulse = self.random_end + longest + MARGIN
        self.cycles = self.pulse + 3 * max(chains) + longest + MARGIN
        self.snapshots = [self.alternate - 1] + list(range(self.random_end - 12, self.random_end))
        self.streams = {chain: self.stream(chain) for chain in chains}

    def stream(self, chain):
        bits = []
        state = 0xACE1 + chain
        for cycle in range(self.cycles):
            if cycle < self.alternate:
                bits.append((cycle + chain) % 2)
            elif cycle < self.random_end:
                bits.append(state & 1)
                state = (state >> 1) ^ (0xB400 if state & 1 else 0)
            else:
                bits.append(int(cycle == self.pulse + 3 * chain))
        return bits

    def input(self, chain, cycle):
        return self.streams[chain][cycle]


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else f"\\{plain} "


def write_bench(out, top, ports, chains, clock, scan_enable, schedule):
    order = sorted(chains)
    with open(out / "stimulus.mem", "w") as stimulus:
        for cycle in range(schedule.cycles):
            stimulus.write("".join(str(schedule.streams[chain][cycle]) for chain in reversed(order)) + "\n")

    lines = ["`timescale 1ns/1ps", "module scan_sim_tb;"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {'reg ' if direction == 'input' else 'wire'} {width or ''} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {top} dut (\n{connections}\n  );", "", "  integer cycle;",
              f"  reg [{len(order) - 1}:0] stimulus [0:{schedule.cycles - 1}];", ""]

    # the QN of every listed flop, last position first
    for chain in order:
        flops = chains[chain][1:-1]
        taps = ",\n    ".join(f"dut.{scope + '.' if scope else ''}{verilog_name(name)}.QN"
                               for name, _, scope in reversed(flops))
        lines.append(f"  wire [{len(flops)}:1] chain{chain} = {{\n    {taps}}};")

    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    lines += ["", "  initial begin", f"    $readmemb(\"{out / 'stimulus.mem'}\", stimulus);"]
    lines += [f"    {name} = 0;" for name in inputs]
    lines += [f"    {scan_enable} = 1;", "    cycle = 0;", f"    repeat ({schedule.cycles}) begin"]
    for index, chain in enumerate(order):
        lines.append(f"      {chains[chain][0][0]} = stimulus[cycle][{index}];")
    lines += [f"      #5 {clock} = 1;", f"      #5 {clock} = 0;", "      cycle = cycle + 1;", "    end",
              "    $finish;", "  end", ""]

    outputs = " ".join("%b" for _ in order)
    names = ", ".join(chains[chain][-1][0] for chain in order)
    snapshot = " || ".join(f"cycle == {cycle}" for cycle in schedule.snapshots)
    lines += [f"  always @(posedge {clock}) begin", f"    $display(\"OUT %0d {outputs}\", cycle, {names});",
              f"    if ({snapshot}) begin"]
    lines += [f"      $display(\"SNAP %0d {chain} %b\", cycle, chain{chain});" for chain in order]
    lines += ["    end", "  end", "endmodule", ""]
    (out / "scan_sim_tb.v").write_text("\n".join(lines))


# The bit sampled at scan_out before edge j entered the chain before edge
# j - length, inverted by the listed parity.
def judge_output(chain, rows, seen, schedule):
    length = len(rows) - 2
    parity = rows[-1][1]

    def fits(delay, inversion):
        return all(seen[cycle] == str(schedule.input(chain, cycle - delay) ^ inversion)
                   for cycle in range(delay, schedule.cycles))

    if fits(length, parity):
        print(f"scan-sim: chain {chain} ({rows[0][0]} to {rows[-1][0]}): length {length}, parity {parity}, "
              f"all {schedule.cycles - length} bits arrived")
        return True

    # what the single one shows instead
    found = "no length and parity fit what came out"
    start = schedule.pulse + 3 * chain
    for inversion in (0, 1):
        hits = [cycle for cycle in range(start, schedule.cycles) if seen[cycle] == str(1 ^ inversion)]
        if len(hits) == 1 and fits(hits[0] - start, inversion):
            found = f"what came out fits length {hits[0] - start} and parity {inversion}"
    wrong = [cycle for cycle in range(length, schedule.cycles)
             if seen[cycle] != str(schedule.input(chain, cycle - length) ^ parity)]
    print(f"scan-sim: chain {chain} ({rows[0][0]} to {rows[-1][0]}): listed length {length}, parity {parity}, "
          f"but {len(wrong)} of {schedule.cycles - length} bits differ, first at cycle {wrong[0]}; {found}")
    return False


# A flop at position q whose SI pin has parity p holds, before edge j, the
# inverse of what entered the chain before edge j - q, inverted again by p.
def judge_flops(chain, rows, snapshots, schedule):
    wrong = []
    for cycle, bits in sorted(snapshots.items()):
        for position, (name, parity, scope) in enumerate(rows[1:-1], 1):
            expected = 1 ^ parity ^ schedule.input(chain, cycle - position)
            if bits[len(bits) - position] != str(expected):
                wrong.append((position, f"{scope}/{name}" if scope else name, cycle))
    if wrong:
        shown = ", ".join(f"{name} (position {position}, cycle {cycle})" for position, name, cycle in wrong[:3])
        print(f"scan-sim: chain {chain}: {len(wrong)} flop readings differ from the list, first {shown}")
        return False
    print(f"scan-sim: chain {chain}: every listed flop held its bit at cycles "
          f"{', '.join(map(str, sorted(snapshots)))}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist (repeat for hardened blocks)")
    parser.add_argument("--chains", required=True, help="chain list of the top")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                        help="chain list of a hardened block that the top's chains run through")
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for the macro models")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", default="build/scan_sim")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlists = [pathlib.Path(path).resolve() for path in args.netlist]
        cells, physical, ports, instances, placed = read_netlist(netlists, args.top)
        blocks = {}
        for entry in args.block:
            module, _, path = entry.partition("=")
            blocks[module] = read_chains(pathlib.Path(path))
        chains = read_chains(pathlib.Path(args.chains), blocks, placed)
        config = tomllib.loads((ROOT / args.config).read_text())
        models = {macro["name"]: [ROOT / path for path in macro.get("model", [])] for macro in config.get("macro", [])}
        others = write_cell_models(cells, physical, out / "cells.v")
        macro_files = []
        for cell in sorted(others):
            if not models.get(cell):
                raise ValueError(f"cell {cell} is neither in the kit's Liberty nor a macro with a model")
            macro_files += models[cell]
        for rows in chains.values():
            for name in (rows[0][0], rows[-1][0]):
                if port_bit(name)[0] not in ports:
                    raise ValueError(f"chain port {name} is not a port of {args.top}")
    except (ValueError, OSError, KeyError, AttributeError) as error:
        print(f"scan-sim: FAIL, {error}")
        return 1

    missing = [name for rows in chains.values() for name, *_ in rows[1:-1] if name.replace("\\", "") not in instances]
    if missing:
        print(f"scan-sim: FAIL, {len(missing)} listed flops are not in the netlist, first {missing[0]}")
        return 1
    schedule = Schedule(chains)
    write_bench(out, args.top, ports, chains, args.clock, args.scan_enable, schedule)
    print(f"scan-sim: {len(chains)} chains, {sum(len(r) - 2 for r in chains.values())} flops, "
          f"{schedule.cycles} shift cycles, {len(cells)} cell types")

    build = ["verilator", "--binary", "-j", str(args.threads), "--top-module", "scan_sim_tb", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--Mdir", str(out / "obj"),
             "-o", "scan_sim", str(out / "scan_sim_tb.v"), str(out / "cells.v"), *map(str, macro_files),
             *map(str, netlists)]
    with open(out / "build.log", "w") as log:
        try:
            status = subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0:
        print(f"scan-sim: FAIL, Verilator did not build the bench ({status}), see {out}/build.log")
        return 1

    try:
        result = subprocess.run([str(out / "obj/scan_sim")], cwd=ROOT, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"scan-sim: FAIL, the simulation ran past {args.timeout} s")
        return 1
    (out / "run.log").write_text(result.stdout + result.stderr)
    samples = {}
    snapshots = {chain: {} for chain in chains}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "OUT" and len(fields) == len(chains) + 2:
            samples[int(fields[1])] = fields[2:]
        elif fields and fields[0] == "SNAP" and len(fields) == 4 and int(fields[2]) in chains:
            snapshots[int(fields[2])][int(fields[1])] = fields[3]
        elif not line.startswith("- ") and "$finish" not in line:
            print(f"scan-sim: unexpected line from the simulation: {line}")
            return 1
    complete = all(sorted(taken) == schedule.snapshots for taken in snapshots.values())
    if result.returncode != 0 or sorted(samples) != list(range(schedule.cycles)) or not complete:
        print(f"scan-sim: FAIL, the simulation ended early (exit {result.returncode}), see {out}/run.log")
        return 1

    faults = 0
    for index, chain in enumerate(sorted(chains)):
        seen = "".join(samples[cycle][index] for cycle in range(schedule.cycles))
        faults += not judge_output(chain, chains[chain], seen, schedule)
        faults += not judge_flops(chain, chains[chain], snapshots[chain], schedule)
    if faults:
        print(f"scan-sim: FAIL, {faults} findings against the list")
        return 1
    print(f"scan-sim: PASS, {len(chains)} chains as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
