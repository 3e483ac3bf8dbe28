# ============================================================================
# cts.tcl
# Clock distribution, tap trees, matching and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/../scripts/clock_report.tcl
source $::env(FLOW_DIR)/routing.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------

set lane_macros [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {[regexp {^u_lane\\?\[(\d+)\\?\]\..*u_ram_([ab])\.} [$inst getName] -> lane group]} {
    dict set lane_macros $lane $group $inst
  }
}
if {[dict size $lane_macros] != 6} {
  error "expected 6 lanes of two macros, found [dict size $lane_macros]"
}

# channel of each lane, between its facing macros
set channels {}
set array_box {}
foreach lane [lsort -integer [dict keys $lane_macros]] {
  set above [[dict get $lane_macros $lane a] getBBox]
  set below [[dict get $lane_macros $lane b] getBBox]
  lappend channels $lane [list [$above xMin] [$below yMax] [$above xMax] [$above yMin]]
  foreach box [list $above $below] {
    if {$array_box eq ""} {
      set array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $array_box x0 y0 x1 y1
    set array_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $array_box array_x0 array_y0 array_x1 array_y1

# column gap, between the west column's east edge and the east column's
set west_edges {}
set east_edges {}
foreach {lane box} $channels {
  if {[lindex $box 0] == $array_x0} {
    lappend west_edges [lindex $box 2]
  } else {
    lappend east_edges [lindex $box 0]
  }
}
set gap_x [expr {([tcl::mathfunc::max {*}$west_edges] + [tcl::mathfunc::min {*}$east_edges]) / 2}]

# ----------------------------------------------------------------------------
# Sinks and taps
# ----------------------------------------------------------------------------

# Every clk_core register sits in one register region: the west ingress
# strip, a lane channel, the east strip or the north strip. A strip longer
# than 500 um is cut into bands of equal length, and each band or channel
# gets one tap at the centre of its registers. A register in a gap between
# the regions joins the nearest tap.
set band_limit [um 500.0]
set channel_margin [um 20.0]

proc region_of {x y} {
  global array_x0 array_y0 array_x1 array_y1 channels channel_margin
  if {$y > $array_y1} {
    return north
  }
  if {$x < $array_x0} {
    return west
  }
  if {$x > $array_x1} {
    return east
  }
  foreach {lane box} $channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $channel_margin && $y <= $y1 + $channel_margin} {
      return lane$lane
    }
  }
  return gap
}

# sinks: registers on the clock net, and the registers behind each gate
set core_net [[$block findBTerm clk_core] getNet]
set gates {}
set free_sinks {}
set macro_pins {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  } else {
    lappend free_sinks $iterm
  }
}

proc sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y [region_of $x $y]]
}

set points {}
foreach iterm $free_sinks {
  lappend points [concat [sink_point $iterm] free]
}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend points [concat [sink_point $iterm] $gate]
  }
}

# bands of the strips along their long side
set taps [dict create]
foreach {region axis} {west 2 east 2 north 1} {
  set along {}
  foreach point $points {
    if {[lindex $point 3] eq $region} {
      lappend along [lindex $point $axis]
    }
  }
  if {[llength $along] == 0} continue
  set low  [tcl::mathfunc::min {*}$along]
  set high [tcl::mathfunc::max {*}$along]
  set count [expr {max(1, int(ceil(double($high - $low) / $band_limit)))}]
  set step [expr {double($high - $low) / $count}]
  set bands($region) [list $axis $low $step $count]
}

proc tap_of {region x y} {
  global bands
  if {![info exists bands($region)]} {
    return $region
  }
  lassign $bands($region) axis low step count
  set value [expr {$axis == 1 ? $x : $y}]
  set band [expr {min($count - 1, int(($value - $low) / $step))}]
  return $region$band
}

set gap_points {}
foreach point $points {
  lassign $point iterm x y region owner
  if {$region eq "gap"} {
    lappend gap_points $point
    continue
  }
  dict lappend taps [tap_of $region $x $y] [list $iterm $x $y $owner]
}

proc tap_centre {tap} {
  set members [dict get $::taps $tap]
  return [list [expr {round([mean [lmap member $members {lindex $member 1}]])}] \
               [expr {round([mean [lmap member $members {lindex $member 2}]])}]]
}

# A band with a few stray registers is not worth a tap of its own.
set tap_minimum 64
foreach tap [dict keys $taps] {
  set members [dict get $taps $tap]
  if {[llength $members] >= $tap_minimum} continue
  set taps [dict remove $taps $tap]
  foreach member $members {
    lassign $member iterm x y owner
    lappend gap_points [list $iterm $x $y gap $owner]
  }
}

