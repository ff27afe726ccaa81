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

# The tree builder puts SRAMs and clock gates on a macro tree of their own
# and delays the whole register tree to match it. In run 11 that put 14
# buffers (250 ps) above the register tree, and the gated branches it
# balanced against were taken out again below. The SRAM clock pins are
# therefore left off the tree and get a trunk of their own afterwards, and
# the gates are balanced as plain sinks.
set sram_clock_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_iterms $iterm
    $iterm disconnect
  }
}

# The tree builder's dummy loads are CKINVDCx20 cells with 12.9 fF of
# input, more than the wire of a whole leaf net. In run 14 one of them sat
# on the leaf whose registers saw 66 ps of clock slew at TT against the
# 60 ps limit. The leaf balance below does the balancing, so none are used.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets \
  -no_insertion_delay \
  -dont_use_dummy_load

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree buffer placement
# ----------------------------------------------------------------------------

# A buffer that would land on a macro or its halo stands beside the
# nearer long edge of the macro instead
proc free_spine_x {x y} {
  global macro_halo
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {int($macro_halo * 1000)}]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
        $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        return [expr {[$box xMin] - $halo - 1000}]
      }
      return [expr {[$box xMax] + $halo + 1000}]
    }
  }
  return $x
}

# Where a branch point of the tree falls on a macro, the tree builder
# leaves the buffer on the spine, away from its loads. In run 26
# clkbuf_4_0_0_clk stood 72 um east of its 18 leaf buffers and 118 um
# from the farthest, and those registers saw 55 ps of port skew and
# 0.33 ns of clock slew at FF. Each tree buffer whose farthest load lies
# beyond clock_buffer_reach is therefore moved to the middle of its
# loads, so that the long wire drives one buffer input. The positions are
# all taken from the tree as built, so a move does not move the level
# above it.
set tree_moves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  set xs {}
  set ys {}
  set reach 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    lappend xs $load_x
    lappend ys $load_y
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {$reach <= $clock_buffer_reach * 1000} {
    continue
  }
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lappend tree_moves [list $inst [free_spine_x $middle_x $middle_y] $middle_y $reach]
}
foreach move $tree_moves {
  lassign $move inst x y reach
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "cts.tcl: %s moved from (%.1f, %.1f) to (%.1f, %.1f), farthest load was %.1f um" \
    [$inst getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$reach / 1000.0}]]
}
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
# SRAM clock trunk
# ----------------------------------------------------------------------------

# The SRAMs line both long edges from the trap band down to the tag
# macros, so they get a trunk of their own down the spine from the clock
# pin, with a tap buffer beside each clock pin. Tapping them from the
# register tree put long wires on its upper nets and made those registers
# up to 170 ps late. The trunk runs north to south, so the lead of the
# northern SRAMs is trimmed below.
proc new_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set x [free_spine_x $x $y]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set clock_net  [[$block findBTerm clk] getNet]
set tap_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set core       [$block getCoreArea]
set spine_x    [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y     [expr {[$core yMax] - 2000}]
set sram_root  [new_clock_buffer sram_clkroot $tap_master $spine_x $root_y $clock_net]

set sram_pins {}
foreach iterm $sram_clock_iterms {
  lassign [$iterm getAvgXY] found x y
  lappend sram_pins [list $iterm $x $y]
}
set sram_pins [lsort -integer -decreasing -index 2 $sram_pins]

set trunk_buffer $sram_root
set trunk_y      $root_y
set trunk_count  0
set sram_taps    {}
foreach entry $sram_pins {
  lassign $entry iterm x y
  while {$trunk_y - $y > $sram_trunk_step * 1000} {
    set trunk_y [expr {$trunk_y - $sram_trunk_step * 1000}]
    set trunk_buffer [new_clock_buffer sram_clktrunk_$trunk_count $tap_master $spine_x $trunk_y \
      [[$trunk_buffer findITerm Y] getNet]]
    incr trunk_count
  }
  set tap [new_clock_buffer sram_clktap_[llength $sram_taps] $tap_master $x $y \
    [[$trunk_buffer findITerm Y] getNet]]
  $iterm connect [[$tap findITerm Y] getNet]
  lappend sram_taps $tap
}
puts "cts.tcl: SRAM trunk of $trunk_count buffers, [llength $sram_taps] taps"
detailed_placement
estimate_parasitics -placement
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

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
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr delay_count
}

