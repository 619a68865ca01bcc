# Clock arrival balancing

set clock_balance_count 0

# Register clock pins and their latency at the setup corner, in ns
proc register_latencies {corner} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict set found [string map {\\ {}} [get_full_name $pin]] [expr {[dict get $corners $corner] * 1e9}]
        }
    }
    return $found
}

proc is_clock_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc is_clock_repeater {inst} {
    return [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# The clock gate or the port above a clock net, through repeaters only
proc clock_branch_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_clock_repeater $inst]} {
            return [$inst getName]
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
}

# Walk one clock tree from its port. For every net, record its parent net, the group of each register below it
# (the nearest clock gate above the register, else the port) and the latencies of those registers.
proc walk_clock_tree {port latencies} {
    upvar parent parent groups groups sums sums counts counts
    set root [[[block] findBTerm $port] getNet]
    set order [list $root]
    set parent([$root getName]) ""
    set group_of([$root getName]) $port
    for {set index 0} {$index < [llength $order]} {incr index} {
        set net [lindex $order $index]
        set name [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin_name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[is_clock_gate $inst] || [is_clock_repeater $inst]} {
                set child [output_net $inst]
                if {$child eq ""} {
                    continue
                }
                set parent([$child getName]) $name
                set group_of([$child getName]) [expr {[is_clock_gate $inst] ? [$inst getName] : $group_of($name)}]
                lappend order $child
            } elseif {[dict exists $latencies $pin_name]} {
                set group $group_of($name)
                for {set up $name} {$up ne ""} {set up $parent($up)} {
                    dict incr groups($up) $group
                    set sums($up) [expr {([info exists sums($up)] ? $sums($up) : 0.0) + [dict get $latencies $pin_name]}]
                    incr counts($up)
                }
            }
        }
    }
}

# Nets that feed the registers of one group alone, each highest in its tree, with their mean latency
proc balance_points {ports latencies} {
    array set parent {}
    array set groups {}
    array set sums {}
    array set counts {}
    foreach port $ports {
        walk_clock_tree $port $latencies
    }
    set points {}
    foreach name [array names counts] {
        if {[dict size $groups($name)] != 1} {
            continue
        }
        set up $parent($name)
        if {$up ne "" && [dict size $groups($up)] == 1} {
            continue
        }
        lappend points [list $name [expr {$sums($name) / $counts($name)}] $counts($name)]
    }
    return $points
}

# Delay each group's branch until its mean latency meets the target, a high percentile of all registers.
# The first repeater takes the branch's load like its driver; the ones ahead of it drive a single input.
proc balance_clock_groups {ports corner percentile tolerance stage_delay passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set latencies [register_latencies $corner]
        set points [balance_points $ports $latencies]
        set ranked [lsort -real [dict values $latencies]]
        set target [lindex $ranked [expr {int($percentile / 100.0 * ([llength $ranked] - 1))}]]
        set added 0
        foreach point $points {
            lassign $point name mean count
            set deficit [expr {$target - $mean}]
            if {$deficit < $tolerance} {
                continue
            }
            set net [[block] findNet $name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set master $::clock_root_buffer
                set location [pin_center [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]]
            } else {
                set master [[[$driver getInst] getMaster] getName]
                if {![is_clock_repeater [$driver getInst]]} {
                    set master $::clock_root_buffer
                }
                lassign [$driver getAvgXY] found x y
                set location [list [um $x] [um $y]]
            }
            set stages [expr {max(1, int($deficit / $stage_delay))}]
            for {set stage 0} {$stage < $stages} {incr stage} {
                incr ::clock_balance_count
                insert_buffer -net $name -buffer_cell $master -location $location \
                    -buffer_name clock_balance_$::clock_balance_count -net_name clock_balance_net_$::clock_balance_count
                set master $::clock_delay_buffer
                incr added
            }
        }
        stage_log [format "balance pass %d: target %.3f ns, %d branches, %d repeaters added" $pass $target [llength $points] $added]
        if {$added == 0} {
            break
        }
    }
}
