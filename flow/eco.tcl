# ============================================================================
# eco.tcl
# Functional ECO grafted onto the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/../scripts/clock_report.tcl
source $::env(FLOW_DIR)/edit.tcl

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir $::env(BUILD_DIR)/reports
set diff_dir   $::env(BUILD_DIR)/eco_diff
set spef_stem  [file rootname $::env(OUTPUT)]
set stage      eco
file mkdir $report_dir

extract_corners ${spef_stem}_base
read_corners ${spef_stem}_base
set base_figures [record_figures base]

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# nets of the database that have a driver, as candidates for cut points
file mkdir $diff_dir $::env(BUILD_DIR)/logs
set file [open $diff_dir/database_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [driver_of $net] eq "NULL"} continue
  puts $file [string map {"\\" ""} [$net getName]]
}
close $file
set ::env(ECO_DIFF_DIR) $diff_dir
set ::env(ECO_DATABASE_NETS) $diff_dir/database_nets.txt
exec yosys -q -l $::env(BUILD_DIR)/logs/eco_diff.log -c $::env(FLOW_DIR)/eco_diff.tcl >@ stdout 2>@ stderr

# A register that the ECO netlist drops stays where it is, on its clock
# leaf, reset and scan chain, which are frozen. The sweep below never
# removes a register, so it keeps its input cone, and its output keeps only
# its scan load once the cones that read it are rebuilt.
set changed_pins {}
set changed_nets_eco {}
set new_registers {}
set kept_registers {}
set file [open $diff_dir/eco_diff.txt]
foreach line [split [read $file] "\n"] {
  lassign $line kind name
  switch -- $kind {
    changed { lappend changed_pins $name }
    net     { lappend changed_nets_eco $name }
    new     { lappend new_registers $name }
    removed { lappend kept_registers $name }
  }
}
close $file
puts "eco: [llength $changed_pins] register pins and [llength $changed_nets_eco] nets changed, [llength $new_registers] new registers, [llength $kept_registers] registers dropped and kept"

# ----------------------------------------------------------------------------
# ECO netlist
# ----------------------------------------------------------------------------

# Names as Yosys writes them (\u_drain.read_ptr_q [3] ) and as the database
# holds them (u_drain.read_ptr_q\[3\]) both become u_drain.read_ptr_q[3].
proc plain_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return [string map {" \[" "\[" "\\" ""} $name]
}

# The register a flop holds, without the type suffix that Yosys appends.
proc register_name {name} {
  regsub {\$(_[A-Z0-9_]+|q)$} [plain_name $name] {} name
  return $name
}

# Cells of a netlist as Yosys writes it: name -> master and pins.
proc read_cells {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set cells [dict create]
  foreach {- master name body} [regexp -all -inline {\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\(([^;]*?)\);} $text] {
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      dict set pins $pin [plain_name $net]
    }
    dict set cells [plain_name $name] [list $master $pins]
  }
  return $cells
}

# Registers of the ECO netlist, for the nets on their clock and reset
# pins, and the nets that its tie cells drive.
set eco_cells [dict create]
set eco_registers [dict create]
set eco_ties [dict create]
dict for {name entry} [read_cells $::env(ECO_NETLIST)] {
  lassign $entry master pins
  if {$master eq "sg13g2_dfrbpq_1"} {
    dict set eco_cells $name $entry
    dict set eco_registers [register_name $name] $name
  } elseif {[string match sg13g2_tie* $master]} {
    dict for {pin net} $pins {
      dict set eco_ties $net $master
    }
  }
}

# The patch: cells, and the cell and pin that drive each of its nets
set patch_cells [read_cells $diff_dir/patch.v]
set patch_driver [dict create]
dict for {name entry} $patch_cells {
  dict for {pin net} [lindex $entry 1] {
    if {$pin in {Y X L_HI L_LO}} {
      dict set patch_driver $net [list $name $pin]
    }
  }
}
puts "eco: [dict size $eco_registers] registers in the ECO netlist, [dict size $patch_cells] cells in the patch"

# ----------------------------------------------------------------------------
# Database lookups
# ----------------------------------------------------------------------------

set db_nets [dict create]
foreach net [$block getNets] {
  dict set db_nets [plain_name [$net getName]] $net
}
set db_insts [dict create]
set db_registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  dict set db_insts $name $inst
  if {[[$inst getMaster] isSequential] && ![string match spare_* $name]} {
    dict set db_registers [register_name $name] $inst
  }
}

