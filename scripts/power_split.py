#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_split.py    Sign-off power by kind of cell
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

# Lanes in every strip
COPIES = 4

# The sum over kinds is compared with sign-off's power_mw to 1 uW, far above
# the rounding of the watt figures in instances.tsv and below the power of any
# clock buffer.
TOLERANCE_MW = 0.001

REQUIRED_COLUMNS = ("instance", "cell", "total_w")
FIGURES = ("total", "own", "clock", "own_clock")

# ----------------------------------------------------------------------------
# Kinds of cell
# ----------------------------------------------------------------------------

# An instance takes the kind whose name or master pattern matches it in full,
# and must match no more than one. Instance names are sign-off's, without
# escapes, so the lane's CTS buffers read clkbuf_0_u_store.prefetch_clock.

# Key, title, instance name, master, in the clock network, masters listed
KINDS = [
    ("tree",         "clock tree buffers",          r"clkbuf_.*",                            None,                               True,  True),
    ("delay",        "clock tree delay buffers",    r"delaybuf_.*",                          None,                               True,  True),
    ("load",         "tree load cells",             r"clkload.*",                            None,                               True,  True),
    ("memory_clock", "memory clock stages",         r"memory_clock_.*",                      None,                               True,  True),
    ("sink",         "clock sink buffers",          r"clock_sink_buffer_.*",                 None,                               True,  True),
    ("trunk",        "clock trunk",                 r"clk_trunk_.*|clk_tap_(?!.*_delay_).*", None,                               True,  True),
    ("tap_delay",    "tap delay chains",            r"clk_tap_.*_delay_.*",                  None,                               True,  True),
    ("gate",         "clock gates",                 None,                                    r"sg13g2_(slgcp|lgcp)_.*",          True,  True),
    ("scan",         "scan flip-flops",             None,                                    r"sg13g2_sdf.*",                    False, True),
    ("flop",         "flip-flops and latches",      None,                                    r"sg13g2_(dfr|dlh|dll).*",          False, True),
    ("memory",       "memories",                    None,                                    r"RM_IHPSG13_.*",                   False, True),
    ("lane",         "lanes",                       None,                                    None,                               False, False),
    ("hold",         "hold cells",                  r"(eco_)?hold_?\d+",                     r"sg13g2_dlygate.*",                False, True),
    ("fill",         "fill, decap and antenna",     None,                                    r"sg13g2_(fill|decap|antennanp).*", False, False),
    ("spare",        "spare cells and their ties",  r"spare_.*",                             None,                               False, False),
]

# Taken only by what no kind above takes
FALLBACKS = [
    ("buffer",       "other buffers and inverters", None,                                    r"sg13g2_(buf|inv)_.*",             False, True),
    ("logic",        "other logic",                 None,                                    r"sg13g2_.*",                       False, False),
]

TITLES = {key: title for key, title, *_ in KINDS + FALLBACKS}
CLOCK_KINDS = [key for key, _, _, _, clock, _ in KINDS + FALLBACKS if clock]
LISTED_MASTERS = {key for key, *_, listed in KINDS + FALLBACKS if listed}
ORDER = [key for key, *_ in KINDS + FALLBACKS]


class SplitError(Exception):
    pass


def fail(message):
    raise SplitError(message)


def matches(rule, instance, master, lane):
    key, _, name_pattern, master_pattern, _, _ = rule
    if key == "lane":
        return lane is not None and master == lane
    return bool((name_pattern and re.fullmatch(name_pattern, instance))
                or (master_pattern and re.fullmatch(master_pattern, master)))


