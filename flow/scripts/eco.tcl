# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/scripts/setup.tcl
source flow/settings_route.tcl
source flow/settings_eco.tcl
source flow/scripts/report_stage.tcl
set_thread_count $route_threads

# The revision B ECO routes its patched database with this stage, under
# names of its own
proc eco_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set eco_build  [eco_setting ECO_BUILD  $flow_build]
set eco_name   [eco_setting ECO_NAME   9_eco]
set eco_input  [eco_setting ECO_INPUT  $eco_build/9_route.odb]
set eco_spef   [eco_setting ECO_SPEF   $eco_build/9_route.spef]
set eco_guides [eco_setting ECO_GUIDES $eco_build/8_route.guide]
set eco_output [eco_setting ECO_OUTPUT $eco_build/$eco_name.odb]
set eco_setup  [eco_setting ECO_SETUP_REPAIR 1]
set eco_log    $eco_build/logs/$eco_name.log
set eco_report $eco_build/reports/$eco_name

load_stage $eco_input
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_routing_layers -clock  $clock_min_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  read_guides $eco_guides
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The resizer estimates the nets that it changes from placement, and every
# other net keeps the parasitics extracted from the routed wires
estimate_parasitics -placement
foreach corner {WC BC} {
  read_spef -corner $corner $eco_spef
}

# Pins over the slew limit at the slow corner in functional mode, and the
# worst slew slack of all corners
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes WC -digits 3
  set text [sta::redirect_string_end]
  return [regexp -all {VIOLATED} $text]
}

read_mode func
set setup_before [sta::worst_slack -scene WC -max]
set slew_before  [slew_violations]
set slew_slack_before [sta::max_slew_check_slack]
read_mode flow
set hold_before  [sta::worst_slack -scene BC -min]
puts [format "eco.tcl: before repair, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  $setup_before $hold_before $slew_before]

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

remove_fillers
global_route -start_incremental

# Slew, capacitance and fanout first, on the extracted parasitics (run 11
# left 8 pins at 0.337 ns against the 0.32 ns limit at the slow corner).
# The resizer warns that the design is routed (EST-0027) and goes on.
read_mode func
repair_design -slew_margin $eco_slew_margin -max_utilization $max_utilization

# Setup repair on the extracted parasitics is on by default. A caller
# whose cell changes count against a limit can turn it off with
# ECO_SETUP_REPAIR=0; both revisions run it. Revision B's round routes
# every new net of its ECO afterwards, so it aims further past zero.
if {[eco_setting ECO_REVISION A] eq "B"} {
  set eco_setup_margin $revb_route_setup_margin
}
if {$eco_setup} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -max_utilization $max_utilization
}
read_mode flow
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

# ----------------------------------------------------------------------------
# Long nets over the slew limit
# ----------------------------------------------------------------------------

# The resizer keeps a routed net's extracted parasitics after it buffers
# the net, so it cannot see a long wire through. In runs 14 and 16 the
# test_mode net from a BUFx2 in the trap band to four loads 215 um south
# read 0.34 ns at WC before and after repair_design. The loads of such a
# net beyond half its length get a buffer of their own halfway along,
# which quarters the wire delay on each side.
proc free_location {x y} {
  global macro_halo
  set halo [expr {int($macro_halo * 1000) + 1000}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
        $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $halo}]
      } else {
        set x [expr {[$box xMax] + $halo}]
      }
    }
  }
  return [list $x $y]
}

read_mode func
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes WC -digits 3
set slew_report [sta::redirect_string_end]
set slew_nets {}
foreach {-> pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin]} {
    dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set split_nets 0
foreach net_name [dict keys $slew_nets] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $iterm $distance $x $y]
    set reach [expr {max($reach, $distance)}]
  }
  set far {}
  set x_sum 0
  set y_sum 0
  foreach load $loads {
    lassign $load iterm distance x y
    if {$distance > $reach / 2} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr x_sum $x
      incr y_sum $y
    }
  }
  set far_x [expr {$x_sum / [llength $far]}]
  set far_y [expr {$y_sum / [llength $far]}]
  lassign [free_location [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]] mid_x mid_y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net_name -load_pins $far \
    -location [list [expr {$mid_x / 1000.0}] [expr {$mid_y / 1000.0}]] \
    -buffer_name slew_split_$split_nets -net_name slew_split_${split_nets}_net
  incr split_nets
}
puts "eco.tcl: [dict size $slew_nets] nets over the slew limit after repair, $split_nets split halfway"

