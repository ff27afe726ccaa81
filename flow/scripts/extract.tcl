# ============================================================================
# extract.tcl : parasitics of a routed database
# ============================================================================

source flow/scripts/setup.tcl
load_stage $::env(EXTRACT_ODB)

# Extraction changes the router's patches in memory, so this session
# writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
