# ============================================================================
# revb_route.tcl : detailed routing of revision B's changed nets
# ============================================================================

source flow/scripts/setup.tcl
source flow/settings_route.tcl
set_thread_count $route_threads
set revb_build build/revb/flow

# Three passes, each in a session of its own: the held pass routes the
# changed nets with every other net held, the near pass reroutes the nets
# at any marker left against the held wiring with the rest still held,
# and the free pass, only if markers remain, lets every net move. A
# second detailed_route in one session stops on the held nets' guides
# (DRT-0218).
if {![info exists ::env(REVB_ROUTE_PASS)] || $::env(REVB_ROUTE_PASS) ni {held near free}} {
  error "revb_route.tcl: REVB_ROUTE_PASS must be held, near or free"
}
set route_pass $::env(REVB_ROUTE_PASS)
load_stage [dict get [list held $revb_build/9_revb_placed.odb near $revb_build/9_eco_held.odb \
                           free $revb_build/9_eco_near.odb] $route_pass]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_routing_layers -clock  $clock_min_layer-$max_signal_layer
file mkdir $revb_build/reports

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc marker_count {file_name} {
  if {![file exists $file_name]} {
    error "revb_route.tcl: the router wrote no marker report $file_name"
  }
  set channel [open $file_name]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Nets and boxes of the router's markers, in database units
proc read_markers {file_name} {
  global dbu
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set nets {}
  set boxes {}
  foreach entry [lrange [split [string map {"violation type" \x01} $text] \x01] 1 end] {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $entry -> x1 y1 x2 y2]} {
      error "revb_route.tcl: a marker in $file_name has no box: $entry"
    }
    lappend boxes [list * {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    foreach {-> name} [regexp -all -inline {net:(\S+)} $entry] {
      dict set nets $name 1
    }
  }
  return [list [dict keys $nets] $boxes]
}

# The CTS rules are taken off for the route and put back afterwards, as in
# revision A's repair stage, because the router reads the tapered clock
# wires back as spacing markers at every clock pin
proc clear_clock_rules {} {
  global block
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  return $rules
}

# Boxes in buckets of 2 um, so that each shape is tested against the
# boxes near it only
proc index_boxes {boxes} {
  global dbu box_index bucket
  array unset box_index
  set bucket [expr {2 * $dbu}]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
      for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
        lappend box_index($layer,$i,$j) [lrange $box 1 end]
      }
    }
  }
}

# A box on a layer, or on any layer where the layer is *
proc box_hit {layer box} {
  global box_index bucket
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
    for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
      set others {}
      foreach key [list $layer,$i,$j *,$i,$j] {
        if {[info exists box_index($key)]} {
          lappend others {*}$box_index($key)
        }
      }
      foreach other $others {
        if {$x1 <= [lindex $other 2] && $x2 >= [lindex $other 0] &&
            $y1 <= [lindex $other 3] && $y2 >= [lindex $other 1]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Wire shapes of the named nets on the signal layers, grown by a halo, in
# database units. Pin shapes on M1 are left out, since cell pins stand
# closer than any halo and no signal wire runs there.
proc wire_boxes {names halo} {
  global block min_signal_layer
  set min_level [[[ord::get_db_tech] findLayer $min_signal_layer] getRoutingLevel]
  set boxes {}
  set path_itr   [odb::new_dbWirePathItr]
  set path       [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            if {[$layer getRoutingLevel] < $min_level} {
              continue
            }
            lappend boxes [list [$layer getName] \
              [expr {[$point getX] - $halo}] [expr {[$point getY] - $halo}] \
              [expr {[$point getX] + $halo}] [expr {[$point getY] + $halo}]]
          }
        } elseif {[[$shape getTechLayer] getRoutingLevel] >= $min_level} {
          lappend boxes [list [[$shape getTechLayer] getName] \
            [expr {[$shape xMin] - $halo}] [expr {[$shape yMin] - $halo}] \
            [expr {[$shape xMax] + $halo}] [expr {[$shape yMax] + $halo}]]
        }
      }
    }
  }
  return $boxes
}