# The net that a buffer or hold delay chain copies, back to its first
# driver. Leaves tap that net, because the delay cells serve the base's
# own short paths, and a changed net hands over the whole chain.
proc source_net {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} break
    set net $input
  }
  return $net
}

# state before the change, to count what moved and find the nets to route
set cell_state [cell_states]
set net_state [net_states]
start_incremental_route

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spares [dict create]
set spare_x 0
set spare_y 0
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(sg13g2_\w+)_\d+$} [$inst getName] -> master]} continue
  dict lappend spares $master $inst
  lassign [$inst getLocation] x y
  incr spare_x $x
  incr spare_y $y
  incr spare_count
}
if {$spare_count == 0} {
  error "eco: the database holds no spare cells"
}
set spare_x [expr {$spare_x / $spare_count}]
set spare_y [expr {$spare_y / $spare_count}]
set spares_used {}

# A spare of the master if one is left, else a new cell beside the spares.
set added {}
set cell_index 0
proc take_cell {master} {
  if {[dict exists $::spares $master] && [llength [dict get $::spares $master]]} {
    set inst [lindex [dict get $::spares $master] 0]
    dict set ::spares $master [lrange [dict get $::spares $master] 1 end]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    lappend ::spares_used $inst
    return $inst
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] "eco_cell_$::cell_index"]
  incr ::cell_index
  $inst setLocation $::spare_x $::spare_y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

set net_index 0
proc new_net {name} {
  if {$name eq ""} {
    set name "eco_net_$::net_index"
    incr ::net_index
  }
  return [odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]]
}

# ----------------------------------------------------------------------------
# Cone graft
# ----------------------------------------------------------------------------

# The database net that carries a net of the patch: a proved net (NAME@i),
# a register's output (REGISTER$q.Q), a macro output (INSTANCE.PIN), an
# input port, or else a copy of its driver, whose inputs are resolved the
# same way.
set resolved [dict create]
set tie_nets [dict create]
proc resolve {net} {
  if {[dict exists $::resolved $net]} {
    return [dict get $::resolved $net]
  }
  set found NULL
  if {[dict exists $::patch_driver $net]} {
    set found [copy_driver $net]
  } elseif {[regexp {^(.*)@i$} $net -> name]} {
    if {[dict exists $::db_nets $name]} {
      set found [source_net [dict get $::db_nets $name]]
    }
  } elseif {[regexp {^(.*)\$q\.Q$} $net -> register]} {
    if {[dict exists $::db_registers $register]} {
      set found [[[dict get $::db_registers $register] findITerm Q] getNet]
    }
  } elseif {[regexp {^(.*)\.(A_DOUT\[\d+\])$} $net -> cell pin]} {
    if {[dict exists $::db_insts $cell]} {
      set found [[[dict get $::db_insts $cell] findITerm $pin] getNet]
    }
  } else {
    foreach name [list $net [string map {[ \\[ ] \\]} $net]] {
      set port [$::block findBTerm $name]
      if {$port ne "NULL"} {
        set found [$port getNet]
        break
      }
    }
  }
  if {$found eq "NULL"} {
    error "eco: net $net of the patch has no counterpart in the database"
  }
  dict set ::resolved $net $found
  return $found
}

proc copy_driver {net} {
  lassign [dict get $::patch_driver $net] cell pin
  lassign [dict get $::patch_cells $cell] master pins
  if {[string match sg13g2_tie* $master]} {
    set found [tie_net $master $pin]
    dict set ::resolved $net $found
    return $found
  }
  # Yosys buffers an output that another net drives, and the database
  # needs no such buffer.
  if {$master eq "sg13g2_buf_1"} {
    set found [resolve [dict get $pins A]]
    dict set ::resolved $net $found
    return $found
  }
  set inst [take_cell $master]
  set found [new_net ""]
  [$inst findITerm $pin] connect $found
  dict set ::resolved $net $found
  dict for {input input_net} $pins {
    if {$input eq $pin} continue
    [$inst findITerm $input] connect [resolve $input_net]
  }
  return $found
}

# Tie cells of the cones, each for at most 8 inputs (the fanout limit).
proc tie_net {master pin} {
  if {[dict exists $::tie_nets $master]} {
    set net [dict get $::tie_nets $master]
    if {[llength [$net getITerms]] < 9} {
      return $net
    }
  }
  set inst [take_cell $master]
  set net [new_net ""]
  [$inst findITerm $pin] connect $net
  dict set ::tie_nets $master $net
  return $net
}

