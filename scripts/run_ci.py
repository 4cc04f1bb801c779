#!/usr/bin/env python3
"""Run the checks of every landing in order and print one line per step."""

import subprocess
import sys
import time

STEPS = [
    ("model", ["make", "--no-print-directory", "model-test"]),
    ("cases", ["make", "--no-print-directory", "cases"]),
    ("bank-bench", ["signoff", "run", "signoff/l2c_bank.toml", "--only", "lock,design,bench,mutants",
                    "--out", "build/ci/bank"]),
    ("slice-bench", ["signoff", "run", "signoff/l2c_slice.toml", "--only", "lock,design,bench,mutants",
                     "--out", "build/ci/slice"]),
    ("bank-flow", ["make", "--no-print-directory", "ci-flow"]),
    ("bank-early", ["signoff", "run", "signoff/l2c_bank.toml", "--early", "build/l2c_bank/place.odb",
                    "--out", "build/ci/bank_early"]),
    ("slice-synth", ["make", "--no-print-directory", "synth-slice"]),
    ("slice-early", ["signoff", "run", "signoff/l2c_slice.toml", "--early", "build/l2c_slice/synth.v",
                     "--out", "build/ci/slice_early"]),
]


def main():
    wanted = sys.argv[1:]
    passed, failed = [], []
    for name, argv in STEPS:
        if wanted and name not in wanted:
            continue
        start = time.time()
        print(f"==> {name}: {' '.join(argv)}", flush=True)
        done = subprocess.run(argv)
        minutes = (time.time() - start) / 60
        verdict = "pass" if done.returncode == 0 else f"FAIL (exit {done.returncode})"
        print(f"==> {name}: {verdict} after {minutes:.1f} min", flush=True)
        (passed if done.returncode == 0 else failed).append(name)
    if failed:
        print("failed steps: " + ", ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
