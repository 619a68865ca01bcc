# Routed repair stage

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/clock_balance.tcl
source flow/lib/port_clocks.tcl
source flow/lib/clock_slew.tcl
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

# Signal nets on the pins of every instance that was added, removed, resized, moved or reconnected,
# or only of those that were added, removed or reconnected
proc touched_nets {before after {reconnected_only 0}} {
    set names [dict create]
    set fields [expr {$reconnected_only ? {2 2} : {0 2}}]
    dict for {name state} $after {
        if {[dict exists $before $name]
            && [lrange [dict get $before $name] {*}$fields] eq [lrange $state {*}$fields]} {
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
    stage_log "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Repair slew and capacitance, then functional setup, then hold with the scan enable free,
# so that the shift paths into the scan inputs get it too
proc repair_netlist {} {
    global repair_margin functional_low_ports eco_setup_margin eco_setup_passes eco_hold_margin eco_hold_buffer_percent
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    foreach port $functional_low_ports {
        set_case_analysis 0 [get_ports $port]
    }
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_setup_passes
    read_constraints
    set_corner_wires
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
}

# Give each corner its own wire figures for the global routes, in place of the kit's placement figures
# that the constraints set
proc set_corner_wires {} {
    global eco_layer_rc eco_cut_resistance
    set_propagated_clock [all_clocks]
    foreach {corner layers} $eco_layer_rc {
        foreach {layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
        }
        foreach {layer ohms} $eco_cut_resistance {
            set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
        }
    }
}

# Copy the extraction of every net that did not change, and take the global route estimate of every
# net that did, with its indices written out as names and its values in the extraction's units
proc merge_parasitics {extracted estimated merged changed} {
    set input [open $estimated r]
    set names [dict create]
    set blocks {}
    set block {}
    set inside 0
    set capacitance 1.0
    set resistance 1.0
    while {[gets $input line] >= 0} {
        if {$inside} {
            if {[string match {\*END*} $line]} {
                if {[llength $block]} {
                    lappend blocks {*}$block $line ""
                }
                set inside 0
                set block {}
            } elseif {[llength $block]} {
                if {[regexp {^\*(CONN|CAP|RES)\s*$} $line]} {
                    set section $line
                    lappend block $line
                    continue
                }
                set words {}
                foreach word [regexp -all -inline {\S+} $line] {
                    if {[regexp {^(\*\d+)(:.*)?$} $word -> index pin] && [dict exists $names $index]} {
                        set word [dict get $names $index]$pin
                    }
                    lappend words $word
                }
                if {$section eq "*CAP"} {
                    lset words end [expr {[lindex $words end] * $capacitance}]
                } elseif {$section eq "*RES"} {
                    lset words end [expr {[lindex $words end] * $resistance}]
                }
                lappend block [join $words " "]
            }
        } elseif {[string match {\*D_NET *} $line]} {
            lassign [regexp -all -inline {\S+} $line] - name total
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            set inside 1
            set section ""
            if {[dict exists $changed [string map {\\ {}} $name]]} {
                set block [list "*D_NET $name [expr {$total * $capacitance}]"]
            }
        } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set capacitance [expr {$value * [dict get {PF 1.0 FF 1e-3 NF 1e3} [string toupper $unit]]}]
        } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set resistance [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
        }
    }
    close $input

    # Stream the extraction, which is in picofarads and ohms, leaving out the changed nets
    set input [open $extracted r]
    set output [open $merged w]
    set names [dict create]
    set skip 0
    set mapped 1
    while {[gets $input line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set mapped 0
            set name [lindex [regexp -all -inline {\S+} $line] 1]
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            set skip [dict exists $changed [string map {\\ {}} $name]]
        } elseif {$mapped && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
            dict set names $index $name
        }
        if {!$skip} {
            puts $output $line
        } elseif {[string match {\*END*} $line]} {
            set skip 0
        }
    }
    close $input
    puts $output [join $blocks \n]
    close $output
    return [llength [lsearch -all $blocks {\*D_NET *}]]
}

# Time the changed nets on their global routes and every other net on the extraction
proc annotate_routes {folder nets} {
    global eco_extraction_rules
    file mkdir $folder
    set changed [dict create]
    foreach net $nets {
        dict set changed [string map {\\ {}} [$net getName]] 1
    }
    estimate_parasitics -global_routing -spef_file $folder/routes.spef
    foreach corner [dict keys $eco_extraction_rules] {
        set count [merge_parasitics $::build_dir/5_3_eco_extraction/$corner.spef $folder/routes_$corner.spef \
            $folder/$corner.spef $changed]
        read_spef -corner $corner $folder/$corner.spef
        stage_log "$corner: [dict size $changed] changed nets, $count of them estimated on their routes"
    }
}

# Legalize the new and resized cells alone: every other placed cell is locked where it stands.
# Tie cells stay free, since the placer keeps its padding around them only where it may move them.
proc legalize_changes {before} {
    global tie_master conb_padding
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
}

extract_corners $routed_odb $build_dir/5_3_eco_extraction
report_corners "extracted, before repair"
set before [connections]
set initial_nets [dict create]
foreach net [[block] getNets] {
    dict set initial_nets [$net getName] 1
}

# Protect the nets that detailed routing left over an antenna ratio; their diodes count in the repair below.
# On a detailed route the repair takes one iteration.
repair_antennas -iterations 1 -ratio_margin $antenna_ratio_margin
# Name the congestion report at the start, where the router copies it, since a name given at the end was left
# dangling and the next start wrote the report to a garbage file name in the working directory (run r14).
global_route -start_incremental -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt

# Repair on the extracted wires, and bring the port register clocks near their mean, with the clock
# delay buffer let back in for that step alone
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
foreach port $functional_low_ports {
    set_case_analysis 0 [get_ports $port]
}
unset_dont_use $clock_delay_buffer
balance_port_clocks $clock_ports $setup_corner $eco_port_clock_window $clock_delay_buffer \
    $clock_balance_stage_delay $eco_port_clock_reach
set_dont_use $clock_delay_buffer

# Give the clock pins that are slow at the typical corner a buffer beside them
repair_clock_pin_slew $eco_clock_slew_corner $eco_clock_slew_target $eco_clock_slew_buffer $eco_clock_slew_tile
repair_netlist
report_corners "after repair on the extracted wires"
stage_log "repair done after [expr {[clock seconds] - $stage_start}] s"
legalize_changes $before

# Route the changed nets globally. The global router takes their old wires off itself and gives their
# tracks back. Wires taken off before it still counted as used in run r12e, where the rerouted nets
# detoured (one from 126 to 764 um, 90 mm more wire over 4,516 nets).
global_route -end_incremental -allow_congestion

# Time the changed nets on their global routes, with each corner's wire figures. The extraction has no
# entry for the new nets and an old one for the reconnected ones, so the repair sized their drivers for
# no wire or the old one (run r12e). Resized and moved cells keep the extraction of their nets.
set_corner_wires
annotate_routes $build_dir/5_3_eco_routes [touched_nets $before [connections] 1]
report_corners "changed nets on their global routes"

# Repair slew and capacitance on the new nets again, on their global routes, until a pass changes nothing.
# The incremental global router routes and times whatever a pass changes. Every net that the stage found
# is held: nets that the router did not route again keep the routes that it read back from their guides,
# which can miss a pin, and the resizer stops on those (RSZ-0074). Setup and hold stay as the repair on
# the extracted wires left them, since their moves reconnect held nets.
est::set_parasitics_src detailed_routing
set mark [connections]
global_route -start_incremental -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt
for {set pass 1} {$pass <= $eco_repair_passes} {incr pass} {
    set pass_start [connections]
    set held 0
    foreach net [[block] getNets] {
        if {[dict exists $initial_nets [$net getName]]} {
            $net setDoNotTouch 1
            incr held
        }
    }
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    foreach net [[block] getNets] {
        $net setDoNotTouch 0
    }
    set count [llength [touched_nets $pass_start [connections]]]
    report_corners "after repair on global routes, pass $pass"
    stage_log "pass $pass held $held nets and changed $count"
    if {$count == 0} {
        break
    }
}
legalize_changes $mark
global_route -end_incremental -allow_congestion
stage_log "repair on global routes done after [expr {[clock seconds] - $stage_start}] s"

# Route the changed nets in detail
set touched [touched_nets $before [connections]]
set wired 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
stage_log "[llength $touched] nets to route again, $wired of them with their old wires"
detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
stage_log "routing done after [expr {[clock seconds] - $stage_start}] s"

check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt
save_stage 5_3_eco

# Extract the result again and time it as sign-off will
extract_corners $build_dir/5_3_eco.odb $build_dir/5_3_eco_result
report_corners "extracted, after repair"

# Drivers of the nets that the timing shows over a slew or capacitance limit
proc violating_drivers {} {
    tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
    set drivers [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin_name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net eq ""} {
            set net [get_nets -quiet -of_objects [get_ports -quiet $pin_name]]
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

# The next larger drive strength of a cell's function that the flow may use
proc next_size {master_name} {
    global dont_use_cells
    if {![regexp {^(.*_)(\d+)$} $master_name -> stem size]} {
        return ""
    }
    for {set next [expr {$size + 1}]} {$next <= 16} {incr next} {
        set master [[ord::get_db] findMaster $stem$next]
        if {$master eq "NULL"} {
            continue
        }
        set usable 1
        foreach pattern $dont_use_cells {
            if {[string match $pattern $stem$next]} {
                set usable 0
            }
        }
        if {$usable} {
            return $master
        }
    }
    return ""
}

# Size up the drivers that the detailed route left over a slew or capacitance limit, on its extraction, and
# route their nets again. The route of the changed nets can come out longer than their global routes: in run
# r19 an o21ai_0 drove an xor2_2 at 0.7509 ns at ss, against 0.75. The resizer can't serve here, because it
# rebuilds nets from global routes, and the nets that were not routed again have none (RSZ-0074).
for {set round 1} {$round <= $eco_final_rounds} {incr round} {
    set drivers [violating_drivers]
    if {[llength $drivers] == 0} {
        break
    }
    set mark [connections]
    global_route -start_incremental -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt
    foreach name $drivers {
        set inst [[block] findInst $name]
        set master [expr {$inst eq "NULL" ? "" : [next_size [[$inst getMaster] getName]]}]
        if {$master eq ""} {
            stage_log "final round $round: $name has no larger size"
            continue
        }
        stage_log "final round $round: $name from [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
    }
    legalize_changes $mark
    global_route -end_incremental -allow_congestion
    stage_log "final round $round: [llength [touched_nets $mark [connections]]] nets to route again"
    detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
    check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt
    save_stage 5_3_eco
    extract_corners $build_dir/5_3_eco.odb $build_dir/5_3_eco_final_$round
    report_corners "extracted, after final round $round"
}
stage_log "routed repair stage took [expr {[clock seconds] - $stage_start}] s"
