# ============================================================================
# revb_route.tcl : detailed routing of revision B's changed nets
# ============================================================================

source flow/scripts/setup.tcl
source flow/settings_route.tcl
set_thread_count $route_threads
set revb_build build/revb/flow
load_stage $revb_build/9_revb_placed.odb
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_routing_layers -clock  $clock_min_layer-$max_signal_layer
if {![grt::have_routes]} {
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

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "revb_route.tcl: [llength $unrouted] nets without wires, [expr {[llength $clock_rules] / 2}] nets routed without their CTS rule"

# A pin without an access point (DRT-1231) stops the router. No cell moves
# in this change, so the message is reported and the stage stops.
file mkdir $revb_build/reports
set route_start [clock seconds]
detailed_route \
  -output_drc      $revb_build/reports/9_eco_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1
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

if {![file exists $revb_build/reports/9_eco_drc.rpt]} {
  error "revb_route.tcl: the router wrote no marker report"
}
set channel [open $revb_build/reports/9_eco_drc.rpt]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel

set report [open $revb_build/reports/9_eco.rpt w]
puts $report "## summary"
puts $report [format "%-28s %12s" figure value]
puts $report [format "%-28s %12d" nets_without_wires [llength $unrouted]]
puts $report [format "%-28s %12d" router_seconds $route_seconds]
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
