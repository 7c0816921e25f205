#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_report.py    Clock latency, skew and clock-pin slew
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

ROOT  = Path(__file__).resolve().parent.parent
BANDS = ROOT / "flow" / "memory_bands.tcl"

# Lanes in every strip
LANE_COUNT = 4

# Project target for the slew at every clock pin, typical corner
SLEW_LIMIT_PS = 150.0
SLEW_CORNER   = "typ"

ARRIVAL_CORNERS  = ("slow", "fast")
REGISTER_CORNERS = ("slow", "typ", "fast")

KINDS = {
    "register": "register CLK",
    "port":     "port register CLK",
    "gate":     "clock gate CLK",
    "memory":   "memory A_CLK",
    "lane":     "lane clk",
    "other":    "other clock input",
}


# ----------------------------------------------------------------------------
# Session script
# ----------------------------------------------------------------------------

# One session a corner, so that every arrival and slew read from a pin belongs
# to that corner alone.
SESSION = r"""
source $bands_script

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

# Combinational cells: neither register, latch, clock gate nor macro
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL"
        && ![regexp {^sg13g2_(s?lgcp|dl[lh])} [$master getName]]}
}

proc output_nets {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Broken clock gate
# ----------------------------------------------------------------------------

# The gate's clock pin is taken off its tree net and put on the net of the clk
# port, before any parasitics are read or estimated.
if {$break_gate ne ""} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[is_gate $inst]} { lappend gates [list [string map {\\ {}} [$inst getName]] $inst] }
  }
  set gates [lsort -dictionary -index 0 $gates]
  set gate ""
  foreach entry $gates {
    if {$break_gate eq "first" || [lindex $entry 0] eq $break_gate} {
      set gate [lindex $entry 1]
      break
    }
  }
  if {$gate eq ""} { error "no clock gate $break_gate in $database" }
  set clock_pin [$gate findITerm CLK]
  set tree_net [$clock_pin getNet]
  set root_net [[$block findBTerm clk] getNet]
  $clock_pin disconnect
  $clock_pin connect $root_net
  puts $rows "break [$gate getName]/CLK [$tree_net getName] [$root_net getName]"
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Every input that a clock port reaches through repeaters and clock gates,
# with the kind of its cell. A clock on any other input is listed as other.
# Antenna diodes load the clock nets but have no clock pin.
proc clock_pins {} {
  global block clock_ports macro partition
  set frontier {}
  foreach name $clock_ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clock port $name" }
    lappend frontier [$port getNet]
  }
  set found {}
  set visited [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT"} continue
        set inst [$pin getInst]
        set name [[$pin getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_antenna} $master]} {
          continue
        } elseif {[is_gate $inst]} {
          lappend found [list [expr {$name eq "CLK" ? "gate" : "other"}] $inst $name]
          lappend next {*}[output_nets $inst]
        } elseif {[is_repeater $inst]} {
          lappend next {*}[output_nets $inst]
        } elseif {$master eq $macro} {
          lappend found [list [expr {$name eq "A_CLK" ? "memory" : "other"}] $inst $name]
        } elseif {$master eq $partition} {
          lappend found [list [expr {$name eq "clk" ? "lane" : "other"}] $inst $name]
        } elseif {$name in {CLK GATE GATE_N} && ![[$inst getMaster] isBlock]} {
          lappend found [list register $inst $name]
        } else {
          lappend found [list other $inst $name]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc emit_slews {mode} {
  global rows sinks
  foreach sink $sinks {
    lassign $sink kind inst name
    set pin [get_pins "[$inst getName]/$name"]
    puts $rows [format "slew %s %s %s %s %s/%s" $mode $kind \
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] [$inst getName] $name]
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The clock port behind a clock pin and the repeaters passed on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  set repeaters 0
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $repeaters] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      incr repeaters
      set net ""
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { set net [$pin getNet] }
      }
      if {$net eq ""} break
    } else {
      break
    }
  }
  return [list - $repeaters]
}

proc emit {kind group inst pin} {
  global rows
  lassign [clock_source [$inst findITerm $pin]] clock repeaters
  set sta_pin [get_pins "[$inst getName]/$pin"]
  puts $rows [format "arrival func %s %s %s %d %s %s %s" $kind $group $clock $repeaters \
    [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_min_rise] [$inst getName]]
}

proc emit_arrivals {} {
  global block macro partition sinks

  # Registers whose data pin an input port reaches, or whose output reaches
  # an output port, through combinational logic
  set data_pins {D SCD}
  set port_registers [dict create]
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} continue
    set direction [$port getIoType]
    set frontier [list [$port getNet]]
    set visited {}
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach pin [$net getITerms] {
          set inst [$pin getInst]
          set name [[$pin getMTerm] getName]
          if {$direction eq "INPUT" && [$pin isInputSignal]} {
            if {[is_register $inst]} {
              if {$name in $data_pins} { dict set port_registers input [$inst getName] $inst }
            } elseif {[is_logic $inst]} {
              foreach far [$inst getITerms] {
                if {[$far isOutputSignal] && [$far getNet] ne "NULL"} { lappend next [$far getNet] }
              }
            }
          } elseif {$direction eq "OUTPUT" && [$pin isOutputSignal]} {
            if {[is_register $inst]} {
              dict set port_registers output [$inst getName] $inst
            } elseif {[is_logic $inst]} {
              foreach far [$inst getITerms] {
                if {[$far isInputSignal] && [$far getNet] ne "NULL"} { lappend next [$far getNet] }
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  foreach direction {input output} {
    if {![dict exists $port_registers $direction]} continue
    dict for {name inst} [dict get $port_registers $direction] { emit port $direction $inst CLK }
  }

  # Memories and their band registers, as the clock tree stage found them
  global memory_count
  set memories {}
  set band_of [dict create]
  if {$memory_count > 0} {
    set memories [lane_memories $block $macro $memory_count]
    dict for {band entry} [memory_bands $memories [$block getCoreArea]] {
      foreach memory [lindex $entry 0] { dict set band_of $memory $band }
    }
  }
  foreach memory $memories {
    set band [dict get $band_of $memory]
    emit memory $band $memory A_CLK
    foreach pin [$memory getITerms] {
      if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL" || [[$pin getMTerm] getName] eq "A_CLK"} continue
      set frontier [list [list [$pin getNet] [$pin isInputSignal]]]
      for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach entry $frontier {
          lassign $entry net upstream
          foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $memory} continue
            if {$upstream && ![$other isOutputSignal]} continue
            if {!$upstream && ![$other isInputSignal]} continue
            if {[is_register $inst]} {
              dict set band_registers $band [$inst getName] $inst
            } elseif {[is_repeater $inst]} {
              foreach far [$inst getITerms] {
                if {$far eq $other || [$far getNet] eq "NULL" || [$far getSigType] ne "SIGNAL"} continue
                if {$upstream && [$far isInputSignal]} { lappend next [list [$far getNet] 1] }
                if {!$upstream && [$far isOutputSignal]} { lappend next [list [$far getNet] 0] }
              }
            }
          }
        }
        set frontier $next
      }
    }
  }
  if {[info exists band_registers]} {
    dict for {band members} $band_registers {
      dict for {name inst} $members { emit band $band $inst CLK }
    }
  }

  # Clock pins of the partitions
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} { emit lane [$inst getName] $inst clk }
  }

  # Every register of the level
  foreach sink $sinks {
    lassign $sink kind inst name
    if {$kind eq "register"} { emit register - $inst $name }
  }
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

# The constraints measure the built tree for their port budgets, as in
# sign-off, and the parasitics go first for that reason.
set ::clock_tree_built 1
if {$parasitics eq "estimate"} {
  source $rc_settings
} else {
  read_parasitics ""
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "estimate"} { estimate_parasitics -placement }
worst_slack -max

annotation func ""
clock_periods func
set sinks [clock_pins]
emit_arrivals
emit_slews func

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# Shift gets a scene of its own once func is done, because with both modes
# defined ahead of the constraints the shift SDC took over the func clock
# (OpenROAD 26Q2). The new mode replaces the default one. The sign-off SDC
# helper's record of referenced input delays belongs to the old mode and is
# cleared, or it would refuse every port delay of the new one.
if {$parasitics ne "estimate"} { read_parasitics shift }
set_mode shift
if {$parasitics eq "estimate"} {
  define_scene shift -mode shift -liberty $libraries
} else {
  define_scene shift -mode shift -liberty $libraries -spef shift
}
set ::clock_arrival::referenced {}
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "estimate"} { estimate_parasitics -placement }
worst_slack -max

annotation shift shift
clock_periods shift
emit_slews shift

puts $rows "end"
close $rows
"""


