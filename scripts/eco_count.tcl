# ============================================================================
# eco_count.tcl : cells changed by an ECO, and frozen layout
# ============================================================================

foreach name {ECO_START ECO_RESULT} {
  if {![info exists ::env($name)]} {
    error "eco_count.tcl: $name is not set"
  }
}
set cell_limit 400
if {[info exists ::env(ECO_LIMIT)]} {
  set cell_limit $::env(ECO_LIMIT)
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

proc load_block {file} {
  if {![file exists $file]} {
    error "eco_count.tcl: $file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# Fillers are taken out before an ECO and put back after routing
proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Cells: master, place, orientation and whether it is a macro
proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} {
      continue
    }
    dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$master isBlock]]
  }
  return $table
}

# Pin shapes of every port
proc pin_table {block} {
  set table {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set table [$bterm getName] [lsort $shapes]
  }
  return $table
}

# Shapes of the supply nets
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Clock tree: every cell that drives a clock net, and the pins of each
# clock net
proc clock_tree {block} {
  set cells {}
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      }
    }
    dict set sinks [$net getName] [lsort $pins]
  }
  return [list $cells $sinks]
}

set start  [load_block $::env(ECO_START)]
set result [load_block $::env(ECO_RESULT)]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set cells_before [cell_table $start]
set cells_after  [cell_table $result]
set added {}
set removed {}
set moved {}
set displaced {}
set macros_changed {}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    if {[lindex $entry end]} {
      lappend macros_changed $name
    }
  } elseif {[dict get $cells_before $name] ne $entry} {
    lappend moved $name
    if {[lrange [dict get $cells_before $name] 1 3] ne [lrange $entry 1 3]} {
      lappend displaced $name
    }
    if {[lindex $entry end] || [lindex [dict get $cells_before $name] end]} {
      lappend macros_changed $name
    }
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
    if {[lindex $entry end]} {
      lappend macros_changed $name
    }
  }
}

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

set pins_before [pin_table $start]
set pins_after  [pin_table $result]
set pins_changed {}
foreach name [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
  if {![dict exists $pins_before $name] || ![dict exists $pins_after $name] ||
      [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    lappend pins_changed $name
  }
}

set grid_before [grid_shapes $start]
set grid_after  [grid_shapes $result]
set grid_changed [expr {$grid_before ne $grid_after}]

lassign [clock_tree $start]  clock_cells_before clock_sinks_before
lassign [clock_tree $result] clock_cells_after  clock_sinks_after
set clock_changed {}
foreach name [lsort -unique [concat [dict keys $clock_cells_before] [dict keys $clock_cells_after]]] {
  if {![dict exists $clock_cells_before $name] || ![dict exists $clock_cells_after $name] ||
      [dict get $clock_cells_before $name] ne [dict get $clock_cells_after $name]} {
    lappend clock_changed $name
  }
}
foreach name [lsort -unique [concat [dict keys $clock_sinks_before] [dict keys $clock_sinks_after]]] {
  if {![dict exists $clock_sinks_before $name] || ![dict exists $clock_sinks_after $name] ||
      [dict get $clock_sinks_before $name] ne [dict get $clock_sinks_after $name]} {
    lappend clock_changed net:$name
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-24s %10s" figure value]
puts [format "%-24s %10d" cells_added [llength $added]]
puts [format "%-24s %10d" cells_removed [llength $removed]]
puts [format "%-24s %10d" cells_moved [llength $moved]]
puts [format "%-24s %10d" cells_displaced [llength $displaced]]
puts [format "%-24s %10d" macros_changed [llength $macros_changed]]
puts [format "%-24s %10d" pins_changed [llength $pins_changed]]
puts [format "%-24s %10d" grid_shapes_before [llength $grid_before]]
puts [format "%-24s %10d" grid_shapes_after [llength $grid_after]]
puts [format "%-24s %10d" clock_tree_changes [llength $clock_changed]]
puts [format "%-24s %10d" cell_limit $cell_limit]

set failures {}
set changed_count [expr {[llength $added] + [llength $moved]}]
if {$changed_count > $cell_limit} {
  lappend failures "$changed_count cells added, moved or resized, more than $cell_limit"
}
if {$cell_limit == 0 && [llength $removed]} {
  lappend failures "[llength $removed] cells removed from a metal-only change: [lrange $removed 0 9]"
}
if {[llength $macros_changed]} {
  lappend failures "macros changed: [lrange $macros_changed 0 9]"
}
if {[llength $pins_changed]} {
  lappend failures "pins changed: [lrange $pins_changed 0 9]"
}
if {$grid_changed} {
  lappend failures "power grid shapes changed"
}
if {[llength $clock_changed]} {
  lappend failures "clock tree changed: [lrange $clock_changed 0 9]"
}
# Removed cells and cells in a new place, for the except list of the
# sign-off's frozen placement, which takes a resized cell in its old place
# as unchanged
if {[info exists ::env(ECO_EXCEPT)]} {
  set names [lsort [lmap name [concat $removed $displaced] {string map {\\ {}} $name}]]
  set channel [open $::env(ECO_EXCEPT) w]
  puts $channel "# Generated by scripts/eco_count.tcl from the ECO's start and final databases"
  puts $channel "\[frozen\]"
  puts $channel "except = \["
  foreach name $names {
    puts $channel "  \"$name\","
  }
  puts $channel "\]"
  puts $channel "reason = \"Cells that the ECO removed (revision A's logic for the changed endpoints, which drives nothing after the patch) or that its legalisation moved\""
  close $channel
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "eco_count.tcl: [llength $failures] checks failed"
}
puts "PASS eco_count"
