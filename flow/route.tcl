# ============================================================================
# route.tcl
# Macro diodes, global route, antennas and detailed route
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db    [ord::get_db]
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Diodes at the SRAMs
# ----------------------------------------------------------------------------

# The SRAM abstracts carry no antenna values, so check_antennas passes nets
# into and out of them that break the rule in the layout. A diode is set
# beside every driven macro input and every gate that a macro output
# drives, and legalized with the rest.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "macro_diode_$::diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} continue
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {![$other isInputSignal] || [[[$other getInst] getMaster] isBlock]} continue
        lassign [[$other getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "macro diodes: $diodes"
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/routing.tcl
set_routing_capacity

global_route \
  -congestion_iterations 30 \
  -congestion_report_file $report_dir/congestion.rpt \
  -allow_congestion \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Routed wires are longer than the placement estimate, so slew, capacitance
# and hold are repaired again here, with test_mode free for slew as at
# placement. Each repair is legalized and its nets routed again
# incrementally.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/../scripts/clock_report.tcl
set report [open $report_dir/global_route.rpt w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $report [format "%-28s %10.3f ns" "before repair, worst $side, $corner" [worst_corner_slack $corner $side]]
  }
}

# Extraction after detailed routing read 62 slew and 51 capacitance misses
# that global-route parasitics had passed, on nets that detour round the
# macro columns, so slew and capacitance keep a 20 % margin here.
# The matched clock nets are held, since a repair buffer on one would undo
# the matching.
unset_case_analysis [get_ports test_mode]
with_dont_touch 1 [clock_nets] {
  repair_design -slew_margin 20 -cap_margin 20
}
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 10
global_route -start_incremental
detailed_placement

# Hold repair adds about 1,800 cells. Only their nets are routed again, so
# that the clock nets keep the routes that the tree was timed on. A whole
# new global route routes them again among the hold cells, and the register
# arrival spread came out 0.15 ns worse with it. The incremental route
# leaves an overflow of about 2 on Metal4 for the detailed router to clear.
# Without -allow_congestion the global router marks those guides congested
# and the detailed router refuses them (DRT-0352), so the flag is given
# here and to repair_antennas, which routes its diodes' nets the same way.
global_route -end_incremental \
  -congestion_iterations 30 \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
  foreach side {max min} {
    puts $report [format "%-28s %10.3f ns" "worst $side slack, $corner" [worst_corner_slack $corner $side]]
    puts $report [format "%-28s %10.3f ns" "total negative $side, $corner" [total_corner_slack $corner $side]]
  }
}
close $report

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Every net takes diodes, the dont_touch reset trees too, since odb refuses
# a new pin on a dont_touch net.
with_dont_touch 0 [$block getNets] {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion
}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list -droute_end_iter 30 -output_drc $report_dir/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Diodes for the nets that still break the ratio on their routed wires,
# and the router again on what they touched.
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  with_dont_touch 0 [$block getNets] {
    repair_antennas sg13g2_antennanp -ratio_margin 20 -allow_congestion
  }
  global_connect
  detailed_route {*}$route_args
  incr antenna_round
}
check_antennas -report_file $report_dir/antenna.rpt
write_db $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $report_dir/route.rpt w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $report [format "%-28s %10.3f ns" "worst $side slack, $corner" [worst_corner_slack $corner $side]]
    puts $report [format "%-28s %10.3f ns" "total negative $side, $corner" [total_corner_slack $corner $side]]
  }
}
puts $report [format "%-28s %10d" "cells" [llength [$block getInsts]]]
close $report
