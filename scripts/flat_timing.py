#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py    Flat timing of the lane ports in the top
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "flat_timing.tcl"

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
GROUPS = ["in_*", "cfg_*", "out_*", "rst_n", "scan_*"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]

# Groups that the mode's case analysis leaves without a path. In func the
# scan inputs of the flip-flops are off, and in shift the synchronized reset
# is held released by scan_en.
NO_PATH = {("func", "scan_*"), ("shift", "rst_n")}

LANE_ODB = "build/rfi_lane/results/ihp-sg13g2/rfi_lane/base/3_place.odb"
TOP_ODB = "build/rfi_flagger/results/ihp-sg13g2/rfi_flagger/base/3_place.odb"
LANE_VIEW = "build/rfi_lane/views/rfi_lane_{corner}.lib"


class FlatError(Exception):
    pass


def need_file(path, what):
    if not Path(path).is_file():
        raise FlatError(f"missing {what}: {path}")


def spef(pattern, corner):
    return Path(pattern.format(corner=CORNERS[corner]))


def need_tool(name):
    found = shutil.which(name)
    if not found:
        raise FlatError(f"missing tool: {name}")
    return found


def run_session(tool, threads, environment, log):
    command = [tool, "-threads", str(threads), "-no_splash", "-exit", str(SESSION)]
    if Path(tool).name == "openroad":
        command.insert(-1, "-no_init")
    with open(log, "w") as sink:
        status = subprocess.run(command, env=environment, stdout=sink,
                                stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = Path(log).read_text()
    if status != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise FlatError(f"{Path(tool).name} exited with {status}, see {log}\n{tail}")
    return text


def base_environment(args, corner):
    environment = dict(os.environ)
    if "FLOW_HOME" not in environment:
        raise FlatError("FLOW_HOME is not set")
    environment["FLAT_CORNER"] = corner
    environment["FLAT_MEMORY_VIEWS"] = str(Path(args.memory_views).resolve())
    return environment


# ----------------------------------------------------------------------------
# Stand-ins from the placed databases
# ----------------------------------------------------------------------------

def make_stand_ins(args):
    openroad = need_tool("openroad")
    out = Path(args.stand_in_dir)
    for level, odb in (("rfi_lane", LANE_ODB), ("rfi_flagger", TOP_ODB)):
        need_file(ROOT / odb, "placed database")
        (out / level / "layout").mkdir(parents=True, exist_ok=True)
        (out / level / "parasitics").mkdir(parents=True, exist_ok=True)
        for corner in args.corners:
            environment = base_environment(args, corner)
            environment["FLAT_STEP"] = "stand_in"
            environment["FLAT_ODB"] = str(ROOT / odb)
            environment["FLAT_SPEF"] = str(out / level / "parasitics" / f"{CORNERS[corner]}.spef")
            if level == "rfi_flagger":
                view = ROOT / LANE_VIEW.format(corner=corner)
                need_file(view, "lane timing view")
                environment["FLAT_VIEW"] = str(view)
            if corner == args.corners[0]:
                environment["FLAT_NETLIST"] = str(out / level / "layout" / "final.v")
            log = out / f"{level}_{corner}.log"
            text = run_session(openroad, 1, environment, log)
            if "FLAT-DONE" not in text:
                raise FlatError(f"stand-in session did not finish, see {log}")
            print(f"stand-in {level} {corner}: {environment['FLAT_SPEF']}")


# ----------------------------------------------------------------------------
# Deliberately bad inputs
# ----------------------------------------------------------------------------

def break_input(args, out):
    bad = out / "bad"
    bad.mkdir(parents=True, exist_ok=True)
    if args.break_input == "spef":
        # Cut after a whole net, so the file still reads and half the nets are bare
        for corner in args.corners:
            source = spef(args.lane_spef, corner)
            need_file(source, "lane SPEF")
            text = source.read_text()
            end = text.rfind("*END\n", 0, len(text) // 2)
            if end < 0:
                raise FlatError(f"no net ends in the first half of {source}")
            (bad / f"lane_{CORNERS[corner]}.spef").write_text(text[:end + 5])
        args.lane_spef = str(bad / "lane_{corner}.spef")
    elif args.break_input == "period":
        # The same constraints at half the period, which no layout meets
        for mode in args.modes:
            source = Path(args.sdc.format(mode=mode))
            need_file(source, "top SDC")
            text = source.read_text()
            cut, count = re.subn(r"-period 8\.47 \[get_ports clk\]", "-period 4.235 [get_ports clk]", text)
            if count != 1:
                raise FlatError(f"no clk period of 8.47 ns to halve in {source}")
            (bad / f"rfi_flagger_{mode}.sdc").write_text(cut)
        args.sdc = str(bad / "rfi_flagger_{mode}.sdc")
    else:
        source = Path(args.top_netlist)
        need_file(source, "top netlist")
        text = source.read_text()
        cut = re.sub(r"\n\s*rfi_lane u_lane2 \(.*?\);", "", text, count=1, flags=re.S)
        if cut == text:
            raise FlatError(f"no instance u_lane2 to remove in {source}")
        (bad / "top_without_u_lane2.v").write_text(cut)
        args.top_netlist = str(bad / "top_without_u_lane2.v")


# ----------------------------------------------------------------------------
# Session log
# ----------------------------------------------------------------------------

SLACK = re.compile(r"^FLAT-SLACK (u_lane\d) (\S+) (setup|hold) "
                   r"(none - -|(-?\d+\.\d+) (\S+) (\S+))$")
ANNOTATION = re.compile(r"^FLAT-ANNOTATION reported (\d+) partial (\d+) "
                        r"unloaded (\d+) loaded (\d+)$")
WORST = re.compile(r"^FLAT-WORST (setup|hold) (-?\d+\.\d+)$")
UNANNOTATED = re.compile(r"^FLAT-UNANNOTATED (\S+)$")
# Every crossing between clk (8.47 ns) and reg_clk (40 ns) is bounded by
# set_max_delay with its hold check removed, so the timer needs no common
# period. Accept exactly this warning and no other.
KNOWN = {"Warning 1010: No common period was found between clocks clk and reg_clk."}
LINK = re.compile(r"module .* not found|black box|unresolved|not linked", re.I)


def parse_session(text, log, mode, scan_unstitched):
    slacks = {}
    worst = {}
    annotation = None
    unannotated = []
    done = False
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{log}:{number}"
        if LINK.search(line):
            raise FlatError(f"link error at {where}: {line}")
        if line.startswith("Error") or "FLAT-ERROR" in line:
            raise FlatError(f"STA error at {where}: {line}")
        if line in KNOWN:
            continue
        match = SLACK.match(line)
        if match:
            lane, group, check = match.group(1, 2, 3)
            if group not in GROUPS:
                raise FlatError(f"unknown port group at {where}: {line}")
            value = None if match.group(5) is None else float(match.group(5))
            slacks[(lane, group, check)] = (value, match.group(6), match.group(7))
            continue
        match = ANNOTATION.match(line)
        if match:
            annotation = tuple(int(field) for field in match.groups())
            continue
        match = UNANNOTATED.match(line)
        if match:
            unannotated.append(match.group(1))
            continue
        match = WORST.match(line)
        if match:
            worst[match.group(1)] = float(match.group(2))
            continue
        if line == "FLAT-DONE":
            done = True
            continue
        raise FlatError(f"unparsed line at {where}: {line}")

    if not done:
        raise FlatError(f"session did not finish: {log}")
    if annotation is None:
        raise FlatError(f"no annotation section in {log}")
    reported, partial, unloaded, loaded = annotation
    if reported + partial != unloaded + loaded or loaded != len(unannotated):
        raise FlatError(f"annotation counts do not add up in {log}")
    if loaded or partial:
        names = " ".join(unannotated[:5])
        raise FlatError(f"{loaded} loaded drivers without parasitics, {partial} partly "
                        f"annotated, in {log}: {names}")
    if set(worst) != {"setup", "hold"}:
        raise FlatError(f"no design worst slack section in {log}")

    for lane in LANES:
        for group in GROUPS:
            for check in ("setup", "hold"):
                key = (lane, group, check)
                if key not in slacks:
                    raise FlatError(f"no slack for {lane} {group} {check} in {log}")
                allowed = (mode, group) in NO_PATH or (group == "scan_*" and scan_unstitched)
                if slacks[key][0] is None and not allowed:
                    raise FlatError(f"no timed path through {lane}/{group} for {check} "
                                    f"in mode {mode}, see {log}")
    return slacks, worst, unloaded


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def show(value):
    return "none" if value is None else f"{value:.3f}"


def minimum(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def mode_table(mode, corner, slacks, worst, unloaded):
    lines = [f"Mode {mode}, corner {corner}",
             f"  {'instance':<9} {'ports':<7} {'setup (ns)':>11} {'hold (ns)':>10}"]
    for lane in LANES:
        for group in GROUPS:
            setup = slacks[(lane, group, "setup")][0]
            hold = slacks[(lane, group, "hold")][0]
            lines.append(f"  {lane:<9} {group:<7} {show(setup):>11} {show(hold):>10}")
    port_setup = minimum(value[0] for key, value in slacks.items() if key[2] == "setup")
    port_hold = minimum(value[0] for key, value in slacks.items() if key[2] == "hold")
    lines.append(f"  {'worst':<9} {'ports':<7} {show(port_setup):>11} {show(port_hold):>10}")
    lines.append(f"  {'worst':<9} {'design':<7} {show(worst['setup']):>11} "
                 f"{show(worst['hold']):>10}")
    lines.append(f"  unloaded drivers without parasitics: {unloaded}")
    for (lane, group, check), (value, start, end) in sorted(slacks.items()):
        if value is not None and value < 0:
            lines.append(f"  negative {check} {lane} {group}: {value:.3f} {start} -> {end}")
    return lines


def instance_table(results):
    lines = ["Worst port slack of each instance",
             f"  {'instance':<9} {'setup (ns)':>11} {'hold (ns)':>10}"]
    for lane in LANES:
        row = []
        for check in ("setup", "hold"):
            row.append(minimum(value[0] for slacks, _, _ in results.values()
                               for key, value in slacks.items()
                               if key[0] == lane and key[2] == check))
        lines.append(f"  {lane:<9} {show(row[0]):>11} {show(row[1]):>10}")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flat timing of rfi_flagger with four rfi_lane instances")
    parser.add_argument("--lane-netlist", default="build/signoff/rfi_lane/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/rfi_flagger/layout/final.v")
    parser.add_argument("--lane-spef", default="build/signoff/rfi_lane/parasitics/{corner}.spef")
    parser.add_argument("--top-spef", default="build/signoff/rfi_flagger/parasitics/{corner}.spef")
    parser.add_argument("--memory-views", default="build/flow/kit")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--scan-unstitched", action="store_true",
                        help="accept scan ports without a timed path")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/flat/run")
    parser.add_argument("--make-stand-ins", action="store_true",
                        help="write netlists and placement parasitics from the placed databases")
    parser.add_argument("--stand-in-dir", default="build/flat/standin")
    parser.add_argument("--sdc", default="constraints/rfi_flagger_{mode}.sdc")
    parser.add_argument("--break", dest="break_input", choices=["spef", "lane", "period"],
                        help="run on a truncated lane SPEF, a top netlist without u_lane2, "
                             "or constraints at half the period")
    args = parser.parse_args()
    os.chdir(ROOT)
    args.corners = args.corners.split(",")
    args.modes = args.modes.split(",")

    try:
        if not set(args.corners) <= set(CORNERS) or not set(args.modes) <= set(MODES):
            raise FlatError(f"corners must be among {list(CORNERS)} and modes among {MODES}")
        if not 1 <= args.threads <= 4:
            raise FlatError("threads must be 1 to 4")
        if args.make_stand_ins:
            make_stand_ins(args)
            return 0

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        if args.break_input:
            break_input(args, out)

        sta = need_tool("sta")
        need_file(args.lane_netlist, "lane netlist")
        need_file(args.top_netlist, "top netlist")
        for corner in args.corners:
            need_file(spef(args.lane_spef, corner), "lane SPEF")
            need_file(spef(args.top_spef, corner), "top SPEF")
        for mode in args.modes:
            need_file(args.sdc.format(mode=mode), "top SDC")

        results = {}
        report = [f"Generated by scripts/flat_timing.py, clocks {args.clocks}",
                  f"  lane netlist {args.lane_netlist}",
                  f"  top netlist  {args.top_netlist}",
                  f"  lane SPEF    {args.lane_spef}",
                  f"  top SPEF     {args.top_spef}", ""]

        for mode in args.modes:
            for corner in args.corners:
                environment = base_environment(args, corner)
                environment.update({
                    "FLAT_STEP": "time",
                    "FLAT_LANE_NETLIST": str(Path(args.lane_netlist).resolve()),
                    "FLAT_TOP_NETLIST": str(Path(args.top_netlist).resolve()),
                    "FLAT_LANE_SPEF": str(spef(args.lane_spef, corner).resolve()),
                    "FLAT_TOP_SPEF": str(spef(args.top_spef, corner).resolve()),
                    "FLAT_SDC": str((ROOT / args.sdc.format(mode=mode)).resolve()),
                    "FLAT_CLOCKS": args.clocks,
                })
                log = out / f"{mode}_{corner}.log"
                text = run_session(sta, args.threads, environment, log)
                results[(mode, corner)] = parse_session(text, log, mode, args.scan_unstitched)
                table = mode_table(mode, corner, *results[(mode, corner)])
                report += table + [""]
                print("\n".join(table) + "\n", flush=True)

        report += instance_table(results)
        print("\n".join(instance_table(results)))
        (out / "flat_timing.txt").write_text("\n".join(report) + "\n")
        print(f"\nflat timing: {len(results)} sessions, report {out / 'flat_timing.txt'}")
        # The verdict: every lane port group meets setup and hold in every
        # mode and corner that was timed
        negative = [f"{mode} {corner} {check} {lane} {group} {value:.3f}"
                    for (mode, corner), (slacks, _, _) in sorted(results.items())
                    for (lane, group, check), (value, _, _) in sorted(slacks.items())
                    if value is not None and value < 0]
        if negative:
            raise FlatError(f"negative port slack in {len(negative)} groups: " + "; ".join(negative[:8]))
        return 0
    except FlatError as error:
        print(f"flat timing FAILED: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
