# ============================================================================
# timing_model.tcl : Liberty timing model of one corner
# ============================================================================

# One corner is loaded per session, because with several loaded the fast
# model takes the slow corner's clock-to-output delays and hides hold
# misses at the chip top
set corner  $::env(MODEL_CORNER)
set process [dict get {WC SS BC FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_2048x39 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(MODEL_ODB)
read_spef $::env(MODEL_SPEF)

# The model must not carry the SDC's driving cell, which would add the
# clock port's drive to every arc. The chip top applies its own drivers.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/constraints/ravenna_vhe.sdc

write_timing_model -library_name ravenna_vhe_$corner -cell_name ravenna_vhe \
  $::env(MODEL_LIB)
