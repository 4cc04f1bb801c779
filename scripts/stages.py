#!/usr/bin/env python3
"""Stamps of the flow's stages by the content of their inputs, so that a build folder
outlives the checkout that made it."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "final"]

# ORFS outputs of each stage in the order ORFS writes them, and the files it reads from the stage before
OUTPUTS = {
    "synth": ["results/clock_period.txt", "results/1_1_yosys_canonicalize.rtlil", "reports/synth_stat.txt",
              "results/1_2_yosys.v", "results/1_2_yosys.sdc", "results/1_synth.odb", "results/1_synth.sdc"],
    "floorplan": ["results/2_1_floorplan.odb", "results/2_1_floorplan.sdc", "results/2_2_floorplan_macro.odb",
                  "results/2_3_floorplan_tapcell.odb", "results/2_4_floorplan_pdn.odb", "results/2_floorplan.odb",
                  "results/2_floorplan.sdc"],
    "place": ["results/3_1_place_gp_skip_io.odb", "results/3_2_place_iop.odb", "results/3_3_place_gp.odb",
              "results/3_4_place_resized.odb", "results/3_5_place_dp.odb", "results/3_place.odb", "results/3_place.sdc"],
    "cts": ["results/4_1_cts.odb", "results/4_cts.sdc", "results/4_cts.odb"],
    "grt": ["results/5_1_grt.odb", "results/5_1_grt.sdc"],
    "route": ["results/5_2_route.odb", "results/5_3_fillcell.odb", "results/5_route.odb", "results/5_route.sdc"],
    "final": ["results/6_1_fill.odb", "results/6_1_fill.sdc", "results/6_final.sdc", "results/6_final.odb",
              "results/6_final.def", "results/6_final.v", "logs/6_report.log", "results/6_1_merged.gds",
              "results/6_final.gds"],
}
READS = {
    "floorplan": ["results/1_synth.odb", "results/1_synth.sdc"],
    "place": ["results/2_floorplan.odb", "results/2_floorplan.sdc"],
    "cts": ["results/3_place.odb", "results/3_place.sdc"],
    "grt": ["results/4_cts.odb", "results/4_cts.sdc"],
    "route": ["results/5_1_grt.odb", "results/5_1_grt.sdc"],
    "final": ["results/5_route.odb", "results/5_route.sdc"],
}

# Outputs that mk/flow.mk makes by file rules and that another level or stage reads: the stage
# they follow, what they read (in the level folder), what they write and the scripts they run.
VIEWS = ["l2c_bank.lef", "l2c_bank_slow.lib", "l2c_bank_fast.lib", "l2c_bank_typical.lib"]
EXTRAS = {
    "l2c_bank": [
        ("placed_views", "place", ["place.odb"], VIEWS, ["flow/lib/abstract.tcl"]),
        ("tree_views", "cts", ["results/4_cts.odb"], [f"cts_views/{name}" for name in VIEWS],
         ["flow/lib/abstract.tcl"]),
        ("eco", "final", ["results/6_final.odb", "results/6_final.spef", "results/6_final.sdc"],
         ["eco/6_final.odb", "eco/6_final.gds"], ["flow/l2c_bank/eco.tcl", "flow/l2c_bank/eco_swap.tcl"]),
        ("routed_views", "final", ["final.odb"], [f"views/{name}" for name in VIEWS], ["flow/lib/abstract.tcl"]),
    ],
    "l2c_slice": [],
}

# Variables of the ORFS call that name places rather than settings
PLACES = {"DESIGN_CONFIG", "WORK_HOME", "L2C_ROOT", "L2C_BUILD", "L2C_RTL", "NUM_CORES", "BANK_VIEWS"}
LONG_AGO = 1_000_000_000


HASHES = {}


def sha(path):
    if path not in HASHES:
        digest = hashlib.sha256()
        try:
            with open(path, "rb") as file:
                for block in iter(lambda: file.read(1 << 20), b""):
                    digest.update(block)
            HASHES[path] = digest.hexdigest()[:16]
        except OSError:
            HASHES[path] = "missing"
    return HASHES[path]


def yaml_stages(path):
    """Stage lists of ORFS's variables.yaml, read without a YAML package."""
    stages, name, inside = {}, None, False
    for line in Path(path).read_text().splitlines():
        key = re.match(r"^([A-Z][A-Z0-9_]*):\s*$", line)
        if key:
            name, inside = key.group(1), False
            stages.setdefault(name, [])
        elif line.startswith("  stages:"):
            inside = True
        elif inside and line.startswith("    - "):
            stages[name].append(line[6:].strip())
        elif not line.startswith("    "):
            inside = False
    return stages


