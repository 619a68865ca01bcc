# Routed repair stage

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/$block_name/route.tcl
source flow/$block_name/eco.tcl
set stage_start [clock seconds]
set ::clock_tree_built 1
open_stage $build_dir/5_2_route.odb
set_propagated_clock [all_clocks]

# Time on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
stage_log "before repair: setup [format %.3f [sta::worst_slack -scene $setup_corner -max]] ns,\
 hold [format %.3f [sta::worst_slack -scene $hold_corner -min]] ns"

# Keep every placed cell where it is, so that only new and resized cells move
set placed {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}
array set before {}
foreach inst [[block] getInsts] {
    set before([$inst getName]) [list [$inst getMaster] [$inst getLocation]]
}

# Protect the nets that detailed routing left over an antenna ratio
# Their diodes are new cells, so the nets are routed again with the repair below.
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin

# Legalize once, so that the placer's rows are set up, then count what the extracted wires break
global_route -start_incremental
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
detailed_placement
# Repair slew, capacitance, functional setup and then hold on the extracted wires
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
foreach port $functional_low_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_setup_passes
read_constraints
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
stage_log "repair done after [expr {[clock seconds] - $stage_start}] s"

# Legalize the new and resized cells alone
foreach inst $placed {
    $inst setPlacementStatus LOCKED
}
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# Take the wires off every net whose pins were added, resized or moved, and route those nets again
set touched {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [$inst getMaster]
        && [lindex $before($name) 1] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![is_supply $iterm]} {
            dict set touched [$net getName] $net
        }
    }
}
if {[dict size $touched] == 0} {
    global_route -end_incremental
    stage_log "the extracted wires needed no repair: the routed database is kept as it is"
} else {
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    stage_log "[dict size $touched] nets to route again"
    # Hold buffers crowd a few gcells past the global router's capacity, which detailed routing resolves.
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt
    detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
    stage_log "routing done after [expr {[clock seconds] - $stage_start}] s"
}
check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt

save_stage 5_3_eco
stage_log "routed repair stage took [expr {[clock seconds] - $stage_start}] s"
