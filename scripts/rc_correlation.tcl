# ============================================================================
# rc_correlation.tcl : global-route estimate or extraction, net and path dump
# ============================================================================

source flow/scripts/setup.tcl
source flow/settings_route.tcl
source flow/scripts/report_stage.tcl
set out_dir $::env(CORR_OUT)
file mkdir $out_dir

# Net sections of a SPEF file, with the text ahead of them
proc spef_blocks {spef_file header_name} {
  upvar $header_name header
  set channel [open $spef_file]
  set text [read $channel]
  close $channel
  set first [string first "*D_NET " $text]
  set header [string range $text 0 [expr {$first - 1}]]
  return [lrange [split [string map [list "*D_NET " \x01] [string range $text $first end]] \x01] 1 end]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(CORR_STAGE) eq "route"} {
  load_stage $flow_build/9_route.odb
  foreach corner {WC BC} {
    read_spef -corner $corner $flow_build/9_route.spef
  }
  set length_options {-detailed_route}
} else {
  load_stage $flow_build/8_grt.odb
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  set_routing_layers -clock  $clock_min_layer-$max_signal_layer
  if {![grt::have_routes]} {
    read_guides $flow_build/8_route.guide
  }

  # Clock nets estimated with values of their own
  if {[info exists ::env(CORR_CLOCK_RC)]} {
    source $::env(CORR_CLOCK_RC)
    estimate_parasitics -global_routing -spef_file $out_dir/clock.spef
  }

  # Trial values replace the platform's after load_stage has set them
  if {[info exists ::env(CORR_RC)]} {
    source $::env(CORR_RC)
  }
  estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef

  # A SPEF read replaces every net's parasitics, so the clock nets are
  # swapped into the signal estimate and the whole file is read back
  if {[info exists ::env(CORR_CLOCK_RC)]} {
    set clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [string map {\\ ""} [$net getName]] 1
      }
    }
    set clock_blocks {}
    foreach block [spef_blocks $out_dir/clock_WC.spef header] {
      regexp {^\S+} $block name
      if {[dict exists $clock_nets [string map {\\ ""} $name]]} {
        dict set clock_blocks $name $block
      }
    }
    puts "rc_correlation.tcl: [dict size $clock_blocks] clock nets from the clock estimate"
    set merged {}
    foreach block [spef_blocks $out_dir/estimate_WC.spef header] {
      regexp {^\S+} $block name
      if {[dict exists $clock_blocks $name]} {
        set block [dict get $clock_blocks $name]
      }
      lappend merged $block
    }
    set channel [open $out_dir/merged.spef w]
    puts -nonewline $channel "$header*D_NET [join $merged {*D_NET }]"
    close $channel
    foreach corner {WC BC} {
      read_spef -corner $corner $out_dir/merged.spef
    }
  }
  set length_options {-global_route}
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

read_mode func
set setup_wns [sta::worst_slack -scene WC -max]
set setup_tns [sta::total_negative_slack -scene WC -max]
report_checks -path_delay max -scenes WC -group_path_count 2000 -endpoint_path_count 1 \
  -format json > $out_dir/setup_paths.json
report_checks -path_delay max -scenes WC -group_path_count 20000 -endpoint_path_count 1 \
  -format end > $out_dir/setup_endpoints.txt

read_mode flow
set hold_wns [sta::worst_slack -scene BC -min]
set hold_tns [sta::total_negative_slack -scene BC -min]
report_checks -path_delay min -scenes BC -group_path_count 20000 -endpoint_path_count 1 \
  -format end > $out_dir/hold_endpoints.txt

set summary [open $out_dir/summary.txt w]
puts $summary [format "setup_wns_WC_ps %.1f\nsetup_tns_WC_ps %.1f\nhold_wns_BC_ps %.1f\nhold_tns_BC_ps %.1f" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
puts [exec cat $out_dir/summary.txt]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

if {![info exists ::env(CORR_RC)]} {
  set routed_nets {}
  set clock_file [open $out_dir/clock_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type eq "CLOCK"} {
      puts $clock_file [$net getName]
    }
    if {$type in {CLOCK SIGNAL}} {
      lappend routed_nets [$net getName]
    }
  }
  close $clock_file

  # Names with escaped brackets are not found here, so those nets get no length
  report_wire_length -net [get_nets $routed_nets] {*}$length_options -verbose \
    -file $out_dir/wire_length.csv
}
