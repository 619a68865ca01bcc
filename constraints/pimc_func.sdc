# pimc functional mode

# Clocks
set clk_period 12.70
create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk has its own port but is clk divided by 2 in phase outside the block, so it is declared as a
# generated clock of clk. The paths between the two domains are then timed as synchronous.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set axi_period [expr {2 * $clk_period}]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the scan enable and the reset bypass low, as the functional mode requires
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Limit slew everywhere to 0.75 ns. This is also the limit on the SRAM address and mask pins,
# whose Liberty limit of 0.04 ns is only the edge of the macro's characterized range.
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty view is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# Scan chains 0 to 14 hold clk registers and chain 15 the axi_clk registers
set core_inputs [get_ports {rst_n scan_en test_mode}]
set core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports scan_in\[$chain\]]
    lappend core_outputs [get_ports scan_out\[$chain\]]
}
set axi_inputs [get_ports {axi_rst_n scan_in[15]}]
set axi_outputs [get_ports {scan_out[15]}]

# TX samples
set_input_delay {*}$core_edge -max 5.7 [get_ports tx_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports tx_*]

# RX samples and gain-step flags
set_input_delay {*}$core_edge -max 5.1 [get_ports rx_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports rx_*]

# Residuals
set_output_delay {*}$core_edge -max 5.7 [get_ports res_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports res_*]

# AXI4-Lite slave
set_input_delay {*}$axi_edge -max 13.0 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_edge -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_edge -max 13.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_edge -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# Resets, test and scan ports at 45% of their clock
set_input_delay {*}$core_edge -max [expr {0.45 * $clk_period}] $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max [expr {0.45 * $clk_period}] $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$axi_edge -max [expr {0.45 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max [expr {0.45 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs
