# ============================================================================
# edit.tcl
# Procedures for changing a routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's rules are nominal, so the slow corner takes their capacitance
# times 1.12 and the fast corner times 0.88, as sign-off does.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal

# Extraction rewrites every routed wire in driver-to-load order, and the
# detailed router then misreads a turn into an extended end point as one
# slanted segment (DRT-1010). Copies of the wires are extracted instead,
# and the router's own wires are put back. The factor of adjust_rc is set
# back to 1 at the end, because a later extraction in the session would
# otherwise come out divided by it.
proc extract_corners {stem} {
  set routed_wires {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $wire detach
    [odb::dbWire_create $net] append $wire
    lappend routed_wires $net $wire
  }
  extract_parasitics -ext_model_file $::extraction_rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $stem.slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $stem.fast.spef
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  foreach {net wire} $routed_wires {
    $wire attach $net
    $net setWireOrdered 0
  }
}

# Placement estimates come first and the extracted values replace them, so
# that a net without a wire (a new one) keeps an estimate. With no estimate
# at all (EST-0027) the repair takes new nets for wireless and drives long
# wires with sg13g2_buf_1.
proc read_corners {stem} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $stem.$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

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

set figure_labels {
  "worst setup slack, slow (ns)"
  "total negative setup, slow (ns)"
  "worst setup slack, fast (ns)"
  "total negative setup, fast (ns)"
  "worst hold slack, slow (ns)"
  "total negative hold, slow (ns)"
  "worst hold slack, fast (ns)"
  "total negative hold, fast (ns)"
  "max slew violations"
  "max capacitance violations"
  "max fanout violations"
}

proc write_figures {report before after} {
  foreach label $::figure_labels old $before new $after {
    if {[string match max* $label]} {
      puts $report [format "%-36s %10d %10d" $label $old $new]
    } else {
      puts $report [format "%-36s %10.3f %10.3f" $label $old $new]
    }
  }
}

# ----------------------------------------------------------------------------
# State of cells and nets
# ----------------------------------------------------------------------------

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

proc cell_states {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_states {} {
  set state [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}

# Cells of the state given whose master changed
proc resized_cells {state} {
  set count 0
  dict for {name entry} $state {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $entry 0]} {
      incr count
    }
  }
  return $count
}

# Cells of the state given that kept their master but not their place.
# The wires over them stayed, so this must be zero.
proc moved_cells {state} {
  set count 0
  dict for {name entry} $state {
    set inst [$::block findInst $name]
    lassign $entry master location
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] ne $location} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Locked cells can still be resized or removed, so they are kept by name.
proc lock_placed {{free {}}} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
  return $locked
}

proc unlock {names} {
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Only the cells given may move.
proc legalize {free} {
  set free_names [dict create]
  foreach inst $free {
    dict set free_names [$inst getName] 1
  }
  set locked [lock_placed $free_names]
  detailed_placement
  unlock $locked
  global_connect
  check_placement
}

# Cells that are new since the state given, and cells resized since then
proc legalize_changes {state} {
  set free {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name] || [[$inst getMaster] getName] ne [lindex [dict get $state $name] 0]} {
      lappend free $inst
    }
  }
  legalize $free
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The global router follows every edit from here on, so that only the nets
# that change are routed again.
source $::env(FLOW_DIR)/routing.tcl

proc start_incremental_route {} {
  set_routing_capacity
  global_route -start_incremental
}

# Nets whose pins changed since the state given, and nets of cells that were
# resized or moved
proc changed_since {cells nets} {
  set changed [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    if {[dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  return $changed
}

proc take_up_wires {nets} {
  set count 0
  foreach name [dict keys $nets] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# take_up_wires counts only the wires that it destroys itself. Between
# global_route -start_incremental and -end_incremental the global router
# destroys the wire of every net that it updates as changed: repair_timing
# has it update the nets that the repair changed as it goes, and
# -end_incremental the rest, so a repair's own nets have lost their wires
# before take_up_wires sees them. The names of the nets with a wire at one
# point, and how many of them have lost it (or are gone) at a later one,
# measure every wire taken up in between.
proc wired_nets {} {
  set names [dict create]
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set names [$net getName] 1
    }
  }
  return $names
}

proc wires_lost {names} {
  set count 0
  foreach name [dict keys $names] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc route_detail {} {
  detailed_route -droute_end_iter 30 -output_drc $::report_dir/${::stage}_drc.rpt -verbose 1
}

proc router_violations {} {
  set file [open $::report_dir/${::stage}_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Detailed route, then up to five rounds of antenna diodes, each routed
# again. The dont_touch reset trees take diodes too. Returns the rounds,
# the antenna nets left and the router's violations.
proc route_with_antennas {} {
  route_detail
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    with_dont_touch 0 [$::block getNets] {
      repair_antennas sg13g2_antennanp -ratio_margin 20
    }
    global_connect
    route_detail
    incr rounds
  }
  set nets [check_antennas -report_file $::report_dir/${::stage}_antenna.rpt]
  return [list $rounds $nets [router_violations]]
}