def kind_of(instance, master, lane):
    found = [rule[0] for rule in KINDS if matches(rule, instance, master, lane)]
    if len(found) > 1:
        fail(f"instance {instance} ({master}) matches more than one kind: {', '.join(TITLES[key] for key in found)}")
    if not found:
        found = [rule[0] for rule in FALLBACKS if matches(rule, instance, master, lane)][:1]
    if not found:
        fail(f"instance {instance} has a master of no kind: {master}")
    return found[0]


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"missing file: {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or not math.isfinite(power):
        fail(f"{path} has no power_mw figure (sign-off's power check did not give one)")
    if not isinstance(report.get("top"), str) or not report["top"]:
        fail(f"{path} names no top level")
    return report


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"missing file: {path}")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    for column in REQUIRED_COLUMNS:
        if column not in header:
            fail(f"{path} has no column {column} (header: {' '.join(header)})")
    watt_columns = [index for index, column in enumerate(header) if column.endswith("_w")]
    position = {column: header.index(column) for column in REQUIRED_COLUMNS}

    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} is not parsed: {len(fields)} fields for {len(header)} columns: {line!r}")
        try:
            values = [float(fields[index]) for index in watt_columns]
        except ValueError:
            fail(f"{path} line {number} is not parsed: a power is not a number: {line!r}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number} is not parsed: a power is not finite: {line!r}")
        instance, master = fields[position["instance"]], fields[position["cell"]]
        if not instance:
            fail(f"{path} line {number} has no instance name")
        if not master:
            fail(f"{path} line {number}: instance {instance} has no master")
        if instance in rows:
            fail(f"{path} line {number}: instance {instance} is listed twice")
        rows[instance] = (master, float(fields[position["total_w"]]) * 1e3)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def block_power_note(report, block):
    """The mW that sign-off's power notes say each copy of the block counts with, or None."""
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    for note in notes:
        found = re.fullmatch(rf"each {re.escape(block)} counts with the (\S+) mW of its own run", note)
        if found:
            return float(found[1])
    return None


# ----------------------------------------------------------------------------
# Split of one level
# ----------------------------------------------------------------------------

def split_level(folder, lane=None):
    """Power by kind of one level. The level's name is the top of its
    sign-off report, and a strip is split with its lane's result."""
    report = read_report(folder)
    rows = read_instances(folder)
    name = report["top"]
    lane_name = lane["name"] if lane is not None else None
    signoff_mw = report["figures"]["power_mw"]

    # Sign-off adds the lane run's power_mw to each lane row of the top's
    # instances.tsv, and says so in a note of its power check.
    added_mw, liberty_mw = 0.0, []
    if lane is not None:
        noted = block_power_note(report, lane_name)
        if noted is not None:
            if float(f"{lane['signoff_mw']:.4g}") != noted:
                fail(f"{folder}/report.json counts each {lane_name} with {noted} mW, "
                     f"and {lane['folder']}/report.json gives power_mw {lane['signoff_mw']:.6g}")
            added_mw = lane["signoff_mw"]

    kinds = {key: {"count": 0, "mw": 0.0, "masters": Counter()} for key in ORDER}
    lane_instances = []
    for instance, (master, milliwatts) in rows.items():
        key = kind_of(instance, master, lane_name)
        if key == "lane":
            liberty_mw.append(milliwatts)
            milliwatts += added_mw
            lane_instances.append((instance, milliwatts))
        kinds[key]["count"] += 1
        kinds[key]["mw"] += milliwatts
        kinds[key]["masters"][master] += 1

    total_mw = sum(kind["mw"] for kind in kinds.values())
    if abs(total_mw - signoff_mw) > TOLERANCE_MW:
        fail(f"{name}: the sum over kinds, {total_mw:.4f} mW, differs from sign-off's power_mw "
             f"{signoff_mw:.4f} mW by {total_mw - signoff_mw:+.4f} mW (tolerance {TOLERANCE_MW} mW)")
    if lane is not None and len(lane_instances) != COPIES:
        fail(f"{name}: {len(lane_instances)} instances of {lane_name}, expected {COPIES}")

    own_mw = total_mw - kinds["lane"]["mw"]
    own_clock_mw = sum(kinds[key]["mw"] for key in CLOCK_KINDS)
    clock_mw = own_clock_mw + (COPIES * lane["figures"]["clock"] if lane is not None else 0.0)
    return {
        "name": name, "lane": lane_name, "folder": folder, "report": report, "kinds": kinds,
        "signoff_mw": signoff_mw, "total_mw": total_mw, "count": len(rows),
        "lane_instances": lane_instances, "lane_added_mw": added_mw, "lane_liberty_mw": liberty_mw,
        "figures": {"total": signoff_mw, "own": own_mw, "clock": clock_mw, "own_clock": own_clock_mw},
    }


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def masters_text(counter):
    return ", ".join(f"{count:,} x {master}" for master, count in sorted(counter.items(), key=lambda item: (-item[1], item[0])))


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def kind_row(level, key):
    kind = level["kinds"][key]
    listed = masters_text(kind["masters"]) if key in LISTED_MASTERS else ""
    if key == "lane" and level["lane_added_mw"]:
        listed = f"{kind['count']} x {level['lane']} at {level['lane_added_mw']:.2f} mW"
    return [TITLES[key], f"{kind['count']:,}", f"{kind['mw']:.3f}", share(kind["mw"], level["total_mw"]), listed]