# New registers first, so that cones which read them find their outputs.
set new_flops {}
foreach cell $new_registers {
  set register [register_name $cell]
  set eco_cell [dict get $eco_registers $register]
  set inst [take_cell sg13g2_sdfrbpq_1]
  set net [new_net $register]
  [$inst findITerm Q] connect $net
  dict set db_registers $register $inst
  lappend new_flops [list $inst $eco_cell]
}

# Changed nets: rebuilt from the ECO netlist, and given every load of the
# database net of that name.
set old_nets {}
foreach name $changed_nets_eco {
  set old [source_net [dict get $db_nets $name]]
  set net [resolve $name]
  foreach iterm [$old getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  lappend old_nets $old
}

# Changed pins: a flop's D, or an input of a macro or clock gate.
foreach point $changed_pins {
  regexp {^(.*)\.([^.]+)$} $point -> cell pin
  if {[string match {*$q} $cell]} {
    set inst [dict get $db_registers [register_name $cell]]
  } else {
    set inst [dict get $db_insts $cell]
  }
  set iterm [$inst findITerm $pin]
  set net [resolve $point]
  if {[$iterm getNet] eq $net} continue
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}

# New flops: D from its cone, clock, reset and scan enable from the nets
# of neighbouring registers that serve the same signal in the ECO netlist
# and still have room under the fanout limit of 8.
proc nearest_net {inst pin eco_net} {
  lassign [$inst getLocation] x y
  set best ""
  foreach {register other} $::db_registers {
    if {![dict exists $::eco_registers $register]} continue
    set eco_cell [dict get $::eco_registers $register]
    set other_pins [lindex [dict get $::eco_cells $eco_cell] 1]
    if {$pin ne "SCE" && (![dict exists $other_pins $pin] || [dict get $other_pins $pin] ne $eco_net)} continue
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] >= 9 || [llength [$net getBTerms]]} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "eco: no net for [$inst getName]/$pin with room for one more load"
  }
  return [lindex $best 1]
}

foreach entry $new_flops {
  lassign $entry inst eco_cell
  set eco_pins [lindex [dict get $eco_cells $eco_cell] 1]
  [$inst findITerm D] connect [resolve "[register_name $eco_cell]\$q.D"]
  [$inst findITerm CLK] connect [nearest_net $inst CLK [dict get $eco_pins CLK]]
  set reset [dict get $eco_pins RESET_B]
  if {[dict exists $eco_ties $reset] && [dict get $eco_ties $reset] eq "sg13g2_tiehi"} {
    [$inst findITerm RESET_B] connect [tie_net sg13g2_tiehi L_HI]
  } else {
    set net [nearest_net $inst RESET_B $reset]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm RESET_B] connect $net
    $net setDoNotTouch $held
  }
  [$inst findITerm SCE] connect [nearest_net $inst SCE ""]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new flop goes into a chain right after the nearest drain flop of its
# clock whose output feeds the scan input of the next flop in the chain.
set scan_links {}
foreach entry $new_flops {
  lassign $entry inst eco_cell
  set clock [dict get [lindex [dict get $eco_cells $eco_cell] 1] CLK]
  lassign [$inst getLocation] x y
  set best ""
  foreach {register other} $db_registers {
    if {$other eq $inst || ![string match u_drain.* $register] || ![dict exists $eco_registers $register]} continue
    if {[dict get [lindex [dict get $eco_cells [dict get $eco_registers $register]] 1] CLK] ne $clock} continue
    set net [[$other findITerm Q] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next $iterm
      }
    }
    if {$next eq ""} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other $next]
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain link near [$inst getName]"
  }
  lassign $best distance previous next
  [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  lappend scan_links [list [$previous getName] [$inst getName] [[$next getInst] getName]]
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates whose outputs no longer reach a load are removed, back through
# their inputs. Diodes are no loads, and go with their nets.
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend queue [[$iterm getNet] getName]
    }
  }
  foreach diode $diodes {
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $spares_used] spares used, [llength $removed] cells removed"

# ----------------------------------------------------------------------------
# Fanout of the tapped nets
# ----------------------------------------------------------------------------

