#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# memory_hold.py    Memory input hold and band hold cells, final lane
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from levels import LevelError
from signoff_sessions import (CORNERS, MODES, NUMBER, CheckError, annotation_result, check_annotated, check_clocks,
                              check_counts, clean, fail, finish_session, level_setup, parasitics_pattern, platform,
                              read_annotation, report_header, require_file, require_openroad, session_rows,
                              signoff_parasitics, spef_divider, start_session, stop_sessions, tree_defaults)

ROOT    = Path(__file__).resolve().parent.parent
SESSION = ROOT / "flow" / "memory_hold.tcl"
BANDS   = ROOT / "flow" / "memory_bands.tcl"

HOLD_CORNERS = ("slow", "fast")

# Path classes of a hold cell, first match wins when it reaches several
PATHS = {
    "memory":      "memory input",
    "memory_side": "memory-side register",
    "register":    "other register",
    "gate":        "clock gate",
    "port":        "output port",
    "none":        "no endpoint",
}


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_corner(openroad, corner, level, arguments, work):
    cells, memory, _ = CORNERS[corner]
    libraries = [require_file(platform() / "lib" / cells, "cell Liberty").resolve(),
                 require_file(platform() / "lib" / f"{level['macro']}_{memory}.lib", "memory Liberty").resolve()]
    parasitics = signoff_parasitics(arguments.signoff, corner)
    rows = work / f"{corner}.rows"
    rows.unlink(missing_ok=True)
    settings = {
        "libraries": " ".join(str(path) for path in libraries),
        "database": require_file(arguments.odb, "database").resolve(),
        "parasitics": parasitics,
        "divider": spef_divider(parasitics),
        "func_sdc": arguments.mode_sdc["func"],
        "shift_sdc": arguments.mode_sdc["shift"],
        "bands_script": require_file(BANDS, "memory band procedures"),
        "macro": level["macro"],
        "memory_count": level["memories"],
        "rows_file": rows,
    }
    body = f"source {{{require_file(SESSION, 'session script')}}}\n"
    process, log = start_session(openroad, corner, settings, body, work, "memory_hold.py")
    return process, rows, log


BAND_RE = re.compile(r"^band ([A-Z]) (\d+)$")
HOLD_RE = re.compile(rf"^hold (func|shift) ([A-Z]) (\S+) (?:{NUMBER}|none (tied|driven))$")
CELL_RE = re.compile(r"^cell ([A-Z]|outside) (\S+) (\S+) (none|[a-z_]+(?:,[a-z_]+)*)$")


def read_rows(path, log):
    result = {"bands": [], "hold": {}, "cells": [], **annotation_result()}
    for number, line in enumerate(session_rows(path, log), 1):
        if match := BAND_RE.match(line):
            result["bands"].append(match.group(1))
        elif match := HOLD_RE.match(line):
            mode, band, pin, slack, driver = match.groups()
            result["hold"][(mode, clean(pin))] = (band, driver if slack is None else float(slack))
        elif match := CELL_RE.match(line):
            band, name, master, kinds = match.groups()
            unknown = set(kinds.split(",")) - set(PATHS)
            if unknown:
                fail(f"{path}:{number}: unknown endpoint kind {', '.join(sorted(unknown))}")
            result["cells"].append({"band": band, "name": clean(name), "master": master,
                                    "kinds": kinds.split(",")})
        elif not read_annotation(result, line):
            fail(f"{path}:{number}: unparsed line: {line}")

    if not result["bands"]:
        fail(f"{path} names no pin band, see {log}")
    for mode in MODES:
        check_counts(result, mode, path, log)
    return result


# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

def judge(level, corners):
    for corner, result in corners.items():
        for mode in MODES:
            check_clocks(result, corner, mode, level["clocks"])
            check_annotated(result, corner, mode)
            timed = [slack for (row_mode, _), (_, slack) in result["hold"].items()
                     if row_mode == mode and not isinstance(slack, str)]
            if not timed:
                fail(f"no memory input is timed for hold at the {corner} corner in {mode}")
            for band in result["bands"]:
                if not any(row_mode == mode and row_band == band
                           for (row_mode, _), (row_band, _) in result["hold"].items()):
                    fail(f"no memory input of band {band} at the {corner} corner in {mode}")
        if not result["cells"]:
            fail(f"no hold cell found at the {corner} corner")


def path_class(kinds):
    return next(kind for kind in PATHS if kind in kinds)


