#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py    Hand-off folder checks and its manifest
# ----------------------------------------------------------------------------

import argparse
import csv
import filecmp
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# The sign-off configuration names the typical corner in full
CONFIG_CORNERS = {"slow": "slow", "typ": "typical", "fast": "fast"}
FLAT_FILES = ["flat_timing.txt", "func_slow.log", "func_fast.log", "shift_slow.log", "shift_fast.log"]
WORK = "work"
MANIFEST = "MANIFEST"
# The record check's own bounds: 2% of a figure, or of the period for a slack
RECORD_TOLERANCE = 0.02


class Paths:
    """Project paths as the configurations write them, and where they are now."""

    def __init__(self, build, constraints):
        self.build = Path(build)
        self.constraints = Path(constraints)

    def actual(self, logical):
        if logical.startswith("build/"):
            return self.build / logical[len("build/"):]
        if re.match(r"^constraints/[^/]+\.sdc$", logical):
            return self.constraints / logical[len("constraints/"):]
        return ROOT / logical

    def logical(self, folder):
        """Project path of a folder named on the command line."""
        folder = os.path.abspath(folder)
        inside = os.path.relpath(folder, os.path.abspath(self.build))
        if inside == "." or inside.startswith(".."):
            return Path(folder).as_posix()
        return f"build/{Path(inside).as_posix()}"


# ----------------------------------------------------------------------------
# Expected files
# ----------------------------------------------------------------------------

def expected_files(setups, flat, budgets):
    """Shipped path, logical source or the session that writes it, level, kind."""
    files = []
    lane, top = setups

    def add(path, source, level, kind, written=None):
        files.append({"path": path, "source": source, "written": written, "level": level, "kind": kind})

    for level in setups:
        setup = setups[level]
        add(f"{level}/{level}.gds", setup["gds"], level, "gds")
        add(f"{level}/{level}.v", None, level, "verilog", "write_verilog, flow/write_handoff.tcl")
        add(f"{level}/{level}_pg.v", None, level, "verilog",
            "write_verilog -include_pwr_gnd, flow/write_handoff.tcl")
        for corner, name in CORNERS.items():
            add(f"{level}/{level}_{corner}.spef", f"{setup['signoff']}/parasitics/{name}.spef", level, "spef")
        for mode, sdc in setup["modes"].items():
            add(f"{level}/{level}_{mode}.sdc", sdc, level, "sdc")
        add(f"{level}/{level}_flow.sdc", f"{setup['results']}/6_final.sdc", level, "sdc")

    # The lane views are the ones that the strip's configuration names
    views = setups[top]["views"]
    add(f"{lane}/{lane}.lef", views["lef"], lane, "lef")
    for corner in CORNERS:
        add(f"{lane}/{lane}_{corner}.lib", views[corner], lane, "liberty")
    add(f"{top}/{top}.lef", None, top, "lef", "write_abstract_lef, flow/write_handoff.tcl")
    for corner in CORNERS:
        add(f"{top}/{top}_{corner}.lib", None, top, "liberty",
            f"write_timing_model, flow/write_views.tcl, corner {corner} alone")

    for name in FLAT_FILES:
        add(f"flat/{name}", f"{flat}/{name}", None, "flat timing")
    for budget in budgets:
        add(f"budgets/{Path(budget).name}", budget, lane, "budget")
    return files


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        return error


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def expand(text, variables):
    def value(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        raise KeyError(name)
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, text)


class Checks:
    def __init__(self):
        self.failures = []
        self.passed = []

    def check(self, passed, text, failure=None):
        if passed:
            if text:
                self.passed.append(text)
        else:
            self.failures.append(failure or text)
            print(f"FAIL {failure or text}")
        return passed

    def summary(self, passed, text):
        """A line for the manifest once every item of a group has passed."""
        if passed:
            self.passed.append(text)


# ----------------------------------------------------------------------------
# Sign-off configurations
# ----------------------------------------------------------------------------

def read_config(path):
    try:
        with open(ROOT / path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise RuntimeError(f"cannot read {path}: {error}")


def lane_macro(config_path, config, lane):
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == lane]
    if len(macros) != 1:
        raise RuntimeError(f"{config_path} has {len(macros)} [[macro]] entries named {lane}")
    variables = config.get("vars", {})
    macro = macros[0]
    views = {"lef": macro.get("lef"), "gds": macro.get("gds")}
    for corner, name in CONFIG_CORNERS.items():
        views[corner] = macro.get("lib", {}).get(name)
    missing = [key for key, value in views.items() if not value]
    if missing:
        raise RuntimeError(f"{config_path}: the {lane} macro gives no {', '.join(missing)}")
    try:
        return {key: expand(value, variables) for key, value in views.items()}
    except KeyError as error:
        raise RuntimeError(f"{config_path}: unknown variable {error} in the {lane} macro")


