# ============================================================================
# check_floorplan.tcl : placed database against the floorplan rules
# ============================================================================

# Utilisation may sit this many points from the target. Std cells take about
# 13 points of the core at the target, and scan, port buffers, repair and taps
# move their area by 8 to 24 percent after synthesis (about 3 points), so
# 4 points pass that spread but not a netlist far off the planned size.
set util_tolerance_pct 4.0

set failures 0
set passes 0

proc verdict {name problems} {
  global failures passes
  if {[llength $problems] == 0} {
    puts "PASS $name"
    incr passes
    return
  }
  puts "FAIL $name"
  foreach problem [lrange $problems 0 19] {
    puts "     $problem"
  }
  if {[llength $problems] > 20} {
    puts "     ... [expr {[llength $problems] - 20}] more"
  }
  incr failures
}

proc fail_now {message} {
  puts "FAIL $message"
  puts "0 passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CHECK_ODB CHECK_CHAINS CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    fail_now "inputs: $name is not set"
  }
}
set odb_file    $::env(CHECK_ODB)
set chain_file  $::env(CHECK_CHAINS)
set report_file $::env(CHECK_REPORT)
foreach file [list $odb_file $chain_file $report_file flow/settings.tcl flow/config.mk] {
  if {![file isfile $file]} {
    fail_now "inputs: $file is missing"
  }
}

source flow/settings.tcl
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_now "inputs: $odb_file holds no design"
}
set die  [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / 1000.0}] }

# ----------------------------------------------------------------------------
# Placement report
# ----------------------------------------------------------------------------

set handle [open $report_file]
set report [read $handle]
close $handle
set problems {}
foreach section {{## summary} {## setup paths WC} {## hold paths BC} {## end}} {
  if {[string first $section $report] < 0} {
    lappend problems "$report_file has no section '$section'"
  }
}
foreach figure {utilisation_pct setup_wns_WC_ps setup_tns_WC_ps hold_wns_BC_ps hold_tns_BC_ps cells} {
  if {![regexp -line "^$figure\\s+(\\S+)\$" $report -> value] || ![string is double -strict $value]} {
    lappend problems "$report_file has no figure $figure"
  }
}
verdict "report sections and figures" $problems

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------

set std_area 0.0
set macro_area 0.0
set macros {}
set std_cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set std_area [expr {$std_area + $area}]
    lappend std_cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util_pct [expr {100.0 * ($std_area + $macro_area) / $core_area}]
set problems {}
if {$unplaced > 0} {
  lappend problems "$unplaced instances are not placed"
}
if {abs($util_pct - $target_util_pct) > $util_tolerance_pct} {
  lappend problems [format "utilisation %.2f%% is outside %.1f +/- %.1f%%" \
    $util_pct $target_util_pct $util_tolerance_pct]
}
if {[regexp -line {^utilisation_pct\s+(\S+)$} $report -> reported] && abs($reported - $util_pct) > 0.05} {
  lappend problems [format "report gives %.2f%%, database %.2f%%" $reported $util_pct]
}
verdict [format "utilisation %.2f%% (target %.1f +/- %.1f)" $util_pct $target_util_pct $util_tolerance_pct] $problems

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# The specification allows at most 32% of the cells in SLVT. Taps are left
# out of the count, which can only raise the share.
set slvt_limit_pct 32.0
set slvt_cells  0
set logic_cells 0
foreach inst $std_cells {
  set master_name [[$inst getMaster] getName]
  if {[string match TAPCELL* $master_name]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt_cells
  }
}
set problems {}
if {$logic_cells == 0} {
  lappend problems "no standard cells found"
  set slvt_pct 0.0
} else {
  set slvt_pct [expr {100.0 * $slvt_cells / $logic_cells}]
}
if {$slvt_pct > $slvt_limit_pct} {
  lappend problems [format "SLVT share %.1f%% exceeds %.1f%%" $slvt_pct $slvt_limit_pct]
}
verdict [format "SLVT share %.1f%% of %d cells (at most %.1f%%)" $slvt_pct $logic_cells $slvt_limit_pct] $problems

# ----------------------------------------------------------------------------
# Macros: count, halo, orientation
# ----------------------------------------------------------------------------

# Three shadow, four tag and one bus-map macro, and a window macro for
# every two vDSPs of the package
set package_file [open rtl/vhe_pkg.sv]
set package_text [read $package_file]
close $package_file
if {![regexp {localparam int NUM_VDSP\s*=\s*(\d+);} $package_text -> num_vdsp]} {
  error "check_floorplan.tcl: NUM_VDSP not found in rtl/vhe_pkg.sv"
}
set expected_macros [expr {8 + $num_vdsp / 2}]
set problems {}
if {[llength $macros] != $expected_macros} {
  lappend problems "[llength $macros] macros, expected $expected_macros"
}
set halo [expr {int(round($macro_halo * 1000))}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst $std_cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend problems "[$inst getName] lies within $macro_halo um of $name"
    }
  }
}
verdict "no std cell within $macro_halo um of an SRAM" $problems

