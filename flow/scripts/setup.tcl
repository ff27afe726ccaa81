# ============================================================================
# setup.tcl : corners, libraries and parasitics for every stage
# ============================================================================

set_thread_count 4
source flow/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set flow_build   build/flow
set sdc_file     flow/constraints/ravenna_vhe.sdc
set macro_names  {fakeram7_64x256 fakeram7_2048x39 fakeram_256x64 fakeram7_256x32}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The FF RVT SIMPLE view has arcs that SS lacks, and the macro views are read
# once for each corner. Both warnings repeat thousands of times.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# The fakeram views are typical only, so both corners read the same file
define_corners WC BC
foreach {corner process} {WC SS BC FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc set_flow_rc {} {
  global platform_dir m8_resistance m9_resistance
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

proc load_stage {odb_file} {
  global sdc_file
  if {![file exists $odb_file]} {
    error "setup.tcl: $odb_file is missing; run the previous stage first"
  }
  read_db $odb_file
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
  set_flow_rc
  read_sdc $sdc_file

  # A repair limit of the flow only, so that scan_en and the resets get
  # buffer trees rather than chains along one long wire
  set_max_fanout $::max_fanout [current_design]
}
