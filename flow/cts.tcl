# ============================================================================
# cts.tcl
# Clock trees, macro clock advance and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db    [ord::get_db]
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold at most 8 sinks, within 40 um so that the last wires stay short. The
# builder routes round the macros, whose Metal1 to Metal4 are blocked, and
# estimates clock wires on Metal3 to Metal5, the layers that route.tcl
# gives the clock nets.
# Buffers every 100 um hold the slew on the trunks that cross the array.
# The trees get no non-default rule, because timing repair on a tree with
# one stopped on ODB-0445. The tree builder finds no layout for its dummy
# loads (CTS-0118), so it is built without them.
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf                     sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size        4 \
  -distance_between_buffers     100 \
  -balance_levels \
  -obstruction_aware \
  -apply_ndr                    none \
  -dont_use_dummy_load \
  -repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------

# The builder hangs some registers on a tree point several hundred um away
# (up to 750 um on the lane control registers), and those wires, which
# detour round the macros once routed, broke the clock pin slew limit. Each
# group of up to 8 such registers within 40 um gets a buffer at its centre,
# fed from the net above its driver where that has room, so that their
# arrival changes little.
set far_distance [ord::microns_to_dbu 150.0]
set group_reach  [ord::microns_to_dbu 40.0]
set far_buffer   [[ord::get_db] findMaster sg13g2_buf_8]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set far_groups 0
set far_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far] == 0} continue

  set feed $net
  set driver_inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    set parent [[$driver_inst findITerm A] getNet]
    if {$parent ne "NULL" && [llength [$parent getITerms]] + [llength $far] <= 9} {
      set feed $parent
    }
  }

  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {[llength $group] < 8 && abs($x - $first_x) + abs($y - $first_y) <= $group_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    if {$feed ne $net && [llength [$feed getITerms]] >= 9} {
      set feed $net
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set buffer [odb::dbInst_create $block $far_buffer "clkbuf_far_$far_groups"]
    set far_net [odb::dbNet_create $block "clknet_far_$far_groups"]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $far_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr far_groups
    incr far_sinks [llength $group]
  }
}
detailed_placement
estimate_parasitics -placement
puts "far sinks: $far_sinks registers more than 150 um from their driver, $far_groups buffers added"

# ----------------------------------------------------------------------------
# Tree buffers on long input wires
# ----------------------------------------------------------------------------

# The builder hangs some tree buffers on a wire of more than 300 um from a
# driver at the far end of a column gap, while the net above that driver
# already passes within 100 um of them. Such a buffer moves up to that net
# where it has fewer than 8 loads, so that the long net below carries fewer
# loads. A driver left without loads is removed once all moves are made.
set long_input [ord::microns_to_dbu 300.0]
set near_load  [ord::microns_to_dbu 100.0]
set rehung 0
set emptied {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![string match clkbuf_* [$driver_inst getName]]} continue
  lassign [$input getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $long_input} continue
  set parent [[$driver_inst findITerm A] getNet]
  if {$parent eq "NULL" || [llength [$parent getITerms]] >= 9} continue
  set reached 0
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $driver_inst} continue
    lassign [$iterm getAvgXY] found load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) <= $near_load} {
      set reached 1
    }
  }
  if {!$reached} continue
  $input disconnect
  $input connect $parent
  incr rehung
  if {[llength [$net getITerms]] == 1} {
    [$driver_inst findITerm A] disconnect
    lappend emptied $driver_inst $net
  }
}
foreach {driver_inst net} $emptied {
  odb::dbInst_destroy $driver_inst
  odb::dbNet_destroy $net
}
estimate_parasitics -placement
puts "long input wires: $rehung tree buffers moved up a level, [expr {[llength $emptied] / 2}] drivers removed"

# ----------------------------------------------------------------------------
# Late and early leaves
# ----------------------------------------------------------------------------

# The control registers of the lane channels (addresses, enables, capture
# and group select) arrive up to 1 ns after the mean register arrival,
# because their leaf buffers hang on the longest branches of the tree, and
# some gated trees arrive 0.4 ns before it or 0.8 ns after. A leaf buffer
# or clock gate whose registers arrive more than 0.3 ns from the mean moves
# to the tree net within 250 um (or twice, or four times that) that brings
# them nearest the mean, where that net has room under the fanout limit.
# Leaf buffers behind a gate that stays move within the gate's own tree.
# Arrivals are taken on global-route parasitics, as for the macro feeds
# below, and each round routes the whole design afresh, as the routing
# stage will. Buffers left without a load are removed with those of the
# macro tree.
source $::env(FLOW_DIR)/../scripts/clock_report.tcl
source $::env(FLOW_DIR)/routing.tcl
set_routing_capacity

