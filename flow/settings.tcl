# ============================================================================
# settings.tcl : floorplan, grid, scan and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 141 x 421 um rounded up to whole sites (0.054 um) and rows (0.27 um)
set core_width        141.048
set core_height       421.2
set core_margin       2.16

# Bands from south to north; the trap band takes the rounding
set completion_band   92.0
set window_band       152.4
set free_band         5.64
set trap_band         171.16

set macro_halo        2.0
set tag_channel       40.0
set target_util_pct   48.0

# Macro origins snap to these grids so that the M4 pins sit on M4 tracks
set macro_grid_x      0.108
set macro_grid_y      0.048

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------

set pin_layers_side   {M4 M6}
set pin_layers_north  {M5 M7}
set min_signal_layer  M2
set max_signal_layer  M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.300
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         0.513
set m7_width          0.544
set m7_spacing        1.6
set mesh_width        1.6
set mesh_spacing      1.6
set mesh_pitch        20.0
set mesh_offset       4.0

# Via arrays at the kit's minimum cut spacing break the deck above M6
set cut_pitch_m6_m7   {0.078 0.078}
set cut_pitch_m7_m8   {0.114 0.114}
set cut_pitch_m8_m9   {0.114 0.114}

# Extraction values for the supply-only layers, which the platform leaves at zero
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_core_chains  15
set scan_max_flops    1000
set scan_aim_flops    800
set scan_band_height  10.8

# Delay buffers at each chain head and tail, about 11 ps each at FF
set scan_delay_buffer BUFx2_ASAP7_75t_R
set scan_head_stages  4
set scan_tail_stages  2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tap_distance      25
set place_density     0.60
set max_fanout        24

# Setup repair aims this far past zero (ps) to leave room for the clock tree
set setup_margin      20
