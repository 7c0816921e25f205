#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py    Flat timing of the lane and strip ports
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from levels import LevelError, signoff_config

SESSION = Path(__file__).resolve().parent / "flat_timing.tcl"

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
GROUPS = ["in_*", "cfg_*", "out_*", "rst_n", "scan_*"]
STRIP = "strip"
STRIP_GROUPS = ["bf_*", "pk_*", "reg_* in", "reg_* out", "scan_* in", "scan_* out"]
OWNERS = LANES + [STRIP]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]

# Groups that the mode's case analysis leaves without a path. In func the
# scan inputs of the flip-flops are off, and in shift the synchronized reset
# is held released by scan_en.
NO_PATH = {("func", "scan_*"), ("shift", "rst_n")}

PLACED_ODB = "build/{level}/results/ihp-sg13g2/{level}/base/3_place.odb"
LANE_VIEW = "build/{level}/views/{level}_{corner}.lib"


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
                                stderr=subprocess.STDOUT).returncode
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
    environment["FLAT_LANE"] = args.lane_level
    environment["FLAT_TOP"] = args.top_level
    return environment


# ----------------------------------------------------------------------------
# Stand-ins from the placed databases
# ----------------------------------------------------------------------------

def make_stand_ins(args):
    openroad = need_tool("openroad")
    out = Path(args.stand_in_dir)
    for level in (args.lane_level, args.top_level):
        odb = PLACED_ODB.format(level=level)
        need_file(odb, "placed database")
        (out / level / "layout").mkdir(parents=True, exist_ok=True)
        (out / level / "parasitics").mkdir(parents=True, exist_ok=True)
        for corner in args.corners:
            environment = base_environment(args, corner)
            environment["FLAT_STEP"] = "stand_in"
            environment["FLAT_ODB"] = str(Path(odb).resolve())
            environment["FLAT_SPEF"] = str((out / level / "parasitics" / f"{CORNERS[corner]}.spef").resolve())
            if level == args.top_level:
                view = Path(LANE_VIEW.format(level=args.lane_level, corner=corner)).resolve()
                need_file(view, "lane timing view")
                environment["FLAT_VIEW"] = str(view)
            if corner == args.corners[0]:
                environment["FLAT_NETLIST"] = str((out / level / "layout" / "final.v").resolve())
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
            (bad / f"{args.top_level}_{mode}.sdc").write_text(cut)
        args.sdc = str(bad / f"{args.top_level}_{{mode}}.sdc")
    elif args.break_input == "budget":
        # The beamformer setup budget one clk period late, which only the
        # strip's own ports see
        if "func" not in args.modes:
            raise FlatError("the late beamformer budget needs mode func")
        for mode in args.modes:
            source = Path(args.sdc.format(mode=mode))
            need_file(source, "top SDC")
            text = source.read_text()
            if mode == "func":
                text, count = re.subn(r"(set_input_delay\s+\{\*\}\$main_clock\s+-max\s+)3\.8(\s+\$beamformer)",
                                      r"\g<1>12.27\2", text)
                if count != 1:
                    raise FlatError(f"no beamformer budget of 3.8 ns to move in {source}")
            (bad / f"{args.top_level}_{mode}.sdc").write_text(text)
        args.sdc = str(bad / f"{args.top_level}_{{mode}}.sdc")
    else:
        source = Path(args.top_netlist)
        need_file(source, "top netlist")
        text = source.read_text()
        cut = re.sub(rf"\n\s*{re.escape(args.lane_level)} u_lane2 \(.*?\);", "", text, count=1, flags=re.S)
        if cut == text:
            raise FlatError(f"no instance u_lane2 to remove in {source}")
        (bad / "top_without_u_lane2.v").write_text(cut)
        args.top_netlist = str(bad / "top_without_u_lane2.v")


# ----------------------------------------------------------------------------
# Reference registers of the strip's sign-off
# ----------------------------------------------------------------------------

REFERENCE_PIN = re.compile(r"-clock \[get_clocks \{(\S+?)\}\] .*-reference_pin \[get_pins \{([^{}\s]+)\}\]")
REFERENCE_FACT = re.compile(r"^reference\t(\S+)\t(\S+)\t(-?\d+\.\d+)$")
MEAN_ARRIVAL = re.compile(r"\[at_mean_arrival (\w+)\]")


