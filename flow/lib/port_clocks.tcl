# Port register clock balancing

set port_clock_count 0

# Clock pins of the registers on a timed path from an input port or to an output port
proc port_register_pins {clock_ports} {
    set pins [dict create]
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        foreach path [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set cell [get_cells -of [get_property $path endpoint]]
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne "" && ![string match *dlclkp* [get_property $cell ref_name]]} {
                dict set pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    foreach port [all_outputs] {
        foreach path [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 100000] {
            set start [get_property $path startpoint]
            if {[get_property $start direction] ne "output"} {
                continue
            }
            set cell [get_cells -of $start]
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne "" && ![string match *dlclkp* [get_property $cell ref_name]]} {
                dict set pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return $pins
}

# Register clock pins with their clock and latency at one corner, in ns
proc clock_pin_latencies {corner} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict set found [get_full_name $pin] [list $pin $clock [expr {[dict get $corners $corner] * 1e9}]]
        }
    }
    return $found
}

# Bring each port register's clock within a window of the mean arrival of its clock's port registers.
# An early register gets delay buffers on its clock pin; a late one moves to the nearby leaf of its own
# branch whose registers arrive closest to the mean.
proc balance_port_clocks {clock_ports corner window delay_buffer stage_delay reach} {
    set port_pins [port_register_pins $clock_ports]
    set latencies [clock_pin_latencies $corner]
    set by_clock [dict create]
    dict for {name pin} $port_pins {
        if {[dict exists $latencies $name]} {
            dict lappend by_clock [lindex [dict get $latencies $name] 1] $name
        }
    }
    set moved 0
    set delayed 0
    dict for {clock names} $by_clock {
        set sum 0.0
        foreach name $names {
            set sum [expr {$sum + [lindex [dict get $latencies $name] 2]}]
        }
        set mean [expr {$sum / [llength $names]}]
        stage_log [format "%s: %d port registers, mean clock arrival %.3f ns at %s" $clock [llength $names] $mean $corner]
        foreach name $names {
            lassign [dict get $latencies $name] pin - latency
            set offset [expr {$latency - $mean}]
            if {abs($offset) <= $window} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            if {$offset < 0} {
                set stages [expr {max(1, int(round(-$offset / $stage_delay)))}]
                for {set stage 0} {$stage < $stages} {incr stage} {
                    incr ::port_clock_count
                    insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin] \
                        -location [list [um $x] [um $y]] -buffer_name port_clock_$::port_clock_count \
                        -net_name port_clock_net_$::port_clock_count
                    incr delayed
                }
                stage_log [format "%s %+.3f ns: %d delay buffers on its clock pin" $name $offset $stages]
                continue
            }

            # Take the nearby leaf of the same branch whose registers arrive closest to the mean
            set root [clock_branch_root [$iterm getNet]]
            set limit [dbu $reach]
            set best ""
            set best_offset $offset
            dict for {other entry} $latencies {
                lassign $entry other_pin other_clock other_latency
                if {$other_clock ne $clock} {
                    continue
                }
                set other_iterm [sta::sta_to_db_pin $other_pin]
                lassign [$other_iterm getAvgXY] found other_x other_y
                if {abs($other_x - $x) + abs($other_y - $y) > $limit} {
                    continue
                }
                set net [$other_iterm getNet]
                set other_offset [expr {$other_latency - $mean}]
                if {$net ne [$iterm getNet] && abs($other_offset) < abs($best_offset)
                    && [clock_branch_root $net] eq $root} {
                    set best $net
                    set best_offset $other_offset
                }
            }
            if {$best eq "" || abs($best_offset) > $window} {
                stage_log [format "%s %+.3f ns: no leaf of its branch within %.0f um arrives inside the window" $name $offset $reach]
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
            stage_log [format "%s %+.3f ns: moved to %s (%+.3f ns)" $name $offset [$best getName] $best_offset]
        }
    }
    stage_log "port registers: $delayed delay buffers, $moved clock pins moved"
}
