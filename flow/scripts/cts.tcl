# ============================================================================
# cts.tcl : clock trees, SRAM clock taps and hold repair
# ============================================================================

source flow/scripts/setup.tcl
source flow/settings_route.tcl
source flow/scripts/report_stage.tcl
load_stage $flow_build/6_place.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their pins come off clk here and go onto the
# register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[[$iterm getNet] getName] ne "clk"} {
    error "cts.tcl: [$inst getName]/clk is on [[$iterm getNet] getName], not clk"
  }
  $iterm disconnect
  lappend sram_pins $iterm
}
puts "cts.tcl: [llength $sram_pins] SRAM clock pins taken off clk"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, but the trees are routed
# on M4 and above, where M5 has 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_clock_inverters
clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree, so the constraints are read again. Clock
# nets get wire parasitics only once the clocks are propagated, hence the
# second estimate and the second read.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------------------

set flop_pins [flop_clock_pins clk]
set leaf_sum 0.0
foreach pin $flop_pins {
  set leaf_sum [expr {$leaf_sum + [get_property $pin arrival_max_rise]}]
}
set leaf_mean [expr {$leaf_sum / [llength $flop_pins]}]
set sram_target [expr {$leaf_mean - $sram_clock_lead}]

# Taps are the nets of the ungated clk tree, that is the register tree and
# the tree to the clock gates. Nets below a gate carry a module path in
# their names and are never used, because the SRAMs must not be gated.
set taps {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_* $name] || [string first . $name] >= 0} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1 || [get_property $driver arrival_max_rise] eq ""} {
    continue
  }
  set clocks [get_property $driver clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} {
    continue
  }
  set points {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend points $x $y $arrival
  }
  lappend taps [list $net $points]
}
if {[llength $taps] == 0} {
  error "cts.tcl: no tap on the clk tree"
}

# Each SRAM pin gets a buffer of its own at the pin. Taps within 250 um are
# ranked by the arrival at their pin nearest the SRAM, plus 0.01 ps/um2
# times the wire length squared and 30 ps for the buffer. With more than
# one trial the best candidates are also timed, which costs about 30 s each.
set sram_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ranked {}
  foreach tap $taps {
    lassign $tap net points
    set length 1e9
    foreach {x y arrival} $points {
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
      if {$distance < $length} {
        set length $distance
        set tap_arrival $arrival
      }
    }
    if {$length <= 250} {
      set estimate [expr {$tap_arrival + 0.01 * $length * $length + 30}]
      lappend ranked [list [expr {abs($estimate - $sram_target)}] $net $length]
    }
  }
  set inst_name [[$iterm getInst] getName]
  if {[llength $ranked] == 0} {
    error "cts.tcl: no tap within 250 um of $inst_name/clk"
  }

  set buffer [odb::dbInst_create $block $sram_master sram_clkbuf_$index]
  set buffer_net [odb::dbNet_create $block sram_clknet_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  set load [get_pins -of_objects [get_nets sram_clknet_$index] -filter "direction == input"]

  set ranked [lsort -real -index 0 $ranked]
  set best [lindex $ranked 0 1]
  set best_length [lindex $ranked 0 2]
  if {$sram_tap_trials > 1} {
    set best_error 1e9
    foreach candidate [lrange $ranked 0 [expr {$sram_tap_trials - 1}]] {
      lassign $candidate cost net length
      $input connect $net
      estimate_parasitics -placement
      set error [expr {abs([get_property $load arrival_max_rise] - $sram_target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
        set best_length $length
      }
      $input disconnect
    }
  }
  $input connect $best
  puts [format "cts.tcl: %s/clk by sram_clkbuf_%d from %s, %.1f um away" \
    $inst_name $index [$best getName] $best_length]
  incr index
}

detailed_placement
estimate_parasitics -placement
read_sdc $sdc_file
puts [format "cts.tcl: register leaves at %.1f ps, SRAM target %.1f ps" $leaf_mean $sram_target]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup repair stays out for now. Both in the flow mode and with scan_en held
# at 0 it made no progress in five minutes on this tree, where the clock
# gate enables are about 200 ps short. Hold is repaired in the flow mode, so
# that the shift paths are covered.
read_mode flow
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $flow_build/7_cts.odb
read_mode func

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir $flow_build/reports
write_stage_report $flow_build/reports/7_cts.rpt cts \
  [list sram_clock_lead_ps $sram_clock_lead leaf_mean_WC_ps [format %.1f $leaf_mean]]
