# Antenna repair after the routed repair

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/$block_name/route.tcl
source flow/$block_name/eco.tcl
set stage_start [clock seconds]
set ::clock_tree_built 1
open_stage $build_dir/5_3_eco.odb
set_propagated_clock [all_clocks]

# Repair and route as the detailed route stage does, in a session without a global route of its own.
# In the repair stage's own session, after its incremental global route had ended with congestion,
# the diodes' routing guides came out congested and detailed routing refused them (DRT-0352, run r10).
for {set round 1} {$round <= $eco_antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    connect_supplies
    detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/5_4_antenna_drc.rpt -verbose 1
    stage_log "antenna round $round done after [expr {[clock seconds] - $stage_start}] s"
}
check_antennas -report_file $build_dir/reports/5_4_antenna.rpt

save_stage 5_4_antenna
stage_log "antenna stage took [expr {[clock seconds] - $stage_start}] s"
