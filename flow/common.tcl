# ============================================================================
# common.tcl
# Kit views, corners, wire parasitics and the driver of a net
# ============================================================================

set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# previous checkpoint, or the kit's physical views for the netlist
set netlist_input [expr {[file extension $::env(INPUT)] ne ".odb"}]
if {!$netlist_input} {
  read_db $::env(INPUT)
} else {
  read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
  }
}

# corners: slow first, so that reports default to it
define_corners slow fast
read_liberty -corner slow $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# netlist
if {$netlist_input} {
  read_verilog $::env(INPUT)
  link_design rmc_top
}

# cells the kit keeps out of place and route
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_sdfbbp_1 sg13g2_dfrbp_2}

# layer parasitics, the kit's fit for OpenROAD estimates (ohm/um, pF/um)
set layer_rc {
  Metal1  8.54576e-03  1.0e-10
  Metal2  2.53519e-03  1.69121e-04
  Metal3  1.54329e-03  1.82832e-04
  Metal4  6.31424e-04  1.66454e-04
  Metal5  6.84051e-04  8.57431e-05
}
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0e-3
}

# wires before routing, signal and clock alike
set_wire_rc -layers {Metal2 Metal3}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The output pin that drives a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Runs a command with the dont_touch mark of the given nets set to a value,
# then puts back the mark of each net that it changed.
proc with_dont_touch {value nets command} {
  set changed {}
  foreach net $nets {
    if {[$net isDoNotTouch] != $value} {
      $net setDoNotTouch $value
      lappend changed $net
    }
  }
  catch {uplevel 1 $command} result options
  foreach net $changed {
    $net setDoNotTouch [expr {!$value}]
  }
  return -options $options $result
}

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Points ({object x y}) are split in halves across the longer side of their
# box until each group holds at most 8, the fanout limit.
proc split_groups {points} {
  if {[llength $points] <= 8} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_groups [lrange $sorted $half end]]]
}
