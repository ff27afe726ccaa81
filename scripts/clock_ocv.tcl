# ============================================================================
# clock_ocv.tcl : clock share of the worst setup paths
# ============================================================================

# Usage: CLOCK_ODB=... CLOCK_SPEF=... openroad -exit scripts/clock_ocv.tcl
source flow/scripts/setup.tcl
source flow/scripts/report_stage.tcl
foreach name {CLOCK_ODB CLOCK_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "clock_ocv.tcl: $name must name an existing file"
  }
}
load_stage $::env(CLOCK_ODB)
foreach corner {WC BC} {
  read_spef -corner $corner $::env(CLOCK_SPEF)
}
read_mode func

# Clock path figures of the ten worst setup paths at WC, read from the
# expanded report: launch and capture arrival at the register pins, the
# reconvergence credit, and the derate charged on the unshared part
set report_file [file tempfile report_path]
close $report_file
report_checks -path_delay max -scenes WC -group_path_count 10 \
  -format full_clock_expanded -digits 1 > $report_path
set report_file [open $report_path]
set text [read $report_file]
close $report_file
file delete $report_path
set paths [lsearch -all -inline -regexp \
  [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] {Path Group: clk\n}]
if {[llength $paths] == 0} {
  error "clock_ocv.tcl: no path in the report"
}

puts [format "%-44s %8s %8s %8s %8s %8s" "endpoint (ps)" launch capture crpr ocv slack]
foreach path $paths {
  set arrival_part [string range $path 0 [string first "data arrival time" $path]]
  set pins [regexp -all -inline {[\^v] (\S+) \(} $arrival_part]
  if {[llength $pins] == 0} {
    error "clock_ocv.tcl: a path without an endpoint"
  }
  set endpoint [lindex $pins end]
  set lines [split $path "\n"]
  set clock_pins {}
  set crpr 0.0
  set period 0.0
  foreach line $lines {
    if {[regexp {^\s*(?:\d+\s+)?(?:[\d.]+\s+)*([-\d.]+)\s+([-\d.]+)\s+\^\s+(\S+)/(CLK|clk) } $line -> delay time pin]} {
      lappend clock_pins $time
    }
    if {[regexp {([-\d.]+)\s+([-\d.]+)\s+clock reconvergence pessimism} $line -> crpr]} {}
    if {[regexp {^\s*([\d.]+)\s+([\d.]+)\s+clock clk \(rise edge\)} $line -> period]} {}
  }
  if {[llength $clock_pins] < 1 || ![regexp {([-\d.]+)\s+slack} $path -> slack]} {
    error "clock_ocv.tcl: cannot read the path to $endpoint"
  }
  set launch  [lindex $clock_pins 0]
  set capture [expr {[llength $clock_pins] > 1 ? [lindex $clock_pins end] - $period : 0.0}]
  set ocv [expr {0.05 / 1.05 * $launch + 0.05 / 0.95 * $capture - $crpr}]
  puts [format "%-44s %8.1f %8.1f %8.1f %8.1f %8.1f" \
    [string range $endpoint end-43 end] $launch $capture $crpr $ocv $slack]
}

# Clock tree cells and their power
set buffers 0
set delay_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr buffers
    if {[regexp {clkdly} [$inst getName]]} {
      incr delay_buffers
    }
  }
}
puts "clock_ocv.tcl: $buffers clock buffers, $delay_buffers of them delay buffers"
report_power -corner WC