def report(level, corners, arguments):
    first = next(iter(corners.values()))
    lines = report_header(f"Memory input hold of {level['name']}", arguments, parasitics_pattern(arguments.signoff),
                          first["periods"], "memory_hold.py") + [""]

    lines.append("Worst hold slack at the memory inputs by band (ns)")
    table = "  {:<5} {:<6} {:<6} {:>6} {:>6} {:>9} {:>9}  {}"
    lines.append(table.format("band", "corner", "mode", "timed", "tied", "untimed", "worst", "worst input"))
    for band in first["bands"]:
        for corner, result in corners.items():
            for mode in MODES:
                pins = {pin: slack for (row_mode, pin), (row_band, slack) in result["hold"].items()
                        if row_mode == mode and row_band == band}
                timed = {pin: slack for pin, slack in pins.items() if not isinstance(slack, str)}
                tied = sum(1 for slack in pins.values() if slack == "tied")
                worst_pin = min(timed, key=timed.get)
                lines.append(table.format(band, corner, mode, len(timed), tied, len(pins) - len(timed) - tied,
                                          f"{timed[worst_pin]:.3f}", worst_pin))
    lines.append("  Tied inputs are held by a tie cell. Untimed inputs are driven but have no hold check in the mode.")
    lines.append("")

    lines.append("Hold cells by band and by the path they serve")
    bands = first["bands"] + ["outside"]
    table = "  {:<22}" + " {:>8}" * len(bands)
    lines.append(table.format("path to", *(f"band {band}" if band in first["bands"] else band for band in bands)))
    for kind, label in PATHS.items():
        counts = [sum(1 for cell in first["cells"] if cell["band"] == band and path_class(cell["kinds"]) == kind)
                  for band in bands]
        lines.append(table.format(label, *counts))
    lines.append(table.format("total", *(sum(1 for cell in first["cells"] if cell["band"] == band)
                                         for band in bands)))
    lines.append(table.format("reaching several kinds", *(sum(1 for cell in first["cells"]
                                                              if cell["band"] == band and len(cell["kinds"]) > 1)
                                                          for band in bands)))
    lines.append("  Hold cells are the instances named hold* or eco_hold* and every sg13g2_dlygate cell. A cell that")
    lines.append("  reaches several kinds of endpoint is counted under the first kind in the table.")
    lines.append("")

    summary = []
    for corner, result in corners.items():
        for mode in MODES:
            timed = [slack for (row_mode, _), (_, slack) in result["hold"].items()
                     if row_mode == mode and not isinstance(slack, str)]
            summary.append(f"{corner} {mode} {min(timed):.3f}")
    lines.append("Memory inputs timed " + str(sum(1 for (mode, _), (_, slack) in first["hold"].items()
                                                  if mode == "func" and not isinstance(slack, str)))
                 + ", worst hold " + ", ".join(summary) + " ns")
    lines.append("")

    lines.append("Hold slack at every memory input (ns)")
    columns = [(corner, mode) for corner in corners for mode in MODES]
    table = "  {:<52} {:<4}" + " {:>11}" * len(columns)
    lines.append(table.format("memory input", "band", *(f"{corner} {mode}" for corner, mode in columns)))
    pins = sorted({pin for result in corners.values() for (_, pin) in result["hold"]},
                  key=lambda pin: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", pin)])
    for pin in pins:
        values = []
        for corner, mode in columns:
            entry = corners[corner]["hold"].get((mode, pin))
            if entry is None:
                fail(f"{pin} is missing at the {corner} corner in {mode}")
            band = entry[0]
            values.append(entry[1] if isinstance(entry[1], str) else f"{entry[1]:.3f}")
        lines.append(table.format(pin, band, *values))
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold at the memory inputs and hold cells of the final lane.")
    parser.add_argument("--level", required=True, help="the lane's design name")
    parser.add_argument("--settings", nargs="+", required=True, help="the lane's flow settings")
    parser.add_argument("--signoff-config", help="the lane's sign-off configuration, which gives its design "
                        "description and mode SDCs (default: ROOT/signoff/LEVEL.toml)")
    parser.add_argument("--root", default=str(ROOT),
                        help="tree whose build and constraints are read (default: this checkout)")
    parser.add_argument("--odb", help="routed database (default: the lane's ECO result)")
    parser.add_argument("--signoff", help="sign-off output folder (default: ROOT/build/signoff/LEVEL)")
    parser.add_argument("--constraints", help="folder of the mode SDCs (default: ROOT/constraints)")
    parser.add_argument("--work", help="work folder (default build/memory_hold in this checkout)")
    arguments = parser.parse_args()

    root = tree_defaults(arguments, arguments.level)
    work = Path(arguments.work or ROOT / "build" / "memory_hold").resolve()
    out = work / f"{arguments.level}.rpt"
    sessions = {}
    try:
        openroad = require_openroad()
        level = level_setup(arguments, root)
        if level["partition"]:
            fail(f"{arguments.level} places {level['partition']}, memories are checked in the lane")
        work.mkdir(parents=True, exist_ok=True)
        out.unlink(missing_ok=True)

        sessions = {corner: run_corner(openroad, corner, level, arguments, work) for corner in HOLD_CORNERS}
        corners = {}
        for corner, (process, rows, log) in sessions.items():
            finish_session(corner, process, log)
            corners[corner] = read_rows(rows, log)

        judge(level, corners)
        lines = report(level, corners, arguments)
        out.write_text("\n".join(lines) + "\n")
        end = lines.index("Hold slack at every memory input (ns)")
        print("\n".join(lines[:end]))
    except (CheckError, LevelError, OSError) as error:
        print(f"memory_hold: FAIL ({error})")
        return 1
    finally:
        stop_sessions(sessions)

    print(f"memory_hold: PASS (report in {out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