# A macro left of the spine must face east and one right of it west. A
# macro across the spine may face either way.
set spine [expr {([$core xMin] + [$core xMax]) / 2}]
set problems {}
foreach macro $macros {
  set name   [$macro getName]
  set orient [$macro getOrient]
  set box    [$macro getBBox]
  if {$orient ni {R0 MY}} {
    lappend problems "$name has orientation $orient"
    continue
  }
  set master [$macro getMaster]
  set width [$master getWidth]
  set pin_x {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set x [expr {([$geometry xMin] + [$geometry xMax]) / 2.0}]
        lappend pin_x [expr {$orient eq "MY" ? $width - $x : $x}]
      }
    }
  }
  if {[llength $pin_x] == 0} {
    lappend problems "$name has no signal pins"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set facing [expr {$mean > $width / 2.0 ? "east" : "west"}]
  if {[$box xMax] <= $spine && $facing ne "east"} {
    lappend problems "$name lies west of the spine with its pins facing $facing"
  }
  if {[$box xMin] >= $spine && $facing ne "west"} {
    lappend problems "$name lies east of the spine with its pins facing $facing"
  }
}
verdict "macro orientations R0 or MY with pins facing the spine" $problems

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------

set completion_y1 [expr {[um [$core yMin]] + $completion_band}]
set free_y0       [expr {$completion_y1 + $window_band}]
set free_y1       [expr {$free_y0 + $free_band}]

