# ============================================================================
# func_133.sdc
# Functional mode constraints of the 133 MHz grade
# ============================================================================

set ::sdc_mode func
source [file join [file dirname [info script]] rmc_top_133.sdc]