# Every routed net but the released ones is held as special wiring of the
# same shapes, and gets its own wire back afterwards. The router otherwise
# moves neighbouring wires and clock trunks (run 23: 444 nets rerouted for
# 433 touched, and the clock root 5 ps later). A signal net with a shape
# in one of the boxes is released too.
proc hold_nets {released boxes} {
  global block held_shapes
  index_boxes $boxes
  set held {}
  set held_shapes 0
  set path_itr   [odb::new_dbWirePathItr]
  set path       [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $released [$net getName]]} {
      continue
    }
    set shapes {}
    set in_box 0
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list via $via [$point getX] [$point getY]]
          set box [list [$point getX] [$point getY] [$point getX] [$point getY]]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          lappend shapes [list box [$shape getTechLayer] {*}$box]
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {!$in_box && [$net getSigType] ne "CLOCK"} {
          foreach layer $layers {
            if {[box_hit $layer $box]} {
              set in_box 1
            }
          }
        }
      }
    }
    if {$in_box} {
      dict set released [$net getName] 1
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
      } else {
        odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
      }
      incr held_shapes
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire $swire
  }
  return [list $held $released]
}

proc release_nets {held} {
  foreach {net wire swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# Revision A's pin access catalog is dropped, so that the router finds the
# access points again around the held wiring. With the old catalog it
# stopped on writing its result (signal 11 in dbITerm::setAccessPoint).
proc drop_pin_access {} {
  global block
  set masters {}
  set access_slots 0
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    set access_slots [expr {max($access_slots, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $access_slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  puts "revb_route.tcl: pin access catalog of $access_slots slots dropped"
}

proc write_lines {file_name lines} {
  set channel [open $file_name w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

proc read_lines {file_name} {
  set channel [open $file_name]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

# ----------------------------------------------------------------------------
# Held pass
# ----------------------------------------------------------------------------

# Only the nets that the change touched lack wires, so the router's first
# passes route them alone. A pin without an access point (DRT-1231) stops
# the router; no cell moves in this change, so the stage stops with it.
if {$route_pass eq "held"} {
  read_guides $revb_build/9_revb_placed.guide
  set clock_rules [clear_clock_rules]
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  write_lines $revb_build/reports/9_eco_unrouted.txt $unrouted
  puts "revb_route.tcl: [llength $unrouted] nets without wires, [expr {[llength $clock_rules] / 2}] nets routed without their CTS rule"

  lassign [hold_nets {} {}] held_nets
  puts "revb_route.tcl: [expr {[llength $held_nets] / 3}] routed nets held, $held_shapes shapes"
  drop_pin_access

  set route_start [clock seconds]
  detailed_route \
    -output_drc      $revb_build/reports/9_eco_held_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  set held_markers [marker_count $revb_build/reports/9_eco_held_drc.rpt]

  release_nets $held_nets
  foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
  }
  write_db $revb_build/9_eco_held.odb
  write_lines $revb_build/reports/9_eco_held.rpt [list \
    [format "%-28s %12d" nets_without_wires [llength $unrouted]] \
    [format "%-28s %12d" nets_held [expr {[llength $held_nets] / 3}]] \
    [format "%-28s %12d" held_pass_markers $held_markers] \
    [format "%-28s %12d" held_pass_seconds [expr {[clock seconds] - $route_start}]]]
  exit
}

# ----------------------------------------------------------------------------
# Near pass
# ----------------------------------------------------------------------------

# The held pass checks the changed nets against the held wiring with the
# spacing rules of special wiring only, so the deck found corner-to-corner
# and spacing errors there that the router had not (run 25: 22 on M2 to
# M4). The near pass therefore routes the changed nets again with every
# signal net that has a shape within the halo of their wires or in the box
# of a held-pass marker left free as well, so that the router checks them
# as ordinary wires, and with every other net and the clock nets held.
# The nets that a held-pass marker names must move, so the route goal
# bounds the rerouted nets by the changed nets and these, which it lists.
# A free neighbour that moves counts against the goal.
set near_halo 0.045
if {$route_pass eq "near"} {
  set held_markers [marker_count $revb_build/reports/9_eco_held_drc.rpt]
  set unrouted [read_lines $revb_build/reports/9_eco_unrouted.txt]
  set released {}
  set route_start [clock seconds]
  lassign [read_markers $revb_build/reports/9_eco_held_drc.rpt] marker_nets marker_boxes
  foreach name [concat $unrouted $marker_nets] {
    dict set released $name 1
  }
  set near_boxes [concat $marker_boxes [wire_boxes $unrouted [expr {round($near_halo * $dbu)}]]]
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $revb_build/9_revb_placed.guide
  set clock_rules [clear_clock_rules]
  lassign [hold_nets $released $near_boxes] held_nets released
  puts "revb_route.tcl: [expr {[llength $held_nets] / 3}] routed nets held, $held_shapes shapes,\
    [dict size $released] nets free, $held_markers held-pass markers"
  drop_pin_access
  detailed_route \
    -output_drc      $revb_build/reports/9_eco_near_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  release_nets $held_nets
  foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
  }
  set neighbours [lmap name $marker_nets {expr {$name in $unrouted ? [continue] : $name}}]
  write_lines $revb_build/reports/9_eco_near_nets.txt $neighbours
  write_lines $revb_build/reports/9_eco_near_free.txt [dict keys $released]
  write_db $revb_build/9_eco_near.odb

  # The changed nets' bound comes from the ECO stage's own goal
  set channel [open $revb_build/revb_goal.toml]
  set goal_text [read $channel]
  close $channel
  if {![regexp {max\s*=\s*(\d+)} $goal_text -> touched]} {
    error "revb_route.tcl: no bound in $revb_build/revb_goal.toml"
  }
  write_lines $revb_build/revb_route_goal.toml [list \
    "# Written by flow/scripts/revb_route.tcl: nets whose pins the change touched" \
    "# ($touched) and the nets named by the held pass's markers ([llength $neighbours]," \
    "# listed in reports/9_eco_near_nets.txt)" \
    "\[\[goal\]\]" \
    "figure = \"eco_nets_rerouted\"" \
    "value  = \"nets_rerouted\"" \
    "max    = [expr {$touched + [llength $neighbours]}]"]
  write_lines $revb_build/reports/9_eco_near.rpt [list \
    [format "%-28s %12d" near_pass_free_nets [dict size $released]] \
    [format "%-28s %12d" near_pass_marker_nets [llength $neighbours]] \
    [format "%-28s %12d" near_pass_markers [marker_count $revb_build/reports/9_eco_near_drc.rpt]] \
    [format "%-28s %12d" near_pass_seconds [expr {[clock seconds] - $route_start}]]]
  exit
}

# ----------------------------------------------------------------------------
# Free pass
# ----------------------------------------------------------------------------

# The free pass runs with every net an ordinary wire, starting from the
# complete routing, because the router checks held wiring with the rules
# of special wiring only. After the near pass alone the sign-off's
# routing check still found 69 corner-spacing and end-of-line errors
# between freed and held nets (run 25, attempt 5), and after attempt 3's
# free pass it found none. The route goal counts every net that moved.
set route_start [clock seconds]
set near_markers [marker_count $revb_build/reports/9_eco_near_drc.rpt]
set second_pass 1
if {$second_pass} {
  set clock_rules [clear_clock_rules]
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $revb_build/9_revb_placed.guide
  detailed_route \
    -output_drc      $revb_build/reports/9_eco_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
  }
} else {
  file copy -force $revb_build/reports/9_eco_near_drc.rpt $revb_build/reports/9_eco_drc.rpt
}
set route_seconds [expr {[clock seconds] - $route_start}]
set routed [$block designIsRouted 0]

# The ASAP7 technology LEF has no antenna rules; the check still runs
set antenna_count [check_antennas -report_file $revb_build/reports/9_eco_antennas.rpt]
write_db $revb_build/9_eco.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set drc_count [marker_count $revb_build/reports/9_eco_drc.rpt]
set held_report [join [concat [read_lines $revb_build/reports/9_eco_held.rpt] \
                              [read_lines $revb_build/reports/9_eco_near.rpt]] \n]
set report [open $revb_build/reports/9_eco.rpt w]
puts $report "## summary"
puts $report [format "%-28s %12s" figure value]
puts $report $held_report
puts $report [format "%-28s %12d" second_pass $second_pass]
puts $report [format "%-28s %12d" free_pass_seconds $route_seconds]
puts $report [format "%-28s %12d" router_drc_markers $drc_count]
puts $report [format "%-28s %12d" antenna_nets $antenna_count]
puts $report [format "%-28s %12d" routed $routed]
close $report
puts [exec cat $revb_build/reports/9_eco.rpt]

if {!$routed} {
  error "revb_route.tcl: the design has unrouted nets"
}
if {$drc_count > 0} {
  error "revb_route.tcl: the router left $drc_count markers"
}