def design_top(config_path, config):
    if not config.get("design"):
        raise RuntimeError(f"{config_path} names no design description")
    try:
        top = json.loads((ROOT / config["design"]).read_text()).get("top")
    except (OSError, ValueError) as error:
        raise RuntimeError(f"cannot read {config['design']}: {error}")
    if not top:
        raise RuntimeError(f"{config['design']} names no top")
    return top


def mode_constraints(config_path, config):
    modes = {}
    for mode in config.get("mode", []):
        if not mode.get("name") or len(mode.get("sdc", [])) != 1:
            raise RuntimeError(f"{config_path}: every mode needs a name and one SDC file")
        modes[mode["name"]] = mode["sdc"][0]
    if not modes:
        raise RuntimeError(f"{config_path} defines no mode")
    return modes


def level_setup(config_path, run, paths, lane=None):
    """Level, sign-off name, database, GDS and mode SDCs of a level as its
    sign-off configuration gives them, and for a strip the views of its lane."""
    config = read_config(config_path)
    variables = config.get("vars", {})
    files = config.get("files", {})
    missing = [key for key in ("odb", "gds") if not files.get(key)]
    if missing:
        raise RuntimeError(f"{config_path}: [files] gives no {', '.join(missing)}")
    try:
        name = expand(config.get("name", Path(config_path).stem), variables)
        database = expand(files["odb"], variables)
        gds = expand(files["gds"], variables)
    except KeyError as error:
        raise RuntimeError(f"{config_path}: unknown variable {error}")
    signoff = paths.logical(run)
    return {"level": design_top(config_path, config), "name": name, "database": database, "gds": gds,
            "modes": mode_constraints(config_path, config),
            "results": database.rsplit("/", 1)[0], "signoff": signoff, "report": f"{signoff}/report.json",
            "views": lane_macro(config_path, config, lane) if lane else None}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_present(checks, handoff, files):
    absent = 0
    for entry in files:
        path = handoff / entry["path"]
        if not path.is_file():
            absent += not checks.check(False, "", f"missing {entry['path']}")
        elif path.stat().st_size == 0:
            absent += not checks.check(False, "", f"empty {entry['path']}")
    expected = {entry["path"] for entry in files}
    for path in sorted(handoff.rglob("*")):
        relative = path.relative_to(handoff).as_posix()
        if path.is_file() and relative != MANIFEST and relative not in expected \
                and not relative.startswith(f"{WORK}/"):
            checks.check(False, "", f"unexpected file {relative}")
    checks.summary(absent == 0, f"{len(files)} expected files present and not empty")


def check_copies(checks, handoff, files, paths):
    copied = 0
    for entry in files:
        shipped = handoff / entry["path"]
        if entry["source"] is None or not shipped.is_file():
            continue
        source = paths.actual(entry["source"])
        if not source.is_file():
            checks.check(False, "", f"{entry['path']}: its source {entry['source']} is missing")
        elif not filecmp.cmp(shipped, source, shallow=False):
            checks.check(False, "", f"{entry['path']} differs from its source {entry['source']}")
        else:
            copied += 1
    checks.summary(copied == sum(1 for entry in files if entry["source"]),
                   f"{copied} copied files equal their sources")


def check_signoff(checks, paths, setups, reports):
    for level in setups:
        setup = setups[level]
        data = reports.get(level)
        if not isinstance(data, dict):
            checks.check(False, "", f"{level}: cannot read {setup['report']}: {data}")
            continue
        if data.get("verdict") != "PASS":
            failure = f"{level}: sign-off verdict {data.get('verdict')} in {setup['report']}, PASS needed"
        else:
            failure = f"{level}: {setup['report']} is a run of {data.get('name')}, not of {setup['name']}"
        checks.check(data.get("verdict") == "PASS" and data.get("name") == setup["name"],
                     f"{level}: sign-off verdict PASS", failure)
        database = setup["database"]
        recorded = data.get("inputs", {}).get(database)
        path = paths.actual(database)
        actual = sha256(path) if path.is_file() else None
        checks.check(recorded is not None and recorded == actual,
                     f"{level}: {database} is the database that the sign-off read",
                     f"{level}: {database} is not the database that the sign-off read "
                     f"(recorded {recorded}, found {actual})")


