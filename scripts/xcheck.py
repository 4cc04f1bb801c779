#!/usr/bin/env python3
"""Four-state reset check of the slice RTL in Icarus Verilog."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "tests/l2c_xcheck_tb.sv"
CELLS = "tests/l2c_icg_model.v"

# Icarus 13 can't elaborate a bit select behind a procedural variable index
# into a packed two-dimensional array (facts[w][2]). On the lines where it
# stops, the copy that it reads takes the element and shifts the bit down
# instead (1'(facts[w] >> (2))), which gives the same bit, X included. Only
# arrays whose inner range ends at 0 are touched, and only on the right of an
# assignment. Anything else that Icarus can't read fails the check.
PACKED_2D = re.compile(r"\[[^\[\]:]+:0\]\s*\[[^\[\]:]+:0\]\s*(\w+)")
CONSTANT_INDEX = re.compile(r"^(.*?):(\d+): error: (A reference to a net or variable .* is not allowed in a "
                            r"constant expression|Array index expressions must be constant here)")

# Icarus reports these and then makes the process sensitive to the whole
# vector, which only costs time.
BENIGN_COMPILE = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")
FINISH = re.compile(r"\$finish called at \d+")


def shift_selects(path, numbers):
    lines = path.read_text().splitlines(keepends=True)
    names = set(PACKED_2D.findall("".join(lines)))
    rewrites = []
    for number in sorted(numbers):
        for name in names:
            select = re.compile(r"\b" + name + r"\[([^\[\]:]+)\]\[([^\[\]:]+)\]")
            line, count = select.subn(lambda m: f"1'({name}[{m.group(1)}] >> ({m.group(2)}))", lines[number - 1])
            if count:
                rewrites.append(f"{path.name}:{number}: {lines[number - 1].strip()}")
                lines[number - 1] = line
    path.write_text("".join(lines))
    return rewrites


def run(argv, log, timeout):
    try:
        result = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s\n")
        return None, []
    output = result.stdout + result.stderr
    log.write_text(output)
    return result.returncode, output.splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL files (default: rtl)")
    parser.add_argument("--out", default="build/xcheck", help="work folder")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each tool")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"xcheck: FAIL, {tool} is not installed")
            return 1

    out = ROOT / args.out
    copy = out / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "designs/l2c_slice.json").read_text())
    config = tomllib.loads((ROOT / "signoff/l2c_slice.toml").read_text())

    # RTL copy for Icarus
    sources = []
    for name in design["files"]:
        source = ROOT / args.rtl / pathlib.Path(name).name
        if not source.is_file():
            print(f"xcheck: FAIL, {source} is missing")
            return 1
        target = copy / source.name
        target.write_text(source.read_text())
        sources.append(target)

    # macro models as sign-off uses them
    models = [str(ROOT / path) for macro in config.get("macro", []) for path in macro.get("model", [])]
    for model in models:
        if not pathlib.Path(model).is_file():
            print(f"xcheck: FAIL, macro model {model} is missing")
            return 1

    image = out / "xcheck.vvp"
    compile_argv = ["iverilog", "-g2012", "-o", str(image), "-s", "l2c_xcheck_tb",
                    *models, CELLS, *map(str, sources), BENCH]
    image.unlink(missing_ok=True)
    status, lines = run(compile_argv, out / "compile.log", args.timeout)
    stops = {}
    for line in lines:
        match = CONSTANT_INDEX.match(line)
        if match:
            stops.setdefault(pathlib.Path(match.group(1)).resolve(), set()).add(int(match.group(2)))
    if status != 0 and stops:
        for path, numbers in stops.items():
            if path not in [source.resolve() for source in sources]:
                print(f"xcheck: FAIL, iverilog stopped in {path}, which is not RTL")
                return 1
            for rewrite in shift_selects(path, numbers):
                print(f"xcheck: select shifted for Icarus at {rewrite}")
        image.unlink(missing_ok=True)
        status, lines = run(compile_argv, out / "compile_shifted.log", args.timeout)

    benign = [line for line in lines if BENIGN_COMPILE.search(line)]
    other = [line for line in lines if not BENIGN_COMPILE.search(line)]
    for line in other:
        print(f"xcheck: iverilog: {line}")
    if status != 0 or other or not image.is_file():
        print(f"xcheck: FAIL, iverilog did not build the bench cleanly (exit {status}), see {out}")
        return 1
    print(f"xcheck: iverilog built the bench, {len(benign)} notes on always_* sensitivity")

    status, lines = run(["vvp", "-n", str(image)], out / "run.log", args.timeout)
    verdicts = [line for line in lines if line.startswith(("XCHECK PASS", "XCHECK FAIL"))]
    unparsed = [line for line in lines if not line.startswith("XCHECK ") and not FINISH.search(line)]
    for line in lines:
        if line.startswith("XCHECK "):
            print(f"xcheck: {line}")
    for line in unparsed:
        print(f"xcheck: unexpected line from vvp: {line}")
    if status != 0 or unparsed or len(verdicts) != 1 or not verdicts[0].startswith("XCHECK PASS"):
        print(f"xcheck: FAIL (vvp exit {status}), see {out}/run.log")
        return 1
    print("xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