proc route_clock_estimate {} {
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
}

proc clock_mid {pin} {
  return [expr {([pin_clock_arrival $pin slow min] + [pin_clock_arrival $pin slow max]) / 2e-9}]
}

# tree buffers below a net, by breadth
proc tree_buffers {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend buffers $inst
      lappend pending $output
    }
  }
  return $buffers
}

# tree nets of one tree, each with its driver, driver pin, arrival and place
proc tree_feeds {root root_driver root_pin} {
  set feeds {}
  if {$root_driver ne "NULL"} {
    lassign [[$root_driver findITerm $root_pin] getAvgXY] found x y
    lappend feeds [list $root $root_driver [clock_mid [get_pins [$root_driver getName]/$root_pin]] $x $y]
  }
  foreach driver [tree_buffers $root] {
    set output [$driver findITerm X]
    lassign [$output getAvgXY] found x y
    lappend feeds [list [$output getNet] $driver [clock_mid [get_pins [$driver getName]/X]] $x $y]
  }
  return $feeds
}

# Moves a unit, given by its clock input and the nets of its registers, to
# the feed that brings its registers nearest the mean.
proc move_unit {input nets feeds round} {
  set mids {}
  foreach net $nets {
    if {[dict exists $::arrivals $net]} {
      lappend mids {*}[dict get $::arrivals $net]
    }
  }
  if {[llength $mids] == 0} {
    return 0
  }
  set arrival [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  if {abs($arrival - $::mean) <= $::leaf_limit} {
    return 0
  }
  set unit [$input getInst]
  set feed [$input getNet]
  set insertion [expr {$arrival - [clock_mid [get_pins [$unit getName]/[[$input getMTerm] getName]]]}]
  set below [tree_buffers [lindex $nets 0]]
  lappend below $unit
  lassign [$input getAvgXY] found x y

  set best_net NULL
  for {set reach $::leaf_reach} {$best_net eq "NULL" && $reach <= 4 * $::leaf_reach} {set reach [expr {2 * $reach}]} {
    set best_error [expr {abs($arrival - $::mean) - 0.1}]
    foreach candidate $feeds {
      lassign $candidate net driver mid driver_x driver_y
      if {$net eq $feed || [llength [$net getITerms]] > 8 || $driver in $below} continue
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} continue
      set error [expr {abs($mid + $insertion - $::mean)}]
      if {$error < $best_error} {
        set best_net $net
        set best_error $error
      }
    }
  }
  if {$best_net eq "NULL"} {
    return 0
  }
  $input disconnect
  $input connect $best_net
  puts [format "leaves, round $round: %s %+.3f ns from the mean, moved from %s to %s" \
    [$unit getName] [expr {$arrival - $::mean}] [$feed getName] [$best_net getName]]
  return 1
}

set leaf_limit 0.3
set leaf_reach [ord::microns_to_dbu 250.0]
set leaves_moved 0
foreach round {1 2 3} {
  route_clock_estimate
  sta::worst_slack_cmd max
  set total 0.0
  set arrivals [dict create]
  set pins [register_clock_pins clk_core]
  foreach pin $pins {
    set mid [clock_mid $pin]
    set total [expr {$total + $mid}]
    dict lappend arrivals [sta::sta_to_db_net [get_nets -of_objects $pin]] $mid
  }
  set mean [expr {$total / [llength $pins]}]

  # free tree: leaf buffers and clock gates
  set root [[$block findBTerm clk_core] getNet]
  set feeds [tree_feeds $root NULL {}]
  set gates {}
  foreach feed $feeds {
    foreach iterm [[lindex $feed 0] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates [$iterm getInst]
      }
    }
  }
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates [$iterm getInst]
    }
  }
  foreach feed $feeds {
    set driver [lindex $feed 1]
    incr leaves_moved [move_unit [$driver findITerm A] [list [lindex $feed 0]] $feeds $round]
  }
  set still {}
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set nets [list $gated]
    foreach buffer [tree_buffers $gated] {
      lappend nets [[$buffer findITerm X] getNet]
    }
    if {[move_unit [$gate findITerm CLK] $nets $feeds $round]} {
      incr leaves_moved
    } else {
      lappend still $gate
    }
  }

  # gated trees whose gate stayed: their leaf buffers
  foreach gate $still {
    set gated [[$gate findITerm GCLK] getNet]
    set gated_feeds [tree_feeds $gated $gate GCLK]
    foreach feed [lrange $gated_feeds 1 end] {
      set driver [lindex $feed 1]
      incr leaves_moved [move_unit [$driver findITerm A] [list [lindex $feed 0]] $gated_feeds $round]
    }
  }
}
estimate_parasitics -placement
puts "leaves: $leaves_moved moves"

