#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# probe_bench.py    Register file probe bench on one source tree
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT       = Path(__file__).resolve().parent.parent
BENCH      = ROOT / "tb" / "rfi_register_probe_tb.sv"
BENCH_TOP  = "rfi_register_probe_tb"
MACRO      = "RM_IHPSG13_1P_512x64_c2_bm_bist"
JOBS       = 2

BUILD_TIMEOUT = 1200
TEST_TIMEOUT  = 120


class ProbeError(Exception):
    pass


def fail(message):
    raise ProbeError(message)


def require_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing {what}: {path}")
    return path


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"missing tool: {name}")
    return path


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The description's files all lie in one copy (build/NAME/rtl), which the
# tree given on the command line stands for
def tree_sources(tree, description):
    try:
        design = json.loads(require_file(description, "design description").read_text())
    except ValueError as error:
        fail(f"cannot read {description}: {error}")
    names = design.get("files") or []
    if not names:
        fail(f"{description.name} lists no sources")
    prefix = names[0].split("rtl/")[0]
    sources = []
    for name in names:
        if not name.startswith(prefix + "rtl/"):
            fail(f"{description.name} lists {name} outside {prefix}rtl/")
        sources.append(require_file(tree / name[len(prefix):], "RTL source"))
    return sources


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("environment variable PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    return [
        require_file(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", "cell models"),
        require_file(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", "cell primitives"),
        require_file(kit / "sg13g2_sram" / "verilog" / f"{MACRO}.v", "memory model"),
        require_file(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "memory core"),
    ]


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def run(command, log, timeout, cwd):
    started = time.monotonic()
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True, text=True,
                                timeout=timeout, check=False)
    except subprocess.TimeoutExpired as expired:
        parts = [part.decode(errors="replace") if isinstance(part, bytes) else part
                 for part in (expired.stdout, expired.stderr) if part]
        output = "".join(parts)
        log.write_text(output + f"\nprobe_bench: killed after {timeout} s\n")
        return None, output, time.monotonic() - started
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr, time.monotonic() - started


# The RTL carries no timescale, the bench 1ns/1ps and the kit 1ns/10ps.
# Warnings stay in the log and do not stop the build.
def build(verilator, work, tree, sources):
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    log = work / "build.log"
    command = [verilator, "--binary", "--timing", "-j", JOBS, "--top-module", BENCH_TOP,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", objects, "-o", BENCH_TOP, *sources]
    status, _, seconds = run(command, log, BUILD_TIMEOUT, work)
    if status is None:
        fail(f"verilator did not finish within {BUILD_TIMEOUT} s, see {log}")
    if status != 0:
        fail(f"verilator exited with {status}, see {log}")
    binary = objects / BENCH_TOP
    if not binary.is_file():
        fail(f"verilator wrote no {binary.name}, see {log}")
    version = subprocess.run([verilator, "--version"], capture_output=True, text=True, check=False).stdout.split()
    print(f"build: {' '.join(version[:2]) or 'verilator'}, {seconds:.0f} s, log in {log}")
    return binary


TRAILER_RE = re.compile(r"^- \S+:\d+: Verilog \$finish$|^- S i m u l a t i o n   R e p o r t: |^- Verilator: ")
ERROR_RE   = re.compile(r"%Error|%Fatal|Assertion failed|Segmentation fault|core dumped|terminate called", re.I)


def judge(status, output):
    """None for a pass, else the reason."""
    if status is None:
        return f"timed out after {TEST_TIMEOUT} s"
    lines = [line for line in output.splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if ERROR_RE.search(line)]
    bench = [line for line in lines if not TRAILER_RE.match(line)]
    if failures:
        return failures[0]
    if errors:
        return errors[0]
    if status != 0:
        return f"exit status {status}"
    if not bench or bench[-1] != "BENCH PASS":
        return "BENCH PASS is not the last line"
    return None


def run_test(binary, work, test):
    log = work / f"{test}.log"
    status, output, seconds = run([binary, f"+test={test}"], log, TEST_TIMEOUT, work)
    reason = judge(status, output)
    if reason:
        print(f"  {test}: {reason} ({seconds:.1f} s)")
        print(f"probe {test}: FAIL ({log})")
        return False
    print(f"  {test}: {seconds:.1f} s")
    print(f"probe {test}: pass")
    return True


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Register file probe bench on one source tree.")
    parser.add_argument("--tree", required=True, help="source tree holding rtl/")
    parser.add_argument("--design", required=True, help="design description whose files the tree holds")
    parser.add_argument("--work", required=True, help="work folder for the build and the logs")
    parser.add_argument("--test", action="append", required=True, metavar="NAME",
                        help="test to run, repeatable")
    arguments = parser.parse_args()

    tree = Path(arguments.tree).resolve()
    work = Path(arguments.work).resolve()
    try:
        work.mkdir(parents=True, exist_ok=True)
        for stale in [work / "build.log", *(work / f"{test}.log" for test in arguments.test)]:
            stale.unlink(missing_ok=True)
    except OSError as error:
        print(f"probe_bench: cannot create {work}: {error}")
        for test in arguments.test:
            print(f"probe {test}: FAIL ({work})")
        return 1

    try:
        if not tree.is_dir():
            fail(f"no source tree at {tree}")
        verilator = require_tool("verilator")
        rtl = tree_sources(tree, Path(arguments.design))
        print(f"tree: {tree}, {len(rtl)} RTL sources")
        binary = build(verilator, work, tree, [require_file(BENCH, "bench"), *rtl, *kit_models()])
    except (ProbeError, OSError) as error:
        print(f"probe_bench: {error}")
        log = work / "build.log"
        if not log.is_file():
            log.write_text(f"probe_bench: {error}\n")
        for test in arguments.test:
            print(f"probe {test}: FAIL ({log})")
        return 1

    results = [run_test(binary, work, test) for test in arguments.test]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