def run_corner(openroad, corner, level, arguments, work):
    cells, memory, _ = CORNERS[corner]
    libraries = [require_file(platform() / "lib" / cells, "cell Liberty")]
    if level["partition"]:
        libraries.append(require_file(Path(arguments.lane_views) / f"{level['partition']}_{corner}.lib", "lane view"))
    else:
        libraries.append(require_file(platform() / "lib" / f"{level['macro']}_{memory}.lib", "memory Liberty"))

    if arguments.estimate:
        parasitics = "estimate"
        divider = "/"
    else:
        parasitics = signoff_parasitics(arguments.signoff, corner)
        divider = spef_divider(parasitics)

    rows = work / f"{corner}.rows"
    rows.unlink(missing_ok=True)
    settings = {
        "libraries": " ".join(str(path.resolve()) for path in libraries),
        "database": require_file(arguments.odb, "database").resolve(),
        "func_sdc": arguments.mode_sdc["func"],
        "shift_sdc": arguments.mode_sdc["shift"],
        "parasitics": parasitics,
        "divider": divider,
        "rc_settings": platform() / "setRC.tcl",
        "rows_file": rows,
        "bands_script": require_file(BANDS, "memory band procedures"),
        "macro": level["macro"],
        "memory_count": level["memories"],
        "partition": level["partition"] or "",
        "clock_ports": " ".join(level["clocks"]),
        "break_gate": (arguments.gate or "first") if arguments.break_input == "gate" else "",
    }
    process, log = start_session(openroad, corner, settings, SESSION, work, "clock_report.py")
    return process, rows, log