# A base net that the graft takes past the fanout limit of 8 hands its new
# loads to one buffer of their own. The buffer hangs on the net itself, or
# on one of the base's own copies of it (a buffer on the net) that has room.
# If neither has room, base loads follow the new ones onto the buffer, scan
# inputs first, because their shift paths have time to spare. The
# buffer's own fanout is left to repair_design.
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set split_buffers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $net_state $name]} continue
  set loads [load_count $net]
  if {$loads <= 8} continue
  set base_pins [dict get $net_state $name]
  set new_loads {}
  set base_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $base_pins} {
      lappend new_loads $iterm
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      set base_loads [linsert $base_loads 0 $iterm]
    } else {
      lappend base_loads $iterm
    }
  }
  if {![llength $new_loads]} continue

  set host $net
  if {[llength $base_loads] >= 8} {
    foreach iterm $base_loads {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      set copy [[[$iterm getInst] findITerm X] getNet]
      if {$copy ne "NULL" && [load_count $copy] < 8} {
        set host $copy
        break
      }
    }
  }
  if {$host eq $net} {
    set moved_loads [lrange $base_loads 0 [expr {[llength $base_loads] - 8}]]
  } else {
    set moved_loads {}
  }

  set buffer [take_cell sg13g2_buf_2]
  set output [new_net ""]
  [$buffer findITerm A] connect $host
  [$buffer findITerm X] connect $output
  foreach iterm [concat $new_loads $moved_loads] {
    $iterm disconnect
    $iterm connect $output
  }
  incr split_buffers
}
puts "eco: $split_buffers buffers split the new loads of tapped nets"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell goes to the mean place of the pins that it connects to, a
# few rounds over, so that the graft lies between its leaves and its loads
# rather than in one heap beside the spares. Nets of more than 16 pins
# (reset, scan enable) are left out.
proc pins_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [[$other getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_at_pins {insts} {
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $insts {
      set centre [pins_centre $inst]
      if {[llength $centre]} {
        $inst setLocation {*}$centre
      }
    }
  }
}

place_at_pins $added

# A spare more than 60 um from the centre of its pins leaves a long wire,
# on which the repair strung up to 20 sg13g2_buf_1 in a row. Such a spare
# is moved to its pins like a new cell, and counts as moved.
set spare_reach [ord::microns_to_dbu 60.0]
set spares_moved {}
foreach inst $spares_used {
  set centre [pins_centre $inst]
  if {![llength $centre]} continue
  lassign [$inst getLocation] inst_x inst_y
  if {abs([lindex $centre 0] - $inst_x) + abs([lindex $centre 1] - $inst_y) > $spare_reach} {
    lappend spares_moved $inst
  }
}
place_at_pins [concat $added $spares_moved]
legalize [concat $added $spares_moved]
puts "eco: [llength $spares_moved] spares moved to their pins"

# ----------------------------------------------------------------------------
# Timing repair of the graft
# ----------------------------------------------------------------------------

# Nets of the base keep the extracted values, and the graft's nets get
# placement estimates. The pins that the graft added to base nets read
# the old wire until the graft is routed and extracted for the second round.
read_corners ${spef_stem}_base

# Every base net, and every base cell without a pin on a graft net, is
# marked dont_touch, so that the repair works on the graft alone. Cells on
# the boundary stay free, because buffering a graft net reconnects their
# pins. odb refuses to move a pin of a dont_touch cell or net, so the marks
# come off before the antenna diodes go in.
proc mark_base {} {
  set marks {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || ![dict exists $::net_state [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend marks $net
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $::cell_state [$inst getName]] || [$inst isDoNotTouch]} continue
    set boundary 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $::net_state [$net getName]]} {
        set boundary 1
        break
      }
    }
    if {!$boundary} {
      $inst setDoNotTouch 1
      lappend marks $inst
    }
  }
  return $marks
}

# Pin swaps, gate clones and buffer removal reconnect the inputs of a cell,
# which odb refuses on a dont_touch net (ODB-0372), so they are left out.
# A repair that stops on such an error is listed in the report, and the
# stage goes on with what it has done.
set repair_errors {}
proc attempt {args} {
  if {[catch {{*}$args} message]} {
    lappend ::repair_errors "[lrange $args 0 1]: $message"
    puts "eco: [lrange $args 0 1] stopped: $message"
  }
}