proc sram_arrivals {} {
  set values {}
  foreach pin [sram_clock_pins] {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set delay_count  0
set sram_target  [expr {$leaf_target - $sram_clock_lead}]
set arrivals     [sram_arrivals]
puts [format "cts.tcl: SRAM trunk %.1f to %.1f ps, target %.1f" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $sram_target]

# The first round adds one stage to every early SRAM and measures its
# delay there, since the first stage behind a long trunk wire took 88 ps
# in run 13 and later ones about 30. Each later round adds whole stages
# at the delay measured in the round before, and takes one out of an SRAM
# that overshot.
for {set round 1} {$round <= $sram_rounds} {incr round} {
  set changed 0
  foreach pin [sram_clock_pins] {
    set name    [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    set excess  [expr {$sram_target - $arrival}]
    set tap     [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set input   [$tap findITerm A]
    set above   [[$input getNet] getFirstOutput]
    if {[info exists sram_added($name)] && $sram_added($name) > 0} {
      set step [expr {($arrival - $sram_before($name)) / $sram_added($name)}]
      set sram_step($name) [expr {min(max($step, $clock_delay_stage / 2.0), 2.0 * $clock_delay_stage)}]
    }
    set sram_before($name) $arrival
    set sram_added($name)  0
    if {$round == $sram_rounds} {
      puts [format "cts.tcl: %s at %.1f ps, target %.1f" $name $arrival $sram_target]
      continue
    }

    # Late: one stage out
    if {$excess < -$sram_lead_tolerance} {
      if {$above ne "NULL" && [string match sram_clkdly_* [[$above getInst] getName]]} {
        set delay [$above getInst]
        set delay_net [$above getNet]
        set upstream [[$delay findITerm A] getNet]
        $input disconnect
        $input connect $upstream
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        puts [format "cts.tcl: round %d %s at %.1f ps, target %.1f, one stage out" \
          $round $name $arrival $sram_target]
        incr changed
      }
      continue
    }

    # Early: stages in
    if {[info exists sram_step($name)]} {
      set stages [expr {int(floor(($excess + $sram_lead_tolerance) / max($sram_step($name), 1.0)))}]
    } else {
      set stages [expr {$excess > $sram_lead_tolerance ? 1 : 0}]
    }
    if {$stages <= 0} {
      continue
    }
    puts [format "cts.tcl: round %d %s at %.1f ps, target %.1f, %d delay stages" \
      $round $name $arrival $sram_target $stages]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_delay $input $delay_master sram_clkdly
      incr sram_added($name)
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

# The tree builder clocks a gate like a register, so the registers behind
# it arrive one gate delay (about 55 ps) after those beside it. In run 14
# the stages that brought a leaf's own registers to the target delayed the
# gates on that leaf as well, and their registers were the latest in the
# block; one of them, a port register, missed the port skew limit. The
# registers of a leaf that also drives gates therefore get a leaf buffer
# of their own below it, so that each group is delayed alone. Moving the
# gates above the leaf buffer instead was tried on run 14's placement and
# made them later still (up to 609 ps against 505), because of the long
# wires from the level above.
set leaf_master [[ord::get_db] findMaster $clock_root_buffer]
set split_leaves 0
foreach leaf [$block getInsts] {
  set output [$leaf findITerm Y]
  if {[$leaf findITerm A] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" ||
      [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set leaf_net [$output getNet]
  set registers {}
  set gate_count 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[$sink findITerm ENA] ne "NULL"} {
      incr gate_count
    } elseif {[$sink findITerm A] eq "NULL" && ![[$sink getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {$gate_count == 0 || [llength $registers] == 0} {
    continue
  }

  set name leaf_clksplit_$split_leaves
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  set x_sum 0
  set y_sum 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x_sum / [llength $registers]}] [expr {$y_sum / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  incr split_leaves
}
puts "cts.tcl: $split_leaves leaves that drive registers and gates split"
detailed_placement
estimate_parasitics -placement
read_sdc $sdc_file

for {set round 1} {$round <= $leaf_rounds} {incr round} {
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
    set stages [expr {int(floor(($leaf_target - $mean) / $clock_delay_stage + 0.25))}]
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
puts [format "cts.tcl: register leaves at %.1f ps, SRAM trunk of %d buffers, %d SRAM delay buffers" \
  $leaf_mean $trunk_count $sram_delay_count]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired in the functional mode, where scan_en is held at 0,
# because in the flow mode the scan enable tree is timed at the core period.
# Hold is repaired in the flow mode, so that the shift paths are covered.
read_mode func
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns \
  -max_utilization $max_utilization

# ----------------------------------------------------------------------------
# Clock gate skew
# ----------------------------------------------------------------------------

# A gate is clocked one gate delay ahead of its registers, and its enable
# setup time is 66 ps at SS. In run 13 the enables of the pick stage's spare
# entry gates and of the counter gates missed setup by up to 52 ps at global
# routing, while the paths out of their registers had 220 to 640 ps to
# spare. Each gate whose enable still misses after setup repair is
# therefore delayed by whole stages, as far as the paths out of its
# registers allow, and setup is repaired again.
proc gated_register_slack {gate} {
  set worst 1e9
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    foreach output {QN Q} {
      set pin [get_pins -quiet $name/$output]
      if {[llength $pin] == 0} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Registers on port paths must stay within the port skew limit of the
# mean arrival, so a gate that clocks any of them keeps its place
proc clocks_port_register {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    set ends {}
    foreach pin [get_pins -quiet $name/D] {
      lappend ends {*}[all_fanin -to $pin -startpoints_only -flat]
    }
    foreach pin [get_pins -quiet "$name/QN $name/Q"] {
      lappend ends {*}[all_fanout -from $pin -endpoints_only -flat]
    }
    foreach pin $ends {
      if {[$pin is_top_level_port]} {
        return 1
      }
    }
  }
  return 0
}

read_mode func
set skewed_gates 0
set skew_buffers 0
set port_gates   0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  if {$enable_slack eq "" || $enable_slack >= 0} {
    continue
  }
  if {[clocks_port_register $gate]} {
    incr port_gates
    continue
  }
  set room [expr {[gated_register_slack $gate] - 2 * $setup_margin}]
  set need [expr {$setup_margin - $enable_slack}]
  set stages [expr {min(int(ceil($need / $clock_delay_stage)), int(floor($room / $clock_delay_stage)))}]
  if {$stages <= 0} {
    continue
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_delay [$gate findITerm CLK] $delay_master gate_clkdly
    incr skew_buffers
  }
  incr skewed_gates
}
puts "cts.tcl: $skewed_gates clock gates delayed by $skew_buffers stages, $port_gates left in place for their port registers"
detailed_placement
estimate_parasitics -placement
read_sdc $sdc_file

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
