# ============================================================================
# target_report_tight.sdc
# Extra setup uncertainty that target_report.tcl must report as missed
# ============================================================================

set_clock_uncertainty -setup 1.5 [get_clocks clk_core]
