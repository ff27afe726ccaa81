# ============================================================================
# revb_route.tcl : detailed routing of revision B's changed nets
# ============================================================================

source flow/scripts/setup.tcl
source flow/settings_route.tcl
set_thread_count $route_threads
set revb_build build/revb/flow

# Two passes, each in a session of its own: the held pass routes the
# changed nets with every other net held, and the free pass clears any
# markers left against the held wiring. A second detailed_route in the
# held pass's session stops on the held nets' guides (DRT-0218).
if {![info exists ::env(REVB_ROUTE_PASS)] || $::env(REVB_ROUTE_PASS) ni {held free}} {
  error "revb_route.tcl: REVB_ROUTE_PASS must be held or free"
}
set route_pass $::env(REVB_ROUTE_PASS)
load_stage [expr {$route_pass eq "held" ? "$revb_build/9_revb_placed.odb" : "$revb_build/9_eco_held.odb"}]
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_routing_layers -clock  $clock_min_layer-$max_signal_layer
if {$route_pass eq "held"} {
    read_guides $revb_build/9_revb_placed.guide
  }

  # ----------------------------------------------------------------------------
  # Route
  # ----------------------------------------------------------------------------

  # Only the nets that the change touched lack wires, so the router's first
  # passes route them alone. The CTS rules are taken off for the route and
  # put back afterwards, as in revision A's repair stage, because the router
  # reads the tapered clock wires back as spacing markers at every clock pin.
  set clock_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend clock_rules $net $rule
      $net setNonDefaultRule NULL
    }
  }

  proc marker_count {file_name} {
    if {![file exists $file_name]} {
      error "revb_route.tcl: the router wrote no marker report $file_name"
    }
    set channel [open $file_name]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
  }
  file mkdir $revb_build/reports

  if {$route_pass eq "held"} {
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  puts "revb_route.tcl: [llength $unrouted] nets without wires, [expr {[llength $clock_rules] / 2}] nets routed without their CTS rule"

  # Every routed net is held as special wiring of the same shapes while the
  # changed nets are routed, and gets its own wire back afterwards. The
  # router otherwise moves neighbouring wires and clock trunks (run 23:
  # 444 nets rerouted for 433 touched, and the clock root 5 ps later).
  set held_nets {}
  set held_shapes 0
  set path_itr   [odb::new_dbWirePathItr]
  set path       [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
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
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held_nets $net $wire $swire
  }
  puts "revb_route.tcl: [expr {[llength $held_nets] / 3}] routed nets held, $held_shapes shapes"

  # Revision A's pin access catalog is dropped, so that the router finds the
  # access points again around the held wiring. With the old catalog it
  # stopped on writing its result (signal 11 in dbITerm::setAccessPoint).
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

  # A pin without an access point (DRT-1231) stops the router. No cell moves
  # in this change, so the message is reported and the stage stops.
  set route_start [clock seconds]
  detailed_route \
    -output_drc      $revb_build/reports/9_eco_held_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  set held_markers [marker_count $revb_build/reports/9_eco_held_drc.rpt]

  foreach {net wire swire} $held_nets {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
  }
  write_db $revb_build/9_eco_held.odb
  set report [open $revb_build/reports/9_eco_held.rpt w]
  puts $report [format "%-28s %12d" nets_without_wires [llength $unrouted]]
  puts $report [format "%-28s %12d" nets_held [expr {[llength $held_nets] / 3}]]
  puts $report [format "%-28s %12d" held_pass_markers $held_markers]
  puts $report [format "%-28s %12d" held_pass_seconds [expr {[clock seconds] - $route_start}]]
  close $report
  exit
}

# Markers left against the held wiring are cleared by a pass in which
# every net may move, starting from the complete routing, so that only the
# nets at the markers change
set route_start [clock seconds]
set held_markers [marker_count $revb_build/reports/9_eco_held_drc.rpt]
set second_pass [expr {$held_markers > 0}]
if {$second_pass} {
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $revb_build/9_revb_placed.guide
  detailed_route \
    -output_drc      $revb_build/reports/9_eco_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
} else {
  file copy -force $revb_build/reports/9_eco_held_drc.rpt $revb_build/reports/9_eco_drc.rpt
}
set route_seconds [expr {[clock seconds] - $route_start}]
set routed [$block designIsRouted 0]

# The ASAP7 technology LEF has no antenna rules; the check still runs
set antenna_count [check_antennas -report_file $revb_build/reports/9_eco_antennas.rpt]

foreach {net rule} $clock_rules {
  $net setNonDefaultRule $rule
}
write_db $revb_build/9_eco.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set drc_count [marker_count $revb_build/reports/9_eco_drc.rpt]
set channel [open $revb_build/reports/9_eco_held.rpt]
set held_report [read -nonewline $channel]
close $channel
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