foreach point $gap_points {
  lassign $point iterm x y region owner
  set nearest ""
  set best 1e18
  foreach tap [dict keys $taps] {
    lassign [tap_centre $tap] tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $tap
    }
  }
  dict lappend taps $nearest [list $iterm $x $y $owner]
}

foreach tap [lsort [dict keys $taps]] {
  lassign [tap_centre $tap] x y
  puts [format "tap %-8s %5d registers, centre %8.1f %8.1f um" $tap [llength [dict get $taps $tap]] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# Distribution cells go on free sites nearest their computed points, FIRM,
# so that legalization moves the other cells round them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]

proc place_firm {inst x y} {
  global block site_width taken
  set width [[$inst getMaster] getWidth]
  set sites [expr {($width + $site_width - 1) / $site_width}]
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width + 20 * $site_width} continue
    set clamped [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    set distance [expr {abs([$box yMin] - $y) + abs($clamped - $x)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $row
    }
  }
  set box [$best getBBox]
  set first [expr {([tcl::mathfunc::max [$box xMin] [expr {min($x, [$box xMax] - $width)}]] - [$box xMin]) / $site_width}]
  set last [expr {([$box xMax] - [$box xMin] - $width) / $site_width}]
  for {set offset 0} {$offset < 400} {incr offset} {
    foreach start [list [expr {$first + $offset}] [expr {$first - $offset}]] {
      if {$start < 0 || $start > $last} continue
      set free 1
      for {set site $start} {$site < $start + $sites} {incr site} {
        if {[dict exists $taken "[$best getName] $site"]} {
          set free 0
        }
      }
      if {!$free} continue
      for {set site $start} {$site < $start + $sites} {incr site} {
        dict set taken "[$best getName] $site" 1
      }
      $inst setOrient [$best getOrient]
      $inst setLocation [expr {[$box xMin] + $start * $site_width}] [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no free site near [$inst getName]"
}

# ----------------------------------------------------------------------------
# Distribution
# ----------------------------------------------------------------------------

# A matched tree of buffers from the pin at the foot of the column gap: the
# root, a centre buffer in the gap at the middle channel row, one branch
# buffer for each strip and each channel row, and the taps. Every tap is
# four buffers from the pin.
set buffer_16 [$db findMaster sg13g2_buf_16]
set buffer_8  [$db findMaster sg13g2_buf_8]

proc clock_buffer {master name input x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  place_firm $inst $x $y
  return $net
}

# every sink comes off the port net and joins its tap below
foreach iterm [$core_net getITerms] {
  $iterm disconnect
}

set pin_box [[$block findBTerm clk_core] getBBox]
set core_box [$block getCoreArea]
set root_net [clock_buffer $buffer_16 clock_root $core_net \
  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core_box yMin] + [um 10.0]}]]

set rows_y [lsort -integer -unique [lmap {lane box} $channels {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]]
set middle_y [lindex $rows_y [expr {[llength $rows_y] / 2}]]
set centre_net [clock_buffer $buffer_16 clock_centre $root_net $gap_x $middle_y]

# taps by branch
set branch_taps [dict create]
foreach tap [lsort [dict keys $taps]] {
  if {[regexp {^lane(\d+)$} $tap -> lane]} {
    set box [dict get $channels $lane]
    set branch row[lsearch $rows_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
  } else {
    regexp {^([a-z]+)} $tap -> branch
  }
  dict lappend branch_taps $branch $tap
}

set tap_nets [dict create]
set tap_buffers [dict create]
foreach branch [lsort [dict keys $branch_taps]] {
  set centres [lmap tap [dict get $branch_taps $branch] {tap_centre $tap}]
  if {[string match row* $branch]} {
    set x $gap_x
    set y [lindex $rows_y [string range $branch 3 end]]
  } else {
    set x [expr {round([mean [lmap centre $centres {lindex $centre 0}]])}]
    set y [expr {round([mean [lmap centre $centres {lindex $centre 1}]])}]
  }
  set branch_net [clock_buffer $buffer_16 clock_branch_$branch $centre_net $x $y]
  foreach tap [dict get $branch_taps $branch] {
    lassign [tap_centre $tap] x y
    dict set tap_nets $tap [clock_buffer $buffer_16 clock_tap_$tap $branch_net $x $y]
    dict set tap_buffers $tap [$block findInst clock_tap_$tap]
  }
}

# ----------------------------------------------------------------------------
# Clock gates by tap
# ----------------------------------------------------------------------------

# A gate whose registers lie under several taps is cloned for each tap that
# holds at least 16 of them. A smaller group of its registers joins the
# nearest such clone whose registers' centre lies within 300 um of its own,
# so that few clones drive a handful of registers through a chain of delay
# cells, and no clone's tree reaches across the die. Every gate sits at the
# centre of its own registers. Each tap drives its free registers through
# one buffer and its gates through buffers of at most 8 gates, so that the
# gated and free branches start at one level.
set clone_minimum 16
set clone_reach [um 300.0]
# registers of each gate under each tap, and their centre
set gate_members [dict create]
foreach tap [dict keys $taps] {
  foreach member [dict get $taps $tap] {
    set owner [lindex $member 3]
    if {$owner ne "free"} {
      dict lappend gate_members "$owner $tap" $member
    }
  }
}
proc members_centre {members} {
  return [list [mean [lmap member $members {lindex $member 1}]] [mean [lmap member $members {lindex $member 2}]]]
}

set moved [dict create]
foreach gate [lsort -unique [lmap key [dict keys $gate_members] {lindex $key 0}]] {
  set kept {}
  set small {}
  set largest ""
  dict for {key members} $gate_members {
    lassign $key owner tap
    if {$owner ne $gate} continue
    if {[llength $members] >= $clone_minimum} {
      lappend kept $tap
    } else {
      lappend small $tap
    }
    if {$largest eq "" || [llength $members] > [llength [dict get $gate_members "$gate $largest"]]} {
      set largest $tap
    }
  }
  if {[llength $kept] == 0} {
    set kept [list $largest]
    set small [lsearch -all -inline -not -exact $small $largest]
  }
  foreach tap $small {
    lassign [members_centre [dict get $gate_members "$gate $tap"]] x y
    set nearest ""
    set best 1e18
    foreach other $kept {
      lassign [members_centre [dict get $gate_members "$gate $other"]] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    if {$best <= $clone_reach} {
      dict set moved "$gate $tap" $nearest
    }
  }
}
dict for {key target} $moved {
  lassign $key gate tap
  set stay {}
  foreach member [dict get $taps $tap] {
    if {[lindex $member 3] eq $gate} {
      dict lappend taps $target $member
    } else {
      lappend stay $member
    }
  }
  dict set taps $tap $stay
}

set tree_nets {}
set clone_count 0
set gate_master [$db findMaster sg13g2_slgcp_1]
foreach tap [lsort [dict keys $taps]] {
  set free {}
  set gated [dict create]
  foreach member [dict get $taps $tap] {
    lassign $member iterm x y owner
    if {$owner eq "free"} {
      lappend free $member
    } else {
      dict lappend gated $owner $member
    }
  }
  set tap_net [dict get $tap_nets $tap]

  if {[llength $free] > 0} {
    set x [expr {round([mean [lmap member $free {lindex $member 1}]])}]
    set y [expr {round([mean [lmap member $free {lindex $member 2}]])}]
    set net [clock_buffer $buffer_8 clock_tap_${tap}_registers $tap_net $x $y]
    foreach member $free {
      [lindex $member 0] connect $net
    }
    lappend tree_nets $net
  }

  set gate_points {}
  foreach gate [dict keys $gated] {
    set members [dict get $gated $gate]
    set x [expr {round([mean [lmap member $members {lindex $member 1}]])}]
    set y [expr {round([mean [lmap member $members {lindex $member 2}]])}]
    set old_net [[$gate findITerm GCLK] getNet]
    if {[llength [$old_net getITerms]] == [llength $members] + 1} {
      set clone $gate
      set net $old_net
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$tap"]
      set net [odb::dbNet_create $block "[$old_net getName]_$tap"]
      $net setSigType CLOCK
      foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $net
      }
      incr clone_count
    }
    $old_net setSigType CLOCK
    $net setSigType CLOCK
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend tree_nets $net
    lappend gate_points [list $clone $x $y]
  }

  set driver_count 0
  foreach group [split_groups $gate_points] {
    set x [expr {round([mean [lmap point $group {lindex $point 1}]])}]
    set y [expr {round([mean [lmap point $group {lindex $point 2}]])}]
    set net [clock_buffer $buffer_8 clock_tap_${tap}_gates_$driver_count $tap_net $x $y]
    foreach point $group {
      [[lindex $point 0] findITerm CLK] connect $net
    }
    incr driver_count
  }
}
puts "clock gates: [llength $gates] gates, $clone_count clones"

# SRAM clock buffers beside their pins, fed from the input of the tap of
# their channel, or of the nearest tap, ahead of any delay cell that the
# matching puts in front of that tap
set macro_buffers {}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach tap [dict keys $taps] {
    lassign [[[dict get $tap_buffers $tap] findITerm X] getAvgXY] found tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $tap
    }
  }
  set name "clock_macro_[llength $macro_buffers]"
  set net [clock_buffer $buffer_8 $name [[[dict get $tap_buffers $nearest] findITerm A] getNet] $x $y]
  $iterm connect $net
  lappend macro_buffers [$block findInst $name] [$iterm getInst]
}
detailed_placement

# ----------------------------------------------------------------------------
# Tap trees
# ----------------------------------------------------------------------------

# The builder runs on each tap's register net and each gate's output net,
# and on clk_reg from its pin. The kit's fanout limit of 8 binds the clock
# nets too, so leaf clusters hold at most 8 sinks within 40 um. The trees
# get no non-default rule, because timing repair on a tree with one stopped
# on ODB-0445, and no dummy loads, for which the builder finds no layout
# (CTS-0118).
set reg_net [[$block findBTerm clk_reg] getNet]
lappend tree_nets $reg_net
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets                     [join [lmap net $tree_nets {$net getName}] " "] \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf                     sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 80 \
  -obstruction_aware \
  -apply_ndr                    none \
  -dont_use_dummy_load \
  -repair_clock_nets

# The builder drives up to 16 branches from the root of each tree, over the
# kit's fanout limit of 8, and repair_design leaves clock nets over it. The
# loads of such a net are split into groups of at most 8, each behind an
# sg13g2_buf_8 at its centre.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} continue
  foreach group [split_groups $loads] {
    set x [expr {round([mean [lmap load $group {lindex $load 1}]])}]
    set y [expr {round([mean [lmap load $group {lindex $load 2}]])}]
    set buffer [odb::dbInst_create $block $buffer_8 clock_split_$split_count]
    set branch [odb::dbNet_create $block clock_split_${split_count}_net]
    $branch setSigType CLOCK
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split_count
  }
}
puts "clock nets over the fanout limit: $split_count buffers added"

set ::clock_tree_built 1
read_sdc $::env(SDC)
detailed_placement
estimate_parasitics -placement

# The gate clones load test_mode and their enables again, so slew and
# capacitance are repaired here, with test_mode free as at placement. The
# repair buffers long distribution nets too, ahead of the matching.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

# Each tap's groups (its free registers, and the registers of each gate) are
# matched to the latest group of the tap by delay cells at the group's input,
# and the taps to the latest tap by delay cells at the tap's input. The SRAM
# clock pins are set 0.5 ns ahead of the register mean, and clk_reg's mean
# just ahead of clk_core's, by delay cells ahead of their buffers. Arrivals are taken
# on global-route parasitics, since placement estimates miss the detours
# round the macros.
set advance_target 0.5
set trim_tolerance 0.03
set reg_early 0.1

proc route_clock_estimate {} {
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
}

# register clock pins below a net, through buffers, delay cells and gates
proc tree_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# gates below a net, through delay cells
proc net_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    } elseif {[string match sg13g2_dlygate* $master] || $master eq "sg13g2_buf_2"} {
      lappend gates {*}[net_gates [[$inst findITerm X] getNet]]
    }
  }
  return $gates
}