def signoff_references(run, mode, corner):
    # Pins as the sign-off timer held them
    folder = Path(run) / "timing" / mode / CORNERS[corner]
    constraints = folder / "effective.sdc"
    need_file(constraints, "strip sign-off constraints")
    pins = {}
    for number, line in enumerate(constraints.read_text().splitlines(), 1):
        if "-reference_pin" not in line:
            continue
        match = REFERENCE_PIN.search(line)
        if not match:
            raise FlatError(f"unparsed reference pin at {constraints}:{number}: {line}")
        pins.setdefault(match.group(1), set()).add(match.group(2))
    if not pins:
        raise FlatError(f"no reference pin in {constraints}")

    # Sign-off clock arrival at each of them
    facts = folder / "sta.tsv"
    need_file(facts, "strip sign-off timing facts")
    arrivals = {}
    with open(facts) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("reference\t"):
                continue
            match = REFERENCE_FACT.match(line.rstrip("\n"))
            if not match:
                raise FlatError(f"unparsed reference at {facts}:{number}: {line.strip()}")
            arrivals[match.group(1, 2)] = float(match.group(3))

    references = {}
    for clock, names in sorted(pins.items()):
        if len(names) != 1:
            raise FlatError(f"{clock} has {len(names)} reference pins in {constraints}")
        name = names.pop()
        if (clock, name) not in arrivals:
            raise FlatError(f"no arrival of {clock} at {name} in {facts}")
        references[clock] = (name, arrivals[(clock, name)])
    return references


def session_sdc(source, references, target):
    need_file(source, "top SDC")
    text = source.read_text()
    clocks = set(MEAN_ARRIVAL.findall(text))
    if not clocks:
        raise FlatError(f"no port budget counts from at_mean_arrival in {source}")
    if references is not None and set(references) != clocks:
        raise FlatError(f"{source} counts from {sorted(clocks)}, the strip's sign-off "
                        f"from {sorted(references)}")

    def reference(match):
        clock = match.group(1)
        if references is None:
            return f"[flat_reference {clock}]"
        return f"[flat_reference {clock} {{{references[clock][0]}}}]"

    text = MEAN_ARRIVAL.sub(reference, text)
    if "mean_arrival" in text or "mean_clock_arrival" in text:
        raise FlatError(f"{source} asks for a clock arrival in a form this check does not handle")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return target


# ----------------------------------------------------------------------------
# Session log
# ----------------------------------------------------------------------------

SLACK = re.compile(r"^FLAT-SLACK (u_lane\d|strip) (\{[^}]*\}|\S+) (setup|hold) "
                   r"(none - -|(-?\d+\.\d+) (\S+) (\S+))$")
ANNOTATION = re.compile(r"^FLAT-ANNOTATION reported (\d+) partial (\d+) "
                        r"unloaded (\d+) loaded (\d+)$")
WORST = re.compile(r"^FLAT-WORST (setup|hold) (-?\d+\.\d+)$")
REFERENCE = re.compile(r"^FLAT-REFERENCE (\S+) (\S+) (-?\d+\.\d+)$")
UNANNOTATED = re.compile(r"^FLAT-UNANNOTATED (\S+)$")
# Every crossing between clk (8.47 ns) and reg_clk (40 ns) is bounded by
# set_max_delay with its hold check removed, so the timer needs no common
# period. Accept exactly this warning and no other.
KNOWN = {"Warning 1010: No common period was found between clocks clk and reg_clk."}
LINK = re.compile(r"module .* not found|black box|unresolved|not linked", re.I)


def groups_of(owner):
    return STRIP_GROUPS if owner == STRIP else GROUPS


def no_path_allowed(mode, owner, group, scan_unstitched):
    if owner == STRIP:
        return group.startswith("scan_*") and scan_unstitched
    return (mode, group) in NO_PATH or (group == "scan_*" and scan_unstitched)


def parse_session(text, log, mode, scan_unstitched, references):
    slacks = {}
    worst = {}
    arrivals = {}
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
            owner, group, check = match.group(1, 2, 3)
            group = group.strip("{}")
            if group not in groups_of(owner):
                raise FlatError(f"unknown port group at {where}: {line}")
            value = None if match.group(5) is None else float(match.group(5))
            slacks[(owner, group, check)] = (value, match.group(6), match.group(7))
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
        match = REFERENCE.match(line)
        if match:
            arrivals[match.group(1)] = (match.group(2), float(match.group(3)))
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
    expected = {clock: name for clock, (name, _) in (references or {}).items()}
    if {clock: name for clock, (name, _) in arrivals.items()} != expected:
        raise FlatError(f"reference registers in {log} are not those of the strip's sign-off")

    for owner in OWNERS:
        for group in groups_of(owner):
            for check in ("setup", "hold"):
                key = (owner, group, check)
                if key not in slacks:
                    raise FlatError(f"no slack for {owner} {group} {check} in {log}")
                if slacks[key][0] is None and not no_path_allowed(mode, owner, group, scan_unstitched):
                    raise FlatError(f"no timed path through {owner} {group} for {check} "
                                    f"in mode {mode}, see {log}")
    return {"slacks": slacks, "worst": worst, "unloaded": unloaded, "arrivals": arrivals}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def show(value):
    return "none" if value is None else f"{value:.3f}"


