# ============================================================================
# func.sdc : functional mode for sign-off
# ============================================================================

set SIGNOFF_MODE func
source flow/constraints/ravenna_vhe.sdc
