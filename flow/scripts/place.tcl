# ============================================================================
# place.tcl : port buffers, repair, legalisation and placement reports
# ============================================================================

source flow/scripts/setup.tcl
load_stage $flow_build/5_gpl.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $flow_build/6_place.odb

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]

set std_cells 0
set std_area 0.0
set flops 0
set taps 0
set macro_area 0.0
array set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr std_cells
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
}
set util_pct [expr {100.0 * ($std_area + $macro_area) / $core_area}]

set setup_wns [sta::worst_slack -scene WC -max]
set setup_tns [sta::total_negative_slack -scene WC -max]
set hold_wns  [sta::worst_slack -scene BC -min]
set hold_tns  [sta::total_negative_slack -scene BC -min]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir $flow_build/reports
set report_file $flow_build/reports/6_place.rpt
set report [open $report_file w]
puts $report "## summary"
puts $report [format "%-24s %12s" figure value]
puts $report [format "%-24s %12s" sdc_mode          $sdc_mode]
puts $report [format "%-24s %12s" clocks            ideal]
puts $report [format "%-24s %12.2f" utilisation_pct   $util_pct]
puts $report [format "%-24s %12.1f" core_area_um2     $core_area]
puts $report [format "%-24s %12.1f" std_cell_area_um2 $std_area]
puts $report [format "%-24s %12.1f" macro_area_um2    $macro_area]
puts $report [format "%-24s %12d"   cells             $std_cells]
puts $report [format "%-24s %12d"   flops             $flops]
puts $report [format "%-24s %12d"   taps              $taps]
foreach vt {R L SL} {
  puts $report [format "%-24s %12.1f" vt_${vt}VT_pct [expr {100.0 * $vt_count($vt) / $std_cells}]]
}
puts $report [format "%-24s %12.1f" setup_wns_WC_ps $setup_wns]
puts $report [format "%-24s %12.1f" setup_tns_WC_ps $setup_tns]
puts $report [format "%-24s %12.1f" hold_wns_BC_ps  $hold_wns]
puts $report [format "%-24s %12.1f" hold_tns_BC_ps  $hold_tns]
puts $report "## setup paths WC"
close $report

report_checks -path_delay max -scenes WC -group_path_count 5 -fields {fanout} \
  -digits 1 >> $report_file
set report [open $report_file a]
puts $report "## hold paths BC"
close $report
report_checks -path_delay min -scenes BC -group_path_count 5 -digits 1 >> $report_file
set report [open $report_file a]
puts $report "## end"
close $report

# ----------------------------------------------------------------------------
# Boxes for the layout picture
# ----------------------------------------------------------------------------

proc box_line {kind box {name ""}} {
  set values {}
  foreach edge {xMin yMin xMax yMax} {
    lappend values [format %.3f [expr {[$box $edge] / 1000.0}]]
  }
  return [string trim "$kind $name [join $values]"]
}

set boxes [open $flow_build/reports/6_place_boxes.txt w]
puts $boxes [box_line die [$block getDieArea]]
puts $boxes [box_line core $core]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo [expr {int($macro_halo * 1000)}]
    puts $boxes [format "halo %.3f %.3f %.3f %.3f" \
      [expr {([$box xMin] - $halo) / 1000.0}] [expr {([$box yMin] - $halo) / 1000.0}] \
      [expr {([$box xMax] + $halo) / 1000.0}] [expr {([$box yMax] + $halo) / 1000.0}]]
    puts $boxes [box_line macro $box "[$inst getName] [$master getName]"]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    puts $boxes [box_line tap $box]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    puts $boxes [box_line flop $box]
  } else {
    puts $boxes [box_line cell $box]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $boxes [box_line pin $shape [$bterm getName]]
    }
  }
}
close $boxes

puts [exec sed -n {/## summary/,/## setup paths/p} $report_file]
