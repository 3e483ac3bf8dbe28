# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block      [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
source $::env(FLOW_DIR)/../scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Global-route parasitics read the reset tree and the clock detours around
# the macro columns short, so the last misses are repaired here on the
# routed wires. The kit's extraction rules are nominal, so the slow corner
# takes their capacitance times 1.12 and the fast corner times 0.88, as
# sign-off does.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal

proc extract_corners {stem} {
  extract_parasitics -ext_model_file $::extraction_rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $stem.slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $stem.fast.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stem.$corner.spef
  }
}
set spef_stem $::env(BUILD_DIR)/7_eco
extract_corners $spef_stem

set report [open $report_dir/eco.rpt w]
proc slack_lines {report label} {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts $report [format "%-36s %10.3f ns" "$label, worst $side, $corner" [worst_corner_slack $corner $side]]
      puts $report [format "%-36s %10.3f ns" "$label, total negative $side, $corner" [total_corner_slack $corner $side]]
    }
  }
}
slack_lines $report "before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

# The SRAMs' n-well reaches their top edge, and a mirrored row 1.08 um above
# an unflipped macro put the cells' n-well within 1.8 um of it (NW.b1 on
# the first sign-off DRC). Rows are cut to 2 um from every macro, and the
# cells on the removed rows are legalized below with the rest.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 40.0

# Clock nets whose register pins see more than 0.18 ns of slew at the slow
# corner (about 0.12 ns at the typical one) get a buffer at the centre of
# their sinks, so the last wire is short.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || [get_property $pin is_register_clock] != 1} continue
    lappend sinks $iterm
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {[llength $sinks] == 0 || $worst <= 0.18} continue
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set buffer [odb::dbInst_create $block $clock_buffer "clock_split_$split_nets"]
  set leaf [odb::dbNet_create $block "clock_split_net_$split_nets"]
  $leaf setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  incr split_nets
}
puts "eco: $split_nets clock nets split"

# Slew and capacitance with test_mode free, as at placement, and a margin
# for the difference between this extraction and sign-off's.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 5

detailed_placement
check_placement

# The router stops on wires of the routed database that it reads back
# (DRT-1010, slanted segments at pins of unchanged nets), so every signal
# wire is taken up and the whole design is routed again on the new guides.
set routed_again 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr routed_again
}
puts "eco: wires of $routed_again nets taken up"
global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set route_args [list -droute_end_iter 30 -output_drc $report_dir/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  detailed_route {*}$route_args
  incr antenna_round
}
check_antennas -report_file $report_dir/eco_antenna.rpt
write_db $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_corners $spef_stem
slack_lines $report "after"
puts $report [format "%-36s %10d" "nets routed again" $routed_again]
puts $report [format "%-36s %10d" "cells" [llength [$block getInsts]]]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
