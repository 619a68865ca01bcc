# Respin A1 metal-only ECO

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/$block_name/route.tcl
source flow/$block_name/a1.tcl
set_thread_count $a1_thread_count
set stage_start [clock seconds]
set ::clock_tree_built 1
open_stage $a1_start_odb
set_propagated_clock [all_clocks]
stage_log "A1 from $a1_start_odb, changes: $a1_changes"

# Database names escape the brackets of bus bits
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    global a1_buffer_masters
    foreach pattern $a1_buffer_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [inst_center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {inst point} {
    lassign [inst_center $inst] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Nets of a register's output and of the buffers after it
proc buffered_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend nets {*}[buffered_nets [[output_iterm [$iterm getInst]] getNet]]
        }
    }
    return $nets
}

# The copy of a register's output with a pin nearest a point, so that a new load adds the least wire
proc nearest_copy {register point} {
    set best ""
    set best_distance Inf
    foreach net [buffered_nets [[output_iterm [find_inst $register]] getNet]] {
        foreach iterm [$net getITerms] {
            set distance [distance [$iterm getInst] $point]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# Index the idle spare gates: every signal input still on its group's tie net and the output open
set idle_spares [dict create]
foreach inst [[block] getInsts] {
    if {![string match ${spare_prefix}_*_* [$inst getName]] || [is_scan_flop $inst]
            || [$inst getName] in $a1_avoided_spares} {
        continue
    }
    set idle 1
    foreach iterm [$inst getITerms] {
        if {[is_supply $iterm]} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set idle 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${spare_prefix}_*_low [$net getName]])} {
            set idle 0
        }
    }
    if {$idle} {
        dict lappend idle_spares [[$inst getMaster] getName] $inst
    }
}
dict for {master insts} $idle_spares {
    stage_log [format "idle spares: %-26s %4d" $master [llength $insts]]
}

