# ============================================================================
# spare.tcl : spare cells for later metal-only changes
# ============================================================================

source flow/scripts/setup.tcl
load_stage $flow_build/6_place.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# A general group on a square pitch over the core, a denser group between
# the window macros where the pick logic lies, and targeted spares beside
# the hand-off drivers and the pick registers that revision B reads
set spare_pitch       36.0
set spare_pick_pitch  12.0
set spare_general     {INVx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AND2x2 OR2x2 AO22x1 XOR2x2 BUFx6f SDFHx1}
set spare_pick        {INVx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AND2x2 OR2x2 AO21x1 OA21x2 AO22x1}
set spare_handoff     {INVx2 AND2x2 OR2x2 OA21x2 AO21x1 OA31x2}
set spare_register    BUFx4f
set spare_tie         TIELOx1

# A refusal group of 3- and 4-input masters on a 5 x 5 grid at 6 um
# around the pick hit registers. With 2-input masters alone the refusal
# maps 10 levels deep, and with 9 of each wider master ABC falls back to
# them (run 23), so each master here has 25 spares.
set spare_refusal       {NAND3x1 NOR3x1 AND3x1 OR3x1 AND4x1 OR4x1 AOI22x1 OAI22x1
                         AOI211x1 OA211x2 AO221x1 OA22x2}
set spare_refusal_pitch 6.0
set spare_refusal_grid  5

