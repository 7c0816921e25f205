# ----------------------------------------------------------------------------
# memory_hold.tcl    Memory input hold and band hold cells, one corner
# ----------------------------------------------------------------------------

# Run by scripts/memory_hold.py after the shared procedures, which read the
# design and open the rows file

source $bands_script

set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

proc is_hold_cell {inst} {
  set name [$inst getName]
  expr {[string match hold* $name] || [string match eco_hold* $name]
        || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# ----------------------------------------------------------------------------
# Memories and bands
# ----------------------------------------------------------------------------

set memories [lane_memories $block $macro $memory_count]
set bands [memory_bands $memories [$block getCoreArea]]
dict for {band entry} $bands {
  foreach memory [lindex $entry 0] { dict set band_of $memory $band }
  puts $rows "band $band [llength [lindex $entry 0]]"
}

# A band is the gap that its memories face, out to 20 um east of them
proc band_at {inst} {
  global bands dbu
  set box [$inst getBBox]
  dict for {band entry} $bands {
    lassign $entry members low high
    set east [expr {[tcl::mathfunc::max {*}[lmap memory $members { [$memory getBBox] xMax }]] + 20 * $dbu}]
    if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] <= $east} { return $band }
  }
  return outside
}

# ----------------------------------------------------------------------------
# Memory-side registers
# ----------------------------------------------------------------------------

# Registers that drive a memory input or take a memory output through
# repeaters and hold cells only
set memory_side [dict create]
foreach memory $memories {
  foreach pin [$memory getITerms] {
    if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL" || [[$pin getMTerm] getName] eq "A_CLK"} continue
    set upstream [expr {[$pin getIoType] eq "INPUT"}]
    set frontier [list [$pin getNet]]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $memory} continue
          if {$upstream && [$other getIoType] ne "OUTPUT"} continue
          if {!$upstream && [$other getIoType] ne "INPUT"} continue
          if {[is_register $inst]} {
            dict set memory_side [$inst getName] 1
          } elseif {[is_repeater $inst]} {
            foreach far [$inst getITerms] {
              if {$far eq $other || [$far getNet] eq "NULL" || [$far getSigType] ne "SIGNAL"} continue
              if {$upstream && [$far getIoType] eq "INPUT"} { lappend next [$far getNet] }
              if {!$upstream && [$far getIoType] eq "OUTPUT"} { lappend next [$far getNet] }
            }
          }
        }
      }
      set frontier $next
    }
  }
}

# ----------------------------------------------------------------------------
# Hold cells by the endpoints that they reach
# ----------------------------------------------------------------------------

# The fanout of the cell's output is followed through combinational cells to
# the first memory, register, clock gate or output port.
proc endpoint_kinds {cell} {
  global macro memory_side
  set frontier {}
  foreach pin [$cell getITerms] {
    if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} { lappend frontier [$pin getNet] }
  }
  set kinds [dict create]
  set visited [dict create]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} { dict set kinds port 1 }
      }
      foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT" || [$pin getSigType] ne "SIGNAL"} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $macro} {
          dict set kinds memory 1
        } elseif {[is_gate $inst]} {
          dict set kinds gate 1
        } elseif {[is_register $inst]} {
          dict set kinds [expr {[dict exists $memory_side [$inst getName]] ? "memory_side" : "register"}] 1
        } elseif {![[$inst getMaster] isBlock] && ![regexp {^sg13g2_antenna} $master]} {
          foreach far [$inst getITerms] {
            if {[$far getIoType] eq "OUTPUT" && [$far getNet] ne "NULL"} { lappend next [$far getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $kinds]
}

foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  set kinds [endpoint_kinds $inst]
  puts $rows [format "cell %s %s %s %s" [band_at $inst] [$inst getName] [[$inst getMaster] getName] \
    [expr {[llength $kinds] ? [join [lsort $kinds] ,] : "none"}]]
}

# ----------------------------------------------------------------------------
# Hold at every memory input
# ----------------------------------------------------------------------------

proc is_tied {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} { return [regexp {^sg13g2_tie} [[[$pin getInst] getMaster] getName]] }
  }
  return 0
}

proc memory_hold {mode} {
  global rows memories band_of
  foreach memory $memories {
    foreach pin [$memory getITerms] {
      if {[$pin getIoType] ne "INPUT" || [$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
      set name [[$pin getMTerm] getName]
      if {$name eq "A_CLK"} continue
      set sta_pin [get_pins [$memory getName]/$name]
      set path [find_timing_paths -to $sta_pin -path_delay min]
      if {[llength $path]} {
        set slack [get_property $path slack]
      } else {
        set slack "none [expr {[is_tied [$pin getNet]] ? "tied" : "driven"}]"
      }
      puts $rows [format "hold %s %s %s/%s %s" $mode [dict get $band_of $memory] [$memory getName] $name $slack]
    }
  }
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

# The constraints measure the built tree for their port budgets, as in
# sign-off, and the parasitics go first for that reason.
set ::clock_tree_built 1
read_parasitics ""
read_sdc $func_sdc
set_propagated_clock [all_clocks]
worst_slack -min

annotation func ""
clock_periods func
memory_hold func

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# Shift gets a scene of its own once func is done, because with both modes
# defined ahead of the constraints the shift SDC took over the func clock
# (OpenROAD 26Q2). The new mode replaces the default one. The sign-off SDC
# helper's record of referenced input delays belongs to the old mode and is
# cleared, or it would refuse every port delay of the new one.
read_parasitics shift
set_mode shift
define_scene shift -mode shift -liberty $libraries -spef shift
set ::clock_arrival::referenced {}
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
worst_slack -min

annotation shift shift
clock_periods shift
memory_hold shift

puts $rows "end"
close $rows