class Level:
    def __init__(self, level, command, threads, route_threads):
        self.level = level
        self.command = command
        self.settings = dict(word.split("=", 1) for word in command if re.match(r"^[A-Z][A-Z0-9_]*=", word))
        self.root = Path(self.settings["L2C_ROOT"])
        self.build = Path(self.settings["L2C_BUILD"])
        self.folder = self.build / level
        self.flow_home = Path(command[command.index("-C") + 1])
        self.threads = {stage: threads for stage in STAGES}
        self.threads["route"] = route_threads
        self.threads["eco"] = route_threads
        self.stamps = self.folder / "stamps"
        self.values = self.evaluate()
        self.tools = " ".join(self.tool_version(tool) for tool in (["openroad", "-version"], ["yosys", "-V"]))
        self.stage_of = self.map_variables()

    # ORFS files by kind, the ECO's by its flow variant, the rest in the level folder
    def path(self, name):
        kind, _, rest = name.partition("/")
        if kind in ("results", "reports", "logs"):
            return self.folder / "orfs" / kind / "asap7" / self.level / "base" / rest
        if kind == "eco":
            return self.folder / "orfs" / "results" / "asap7" / self.level / "eco" / rest
        return self.folder / name

    # Paths as tokens, the longest first, since the build folder may lie in the checkout
    def normal(self, text):
        places = sorted([(str(self.root), "$ROOT"), (str(self.build), "$BUILD"), (str(self.flow_home), "$FLOW")],
                        key=lambda place: -len(place[0]))
        for place, token in places:
            text = text.replace(place, token)
        return text

    @staticmethod
    def tool_version(argv):
        try:
            return subprocess.run(argv, capture_output=True, text=True, timeout=60).stdout.strip()
        except (OSError, subprocess.TimeoutExpired):
            return f"{argv[0]} missing"

    # Settings as ORFS sees them: those of the level's config.mk, with the call's own variables
    def evaluate(self):
        config = self.settings["DESIGN_CONFIG"]
        names = re.findall(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=", Path(config).read_text(), re.M)
        mark = "@stage-variable@"
        text = (f"PLATFORM_DIR = {self.flow_home}/platforms/$(PLATFORM)\n"
                f"include {config}\n"
                f"$(foreach v,{' '.join(sorted(set(names)))},$(info {mark}$(v)=$($(v))))\n"
                "all:\n\t@:\n")
        overrides = [f"{name}={value}" for name, value in self.settings.items()]
        env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
        result = subprocess.run(["make", "--no-print-directory", "-f", "-", *overrides, "all"], input=text,
                                capture_output=True, text=True, env=env)
        if result.returncode:
            sys.exit(f"stages: {config} does not evaluate:\n{result.stderr}")
        values = {}
        for line in result.stdout.splitlines():
            if line.startswith(mark):
                name, _, value = line[len(mark):].partition("=")
                values[name] = " ".join(value.split())
        for name, value in self.settings.items():
            if name not in PLACES:
                values[name] = value
        return values

    def files_named(self, value):
        found = []
        for word in value.split():
            path = Path(word)
            if path.is_absolute() and (path.is_relative_to(self.root) or path.is_relative_to(self.build)):
                if not path.is_dir():
                    found.append(path)
        return found

    # A Tcl script and every script that it sources, as far as the project's own files go
    def closure(self, paths):
        seen, todo = [], list(paths)
        while todo:
            path = todo.pop()
            if path in seen:
                continue
            seen.append(path)
            if path.suffix != ".tcl" or not path.is_file():
                continue
            for line in path.read_text(errors="replace").splitlines():
                line = line.strip()
                found = re.match(r"source\s+(\S+)", line) or re.match(r"source_env_var_if_exists\s+(\w+)", line)
                if not found:
                    continue
                target = found.group(1)
                if line.startswith("source_env_var_if_exists"):
                    todo += self.files_named(self.values.get(target, ""))
                    continue
                target = target.replace("$::env(L2C_ROOT)", str(self.root))
                variable = re.fullmatch(r"\$::env\((\w+)\)", target)
                if variable:
                    todo += self.files_named(self.values.get(variable.group(1), ""))
                elif target.startswith("/") and Path(target).is_file():
                    todo.append(Path(target))
        return seen

    # Each setting belongs to the first stage that sees it. ORFS erases a variable outside the
    # stages that variables.yaml gives it, so those lists hold. A variable without a list is seen by
    # every stage, and one of the project's own (L2C_*) by the stages whose scripts read it.
    def map_variables(self):
        listed = yaml_stages(self.flow_home / "scripts" / "variables.yaml")
        stage_of, own = {}, []
        for name in self.values:
            stages = [stage for stage in listed.get(name, []) if stage in STAGES]
            if name.startswith("L2C_") and name not in listed:
                own.append(name)
            elif stages and "All stages" not in listed[name]:
                stage_of[name] = min(stages, key=STAGES.index)
            else:
                stage_of[name] = "synth"
        for stage in STAGES:
            names = [name for name, first in stage_of.items() if first == stage]
            text = "".join(path.read_text(errors="replace") for name in names
                           for path in self.closure(self.files_named(self.values[name])) if path.is_file())
            for name in own:
                if name not in stage_of and re.search(rf"\b{name}\b", text):
                    stage_of[name] = stage
        return stage_of

    def entries(self):
        for index, stage in enumerate(STAGES):
            names = [name for name, first in self.stage_of.items() if first == stage]
            yield {"name": stage, "after": STAGES[index - 1] if index else None, "threads": self.threads[stage],
                   "variables": names, "scripts": [], "reads": READS.get(stage, []), "outputs": OUTPUTS[stage]}
        for name, after, reads, outputs, scripts in EXTRAS[self.level]:
            text = "".join(path.read_text(errors="replace") for path in self.closure([self.root / s for s in scripts]))
            earlier = STAGES[:STAGES.index(after) + 1]
            names = [v for v in self.values if self.stage_of.get(v) in earlier or re.search(rf"\b{v}\b", text)]
            yield {"name": name, "after": after, "threads": self.threads.get(name, self.threads["synth"]), "variables": names,
                   "scripts": scripts, "reads": reads, "outputs": outputs}

    def content(self, entry):
        items = {"tools": self.tools, "threads": str(entry["threads"])}
        files = []
        for name in sorted(entry["variables"]):
            items[f"variable {name}"] = self.normal(self.values[name])
            files += self.files_named(self.values[name])
        files += [self.root / script for script in entry["scripts"]]
        for path in sorted(set(self.closure(files))):
            items[f"file {self.normal(str(path))}"] = sha(path)
        for name in entry["reads"]:
            items[f"reads {name}"] = sha(self.path(name))
        return items

    def stored(self, entry):
        try:
            return json.loads((self.stamps / f"{entry['name']}.json").read_text())
        except (OSError, ValueError):
            return None

    def write(self, entry, items):
        self.stamps.mkdir(parents=True, exist_ok=True)
        (self.stamps / f"{entry['name']}.json").write_text(json.dumps(items, indent=1, sort_keys=True) + "\n")

    def forget(self, entry):
        (self.stamps / f"{entry['name']}.json").unlink(missing_ok=True)

    # Which entries may be reused, and why the others may not
    def judge(self):
        verdicts = {}
        for entry in self.entries():
            outputs = [self.path(name) for name in entry["outputs"]]
            stored = self.stored(entry)
            after = entry["after"]
            if not all(path.is_file() for path in outputs):
                reason = "not built" if not any(path.is_file() for path in outputs) else "outputs missing"
            elif after and verdicts[after] != "current":
                reason = f"redo, after {after}"
            elif stored is None:
                reason = "redo, no stamp"
            else:
                now = self.content(entry)
                changed = sorted(key for key in set(now) | set(stored) if now.get(key) != stored.get(key))
                reason = "current" if not changed else "redo, changed " + ", ".join(
                    key.replace("$ROOT/", "") for key in changed[:4]) + (
                    f" and {len(changed) - 4} more" if len(changed) > 4 else "")
            verdicts[entry["name"]] = reason
        return verdicts

    def report(self, verdicts):
        for kind in ("current", "not built"):
            names = [name for name, reason in verdicts.items() if reason == kind]
            if names:
                print(f"stages {self.level}: {kind} {' '.join(names)}", flush=True)
        for name, reason in verdicts.items():
            if reason not in ("current", "not built"):
                print(f"stages {self.level} {name}: {reason}", flush=True)

    # Dates in the level folder move up to the present in the order they had, so that the
    # build is newer than any checkout and make and ORFS still see which file came from which.
    def redate(self):
        files = [path for path in self.folder.rglob("*") if path.is_file() and not path.is_symlink()]
        times = sorted({path.stat().st_mtime_ns for path in files})
        rank = {stamp: index for index, stamp in enumerate(times)}
        now = time.time_ns()
        for path in files:
            mtime = path.stat().st_mtime_ns
            os.utime(path, ns=(now, now - (len(times) - rank[mtime]) * 1000))

    # Outputs that may not be reused are dated long ago, so that ORFS and make build them again.
    def invalidate(self, verdicts):
        for entry in self.entries():
            if verdicts[entry["name"]] != "current":
                self.forget(entry)
                for name in entry["outputs"]:
                    if self.path(name).is_file():
                        os.utime(self.path(name), ns=(LONG_AGO, LONG_AGO))

    # A stamp is written only for outputs made after the start, from sources older than it.
    def record(self, entry, verdicts, start):
        outputs = [self.path(name) for name in entry["outputs"]]
        after = entry["after"]
        if after and verdicts.get(after) != "current":
            return f"not stamped, {after} is not current"
        if not all(path.is_file() for path in outputs):
            return "not stamped, outputs missing"
        made = min(path.stat().st_mtime_ns for path in outputs)
        if made < start:
            return "not stamped, outputs older than the run"
        items = self.content(entry)
        for key in items:
            path = Path(key[5:].replace("$ROOT", str(self.root)))
            if key.startswith("file ") and path.is_relative_to(self.root):
                if not path.is_file() or path.stat().st_mtime_ns > start:
                    return f"not stamped, {key[5:].replace('$ROOT/', '')} changed during the run"
        self.write(entry, items)
        verdicts[entry["name"]] = "current"
        return "stamped"


def command_run(level, arguments):
    level.redate()
    verdicts = level.judge()
    level.report(verdicts)
    level.invalidate(verdicts)
    wanted = STAGES[:STAGES.index(arguments.stage) + 1]
    todo = [stage for stage in wanted if verdicts[stage] != "current"]
    if not todo:
        print(f"stages {level.level}: {arguments.stage} and the stages before it current, ORFS not called")
        return 0
    cores = int(level.settings["NUM_CORES"])
    pinned = [stage for stage in todo if level.threads[stage] != cores]
    if pinned:
        print(f"stages {level.level}: {', '.join(pinned)} would run at {cores} threads against "
              f"{level.threads[pinned[0]]} pinned; run its own target first")
        return 1
    start = time.time_ns()
    status = subprocess.call(level.command)
    HASHES.clear()
    for entry in level.entries():
        if entry["name"] in todo:
            result = level.record(entry, verdicts, start)
            print(f"stages {level.level} {entry['name']}: {result}")
            if result != "stamped":
                break
    return status


def command_record(level, arguments):
    verdicts = level.judge()
    entry = next(entry for entry in level.entries() if entry["name"] == arguments.stage)
    outputs = [level.path(name) for name in entry["outputs"]]
    start = min((path.stat().st_mtime_ns for path in outputs if path.is_file()), default=0)
    print(f"stages {level.level} {entry['name']}: {level.record(entry, verdicts, start)}")
    return 0


# Manual: outputs built earlier from the present sources, before the stamps existed
def command_adopt(level, arguments):
    verdicts = level.judge()
    outputs_of = {}
    for entry in level.entries():
        outputs = [level.path(name) for name in entry["outputs"]]
        outputs_of[entry["name"]] = outputs
        if verdicts[entry["name"]] == "current":
            result = "current"
        elif not all(path.is_file() for path in outputs):
            result = "not adopted, outputs missing"
        elif entry["after"] and verdicts[entry["after"]] != "current":
            result = f"not adopted, {entry['after']} is not current"
        elif level.stored(entry) is not None:
            result = "not adopted, its stamp differs"
        else:
            made = min(path.stat().st_mtime_ns for path in outputs)
            before = [level.path(name) for name in entry["reads"]] + outputs_of.get(entry["after"], [])
            if any(path.stat().st_mtime_ns > made for path in before if path.is_file()):
                result = "not adopted, older than what it reads"
            else:
                result = level.record(entry, verdicts, made).replace("stamped", "adopted")
                result = result.replace("changed during the run", "is newer than the outputs")
        print(f"stages {level.level} {entry['name']}: {result}")
    return 0


def command_plan(level, arguments):
    level.report(level.judge())
    return 0


def main():
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    parser = argparse.ArgumentParser(description=__doc__, usage="%(prog)s ACTION LEVEL [STAGE] OPTIONS -- ORFS CALL")
    parser.add_argument("action", choices=["run", "record", "adopt", "plan"])
    parser.add_argument("level", choices=sorted(EXTRAS))
    parser.add_argument("stage", nargs="?", default="final", help="last stage of a run, or the entry to record")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--route-threads", type=int, required=True)
    arguments = parser.parse_args(argv[:split])
    level = Level(arguments.level, argv[split + 1:], arguments.threads, arguments.route_threads)
    actions = {"run": command_run, "record": command_record, "adopt": command_adopt, "plan": command_plan}
    return actions[arguments.action](level, arguments)


if __name__ == "__main__":
    sys.exit(main())
