# ============================================================================
# cts.tcl : clock trees, SRAM clock taps and hold repair
# ============================================================================

source flow/scripts/setup.tcl
source flow/settings_route.tcl
source flow/scripts/report_stage.tcl
load_stage $flow_build/6_place.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gate split
# ----------------------------------------------------------------------------

# A gate with hundreds of registers needs a subtree of its own, which the
# tree builder balances by clocking the gate up to 200 ps ahead of the
# leaves, and that time comes off the enable path. Each gate is therefore
# cloned until it drives at most clock_gate_sinks registers that lie close
# together, and the whole set of gates gets a drive strength that needs no
# buffer below it.
proc split_by_location {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set sorted [lsort -integer -index 1 $points]
  } else {
    set sorted [lsort -integer -index 2 $points]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clone_count 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }

  set groups [split_by_location $points $clock_gate_sinks]
  foreach group [lrange $groups 1 end] {
    set name [$gate getName]_split$clone_count
    set clone [odb::dbInst_create $block $gate_master $name]
    set clone_net [odb::dbNet_create $block ${name}_gclk]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net

    set x_sum 0
    set y_sum 0
    foreach point $group {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      incr x_sum $x
      incr y_sum $y
    }
    $clone setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clone_count
  }
}
puts "cts.tcl: [llength $gates] clock gates, $clone_count clones added"

# The copies share their original's enable and scan-enable nets, which then
# carry many times the load (890 ps of slew on one enable), so those
# nets are buffered again before the tree is built
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, but the trees are routed
# on M4 and above, where M5 has 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The SRAM clock pins stay on clk. The tree builder gives them a tree of
# their own, clocked ahead of the registers, and their lead is trimmed
# below once the register tree is known.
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
# Gated branches
# ----------------------------------------------------------------------------

# The tree builder puts two levels of buffers under every split gate, and
# dummy loads beside them, which clocks the gate about 170 ps ahead of its
# registers. A split gate drives its registers well on its own, so those
# cells are taken out again.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set nets [list $gated_net]
  set sinks {}
  set buffers {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set output [$load findITerm Y]
      if {$output eq "NULL"} {
        lappend sinks $iterm
      } elseif {[$output getNet] eq "NULL"} {
        lappend buffers $load
      } else {
        lappend buffers $load
        lappend nets [$output getNet]
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated_net
  }
  foreach buffer [lreverse $buffers] {
    set buffer_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$buffer_net ne "NULL" && [llength [$buffer_net getITerms]] == 0} {
      odb::dbNet_destroy $buffer_net
    }
    incr removed
  }
}
puts "cts.tcl: $removed buffers taken out below the clock gates"
estimate_parasitics -placement
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Leaf target
# ----------------------------------------------------------------------------

# The SRAMs are set first, because moving their clock pins changes the load
# on the nets that also clock the gates. Both steps aim at one arrival for
# the register leaves, a percentile of their arrivals as built.
proc leaf_arrivals {} {
  set arrivals {}
  foreach pin [flop_clock_pins clk] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [lsort -real $arrivals]
}

set arrivals [leaf_arrivals]
set leaf_target [lindex $arrivals [expr {int([llength $arrivals] * $leaf_target_percentile / 100)}]]
puts [format "cts.tcl: leaves %.1f to %.1f ps, target %.1f" \
  [lindex $arrivals 0] [lindex $arrivals end] $leaf_target]

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Arrival at the load of a net nearest to a point, with that load's place
proc nearest_load {net x y} {
  set best {}
  set best_distance 1e12
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set best [list [get_property $pin arrival_max_rise] $load_x $load_y]
    }
  }
  return $best
}