def check_inputs(checks, handoff, files, reports):
    """Every shipped copy of a file that a sign-off read has the hash it recorded."""
    compared = 0
    for entry in files:
        shipped = handoff / entry["path"]
        if entry["source"] is None or not shipped.is_file():
            continue
        for level, data in reports.items():
            if not isinstance(data, dict):
                continue
            recorded = data.get("inputs", {}).get(entry["source"])
            if recorded is None:
                continue
            compared += 1
            checks.check(recorded == entry["sha256"], "",
                         f"{entry['path']} is not the {entry['source']} that the {level} sign-off read")
    checks.check(compared > 0, f"{compared} shipped files carry the hashes that the sign-offs recorded",
                 "no shipped file is among the sign-off inputs")


def check_levels(checks, handoff, paths, setups, reports):
    """The lane views under the strip are the shipped ones, byte for byte."""
    lane, top = setups
    views = setups[top]["views"]
    shipped = {"lef": f"{lane}/{lane}.lef", "gds": f"{lane}/{lane}.gds"}
    shipped.update({corner: f"{lane}/{lane}_{corner}.lib" for corner in CORNERS})
    recorded = reports[top].get("inputs", {}) if isinstance(reports.get(top), dict) else {}
    misses = 0
    for key, logical in views.items():
        ours = handoff / shipped[key]
        theirs = paths.actual(logical)
        if not ours.is_file() or not theirs.is_file():
            misses += not checks.check(False, "", f"{shipped[key]} or the strip's {logical} is missing")
            continue
        misses += not checks.check(filecmp.cmp(ours, theirs, shallow=False), "",
                                   f"{shipped[key]} differs from {logical} that the strip's sign-off read")
        misses += not checks.check(recorded.get(logical) == sha256(ours), "",
                                   f"{shipped[key]} does not carry the hash of {logical} that the "
                                   f"strip's sign-off recorded ({recorded.get(logical)})")
    checks.summary(misses == 0, f"lane views under the strip ({', '.join(views)}) are the shipped files")


def check_netlists(checks, handoff, paths, setups):
    for level in setups:
        signoff = setups[level]["signoff"]
        for ours, theirs in ((f"{level}.v", "final.v"), (f"{level}_pg.v", "final.pg.v")):
            shipped = handoff / level / ours
            exported = paths.actual(f"{signoff}/layout/{theirs}")
            if not shipped.is_file() or not exported.is_file():
                checks.check(False, "", f"{level}/{ours} or the sign-off's layout/{theirs} is missing")
                continue
            checks.check(filecmp.cmp(shipped, exported, shallow=False),
                         f"{level}/{ours} equals the netlist that the sign-off exported",
                         f"{level}/{ours} differs from {signoff}/layout/{theirs}")


def check_record(checks, setups, reports):
    """The sign-off runs are the ones whose figures the project recorded."""
    try:
        rows = list(csv.DictReader(open(ROOT / "runs" / "signoff.csv")))
    except OSError as error:
        checks.check(False, "", f"cannot read the runs record: {error}")
        return
    for level in setups:
        data = reports.get(level)
        if not isinstance(data, dict):
            continue
        figures = data.get("figures", {})
        period = figures.get("period_ns")
        name = setups[level]["name"]
        recorded = [row for row in rows if row["name"] == name]
        misses = []
        for row in recorded:
            value = figures.get(row["figure"])
            expected = float(row["value"])
            if value is None:
                misses.append(f"{row['figure']} not in the report")
                continue
            scale = period if row["figure"].endswith("slack_ns") and period else abs(expected)
            if abs(float(value) - expected) > RECORD_TOLERANCE * scale + 1e-12:
                misses.append(f"{row['figure']} {value:g} against {expected:g}")
        checks.check(bool(recorded) and not misses,
                     f"{level}: the sign-off figures match the runs record ({len(recorded)} figures)",
                     f"{level}: the sign-off figures do not match the runs record: "
                     f"{'; '.join(misses) or f'no rows of {name}'}")