# With five window macros the free band is too short for hreq, which then
# shares the completion band with hcpl, as the floorplan places it
set hreq_band [expr {$free_band >= 20.0 ? "free" : "completion"}]
set rules [subst {
  {^hreq_}                         west  $hreq_band
  {^hcpl_}                         west  completion
  {^(freq|fcpl)_}                  east  completion
  {^(reg_|clk\$|rst_n\$|scan_|test_mode\$)} north any
}]
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern edge band} $rules {
    if {[regexp $pattern $name]} {
      set expected $edge
      set expected_band $band
      break
    }
  }
  if {$expected eq ""} {
    lappend problems "$name belongs to no interface"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2.0}]
      if {[$shape xMin] == [$die xMin]} {
        set edge west
      } elseif {[$shape xMax] == [$die xMax]} {
        set edge east
      } elseif {[$shape yMax] == [$die yMax]} {
        set edge north
      } elseif {[$shape yMin] == [$die yMin]} {
        set edge south
      } else {
        set edge inside
      }
      if {$edge ne $expected} {
        lappend problems "$name is on the $edge edge, expected $expected"
      }
      set layers [expr {$expected eq "north" ? $pin_layers_north : $pin_layers_side}]
      if {$layer ni $layers} {
        lappend problems "$name is on $layer, expected one of $layers"
      }
      if {$expected_band eq "free" && ($y < $free_y0 || $y > $free_y1)} {
        lappend problems [format "%s at y %.2f is outside the free band" $name $y]
      }
      if {$expected_band eq "completion" && $y > $completion_y1} {
        lappend problems [format "%s at y %.2f is outside the completion band" $name $y]
      }
    }
  }
}
verdict "pins on the edge and band of their interface" $problems

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Through buffers, inverters and clock gates back to a port
proc clock_port {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Through buffers back to the first driver that is not a buffer
proc source_of {net {own_port ""}} {
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $own_port} {
        return "port [$bterm getName]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "inst [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc port_source {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    return ""
  }
  return [source_of [$bterm getNet] $port_name]
}

set handle [open $chain_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set problems {}
set chains {}
set current ""
foreach line $lines {
  if {[regexp {^chain (\d+) clock (\S+) count (\d+) in (\S+) out (\S+)$} $line -> index clock count in out]} {
    if {$current ne ""} {
      lappend problems "chain [lindex $current 0] has no end line"
    }
    set current [list $index $clock $count $in $out {}]
  } elseif {$line eq "end"} {
    if {$current eq ""} {
      lappend problems "an end line stands outside a chain"
    } else {
      lappend chains $current
      set current ""
    }
  } elseif {$current ne "" && $line ne ""} {
    lset current 5 [concat [lindex $current 5] [list $line]]
  } else {
    lappend problems "cannot read '$line'"
  }
}
if {$current ne ""} {
  lappend problems "chain [lindex $current 0] has no end line"
}
if {[llength $chains] != $scan_core_chains + 1} {
  lappend problems "[llength $chains] chains, expected [expr {$scan_core_chains + 1}]"
}

set seen {}
foreach chain $chains {
  lassign $chain index clock count in out flops
  if {[llength $flops] != $count} {
    lappend problems "chain $index lists [llength $flops] flops but counts $count"
  }
  if {$count > $scan_max_flops} {
    lappend problems "chain $index has $count flops, more than $scan_max_flops"
  }
  set expected_clock [expr {$index == $scan_core_chains ? "reg_clk" : "clk"}]
  if {$clock ne $expected_clock} {
    lappend problems "chain $index is listed on $clock, expected $expected_clock"
  }
  set previous "port $in"
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "chain $index names $name, which is not in the database"
      set previous ""
      continue
    }
    dict incr seen $name
    if {[regexp {(^|\.)first_stage(\$|_reg|\[|$)} $name]} {
      lappend problems "chain $index runs through synchroniser first stage $name"
    }
    set flop_clock [clock_port [$inst findITerm CLK]]
    if {$flop_clock ne $clock} {
      lappend problems "chain $index on $clock holds $name, clocked by '$flop_clock'"
    }
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      lappend problems "chain $index holds $name, which has no scan input"
      set previous ""
      continue
    }
    set actual [source_of [$si getNet]]
    if {$previous ne "" && $actual ne $previous} {
      lappend problems "chain $index: $name shifts from '$actual', expected '$previous'"
    }
    set previous "inst $name"
  }
  set actual [port_source $out]
  if {[llength $flops] > 0 && $actual ne $previous} {
    lappend problems "chain $index: $out is driven by '$actual', expected '$previous'"
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    lappend problems "scan flop [$inst getName] is in no chain"
  }
}
dict for {name times} $seen {
  if {$times > 1} {
    lappend problems "$name is in $times chains"
  }
}
verdict "scan chains within $scan_max_flops flops, one clock each, stitched as listed" $problems

# ----------------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------------

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set problems {}
foreach layer [concat $min_signal_layer $max_signal_layer $pin_layers_side $pin_layers_north] {
  if {$layer ni $signal_layers} {
    lappend problems "settings.tcl names $layer for signals"
  }
}
set handle [open flow/config.mk]
set config [read $handle]
close $handle
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![regexp -line "^export $variable\\s*=\\s*(\\S+)\\s*\$" $config -> layer]} {
    lappend problems "config.mk sets no $variable"
  } elseif {$layer ni $signal_layers} {
    lappend problems "config.mk sets $variable to $layer"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $signal_layers} {
        lappend problems "[$bterm getName] has a pin on $layer"
      }
    }
  }
}
verdict "signals on M1 to M7" $problems

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
