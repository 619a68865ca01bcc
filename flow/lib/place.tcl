# Detailed placement stage

source flow/lib/load.tcl
source flow/lib/report.tcl
set stage_start [clock seconds]
open_stage $build_dir/3_2_dft.odb

# Give every tied input of the logic its own tie cell beside it
# Synthesis leaves one tie cell for all SRAM port 1 inputs across the die; spare ties are dont_touch and stay.
repair_tie_fanout -separation 0 $tie_master/LO
repair_tie_fanout -separation 0 $tie_master/HI

# Buffer every data port, then the widest nets, then repair slew, capacitance and fanout
buffer_port_nets
buffer_high_fanout $high_fanout_threshold
connect_supplies
estimate_parasitics -placement
# The test mode input is held low by case analysis, which would hide its long net from the repair.
foreach port $case_held_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
read_constraints
stage_log "repair_design done after [expr {[clock seconds] - $stage_start}] s"

# Size and buffer the paths that miss setup in functional mode, with the test inputs held low
foreach port $functional_low_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_passes $place_setup_passes
read_constraints
stage_log "repair_timing done after [expr {[clock seconds] - $stage_start}] s"

# Legalize, keeping tie cells apart from their neighbours
# A conb_1 abutting some cells breaks npc.2, so it gets a site of padding on both sides.
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
stage_log "detailed placement done after [expr {[clock seconds] - $stage_start}] s"

# Report and save
estimate_parasitics -placement
report_stage_timing 3_place
report_stage_area 3_place
write_placement_picture $build_dir/reports/3_place.png
save_stage 3_place
stage_log "placement stage took [expr {[clock seconds] - $stage_start}] s"
