# ============================================================================
# config.mk : OpenROAD-flow-scripts synthesis settings
# ============================================================================

VHE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = ravenna_vhe
export DESIGN_NICKNAME = ravenna_vhe
export PLATFORM        = asap7

# The package goes first. The simulation models of the SRAMs stay out, so
# the macros remain black boxes with the platform's views.
export VERILOG_FILES    = $(VHE_ROOT)/rtl/vhe_pkg.sv \
                          $(filter-out %/vhe_pkg.sv,$(sort $(wildcard $(VHE_ROOT)/rtl/*.sv)))
export SDC_FILE         = $(VHE_ROOT)/flow/constraints/ravenna_vhe.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

VHE_MACROS = fakeram7_64x256 fakeram7_2048x39 fakeram_256x64 fakeram7_256x32

export ADDITIONAL_LEFS = $(foreach m,$(VHE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(VHE_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889
export ABC_AREA               = 0
export SYNTH_ARGS             = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# The stock full and half adders give slow ripple carries at this size
export ADDER_MAP_FILE         =

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