# ----------------------------------------------------------------------------
# Register clock delay
# ----------------------------------------------------------------------------

# clk_reg is synchronous to clk_core and its paths to and from the core are
# timed as such, but its tree is a fraction of the size and arrives about
# 2 ns earlier. Delay cells and buffers are chained at its root until its
# mean register arrival at the slow corner is within 30 ps of the core
# clock's.
set core_mean [expr {[register_clock_mean clk_core slow max] * 1e9}]
set reg_port [$block findBTerm clk_reg]
set reg_root [$reg_port getNet]
set port_box [$reg_port getBBox]
set chain_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set chain_y [expr {[$port_box yMax] + [ord::microns_to_dbu 10.0]}]
set row_step [ord::microns_to_dbu 3.78]

proc reg_gap {} {
  return [expr {$::core_mean - [register_clock_mean clk_reg slow max] * 1e9}]
}

# A cell that overshoots by more than 30 ps is taken out again, and the
# next smaller one is tried.
set chain_length 0
foreach master_name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4} {
  set master [$db findMaster $master_name]
  while {[reg_gap] > 0.03} {
    set cell [odb::dbInst_create $block $master "clk_reg_delay_$chain_length"]
    set net  [odb::dbNet_create $block "clk_reg_delay_net_$chain_length"]
    $net setSigType CLOCK
    set loads [$reg_root getITerms]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$cell findITerm A] connect $reg_root
    [$cell findITerm X] connect $net
    $cell setLocation $chain_x [expr {$chain_y + $chain_length * $row_step}]
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    if {[reg_gap] < -0.03} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $reg_root
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    incr chain_length
  }
}
puts [format "clk_reg root chain: %d cells, mean register arrival %.3f ns from clk_core's at the slow corner" \
  $chain_length [expr {-[reg_gap]}]]
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock advance
# ----------------------------------------------------------------------------

# The SRAMs are clocked 0.5 ns ahead of the registers, which the read path
# keeps as margin. The builder put them on a macro tree whose leaf nets run
# up to 1.5 mm along the column gaps, so they are taken off it. Each gets a
# buffer beside its clock pin, fed from the latest net of the free register
# tree within 250 um that still arrives ahead of the advance, and delay
# cells ahead of the buffer make up the rest. Arrivals are taken on
# global-route parasitics, because placement estimates missed the detours
# round the macros by up to 0.3 ns on these nets.
set advance_target 0.5
set feed_reach     [ord::microns_to_dbu 250.0]
set macro_buffer   [$db findMaster sg13g2_buf_8]

proc macro_goal {} {
  sta::worst_slack_cmd max
  set total 0.0
  set pins [register_clock_pins clk_core]
  foreach pin $pins {
    set total [expr {$total + [clock_mid $pin]}]
  }
  return [expr {$total / [llength $pins] - $::advance_target}]
}

# builder's macro leaves, and the buffers left without a load
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  lappend macro_clock_pins $clock_pin
  $clock_pin disconnect
}
set removed_buffers 0
set removing 1
while {$removing} {
  set removing 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed_buffers
    set removing 1
  }
}
puts "macro clock: $removed_buffers buffers of the macro tree removed"

# free clk_core tree nets, each with its driver
set free_nets {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    lappend free_nets $output $inst
    lappend pending $output
  }
}

# Macro buffers, each behind a tap. The tap stands beside the driver of the
# feed net, so that the wire to the macro loads the tap and not the register
# tree, whose registers below that net would otherwise arrive late.
set tap_master [$db findMaster sg13g2_buf_4]
set macro_feeds {}
set macro_count 0
foreach clock_pin $macro_clock_pins {
  set inst [$clock_pin getInst]
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$macro_count"]
  set net [odb::dbNet_create $block "macro_clock_net_$macro_count"]
  $net setSigType CLOCK
  $clock_pin connect $net
  [$buffer findITerm X] connect $net
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap [odb::dbInst_create $block $tap_master "macro_clock_tap_$macro_count"]
  set tap_net [odb::dbNet_create $block "macro_clock_tap_net_$macro_count"]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend macro_feeds $inst $buffer $tap
  incr macro_count
}
detailed_placement

