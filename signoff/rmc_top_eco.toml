# ============================================================================
# rmc_top_eco.toml
# Sign-off configuration of the rmc_top ECO revision
# ============================================================================

include = "signoff/rmc_top.limits.toml"
design  = "build/eco/src/design.json"

# The die is 5.7 mm2 with fill, and the decks' time follows its area.
patience = 4

# clk_reg is clk_core divided by two with aligned edges, timed as synchronous
related_clocks = [["clk_core", "clk_reg"]]

# The synthesized netlist of the patched RTL is the reference for the
# equivalence of the grafted database.
[files]
synth = "build/eco/rmc_top/1_synth.v"
odb   = "build/eco/rmc_top/8_final.odb"
gds   = "build/eco/rmc_top/8_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# bench
# ----------------------------------------------------------------------------

# design.json holds the twelve runs that the bench check allows. These two
# runs of the same bench cover the tFAW window at tRRD 1 and short blocks
# back to back. They count for coverage and mutants, but not at a release.
[[extra_bench]]
top      = "rmc_tb"
files    = ["build/eco/src/tb/tb_report_pkg.sv", "build/eco/src/model/rmc_model_pkg.sv",
            "build/eco/src/model/rmc_model.sv", "build/eco/src/tb/tb_clock_reset.sv",
            "build/eco/src/tb/tb_frontend.sv", "build/eco/src/tb/tb_host.sv",
            "build/eco/src/tb/tb_axi_master.sv", "build/eco/src/tb/tb_ddr3_phy.sv",
            "build/eco/src/tb/tb_ddr3_checker.sv", "build/eco/src/tb/rmc_tb.sv"]
plusargs = ["+test=faw +seed=13", "+test=short_blocks +seed=14"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# The specification budgets the functional ports only. A quarter of the
# 40 ns shift period is left to the tester at each end of a chain.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp[0]"]
reason = "writes always complete with OKAY, and reads end with OKAY or SLVERR, whose low bit is 0"

[[allow]]
what   = "constant_output"
names  = ["dfi_cs_n[1]", "dfi_cs_n[3]", "dfi_ras_n[1]", "dfi_ras_n[3]",
          "dfi_cas_n[1]", "dfi_cas_n[3]", "dfi_we_n[1]", "dfi_we_n[3]",
          "dfi_bank[3]", "dfi_bank[4]", "dfi_bank[5]", "dfi_bank[9]",
          "dfi_bank[10]", "dfi_bank[11]", "dfi_address[14]",
          "dfi_address[15]", "dfi_address[16]", "dfi_address[17]",
          "dfi_address[18]", "dfi_address[19]", "dfi_address[20]",
          "dfi_address[21]", "dfi_address[22]", "dfi_address[23]",
          "dfi_address[24]", "dfi_address[25]", "dfi_address[26]",
          "dfi_address[27]", "dfi_address[42]", "dfi_address[43]",
          "dfi_address[44]", "dfi_address[45]", "dfi_address[46]",
          "dfi_address[47]", "dfi_address[48]", "dfi_address[49]",
          "dfi_address[50]", "dfi_address[51]", "dfi_address[52]",
          "dfi_address[53]", "dfi_address[54]", "dfi_address[55]"]
reason = "the scheduler issues row commands in DFI phase 0 and column commands in phase 2; phases 1 and 3 carry no command, so their select, command, bank and address pins are tied"

[[allow]]
what   = "constant_output"
names  = ["dfi_ras_n[0]", "dfi_cas_n[2]"]
reason = "every row command (ACT, PRE, PREA, REF) drives RAS low in phase 0, and every column command (READ, WRITE) drives CAS low in phase 2"

[[allow]]
what   = "constant_output"
names  = ["dfi_address[28]", "dfi_address[29]", "dfi_address[30]",
          "dfi_address[38]", "dfi_address[39]", "dfi_address[40]",
          "dfi_address[41]"]
reason = "column addresses are aligned to bursts of eight, so column bits 2 to 0 are 0, and A10 (no auto-precharge) and A13 to A11 are 0 in the column phase"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is one 32-bit word, so the byte offset within the word is not decoded"

# ----------------------------------------------------------------------------
# crossings
# ----------------------------------------------------------------------------

# Shift mode holds both reset pins inactive, and test_mode bypasses the
# synchronizers in shift alone.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_command_reset.stage"]
modes  = ["func"]
stages = 2
reason = "the core reset pin is asynchronous and enters the two-stage command-reset synchronizer, whose output resets the core-reset synchronizer in turn"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset.stage"]
modes  = ["func"]
stages = 2
reason = "the register reset pin is asynchronous and enters a two-stage synchronizer of its own"

# ----------------------------------------------------------------------------
# frozen base
# ----------------------------------------------------------------------------

# The ECO starts from the base's repaired routed database, before fill.
# Its two new registers take the first two spare flops, which join clock
# leaves of the drain, so the clock tree gains exactly those sinks.
[frozen]
start  = "build/rmc_top/7_repair2.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
except = ["spare_sg13g2_sdfrbpq_1_0", "spare_sg13g2_sdfrbpq_1_1"]
reason = "the ECO's two new registers are spare flops hung on existing clock leaves of the drain, each leaf under the fanout limit of 8, with no clock buffer added or moved"

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------

# the specification's limit of 400 cells added or moved
[[goal]]
figure = "eco_cells_touched"
value  = "cells_added + cells_moved"
max    = 400
