# ============================================================================
# shift_133.sdc
# Scan shift mode constraints of the 133 MHz grade
# ============================================================================

set ::sdc_mode shift
source [file join [file dirname [info script]] rmc_top_133.sdc]
