# ============================================================================
# rmc_top_133.sdc
# Constraints of the 133 MHz speed grade
# ============================================================================

# 1066 MS/s sample clock divided by 8; clk_reg follows at twice the period
set ::core_period_ns 7.5

source [file join [file dirname [info script]] rmc_top.sdc]