def level_table(level):
    total = level["total_mw"]
    kinds = level["kinds"]
    present = [key for key in ORDER if kinds[key]["count"]]

    rows = [kind_row(level, key) for key in present if key in CLOCK_KINDS]
    clock_count = sum(kinds[key]["count"] for key in CLOCK_KINDS)
    clock_mw = level["figures"]["own_clock"]
    rows.append(["clock network", f"{clock_count:,}", f"{clock_mw:.3f}", share(clock_mw, total), ""])
    rows += [kind_row(level, key) for key in present if key not in CLOCK_KINDS]

    if level["lane_instances"]:
        own_count = level["count"] - len(level["lane_instances"])
        rows.append(["own cells", f"{own_count:,}", f"{level['figures']['own']:.3f}", share(level["figures"]["own"], total), ""])
    rows.append(["level total", f"{level['count']:,}", f"{total:.3f}", share(total, total), ""])
    rows.append(["sign-off power_mw", "", f"{level['signoff_mw']:.3f}", "", ""])
    return ["kind", "count", "mW", "share", "masters"], rows


def strip_table(top):
    each = [milliwatts for _, milliwatts in top["lane_instances"]]
    lanes_mw = sum(each)
    if max(each) - min(each) <= TOLERANCE_MW:
        lane_row = f"{COPIES} x {top['lane']} at {each[0]:.2f} mW"
    else:
        lane_row = f"{COPIES} x {top['lane']} ({', '.join(f'{value:.2f}' for value in each)} mW)"
    rows = [
        ["strip own cells", f"{top['figures']['own']:.2f}"],
        [lane_row, f"{lanes_mw:.2f}"],
        ["total", f"{top['total_mw']:.2f}"],
        [f"sign-off power_mw of {top['name']}", f"{top['signoff_mw']:.2f}"],
        [f"clock network of {top['name']} own cells", f"{top['figures']['own_clock']:.2f}"],
        [f"clock network with the lanes", f"{top['figures']['clock']:.2f}"],
    ]
    return ["figure", "mW"], rows