proc pins_mean {pins} {
  return [mean [lmap pin $pins {clock_mid $pin}]]
}

set trim_count 0
proc insert_trim {iterm master_name} {
  global block db trim_count
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [$db findMaster $master_name] clock_trim_$trim_count]
  set output [odb::dbNet_create $block clock_trim_${trim_count}_net]
  $output setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $iterm connect $output
  lassign [$iterm getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr trim_count
}

# The largest delay cell that does not overshoot the need by more than
# 0.03 ns. A cell in place often adds more than its figure here, since it
# drives a larger buffer than its own kind, so the rounds close in from
# below.
proc trim_choice {need} {
  global clock_trim_cells trim_tolerance
  foreach {name delay} $clock_trim_cells {
    if {$delay <= $need + $trim_tolerance} {
      return [list $name $delay]
    }
  }
  return ""
}

set_routing_capacity
set report [open $report_dir/cts_matching.rpt w]
foreach round {1 2 3 4} {
  route_clock_estimate
  sta::worst_slack_cmd max

  # groups of each tap and their mean arrivals
  set tap_target [dict create]
  set group_means [dict create]
  set all_pins {}
  foreach tap [lsort [dict keys $tap_buffers]] {
    set tap_buffer [dict get $tap_buffers $tap]
    set tap_net [[$tap_buffer findITerm X] getNet]
    set tap_groups {}
    set registers [$block findInst clock_tap_${tap}_registers]
    if {$registers ne "NULL"} {
      lappend tap_groups [$registers findITerm A] [tree_registers [[$registers findITerm X] getNet]]
    }
    foreach iterm [$tap_net getITerms] {
      set inst [$iterm getInst]
      if {![string match clock_tap_${tap}_gates_* [$inst getName]]} continue
      foreach gate [net_gates [[$inst findITerm X] getNet]] {
        lappend tap_groups [$gate findITerm CLK] [tree_registers [[$gate findITerm GCLK] getNet]]
      }
    }
    set latest -1e9
    foreach {input pins} $tap_groups {
      set group_mean [pins_mean $pins]
      dict set group_means $input [list $tap $group_mean [llength $pins]]
      set latest [expr {max($latest, $group_mean)}]
      lappend all_pins {*}$pins
    }
    dict set tap_target $tap $latest
  }
  # The first round's latest tap is the target of every round, so that a
  # delay cell that overshoots does not raise it.
  if {$round == 1} {
    set global_target [tcl::mathfunc::max {*}[dict values $tap_target]]
  }
  set register_mean [pins_mean $all_pins]
  puts $report [format "round %d: register mean %.3f ns, latest tap %.3f ns" $round $register_mean $global_target]

  set added 0
  foreach tap [lsort [dict keys $tap_buffers]] {
    set need [expr {$global_target - [dict get $tap_target $tap]}]
    set choice [trim_choice $need]
    if {$choice ne ""} {
      insert_trim [[dict get $tap_buffers $tap] findITerm A] [lindex $choice 0]
      incr added
    }
    puts $report [format "  tap %-8s %.3f ns, %.3f ns to go%s" $tap [dict get $tap_target $tap] $need \
      [expr {$choice eq "" ? "" : ", [lindex $choice 0] added"}]]
  }
  dict for {input value} $group_means {
    lassign $value tap group_mean count
    set need [expr {min([dict get $tap_target $tap], $global_target) - $group_mean}]
    set choice [trim_choice $need]
    if {$choice ne ""} {
      insert_trim $input [lindex $choice 0]
      incr added
    }
    puts $report [format "  group %-50s %-8s %5d registers %.3f ns%s" [[$input getInst] getName] $tap $count $group_mean \
      [expr {$choice eq "" ? "" : ", [lindex $choice 0] added"}]]
  }

  # SRAM clock pins, ahead of the mean that the matching leads to
  foreach {buffer macro} $macro_buffers {
    set arrival [clock_mid [get_pins [$macro getName]/A_CLK]]
    set need [expr {$global_target - $trim_tolerance - $advance_target - $arrival}]
    set choice [trim_choice $need]
    if {$choice ne ""} {
      insert_trim [$buffer findITerm A] [lindex $choice 0]
      incr added
    }
    puts $report [format "  macro %-40s advance %.3f ns%s" [$macro getName] [expr {$global_target - $arrival}] \
      [expr {$choice eq "" ? "" : ", [lindex $choice 0] added"}]]
  }

  # clk_reg at its root, 0.1 ns ahead of the target, since the estimates
  # move by up to 0.1 ns from round to round. The repair stage brings it
  # onto clk_core's mean on the extracted design, where adding a cell is
  # simpler than taking one out.
  set reg_mean [pins_mean [register_clock_pins clk_reg]]
  set need [expr {$global_target - $reg_early - $reg_mean}]
  set choice [trim_choice $need]
  if {$choice ne ""} {
    set reg_root [[$block findBTerm clk_reg] getNet]
    foreach iterm [$reg_root getITerms] {
      insert_trim $iterm [lindex $choice 0]
    }
    incr added
  }
  puts $report [format "  clk_reg mean %.3f ns%s" $reg_mean [expr {$choice eq "" ? "" : ", [lindex $choice 0] added"}]]
  flush $report

  if {$added == 0} break
  detailed_placement
}
close $report
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Both corners are loaded, so hold is repaired at the fast corner as well.
# The SRAM inputs need up to 1 ns of hold at the slow corner, so most of the
# delay cells land on the DIN and ADDR nets.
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
