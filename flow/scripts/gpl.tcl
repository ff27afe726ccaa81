# ============================================================================
# gpl.tcl : global placement and scan chain stitching
# ============================================================================

source flow/scripts/setup.tcl
load_stage $flow_build/3_pdn.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_routing_layers -clock  M4-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25

global_placement \
  -density $place_density \
  -timing_driven \
  -routability_driven \
  -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

proc scan_flops_of {clock} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set core_flops [scan_flops_of clk]
set reg_flops  [scan_flops_of reg_clk]

# A flop on both clocks or on neither would break a chain in shift
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set both [llength [lsort -unique [concat $core_flops $reg_flops]]]
if {$both != [llength $core_flops] + [llength $reg_flops] || $both != $scan_total} {
  error "gpl.tcl: $scan_total scan flops, [llength $core_flops] on clk and [llength $reg_flops] on reg_clk"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Bands of rows from north to south, walked east and west in turn, so that
# each chain covers one compact stretch of the core.
proc serpentine {insts} {
  global scan_band_height
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {int($y / ($scan_band_height * 1000.0))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {-$band}] $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc split_even {items parts} {
  set size [expr {int(ceil([llength $items] / double($parts)))}]
  set chunks {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend chunks [lrange $items [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
  }
  return $chunks
}

set chains {}
set index 0
foreach flops [split_even [serpentine $core_flops] $scan_core_chains] {
  lappend chains [list $index clk $flops]
  incr index
}
lappend chains [list $scan_core_chains reg_clk [serpentine $reg_flops]]

foreach chain $chains {
  lassign $chain index clock flops
  set count [llength $flops]
  if {$count == 0 || $count > $scan_max_flops} {
    error "gpl.tcl: chain $index on $clock has $count flops"
  }
  if {$count > $scan_aim_flops} {
    puts "gpl.tcl: chain $index on $clock has $count flops, above the aim of $scan_aim_flops"
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low, usually through a port buffer. The
# buffer is kept and rewired, and a tie cell left without loads is removed.
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  set driver NULL
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set tie_net NULL
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] \
        && [llength [$old_net getBTerms]] == 1 && [llength [$old_net getITerms]] == 1} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $old_net
    $bterm disconnect
    $bterm connect $net
  }
  if {$tie_net eq "NULL"} return
  set loads 0
  set tie NULL
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0 && $tie ne "NULL" \
        && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# The scan ports count from the mean register arrival with a minimum delay
# of zero, so a chain head clocked later than the mean, or a tail clocked
# earlier, misses hold at the port by the clock spread. Each head and tail
# therefore gets a short chain of delay buffers beside its flop, which the
# 355 ps setup budget of the ports easily carries in both modes.
proc delay_chain {net count name inst} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_delay_buffer]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_${stage}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  return $net
}

set chain_file [open $flow_build/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock flops
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous [delay_chain $previous $scan_head_stages scan_head${index} [lindex $flops 0]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set previous [delay_chain $previous $scan_tail_stages scan_tail${index} [lindex $flops end]]
  drive_port "scan_out\[$index\]" $previous

  puts $chain_file "chain $index clock $clock count [llength $flops] in scan_in\[$index\] out scan_out\[$index\]"
  foreach inst $flops {
    puts $chain_file [$inst getName]
  }
  puts $chain_file "end"
}
close $chain_file

write_db $flow_build/5_gpl.odb
