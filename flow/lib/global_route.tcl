# Global route stage

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/$block_name/route.tcl
set stage_start [clock seconds]

# Legalize the repaired cells and route the nets that changed
proc legalize_and_route {name} {
    global tie_master conb_padding build_dir
    set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
    detailed_placement
    check_placement -verbose
    connect_supplies
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_$name.rpt
}
set ::clock_tree_built 1
open_stage $build_dir/4_cts.odb
set_propagated_clock [all_clocks]

# Route with less room on the lower layers, where pins and rails take tracks
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose
stage_log "global route done after [expr {[clock seconds] - $stage_start}] s"

# Repair timing on the routed estimates
estimate_parasitics -global_routing
stage_log "timing at global route: setup [format %.3f [sta::worst_slack -scene $setup_corner -max]] ns,\
 hold [format %.3f [sta::worst_slack -scene $hold_corner -min]] ns"
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
# Setup is repaired in functional mode, since the free scan enable times shift paths at the functional period.
# Hold is repaired with the flow's constraints, so that the shift paths get it too.
foreach port $functional_low_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_passes $route_setup_passes
read_constraints
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_hold_buffer_percent
legalize_and_route repaired
stage_log "repair done after [expr {[clock seconds] - $stage_start}] s"

# Repair antennas with diodes
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $build_dir/reports/5_1_grt_antenna.rpt
connect_supplies
stage_log "antenna repair done after [expr {[clock seconds] - $stage_start}] s"

# The diodes and their legalization shift some wires and loads: repair slew, capacitance and hold once more,
# so that detailed routing starts from a database with none left.
estimate_parasitics -global_routing
stage_log "after antenna repair: setup [format %.3f [sta::worst_slack -scene $setup_corner -max]] ns,\
 hold [format %.3f [sta::worst_slack -scene $hold_corner -min]] ns"
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_hold_buffer_percent
legalize_and_route final
check_antennas -report_file $build_dir/reports/5_1_grt_antenna_final.rpt
stage_log "final repair done after [expr {[clock seconds] - $stage_start}] s"

# Report and save
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_stage_area 5_1_grt
save_stage 5_1_grt
stage_log "global route stage took [expr {[clock seconds] - $stage_start}] s"
