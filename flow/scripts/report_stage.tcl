# ============================================================================
# report_stage.tcl : timing modes, clock figures and stage reports
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Reads the constraints again in one mode, after the tree. The case analysis
# of an earlier read stays until it is undone, so it is cleared first.
proc read_mode {mode} {
  global sdc_file
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {$mode eq "flow"} {
    unset -nocomplain ::SIGNOFF_MODE
  } else {
    set ::SIGNOFF_MODE $mode
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Arrivals in ps at the register clock pins of one clock, or at the SRAM
# clock pins. The late figure is the slowest corner's, the early one the
# fastest corner's.
proc pin_arrivals {pins} {
  set values {}
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "report_stage.tcl: [get_full_name $pin] has no clock arrival"
    }
    lappend values [list [get_full_name $pin] $late $early]
  }
  return $values
}

proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

proc arrival_figures {values} {
  if {[llength $values] == 0} {
    return {0 0 0 0 0 0 0}
  }
  set late  [lmap value $values {lindex $value 1}]
  set early [lmap value $values {lindex $value 2}]
  set late_sum 0.0
  foreach value $late { set late_sum [expr {$late_sum + $value}] }
  set late  [lsort -real $late]
  set early [lsort -real $early]
  return [list [llength $values] \
    [lindex $late 0] [expr {$late_sum / [llength $late]}] [lindex $late end] \
    [lindex $early 0] [lindex $early end] \
    [expr {[lindex $late end] - [lindex $late 0]}]]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc write_stage_report {report_file stage extra} {
  set report [open $report_file w]
  puts $report "## summary"
  puts $report [format "%-28s %12s" figure value]
  puts $report [format "%-28s %12s" stage $stage]
  puts $report [format "%-28s %12s" sdc_mode $::sdc_mode]
  foreach {name value} $extra {
    puts $report [format "%-28s %12s" $name $value]
  }

  # Counted as in placement: the cells without taps, the area with them,
  # and fill in neither. Spare cells are counted apart, and the SLVT share
  # is taken over the design's own cells.
  set cells 0
  set spare_cells 0
  set slvt_cells 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match spare_* [$inst getName]]} {
      incr spare_cells
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  puts $report [format "%-28s %12d"   cells $cells]
  puts $report [format "%-28s %12d"   spare_cells $spare_cells]
  puts $report [format "%-28s %12.1f" std_cell_area_um2 $cell_area]
  puts $report [format "%-28s %12.1f" slvt_cells_pct [expr {100.0 * $slvt_cells / $cells}]]

  foreach clock {clk reg_clk} {
    lassign [arrival_figures [pin_arrivals [flop_clock_pins $clock]]] \
      count late_min late_mean late_max early_min early_max spread
    puts $report [format "%-28s %12d"   ${clock}_sinks $count]
    puts $report [format "%-28s %12.1f" ${clock}_insertion_WC_min_ps  $late_min]
    puts $report [format "%-28s %12.1f" ${clock}_insertion_WC_mean_ps $late_mean]
    puts $report [format "%-28s %12.1f" ${clock}_insertion_WC_max_ps  $late_max]
    puts $report [format "%-28s %12.1f" ${clock}_insertion_BC_min_ps  $early_min]
    puts $report [format "%-28s %12.1f" ${clock}_insertion_BC_max_ps  $early_max]
    puts $report [format "%-28s %12.1f" ${clock}_spread_WC_ps         $spread]
  }

  lassign [arrival_figures [pin_arrivals [sram_clock_pins]]] \
    count late_min late_mean late_max early_min early_max spread
  puts $report [format "%-28s %12d"   sram_clock_pins $count]
  puts $report [format "%-28s %12.1f" sram_insertion_WC_min_ps $late_min]
  puts $report [format "%-28s %12.1f" sram_insertion_WC_max_ps $late_max]

  puts $report [format "%-28s %12.1f" setup_wns_WC_ps [sta::worst_slack -scene WC -max]]
  puts $report [format "%-28s %12.1f" setup_tns_WC_ps [sta::total_negative_slack -scene WC -max]]
  puts $report [format "%-28s %12.1f" hold_wns_BC_ps  [sta::worst_slack -scene BC -min]]
  puts $report [format "%-28s %12.1f" hold_tns_BC_ps  [sta::total_negative_slack -scene BC -min]]
  close $report

  # Skew as the timer sees it, then the worst paths
  foreach {title args} {
    "## clock skew setup WC" {-setup -scenes WC}
    "## clock skew hold BC"  {-hold -scenes BC}
  } {
    set report [open $report_file a]
    puts $report $title
    close $report
    report_clock_skew {*}$args -digits 1 >> $report_file
  }

  set report [open $report_file a]
  puts $report "## SRAM clock pins"
  foreach value [pin_arrivals [sram_clock_pins]] {
    puts $report [format "%-64s %8.1f %8.1f" {*}$value]
  }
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

  puts [exec sed -n {/## summary/,/## clock skew setup/p} $report_file]
}