# The idle spare of a master nearest a point, among those within reach of the change's site
proc nearest_spare {master point site} {
    global idle_spares a1_spare_reach
    set best ""
    set best_distance Inf
    foreach inst [dict get $idle_spares $master] {
        set distance [distance $inst $point]
        if {$distance < $best_distance && [um [distance $inst $site]] <= $a1_spare_reach} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Take that spare for a change
set used_spares [dict create]
proc take_spare {change master point site} {
    global idle_spares used_spares a1_spare_reach
    set best [nearest_spare $master $point $site]
    if {$best eq ""} {
        error "change ($change): no idle $master within $a1_spare_reach um of the site"
    }
    dict set idle_spares $master [lsearch -all -inline -not -exact [dict get $idle_spares $master] $best]
    dict lappend used_spares $change [$best getName]
    stage_log [format "change (%s): %-14s %-26s %6.1f um from its logic, %6.1f um from the site" \
        $change [$best getName] $master [um [distance $best $point]] [um [distance $best $site]]]
    return $best
}

# Move one pin to a net, with dont_touch lifted on the spare and its tie net while the pin moves
# A net that only loses pins keeps its wires less the branch to each departed pin. A net that gains a pin is
# routed again whole.
set departed_pins {}
set gained_nets [dict create]
proc connect_pin {inst pin net} {
    global departed_pins gained_nets
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        lappend held $old [$old isDoNotTouch]
        $old setDoNotTouch 0
        set box [$iterm getBBox]
        lappend departed_pins [list [$old getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $iterm disconnect
    }
    $iterm connect $net
    dict set gained_nets [$net getName] 1
    foreach {object flag} $held {
        $object setDoNotTouch $flag
    }
}

# Name each new net after its change, by which the spare count attributes the gates on it
proc new_net {change name} {
    set name a1_${change}_$name
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

# Repeat a net towards a point through an even number of spare inverters, one at least every span
# The spares are size 1, so a long net needs them to keep its slew and load within the limits.
proc repeat_towards {change net from to name} {
    global a1_repeater_span
    lassign $from from_x from_y
    lassign $to to_x to_y
    set length [um [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
    set count [expr {int(ceil($length / $a1_repeater_span)) - 1}]
    if {$count % 2} {
        incr count
    }
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set point [list [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
            [expr {round($from_y + $fraction * ($to_y - $from_y))}]]
        set repeater [take_spare $change sky130_fd_sc_hd__inv_1 $point $point]
        set next [new_net $change ${name}_$index]
        connect_pin $repeater A $net
        connect_pin $repeater Y $next
        set net $next
    }
    return $net
}

# Change (a): a sample whose gain-step flag is set starts no Kalman update for its branch
# The residual flag that lets an update commit is cleared at its register's input when the running update's
# branch has the gain-step flag of the same sample. The flags' registers sit by the RX pins, far from the
# engine, so they reach the mask through spare inverters.
proc change_a {} {
    global a1_cancelled_register a1_gain_flag_registers a1_branch_register

    # Find the residual flag's register and its input
    set cancelled [find_inst $a1_cancelled_register]
    set cancelled_input [[$cancelled findITerm D] getNet]
    set flags [lmap register $a1_gain_flag_registers {find_inst $register}]
    set site [inst_center $cancelled]
    stage_log [format "change (a): site at (%.1f, %.1f) um, the input of %s" \
        [um [lindex $site 0]] [um [lindex $site 1]] [$cancelled getName]]

    # Select the running branch's gain-step flag, inverted
    set select [take_spare a sky130_fd_sc_hd__mux2i_1 $site $site]
    set select_point [inst_center $select]
    set no_step [new_net a no_gain_step]
    foreach flag $flags pin {A0 A1} index {0 1} {
        set net [repeat_towards a [[output_iterm $flag] getNet] [inst_center $flag] $select_point step${index}]
        connect_pin $select $pin $net
    }
    connect_pin $select S [nearest_copy $a1_branch_register $select_point]
    connect_pin $select Y $no_step

    # Mask the residual flag with it
    set mask [take_spare a sky130_fd_sc_hd__nand2_1 $site $site]
    set masked_n [new_net a cancelled_masked_n]
    connect_pin $mask A $cancelled_input
    connect_pin $mask B $no_step
    connect_pin $mask Y $masked_n
    set invert [take_spare a sky130_fd_sc_hd__inv_1 $site $site]
    set masked [new_net a cancelled_masked]
    connect_pin $invert A $masked_n
    connect_pin $invert Y $masked
    connect_pin $cancelled D $masked
}

# Change (b): a residual output never reads -32,768
# Bit 0 of the output goes high when the register holds 0x8000: four nor4 find bits 1 to 14 low
# (two inputs of the last stay tied low), an and4 joins them, an a21oi takes bit 15 and bit 0, and an
# inv restores the polarity ahead of the output buffer. The register itself and its scan path stay.
proc residual_bits {port} {
    set bits {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set bterm [[block] findBTerm "${port}\[$bit\]"]
        if {$bterm eq "NULL"} {
            error "change (b): no port ${port}\[$bit\]"
        }
        lappend bits [[[driver_inst [$bterm getNet]] findITerm A] getNet]
    }
    return $bits
}

proc change_b_output {port site} {
    global a1_nor4_reach idle_spares
    set bits [residual_bits $port]
    set point [centre_of [lmap net $bits {driver_inst $net}]]
    stage_log [format "change (b): %s registers at (%.1f, %.1f) um" $port [um [lindex $point 0]] [um [lindex $point 1]]]

    # Find bits 1 to 14 low in the four idle nor4 that stand closest together near the registers
    # Their outputs then stay short, and the registers drive the longer wires.
    set cluster_point $point
    set best_spread Inf
    set candidates [lsort -real -index 1 [lmap inst [dict get $idle_spares sky130_fd_sc_hd__nor4_1] {
        list $inst [distance $inst $point]}]]
    foreach candidate [lrange $candidates 0 11] {
        set centre [inst_center [lindex $candidate 0]]
        set spread [lindex [lsort -real [lmap other [lrange $candidates 0 11] {distance [lindex $other 0] $centre}]] 3]
        if {$spread < $best_spread} {
            set best_spread $spread
            set cluster_point $centre
        }
    }
    set low_nets {}
    set detects {}
    foreach group {{1 2 3 4} {5 6 7 8} {9 10 11 12} {13 14}} {
        set detect [take_spare b sky130_fd_sc_hd__nor4_1 $cluster_point $site]
        foreach bit $group pin {A B C D} {
            if {$bit ne ""} {
                connect_pin $detect $pin [lindex $bits $bit]
            }
        }
        set net [new_net b ${port}_low_[lindex $group 0]]
        connect_pin $detect Y $net
        lappend low_nets $net
        lappend detects $detect
    }

    # Join them in an and4, or where none stands beside the four nor4, in two nand2 and an a21oi with both
    # inputs of its AND on one net, which is a nor2 (the nearest nor2 may stand far off)
    # A size-1 nor4 drives only a short net within the slew limit at ss.
    set middle_low [new_net b ${port}_middle_low]
    set join [nearest_spare sky130_fd_sc_hd__and4_1 [centre_of $detects] $site]
    set farthest [expr {$join eq "" ? Inf : 0}]
    foreach detect [expr {$join eq "" ? {} : $detects}] {
        set farthest [expr {max($farthest, [um [distance $detect [inst_center $join]]])}]
    }
    if {$farthest <= $a1_nor4_reach} {
        set join [take_spare b sky130_fd_sc_hd__and4_1 [centre_of $detects] $site]
        foreach net $low_nets pin {A B C D} {
            connect_pin $join $pin $net
        }
        connect_pin $join X $middle_low
    } else {
        stage_log [format "change (b): %s has no and4 within %.0f um of its nor4 (%.1f um)" $port $a1_nor4_reach $farthest]
        set pairs {}
        foreach first {0 2} {
            set pair [take_spare b sky130_fd_sc_hd__nand2_1 [centre_of [lrange $detects $first [expr {$first + 1}]]] $site]
            set net [new_net b ${port}_pair_[expr {$first / 2}]]
            connect_pin $pair A [lindex $low_nets $first]
            connect_pin $pair B [lindex $low_nets [expr {$first + 1}]]
            connect_pin $pair Y $net
            lappend pairs $pair $net
        }
        set join [take_spare b sky130_fd_sc_hd__a21oi_1 [centre_of [list [lindex $pairs 0] [lindex $pairs 2]]] $site]
        connect_pin $join A1 [lindex $pairs 1]
        connect_pin $join A2 [lindex $pairs 1]
        connect_pin $join B1 [lindex $pairs 3]
        connect_pin $join Y $middle_low
    }

    # Form the new bit 0
    set form [take_spare b sky130_fd_sc_hd__a21oi_1 $point $site]
    set bit0_n [new_net b ${port}_bit0_n]
    connect_pin $form A1 $middle_low
    connect_pin $form A2 [lindex $bits 15]
    connect_pin $form B1 [lindex $bits 0]
    connect_pin $form Y $bit0_n
    set invert [take_spare b sky130_fd_sc_hd__inv_1 $point $site]
    set bit0 [new_net b ${port}_bit0]
    connect_pin $invert A $bit0_n
    connect_pin $invert Y $bit0

    # Drive the output buffer of bit 0 from it
    connect_pin [driver_inst [[[block] findBTerm "${port}\[0\]"] getNet]] A $bit0
}

# Snapshot every instance before the changes
proc instances {} {
    set result [dict create]
    foreach inst [[block] getInsts] {
        dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $result
}
set before [instances]

# Make the changes, each one step
foreach change $a1_changes {
    switch $change {
        a { change_a }
        b {
            set registers {}
            foreach port $a1_residual_ports {
                lappend registers {*}[lmap net [residual_bits $port] {driver_inst $net}]
            }
            set site [centre_of $registers]
            stage_log [format "change (b): site at (%.1f, %.1f) um" [um [lindex $site 0]] [um [lindex $site 1]]]
            foreach port $a1_residual_ports {
                change_b_output $port $site
            }
        }
        default { error "unknown change $change" }
    }
    stage_log "change ($change): [llength [dict get $used_spares $change]] spare gates"
}

# Check that no instance was added, removed, moved, turned or resized
set after [instances]
set changed 0
dict for {name state} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} {
        puts "\[flow\] ERROR instance $name changed or removed"
        incr changed
    }
}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        puts "\[flow\] ERROR instance $name added"
        incr changed
    }
}
if {$changed} {
    error "$changed instances differ from A0"
}
stage_log "[dict size $after] instances, all as in A0"

# Write the connected design with A0's wires, the nets to route again and the pins that left the others
write_def $build_dir/a1_connected.def
set routed [open $build_dir/a1_nets.txt w]
puts $routed [join [lsort [dict keys $gained_nets]] "\n"]
close $routed
set pins [open $build_dir/a1_departed.txt w]
set pruned 0
foreach entry $departed_pins {
    if {![dict exists $gained_nets [lindex $entry 0]]} {
        puts $pins [join $entry " "]
        incr pruned
    }
}
close $pins
stage_log "[dict size $gained_nets] nets to route again, $pruned pins to cut from the wires of the others"
stage_log "A1 connection step took [expr {[clock seconds] - $stage_start}] s"
