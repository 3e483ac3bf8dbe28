# ============================================================================
# repair.tcl
# Timing and electrical repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/../scripts/clock_report.tcl
source $::env(FLOW_DIR)/edit.tcl

set block      [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports
set spef_stem  [file rootname $::env(OUTPUT)]
set stage      [string range [file tail $spef_stem] 2 end]
file mkdir $report_dir

extract_corners ${spef_stem}_before
read_corners ${spef_stem}_before
set before [record_figures before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
set cell_state [cell_states]
set net_state [net_states]
start_incremental_route

# Locked cells can still be resized, and the legalizer leaves them in place.
set locked [lock_placed]

# A buffer or delay cell taken out, its loads moved onto its input net
proc take_out {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# A clock cell put in ahead of a pin, at a given point
proc put_ahead {iterm master cell_name net_name x y} {
  set feed [$iterm getNet]
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $cell_name]
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $net
  $iterm connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

# The builder sizes its leaf drivers on placement estimates, and a few
# leaves over long wires reach 0.16 to 0.18 ns of slew at the slow corner.
# A buffer that drives a register clock pin over 0.14 ns is changed for the
# next larger one here, before the matching times the groups.
sta::worst_slack_cmd max
set slew_drivers {}
foreach pin [concat [register_clock_pins clk_core] [register_clock_pins clk_reg]] {
  if {[worst_pin_slew [list $pin] slow] <= 0.14} continue
  set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "NULL" && [lsearch -exact $slew_drivers [$driver getInst]] < 0} {
    lappend slew_drivers [$driver getInst]
  }
}
set larger [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
set slew_resized 0
foreach inst $slew_drivers {
  set master [[$inst getMaster] getName]
  if {![dict exists $larger $master]} continue
  replace_cell [$inst getName] [dict get $larger $master]
  incr slew_resized
}
puts "repair: $slew_resized clock drivers changed for a larger buffer for slew"

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------

# Detailed routing moves the taps that the tree stage matched on global
# routes by up to 0.3 ns, most of it on the long branch nets. Here the taps,
# and then the groups under each tap (its free registers and each gate),
# are matched again on the extraction. The target is the register mean, or
# the latest tap that its own trims cannot bring forward. Each tap and
# group takes the one step nearest its need: a trim ahead of its input
# taken out or changed for another cell of the table, or a new trim at its
# input. A change is timed on the extraction and kept at once, since a
# resize keeps every net. A removal is taken at the trim's own delay, and a
# new trim as below, so the second round corrects what these two miss.
set match_tolerance 0.03

# loads of a net, antenna diodes aside
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# trim cells ahead of a pin, nearest first
proc trim_chain {iterm} {
  set chain {}
  set driver [driver_of [$iterm getNet]]
  while {$driver ne "NULL" && [string match clock_trim_* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return $chain
}

proc trim_delay {cell} {
  return [expr {[clock_mid [get_pins [$cell getName]/X]] - [clock_mid [get_pins [$cell getName]/A]]}]
}

proc iterm_mid {iterm} {
  return [clock_mid [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The step nearest a need in ns at an input pin, as {kind cell master
# change}, where kind is remove, change, add or none. A step must gain
# 0.01 ns on the one before it. Each change is timed and undone.
proc trim_step {input need} {
  global clock_trim_cells
  set best [list none "" "" 0.0]
  set best_error [expr {abs($need)}]
  set options {}
  set chain [trim_chain $input]
  if {[llength $chain] > 0} {
    sta::worst_slack_cmd max
    set base [iterm_mid $input]
  }
  foreach cell $chain {
    set own [[$cell getMaster] getName]
    if {![dict exists $clock_trim_cells $own]} continue
    lappend options remove $cell "" [expr {-[trim_delay $cell]}]
    foreach name [dict keys $clock_trim_cells] {
      if {$name eq $own} continue
      replace_cell [$cell getName] $name
      sta::worst_slack_cmd max
      lappend options change $cell $name [expr {[iterm_mid $input] - $base}]
      replace_cell [$cell getName] $own
    }
  }
  set load [[[$input getInst] getMaster] getName]
  dict for {name figure} $clock_trim_cells {
    if {[dict exists $::trim_delays "$name $load"]} {
      set figure [median [dict get $::trim_delays "$name $load"]]
    }
    lappend options add "" $name $figure
  }
  foreach {kind cell master change} $options {
    if {abs($need - $change) < $best_error - 0.01} {
      set best [list $kind $cell $master $change]
      set best_error [expr {abs($need - $change)}]
    }
  }
  return $best
}

proc step_text {step} {
  lassign $step kind cell master change
  set text [expr {$cell eq "" ? $kind : "$kind [$cell getName]"}]
  if {$master ne ""} {
    append text " $master"
  }
  return [format "%s (%+.3f ns)" $text $change]
}

# Each register's group input (the CLK pin of its gate or the A pin of its
# tap's register driver) and tap, found by walking up its clock path, and
# the arrivals by group and by tap
proc register_groups {pins} {
  sta::worst_slack_cmd max
  set all {}
  set inputs [dict create]
  set taps [dict create]
  set groups [dict create]
  set tap_arrivals [dict create]
  foreach pin $pins {
    set arrival [clock_mid $pin]
    lappend all $arrival
    set iterm [sta::sta_to_db_pin $pin]
    set input ""
    set tap ""
    while {[set driver [driver_of [$iterm getNet]]] ne "NULL"} {
      set inst [$driver getInst]
      if {$input eq "" && ([[$inst getMaster] getName] eq "sg13g2_slgcp_1"
                           || [string match clock_tap_*_registers [$inst getName]])} {
        set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
      }
      if {[regexp {^clock_tap_([a-z]+[0-9]+)$} [$inst getName] -> tap]} break
      set iterm [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
      if {$iterm eq "NULL"} break
    }
    if {$input eq "" || $tap eq ""} continue
    set key [[$input getInst] getName]
    dict set inputs $key $input
    dict set taps $key $tap
    dict lappend groups $key $arrival
    dict lappend tap_arrivals $tap $arrival
  }
  return [dict create all $all input $inputs tap $taps group $groups tap_arrivals $tap_arrivals]
}

set register_pins [register_clock_pins clk_core]
set groups [register_groups $register_pins]

# A new trim counts at the median delay of the trims of its kind that drive
# the same kind of cell on this extraction, since the table's figures are
# for a light load: an sg13g2_buf_1 ahead of a tap's sg13g2_buf_16 adds
# about twice its figure.
set trim_delays [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_trim_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_trim_cells $master]} continue
  set loads [chain_loads [[$inst findITerm X] getNet]]
  if {[llength $loads] != 1} continue
  dict lappend trim_delays "$master [[[[lindex $loads 0] getInst] getMaster] getName]" [trim_delay $inst]
}
set register_mean [mean [dict get $groups all]]
set spread_before [expr {[tcl::mathfunc::max {*}[dict get $groups all]] - [tcl::mathfunc::min {*}[dict get $groups all]]}]

set match_target $register_mean
dict for {tap arrivals} [dict get $groups tap_arrivals] {
  set removable 0.0
  foreach cell [trim_chain [[$block findInst clock_tap_$tap] findITerm A]] {
    set removable [expr {$removable + [trim_delay $cell]}]
  }
  set match_target [expr {max($match_target, [mean $arrivals] - $removable)}]
}
puts [format "repair: register mean %.3f ns, matching target %.3f ns" $register_mean $match_target]

# Taps first. Their removals and new trims are taken into the needs of
# their groups, and the groups are measured again after the changes.
set match_steps {}
set trims_changed 0
set tap_shifts [dict create]
foreach tap [lsort [dict keys [dict get $groups tap_arrivals]]] {
  set tap_mean [mean [dict get $groups tap_arrivals $tap]]
  set need [expr {$match_target - $tap_mean}]
  set step [list none "" "" 0.0]
  set input [[$block findInst clock_tap_$tap] findITerm A]
  if {abs($need) > $match_tolerance} {
    set step [trim_step $input $need]
  }
  lassign $step kind cell master change
  dict set tap_shifts $tap [expr {$kind eq "change" ? 0.0 : $change}]
  if {$kind eq "change"} {
    replace_cell [$cell getName] $master
    incr trims_changed
  } elseif {$kind ne "none"} {
    lappend match_steps $input {*}$step
  }
  puts [format "repair: tap %-8s mean %.3f ns, need %+.3f ns, %s" $tap $tap_mean $need [step_text $step]]
}
if {$trims_changed > 0} {
  set groups [register_groups $register_pins]
}

set shift_sum 0.0
dict for {key arrivals} [dict get $groups group] {
  set tap_shift [dict get $tap_shifts [dict get $groups tap $key]]
  set group_mean [expr {[mean $arrivals] + $tap_shift}]
  set need [expr {$match_target - $group_mean}]
  set step [list none "" "" 0.0]
  set input [dict get $groups input $key]
  if {abs($need) > $match_tolerance} {
    set step [trim_step $input $need]
  }
  lassign $step kind cell master change
  if {$kind eq "change"} {
    replace_cell [$cell getName] $master
    incr trims_changed
  } elseif {$kind ne "none"} {
    lappend match_steps $input {*}$step
  }
  set shift_sum [expr {$shift_sum + ($tap_shift + $change) * [llength $arrivals]}]
  puts [format "repair: group %-50s %5d registers, mean %.3f ns, need %+.3f ns, %s" $key [llength $arrivals] \
    $group_mean $need [step_text $step]]
}

# Registers outside the groups keep their arrivals. The macro advance and
# clk_reg below are set against the mean that the steps lead to.
set register_mean [expr {[mean [dict get $groups all]] + $shift_sum / [llength $register_pins]}]
puts [format "repair: register mean %.3f ns after the matching" $register_mean]

# ----------------------------------------------------------------------------
# Register clock
# ----------------------------------------------------------------------------

# clk_reg's mean is brought within 0.03 ns of clk_core's on its root
# chain, the cells from its pin to its first branching net. Each chain cell
# is tried at every trim and buffer size, and the closest is kept, up to
# three cells in turn. A resize keeps every net, so the timer reads the
# extraction throughout. The trim table's delays are not used, because a
# trim at the pin sees the port's slow edge. Only cells with one load are
# changed, so the tree's root buffer keeps its size. A trim longer than the
# lag left is taken out. A chain still 0.04 ns early gets an sg13g2_buf_1
# at its head in the first run only (repair), so that the second run
# (repair2) can size it on the extraction.
set reg_pins [register_clock_pins clk_reg]

proc reg_offset {} {
  sta::worst_slack_cmd max
  return [expr {[mean [lmap pin $::reg_pins {clock_mid $pin}]] - $::register_mean}]
}


set reg_root [[$block findBTerm clk_reg] getNet]
set reg_chain {}
set net $reg_root
while {[llength [set loads [chain_loads $net]]] == 1} {
  set cell [[lindex $loads 0] getInst]
  set output [$cell findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [chain_loads [$output getNet]]] != 1} break
  lappend reg_chain $cell
  set net [$output getNet]
}

set reg_sizes [concat [dict keys $clock_trim_cells] {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
set reg_offset_before [reg_offset]
set reg_offset_now $reg_offset_before
set reg_actions {}
set reg_trims 0
for {set step 0} {$step < 3 && abs($reg_offset_now) > 0.01} {incr step} {
  set best ""
  set best_offset $reg_offset_now
  foreach cell $reg_chain {
    set name [$cell getName]
    set own [[$cell getMaster] getName]
    if {$own ni $reg_sizes} continue
    foreach size $reg_sizes {
      if {$size eq $own} continue
      replace_cell $name $size
      set offset [reg_offset]
      if {abs($offset) < abs($best_offset) - 0.005} {
        set best [list $name $size $own]
        set best_offset $offset
      }
      replace_cell $name $own
    }
  }
  if {$best eq ""} break
  lassign $best name size own
  replace_cell $name $size
  set reg_offset_now [reg_offset]
  lappend reg_actions "$name $own to $size"
  incr reg_trims
}

set reg_removal ""
set reg_insert 0
if {$reg_offset_now > 0.03} {
  foreach cell $reg_chain {
    if {![dict exists $clock_trim_cells [[$cell getMaster] getName]]} continue
    set delay [expr {[clock_mid [get_pins [$cell getName]/X]] - [clock_mid [get_pins [$cell getName]/A]]}]
    if {abs($reg_offset_now - $delay) < abs($reg_offset_now)
        && ($reg_removal eq "" || abs($reg_offset_now - $delay) < abs($reg_offset_now - [lindex $reg_removal 1]))} {
      set reg_removal [list $cell $delay]
    }
  }
} elseif {$reg_offset_now < -0.04 && $stage ne "repair2"} {
  set reg_insert 1
}
puts [format "repair: clk_reg mean %.3f ns from clk_core's, %.3f ns after resizing %s" \
  $reg_offset_before $reg_offset_now [expr {[llength $reg_actions] ? [join $reg_actions ", "] : "nothing"}]]

# ----------------------------------------------------------------------------
# Macro clock advance
# ----------------------------------------------------------------------------

# The macro feeds are chosen on global routes, and detailed routing moves
# some macros up to 0.16 ns further ahead or behind. Here, where hold repair
# still sees their inputs, a macro more than 0.58 ns ahead of the register
# mean gets a delay cell in front of its clock buffer, and one less than
# 0.42 ns ahead has one of the delay cells in front of its buffer changed
# for a shorter one or taken out, the change that brings it nearest 0.5 ns
# without passing 0.58 ns. Every macro is measured before the first change, and the
# shorter cells are swapped before any new net is made. clock_mid and the
# table of delay cells, clock_delay_cells, come from clock_report.tcl.

# the two shortest cells of the table trim a macro that is too far ahead
set trim_cells [lrange $clock_delay_cells end-3 end]
set swap_cells [dict create {*}$clock_trim_cells]
set macro_trims 0
set macro_swaps 0
set trims {}
set swaps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set advance [expr {$register_mean - [clock_mid [get_pins [$inst getName]/A_CLK]]}]
  set buffer [[driver_of [[$inst findITerm A_CLK] getNet]] getInst]
  set action ""
  if {$advance > 0.58} {
    foreach {name delay} $trim_cells {
      if {$advance - $delay >= 0.44} {
        lappend trims $buffer $name
        set action ", $name added"
        break
      }
    }
  } elseif {$advance < 0.42} {
    set chain {}
    set feed_driver [driver_of [[$buffer findITerm A] getNet]]
    while {$feed_driver ne "NULL" && [dict exists $swap_cells [[[$feed_driver getInst] getMaster] getName]]} {
      lappend chain [$feed_driver getInst]
      set feed_driver [driver_of [[[$feed_driver getInst] findITerm A] getNet]]
    }
    set best ""
    set best_error 1e9
    foreach cell $chain {
      set delay [dict get $swap_cells [[$cell getMaster] getName]]
      dict for {name shorter} [dict merge $swap_cells {none 0.0}] {
        set after [expr {$advance + $delay - $shorter}]
        if {$shorter < $delay && $after <= 0.58 && abs($after - 0.5) < $best_error} {
          set best [list $cell $name]
          set best_error [expr {abs($after - 0.5)}]
        }
      }
    }
    if {$best ne ""} {
      lassign $best cell name
      if {$name eq "none"} {
        set action ", [$cell getName] ([[$cell getMaster] getName]) taken out"
      } else {
        set action ", [$cell getName] changed from [[$cell getMaster] getName] to $name"
      }
      lappend swaps [$cell getName] $name
    }
  }
  puts [format "repair: %s macro clock advance %.3f ns%s" [$inst getName] $advance $action]
}

foreach {name choice} $swaps {
  if {$choice eq "none"} {
    take_out [$block findInst $name]
  } else {
    replace_cell $name $choice
  }
  incr macro_swaps
}
# The stage runs twice, so the names of its new cells and nets carry the
# stage, and a second round's cell never takes a first round's name.
foreach {buffer choice} $trims {
  lassign [$buffer getLocation] x y
  put_ahead [$buffer findITerm A] $choice \
    "macro_clock_trim_${stage}_$macro_trims" "macro_clock_trim_net_${stage}_$macro_trims" $x $y
  incr macro_trims
}

# trims of the register groups taken out or added
set trims_removed 0
set trims_added 0
foreach {input kind cell master change} $match_steps {
  if {$kind eq "remove"} {
    take_out $cell
    incr trims_removed
  } elseif {$kind eq "add"} {
    lassign [$input getAvgXY] found x y
    put_ahead $input $master "clock_trim_${stage}_$trims_added" "clock_trim_${stage}_${trims_added}_net" $x $y
    incr trims_added
  }
}

# the register clock's removal or head cell, among the other net edits
if {$reg_removal ne ""} {
  lassign $reg_removal cell delay
  puts [format "repair: clk_reg root cell %s (%s, %.3f ns) taken out" [$cell getName] [[$cell getMaster] getName] $delay]
  take_out $cell
  incr reg_trims
}
if {$reg_insert} {
  set heads [chain_loads $reg_root]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "clock_reg_trim_${stage}"]
  set net [odb::dbNet_create $block "clock_reg_trim_net_${stage}"]
  $net setSigType CLOCK
  foreach head $heads {
    $head disconnect
    $head connect $net
  }
  [$cell findITerm A] connect $reg_root
  [$cell findITerm X] connect $net
  lassign [[lindex $heads 0] getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts "repair: clk_reg still early, sg13g2_buf_1 added at the head of its chain"
  incr reg_trims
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
  set cell [odb::dbInst_create $block [$tie getMaster] "tie_split_${stage}_$split_ties"]
  set net [odb::dbNet_create $block "tie_split_net_${stage}_$split_ties"]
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

# New nets leave the estimator's state behind (EST-0104), so the estimates
# and the extracted values are loaded again.
if {$split_ties > 0 || $macro_trims > 0 || $macro_swaps > 0 || $reg_trims > 0 || $slew_resized > 0
    || $trims_changed > 0 || $trims_removed > 0 || $trims_added > 0} {
  estimate_parasitics -placement
  read_corners ${spef_stem}_before
}

unset_case_analysis [get_ports test_mode]
with_dont_touch 1 [clock_nets] {
  repair_design -slew_margin 10 -cap_margin 10
}
set_case_analysis 0 [get_ports test_mode]

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 5

# Resized cells may overlap their neighbours, so they are freed with the new
# ones before legalizing.
set resized [resized_cells $cell_state]
unlock $locked
legalize_changes $cell_state

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set changed [changed_since $cell_state $net_state]
set taken_up [take_up_wires $changed]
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

lassign [route_with_antennas] antenna_round antenna_nets route_violations
set moved [moved_cells $cell_state]

if {$route_violations == 0 && $moved == 0} {
  write_db $::env(OUTPUT)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_corners $spef_stem
read_corners $spef_stem
set after [record_figures after]
sta::worst_slack_cmd max
set arrivals_after [lmap pin [register_clock_pins clk_core] {clock_mid $pin}]
set spread_after [expr {[tcl::mathfunc::max {*}$arrivals_after] - [tcl::mathfunc::min {*}$arrivals_after]}]
set reg_offset_after [expr {[mean [lmap pin [register_clock_pins clk_reg] {clock_mid $pin}]] - [mean $arrivals_after]}]

set report [open $report_dir/$stage.rpt w]
puts $report [format "%-36s %10s %10s" "" before after]
write_figures $report $before $after
puts $report [format "%-36s %10.3f %10.3f" "clk_core register spread (ns)" $spread_before $spread_after]
puts $report [format "%-36s %10.3f %10.3f" "clk_reg mean from clk_core's (ns)" $reg_offset_before $reg_offset_after]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cell_state [$inst getName]]} {
    incr added
  }
}
puts $report [format "%-36s %10d %10d" "cells" $cells_before [llength [$block getInsts]]]
puts $report [format "%-36s %10s %10d" "cells added" "" $added]
puts $report [format "%-36s %10s %10d" "cells resized" "" $resized]
puts $report [format "%-36s %10s %10d" "macro clock delay cells" "" $macro_trims]
puts $report [format "%-36s %10s %10d" "macro clock delay cells shortened" "" $macro_swaps]
puts $report [format "%-36s %10s %10d" "clock drivers enlarged for slew" "" $slew_resized]
puts $report [format "%-36s %10s %10d" "register clock trims changed" "" $trims_changed]
puts $report [format "%-36s %10s %10d" "register clock trims taken out" "" $trims_removed]
puts $report [format "%-36s %10s %10d" "register clock trims added" "" $trims_added]
puts $report [format "%-36s %10s %10d" "clk_reg root cells changed" "" $reg_trims]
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
