# ============================================================================
# pdn.tcl : rails, straps and the M8/M9 mesh
# ============================================================================

source flow/scripts/setup.tcl
load_stage $flow_build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 straps lie under the M9 straps and carry the M6 straps up to the mesh,
# because a stack from M6 straight to M9 shorts against the other net's M8.

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The M5 straps of the core grid cross the SRAMs' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_build/3_pdn.odb
