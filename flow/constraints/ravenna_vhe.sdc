# ============================================================================
# ravenna_vhe.sdc : timing constraints for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names func or shift. Without a name the flow's own mode applies,
# which times the functional clocks with scan_en left free so that shift
# paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "ravenna_vhe.sdc: unknown mode $sdc_mode"
}

if {$sdc_mode eq "shift"} {
  set clk_period     10000
  set reg_clk_period 10000
} else {
  set clk_period     889
  set reg_clk_period 4000
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 25  [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold  10  [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------

# Functional mode: scan shift and the reset bypass are off
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Shift mode: every chain shifts and the resets bypass their synchronisers.
# The tester holds both resets inactive while the chains shift, because no
# register loads its functional input with scan_en high.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
}

# Flow mode: test_mode only selects the reset bypass, which only shift mode uses
if {$sdc_mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set host_inputs    [get_ports {hreq_valid hreq_hdr[*] hreq_sb[*] hcpl_ready}]
set host_outputs   [get_ports {hreq_ready hcpl_valid hcpl_hdr[*] hcpl_sb[*]}]
set fabric_inputs  [get_ports {fcpl_valid fcpl_hdr[*] fcpl_sb[*] freq_ready}]
set fabric_outputs [get_ports {fcpl_ready freq_valid freq_hdr[*] freq_sb[*]}]
set reg_inputs     [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs    [get_ports {reg_ack reg_rdata[*]}]
set scan_core_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                               scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                               scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                               scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                               scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_reg_in    [get_ports {scan_in[15]}]
set scan_reg_out   [get_ports {scan_out[15]}]
set test_inputs    [get_ports {scan_en test_mode}]
set async_inputs   [get_ports {rst_n reg_rst_n}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Shift mode has no interface budgets, so every output sees the common load
if {$sdc_mode eq "shift"} {
  set_load 5 [all_outputs]
} else {
  set_load 4  $host_outputs
  set_load 10 $fabric_outputs
  set_load 5  $reg_outputs
  set_load 5  [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so they carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port budgets, clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

if {$sdc_mode eq "shift"} {
  set host_delay   [expr {0.4 * $clk_period}]
  set fabric_delay [expr {0.4 * $clk_period}]
  set reg_delay    [expr {0.4 * $reg_clk_period}]
} else {
  set host_delay   355
  set fabric_delay 445
  set reg_delay    1800
}
set scan_core_delay [expr {0.4 * $clk_period}]
set scan_reg_delay  [expr {0.4 * $reg_clk_period}]

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $host_delay      $host_inputs
set_input_delay  {*}$outside -min 0                $host_inputs
set_output_delay {*}$outside -max $host_delay      $host_outputs
set_output_delay {*}$outside -min 0                $host_outputs

set_input_delay  {*}$outside -max $fabric_delay    $fabric_inputs
set_input_delay  {*}$outside -min 0                $fabric_inputs
set_output_delay {*}$outside -max $fabric_delay    $fabric_outputs
set_output_delay {*}$outside -min 0                $fabric_outputs

set_input_delay  {*}$outside -max $scan_core_delay $scan_core_in
set_input_delay  {*}$outside -min 0                $scan_core_in
set_output_delay {*}$outside -max $scan_core_delay $scan_core_out
set_output_delay {*}$outside -min 0                $scan_core_out

# scan_en and test_mode reach both domains but count from clk alone, so their
# paths into reg_clk registers fall under the crossing bound below
set_input_delay  {*}$outside -max $scan_core_delay $test_inputs
set_input_delay  {*}$outside -min 0                $test_inputs

# ----------------------------------------------------------------------------
# Port budgets, reg_clk
# ----------------------------------------------------------------------------

set reg_outside [at_mean_arrival reg_clk]

set_input_delay  {*}$reg_outside -max $reg_delay      $reg_inputs
set_input_delay  {*}$reg_outside -min 0               $reg_inputs
set_output_delay {*}$reg_outside -max $reg_delay      $reg_outputs
set_output_delay {*}$reg_outside -min 0               $reg_outputs

set_input_delay  {*}$reg_outside -max $scan_reg_delay $scan_reg_in
set_input_delay  {*}$reg_outside -min 0               $scan_reg_in
set_output_delay {*}$reg_outside -max $scan_reg_delay $scan_reg_out
set_output_delay {*}$reg_outside -min 0               $scan_reg_out

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# reg_clk to clk: the handshake is synchronised, so only skew between its bits is bounded
set_max_delay 889 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk: the acknowledge and read data are synchronised the same way
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# reg_clk to clk: the synchroniser resamples, so hold across it has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk: the synchroniser resamples, so hold across it has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The zero input delays of the two resets only anchor their bound to a
# clock edge. They count from the ideal edge, not from the mean register
# arrival, because a reset edge has no relation to the tree's insertion
# delay, which would otherwise take up most of the bound. Shift mode holds
# both resets, so the bound is left out there.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

if {$sdc_mode ne "shift"} {
  # Both resets are asynchronous and enter through their own synchronisers
  set_max_delay 889 -ignore_clock_latency -from $async_inputs

  # A reset edge has no hold relation to either clock
  set_false_path -hold -from $async_inputs
}
