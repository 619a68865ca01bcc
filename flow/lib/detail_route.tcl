# Detailed route stage

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/$block_name/route.tcl
set stage_start [clock seconds]
set ::clock_tree_built 1
open_stage $build_dir/5_1_grt.odb
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
    error "the global route database holds no routes"
}

# Route signals on met1 to met4 only, as set_routing_layers gives them, since met5 is the chip's grid
detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1
stage_log "detailed route done after [expr {[clock seconds] - $stage_start}] s"

# Repair the antennas that routing left, and route again where diodes were added
if {[check_antennas]} {
    repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    connect_supplies
    detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/5_2_route_antenna.rpt
stage_log "antenna check done after [expr {[clock seconds] - $stage_start}] s"

save_stage 5_2_route
stage_log "detailed route stage took [expr {[clock seconds] - $stage_start}] s"
