# ============================================================================
# count_cells.tcl : cell counts and area of a netlist database
# ============================================================================

foreach name {COUNT_ODB COUNT_FILE} {
  if {![info exists ::env($name)]} {
    error "count_cells.tcl: $name is not set"
  }
}
set odb_file   $::env(COUNT_ODB)
set count_file $::env(COUNT_FILE)
read_db $odb_file
set block [ord::get_db_block]

# Classify
set total 0
set flops 0
set clock_gates 0
set buffers 0
set inverters 0
set ties 0
set macros 0
set std_area 0.0
set macro_area 0.0
array set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr total
  set std_area [expr {$std_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    incr vt_count($vt)
  }
  if {[string match ICG* $name]} {
    incr clock_gates
  } elseif {[$master isSequential]} {
    incr flops
  } elseif {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  } elseif {[regexp {^INV} $name]} {
    incr inverters
  } elseif {[regexp {^TIE} $name]} {
    incr ties
  }
}
set logic [expr {$total - $flops - $clock_gates - $buffers}]

# Report
set out [open $count_file w]
puts $out [format "%-28s %12s" figure value]
puts $out [format "%-28s %12d" cells_total       $total]
puts $out [format "%-28s %12d" cells_flops       $flops]
puts $out [format "%-28s %12d" cells_clock_gates $clock_gates]
puts $out [format "%-28s %12d" cells_buffers     $buffers]
puts $out [format "%-28s %12d" cells_inverters   $inverters]
puts $out [format "%-28s %12d" cells_ties        $ties]
puts $out [format "%-28s %12d" cells_logic_no_buffers $logic]
puts $out [format "%-28s %12.1f" std_cell_area_um2 $std_area]
puts $out [format "%-28s %12d" macros            $macros]
puts $out [format "%-28s %12.1f" macro_area_um2    $macro_area]
foreach vt {R L SL} {
  set share [expr {$total ? 100.0 * $vt_count($vt) / $total : 0.0}]
  puts $out [format "%-28s %12.1f" vt_${vt}VT_pct $share]
}
close $out
puts [exec cat $count_file]