# The tree builder clocks the SRAMs close to the register leaves, some ahead
# of them and some behind. A late SRAM is moved to its own buffer, fed from
# the net on its own clock path whose arrival leaves room for the buffer,
# and the buffer stands at the load of that net nearest the SRAM, so that it
# drives the long wire. An early SRAM gets delay buffers in front of its
# pin, one in the first round, since a stage that drives an SRAM clock pin
# is slow, and then as many as the measured stage delay calls for.
proc insert_delay {iterm master prefix} {
  global block delay_count
  set input_net [$iterm getNet]
  set name ${prefix}_$delay_count
  set buffer [odb::dbInst_create $block $master $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr delay_count
}

set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set delay_count  0
set tap_master   [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set tap_count    0
for {set round 1} {$round <= $sram_rounds} {incr round} {
  set sram_target [expr {$leaf_target - $sram_clock_lead}]
  set changed 0
  foreach pin [sram_clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set excess [expr {$sram_target - $arrival}]
    if {$round == $sram_rounds} {
      puts [format "cts.tcl: %s at %.1f ps, target %.1f" [get_full_name $pin] $arrival $sram_target]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Late: new tap
    if {$excess < -$sram_lead_tolerance} {
      set net [$iterm getNet]
      set tap {}
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lassign [nearest_load $net $pin_x $pin_y] net_arrival tap_x tap_y
        if {$net_arrival + $sram_tap_delay <= $sram_target + $sram_lead_tolerance} {
          set tap [list $net $tap_x $tap_y]
          break
        }
      }
      if {$tap eq {}} {
        puts [format "cts.tcl: round %d %s at %.1f ps, target %.1f, no earlier tap" \
          $round [get_full_name $pin] $arrival $sram_target]
        continue
      }
      lassign $tap net tap_x tap_y
      set buffer [odb::dbInst_create $block $tap_master sram_clktap_$tap_count]
      set buffer_net [odb::dbNet_create $block sram_clktap_net_$tap_count]
      $buffer_net setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $iterm connect $buffer_net
      $buffer setLocation $tap_x $tap_y
      $buffer setPlacementStatus PLACED
      puts [format "cts.tcl: round %d %s at %.1f ps, target %.1f, tapped from %s" \
        $round [get_full_name $pin] $arrival $sram_target [$net getName]]
      unset -nocomplain sram_stages([get_full_name $pin])
      incr tap_count
      incr changed
      continue
    }

    # Early: delay buffers
    set name [get_full_name $pin]
    if {[info exists sram_stages($name)] && $sram_stages($name) > 0} {
      set sram_delay($name) [expr {($arrival - $sram_before($name)) / $sram_stages($name)}]
    }
    set stage_delay $clock_delay_stage
    if {[info exists sram_delay($name)]} {
      set stage_delay $sram_delay($name)
    }
    set stages [expr {max(0, int(round($excess / max($stage_delay, 1.0))))}]
    if {$round == 1} {
      set stages [expr {min($stages, 1)}]
    }
    set sram_before($name) $arrival
    set sram_stages($name) $stages
    puts [format "cts.tcl: round %d %s at %.1f ps, target %.1f, %d delay stages" \
      $round [get_full_name $pin] $arrival $sram_target $stages]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_delay $iterm $delay_master sram_clkdly
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  read_sdc $sdc_file
}
set sram_delay_count $delay_count

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# On this tall core the tree builder leaves the register leaves spread over
# about 180 ps, with the middle of the spine early and both ends late. Each
# leaf group that arrives early gets delay buffers in front of it, up to the
# leaf target. A group is delayed at the input of its driver, or at the
# clock input of the gate above it, so that a gate and its registers move
# together and the enable keeps its timing.
proc delay_point {driver} {
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    return [$inst findITerm CLK]
  }
  set above [$inst findITerm A]
  while {1} {
    set upper [[$above getNet] getFirstOutput]
    if {$upper eq "NULL"} {
      return $input
    }
    set upper_inst [$upper getInst]
    if {[$upper_inst findITerm ENA] ne "NULL"} {
      return [$upper_inst findITerm CLK]
    }
    set above [$upper_inst findITerm A]
    if {$above eq "NULL"} {
      return $input
    }
  }
}

for {set round 1} {$round <= 2} {incr round} {
  set arrivals {}
  array unset group_sum
  array unset group_count
  array unset group_point
  foreach pin [flop_clock_pins clk] {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set point [delay_point [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]]
    set key [[$point getInst] getName]
    set group_point($key) $point
    set group_sum($key) [expr {[info exists group_sum($key)] ? $group_sum($key) + $arrival : $arrival}]
    incr group_count($key)
  }
  set arrivals [lsort -real $arrivals]

  set added 0
  foreach key [array names group_sum] {
    set mean [expr {$group_sum($key) / $group_count($key)}]
    set stages [expr {int(round(($leaf_target - $mean) / $clock_delay_stage))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_delay $group_point($key) $delay_master leaf_clkdly
      incr added
    }
  }
  puts [format "cts.tcl: round %d leaves %.1f to %.1f ps, target %.1f, %d delay buffers" \
    $round [lindex $arrivals 0] [lindex $arrivals end] $leaf_target $added]
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  read_sdc $sdc_file
}

set arrivals [leaf_arrivals]
set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts.tcl: register leaves at %.1f ps, %d SRAM taps, %d SRAM delay buffers" \
  $leaf_mean $tap_count $sram_delay_count]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired in the functional mode, where scan_en is held at 0,
# because in the flow mode the scan enable tree is timed at the core period.
# Hold is repaired in the flow mode, so that the shift paths are covered.
read_mode func
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns \
  -max_utilization $max_utilization

read_mode flow
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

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
