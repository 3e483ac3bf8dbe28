# ============================================================================
# fix.tcl
# Last hold and capacitance misses on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/../scripts/clock_report.tcl

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir $::env(BUILD_DIR)/reports
set input_stem [file rootname $::env(INPUT)]
set spef_stem  [file rootname $::env(OUTPUT)]
set stage      [string range [file tail $spef_stem] 2 end]
file mkdir $report_dir

# The repair stage left its extraction of this database beside it.
foreach corner {slow fast} {
  read_spef -corner $corner $input_stem.$corner.spef
}

# ----------------------------------------------------------------------------
# State before
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_state [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set net_state [$net getName] [net_pins $net]
}

proc hold_misses {margin} {
  set misses {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [get_property $path endpoint]]
      if {![dict exists $misses $pin] || [get_property $path slack] < [dict get $misses $pin]} {
        dict set misses $pin [get_property $path slack]
      }
    }
  }
  return $misses
}

proc capacitance_misses {} {
  report_check_types -max_capacitance -violators > $::report_dir/${::stage}_capacitance.rpt
  set file [open $::report_dir/${::stage}_capacitance.rpt]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

# Hold is read with scan_en free, so that the shift paths count.
set hold_before [hold_misses 0.0]
set hold_worst_before [worst_corner_slack fast min]
set capacitance_before [capacitance_misses]
puts "fix: [dict size $hold_before] hold endpoints and [llength $capacitance_before] capacitance pins to mend"

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked [$inst getName]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# repair_timing leaves a few hold endpoints that it cannot mend (the SRAM
# data pins among them), so each endpoint that misses hold by less than
# 0.1 ns gets a delay cell in front of it, if its setup slack at the slow
# corner is at least 0.5 ns.
set delay_cells 0
set hold_skipped {}
dict for {pin slack} [hold_misses 0.01] {
  set setup [find_timing_paths -path_delay max -corner slow -to [get_pins $pin]]
  if {$slack < -0.1 || [llength $setup] == 0 || [get_property [lindex $setup 0] slack] < 0.5} {
    lappend hold_skipped $pin
    continue
  }
  set net [get_nets -of_objects [get_pins $pin]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins [get_pins $pin] \
    -buffer_name hold_fix_$delay_cells -net_name hold_fix_net_$delay_cells
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set cell [$other getInst]
    }
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr delay_cells
}

# ----------------------------------------------------------------------------
# Capacitance
# ----------------------------------------------------------------------------

# A driver over its capacitance limit takes the next drive strength of its
# own function. One that has none gets an sg13g2_buf_8 beside it for all of
# its loads, where the paths through it have 0.3 ns of setup slack.
set resized 0
set split 0
set capacitance_skipped {}
foreach pin $capacitance_before {
  set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
  set name [[$inst getMaster] getName]
  set bigger ""
  if {[regexp {^(sg13g2_.*_)([0-9]+)$} $name -> family strength]} {
    foreach next {2 4 8 16} {
      if {$next > $strength && [$db findMaster $family$next] ne "NULL"} {
        set bigger $family$next
        break
      }
    }
  }
  if {$bigger eq ""} {
    set through [find_timing_paths -path_delay max -corner slow -through [get_pins $pin]]
    if {[llength $through] == 0 || [get_property [lindex $through 0] slack] < 0.3} {
      lappend capacitance_skipped $pin
      continue
    }
    set driver [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins $pin]] \
      -buffer_name capacitance_fix_$split -net_name capacitance_fix_net_$split
    foreach other [[$driver getNet] getITerms] {
      if {[$other isInputSignal]} {
        set cell [$other getInst]
      }
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr split
    continue
  }
  replace_cell [$inst getName] $bigger
  $inst setPlacementStatus PLACED
  incr resized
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
# Report
# ----------------------------------------------------------------------------

set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef_stem.slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $spef_stem.fast.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef_stem.$corner.spef
}
set hold_after [hold_misses 0.0]
set capacitance_after [capacitance_misses]

set report [open $report_dir/$stage.rpt w]
puts $report [format "%-40s %10s %10s" "" before after]
puts $report [format "%-40s %10d %10d" "hold endpoints below 0 ns" [dict size $hold_before] [dict size $hold_after]]
puts $report [format "%-40s %10d %10d" "capacitance pins over" [llength $capacitance_before] [llength $capacitance_after]]
puts $report [format "%-40s %10s %10d" "delay cells added" "" $delay_cells]
puts $report [format "%-40s %10s %10d" "drivers resized" "" $resized]
puts $report [format "%-40s %10s %10d" "drivers given a buffer" "" $split]
puts $report [format "%-40s %10s %10d" "wires taken up" "" $taken_up]
puts $report [format "%-40s %10s %10d" "antenna rounds" "" $antenna_round]
puts $report [format "%-40s %10s %10d" "antenna violations" "" $antenna_nets]
puts $report [format "%-40s %10s %10d" "router violations" "" $route_violations]
puts $report [format "%-40s %10s %10d" "unchanged cells moved" "" $moved]
puts $report [format "%-40s %10.3f %10.3f" "worst hold slack, fast (ns)" \
  $hold_worst_before [worst_corner_slack fast min]]
foreach pin [concat $hold_skipped $capacitance_skipped] {
  puts $report "left as it was: $pin"
}
dict for {pin slack} $hold_after {
  puts $report [format "hold miss after: %s %.4f ns" $pin $slack]
}
foreach pin $capacitance_after {
  puts $report "capacitance miss after: $pin"
}
close $report

if {$route_violations > 0 || $moved > 0} {
  error "fix: $route_violations router violations, $moved unchanged cells moved"
}
