# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/scripts/setup.tcl
source flow/settings_route.tcl
source flow/scripts/report_stage.tcl
set_thread_count $route_threads
load_stage $flow_build/9_route.odb
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_routing_layers -clock  $clock_min_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  read_guides $flow_build/8_route.guide
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The resizer estimates the nets that it changes from placement, and every
# other net keeps the parasitics extracted from the routed wires
estimate_parasitics -placement
foreach corner {WC BC} {
  read_spef -corner $corner $flow_build/9_route.spef
}

read_mode func
set setup_before [sta::worst_slack -scene WC -max]
read_mode flow
set hold_before  [sta::worst_slack -scene BC -min]
puts [format "eco.tcl: before repair, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and the pins of each net before repair, so that every changed net
# is found afterwards, also where repair only swapped pins or removed a
# buffer
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [net_pins $block]

global_route -start_incremental

read_mode func
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -max_utilization $max_utilization
read_mode flow
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

read_mode func
set setup_after [sta::worst_slack -scene WC -max]
read_mode flow
set hold_after  [sta::worst_slack -scene BC -min]
puts [format "eco.tcl: after repair, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]

# Only new and resized cells move in legalisation. Should that fail, every
# cell may move, and the moved ones are routed again as well.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      ![[$inst getMaster] isBlock] &&
      [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set legalised [expr {![catch {detailed_placement} message]}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
if {!$legalised} {
  puts "eco.tcl: legalisation with the old cells locked failed ($message), so every cell may move"
  detailed_placement
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] ||
      [dict get $placed_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}

# Wires of every net on a new, resized or moved cell, and of every net
# whose pins changed, are routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
set touched [dict values $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco.tcl: [llength $changed] new, resized or moved cells, [llength $touched] nets to route again"

# The routes restored from the guides fill whole guide boxes, so the
# incremental router sees congestion that the routed wires do not have
# (GRT-0116 on the first ECO). Its guides are only a start for the
# detailed router, whose marker count is the check.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_build/reports/9_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

file mkdir $flow_build/reports
detailed_route \
  -output_drc      $flow_build/reports/9_eco_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1

write_db $flow_build/9_eco.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {![file exists $flow_build/reports/9_eco_drc.rpt]} {
  error "eco.tcl: the router wrote no marker report"
}
set channel [open $flow_build/reports/9_eco_drc.rpt]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel

set report [open $flow_build/reports/9_eco.rpt w]
puts $report "## summary"
puts $report [format "%-28s %12s" figure value]
puts $report [format "%-28s %12.1f" setup_before_ps $setup_before]
puts $report [format "%-28s %12.1f" hold_before_ps $hold_before]
puts $report [format "%-28s %12.1f" setup_repaired_ps $setup_after]
puts $report [format "%-28s %12.1f" hold_repaired_ps $hold_after]
puts $report [format "%-28s %12d" changed_cells [llength $changed]]
puts $report [format "%-28s %12d" rerouted_nets [llength $touched]]
puts $report [format "%-28s %12d" router_drc_markers $drc_count]
close $report
puts [exec cat $flow_build/reports/9_eco.rpt]

if {![design_is_routed]} {
  error "eco.tcl: the design has unrouted nets"
}
