# PIM canceller routing settings

# Global route
# The lower layers lose room to pins, rails and the SRAM edges, and met4 to the straps.
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set route_congestion_iterations 60
set route_setup_margin 0.05
set route_setup_passes 10
set route_hold_margin 0.05
set route_hold_buffer_percent 10
set antenna_iterations 5
set antenna_ratio_margin 30

# Detailed route
set route_end_iteration 64

# Finish
set fill_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
