# pimc scan shift mode

# Clocks
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]

# The tester drives axi_clk in phase with clk at the same 40 ns during shift, so axi_clk is declared
# as a generated clock of clk that divides by 1. Chains never mix the two clocks.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan shift on and bypass both reset synchronizers, as the shift mode requires
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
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
set port_delay [expr {0.40 * $shift_period}]

# Scan chains 0 to 14 hold clk registers and chain 15 the axi_clk registers
set axi_inputs [get_ports {axi_rst_n scan_in[15]}]
lappend axi_inputs {*}[get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports {scan_out[15]}]
lappend axi_outputs {*}[get_ports -filter "direction == output" s_axi_*]
set core_inputs [get_ports {rst_n scan_en test_mode tx_* rx_*}]
set core_outputs [get_ports res_*]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports scan_in\[$chain\]]
    lappend core_outputs [get_ports scan_out\[$chain\]]
}

# Every port at 40% of the shift period
set_input_delay {*}$core_edge -max $port_delay $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $port_delay $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$axi_edge -max $port_delay $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max $port_delay $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs
