# ============================================================================
# rmc_top.sdc
# Clocks, ports and exceptions of every mode
# ============================================================================

# func.sdc and shift.sdc name the sign-off mode. The flow reads this file
# alone and gets the functional clocks with scan_en left free, so that the
# shift paths get hold repair too. The 133 MHz grade sets ::core_period_ns
# first (rmc_top_133.sdc), and nothing else differs between the grades.
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode flow
}

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "shift"} {
  set core_period 40.0
  set reg_period  40.0
} else {
  set core_period 8.333
  if {[info exists ::core_period_ns]} {
    set core_period $::core_period_ns
  }
  set reg_period  [expr {2 * $core_period}]
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_core divided by two outside the block, rising edges aligned at the pins.
# The period is exactly twice the core's (16.666 ns), because at 16.667 ns
# the timer would find edges 1 ps apart between the domains.
create_clock -name clk_reg -period $reg_period -waveform [list 0 [expr {$reg_period / 2}]] [get_ports clk_reg]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The two clock pins may differ in phase by up to 0.1 ns, which is added on
# every path between the domains.
set_clock_uncertainty -from clk_core -to clk_reg -setup 0.35
set_clock_uncertainty -from clk_core -to clk_reg -hold  0.15
set_clock_uncertainty -from clk_reg  -to clk_core -setup 0.35
set_clock_uncertainty -from clk_reg  -to clk_core -hold  0.15

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Modes
# ============================================================================

if {$mode eq "func"} {
  # functional operation: test logic idle
  set_case_analysis 0 [get_ports test_mode]
  # functional operation: scan multiplexers on the functional path
  set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "shift"} {
  # shift: reset bypass and clock gates open
  set_case_analysis 1 [get_ports test_mode]
  # shift: every flop loads its scan input
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds both reset pins inactive, which the bypass passes
  # straight to the domains, so shifting never resets a domain.
  set_case_analysis 1 [get_ports rst_core_n]
  # the register clock's reset, held like the core's
  set_case_analysis 1 [get_ports rst_reg_n]
}

if {$mode eq "flow"} {
  # flow: reset bypass off, scan_en left free
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is constant in both signed-off modes (0 in func, 1 in shift at
  # 40 ns), and capture is not at speed, so no mode has a setup path from it.
  # The flow times it for hold alone, to keep the SE pins' hold repair
  # without spending setup repair on a 10,000-pin net at the core period.
  set_false_path -setup -from [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ============================================================================
# Acquisition (clk_core)
# ============================================================================

set outside [at_mean_arrival clk_core]
set acq_inputs [get_ports {acq_valid acq_trigger acq_data[*]}]

set_input_delay  {*}$outside -max 3.75 $acq_inputs
set_input_delay  {*}$outside -min 0.0  $acq_inputs
set_output_delay {*}$outside -max 3.75 [get_ports acq_stop]
set_output_delay {*}$outside -min 0.0  [get_ports acq_stop]

# ============================================================================
# DRAM PHY (clk_core)
# ============================================================================

set dfi_inputs  [get_ports {dfi_init_complete dfi_rddata_valid dfi_rddata[*]}]
set dfi_outputs [get_ports {dfi_cs_n[*] dfi_ras_n[*] dfi_cas_n[*] dfi_we_n[*] dfi_bank[*] dfi_address[*]
                            dfi_wrdata_en dfi_wrdata[*] dfi_wrdata_mask[*] dfi_rddata_en}]

set_input_delay  {*}$outside -max 4.2 $dfi_inputs
set_input_delay  {*}$outside -min 0.0 $dfi_inputs
set_output_delay {*}$outside -max 4.2 $dfi_outputs
set_output_delay {*}$outside -min 0.0 $dfi_outputs

# ============================================================================
# Host link (clk_core)
# ============================================================================

set host_inputs  [get_ports {host_req_valid host_req_addr[*] host_req_len[*] host_rd_ready}]
set host_outputs [get_ports {host_req_ready host_rd_valid host_rd_data[*] host_rd_last}]

set_input_delay  {*}$outside -max 4.5 $host_inputs
set_input_delay  {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 4.5 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# ============================================================================
# Register bus and interrupt (clk_reg)
# ============================================================================

set outside [at_mean_arrival clk_reg]
set axi_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                            axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
                            axi_rvalid axi_rdata[*] axi_rresp[*] irq}]

set_input_delay  {*}$outside -max 6.7 $axi_inputs
set_input_delay  {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 6.7 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# ============================================================================
# Functional ports in shift
# ============================================================================

if {$mode eq "shift"} {
  # While shifting, the tester holds the functional inputs and ignores the
  # functional outputs, and every flop loads its scan input. The limits give
  # these ports budgets in the functional mode alone.
  set_false_path -from [concat $acq_inputs $dfi_inputs $host_inputs $axi_inputs]
  # functional outputs are not sampled while shifting
  set_false_path -to [concat [get_ports acq_stop] $dfi_outputs $host_outputs $axi_outputs]
}

# ============================================================================
# Scan ports
# ============================================================================

# Chain 15 holds the clk_reg flops and the other chains the clk_core flops.
# The tester gets a quarter of the period at each end of a chain.
set scan_budget [expr {0.25 * $core_period}]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                            scan_in[12] scan_in[13] scan_in[14] scan_en}]
set core_ends   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                            scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                            scan_out[12] scan_out[13] scan_out[14]}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $scan_budget $core_chains
set_input_delay  {*}$outside -min 0.0          $core_chains
set_output_delay {*}$outside -max $scan_budget $core_ends
set_output_delay {*}$outside -min 0.0          $core_ends

set outside [at_mean_arrival clk_reg]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[15]}]

if {$mode eq "func"} {
  # The tester uses the chains only while shifting, so the scan ports have
  # no budget in functional operation.
  set_false_path -from [get_ports {scan_in[*]}]
  # scan outputs are not sampled in functional operation
  set_false_path -to [get_ports {scan_out[*]}]
}

# ============================================================================
# Resets
# ============================================================================

if {$mode ne "shift"} {
  # Both reset pins are asynchronous and enter through their own two-stage
  # synchronizers. Half a core cycle keeps each first stage close to its pin.
  set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
  # no hold check against an asynchronous reset edge
  set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

  # The core reset pin raises acq_stop without waiting for its synchronizer.
  # The bound lets the front end see stop at its next clock edge after the
  # pin falls.
  set_max_delay $core_period -from [get_ports rst_core_n] -to [get_ports acq_stop]
  # The register reset pin forces the bus handshakes and irq low the same way.
  set_max_delay $reg_period -from [get_ports rst_reg_n] -to [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid irq}]
}