# The pick, hand-off and register spares are SLVT, since a metal-only
# change cannot alter a threshold and revision B's refusal has less than
# a clock period from the pick registers to the hand-off. The general
# group is RVT.
set spare_flavour     {general R pick SL handoff SL register SL refusal SL}
set spare_tie_reach   12.0
set spare_tie_inputs  48
set spare_keepout     4.0

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set keepout [expr {round($spare_keepout * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                              [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

proc free_point {x y} {
  global macro_boxes core keepout
  if {$x < [$core xMin] + $keepout || $x > [$core xMax] - $keepout ||
      $y < [$core yMin] + $keepout || $y > [$core yMax] - $keepout} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# The pick logic's extent: the 5th to 95th percentile of its cells
proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set pick_x {}
set pick_y {}
foreach inst [$block getInsts] {
  if {[string match u_req_path.u_pick.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend pick_x $x
    lappend pick_y $y
  }
}
if {[llength $pick_x] < 100} {
  error "spare.tcl: only [llength $pick_x] pick cells found"
}
set pick_box [list [percentile $pick_x 0.05] [percentile $pick_y 0.05] \
                   [percentile $pick_x 0.95] [percentile $pick_y 0.95]]
proc in_pick {x y} {
  lassign $::pick_box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Each site is a place and the masters to put there
set sites {}
proc lattice {x0 y0 x1 y1 pitch} {
  set step [expr {round($pitch * $::dbu)}]
  set points {}
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# General group, outside the pick logic
foreach point [lattice [$core xMin] [$core yMin] [$core xMax] [$core yMax] $spare_pitch] {
  lassign $point x y
  if {[free_point $x $y] && ![in_pick $x $y]} {
    lappend sites [list general $x $y $spare_general]
  }
}

# Pick group
foreach point [lattice {*}$pick_box $spare_pick_pitch] {
  lassign $point x y
  if {[free_point $x $y]} {
    lappend sites [list pick $x $y $spare_pick]
  }
}

# Hand-off drivers: the stage 4 hand-off, the event register inputs and
# the enables of the pick and trap queue clock gates
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "spare.tcl: [$net getName] has no driver"
}
set handoff_nets {}
set fwd_net [$block findNet u_req_path.fwd_valid]
if {$fwd_net eq "NULL"} {
  error "spare.tcl: u_req_path.fwd_valid is missing"
}
lappend handoff_nets $fwd_net
foreach {pattern pin} {
  {u_req_path.u_pick.ev_ur*}                  D
  {u_req_path.u_pick.ev_drop*}                D
  {u_req_path.u_pick.u_*_gate.u_icg}          ENA
  {u_req_path.u_cfg_trap.g_entry*.u_gate.u_icg} ENA
} {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend handoff_nets [[$inst findITerm $pin] getNet]
      incr found
    }
  }
  if {$found == 0} {
    error "spare.tcl: no cell matches $pattern"
  }
}
set handoff_drivers {}
foreach net $handoff_nets {
  dict set handoff_drivers [[driver_of $net] getName] [driver_of $net]
}
dict for {name inst} $handoff_drivers {
  lassign [$inst getLocation] x y
  lappend sites [list handoff $x $y $spare_handoff]
}

# Pick registers that the refusal reads, ten vDSPs of three and main_valid
set register_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_req_path\.u_pick\.(pick_(mem_hit|pref_hit|mse)\\\[\d+\\\]|main_valid)} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend sites [list register $x $y [list $spare_register]]
    incr register_count
  }
}
if {$register_count != 31} {
  error "spare.tcl: $register_count pick registers found, 31 expected"
}

# Refusal group, centred on the hit registers
set hit_x {}
set hit_y {}
foreach inst [$block getInsts] {
  if {[regexp {^u_req_path\.u_pick\.pick_(mem|pref)_hit\\\[} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend hit_x $x
    lappend hit_y $y
  }
}
if {[llength $hit_x] != 20} {
  error "spare.tcl: [llength $hit_x] hit registers found, 20 expected"
}
set centre_x [expr {[tcl::mathop::+ {*}$hit_x] / 20}]
set centre_y [expr {[tcl::mathop::+ {*}$hit_y] / 20}]
set step [expr {round($spare_refusal_pitch * $dbu)}]
set half [expr {($spare_refusal_grid - 1) / 2}]
for {set row -$half} {$row <= $half} {incr row} {
  for {set column -$half} {$column <= $half} {incr column} {
    set x [expr {$centre_x + $column * $step}]
    set y [expr {$centre_y + $row * $step}]
    if {[free_point $x $y]} {
      lappend sites [list refusal $x $y $spare_refusal]
    }
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set tie_reach [expr {round($spare_tie_reach * $dbu)}]
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_R]
set ties {}
set spare_number 0
set spare_cells {}
set spare_flops {}

# Ties are shared by spares within reach, up to a bound on the inputs of
# one tie. A TIELOx1 on 521 inputs broke the fast corner's slew limit at
# the refusal group (run 24), whose sites all took one tie of the pick
# group. A refusal site has 45 inputs, so each gets a tie of its own.
proc tie_net {x y inputs} {
  global ties tie_reach tie_master block spare_number spare_cells spare_tie_inputs
  set index 0
  foreach tie $ties {
    lassign $tie tie_x tie_y net count
    if {abs($tie_x - $x) + abs($tie_y - $y) <= $tie_reach && $count + $inputs <= $spare_tie_inputs} {
      lset ties $index 3 [expr {$count + $inputs}]
      return $net
    }
    incr index
  }
  if {$inputs > $spare_tie_inputs} {
    error "spare.tcl: a site has $inputs spare inputs, more than one tie takes"
  }
  set name spare_tie_[incr spare_number]
  set inst [odb::dbInst_create $block $tie_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm L] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spare_cells $inst
  lappend ties [list $x $y $net $inputs]
  return $net
}

proc tied_inputs {master} {
  if {[$master isSequential]} {
    return 1
  }
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

foreach site $sites {
  lassign $site kind x y masters
  set site_masters {}
  set inputs 0
  foreach master_name $masters {
    set master [$db findMaster ${master_name}_ASAP7_75t_[dict get $spare_flavour $kind]]
    if {$master eq "NULL"} {
      error "spare.tcl: no master $master_name"
    }
    lappend site_masters $master_name $master
    incr inputs [tied_inputs $master]
  }
  set net [tie_net $x $y $inputs]
  set offset 0
  foreach {master_name master} $site_masters {
    set inst [odb::dbInst_create $block $master spare_${kind}_[incr spare_number]_$master_name]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    lappend spare_cells $inst
    if {[$master isSequential]} {
      [$inst findITerm D] connect $net
      lappend spare_flops $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Spare flip-flops: clock leaf and scan chain
# ----------------------------------------------------------------------------

# Each spare flop is clocked from the ungated core clock, which the tree
# step then buffers like any other sink, and follows the nearest flop of
# a core chain, sharing its scan enable
set clock_net [[$block findBTerm clk] getNet]
set chains {}
set chain_file [open $flow_build/scan_chains.txt r]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) count (\d+) in (\S+) out (\S+)$} $line -> index clock count in out]} {
    set flops {}
  } elseif {$line eq "end"} {
    if {[llength $flops] != $count} {
      error "spare.tcl: chain $index lists [llength $flops] flops, not $count"
    }
    lappend chains [list $index $clock $in $out $flops]
  } else {
    lappend flops $line
  }
}
close $chain_file

foreach spare $spare_flops {
  lassign [$spare getLocation] x y
  set best {}
  set best_distance {}
  set chain_number 0
  foreach chain $chains {
    lassign $chain index clock in out flops
    if {$clock eq "clk"} {
      set position 0
      foreach name $flops {
        lassign [[$block findInst $name] getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best [list $chain_number $position]
        }
        incr position
      }
    }
    incr chain_number
  }
  lassign $best chain_number position
  lassign [lindex $chains $chain_number] index clock in out flops
  set previous [$block findInst [lindex $flops $position]]
  set previous_net [[$previous findITerm QN] getNet]
  if {$position == [llength $flops] - 1} {
    set next_pin [[$block findInst scan_tail${index}_0] findITerm A]
  } else {
    set next_pin [[$block findInst [lindex $flops [expr {$position + 1}]]] findITerm SI]
  }
  if {[$next_pin getNet] ne $previous_net} {
    error "spare.tcl: chain $index is not stitched through [$previous getName]"
  }
  set spare_net [odb::dbNet_create $block [$spare getName]_qn]
  $next_pin disconnect
  $next_pin connect $spare_net
  [$spare findITerm QN] connect $spare_net
  [$spare findITerm SI] connect $previous_net
  [$spare findITerm SE] connect [[$previous findITerm SE] getNet]
  [$spare findITerm CLK] connect $clock_net
  lset chains $chain_number 4 [linsert $flops [expr {$position + 1}] [$spare getName]]
}

set chain_file [open $flow_build/scan_chains_spare.txt w]
foreach chain $chains {
  lassign $chain index clock in out flops
  if {[llength $flops] > $scan_max_flops} {
    error "spare.tcl: chain $index has [llength $flops] flops with its spares"
  }
  puts $chain_file "chain $index clock $clock count [llength $flops] in $in out $out"
  puts $chain_file [join $flops \n]
  puts $chain_file "end"
}
close $chain_file

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# Spare gates and ties stay out of every repair. Spare flops stay free,
# because the tree builder stops at a dont_touch sink.
foreach inst $spare_cells {
  if {![[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach tie $ties {
  set_dont_touch [get_nets [[lindex $tie 2] getName]]
}

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $flow_build/6_spare.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set design_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} &&
      ![string match spare_* [$inst getName]]} {
    incr design_cells
  }
}
array set by_master {}
array set by_kind {}
set list_file [open $flow_build/spare_cells.txt w]
foreach inst $spare_cells {
  set master_name [[$inst getMaster] getName]
  incr by_master($master_name)
  incr by_kind([lindex [split [$inst getName] _] 1])
  lassign [$inst getLocation] x y
  puts $list_file [format "%-40s %-22s %10.3f %10.3f" [$inst getName] $master_name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $list_file

file mkdir $flow_build/reports
set report [open $flow_build/reports/6_spare.rpt w]
puts $report "## summary"
puts $report [format "%-24s %12s" figure value]
puts $report [format "%-24s %12d" design_cells $design_cells]
puts $report [format "%-24s %12d" spare_cells [llength $spare_cells]]
puts $report [format "%-24s %12.2f" spare_pct [expr {100.0 * [llength $spare_cells] / $design_cells}]]
puts $report [format "%-24s %12d" spare_flops [llength $spare_flops]]
puts $report [format "%-24s %12d" spare_ties [llength $ties]]
puts $report [format "%-24s %12d" tie_inputs_max [tcl::mathfunc::max {*}[lmap tie $ties {lindex $tie 3}]]]
puts $report [format "%-24s %12d" handoff_sites [dict size $handoff_drivers]]
puts $report [format "%-24s %12d" register_sites $register_count]
puts $report [format "%-24s %12d" sites [llength $sites]]
puts $report [format "%-24s %s" pick_box_um [lmap value $pick_box {format %.1f [expr {$value / double($dbu)}]}]]
puts $report "## masters"
foreach name [lsort [array names by_master]] {
  puts $report [format "%-24s %12d" $name $by_master($name)]
}
puts $report "## kinds"
foreach name [lsort [array names by_kind]] {
  puts $report [format "%-24s %12d" $name $by_kind($name)]
}
puts $report "## end"
close $report
