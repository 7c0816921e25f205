# ----------------------------------------------------------------------------
# signoff_sessions.tcl    Design, cell kinds and SPEF annotation, one corner
# ----------------------------------------------------------------------------

# Sourced by scripts/signoff_sessions.py after the settings of the corner

foreach library $libraries { read_liberty $library }
read_db $database

set block [ord::get_db_block]
set rows  [open $rows_file w]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}
}

proc is_gate {inst} {
  regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Parasitics and annotation
# ----------------------------------------------------------------------------

proc read_parasitics {name} {
  global parasitics divider
  sta::set_path_divider $divider
  if {$name eq ""} {
    read_spef $parasitics
  } else {
    read_spef -name $name $parasitics
  }
  sta::set_path_divider /
}

proc clock_periods {mode} {
  global rows
  foreach clock [all_clocks] { puts $rows "clock $mode [get_name $clock] [get_property $clock period]" }
}

# Every unannotated driver is listed with the count of pins that it drives
proc annotation {mode name} {
  global rows parasitics
  if {$parasitics eq "estimate"} {
    puts $rows "annotation $mode estimate"
    return
  }
  sta::redirect_string_begin
  if {$name eq ""} {
    report_parasitic_annotation -report_unannotated
  } else {
    report_parasitic_annotation -name $name -report_unannotated
  }
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    set pin [string trim $line]
    if {$pin eq ""} continue
    if {[string match "Found *" $pin]} {
      puts $rows "annotation $mode $pin"
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    set loads 0
    if {$net ne ""} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    puts $rows "driver $mode $pin $loads"
  }
}