# ----------------------------------------------------------------------------
# Session rows
# ----------------------------------------------------------------------------

ARRIVAL_RE  = re.compile(rf"^arrival func (port|memory|band|lane|register) (\S+) (\S+) (\d+) {NUMBER} {NUMBER} (\S+)$")
SLEW_RE     = re.compile(rf"^slew (func|shift) ({'|'.join(kind for kind in KINDS if kind != 'port')}) "
                         rf"{NUMBER} {NUMBER} (\S+)$")
ESTIMATE_RE = re.compile(r"^annotation (func|shift) estimate$")
BREAK_RE    = re.compile(r"^break (\S+) (\S+) (\S+)$")


def read_rows(path, log, estimate):
    result = {"arrivals": [], "slews": [], "estimated": set(), "break": None, **annotation_result()}
    for number, line in enumerate(session_rows(path, log), 1):
        if match := ARRIVAL_RE.match(line):
            kind, group, clock, repeaters, late, early, name = match.groups()
            result["arrivals"].append({"kind": kind, "group": group, "clock": clock, "repeaters": int(repeaters),
                                       "late": float(late), "early": float(early), "name": clean(name)})
        elif match := SLEW_RE.match(line):
            mode, kind, rise, fall, pin = match.groups()
            result["slews"].append({"mode": mode, "kind": kind, "slew": 1000 * max(float(rise), float(fall)),
                                    "pin": clean(pin)})
        elif match := ESTIMATE_RE.match(line):
            result["estimated"].add(match.group(1))
        elif match := BREAK_RE.match(line):
            result["break"] = tuple(clean(field) for field in match.groups())
        elif not read_annotation(result, line):
            fail(f"{path}:{number}: unparsed line: {line}")

    for mode in MODES:
        if estimate:
            if mode not in result["estimated"]:
                fail(f"the session did not estimate parasitics in {mode}, see {log}")
            continue
        check_counts(result, mode, path, log)
    return result


# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

