# ============================================================================
# final.tcl : fill, final database, DEF and extracted timing
# ============================================================================

source flow/scripts/setup.tcl
source flow/settings_route.tcl
source flow/scripts/report_stage.tcl
load_stage $flow_build/9_route.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db      $flow_build/10_final.odb
write_def     $flow_build/10_final.def
write_verilog $flow_build/10_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/10_final.spef
foreach corner {WC BC} {
  read_spef -corner $corner $flow_build/10_final.spef
}

read_mode func

set filler_count 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr filler_count
  }
}

file mkdir $flow_build/reports
write_stage_report $flow_build/reports/10_final.rpt final \
  [list parasitics extracted filler_cells $filler_count]