read_mode func
set setup_after [sta::worst_slack -scene WC -max]
set slew_after  [slew_violations]
set slew_slack_after [sta::max_slew_check_slack]
read_mode flow
set hold_after  [sta::worst_slack -scene BC -min]
puts [format "eco.tcl: after repair, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  $setup_after $hold_after $slew_after]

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
  -congestion_report_file ${eco_report}_congestion.rpt
write_guides $eco_build/$eco_name.guide

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every net that keeps its wires is routed already, so the detailed router
# works incrementally: its first three passes route only the nets without
# wires and leave every other wire as it is. But it checks the wires that
# it reads back from the database against the spacing of their CTS rule
# right up to the clock pins, where it drew them tapered to the default
# rule (the taper is not read back). A routing pass on the untouched
# database found 8,102 markers, 8,100 of them metal spacing on M1 and M2
# at the clock pins of the 368 clock nets with a rule, among them the same
# 6,816 on M1 as in run 11's repair; the standalone checker (check_drc)
# found none there. Those markers kept every pass busy over the whole
# layout, and the later passes rip up untouched nets for them. The rules
# are therefore taken off for the route, so that the old wires are checked
# with the default rule, and put back before the database is written. A
# clock net that is routed again here gets the default rule.
set clock_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend clock_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco.tcl: [expr {[llength $clock_rules] / 2}] nets routed without their CTS rule"

# The neighbours of a pin that the router finds without an access point
# (DRT-1231): new, resized or moved cells within 2 um of its cell
proc changed_neighbours {inst changed} {
  set box [$inst getBBox]
  set margin 2000
  set names {}
  foreach other $changed {
    set obox [$other getBBox]
    if {[$obox xMax] >= [$box xMin] - $margin && [$obox xMin] <= [$box xMax] + $margin &&
        [$obox yMax] >= [$box yMin] - $margin && [$obox yMin] <= [$box yMax] + $margin &&
        $other ne $inst} {
      lappend names [$other getName]
    }
  }
  return $names
}

# A pin without an access point stops the router. Its net loses its wires
# and the route runs again, at most three times in all.
file mkdir $eco_build/reports
set eco_route_attempts 3
set route_start [clock seconds]
set route_runs 0
set access_retries {}
while 1 {
  incr route_runs
  set failed [catch {
    detailed_route \
      -output_drc      ${eco_report}_drc.rpt \
      -droute_end_iter $route_end_iteration \
      -verbose 1
  } message]
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* $message]} {
    error "eco.tcl: detailed routing failed: $message"
  }
  # The message names the pin; the log is read when the message does not
  set pin_name ""
  if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    set channel [open $eco_log]
    foreach line [split [read $channel] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $channel
  }
  if {$pin_name eq ""} {
    error "eco.tcl: DRT-1231 without a pin name: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco.tcl: DRT-1231 names $pin_name, whose cell is not in the database"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  puts "eco.tcl: DRT-1231 at $pin_name (net [$net getName]); changed cells within 2 um:\
    [changed_neighbours $inst $changed]"
  if {$route_runs >= $eco_route_attempts} {
    error "eco.tcl: detailed routing still stops on DRT-1231 after $route_runs runs\
      (pins [concat $access_retries $pin_name])"
  }
  if {[lsearch -exact $access_retries $pin_name] >= 0} {
    error "eco.tcl: DRT-1231 at $pin_name again after its net lost its wires"
  }
  lappend access_retries $pin_name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $net
}
set route_seconds [expr {[clock seconds] - $route_start}]

# Checked here, straight after routing: at the end of the first complete
# run, design_is_routed stopped the stage with "invalid command name
# file5" after the database and the report had been written
set routed [$block designIsRouted 0]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Rerouted long nets can break antenna rules again. The ASAP7 technology
# LEF has none, so the repair runs only if the check ever finds one.
set antenna_count [check_antennas -report_file ${eco_report}_antennas.rpt]
if {$antenna_count > 0} {
  repair_antennas -iterations 3
  detailed_route \
    -output_drc      ${eco_report}_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  set antenna_count [check_antennas -report_file ${eco_report}_antennas.rpt]
  set routed [$block designIsRouted 0]
}
set route_seconds [expr {[clock seconds] - $route_start}]

foreach {net rule} $clock_rules {
  $net setNonDefaultRule $rule
}

write_db $eco_output

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {![file exists ${eco_report}_drc.rpt]} {
  error "eco.tcl: the router wrote no marker report"
}
set channel [open ${eco_report}_drc.rpt]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel

set report [open $eco_report.rpt w]
puts $report "## summary"
puts $report [format "%-28s %12s" figure value]
puts $report [format "%-28s %12.1f" setup_before_ps $setup_before]
puts $report [format "%-28s %12.1f" hold_before_ps $hold_before]
puts $report [format "%-28s %12.1f" setup_repaired_ps $setup_after]
puts $report [format "%-28s %12.1f" hold_repaired_ps $hold_after]
puts $report [format "%-28s %12d" slew_violations_before $slew_before]
puts $report [format "%-28s %12d" slew_violations_after $slew_after]
puts $report [format "%-28s %12.3f" slew_slack_before $slew_slack_before]
puts $report [format "%-28s %12.3f" slew_slack_after $slew_slack_after]
puts $report [format "%-28s %12d" changed_cells [llength $changed]]
puts $report [format "%-28s %12d" rerouted_nets [llength $touched]]
puts $report [format "%-28s %12d" router_runs $route_runs]
puts $report [format "%-28s %12d" router_seconds $route_seconds]
puts $report [format "%-28s %12d" router_drc_markers $drc_count]
puts $report [format "%-28s %12d" antenna_nets $antenna_count]
puts $report [format "%-28s %12d" routed $routed]
close $report
puts [exec cat $eco_report.rpt]

if {!$routed} {
  error "eco.tcl: the design has unrouted nets"
}
if {$drc_count > 0} {
  error "eco.tcl: the router left $drc_count markers"
}