def view_insertion(path):
    """min_clock_tree_path and max_clock_tree_path of the clk pin, rise and
    fall, in ns."""
    text = require_file(path, "lane view").read_text()
    pin = re.search(r'\bpin\s*\(\s*"?clk"?\s*\)\s*\{', text)
    if not pin:
        fail(f"{path} has no clk pin")
    depth = 0
    for index in range(pin.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    body = text[pin.end():index]
    found = {}
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*(?=timing|\Z)", body, re.S):
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing.group(1))
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        for edge in ("rise", "fall"):
            value = re.search(rf"cell_{edge}\s*\(\s*scalar\s*\)\s*\{{\s*values\s*\(\s*\"([-\d.eE+]+)\"\s*\)", timing.group(1))
            if not value:
                fail(f"{path}: {kind.group(1)} of clk has no scalar cell_{edge}")
            found[(kind.group(1), edge)] = float(value.group(1))
    if len(found) != 4:
        fail(f"{path}: clk lacks min_clock_tree_path or max_clock_tree_path")
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def spread(values):
    return sum(values) / len(values), min(values), max(values), max(values) - min(values)


def mean(values):
    return sum(values) / len(values)


def arrivals(result, kind, group=None, clock=None):
    """Arrival rows of a kind, each pin once."""
    found = {}
    for row in result["arrivals"]:
        if row["kind"] == kind and group in (None, row["group"]) and clock in (None, row["clock"]):
            found[row["name"]] = row
    return list(found.values())


def port_registers(result, clock, direction=None):
    return [row["late"] for row in arrivals(result, "port", direction, clock)]


def slews_by_kind(result):
    """Worst slew of each pin over the modes, by kind; port registers are
    registers too and are listed in both."""
    ports = {row["name"] for row in arrivals(result, "port")}
    found = {}
    for row in result["slews"]:
        kinds = [row["kind"]]
        if row["kind"] == "register" and row["pin"].rsplit("/", 1)[0] in ports:
            kinds.append("port")
        for kind in kinds:
            pins = found.setdefault(kind, {})
            if row["pin"] not in pins or row["slew"] > pins[row["pin"]][0]:
                pins[row["pin"]] = (row["slew"], row["mode"])
    return found


def slew_section(corners):
    typical = slews_by_kind(corners[SLEW_CORNER])
    lines = [f"Clock pin slew at {SLEW_CORNER}, worst of rise and fall over modes {' and '.join(MODES)} (ps)"]
    table = "  {:<20} {:>6} {:>8} {:>7}  {:<6} {}"
    lines.append(table.format("kind", "pins", "worst", f">{SLEW_LIMIT_PS:.0f}", "mode", "worst pin"))
    for kind, label in KINDS.items():
        pins = typical.get(kind)
        if not pins:
            continue
        worst_pin, (worst, mode) = max(pins.items(), key=lambda item: item[1][0])
        above = sum(1 for slew, _ in pins.values() if slew > SLEW_LIMIT_PS)
        lines.append(table.format(label, len(pins), f"{worst:.1f}", above, mode, worst_pin))
    lines.append("")

    lines.append("Worst clock pin slew by kind at every corner (ps)")
    table = "  {:<20}" + " {:>8}" * len(corners)
    lines.append(table.format("kind", *corners))
    by_corner = {corner: slews_by_kind(result) for corner, result in corners.items()}
    for kind, label in KINDS.items():
        if kind not in by_corner[SLEW_CORNER]:
            continue
        lines.append(table.format(label, *(f"{max(slew for slew, _ in by_corner[corner][kind].values()):.1f}"
                                           for corner in corners)))
    lines.append("")
    return lines


def arrival_section(level, corners, views):
    lines = ["Port registers by direction, late rise arrival at the clock pin (ns)"]
    table = "  {:<18} {:<6} {:>6} {:>8} {:>8} {:>8} {:>8}"
    lines.append(table.format("group", "corner", "count", "mean", "min", "max", "skew"))
    for corner, result in corners.items():
        for clock in level["clocks"]:
            for direction in ("input", "output"):
                late = port_registers(result, clock, direction)
                if late:
                    lines.append(table.format(f"{direction} {clock}", corner, len(late),
                                              *(f"{value:.3f}" for value in spread(late))))
    lines.append("")

    if not level["partition"]:
        lines += lane_sections(corners, views)
    else:
        lines.append("Lane clock pins, late rise arrival and offset from the mean of the clk port registers (ns)")
        lane_table = "  {:<10} {:<6} {:>8} {:>8}"
        lines.append(lane_table.format("lane", "corner", "arrival", "offset"))
        for corner, result in corners.items():
            centre = mean(port_registers(result, "clk"))
            for row in arrivals(result, "lane"):
                lines.append(lane_table.format(row["name"], corner, f"{row['late']:.3f}",
                                               f"{row['late'] - centre:+.3f}"))
        for corner, result in corners.items():
            pins = [row["late"] for row in arrivals(result, "lane")]
            lines.append(f"  spread between the lane pins at {corner}: {max(pins) - min(pins):.3f}")
        lines.append("")
    return lines


