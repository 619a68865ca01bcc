# Routed repair stage

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/clock_balance.tcl
source flow/lib/port_clocks.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/route.tcl
source flow/$block_name/eco.tcl
set stage_start [clock seconds]

# Time hold at every sign-off corner, the typical one too
set corners [dict keys $eco_extraction_rules]
set ::clock_tree_built 1
set routed_odb $build_dir/5_2_route.odb
open_stage $routed_odb
set_propagated_clock [all_clocks]

# Extract the routed database once for each corner, each in a session of its own and side by side,
# and annotate each corner with its own parasitics
proc extract_corners {odb folder} {
    global eco_extraction_rules eco_cut_resistance
    file mkdir $folder
    set commands {}
    foreach {corner rules} $eco_extraction_rules {
        set script [open $folder/$corner.tcl w]
        puts $script "read_db $odb"
        puts $script "foreach {layer ohms} {$eco_cut_resistance} {\[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms}"
        puts $script "define_process_corner -ext_model_index 0 X"
        puts $script "extract_parasitics -ext_model_file $rules"
        puts $script "write_spef $folder/$corner.spef"
        close $script
        lappend commands "[info nameofexecutable] -no_init -no_splash -exit -threads 1 $folder/$corner.tcl > $folder/$corner.log 2>&1 &"
    }
    lappend commands "wait"
    exec bash -c [join $commands "\n"]
    foreach {corner rules} $eco_extraction_rules {
        if {![file exists $folder/$corner.spef]} {
            error "extraction of $corner stopped: see $folder/$corner.log"
        }
        read_spef -corner $corner $folder/$corner.spef
    }
}

# Each instance's master, place and the net on each of its pins
proc connections {} {
    set result [dict create]
    foreach inst [[block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $result
}

# Signal nets on the pins of every instance that was added, removed, resized, moved or reconnected
proc touched_nets {before after} {
    set names [dict create]
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        foreach net [lindex $state 2] {
            dict set names $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 2] {
                dict set names $net 1
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [lindex $state 2] {
                dict set names $net 1
            }
        }
    }
    set nets {}
    foreach name [dict keys $names] {
        if {$name eq ""} {
            continue
        }
        set net [[block] findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc report_corners {label} {
    global corners
    set figures {}
    foreach corner $corners {
        lappend figures "$corner setup [format %.3f [sta::worst_slack -scene $corner -max]],\
 hold [format %.3f [sta::worst_slack -scene $corner -min]]"
    }
    stage_log "$label (ns): [join $figures {; }]"
}

extract_corners $routed_odb $build_dir/5_3_eco_extraction
report_corners "extracted, before repair"

set before [connections]

# Protect the nets that detailed routing left over an antenna ratio; their diodes count in the repair below.
# On a detailed route the repair takes one iteration.
repair_antennas -iterations 1 -ratio_margin $antenna_ratio_margin
global_route -start_incremental

# Repair slew and capacitance, bring the port register clocks near their mean, then repair functional
# setup and hold on the extracted wires
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
foreach port $functional_low_ports {
    set_case_analysis 0 [get_ports $port]
}
balance_port_clocks $clock_ports $setup_corner $eco_port_clock_window $clock_delay_buffer \
    $clock_balance_stage_delay $eco_port_clock_reach
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_setup_passes
read_constraints
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
report_corners "after repair"
stage_log "repair done after [expr {[clock seconds] - $stage_start}] s"

# Legalize the new and resized cells alone: every other placed cell is locked where it stands.
# Tie cells stay free, since the placer keeps its padding around them only where it may move them.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq $master && $master ne $tie_master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
stage_log "[llength $locked] of [llength [[block] getInsts]] cells locked for legalization"
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# Take the wires off every net whose connections changed, and route those nets again
set touched [touched_nets $before [connections]]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
stage_log "[llength $touched] nets to route again"
# Hold buffers crowd a few gcells past the global router's capacity, which detailed routing resolves.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt
detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
stage_log "routing done after [expr {[clock seconds] - $stage_start}] s"

check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt
save_stage 5_3_eco
stage_log "routed repair stage took [expr {[clock seconds] - $stage_start}] s"