def check_flat(checks, handoff):
    report_path = handoff / "flat" / "flat_timing.txt"
    if not report_path.is_file():
        return
    text = report_path.read_text()
    negative = [line.strip() for line in text.splitlines() if line.strip().startswith("negative ")]
    checks.check(not negative, "flat timing: no negative port slack",
                 f"flat timing has negative slack: {negative[:3]}")
    checks.check(bool(re.search(r"^Worst port slack of each instance", text, re.M)),
                 "flat timing report is complete", "flat timing report has no summary")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def write_manifest(handoff, files, paths, setups, runs, reports, checks):
    describe = git("describe", "--always", "--dirty", "--tags")
    modified = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    # Neither the sign-off report nor the runs record names a run
    source_of_names = "command line (LANE_RUN, TOP_RUN), figures checked against runs/signoff.csv"
    levels = {}
    for level in setups:
        figures = reports[level].get("figures", {})
        levels[level] = {
            "run": runs[level],
            "run_named_by": source_of_names,
            "database": setups[level]["database"],
            "database_sha256": reports[level]["inputs"][setups[level]["database"]],
            "signoff_report": setups[level]["report"],
            "verdict": reports[level]["verdict"],
            "setup_slack_ns": figures.get("setup_slack_ns"),
            "hold_slack_ns": figures.get("hold_slack_ns"),
        }
    listed = []
    for entry in files:
        listed.append({
            "path": entry["path"],
            "sha256": entry["sha256"],
            "bytes": (handoff / entry["path"]).stat().st_size,
            "level": entry["level"],
            "kind": entry["kind"],
            "source": entry["source"] or entry["written"],
            "database": setups[entry["level"]]["database"] if entry["kind"] in
            ("gds", "lef", "liberty", "verilog", "spef") else None,
        })
    for path in sorted((handoff / WORK).rglob("*")):
        if path.is_file():
            listed.append({"path": path.relative_to(handoff).as_posix(), "sha256": sha256(path),
                           "bytes": path.stat().st_size, "level": None, "kind": "session output",
                           "source": None, "database": None})
    manifest = {
        "design": "Dragonera-RFI",
        "commit": git("rev-parse", "HEAD"),
        "describe": describe,
        "modified_files": modified,
        "build": str(paths.build),
        "constraints": str(paths.constraints),
        "levels": levels,
        "checks": checks.passed,
        "files": listed,
    }
    (handoff / MANIFEST).write_text(json.dumps(manifest, indent=1) + "\n")
    return describe


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off folder and write its manifest")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--flat", default="build/flat/run")
    parser.add_argument("--lane-config", required=True, help="sign-off configuration of the lane")
    parser.add_argument("--top-config", required=True, help="sign-off configuration of the strip")
    parser.add_argument("--lane-signoff", required=True, help="sign-off output folder of the lane")
    parser.add_argument("--top-signoff", required=True, help="sign-off output folder of the strip")
    parser.add_argument("--lane-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--budgets", nargs="+", required=True, help="lane budget files, as project paths")
    args = parser.parse_args()

    handoff = Path(args.handoff)
    if not handoff.is_dir():
        print(f"handoff_manifest: ERROR no hand-off folder {handoff}", file=sys.stderr)
        return 1
    (handoff / MANIFEST).unlink(missing_ok=True)
    paths = Paths(args.build, args.constraints)
    try:
        lane = level_setup(args.lane_config, args.lane_signoff, paths)
        top = level_setup(args.top_config, args.top_signoff, paths, lane["level"])
        if lane["level"] == top["level"]:
            raise RuntimeError(f"{args.lane_config} and {args.top_config} both describe {lane['level']}")
        setups = {lane["level"]: lane, top["level"]: top}
    except RuntimeError as error:
        print(f"FAIL {error}")
        print("handoff: FAIL, the sign-off configurations cannot be read, no manifest written")
        return 1
    runs = {lane["level"]: args.lane_run.strip(), top["level"]: args.top_run.strip()}
    checks = Checks()
    for level, run in runs.items():
        checks.check(bool(run), f"{level}: run {run}", f"{level}: no run name")

    files = expected_files(setups, paths.logical(args.flat), args.budgets)
    check_present(checks, handoff, files)
    for entry in files:
        path = handoff / entry["path"]
        entry["sha256"] = sha256(path) if path.is_file() else None

    reports = {level: read_json(paths.actual(setups[level]["report"])) for level in setups}
    check_signoff(checks, paths, setups, reports)
    check_copies(checks, handoff, files, paths)
    check_inputs(checks, handoff, files, reports)
    check_levels(checks, handoff, paths, setups, reports)
    check_netlists(checks, handoff, paths, setups)
    check_record(checks, setups, reports)
    check_flat(checks, handoff)

    if checks.failures:
        print(f"handoff: FAIL, {len(checks.failures)} problems, no manifest written")
        return 1
    try:
        describe = write_manifest(handoff, files, paths, setups, runs, reports, checks)
    except RuntimeError as error:
        print(f"handoff: FAIL, {error}")
        return 1
    for text in checks.passed:
        print(f"PASS {text}")
    print(f"handoff: PASS, {len(files)} files from {runs[lane['level']]} and {runs[top['level']]} at {describe}, "
          f"manifest {handoff / MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