def lane_sections(corners, views):
    lines = ["Clock arrival at every register and at the port registers (ns)"]
    table = "  {:<16} {:<6} {:>6} {:>10} {:>10} {:>10} {:>11} {:>8}"
    lines.append(table.format("group", "corner", "count", "mean late", "min late", "max late", "mean early",
                              "offset"))
    for corner in REGISTER_CORNERS:
        result = corners[corner]
        every = arrivals(result, "register")
        ports = arrivals(result, "port")
        centre = mean([row["late"] for row in every])
        for label, rows in (("every register", every), ("port registers", ports)):
            late = [row["late"] for row in rows]
            lines.append(table.format(label, corner, len(rows), f"{mean(late):.3f}", f"{min(late):.3f}",
                                      f"{max(late):.3f}", f"{mean([row['early'] for row in rows]):.3f}",
                                      f"{mean(late) - centre:+.3f}"))
    lines.append("  offset: mean late arrival less that of every register")
    lines.append("")

    lines.append("Insertion delay of the clk pin in the lane's timing views (ns)")
    table = "  {:<6} {:>10} {:>10} {:>10} {:>10}  {}"
    lines.append(table.format("view", "min rise", "min fall", "max rise", "max fall", "file"))
    for corner, (path, values) in views.items():
        lines.append(table.format(corner, *(f"{values[(kind, edge)]:.3f}"
                                            for kind in ("min_clock_tree_path", "max_clock_tree_path")
                                            for edge in ("rise", "fall")), path))
    lines.append("  min and max are the view's min_clock_tree_path and max_clock_tree_path")
    lines.append("")

    lines.append("Memory clock advance against the band registers, late rise arrival (ns)")
    memory_table = "  {:<36} {:<6} {:>8} {:>10} {:>8}"
    lines.append(memory_table.format("memory", "corner", "A_CLK", "band mean", "advance"))
    for corner in ARRIVAL_CORNERS:
        result = corners[corner]
        for row in arrivals(result, "memory"):
            band = mean([other["late"] for other in arrivals(result, "band", row["group"])])
            lines.append(memory_table.format(row["name"].replace(".u_sram.u_sram", ""), corner,
                                             f"{row['late']:.3f}", f"{band:.3f}", f"{band - row['late']:.3f}"))
    lines.append("")

    lines.append("Band clock advance, band register mean less memory A_CLK mean, late rise arrival (ns)")
    band_table = "  {:<6} {:<6} {:>10} {:>10} {:>10} {:>8}"
    lines.append(band_table.format("band", "corner", "registers", "reg mean", "A_CLK mean", "advance"))
    advance = {}
    for corner in ARRIVAL_CORNERS:
        result = corners[corner]
        for band in sorted({row["group"] for row in arrivals(result, "memory")}):
            registers = [row["late"] for row in arrivals(result, "band", band)]
            clocks = [row["late"] for row in arrivals(result, "memory", band)]
            advance[(band, corner)] = mean(registers) - mean(clocks)
            lines.append(band_table.format(band, corner, len(registers), f"{mean(registers):.3f}",
                                           f"{mean(clocks):.3f}", f"{advance[(band, corner)]:.3f}"))
    bands = sorted({band for band, _ in advance})
    for band in bands[1:]:
        lines.append(f"  band {bands[0]} less band {band} at slow: "
                     f"{advance[(bands[0], 'slow')] - advance[(band, 'slow')]:+.3f}")
    lines.append("")
    return lines


def summary(level, corners):
    lines = [f"Clock insertion delay and skew at the port registers of {level['name']} (ns)"]
    table = "  {:<12} {:<8} {:<6} {:>9} {:>8} {:>8} {:>8} {:>8}"
    lines.append(table.format("level", "clock", "corner", "registers", "min", "mean", "max", "skew"))
    for clock in level["clocks"]:
        for corner, result in corners.items():
            late = port_registers(result, clock)
            centre, low, high, skew = spread(late)
            lines.append(table.format(level["name"], clock, corner, len(late),
                                      *(f"{value:.3f}" for value in (low, centre, high, skew))))
    return lines


