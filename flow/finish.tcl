# ============================================================================
# finish.tcl
# Fill, final netlist, parasitics and GDS
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block      [ord::get_db_block]
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
set final      [file rootname $::env(OUTPUT)]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break M1.b beside some
# neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Database, netlist and DEF
# ----------------------------------------------------------------------------

write_db $::env(OUTPUT)
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v
write_def $final.def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit ships one set of nominal extraction rules. The hand-off SPEF is
# nominal, and the reports here read its capacitance times 1.12 at the slow
# corner and 0.88 at the fast one, as sign-off does.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $final.slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $final.fast.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.$corner.spef
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

exec klayout -b -r $::env(FLOW_DIR)/stream.py \
  -rd def_file=$final.def -rd gds_file=$final.gds -rd top=[$block getName] \
  >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/../scripts/clock_report.tcl
set report [open $report_dir/final.rpt w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $report [format "%-28s %10.3f ns" "worst $side slack, $corner" [worst_corner_slack $corner $side]]
    puts $report [format "%-28s %10.3f ns" "total negative $side, $corner" [total_corner_slack $corner $side]]
  }
}
set placed 0
set fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fill
  } else {
    incr placed
  }
}
puts $report [format "%-28s %10d" "cells, fill excluded" $placed]
puts $report [format "%-28s %10d" "fill cells" $fill]
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
write_clock_report $report_dir/final_clocks.rpt
