# ============================================================================
# fix.tcl
# Last hold and capacitance misses on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/../scripts/clock_report.tcl
source $::env(FLOW_DIR)/edit.tcl

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir $::env(BUILD_DIR)/reports
set input_stem [file rootname $::env(INPUT)]
set spef_stem  [file rootname $::env(OUTPUT)]
set stage      [string range [file tail $spef_stem] 2 end]
file mkdir $report_dir

# The repair stage left its extraction of this database beside it.
read_corners $input_stem

set cell_state [cell_states]
set net_state [net_states]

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

# A pin within 3% of its limit counts too, because the sign-off extraction of
# the finished layout can read about 1 fF more on a 60 fF net than this one.
proc capacitance_misses {} {
  report_check_types -max_capacitance -max_count 200 -digits 5 > $::report_dir/${::stage}_capacitance.rpt
  set file [open $::report_dir/${::stage}_capacitance.rpt]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+} $line -> pin limit capacitance]
        && $capacitance > 0.97 * $limit} {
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

start_incremental_route
set locked [lock_placed]

# ----------------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------------

# The sign-off holds every register on a port path within 0.5 ns of its
# clock's mean arrival at the slow corner. An ungated port register more
# than 0.45 ns after the clk_core mean moves to the leaf of a tap's register
# tree within 150 um, with fewer than 8 loads, whose registers arrive
# closest to the mean. Gated registers stay, since a leaf of another gate
# has another enable. It is done before the hold choices below, so that they
# see the new arrivals. The ports of every die edge and their
# registers come from clock_report.tcl (port_edges, port_clock_pins).
sta::worst_slack_cmd max
set clock_mean [register_clock_mean clk_core slow max]
set tree_offsets [dict create]
foreach pin [register_clock_pins clk_core] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {![string match *clock_tap_*_registers_net [$net getName]]} continue
  dict lappend tree_offsets [$net getName] [expr {([pin_clock_arrival $pin slow max] - $clock_mean) * 1e9}]
}
set reach [ord::microns_to_dbu 150.0]
set moves {}
foreach pin [port_clock_pins [get_ports [concat {*}[dict values $port_edges]]] slow] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![dict exists $tree_offsets [$net getName]]} continue
  set offset [expr {([pin_clock_arrival $pin slow max] - $clock_mean) * 1e9}]
  if {$offset <= 0.45} continue
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_offset $offset
  dict for {name offsets} $tree_offsets {
    set candidate [$block findNet $name]
    if {[llength [$candidate getITerms]] > 8} continue
    lassign [[driver_of $candidate] getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
    set mean_offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {abs($mean_offset) < abs($best_offset)} {
      set best $candidate
      set best_offset $mean_offset
    }
  }
  if {$best eq ""} {
    puts [format "fix: port register %s %.3f ns after the mean, no net within reach" [get_full_name $pin] $offset]
    continue
  }
  puts [format "fix: port register %s %.3f ns after the mean, moved from %s to %s (%.3f ns)" \
    [get_full_name $pin] $offset [$net getName] [$best getName] $best_offset]
  lappend moves $iterm $best
}
set moved_registers 0
foreach {iterm net} $moves {
  $iterm disconnect
  $iterm connect $net
  incr moved_registers
}
if {$moved_registers > 0} {
  estimate_parasitics -placement
  read_corners $input_stem
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# A second round takes what the first round's extraction still shows: a
# pin can pass before the edits and go over after them, when the nets
# routed again beside it change its coupling.
set delay_cells 0
set resized 0
set split 0
set taken_up 0
set antenna_round 0
set route_violations 0
set moved 0
set hold_skipped {}
set capacitance_skipped {}
set capacitance_now $capacitance_before
set rounds 0

foreach round {1 2} {

  # --------------------------------------------------------------------------
  # Choices, on the extraction
  # --------------------------------------------------------------------------

  # Every choice is made before the first edit, while the timer still reads
  # the extraction: a new net leaves the estimator's state behind, and a
  # resize after it stops with EST-0104.

  # repair_timing leaves a few hold endpoints that it cannot mend (the SRAM
  # data pins among them), so each endpoint that misses hold by less than
  # 0.1 ns gets a delay cell in front of it, if its setup slack at the slow
  # corner is at least 0.5 ns.
  set hold_pins {}
  dict for {pin slack} [hold_misses 0.01] {
    set setup [find_timing_paths -path_delay max -corner slow -to [get_pins $pin]]
    if {$slack < -0.1 || [llength $setup] == 0 || [get_property [lindex $setup 0] slack] < 0.5} {
      lappend hold_skipped $pin
      continue
    }
    lappend hold_pins $pin
  }

  # A driver over its capacitance limit takes the next drive strength of its
  # own function. One that has none gets an sg13g2_buf_8 beside it for all of
  # its loads, where the paths through it have 0.3 ns of setup slack.
  set resizes {}
  set split_pins {}
  foreach pin $capacitance_now {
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
    if {$bigger ne ""} {
      lappend resizes [$inst getName] $bigger
      continue
    }
    set through [find_timing_paths -path_delay max -corner slow -through [get_pins $pin]]
    if {[llength $through] == 0 || [get_property [lindex $through 0] slack] < 0.3} {
      lappend capacitance_skipped $pin
      continue
    }
    lappend split_pins $pin
  }

  if {$round > 1} {
    if {[llength $hold_pins] + [llength $resizes] + [llength $split_pins] == 0} break
    set cell_state [cell_states]
    set net_state [net_states]
    start_incremental_route
    set locked [lock_placed]
  }
  set rounds $round

  # --------------------------------------------------------------------------
  # Edits
  # --------------------------------------------------------------------------

  # resizes first, while every net is still the extraction's
  foreach {name bigger} $resizes {
    replace_cell $name $bigger
    incr resized
  }

  # The inserts below make new nets, which the estimator follows only with
  # its own state loaded; the choices are all made by now.
  estimate_parasitics -placement

  foreach pin $hold_pins {
    set net [get_nets -of_objects [get_pins $pin]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins [get_pins $pin] \
      -buffer_name hold_fix_$delay_cells -net_name hold_fix_net_$delay_cells
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    set cell [[driver_of [$iterm getNet]] getInst]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr delay_cells
  }

  foreach pin $split_pins {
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
  }

  unlock $locked
  legalize_changes $cell_state

  # --------------------------------------------------------------------------
  # Wires of the changed nets, and the detailed route
  # --------------------------------------------------------------------------

  incr taken_up [take_up_wires [changed_since $cell_state $net_state]]
  global_route -end_incremental

  lassign [route_with_antennas] round_antenna antenna_nets round_violations
  incr antenna_round $round_antenna
  incr route_violations $round_violations
  incr moved [moved_cells $cell_state]
  set extracted 0
  if {$route_violations > 0 || $moved > 0} break

  extract_corners $spef_stem
  read_corners $spef_stem
  set extracted 1
  set capacitance_now [capacitance_misses]
  set hold_now [hold_misses 0.0]
  if {[llength $capacitance_now] == 0 && [dict size $hold_now] == 0} break
}

if {$route_violations == 0 && $moved == 0} {
  write_db $::env(OUTPUT)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# A failed round leaves no extraction, and its figures after are not
# measured.
if {$extracted} {
  set hold_after $hold_now
  set capacitance_after $capacitance_now
} else {
  set hold_after {}
  set capacitance_after {}
}

set report [open $report_dir/$stage.rpt w]
puts $report [format "%-40s %10s %10s" "" before after]
puts $report [format "%-40s %10d %10d" "hold endpoints below 0 ns" [dict size $hold_before] [dict size $hold_after]]
puts $report [format "%-40s %10d %10d" "capacitance pins over 97%" [llength $capacitance_before] [llength $capacitance_after]]
puts $report [format "%-40s %10s %10d" "port registers moved to another clock net" "" $moved_registers]
puts $report [format "%-40s %10s %10d" "rounds" "" $rounds]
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
if {!$extracted} {
  puts $report "not extracted after the last round, so the figures after are not measured"
}
foreach pin [lsort -unique [concat $hold_skipped $capacitance_skipped]] {
  if {[dict exists $hold_after $pin] || $pin in $capacitance_after} {
    puts $report "left as it was: $pin"
  }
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
