# ============================================================================
# eco_structure.tcl
# Patched RTL elaborated to gates, before mapping
# ============================================================================

yosys -import

# The front end of synth.tcl, stopped before ABC. The delay-driven mapping
# folds named signals such as u_drain.read_go into the cones that read them,
# so the ECO's patch is cut from this netlist, where they are still nets.

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $cell_lib
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_*x64_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty -lib $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

read_slang --keep-hierarchy --threads $::env(THREADS) --top $::env(DESIGN) {*}$::env(RTL)
hierarchy -check -top $::env(DESIGN)
chformal -remove
delete t:\$print

synth -top $::env(DESIGN) -noabc -extra-map +/choices/kogge-stone.v

set gate_min $::env(CLOCK_GATE_MIN)
if {$gate_min > 0} {
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $gate_min
}

# ----------------------------------------------------------------------------
# Registers, named and mapped as in synth.tcl
# ----------------------------------------------------------------------------

splitnets
yosys rename -wire t:\$*dff*
yosys rename -wire t:\$_*DFF*

set flop_dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*
}
dfflibmap -liberty $cell_lib {*}[concat {*}[lmap cell $flop_dont_use {list -dont_use $cell}]]
opt -purge

flatten
opt_clean -purge
write_verilog -noattr $::env(OUTPUT)
