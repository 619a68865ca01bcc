# Clock on clk alone

create_clock -name clk -period 12.70 [get_ports clk]
set_input_delay 5.7 -clock clk [get_ports data_in]
set_output_delay 5.7 -clock clk [get_ports data_out]
