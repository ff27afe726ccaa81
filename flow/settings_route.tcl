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

# A tree buffer whose farthest load lies further than this (um) is moved
# to the middle of its loads. The tree builder's own upper levels reach
# 30 to 47 um in run 26.
set clock_buffer_reach     55

# Every clock gate is cloned until it drives at most this many registers.
# At 32, 138 register clock pins behind the widest copies saw 77 ps of
# slew at TT against the 60 ps limit (run 10).
set clock_gate_cell        ICGx4_ASAP7_75t_R
set clock_gate_sinks       16

# The SRAM clock pins lead the register leaves by this much (ps), which
# covers the fakeram input hold of about 50 ps and gives the read paths
# the same amount of extra time
set sram_clock_lead        50

# SRAM trunk buffers stand this far apart (um) down the spine
set sram_trunk_step        60
set sram_lead_tolerance    15
set sram_rounds            6

# Early leaves and SRAMs are delayed by chains of small buffers. The leaves
# are brought up to the 97th percentile of their arrivals, so that the
# registers on port paths lie within 5% of the period of the mean arrival.
# A stage took 26 to 88 ps in run 13, the first behind a large net the
# longest, so whole stages are counted at 40 ps and rounded down.
set clock_delay_buffer     BUFx2_ASAP7_75t_R
set clock_delay_stage      40
set leaf_target_percentile 97
set leaf_rounds            4

# Routing and extraction took about 10 ps of setup from the global-route
# figures of run 10, so setup repair aims that far above zero. A hold
# margin of 15 ps took 6,788 buffers and 46 ps of setup, so hold keeps a
# small margin here and is repaired again on the routed database.
set setup_margin           20
set max_utilization        75
set setup_repair_tns       30
set hold_margin            5

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set clock_min_layer        M4

# Capacity held back from the global router on each layer. The first
# detailed route left two thirds of its markers on M2 and most of the rest
# on M3, where the cell pins are reached, so those two keep more room.
set route_adjustments {
  M2 0.50
  M3 0.40
  M4 0.25
  M5 0.25
  M6 0.25
  M7 0.25
}

# Slew is repaired this far (%) below the limit on global-route parasitics
set route_slew_margin      20

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

set route_end_iteration    64

# Detailed routing alone runs on 8 threads and needs about 27 GB. The
# thread count stays fixed, so that a rerun gives the same wires.
set route_threads          8

# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them. The placer fills a gap with cells of the
# implant beside it, so each threshold voltage needs its own fillers.
set fill_cells {
  FILLER_ASAP7_75t_R   FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}