def pin_listing(level, corners):
    typical = corners[SLEW_CORNER]
    modes = {}
    for row in typical["slews"]:
        modes.setdefault((row["kind"], row["pin"]), {})[row["mode"]] = row["slew"]
    ports = {row["name"] for row in arrivals(typical, "port")}
    lines = [f"Clock pins of {level} at {SLEW_CORNER}, worst of rise and fall (ps)",
             "Generated by scripts/clock_report.py", ""]
    labels = {"register": "register", "gate": "clock gate", "memory": "memory", "lane": "lane", "other": "other"}
    table = "{:<14} {:>8} {:>8}  {}"
    lines.append(table.format("kind", *MODES, "pin"))
    order = sorted(modes.items(), key=lambda item: (list(KINDS).index(item[0][0]), -max(item[1].values())))
    for (kind, pin), values in order:
        label = "port register" if kind == "register" and pin.rsplit("/", 1)[0] in ports else labels[kind]
        lines.append(table.format(label, *(f"{values[mode]:.1f}" if mode in values else "-" for mode in MODES), pin))
    return lines


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def judge(level, corners, estimate):
    for corner, result in corners.items():
        for mode in MODES:
            check_clocks(result, corner, mode, level["clocks"])
        if not estimate:
            for mode in MODES:
                check_annotated(result, corner, mode)
        ports = arrivals(result, "port")
        for direction in ("input", "output"):
            if not any(row["group"] == direction for row in ports):
                fail(f"no {direction} port register found at the {corner} corner")
        strays = [row["name"] for row in ports if row["clock"] == "-"]
        if strays:
            fail(f"{len(strays)} port registers reach no clock port (first {strays[0]})")
        found = sorted({row["clock"] for row in ports})
        missing = [clock for clock in level["clocks"] if clock not in found]
        if missing:
            fail(f"no port register of {', '.join(missing)} at the {corner} corner")
        unknown = [clock for clock in found if clock not in level["clocks"]]
        if unknown:
            fail(f"port registers of an unexpected clock {', '.join(unknown)}")
        for clock in found:
            if not any(row["repeaters"] for row in ports if row["clock"] == clock):
                fail(f"{clock} reaches its port registers without a clock buffer: no clock tree (ideal clock)")
        if not arrivals(result, "register"):
            fail(f"no register clock pin found at the {corner} corner")
        if not level["partition"]:
            memories = arrivals(result, "memory")
            if len(memories) != level["memories"]:
                fail(f"{len(memories)} memory clock pins found, {level['memories']} expected")
            for band in sorted({row["group"] for row in memories}):
                if not arrivals(result, "band", band):
                    fail(f"no band register found for band {band}")
        elif len(arrivals(result, "lane")) != LANE_COUNT:
            fail(f"{LANE_COUNT} lane clock pins expected at the top")
        for mode in MODES:
            kinds = {row["kind"] for row in result["slews"] if row["mode"] == mode}
            expected = {"register", "lane"} if level["partition"] else {"register", "memory"}
            if not expected <= kinds:
                fail(f"no clock pin slew of {', '.join(sorted(expected - kinds))} at the {corner} corner in {mode}")


