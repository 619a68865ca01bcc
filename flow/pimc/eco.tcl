# PIM canceller routed repair settings

# Port buffers
# test_mode is held by case analysis in the flow, so the port buffering skips it, and its port
# driver would see the wire to both reset synchronizers.
set eco_hidden_ports {test_mode scan_en}
set eco_port_buffer sky130_fd_sc_hd__buf_4

# Hold repair on the extracted wires
set eco_hold_margin 0.05
set eco_hold_buffer_percent 5