# On estimates, sizing goes first, because each buffer counts against the
# limit of 400 cells and a resized gate of the graft does not. The margin
# on estimates is 0.5 ns, since with 0.3 ns the routed graft still missed
# setup by 0.035 ns. On routed nets only sizing runs, because
# buffering there stops on global routes that no longer reach every pin
# (RSZ-0074).
proc repair_graft {passes margin} {
  set marks [mark_base]
  set before [llength [$::block getInsts]]
  unset_case_analysis [get_ports test_mode]
  attempt repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]

  set_case_analysis 0 [get_ports scan_en]
  foreach pass $passes {
    set options {}
    if {$pass eq "sizing"} {
      set options -skip_buffering
    }
    attempt repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$options \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  unset_case_analysis [get_ports scan_en]
  attempt repair_timing -hold -hold_margin 0.04 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

  foreach object $marks {
    $object setDoNotTouch 0
  }
  return [expr {[llength [$::block getInsts]] - $before}]
}

set repair_added [repair_graft {sizing buffering} 0.5]
legalize_changes $cell_state
puts "eco: repair on estimates added $repair_added cells"

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set changed_nets [changed_since $cell_state $net_state]
set taken_up [take_up_wires $changed_nets]
puts "eco: [dict size $changed_nets] nets changed, wires of $taken_up taken up"

# The base was routed with congestion allowed, so the router is told the
# same here, or it spends its rounds on overflow that the ECO did not make.
global_route -end_incremental -allow_congestion -congestion_iterations 5

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

route_detail

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The routed graft is extracted, repaired again with the same limits, and
# the nets that this round changes are routed once more. The wires taken up
# after extraction are counted on the nets that have a wire here and none
# when the detailed router starts (wired_nets in edit.tcl).
extract_corners ${spef_stem}_routed
read_corners ${spef_stem}_routed

set routed_cells [cell_states]
set routed_nets [net_states]
set routed_wires [wired_nets]

global_route -start_incremental
set repair_added_routed [repair_graft sizing 0.1]
legalize_changes $routed_cells
set rerouted [changed_since $routed_cells $routed_nets]
take_up_wires $rerouted
global_route -end_incremental -allow_congestion -congestion_iterations 5
set taken_up_routed [wires_lost $routed_wires]
puts "eco: repair on extracted wires added $repair_added_routed cells, [dict size $rerouted] nets changed, wires of $taken_up_routed nets taken up"
route_detail

set changed_nets [changed_since $cell_state $net_state]
set resized [resized_cells $cell_state]

# Violating pins from the antenna report, by net
proc antenna_pins {report} {
  check_antennas -report_file $report
  set pins [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      dict set pins $net {}
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
      dict lappend pins $net [list $inst $pin]
    }
  }
  close $file
  return $pins
}

# A diode goes beside the first violating pin of each of the ECO's own nets,
# one a round because each diode counts against the net's fanout, and those
# nets are routed again as above. repair_antennas would take every net of the
# base too, and its reroute left 600 Metal4 shorts that the router could
# not clear. The base's own violations stay as the base left them.
set antenna_round 0
set diode_master [$db findMaster sg13g2_antennanp]
set diode_index 0
while {$antenna_round < 3} {
  set own [dict filter [antenna_pins $report_dir/eco_antenna.rpt] script {net pins} {
    expr {[dict exists $changed_nets $net] && [llength $pins]}
  }]
  if {![dict size $own]} break
  global_route -start_incremental
  set diodes {}
  dict for {name pins} $own {
    set net [$block findNet $name]
    foreach entry [lrange $pins 0 0] {
      lassign [[$block findInst [lindex $entry 0]] getLocation] x y
      set diode [odb::dbInst_create $block $diode_master "eco_diode_$diode_index"]
      incr diode_index
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes $diode
    }
  }
  legalize $diodes
  dict for {name pins} $own {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  route_detail
  incr antenna_round
}
set antenna_all [antenna_pins $report_dir/eco_antenna.rpt]
set antenna_own [dict size [dict filter $antenna_all script {net pins} {dict exists $changed_nets $net}]]
set antenna_base [expr {[dict size $antenna_all] - $antenna_own}]

set route_violations [router_violations]

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set cells_added 0
set cells_moved 0
set new_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name]} {
    incr cells_added
    dict set new_cells $name 1
    continue
  }
  lassign [dict get $cell_state $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr cells_moved
  }
}
set cells_removed 0
foreach name [dict keys $cell_state] {
  if {[$block findInst $name] eq "NULL"} {
    incr cells_removed
  }
}