def judge_slew(corners):
    above = [(row["slew"], row["kind"], row["pin"], row["mode"]) for row in corners[SLEW_CORNER]["slews"]
             if row["slew"] > SLEW_LIMIT_PS]
    if above:
        pins = {pin for _, _, pin, _ in above}
        slew, kind, pin, mode = max(above, key=lambda entry: entry[0])
        fail(f"clock pin slew above {SLEW_LIMIT_PS:.0f} ps at {SLEW_CORNER} on {len(pins)} pin{'s' * (len(pins) != 1)}, "
             f"worst {slew:.1f} ps at {KINDS[kind]} {pin} in {mode}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock latency, skew and clock-pin slew of a routed level.")
    parser.add_argument("--level", required=True, help="the level's design name")
    parser.add_argument("--settings", nargs="+", required=True, help="the level's flow settings")
    parser.add_argument("--signoff-config", help="the level's sign-off configuration, which gives its design "
                        "description and mode SDCs (default: ROOT/signoff/LEVEL.toml)")
    parser.add_argument("--root", default=str(ROOT),
                        help="tree whose build and constraints are read (default: this checkout)")
    parser.add_argument("--odb", help="routed database (default: the level's ECO result)")
    parser.add_argument("--signoff", help="sign-off output folder (default: ROOT/build/signoff/LEVEL)")
    parser.add_argument("--constraints", help="folder of the mode SDCs (default: ROOT/constraints)")
    parser.add_argument("--lane-views", help="folder of the lane's timing views "
                        "(default: ROOT/build/LANE/final_views)")
    parser.add_argument("--estimate", action="store_true",
                        help="placement estimates in place of the sign-off SPEF")
    parser.add_argument("--break", dest="break_input", choices=["gate"],
                        help="put the clock pin of a clock gate on the clk port's net (needs --estimate)")
    parser.add_argument("--gate", help="clock gate to break (default: the first by name)")
    parser.add_argument("--work", help="work folder (default build/clock/LEVEL in this checkout)")
    arguments = parser.parse_args()

    name = arguments.level
    root = tree_defaults(arguments, name)
    work = Path(arguments.work or ROOT / "build" / "clock" / name).resolve()
    out = work / f"clock_{name}.txt"
    listing = work / f"clock_pins_{name}.txt"
    sessions = {}
    try:
        if arguments.break_input and not arguments.estimate:
            fail("--break gate needs --estimate: the sign-off SPEF has no route for the moved clock pin")
        if arguments.gate and not arguments.break_input:
            fail("--gate is only used with --break gate")
        openroad = require_openroad()
        level = level_setup(arguments, root)
        lane = level["partition"] or name
        arguments.lane_views = arguments.lane_views or str(root / "build" / lane / "final_views")
        views = {}
        if not level["partition"]:
            for corner in CORNERS:
                path = Path(arguments.lane_views) / f"{lane}_{corner}.lib"
                views[corner] = (path, view_insertion(path))
        work.mkdir(parents=True, exist_ok=True)
        out.unlink(missing_ok=True)
        listing.unlink(missing_ok=True)

        sessions = {corner: run_corner(openroad, corner, level, arguments, work) for corner in CORNERS}
        corners = {}
        for corner, (process, rows, log) in sessions.items():
            finish_session(corner, process, log)
            corners[corner] = read_rows(rows, log, arguments.estimate)
            if arguments.break_input and not corners[corner]["break"]:
                fail(f"the {corner} session did not break a clock gate, see {log}")

        judge(level, corners, arguments.estimate)
        parasitics = "placement estimate" if arguments.estimate else parasitics_pattern(arguments.signoff)
        lines = report_header(f"Clock report of {name}", arguments, parasitics, corners[SLEW_CORNER]["periods"],
                              "clock_report.py", (" (arrivals and slew)", " (slew)"))
        if corners[SLEW_CORNER]["break"]:
            pin, tree, root_net = corners[SLEW_CORNER]["break"]
            lines.append(f"Broken on purpose: {pin} moved from net {tree} to net {root_net}")
        if not arguments.estimate:
            lines.append("Drivers without loads, left unannotated: " + ", ".join(
                f"{result['floating']['func']} at {corner}" for corner, result in corners.items()))
        lines.append(f"Every clock pin at {SLEW_CORNER} is listed in {listing}")
        lines.append("")
        lines += slew_section(corners) + arrival_section(level, corners, views) + summary(level, corners)
        lines.append("")
        out.write_text("\n".join(lines))
        listing.write_text("\n".join(pin_listing(name, corners)) + "\n")
        print("\n".join(lines))
        if corners[SLEW_CORNER]["break"]:
            print(f"break: {corners[SLEW_CORNER]['break'][0]} on net {corners[SLEW_CORNER]['break'][2]}")
        judge_slew(corners)
    except (CheckError, LevelError, OSError) as error:
        print(f"clock_report: FAIL ({error})")
        return 1
    finally:
        stop_sessions(sessions)

    print(f"clock_report: PASS ({name}, report in {out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
