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

# The copy of a net, or of a register's output, with a pin nearest a point, so that a new load adds the least wire
proc nearest_copy {register point} {
    return [nearest_net [[output_iterm [find_inst $register]] getNet] $point]
}

proc nearest_net {source point} {
    set best ""
    set best_distance Inf
    foreach net [buffered_nets $source] {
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

# A spare that a pattern of a1_avoided_spares names is never taken
proc avoided {name} {
    global a1_avoided_spares
    foreach pattern $a1_avoided_spares {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Index the idle spare gates: every signal input still on its group's tie net and the output on its A0 landing
# A gate whose output A0 could not land is never taken, since connecting it would need a new mcon.
set idle_spares [dict create]
foreach inst [[block] getInsts] {
    if {![string match ${spare_prefix}_*_* [$inst getName]] || [is_scan_flop $inst]
            || [avoided [$inst getName]]} {
        continue
    }
    set idle 1
    foreach iterm [$inst getITerms] {
        if {[is_supply $iterm]} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && ($net eq "NULL"
                || [$net getName] ne "[$inst getName]_[[$iterm getMTerm] getName]_landing")} {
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

# Take a spare for a change
set used_spares [dict create]
proc claim_spare {change inst} {
    global idle_spares used_spares
    set master [[$inst getMaster] getName]
    dict set idle_spares $master [lsearch -all -inline -not -exact [dict get $idle_spares $master] $inst]
    dict lappend used_spares $change [$inst getName]
}

proc take_spare {change master point site} {
    global a1_spare_reach
    set best [nearest_spare $master $point $site]
    if {$best eq ""} {
        error "change ($change): no idle $master within $a1_spare_reach um of the site"
    }
    claim_spare $change $best
    stage_log [format "change (%s): %-14s %-26s %6.1f um from its logic, %6.1f um from the site" \
        $change [$best getName] $master [um [distance $best $point]] [um [distance $best $site]]]
    return $best
}

# Inverting gates, with their inputs on one net, and how much farther than an inverter each counts for its
# weaker drive: a nand2 or o21ai has two transistors in series on the pull-down, a nor2 or a21oi on the
# pull-up. A size-1 mux2i drives little wire within the slew limit at ss: in run r19, with the mask
# 100 um from the select, its net reached 0.897 ns.
set a1_inverting_gates {sky130_fd_sc_hd__inv_1 1.0 sky130_fd_sc_hd__nand2_1 1.5 sky130_fd_sc_hd__o21ai_1 1.5
    sky130_fd_sc_hd__nor2_1 2.0 sky130_fd_sc_hd__a21oi_1 2.0}

# The idle inverting gate nearest a point by weighed distance, other than those listed, and its weighed
# distance
proc nearest_inverting {point site {excluded {}}} {
    global idle_spares a1_spare_reach a1_inverting_gates
    set best ""
    set best_distance Inf
    foreach {master factor} $a1_inverting_gates {
        foreach inst [dict get $idle_spares $master] {
            set weighed [expr {$factor * [distance $inst $point]}]
            if {$weighed < $best_distance && $inst ni $excluded
                    && [um [distance $inst $site]] <= $a1_spare_reach} {
                set best $inst
                set best_distance $weighed
            }
        }
    }
    return [list $best $best_distance]
}

proc take_inverting {change point site} {
    set best [lindex [nearest_inverting $point $site] 0]
    if {$best eq ""} {
        error "change ($change): no idle inverting gate within reach of the site"
    }
    return [take_inst $change $best $point $site]
}

# Take a spare already chosen
proc take_inst {change inst point site} {
    claim_spare $change $inst
    stage_log [format "change (%s): %-14s %-26s %6.1f um from its logic, %6.1f um from the site" \
        $change [$inst getName] [[$inst getMaster] getName] [um [distance $inst $point]] [um [distance $inst $site]]]
    return $inst
}

# Tie every signal input of an inverting gate to one net, and drive another from its output
proc connect_inverting {inst input output} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            connect_pin $inst [[$iterm getMTerm] getName] $input
        } elseif {[$iterm isOutputSignal]} {
            connect_pin $inst [[$iterm getMTerm] getName] $output
        }
    }
}

# The idle mux2i within reach of a site whose nearest idle nand2 and two nearest inverting gates other than
# that nand2 stand closest to it by weighed distance, the farthest of the three counting; a tenth of its
# distance to the site breaks ties
proc select_spare {site} {
    global idle_spares a1_spare_reach
    set best ""
    set best_score Inf
    foreach inst [dict get $idle_spares sky130_fd_sc_hd__mux2i_1] {
        if {[um [distance $inst $site]] > $a1_spare_reach} {
            continue
        }
        set point [inst_center $inst]
        set nand [nearest_spare sky130_fd_sc_hd__nand2_1 $point $site]
        if {$nand eq ""} {
            continue
        }
        lassign [nearest_inverting $point $site [list $nand]] first first_distance
        lassign [nearest_inverting $point $site [list $nand $first]] second second_distance
        set score [expr {max([distance $nand $point], $first_distance, $second_distance)
            + 0.1 * [distance $inst $site]}]
        if {$score < $best_score} {
            set best $inst
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "no idle mux2i with an idle nand2 within reach of the site"
    }
    return $best
}

# Move one pin to a net, with dont_touch lifted on the spare and its tie net while the pin moves
# A net that only loses pins keeps its wires less the branch to each departed pin, and a landing net that loses
# its output is dropped. A net that gains a pin is routed again whole.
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

# Find the fewest hops from the first node to the last through an even number of inverters, none over a limit
# The result lists the nodes before the last, and is empty where no chain of at most that many inverters exists.
proc shortest_chain {hops count limit most} {
    upvar $hops hop
    set last [expr {$count - 1}]
    set reached [dict create 0,0 {}]
    set frontier [list [list 0 0]]
    for {set step 1} {$step <= $most + 1} {incr step} {
        set next {}
        foreach state $frontier {
            lassign $state node parity
            for {set other 1} {$other < $count} {incr other} {
                if {$hop($node,$other) > $limit} {
                    continue
                }
                if {$other == $last} {
                    if {$parity == 0} {
                        return [concat [dict get $reached $node,$parity] $node]
                    }
                    continue
                }
                set key $other,[expr {1 - $parity}]
                if {![dict exists $reached $key]} {
                    dict set reached $key [concat [dict get $reached $node,$parity] $node]
                    lappend next [list $other [expr {1 - $parity}]]
                }
            }
        }
        set frontier $next
    }
    return {}
}

# Repeat a net towards a point through the fewest spare inverters, an even number, with no hop over the span
# Of the chains with that many inverters, the one whose longest hop is shortest is taken. Every further
# inverter adds a net to route among A0's held wires.
proc repeat_towards {change net from to name} {
    global idle_spares a1_repeater_span a1_repeater_limit

    # List the idle inverters in the box of both ends, widened by a span
    lassign $from from_x from_y
    lassign $to to_x to_y
    set margin [dbu $a1_repeater_span]
    set nodes [list {} $from]
    foreach inst [dict get $idle_spares sky130_fd_sc_hd__inv_1] {
        lassign [inst_center $inst] x y
        if {$x >= min($from_x, $to_x) - $margin && $x <= max($from_x, $to_x) + $margin
                && $y >= min($from_y, $to_y) - $margin && $y <= max($from_y, $to_y) + $margin} {
            lappend nodes $inst [list $x $y]
        }
    }
    lappend nodes {} $to
    set count [expr {[llength $nodes] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $nodes [expr {2 * $index + 1}]] x y
        for {set other 0} {$other < $count} {incr other} {
            lassign [lindex $nodes [expr {2 * $other + 1}]] other_x other_y
            set hop($index,$other) [expr {abs($x - $other_x) + abs($y - $other_y)}]
        }
    }

    # Find the fewest inverters within the span, then the shortest longest hop with no more of them
    set path [shortest_chain hop $count [dbu $a1_repeater_span] $a1_repeater_limit]
    if {$path eq ""} {
        error "change ($change): no chain of at most $a1_repeater_limit idle inverters with hops within $a1_repeater_span um"
    }
    set fewest [expr {[llength $path] - 1}]
    for {set span 50.0} {$span < $a1_repeater_span} {set span [expr {$span + 5.0}]} {
        set shorter [shortest_chain hop $count [dbu $span] $fewest]
        if {$shorter ne ""} {
            set path $shorter
            break
        }
    }

    # Take the inverters of the chain in order
    lappend path [expr {$count - 1}]
    set index 0
    foreach node [lrange $path 1 end-1] previous [lrange $path 0 end-2] {
        incr index
        set repeater [lindex $nodes [expr {2 * $node}]]
        claim_spare $change $repeater
        stage_log [format "change (%s): %-14s %-26s %6.1f um from the last, %s %d of %d" $change [$repeater getName] \
            sky130_fd_sc_hd__inv_1 [um $hop($previous,$node)] $name $index [expr {[llength $path] - 2}]]
        set next [new_net $change ${name}_$index]
        connect_pin $repeater A $net
        connect_pin $repeater Y $next
        set net $next
    }
    stage_log [format "change (%s): %s ends %.1f um from its gate" $change $name [um $hop([lindex $path end-1],[expr {$count - 1}])]]
    return $net
}

# Change (a): a sample whose gain-step flag is set starts no Kalman update for its branch
# The residual flag that lets an update commit is cleared at its register's input when the running update's
# branch has the gain-step flag of the same sample. The flags' registers sit by the RX pins, far from the
# engine, so they reach the mask through spare inverters. The update so cancelled also passes the turn to
# the other branch, as a finished update does: the turn's register takes the inverted branch where the
# residual matches the running update and the selected flag is set. That flag still holds the residual's
# own sample at the match.
proc change_a {} {
    global a1_cancelled_register a1_gain_flag_registers a1_branch_register a1_turn_register a1_match_net

    # Find the residual flag's register and its input
    set cancelled [find_inst $a1_cancelled_register]
    set cancelled_input [[$cancelled findITerm D] getNet]
    set flags [lmap register $a1_gain_flag_registers {find_inst $register}]
    set site [inst_center $cancelled]
    stage_log [format "change (a): site at (%.1f, %.1f) um, the input of %s" \
        [um [lindex $site 0]] [um [lindex $site 1]] [$cancelled getName]]

    # Take the select, the mask and two inverting gates together, ahead of the repeaters that might use the
    # spares there: the select is the idle mux2i within reach with an idle nand2 and two inverting gates
    # closest to it. The size-1 mux2i drives the mask and the turn's inverting gate, which is taken first,
    # and the mask drives the other.
    set select [take_inst a [select_spare $site] $site $site]
    set select_point [inst_center $select]
    set mask [take_spare a sky130_fd_sc_hd__nand2_1 $select_point $site]
    set step_invert [take_inverting a $select_point $site]
    set invert [take_inverting a [inst_center $mask] $site]

    # Select the running branch's gain-step flag, inverted
    set no_step [new_net a no_gain_step]
    foreach flag $flags pin {A0 A1} index {0 1} {
        set net [repeat_towards a [[output_iterm $flag] getNet] [inst_center $flag] $select_point step${index}]
        connect_pin $select $pin $net
    }
    connect_pin $select S [nearest_copy $a1_branch_register $select_point]
    connect_pin $select Y $no_step

    # Mask the residual flag with it
    set masked_n [new_net a cancelled_masked_n]
    connect_pin $mask A $cancelled_input
    connect_pin $mask B $no_step
    connect_pin $mask Y $masked_n
    set masked [new_net a cancelled_masked]
    connect_inverting $invert $masked_n $masked
    connect_pin $cancelled D $masked

    # Find the turn's register, its input and the residual match
    set turn [find_inst $a1_turn_register]
    set turn_input [[$turn findITerm D] getNet]
    set match [[block] findNet [escaped $a1_match_net]]
    if {$match eq "NULL"} {
        error "change (a): no net $a1_match_net"
    }
    set turn_site [inst_center $turn]
    stage_log [format "change (a): turn at (%.1f, %.1f) um, the input of %s" \
        [um [lindex $turn_site 0]] [um [lindex $turn_site 1]] [$turn getName]]

    # Restore the selected flag's polarity beside the select, and repeat it to the turn's register
    set step [new_net a update_step]
    connect_inverting $step_invert $no_step $step
    set step [repeat_towards a $step [inst_center $step_invert] $turn_site update_step]

    # Pass the turn where the residual matches and the flag is set, and hold the old input elsewhere
    set pass_gate [take_spare a sky130_fd_sc_hd__nand2_1 $turn_site $turn_site]
    set hold_invert [take_spare a sky130_fd_sc_hd__inv_1 $turn_site $turn_site]
    set turn_select [take_spare a sky130_fd_sc_hd__mux2i_1 $turn_site $turn_site]
    set pass_n [new_net a turn_pass_n]
    connect_pin $pass_gate A [nearest_net $match [inst_center $pass_gate]]
    connect_pin $pass_gate B $step
    connect_pin $pass_gate Y $pass_n
    set held_n [new_net a turn_held_n]
    connect_pin $hold_invert A $turn_input
    connect_pin $hold_invert Y $held_n
    set turn_point [inst_center $turn_select]
    connect_pin $turn_select A0 [nearest_copy $a1_branch_register $turn_point]
    connect_pin $turn_select A1 $held_n
    connect_pin $turn_select S $pass_n
    set next [new_net a turn_next]
    connect_pin $turn_select Y $next
    connect_pin $turn D $next
}

# Change (b): a residual output never reads -32,768
# Bit 0 of the output goes high when the register holds 0x8000: four nor4 find bits 1 to 14 low
# (two of their inputs stay tied low), an and4 joins them, an a21oi takes bit 15 and bit 0, and an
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

# Drive strength of a cell from the size in its master name
proc drive_strength {inst} {
    if {![regexp {_(\d+)$} [[$inst getMaster] getName] -> size]} {
        error "no size in [[$inst getMaster] getName]"
    }
    return $size
}

# Put each bit on the nor4 of a group that adds the least weighed wire, nearest pairs first, four bits per nor4
# A bit's net carries A0's wire (the span of its pins) and the new branch, weighed by its driver. Where
# that passes the driver's reach, a pair costs ten times the excess, and the group a hundred times its
# largest excess, so that the group that keeps the worst net nearest its reach wins.
proc assign_bits {group weights sinks lengths} {
    global a1_bit_wire_reach
    set pairs {}
    foreach member $group {
        set centre [inst_center $member]
        dict for {bit weight} $weights {
            set nearest Inf
            foreach sink [dict get $sinks $bit] {
                set nearest [expr {min($nearest, abs([lindex $sink 0] - [lindex $centre 0])
                    + abs([lindex $sink 1] - [lindex $centre 1]))}]
            }
            set excess [expr {max(0.0, $weight * ([dict get $lengths $bit] + [um $nearest]) - $a1_bit_wire_reach)}]
            lappend pairs [list $bit $member [expr {$weight * [um $nearest] + 10.0 * $excess}] $excess]
        }
    }
    set assignment [dict create]
    foreach member $group {
        dict set assignment $member {}
    }
    set placed [dict create]
    set cost 0.0
    set worst 0.0
    foreach pair [lsort -real -index 2 $pairs] {
        lassign $pair bit member pair_cost excess
        if {[dict exists $placed $bit] || [llength [dict get $assignment $member]] == 4} {
            continue
        }
        dict lappend assignment $member $bit
        dict set placed $bit 1
        set cost [expr {$cost + $pair_cost}]
        set worst [expr {max($worst, $excess)}]
    }
    return [list [expr {$cost + 100.0 * $worst}] $assignment]
}

# Half the perimeter of the box around a net's pins, which stands for the length of its A0 wire
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [inst_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Distance from a point to the nearest pin of a net
proc nearest_pin {net point} {
    set nearest Inf
    foreach iterm [$net getITerms] {
        set nearest [expr {min($nearest, [distance [$iterm getInst] $point])}]
    }
    return $nearest
}

# Feed a nor4 pin through two inverters, the first beside the bit's register, so that the bit's net gains
# the least wire. The bits over their driver's reach get this, farthest first, while the change stays within
# its gates.
proc repeat_bits {site} {
    global a1_gate_limit used_spares a1_bit_wire_reach
    set over [lsort -real -decreasing -index 0 $::a1_over_reach]
    foreach entry $over {
        lassign $entry reach port bit detect pin
        set net [[$detect findITerm $pin] getNet]
        set register [driver_inst $net]
        if {[llength [dict get $used_spares b]] + 2 > $a1_gate_limit} {
            stage_log [format "change (b): %s bit %d left at %.0f um on a size-%d register, over %.0f um: no gates left" \
                $port $bit $reach [drive_strength $register] $a1_bit_wire_reach]
            continue
        }
        stage_log [format "change (b): %s bit %d would carry %.0f um on a size-%d register, over %.0f um" \
            $port $bit $reach [drive_strength $register] $a1_bit_wire_reach]
        set near [take_spare b sky130_fd_sc_hd__inv_1 [inst_center $register] $site]
        set far [take_spare b sky130_fd_sc_hd__inv_1 [inst_center $detect] $site]
        set inverted [new_net b ${port}_bit${bit}_n]
        set repeated [new_net b ${port}_bit${bit}]
        connect_pin $near A $net
        connect_pin $near Y $inverted
        connect_pin $far A $inverted
        connect_pin $far Y $repeated
        connect_pin $detect $pin $repeated
    }
}

proc change_b_output {port site} {
    global a1_nor4_reach a1_spare_reach a1_bit_wire_reach idle_spares
    set bits [residual_bits $port]
    set point [centre_of [lmap net $bits {driver_inst $net}]]
    stage_log [format "change (b): %s registers at (%.1f, %.1f) um" $port [um [lindex $point 0]] [um [lindex $point 1]]]

    # Weigh each bit's net by its driver, since a size-1 register reaches its slew limit at ss with far less wire
    foreach bit {1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
        set net [lindex $bits $bit]
        set weight($bit) [expr {1.0 / [drive_strength [driver_inst $net]]}]
        set sinks($bit) [lmap iterm [$net getITerms] {inst_center [$iterm getInst]}]
        set length($bit) [um [pin_span $net]]
    }

    # Find bits 1 to 14 low in four idle nor4 that stand within reach of one another near the registers
    # Each group of four is scored by the wire that it adds to the bit nets, weighed by their drivers, with
    # every bit on the nearest nor4 that still has a free input.
    set candidates {}
    foreach inst [dict get $idle_spares sky130_fd_sc_hd__nor4_1] {
        if {[um [distance $inst $site]] <= $a1_spare_reach} {
            lappend candidates [list $inst [distance $inst $point]]
        }
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 15]
    set best_cost Inf
    foreach candidate $candidates {
        set centre [inst_center [lindex $candidate 0]]
        set group [lrange [lsort -real -index 1 [lmap other $candidates {
            list [lindex $other 0] [distance [lindex $other 0] $centre]}]] 0 3]
        if {[um [lindex $group end 1]] > $a1_nor4_reach} {
            continue
        }
        set group [lmap member $group {lindex $member 0}]
        lassign [assign_bits $group [array get weight] [array get sinks] [array get length]] cost assignment

        # Prefer a group with an idle and4 within reach of all four, which saves two gates
        set join [nearest_spare sky130_fd_sc_hd__and4_1 [centre_of $group] $site]
        set farthest [expr {$join eq "" ? Inf : 0}]
        foreach member [expr {$join eq "" ? {} : $group}] {
            set farthest [expr {max($farthest, [um [distance $member [inst_center $join]]])}]
        }
        if {$farthest > $a1_nor4_reach} {
            set cost [expr {$cost + 1000.0}]
        }
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_group $group
            set best_assignment $assignment
        }
    }
    if {$best_cost == Inf} {
        error "change (b): no four idle nor4 within $a1_nor4_reach um of one another near the $port registers"
    }
    set low_nets {}
    set detects {}
    foreach member $best_group {
        set detect [take_spare b sky130_fd_sc_hd__nor4_1 [inst_center $member] $site]
        if {$detect ne $member} {
            error "change (b): took [$detect getName] in place of [$member getName]"
        }
        set group_bits [dict get $best_assignment $member]
        foreach bit $group_bits pin {A B C D} {
            if {$bit eq ""} {
                continue
            }
            set net [lindex $bits $bit]
            set reach [expr {$length($bit) + [um [nearest_pin $net [inst_center $detect]]]}]
            stage_log [format "change (b): %s bit %d: span %.0f um and branch %.0f um on a size-%d register" \
                $port $bit $length($bit) [expr {$reach - $length($bit)}] [drive_strength [driver_inst $net]]]
            if {$weight($bit) * $reach > $a1_bit_wire_reach} {
                lappend ::a1_over_reach [list [expr {$weight($bit) * $reach}] $port $bit $detect $pin]
            }
            connect_pin $detect $pin $net
        }
        stage_log "change (b): [$detect getName] takes $port bits [join $group_bits {, }]"
        set net [new_net b ${port}_low_[lindex $group_bits 0]]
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
# Change (b) goes first, so that it takes the same spares whether or not (a) is built.
foreach change [lsort -decreasing $a1_changes] {
    switch $change {
        a { change_a }
        b {
            set registers {}
            foreach port $a1_residual_ports {
                lappend registers {*}[lmap net [residual_bits $port] {driver_inst $net}]
            }
            set site [centre_of $registers]
            stage_log [format "change (b): site at (%.1f, %.1f) um" [um [lindex $site 0]] [um [lindex $site 1]]]
            set a1_over_reach {}
            foreach port $a1_residual_ports {
                change_b_output $port $site
            }
            repeat_bits $site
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
