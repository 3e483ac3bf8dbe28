# ============================================================================
# write_netlist.tcl
# Gate netlist of a flow checkpoint
# ============================================================================

# INPUT=CHECKPOINT.odb OUTPUT=NETLIST.v openroad -exit -no_init scripts/write_netlist.tcl
read_db $::env(INPUT)
write_verilog $::env(OUTPUT)
