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
# Its two new registers take the two spare flops nearest their cones, which
# join clock leaves of the drain, so the clock tree gains exactly those
# sinks. The graft's report names them.
[frozen]
start  = "build/rmc_top/7_fix.odb"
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

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

# The static drop is judged with the chip's TopMetal2 rails feeding the
# TopMetal1 straps where they cross (integration notes, section 7).
# Generated by scripts/feed_points.py from the routed database.
[power]
sources.VDD = [["TopMetal1", 101.38, 110.88], ["TopMetal1", 101.38, 312.48], ["TopMetal1", 101.38, 514.08], ["TopMetal1", 101.38, 715.68], ["TopMetal1", 101.38, 917.28], ["TopMetal1", 101.38, 1118.88], ["TopMetal1", 101.38, 1320.48], ["TopMetal1", 202.18, 110.88], ["TopMetal1", 202.18, 312.48], ["TopMetal1", 202.18, 514.08], ["TopMetal1", 202.18, 715.68], ["TopMetal1", 202.18, 917.28], ["TopMetal1", 202.18, 1118.88], ["TopMetal1", 202.18, 1320.48], ["TopMetal1", 302.98, 110.88], ["TopMetal1", 302.98, 312.48], ["TopMetal1", 302.98, 514.08], ["TopMetal1", 302.98, 715.68], ["TopMetal1", 302.98, 917.28], ["TopMetal1", 302.98, 1118.88], ["TopMetal1", 302.98, 1320.48], ["TopMetal1", 403.78, 110.88], ["TopMetal1", 403.78, 312.48], ["TopMetal1", 403.78, 514.08], ["TopMetal1", 403.78, 715.68], ["TopMetal1", 403.78, 917.28], ["TopMetal1", 403.78, 1118.88], ["TopMetal1", 403.78, 1320.48], ["TopMetal1", 504.58, 110.88], ["TopMetal1", 504.58, 312.48], ["TopMetal1", 504.58, 514.08], ["TopMetal1", 504.58, 715.68], ["TopMetal1", 504.58, 917.28], ["TopMetal1", 504.58, 1118.88], ["TopMetal1", 504.58, 1320.48], ["TopMetal1", 605.38, 110.88], ["TopMetal1", 605.38, 312.48], ["TopMetal1", 605.38, 514.08], ["TopMetal1", 605.38, 715.68], ["TopMetal1", 605.38, 917.28], ["TopMetal1", 605.38, 1118.88], ["TopMetal1", 605.38, 1320.48], ["TopMetal1", 605.38, 1522.08], ["TopMetal1", 605.38, 1723.68], ["TopMetal1", 605.38, 1925.28], ["TopMetal1", 706.18, 110.88], ["TopMetal1", 706.18, 312.48], ["TopMetal1", 706.18, 514.08], ["TopMetal1", 706.18, 715.68], ["TopMetal1", 706.18, 917.28], ["TopMetal1", 706.18, 1118.88], ["TopMetal1", 706.18, 1320.48], ["TopMetal1", 706.18, 1522.08], ["TopMetal1", 706.18, 1723.68], ["TopMetal1", 706.18, 1925.28], ["TopMetal1", 806.98, 110.88], ["TopMetal1", 806.98, 312.48], ["TopMetal1", 806.98, 514.08], ["TopMetal1", 806.98, 715.68], ["TopMetal1", 806.98, 917.28], ["TopMetal1", 806.98, 1118.88], ["TopMetal1", 806.98, 1320.48], ["TopMetal1", 806.98, 1522.08], ["TopMetal1", 806.98, 1723.68], ["TopMetal1", 806.98, 1925.28], ["TopMetal1", 907.78, 110.88], ["TopMetal1", 907.78, 312.48], ["TopMetal1", 907.78, 514.08], ["TopMetal1", 907.78, 715.68], ["TopMetal1", 907.78, 917.28], ["TopMetal1", 907.78, 1118.88], ["TopMetal1", 907.78, 1320.48], ["TopMetal1", 907.78, 1522.08], ["TopMetal1", 907.78, 1723.68], ["TopMetal1", 907.78, 1925.28], ["TopMetal1", 1008.58, 110.88], ["TopMetal1", 1008.58, 312.48], ["TopMetal1", 1008.58, 514.08], ["TopMetal1", 1008.58, 715.68], ["TopMetal1", 1008.58, 917.28], ["TopMetal1", 1008.58, 1118.88], ["TopMetal1", 1008.58, 1320.48], ["TopMetal1", 1008.58, 1522.08], ["TopMetal1", 1008.58, 1723.68], ["TopMetal1", 1008.58, 1925.28], ["TopMetal1", 1109.38, 110.88], ["TopMetal1", 1109.38, 312.48], ["TopMetal1", 1109.38, 514.08], ["TopMetal1", 1109.38, 715.68], ["TopMetal1", 1109.38, 917.28], ["TopMetal1", 1109.38, 1118.88], ["TopMetal1", 1109.38, 1320.48], ["TopMetal1", 1109.38, 1522.08], ["TopMetal1", 1109.38, 1723.68], ["TopMetal1", 1109.38, 1925.28], ["TopMetal1", 1210.18, 110.88], ["TopMetal1", 1210.18, 312.48], ["TopMetal1", 1210.18, 514.08], ["TopMetal1", 1210.18, 715.68], ["TopMetal1", 1210.18, 917.28], ["TopMetal1", 1210.18, 1118.88], ["TopMetal1", 1210.18, 1320.48], ["TopMetal1", 1210.18, 1522.08], ["TopMetal1", 1210.18, 1723.68], ["TopMetal1", 1210.18, 1925.28], ["TopMetal1", 1310.98, 110.88], ["TopMetal1", 1310.98, 312.48], ["TopMetal1", 1310.98, 514.08], ["TopMetal1", 1310.98, 715.68], ["TopMetal1", 1310.98, 917.28], ["TopMetal1", 1310.98, 1118.88], ["TopMetal1", 1310.98, 1320.48], ["TopMetal1", 1310.98, 1522.08], ["TopMetal1", 1310.98, 1723.68], ["TopMetal1", 1310.98, 1925.28], ["TopMetal1", 1411.78, 110.88], ["TopMetal1", 1411.78, 312.48], ["TopMetal1", 1411.78, 514.08], ["TopMetal1", 1411.78, 715.68], ["TopMetal1", 1411.78, 917.28], ["TopMetal1", 1411.78, 1118.88], ["TopMetal1", 1411.78, 1320.48], ["TopMetal1", 1411.78, 1522.08], ["TopMetal1", 1411.78, 1723.68], ["TopMetal1", 1411.78, 1925.28], ["TopMetal1", 1512.58, 110.88], ["TopMetal1", 1512.58, 312.48], ["TopMetal1", 1512.58, 514.08], ["TopMetal1", 1512.58, 715.68], ["TopMetal1", 1512.58, 917.28], ["TopMetal1", 1512.58, 1118.88], ["TopMetal1", 1512.58, 1320.48], ["TopMetal1", 1512.58, 1522.08], ["TopMetal1", 1512.58, 1723.68], ["TopMetal1", 1512.58, 1925.28], ["TopMetal1", 1613.38, 110.88], ["TopMetal1", 1613.38, 312.48], ["TopMetal1", 1613.38, 514.08], ["TopMetal1", 1613.38, 715.68], ["TopMetal1", 1613.38, 917.28], ["TopMetal1", 1613.38, 1118.88], ["TopMetal1", 1613.38, 1320.48], ["TopMetal1", 1613.38, 1522.08], ["TopMetal1", 1613.38, 1723.68], ["TopMetal1", 1613.38, 1925.28], ["TopMetal1", 1714.18, 110.88], ["TopMetal1", 1714.18, 312.48], ["TopMetal1", 1714.18, 514.08], ["TopMetal1", 1714.18, 715.68], ["TopMetal1", 1714.18, 917.28], ["TopMetal1", 1714.18, 1118.88], ["TopMetal1", 1714.18, 1320.48], ["TopMetal1", 1714.18, 1522.08], ["TopMetal1", 1714.18, 1723.68], ["TopMetal1", 1714.18, 1925.28], ["TopMetal1", 1814.98, 110.88], ["TopMetal1", 1814.98, 312.48], ["TopMetal1", 1814.98, 514.08], ["TopMetal1", 1814.98, 715.68], ["TopMetal1", 1814.98, 917.28], ["TopMetal1", 1814.98, 1118.88], ["TopMetal1", 1814.98, 1320.48], ["TopMetal1", 1814.98, 1522.08], ["TopMetal1", 1814.98, 1723.68], ["TopMetal1", 1814.98, 1925.28], ["TopMetal1", 1915.78, 110.88], ["TopMetal1", 1915.78, 312.48], ["TopMetal1", 1915.78, 514.08], ["TopMetal1", 1915.78, 715.68], ["TopMetal1", 1915.78, 917.28], ["TopMetal1", 1915.78, 1118.88], ["TopMetal1", 1915.78, 1320.48], ["TopMetal1", 1915.78, 1522.08], ["TopMetal1", 1915.78, 1723.68], ["TopMetal1", 1915.78, 1925.28], ["TopMetal1", 2016.58, 110.88], ["TopMetal1", 2016.58, 312.48], ["TopMetal1", 2016.58, 514.08], ["TopMetal1", 2016.58, 715.68], ["TopMetal1", 2016.58, 917.28], ["TopMetal1", 2016.58, 1118.88], ["TopMetal1", 2016.58, 1320.48], ["TopMetal1", 2016.58, 1522.08], ["TopMetal1", 2016.58, 1723.68], ["TopMetal1", 2016.58, 1925.28], ["TopMetal1", 2117.38, 110.88], ["TopMetal1", 2117.38, 312.48], ["TopMetal1", 2117.38, 514.08], ["TopMetal1", 2117.38, 715.68], ["TopMetal1", 2117.38, 917.28], ["TopMetal1", 2117.38, 1118.88], ["TopMetal1", 2117.38, 1320.48], ["TopMetal1", 2117.38, 1522.08], ["TopMetal1", 2117.38, 1723.68], ["TopMetal1", 2117.38, 1925.28], ["TopMetal1", 2218.18, 110.88], ["TopMetal1", 2218.18, 312.48], ["TopMetal1", 2218.18, 514.08], ["TopMetal1", 2218.18, 715.68], ["TopMetal1", 2218.18, 917.28], ["TopMetal1", 2218.18, 1118.88], ["TopMetal1", 2218.18, 1320.48], ["TopMetal1", 2218.18, 1522.08], ["TopMetal1", 2218.18, 1723.68], ["TopMetal1", 2218.18, 1925.28], ["TopMetal1", 2318.98, 110.88], ["TopMetal1", 2318.98, 312.48], ["TopMetal1", 2318.98, 514.08], ["TopMetal1", 2318.98, 715.68], ["TopMetal1", 2318.98, 917.28], ["TopMetal1", 2318.98, 1118.88], ["TopMetal1", 2318.98, 1320.48], ["TopMetal1", 2318.98, 1522.08], ["TopMetal1", 2318.98, 1723.68], ["TopMetal1", 2318.98, 1925.28], ["TopMetal1", 2419.78, 110.88], ["TopMetal1", 2419.78, 312.48], ["TopMetal1", 2419.78, 514.08], ["TopMetal1", 2419.78, 715.68], ["TopMetal1", 2419.78, 917.28], ["TopMetal1", 2419.78, 1118.88], ["TopMetal1", 2419.78, 1320.48], ["TopMetal1", 2419.78, 1522.08], ["TopMetal1", 2419.78, 1723.68], ["TopMetal1", 2419.78, 1925.28], ["TopMetal1", 2520.58, 110.88], ["TopMetal1", 2520.58, 312.48], ["TopMetal1", 2520.58, 514.08], ["TopMetal1", 2520.58, 715.68], ["TopMetal1", 2520.58, 917.28], ["TopMetal1", 2520.58, 1118.88], ["TopMetal1", 2520.58, 1320.48], ["TopMetal1", 2520.58, 1522.08], ["TopMetal1", 2520.58, 1723.68], ["TopMetal1", 2520.58, 1925.28], ["TopMetal1", 2621.38, 110.88], ["TopMetal1", 2621.38, 312.48], ["TopMetal1", 2621.38, 514.08], ["TopMetal1", 2621.38, 715.68], ["TopMetal1", 2621.38, 917.28], ["TopMetal1", 2621.38, 1118.88], ["TopMetal1", 2621.38, 1320.48], ["TopMetal1", 2621.38, 1522.08], ["TopMetal1", 2621.38, 1723.68], ["TopMetal1", 2621.38, 1925.28], ["TopMetal1", 2722.18, 110.88], ["TopMetal1", 2722.18, 312.48], ["TopMetal1", 2722.18, 514.08], ["TopMetal1", 2722.18, 715.68], ["TopMetal1", 2722.18, 917.28], ["TopMetal1", 2722.18, 1118.88], ["TopMetal1", 2722.18, 1320.48], ["TopMetal1", 2722.18, 1522.08], ["TopMetal1", 2722.18, 1723.68], ["TopMetal1", 2722.18, 1925.28], ["TopMetal1", 2822.98, 110.88], ["TopMetal1", 2822.98, 312.48], ["TopMetal1", 2822.98, 514.08], ["TopMetal1", 2822.98, 715.68], ["TopMetal1", 2822.98, 917.28], ["TopMetal1", 2822.98, 1118.88], ["TopMetal1", 2822.98, 1320.48], ["TopMetal1", 2822.98, 1522.08], ["TopMetal1", 2822.98, 1723.68], ["TopMetal1", 2822.98, 1925.28]]
sources.VSS = [["TopMetal1", 151.78, 211.68], ["TopMetal1", 151.78, 413.28], ["TopMetal1", 151.78, 614.88], ["TopMetal1", 151.78, 816.48], ["TopMetal1", 151.78, 1018.08], ["TopMetal1", 151.78, 1219.68], ["TopMetal1", 151.78, 1421.28], ["TopMetal1", 252.58, 211.68], ["TopMetal1", 252.58, 413.28], ["TopMetal1", 252.58, 614.88], ["TopMetal1", 252.58, 816.48], ["TopMetal1", 252.58, 1018.08], ["TopMetal1", 252.58, 1219.68], ["TopMetal1", 252.58, 1421.28], ["TopMetal1", 353.38, 211.68], ["TopMetal1", 353.38, 413.28], ["TopMetal1", 353.38, 614.88], ["TopMetal1", 353.38, 816.48], ["TopMetal1", 353.38, 1018.08], ["TopMetal1", 353.38, 1219.68], ["TopMetal1", 353.38, 1421.28], ["TopMetal1", 454.18, 211.68], ["TopMetal1", 454.18, 413.28], ["TopMetal1", 454.18, 614.88], ["TopMetal1", 454.18, 816.48], ["TopMetal1", 454.18, 1018.08], ["TopMetal1", 454.18, 1219.68], ["TopMetal1", 454.18, 1421.28], ["TopMetal1", 554.98, 211.68], ["TopMetal1", 554.98, 413.28], ["TopMetal1", 554.98, 614.88], ["TopMetal1", 554.98, 816.48], ["TopMetal1", 554.98, 1018.08], ["TopMetal1", 554.98, 1219.68], ["TopMetal1", 554.98, 1421.28], ["TopMetal1", 655.78, 211.68], ["TopMetal1", 655.78, 413.28], ["TopMetal1", 655.78, 614.88], ["TopMetal1", 655.78, 816.48], ["TopMetal1", 655.78, 1018.08], ["TopMetal1", 655.78, 1219.68], ["TopMetal1", 655.78, 1421.28], ["TopMetal1", 655.78, 1622.88], ["TopMetal1", 655.78, 1824.48], ["TopMetal1", 756.58, 211.68], ["TopMetal1", 756.58, 413.28], ["TopMetal1", 756.58, 614.88], ["TopMetal1", 756.58, 816.48], ["TopMetal1", 756.58, 1018.08], ["TopMetal1", 756.58, 1219.68], ["TopMetal1", 756.58, 1421.28], ["TopMetal1", 756.58, 1622.88], ["TopMetal1", 756.58, 1824.48], ["TopMetal1", 857.38, 211.68], ["TopMetal1", 857.38, 413.28], ["TopMetal1", 857.38, 614.88], ["TopMetal1", 857.38, 816.48], ["TopMetal1", 857.38, 1018.08], ["TopMetal1", 857.38, 1219.68], ["TopMetal1", 857.38, 1421.28], ["TopMetal1", 857.38, 1622.88], ["TopMetal1", 857.38, 1824.48], ["TopMetal1", 958.18, 211.68], ["TopMetal1", 958.18, 413.28], ["TopMetal1", 958.18, 614.88], ["TopMetal1", 958.18, 816.48], ["TopMetal1", 958.18, 1018.08], ["TopMetal1", 958.18, 1219.68], ["TopMetal1", 958.18, 1421.28], ["TopMetal1", 958.18, 1622.88], ["TopMetal1", 958.18, 1824.48], ["TopMetal1", 1058.98, 211.68], ["TopMetal1", 1058.98, 413.28], ["TopMetal1", 1058.98, 614.88], ["TopMetal1", 1058.98, 816.48], ["TopMetal1", 1058.98, 1018.08], ["TopMetal1", 1058.98, 1219.68], ["TopMetal1", 1058.98, 1421.28], ["TopMetal1", 1058.98, 1622.88], ["TopMetal1", 1058.98, 1824.48], ["TopMetal1", 1159.78, 211.68], ["TopMetal1", 1159.78, 413.28], ["TopMetal1", 1159.78, 614.88], ["TopMetal1", 1159.78, 816.48], ["TopMetal1", 1159.78, 1018.08], ["TopMetal1", 1159.78, 1219.68], ["TopMetal1", 1159.78, 1421.28], ["TopMetal1", 1159.78, 1622.88], ["TopMetal1", 1159.78, 1824.48], ["TopMetal1", 1260.58, 211.68], ["TopMetal1", 1260.58, 413.28], ["TopMetal1", 1260.58, 614.88], ["TopMetal1", 1260.58, 816.48], ["TopMetal1", 1260.58, 1018.08], ["TopMetal1", 1260.58, 1219.68], ["TopMetal1", 1260.58, 1421.28], ["TopMetal1", 1260.58, 1622.88], ["TopMetal1", 1260.58, 1824.48], ["TopMetal1", 1361.38, 211.68], ["TopMetal1", 1361.38, 413.28], ["TopMetal1", 1361.38, 614.88], ["TopMetal1", 1361.38, 816.48], ["TopMetal1", 1361.38, 1018.08], ["TopMetal1", 1361.38, 1219.68], ["TopMetal1", 1361.38, 1421.28], ["TopMetal1", 1361.38, 1622.88], ["TopMetal1", 1361.38, 1824.48], ["TopMetal1", 1462.18, 211.68], ["TopMetal1", 1462.18, 413.28], ["TopMetal1", 1462.18, 614.88], ["TopMetal1", 1462.18, 816.48], ["TopMetal1", 1462.18, 1018.08], ["TopMetal1", 1462.18, 1219.68], ["TopMetal1", 1462.18, 1421.28], ["TopMetal1", 1462.18, 1622.88], ["TopMetal1", 1462.18, 1824.48], ["TopMetal1", 1562.98, 211.68], ["TopMetal1", 1562.98, 413.28], ["TopMetal1", 1562.98, 614.88], ["TopMetal1", 1562.98, 816.48], ["TopMetal1", 1562.98, 1018.08], ["TopMetal1", 1562.98, 1219.68], ["TopMetal1", 1562.98, 1421.28], ["TopMetal1", 1562.98, 1622.88], ["TopMetal1", 1562.98, 1824.48], ["TopMetal1", 1663.78, 211.68], ["TopMetal1", 1663.78, 413.28], ["TopMetal1", 1663.78, 614.88], ["TopMetal1", 1663.78, 816.48], ["TopMetal1", 1663.78, 1018.08], ["TopMetal1", 1663.78, 1219.68], ["TopMetal1", 1663.78, 1421.28], ["TopMetal1", 1663.78, 1622.88], ["TopMetal1", 1663.78, 1824.48], ["TopMetal1", 1764.58, 211.68], ["TopMetal1", 1764.58, 413.28], ["TopMetal1", 1764.58, 614.88], ["TopMetal1", 1764.58, 816.48], ["TopMetal1", 1764.58, 1018.08], ["TopMetal1", 1764.58, 1219.68], ["TopMetal1", 1764.58, 1421.28], ["TopMetal1", 1764.58, 1622.88], ["TopMetal1", 1764.58, 1824.48], ["TopMetal1", 1865.38, 211.68], ["TopMetal1", 1865.38, 413.28], ["TopMetal1", 1865.38, 614.88], ["TopMetal1", 1865.38, 816.48], ["TopMetal1", 1865.38, 1018.08], ["TopMetal1", 1865.38, 1219.68], ["TopMetal1", 1865.38, 1421.28], ["TopMetal1", 1865.38, 1622.88], ["TopMetal1", 1865.38, 1824.48], ["TopMetal1", 1966.18, 211.68], ["TopMetal1", 1966.18, 413.28], ["TopMetal1", 1966.18, 614.88], ["TopMetal1", 1966.18, 816.48], ["TopMetal1", 1966.18, 1018.08], ["TopMetal1", 1966.18, 1219.68], ["TopMetal1", 1966.18, 1421.28], ["TopMetal1", 1966.18, 1622.88], ["TopMetal1", 1966.18, 1824.48], ["TopMetal1", 2066.98, 211.68], ["TopMetal1", 2066.98, 413.28], ["TopMetal1", 2066.98, 614.88], ["TopMetal1", 2066.98, 816.48], ["TopMetal1", 2066.98, 1018.08], ["TopMetal1", 2066.98, 1219.68], ["TopMetal1", 2066.98, 1421.28], ["TopMetal1", 2066.98, 1622.88], ["TopMetal1", 2066.98, 1824.48], ["TopMetal1", 2167.78, 211.68], ["TopMetal1", 2167.78, 413.28], ["TopMetal1", 2167.78, 614.88], ["TopMetal1", 2167.78, 816.48], ["TopMetal1", 2167.78, 1018.08], ["TopMetal1", 2167.78, 1219.68], ["TopMetal1", 2167.78, 1421.28], ["TopMetal1", 2167.78, 1622.88], ["TopMetal1", 2167.78, 1824.48], ["TopMetal1", 2268.58, 211.68], ["TopMetal1", 2268.58, 413.28], ["TopMetal1", 2268.58, 614.88], ["TopMetal1", 2268.58, 816.48], ["TopMetal1", 2268.58, 1018.08], ["TopMetal1", 2268.58, 1219.68], ["TopMetal1", 2268.58, 1421.28], ["TopMetal1", 2268.58, 1622.88], ["TopMetal1", 2268.58, 1824.48], ["TopMetal1", 2369.38, 211.68], ["TopMetal1", 2369.38, 413.28], ["TopMetal1", 2369.38, 614.88], ["TopMetal1", 2369.38, 816.48], ["TopMetal1", 2369.38, 1018.08], ["TopMetal1", 2369.38, 1219.68], ["TopMetal1", 2369.38, 1421.28], ["TopMetal1", 2369.38, 1622.88], ["TopMetal1", 2369.38, 1824.48], ["TopMetal1", 2470.18, 211.68], ["TopMetal1", 2470.18, 413.28], ["TopMetal1", 2470.18, 614.88], ["TopMetal1", 2470.18, 816.48], ["TopMetal1", 2470.18, 1018.08], ["TopMetal1", 2470.18, 1219.68], ["TopMetal1", 2470.18, 1421.28], ["TopMetal1", 2470.18, 1622.88], ["TopMetal1", 2470.18, 1824.48], ["TopMetal1", 2570.98, 211.68], ["TopMetal1", 2570.98, 413.28], ["TopMetal1", 2570.98, 614.88], ["TopMetal1", 2570.98, 816.48], ["TopMetal1", 2570.98, 1018.08], ["TopMetal1", 2570.98, 1219.68], ["TopMetal1", 2570.98, 1421.28], ["TopMetal1", 2570.98, 1622.88], ["TopMetal1", 2570.98, 1824.48], ["TopMetal1", 2671.78, 211.68], ["TopMetal1", 2671.78, 413.28], ["TopMetal1", 2671.78, 614.88], ["TopMetal1", 2671.78, 816.48], ["TopMetal1", 2671.78, 1018.08], ["TopMetal1", 2671.78, 1219.68], ["TopMetal1", 2671.78, 1421.28], ["TopMetal1", 2671.78, 1622.88], ["TopMetal1", 2671.78, 1824.48], ["TopMetal1", 2772.58, 211.68], ["TopMetal1", 2772.58, 413.28], ["TopMetal1", 2772.58, 614.88], ["TopMetal1", 2772.58, 816.48], ["TopMetal1", 2772.58, 1018.08], ["TopMetal1", 2772.58, 1219.68], ["TopMetal1", 2772.58, 1421.28], ["TopMetal1", 2772.58, 1622.88], ["TopMetal1", 2772.58, 1824.48], ["TopMetal1", 2873.38, 211.68], ["TopMetal1", 2873.38, 413.28], ["TopMetal1", 2873.38, 614.88], ["TopMetal1", 2873.38, 816.48], ["TopMetal1", 2873.38, 1018.08], ["TopMetal1", 2873.38, 1219.68], ["TopMetal1", 2873.38, 1421.28], ["TopMetal1", 2873.38, 1622.88], ["TopMetal1", 2873.38, 1824.48]]
