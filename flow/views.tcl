# ============================================================================
# views.tcl
# Hand-off views of the routed block, one corner
# ============================================================================

# Only one corner is loaded here, so this file reads its own Liberty.
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set final     [file rootname $::env(INPUT)]
set design    $::env(DESIGN)
file mkdir $views_dir

set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# The shift mode's constraints come from a session of their own, with the
# slow Liberty, since the timer reads one mode at a time.
if {$corner eq "shift"} {
  read_db $::env(INPUT)
  read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach master $sram_masters {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  write_sdc -no_timestamp $views_dir/${design}_shift.sdc
  exit
}

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set spef_suffix [dict get {slow slow.spef typ spef fast fast.spef} $corner]

read_db $::env(INPUT)
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# The timing model is written in the functional mode. write_timing_model
# counts a clock port's driving cell into every arc (about 25 ps), which the
# top would read as hold margin, so the clock ports are left without one
# here, in the model and in the SDC view alike. The clock ports are the
# sources of the clocks that the SDC has defined by then.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {[llength $clock_ports] == 0} {
    error "set_driving_cell before any clock is defined, so the clock ports are not known"
  }
  set data_ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $data_ports
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $final.$spef_suffix

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Physical views, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_sdc -no_timestamp $views_dir/${design}_func.sdc
  foreach suffix {gds v def} {
    file copy -force $final.$suffix $views_dir/$design.$suffix
  }
  foreach {from to} {spef typ slow.spef slow fast.spef fast} {
    file copy -force $final.$from $views_dir/${design}_$to.spef
  }
}
