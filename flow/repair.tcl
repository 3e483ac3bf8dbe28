# ============================================================================
# repair.tcl
# Timing and electrical repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/../scripts/clock_report.tcl

set block      [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports
set spef_stem  [file rootname $::env(OUTPUT)]
set stage      [string range [file tail $spef_stem] 2 end]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Extraction and figures
# ----------------------------------------------------------------------------

# The kit's rules are nominal, so the slow corner takes their capacitance
# times 1.12 and the fast corner times 0.88, as sign-off does.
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

  # A later extraction in the session comes out divided by the last factor
  # given to adjust_rc (1.27 times the capacitance here), so the factor is
  # set back to 1.
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}

# Setup is read with scan_en low, as in the functional mode, and hold with
# it free, so that the shift paths count. The electrical report has to come
# before the counts, because the fanout count crashes in a session that has
# not yet checked fanout.
proc record_figures {label} {
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {slow fast} {
    lappend figures [worst_corner_slack $corner max] [total_corner_slack $corner max]
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    lappend figures [worst_corner_slack $corner min] [total_corner_slack $corner min]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::report_dir/${::stage}_${label}_electrical.rpt
  lappend figures [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
  return $figures
}

# The pins of a net, to find the nets that the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Placement estimates come first and are replaced by the extracted values,
# so that a net the repair makes or changes gets an estimate of its wire.
# With no estimate at all (EST-0027) the repair takes the new nets for
# wireless and drives long wires with sg13g2_buf_1.
estimate_parasitics -placement

# Extraction rewrites every routed wire in driver-to-load order, and the
# detailed router misreads a turn into an extended end point of that order
# as one slanted segment (DRT-1010) on nets that nothing else touched. The
# router's own wires are therefore detached while copies of them are
# extracted, and attached again afterwards.
set routed_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wire detach
  [odb::dbWire_create $net] append $wire
  lappend routed_wires $net $wire
}
extract_corners ${spef_stem}_before
foreach {net wire} $routed_wires {
  $wire attach $net
  $net setWireOrdered 0
}
unset routed_wires
set before [record_figures before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_state [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set net_state [$net getName] [net_pins $net]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Locked cells can still be resized, and the legalizer leaves them in place.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked [$inst getName]
}

# repair_design leaves constant nets alone, so a shared tie cell whose net
# misses a pin's slew limit gets a second tie cell beside that pin, which
# takes the loads within 20 um of it (an SRAM's mask pins allow 0.38 ns at
# the fast corner).
report_check_types -max_slew -violators > $report_dir/${stage}_tie_slew.rpt
set slew_report [open $report_dir/${stage}_tie_slew.rpt]
set slew_pins {}
foreach line [split [read $slew_report] "\n"] {
  if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    lappend slew_pins $inst_name $pin_name
  }
}
close $slew_report
set tie_reach [ord::microns_to_dbu 20.0]
set split_ties 0
foreach {inst_name pin_name} $slew_pins {
  set pin [get_pins -quiet $inst_name/$pin_name]
  if {$pin eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [set tie_net [$iterm getNet]] eq "NULL"} continue
  if {[string match tie_split_net_* [$tie_net getName]]} continue
  set tie ""
  foreach other [$tie_net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      set tie [$other getInst]
      set tie_pin [[$other getMTerm] getName]
    }
  }
  if {$tie eq ""} continue
  lassign [$iterm getAvgXY] found x y
  set cell [odb::dbInst_create $block [$tie getMaster] "tie_split_$split_ties"]
  set net [odb::dbNet_create $block "tie_split_net_$split_ties"]
  [$cell findITerm $tie_pin] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach other [$tie_net getITerms] {
    if {![$other isInputSignal]} continue
    lassign [$other getAvgXY] found other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) <= $tie_reach} {
      $other disconnect
      $other connect $net
    }
  }
  incr split_ties
}
puts "repair: $split_ties tie cells added for slew"

# The new tie nets leave the estimator's state behind (EST-0104), so the
# estimates and the extracted values are loaded again.
if {$split_ties > 0} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef_stem}_before.$corner.spef
  }
}

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 5

# Resized cells may overlap their neighbours, so they are freed with the new
# ones before legalizing.
set resized 0
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] getName] ne [lindex [dict get $cell_state $name] 0]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set changed [dict create]
dict for {name pins} $net_state {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_pins $net] ne $pins} {
    dict set changed $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name]} continue
  if {[dict get $cell_state $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}

set taken_up 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken_up
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $net_state [$net getName]]
      && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr new_nets
  }
}
puts "repair: wires of $taken_up changed nets taken up, $new_nets new nets"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $report_dir/${stage}_drc.rpt
set route_args [list -droute_end_iter 30 -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

set antenna_round 0
while {[check_antennas] && $antenna_round < 5} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  detailed_route {*}$route_args
  incr antenna_round
}
set antenna_nets [check_antennas -report_file $report_dir/${stage}_antenna.rpt]

set drc [open $drc_report]
set route_violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc

# Cells that kept their master must also keep their place, because the
# wires over them stayed.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name]} continue
  lassign [dict get $cell_state $name] master location
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] ne $location} {
    incr moved
  }
}

if {$route_violations == 0 && $moved == 0} {
  write_db $::env(OUTPUT)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_corners $spef_stem
set after [record_figures after]

set report [open $report_dir/$stage.rpt w]
puts $report [format "%-36s %10s %10s" "" before after]
set index 0
foreach label {
  "worst setup slack, slow (ns)"
  "total negative setup, slow (ns)"
  "worst setup slack, fast (ns)"
  "total negative setup, fast (ns)"
  "worst hold slack, slow (ns)"
  "total negative hold, slow (ns)"
  "worst hold slack, fast (ns)"
  "total negative hold, fast (ns)"
} {
  puts $report [format "%-36s %10.3f %10.3f" $label [lindex $before $index] [lindex $after $index]]
  incr index
}
foreach label {"max slew violations" "max capacitance violations" "max fanout violations"} {
  puts $report [format "%-36s %10d %10d" $label [lindex $before $index] [lindex $after $index]]
  incr index
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cell_state [$inst getName]]} {
    incr added
  }
}
puts $report [format "%-36s %10d %10d" "cells" $cells_before [llength [$block getInsts]]]
puts $report [format "%-36s %10s %10d" "cells added" "" $added]
puts $report [format "%-36s %10s %10d" "cells resized" "" $resized]
puts $report [format "%-36s %10s %10d" "wires taken up" "" $taken_up]
puts $report [format "%-36s %10s %10d" "new nets routed" "" $new_nets]
puts $report [format "%-36s %10s %10d" "antenna rounds" "" $antenna_round]
puts $report [format "%-36s %10s %10d" "antenna violations" "" $antenna_nets]
puts $report [format "%-36s %10s %10d" "router violations" "" $route_violations]
puts $report [format "%-36s %10s %10d" "unchanged cells moved" "" $moved]
close $report

if {$route_violations > 0 || $moved > 0} {
  error "repair: $route_violations router violations, $moved unchanged cells moved"
}
