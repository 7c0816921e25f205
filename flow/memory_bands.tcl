# ----------------------------------------------------------------------------
# memory_bands.tcl    Lane memories and their pin bands by query
# ----------------------------------------------------------------------------

# Memories of one master, in the order of their instance names (memory 0
# first). The count must match the level's configuration.
proc lane_memories {block master count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count memories of $master, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Pin bands and back-to-back gaps of a memory column, given its
# orientations from north to south (R0 faces the pins down, MX up).
# Memories facing each other hold a band between them, and a memory facing
# the core edge has one in front of it.
proc column_layout {orients} {
  set bands 0
  set gaps  0
  set previous ""
  foreach orient $orients {
    if {$orient ni {R0 MX}} {
      error "memory orientation $orient is neither R0 nor MX"
    }
    if {$previous eq $orient} {
      error "memories in a row of $orient: a pin edge faces another memory's back"
    }
    if {$orient eq "MX"} { incr bands }
    if {$orient eq "R0" && $previous eq "MX"} { incr gaps }
    set previous $orient
  }
  if {$previous eq "R0"} { incr bands }
  return [list $bands $gaps]
}

# The memory's pins face down in R0 and up in MX
proc memory_faces_down {memory} {
  expr {[$memory getOrient] in {R0 MY}}
}

# Extent in y of the gap that a memory's pin edge faces: up to the next
# memory or to the core edge
proc memory_pin_gap {memory memories core} {
  set box [$memory getBBox]
  if {[memory_faces_down $memory]} {
    set low [$core yMin]
    foreach other $memories {
      set top [[$other getBBox] yMax]
      if {$top <= [$box yMin] && $top > $low} { set low $top }
    }
    return [list $low [$box yMin]]
  }
  set high [$core yMax]
  foreach other $memories {
    set bottom [[$other getBBox] yMin]
    if {$bottom >= [$box yMax] && $bottom < $high} { set high $bottom }
  }
  return [list [$box yMax] $high]
}

# Pin bands, lettered from north to south: memories whose pin edges face
# one gap share its band, and a memory with no partner has a band alone.
# Each entry is the band's memories and the gap's y extent.
proc memory_bands {memories core} {
  set gaps {}
  foreach memory $memories {
    lassign [memory_pin_gap $memory $memories $core] low high
    dict lappend gaps [list $low $high] $memory
  }
  set ordered [lsort -integer -decreasing -index 1 [dict keys $gaps]]
  set bands [dict create]
  set letter 65
  foreach gap $ordered {
    dict set bands [format %c $letter] [list [dict get $gaps $gap] {*}$gap]
    incr letter
  }
  return $bands
}
