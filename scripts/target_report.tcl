# ============================================================================
# target_report.tcl
# Utilization, stop path and pick path against targets
# ============================================================================

# INPUT=build/rmc_top/8_final.odb [SPEF=build/rmc_top/8_final.CORNER.spef] \
#   [EXTRA_SDC=file] openroad -exit -no_init scripts/target_report.tcl
# Exits 1 on a missed target and on anything it cannot find.

set script_dir [file dirname [file normalize [info script]]]
set ::env(FLOW_DIR) [file join [file dirname $script_dir] flow]
source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses {}

proc report_line {name value unit} {
  puts [format "%-44s %12s %s" $name $value $unit]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The keep-out is the hard placement blockage. Fill and decap cells are
# left out, as at the floorplan.
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    if {$keepout ne ""} {
      error "more than one hard placement blockage"
    }
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  error "no hard placement blockage marks the keep-out"
}

set core [$block getCoreArea]
set overlap_x [expr {max(0, min([$core xMax], [$keepout xMax]) - max([$core xMin], [$keepout xMin]))}]
set overlap_y [expr {max(0, min([$core yMax], [$keepout yMax]) - max([$core yMin], [$keepout yMin]))}]
set free [expr {double([$core dx]) * [$core dy] - double($overlap_x) * $overlap_y}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set to_um2 [expr {1.0 / ($dbu * $dbu)}]
report_line "core less keep-out" [format %.0f [expr {$free * $to_um2}]] um2
report_line "standard cells, fill and decap excluded" [format %.0f [expr {$cell_area * $to_um2}]] um2
report_line "macros" [format %.0f [expr {$macro_area * $to_um2}]] um2
report_line "utilization over the core less the keep-out" \
  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $free}]] %

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

# Kinds follow the names that the flow's stages give their cells, and a
# cell that none of them names counts as logic.
set kinds {
  spares     {^spare_}
  ties       {^(tie_cell_|spare_tie_)}
  clock      {^(clkbuf|delaybuf|clock_|macro_clock_trim)}
  reset      {^reset_tree_buffer_}
  hold       {^hold}
  ports      {^(input|output)[0-9]}
  repair     {^(place|load|wire|fanout|rebuffer|split|max_|gain|buffer|scan)[0-9]}
  diodes     {^(macro_diode_|ANTENNA)}
}
set counts [dict create]
foreach {kind pattern} $kinds {
  dict set counts $kind 0
}
foreach kind {logic flops clock_gates fill} {
  dict set counts $kind 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  set master_name [$master getName]
  if {[string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} {
    dict incr counts fill
    continue
  }
  set kind ""
  foreach {candidate pattern} $kinds {
    if {[regexp $pattern $name]} {
      set kind $candidate
      break
    }
  }
  if {$kind eq ""} {
    if {[string match sg13g2_tie* $master_name]} {
      set kind ties
    } elseif {[string match sg13g2_slgcp* $master_name]} {
      set kind clock_gates
    } elseif {[$master isSequential]} {
      set kind flops
    } else {
      set kind logic
    }
  }
  dict incr counts $kind
}
set total 0
foreach kind {logic flops clock_gates clock reset hold repair ports ties spares diodes} {
  report_line "cells, $kind" [dict get $counts $kind] ""
  incr total [dict get $counts $kind]
}
report_line "cells, fill and decap excluded" $total ""
report_line "fill and decap cells" [dict get $counts fill] ""

# ----------------------------------------------------------------------------
# Lane channels
# ----------------------------------------------------------------------------

# Each channel is the space between the two macros of a lane, over their
# width. Its utilization is the area of the standard cells inside it, fill
# excluded, over the area of its rows.
set lane_macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^u_lane\\?\[(\d+)\\?\]\..*u_ram_([ab])\.} [$inst getName] -> lane group]} {
    dict set lane_macros $lane $group [$inst getBBox]
  }
}
if {[dict size $lane_macros] != 6} {
  error "expected 6 lanes of two macros, found [dict size $lane_macros]"
}
foreach lane [lsort -integer [dict keys $lane_macros]] {
  set below [dict get $lane_macros $lane b]
  set above [dict get $lane_macros $lane a]
  set x0 [$below xMin]
  set x1 [$below xMax]
  set y0 [$below yMax]
  set y1 [$above yMin]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set row_area [expr {$row_area + double(max(0, min([$box xMax], $x1) - max([$box xMin], $x0))) * [$box dy]}]
    }
  }
  set used 0.0
  set ties 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[string match sg13g2_tie* [$master getName]]} {
      incr ties
    }
  }
  if {$row_area <= 0} {
    error "lane $lane channel has no rows"
  }
  report_line "lane $lane channel utilization, fill excluded" [format %.1f [expr {100.0 * $used / $row_area}]] %
  report_line "lane $lane channel tie cells" $ties ""
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

set ::sdc_mode func
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  read_sdc [file join [file dirname $script_dir] flow sdc rmc_top.sdc]
}
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
  }
  report_line "parasitics" extracted ""
} else {
  estimate_parasitics -placement
  report_line "parasitics" "placement estimate" ""
}

# Worst setup slack of the paths that a list of options selects.
proc worst_path_slack {name args} {
  set ends [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no timed path for $name"
  }
  set slack [expr {[[lindex $ends 0] slack] * 1e9}]
  report_line "setup slack, slow, $name" [format %.3f $slack] ns
  if {$slack < 0} {
    lappend ::misses $name
  }
}

# stop: the free count to the stop register, and that register to the pin
set stop_register [get_cells u_ingress.stop_q*]
if {[llength $stop_register] != 1} {
  error "expected one stop register, found [llength $stop_register]"
}
worst_path_slack "free count to stop register" -to [get_pins [get_full_name $stop_register]/D]
worst_path_slack "stop register to acq_stop" -from $stop_register -to [get_ports acq_stop]

# pick: through the scheduler's row and column choice
set pick_nets [get_nets -quiet {u_sched.row_pick[*] u_sched.col_pick[*]}]
if {[llength $pick_nets] != 8} {
  error "expected 8 pick nets, found [llength $pick_nets]"
}
worst_path_slack "scheduler pick" -through $pick_nets

if {[llength $misses] > 0} {
  puts "target_report: MISSED [join $misses {, }]"
  exit 1
}
puts "target_report: PASS"
