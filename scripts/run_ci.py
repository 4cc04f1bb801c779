#!/usr/bin/env python3
"""Run the checks of every landing and print one line per step."""

import os
import subprocess
import sys
import threading
import time

# Steps in one lane run in order; the two lanes run side by side, since the
# bank's placement holds eight threads for most of the run and the benches one or two.
# FLOW_BUILD moves the flow's build folder, as it does for make.
BUILD = os.path.abspath(os.environ.get("FLOW_BUILD", "build"))

# The slice in CI is synthesized and judged on the views of the bank's global placement.
BANK_VIEWS = f"{BUILD}/l2c_bank/global_views"
LANES = {
    "function": [
        ("model", ["make", "--no-print-directory", "model-test"]),
        ("comp", ["make", "--no-print-directory", "comp-test"]),
        ("bank-test", ["make", "--no-print-directory", "bank-test"]),
        ("lanes", ["make", "--no-print-directory", "lanes-check"]),
        ("cases", ["make", "--no-print-directory", "cases"]),
        ("xcheck", ["make", "--no-print-directory", "xcheck"]),
        ("bank-bench", ["signoff", "run", "signoff/l2c_bank.toml", "--only", "lock,design,bench,mutants,coverage",
                        "--out", f"{BUILD}/ci/bank"]),
        ("slice-bench", ["signoff", "run", "signoff/l2c_slice.toml", "--only", "lock,design,bench,mutants,coverage",
                         "--out", f"{BUILD}/ci/slice"]),
    ],
    "flow": [
        ("bank-flow", ["make", "--no-print-directory", "ci-flow"]),
        ("bank-early", ["signoff", "run", "signoff/l2c_bank.toml", "--early",
                        f"{BUILD}/l2c_bank/orfs/results/asap7/l2c_bank/base/3_3_place_gp.odb",
                        "--out", f"{BUILD}/ci/bank_early"]),
        ("slice-synth", ["make", "--no-print-directory", "synth-slice", f"BANK_VIEWS={BANK_VIEWS}"]),
        ("slice-early", ["signoff", "run", "signoff/l2c_slice.toml", "--early", f"{BUILD}/l2c_slice/synth.v",
                         "-D", f"bank_views={BANK_VIEWS}", "--out", f"{BUILD}/ci/slice_early"]),
    ],
}

print_lock = threading.Lock()


def say(line):
    with print_lock:
        print(line, flush=True)


def run_lane(lane, steps, wanted, passed, failed):
    for name, argv in steps:
        if wanted and name not in wanted:
            continue
        start = time.time()
        say(f"==> {name}: {' '.join(argv)}")
        with subprocess.Popen(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              errors="replace") as process:
            for line in process.stdout:
                say(f"[{name}] {line.rstrip()}")
        minutes = (time.time() - start) / 60
        ok = process.returncode == 0
        verdict = "pass" if ok else f"FAIL (exit {process.returncode})"
        say(f"==> {name}: {verdict} after {minutes:.1f} min")
        (passed if ok else failed).append(name)


def main():
    wanted = sys.argv[1:]
    known = {name for steps in LANES.values() for name, _ in steps}
    unknown = [name for name in wanted if name not in known]
    if unknown:
        print("unknown steps: " + ", ".join(unknown))
        return 2

    passed, failed = [], []
    threads = [threading.Thread(target=run_lane, args=(lane, steps, wanted, passed, failed))
               for lane, steps in LANES.items()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    if failed:
        print("failed steps: " + ", ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
