# ============================================================================
# settings_route.tcl : clock tree, routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers          {BUFx12f_ASAP7_75t_L}
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_cluster_size     20
set clock_cluster_diameter 50

# The SRAM clock pins lead the register leaves by this much (ps), which
# covers the fakeram input hold of about 50 ps and gives the read paths
# the same amount of extra time
set sram_clock_lead        50

set sram_tap_trials        1
set hold_margin            5

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set clock_min_layer        M4
set route_adjustment       0.25

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

set route_end_iteration    64

# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them
set fill_cells             {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
