# ============================================================================
# shift.sdc : scan shift mode for sign-off
# ============================================================================

set SIGNOFF_MODE shift
source flow/constraints/ravenna_vhe.sdc