def lane_source(top, lane):
    liberty = top["lane_liberty_mw"]
    liberty_text = f"{max(liberty):.3f} mW" if max(liberty) - min(liberty) <= TOLERANCE_MW else \
        ", ".join(f"{value:.3f}" for value in liberty) + " mW"
    if top["lane_added_mw"]:
        return (f"Each lane instance counts with power_mw {lane['signoff_mw']:.3f} mW of the lane's run "
                f"({lane['folder']}/report.json), which sign-off adds to the lane row of the top's instances.tsv "
                f"({liberty_text} from the lane's Liberty).")
    return (f"Each lane instance counts with its row in the top's instances.tsv ({liberty_text}), because the top's "
            f"report.json notes no run power for {lane['name']}.")


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def text_table(header, rows, indent="  "):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    numeric = [index > 0 and all(re.fullmatch(r"[\d,.%-]*", row[index]) for row in rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [cell.rjust(width) if right else cell.ljust(width) for cell, width, right in zip(row, widths, numeric)]
        lines.append((indent + "  ".join(cells)).rstrip())
    return lines


def markdown_table(header, rows):
    numeric = [index > 0 and all(re.fullmatch(r"[\d,.%-]*", row[index]) for row in rows) for index in range(len(header))]
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---:" if right else "---" for right in numeric) + "|"]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    return lines


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines


def level_heading(level):
    report = level["report"]
    return f"{level['name']} (sign-off {report.get('verdict', 'verdict unknown')})"


def sections(levels, lane, top):
    found = []
    if top is not None:
        header, rows = strip_table(top)
        found.append((f"{top['name']} total", [lane_source(top, lane)], header, rows))
    for level in levels:
        header, rows = level_table(level)
        found.append((level_heading(level), [], header, rows))
    return found


def render(style, levels, lane, top, judged):
    folders = [f"{level['name']}: {level['folder']}" for level in levels]
    generated = f"Generated by scripts/power_split.py from the sign-off runs in {', '.join(folders)}."
    checked = (f"The sum over kinds of each level agrees with sign-off's power_mw within {TOLERANCE_MW} mW. "
               f"Shares are of the level total.")
    lines = []

    if style == "text":
        lines += ["Power by kind of cell", "", generated, checked, ""]
        for title, notes, header, rows in sections(levels, lane, top):
            lines += [title] + [f"  {note}" for note in notes] + [""] + text_table(header, rows) + [""]
        if judged:
            lines += ["Limits", ""] + text_table(["figure", "mW", "limit", "verdict"], judged) + [""]
    elif style == "markdown":
        lines += ["## Power by kind of cell", "", generated, checked, ""]
        for title, notes, header, rows in sections(levels, lane, top):
            lines += [f"### {title}", ""] + [note for note in notes] + ([""] if notes else []) + markdown_table(header, rows) + [""]
        if judged:
            lines += ["### Limits", ""] + markdown_table(["figure", "mW", "limit", "verdict"], judged) + [""]
    else:
        heading = "Power by kind of cell"
        lines += [heading, "-" * len(heading), "", generated, checked, ""]
        for title, notes, header, rows in sections(levels, lane, top):
            lines += [note for note in notes] + ([""] if notes else []) + rst_table(title, header, rows) + [""]
        if judged:
            lines += rst_table("Limits", ["figure", "mW", "limit", "verdict"], judged) + [""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

def parse_limit(text):
    found = re.fullmatch(r"(\w+):(\w+)=([0-9.]+)", text)
    if not found:
        fail(f"limit {text!r} is not LEVEL:FIGURE=MW")
    level, figure, value = found[1], found[2], found[3]
    if figure not in FIGURES:
        fail(f"limit {text!r}: no figure {figure} (figures: {', '.join(FIGURES)})")
    try:
        return level, figure, float(value)
    except ValueError:
        fail(f"limit {text!r}: {value} is not a number")


def judge(limits, levels):
    by_name = {level["name"]: level for level in levels}
    judged, over = [], []
    for level, figure, limit in limits:
        if level not in by_name:
            fail(f"limit {level}:{figure}: the level {level} was not read")
        value = by_name[level]["figures"][figure]
        verdict = "pass" if value <= limit else "over"
        judged.append([f"{level}:{figure}", f"{value:.2f}", f"{limit:.2f}", verdict])
        if verdict == "over":
            over.append(f"{level}:{figure} {value:.2f} mW above its limit {limit:.2f} mW")
    return judged, over


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sum sign-off's power of each instance by kind of cell, at both levels.")
    parser.add_argument("--lane", required=True, help="sign-off output folder of the lane")
    parser.add_argument("--top", help="sign-off output folder of the strip")
    parser.add_argument("--lane-only", action="store_true", help="read the lane's run alone")
    parser.add_argument("--limit", action="append", default=[], metavar="LEVEL:FIGURE=MW",
                        help=f"fail when the figure is above MW; figures: {', '.join(FIGURES)}")
    parser.add_argument("--out", default="build/power", help="folder of the written report")
    style = parser.add_mutually_exclusive_group()
    style.add_argument("--markdown", dest="style", action="store_const", const="markdown")
    style.add_argument("--rst", dest="style", action="store_const", const="rst")
    parser.set_defaults(style="text")
    arguments = parser.parse_args()

    try:
        limits = [parse_limit(text) for text in arguments.limit]
        if not arguments.lane_only and not arguments.top:
            fail("give the strip's run with --top, or --lane-only")
        lane = split_level(Path(arguments.lane))
        top = None
        if not arguments.lane_only:
            top = split_level(Path(arguments.top), lane)
        levels = [lane] + ([top] if top else [])
        judged, over = judge(limits, levels)
    except SplitError as error:
        print(f"power_split: FAIL ({error})", file=sys.stderr)
        return 1

    text = render(arguments.style, levels, lane, top, judged)
    suffix = {"text": "txt", "markdown": "md", "rst": "rst"}[arguments.style]
    path = Path(arguments.out) / f"power_split.{suffix}"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text + "\n")
    print(text)
    print(f"power_split: written {path}")

    if over:
        for line in over:
            print(f"FAIL limit {line}")
        print(f"power_split: FAIL ({len(over)} of {len(judged)} limits exceeded)")
        return 1
    names = ", ".join(level["name"] for level in levels)
    print(f"power_split: PASS ({names}; " + (f"{len(judged)} limits met)" if judged else "no limits given)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