# A cell of the base may move only if the repair resized it, and a spare
# only to its pins. Macros, clock buffers and every other cell stay where
# the base put them.
set frozen_moved [moved_cells [dict remove $cell_state {*}[lmap inst $spares_moved {$inst getName}]]]

# The count of cells added and moved is judged by the sign-off run's goal,
# so a graft over the limit of 400 is still written, to be signed off and
# listed with its figure.
if {$route_violations == 0 && $frozen_moved == 0} {
  write_db $::env(OUTPUT)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

extract_corners $spef_stem
read_corners $spef_stem
set figures [record_figures after]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner slow -through [get_nets eco_net_*] -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 > $report_dir/eco_setup.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner fast -through [get_nets eco_net_*] -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 > $report_dir/eco_hold.rpt

set report [open $report_dir/eco.rpt w]
puts $report [format "%-36s %10d" "registers changed" [llength $changed_pins]]
puts $report [format "%-36s %10d" "named nets rebuilt" [llength $changed_nets_eco]]
puts $report [format "%-36s %10d" "registers added" [llength $new_registers]]
puts $report [format "%-36s %10d" "registers dropped, kept in place" [llength $kept_registers]]
puts $report [format "%-36s %10d" "cells added" $cells_added]
puts $report [format "%-36s %10d" "cells moved" $cells_moved]
puts $report [format "%-36s %10d" "cells added and moved (limit 400)" [expr {$cells_added + $cells_moved}]]
puts $report [format "%-36s %10d" "cells removed" $cells_removed]
puts $report [format "%-36s %10d" "spare cells used" [llength $spares_used]]
puts $report [format "%-36s %10d" "spare cells moved to their pins" [llength $spares_moved]]
puts $report [format "%-36s %10d" "buffers splitting tapped nets" $split_buffers]
puts $report [format "%-36s %10d" "cells added by the repair" $repair_added]
puts $report [format "%-36s %10d" "cells added by the routed repair" $repair_added_routed]
puts $report [format "%-36s %10d" "base and spare cells resized" $resized]
puts $report [format "%-36s %10d" "nets changed" [dict size $changed_nets]]
puts $report [format "%-36s %10d" "wires taken up" $taken_up]
puts $report [format "%-36s %10d" "wires taken up after extraction" $taken_up_routed]
puts $report [format "%-36s %10d" "antenna rounds" $antenna_round]
puts $report [format "%-36s %10d" "antenna nets, changed by the ECO" $antenna_own]
puts $report [format "%-36s %10d" "antenna nets, left by the base" $antenna_base]
puts $report [format "%-36s %10d" "router violations" $route_violations]
puts $report [format "%-36s %10d" "base cells moved" $frozen_moved]
puts $report [format "\n%-36s %10s %10s" "extracted, setup with scan_en low" base eco]
write_figures $report $base_figures $figures
puts $report "\nrepairs that stopped on an error"
foreach entry $repair_errors {
  puts $report "  $entry"
}
puts $report "\nregisters with a changed next state"
foreach name $changed_pins {
  if {[regexp {^(.*)\$q\.D$} $name -> register]} {
    puts $report "  $register"
  } else {
    puts $report "  $name"
  }
}
puts $report "\nnets rebuilt from the ECO netlist"
foreach name $changed_nets_eco {
  puts $report "  $name"
}
puts $report "\nnew registers, scan chain (previous, new, next)"
foreach link $scan_links {
  puts $report "  [join $link {  }]"
}
puts $report "\nregisters dropped by the ECO netlist, kept in place"
foreach name $kept_registers {
  puts $report "  $name"
}
puts $report "\nspare cells used"
foreach inst $spares_used {
  puts $report "  [$inst getName]"
}
puts $report "\ncells added"
foreach name [lsort [dict keys $new_cells]] {
  puts $report "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $report "\ncells removed"
foreach name [lsort $removed] {
  puts $report "  $name"
}
puts $report "\nnets routed again"
foreach name [lsort [dict keys $changed_nets]] {
  puts $report "  $name"
}
close $report

if {$cells_added + $cells_moved > 400} {
  puts "eco: [expr {$cells_added + $cells_moved}] cells added and moved, over the limit of 400"
}
if {$route_violations > 0 || $frozen_moved > 0} {
  error "eco: $route_violations router violations, $frozen_moved base cells moved, [expr {$cells_added + $cells_moved}] cells added and moved"
}