def minimum(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def mode_table(mode, corner, session, references):
    slacks = session["slacks"]
    lines = [f"Mode {mode}, corner {corner}",
             f"  {'instance':<9} {'ports':<10} {'setup (ns)':>11} {'hold (ns)':>10}"]
    for owner in OWNERS:
        for group in groups_of(owner):
            setup = slacks[(owner, group, "setup")][0]
            hold = slacks[(owner, group, "hold")][0]
            lines.append(f"  {owner:<9} {group:<10} {show(setup):>11} {show(hold):>10}")
    port_setup = minimum(value[0] for key, value in slacks.items() if key[2] == "setup")
    port_hold = minimum(value[0] for key, value in slacks.items() if key[2] == "hold")
    lines.append(f"  {'worst':<9} {'ports':<10} {show(port_setup):>11} {show(port_hold):>10}")
    lines.append(f"  {'worst':<9} {'design':<10} {show(session['worst']['setup']):>11} "
                 f"{show(session['worst']['hold']):>10}")
    if references:
        lines.append(f"  {'clock':<9} {'flat (ns)':>10} {'sign-off (ns)':>14}  reference register")
        for clock, (name, signoff) in sorted(references.items()):
            flat = session["arrivals"][clock][1]
            lines.append(f"  {clock:<9} {flat:>10.4f} {signoff:>14.4f}  {name}")
    lines.append(f"  unloaded drivers without parasitics: {session['unloaded']}")
    for (owner, group, check), (value, start, end) in sorted(slacks.items()):
        if value is not None and value < 0:
            lines.append(f"  negative {check} {owner} {group}: {value:.3f} {start} -> {end}")
    return lines


def instance_table(results):
    lines = ["Worst port slack of each instance",
             f"  {'instance':<9} {'ports':<10} {'setup (ns)':>11} {'hold (ns)':>10}"]
    for owner in OWNERS:
        for group in [None] if owner != STRIP else STRIP_GROUPS:
            row = []
            for check in ("setup", "hold"):
                row.append(minimum(value[0] for session in results.values()
                                   for key, value in session["slacks"].items()
                                   if key[0] == owner and key[2] == check
                                   and group in (None, key[1])))
            lines.append(f"  {owner:<9} {group or 'all':<10} {show(row[0]):>11} {show(row[1]):>10}")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def sdc_pattern(args):
    """The strip's mode SDCs as one pattern over {mode}, from its sign-off
    configuration."""
    config = signoff_config(args.top_config or f"signoff/{args.top_level}.toml")
    files = {}
    for mode in config.get("mode", []):
        if len(mode.get("sdc", [])) != 1:
            raise FlatError(f"{config['path']}: mode {mode.get('name')} needs one SDC file")
        files[mode.get("name")] = mode["sdc"][0]
    if "func" not in files:
        raise FlatError(f"{config['path']} has no mode func")
    pattern = files["func"].replace("func", "{mode}")
    if any(pattern.format(mode=mode) != path for mode, path in files.items()):
        raise FlatError(f"the SDCs of {config['path']} differ by more than the mode name, give --sdc")
    return pattern


def main():
    parser = argparse.ArgumentParser(description="Flat timing of a strip with its four lane instances")
    parser.add_argument("--lane-level", required=True, help="the lane's design name")
    parser.add_argument("--top-level", required=True, help="the strip's design name")
    parser.add_argument("--lane-run", help="sign-off run folder of the lane (default: build/signoff/LANE)")
    parser.add_argument("--top-run", help="sign-off run folder of the strip, which also gives the reference "
                        "registers (default: build/signoff/TOP)")
    parser.add_argument("--lane-netlist", help="default: LANE_RUN/layout/final.v")
    parser.add_argument("--top-netlist", help="default: TOP_RUN/layout/final.v")
    parser.add_argument("--lane-spef", help="default: LANE_RUN/parasitics/{corner}.spef")
    parser.add_argument("--top-spef", help="default: TOP_RUN/parasitics/{corner}.spef")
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
    parser.add_argument("--sdc", help="strip SDC of each {mode} (default: the mode SDCs of the strip's "
                        "sign-off configuration)")
    parser.add_argument("--top-config", help="the strip's sign-off configuration (default: signoff/TOP.toml)")
    parser.add_argument("--break", dest="break_input", choices=["spef", "lane", "period", "budget"],
                        help="run on a truncated lane SPEF, a top netlist without u_lane2, "
                             "constraints at half the period, or the bf_* setup budget "
                             "one period late (3.8 to 12.27 ns, func)")
    args = parser.parse_args()
    args.corners = args.corners.split(",")
    args.modes = args.modes.split(",")
    args.lane_run = args.lane_run or f"build/signoff/{args.lane_level}"
    args.top_run = args.top_run or f"build/signoff/{args.top_level}"
    args.lane_netlist = args.lane_netlist or f"{args.lane_run}/layout/final.v"
    args.top_netlist = args.top_netlist or f"{args.top_run}/layout/final.v"
    args.lane_spef = args.lane_spef or f"{args.lane_run}/parasitics/{{corner}}.spef"
    args.top_spef = args.top_spef or f"{args.top_run}/parasitics/{{corner}}.spef"

    try:
        if not set(args.corners) <= set(CORNERS) or not set(args.modes) <= set(MODES):
            raise FlatError(f"corners must be among {list(CORNERS)} and modes among {MODES}")
        if not 1 <= args.threads <= 4:
            raise FlatError("threads must be 1 to 4")
        if args.make_stand_ins:
            make_stand_ins(args)
            return 0
        args.sdc = args.sdc or sdc_pattern(args)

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

        # Ideal clocks have no tree, so every budget counts from the edge
        references = {}
        for mode in args.modes:
            for corner in args.corners:
                references[(mode, corner)] = (signoff_references(args.top_run, mode, corner)
                                              if args.clocks == "propagated" else None)

        results = {}
        report = [f"Generated by scripts/flat_timing.py, clocks {args.clocks}",
                  f"  lane netlist {args.lane_netlist}",
                  f"  top netlist  {args.top_netlist}",
                  f"  lane SPEF    {args.lane_spef}",
                  f"  top SPEF     {args.top_spef}",
                  f"  top SDC      {args.sdc}"]
        if args.clocks == "propagated":
            report.append(f"  strip port budgets from the reference registers of {args.top_run}")
        report.append("")

        for mode in args.modes:
            for corner in args.corners:
                sdc = session_sdc(Path(args.sdc.format(mode=mode)), references[(mode, corner)],
                                  out / "sdc" / f"{args.top_level}_{mode}_{corner}.sdc")
                environment = base_environment(args, corner)
                environment.update({
                    "FLAT_STEP": "time",
                    "FLAT_LANE_NETLIST": str(Path(args.lane_netlist).resolve()),
                    "FLAT_TOP_NETLIST": str(Path(args.top_netlist).resolve()),
                    "FLAT_LANE_SPEF": str(spef(args.lane_spef, corner).resolve()),
                    "FLAT_TOP_SPEF": str(spef(args.top_spef, corner).resolve()),
                    "FLAT_SDC": str(sdc.resolve()),
                    "FLAT_CLOCKS": args.clocks,
                })
                log = out / f"{mode}_{corner}.log"
                text = run_session(sta, args.threads, environment, log)
                results[(mode, corner)] = parse_session(text, log, mode, args.scan_unstitched,
                                                        references[(mode, corner)])
                table = mode_table(mode, corner, results[(mode, corner)], references[(mode, corner)])
                report += table + [""]
                print("\n".join(table) + "\n", flush=True)

        report += instance_table(results)
        print("\n".join(instance_table(results)))
        (out / "flat_timing.txt").write_text("\n".join(report) + "\n")
        print(f"\nflat timing: {len(results)} sessions, report {out / 'flat_timing.txt'}")

        # Verdict over every lane and strip port group
        negative = [f"{mode} {corner} {check} {owner} {group} {value:.3f}"
                    for (mode, corner), session in sorted(results.items())
                    for (owner, group, check), (value, _, _) in sorted(session["slacks"].items())
                    if value is not None and value < 0]
        if negative:
            raise FlatError(f"negative port slack in {len(negative)} groups: " + "; ".join(negative[:8]))
        return 0
    except (FlatError, LevelError) as error:
        print(f"flat timing FAILED: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
