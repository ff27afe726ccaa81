# ============================================================================
# clock_arrivals.tcl : register and SRAM clock arrivals of a final database
# ============================================================================

source flow/scripts/setup.tcl
source flow/scripts/report_stage.tcl
foreach name {ARRIVAL_ODB ARRIVAL_SPEF ARRIVAL_OUT} {
  if {![info exists ::env($name)]} {
    error "clock_arrivals.tcl: $name is not set"
  }
}
load_stage $::env(ARRIVAL_ODB)
foreach corner {WC BC} {
  read_spef -corner $corner $::env(ARRIVAL_SPEF)
}
read_mode func

set pins [concat [flop_clock_pins clk] [flop_clock_pins reg_clk] [sram_clock_pins]]
set channel [open $::env(ARRIVAL_OUT) w]
foreach entry [pin_arrivals $pins] {
  lassign $entry name late early
  set net [get_nets -of_objects [get_pins $name]]
  puts $channel [format "%s %.2f %.2f %s" $name $late $early [get_full_name $net]]
}
close $channel
puts "clock_arrivals.tcl: [llength $pins] clock pins written to $::env(ARRIVAL_OUT)"