# free tree nets within reach, with room under the fanout limit of 8
proc feed_candidates {buffer tap reach} {
  lassign [[$buffer findITerm A] getAvgXY] found x y
  set current [[$tap findITerm A] getNet]
  set candidates {}
  foreach {net driver} $::free_nets {
    lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} continue
    if {$net ne $current && [llength [$net getITerms]] > 8} continue
    lappend candidates $net $driver
  }
  return $candidates
}

# Feeds. The first round assumes 0.3 ns from the feed net to the clock pin,
# the later ones the figure measured on the routed feed, which changes when
# the feed does.
foreach round {1 2 3} {
  route_clock_estimate
  set goal [macro_goal]
  foreach {inst buffer tap} $macro_feeds {
    set feed [[$tap findITerm A] getNet]
    if {$feed eq "NULL"} {
      set insertion 0.3
    } else {
      set feed_driver [lindex $free_nets [expr {[lsearch -exact $free_nets $feed] + 1}]]
      set insertion [expr {[clock_mid [get_pins [$inst getName]/A_CLK]] - [clock_mid [get_pins [$feed_driver getName]/X]]}]
    }
    set best_net NULL
    for {set reach $feed_reach} {$best_net eq "NULL" && $reach <= 4 * $feed_reach} {set reach [expr {2 * $reach}]} {
      set best_margin 1e9
      foreach {net driver} [feed_candidates $buffer $tap $reach] {
        set margin [expr {$goal - [clock_mid [get_pins [$driver getName]/X]] - $insertion}]
        if {$margin >= 0.0 && $margin < $best_margin} {
          set best_net $net
          set best_margin $margin
        }
      }
    }
    if {$best_net eq "NULL"} {
      error "no clock net within reach of [$inst getName] arrives ahead of its goal"
    }
    if {$best_net ne $feed} {
      if {$feed ne "NULL"} {
        [$tap findITerm A] disconnect
      }
      [$tap findITerm A] connect $best_net
      set best_driver [lindex $free_nets [expr {[lsearch -exact $free_nets $best_net] + 1}]]
      lassign [[$best_driver findITerm X] getAvgXY] found x y
      $tap setLocation $x $y
    }
    puts [format "macro clock, feed round $round: %s fed from %s, %.3f ns ahead of the goal" \
      [$inst getName] [$best_net getName] $best_margin]
  }
  detailed_placement
}

# Delay cells by the time they add at the slow corner, largest first. A
# cell goes in where it leaves the macro at most 0.06 ns behind the goal.
set delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.12}
set delay_count 0
foreach round {1 2 3 4} {
  route_clock_estimate
  set goal [macro_goal]
  set added 0
  foreach {inst buffer tap} $macro_feeds {
    set ahead [expr {$goal - [clock_mid [get_pins [$inst getName]/A_CLK]]}]
    set choice ""
    foreach {name delay} $delay_cells {
      if {$ahead >= $delay - 0.06} {
        set choice $name
        break
      }
    }
    puts [format "macro clock, delay round $round: %s %.3f ns ahead of the goal%s" \
      [$inst getName] $ahead [expr {$choice eq "" ? "" : ", $choice added"}]]
    if {$choice eq ""} continue
    set feed [[$buffer findITerm A] getNet]
    set cell [odb::dbInst_create $block [$db findMaster $choice] "macro_clock_delay_$delay_count"]
    set net [odb::dbNet_create $block "macro_clock_delay_net_$delay_count"]
    $net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $net
    [$buffer findITerm A] connect $net
    lassign [$buffer getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr delay_count
    incr added
  }
  if {$added == 0} break
  detailed_placement
}
puts "macro clock: $delay_count delay cells"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Both corners are loaded, so hold is repaired at the fast corner as well.
# The SRAM inputs need up to 1 ns of hold at the slow corner, so most of the
# delay cells land on the DIN and ADDR nets.
# Clock gates cloned by the tree builder load test_mode and their enables
# again, so slew and capacitance are repaired first, with test_mode free as
# at placement.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 25

detailed_placement
optimize_mirroring
check_placement

write_db $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $report_dir/cts.rpt w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $report [format "%-28s %10.3f ns" "worst $side slack, $corner" [worst_corner_slack $corner $side]]
    puts $report [format "%-28s %10.3f ns" "total negative $side, $corner" [total_corner_slack $corner $side]]
  }
}
puts $report [format "%-28s %10d" "cells" [llength [$block getInsts]]]
close $report

report_clock_skew -setup -digits 3 > $report_dir/cts_skew.rpt
report_clock_skew -hold  -digits 3 >> $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
write_clock_report $report_dir/cts_clocks.rpt
