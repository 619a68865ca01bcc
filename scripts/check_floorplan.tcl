# Floorplan and scan check

source flow/lib/load.tcl
set failures 0

# Floorplan targets
set target_utilization 0.46
set target_aspect 1.4
set target_margin 20.0
set target_keepout_size 150.0
set target_keepout_center {0.40 0.55}
set target_keepout_halo 10.0
set target_channel 60.0
set target_west_limit 1460.0
set target_top_pitch 6.9
set target_top_offset 0.8
set target_row_width 14.0
set target_spare_pitch 140.0
set target_spare_reach 100.0
set target_spare_share {2.3 2.7}
set target_chains 16
set target_macros {
    bank0    {u_window\W.*bank\W*0\W}   MY   north west
    bank1    {u_window\W.*bank\W*1\W}   R0   north channel
    bank2    {u_window\W.*bank\W*2\W}   R180 south west
    bank3    {u_window\W.*bank\W*3\W}   MX   south channel
    factor_a {u_kalman\W.*u_factor_a\W}     R0   north east
    factor_b {u_kalman\W.*u_factor_b\W}     MX   south east
}
set target_pins {
    tx     {tx_*}                                 west  {}
    rx_res {rx_* res_*}                           south {bank3 factor_b}
    axi    {s_axi_*}                              north {bank1 factor_a}
    clocks {clk axi_clk rst_n axi_rst_n}          north {bank1 factor_a}
    test   {scan_en test_mode scan_in* scan_out*} east  {}
}

proc check {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

proc is_bterm {object} {
    return [string match *dbBTerm* $object]
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[loads_through_buffers [$output getNet]]
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

# Port behind a net, through buffers, inverters and, when asked, clock gates
proc source_port {net through_gates} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$through_gates && [string match *dlclkp* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv)} $master] || [is_buffer $inst]} {
            set input [$inst findITerm A]
        } else {
            return ""
        }
        if {[$input getNet] eq "NULL"} {
            return ""
        }
        return [source_port [$input getNet] $through_gates]
    }
    return ""
}

# Layer names of a wire shape, or of both sides of a via
proc shape_layers {shape block_via_method} {
    if {![$shape isVia]} {
        return [list [[$shape getTechLayer] getName]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape $block_via_method]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Every routed shape of a net as {layers x1 y1 x2 y2}, signal wires and special wires alike
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set layers [shape_layers $shape getVia]
                lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        $path_shape -delete
        $path -delete
        $paths -delete
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layers [shape_layers $box getBlockVia]
            lappend shapes [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Cut boxes of the li1 to met1 vias in a net's wire
proc mcon_cuts {net} {
    set cuts {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $cuts
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getBottomLayer] getName] ne "li1"} {
                continue
            }
            set point [$path_shape cget -point]
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} {
                    lappend cuts [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                        [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
                }
            }
        }
    }
    $path_shape -delete
    $path -delete
    $paths -delete
    return $cuts
}

# Whether a box lies inside the union of rectangles, by cutting each rectangle out of it
proc inside_union {box rects} {
    set pieces [list $box]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set left {}
        foreach piece $pieces {
            lassign $piece a1 b1 a2 b2
            if {$a2 <= $x1 || $a1 >= $x2 || $b2 <= $y1 || $b1 >= $y2} {
                lappend left $piece
                continue
            }
            if {$a1 < $x1} {
                lappend left [list $a1 $b1 $x1 $b2]
            }
            if {$a2 > $x2} {
                lappend left [list $x2 $b1 $a2 $b2]
            }
            if {$b1 < $y1} {
                lappend left [list [expr {max($a1, $x1)}] $b1 [expr {min($a2, $x2)}] $y1]
            }
            if {$b2 > $y2} {
                lappend left [list [expr {max($a1, $x1)}] $y2 [expr {min($a2, $x2)}] $b2]
            }
        }
        set pieces $left
    }
    return [expr {[llength $pieces] == 0}]
}

proc name_matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Load the design
read_physical_views
if {[info exists ::env(CHECK_DEF)]} {
    read_def $::env(CHECK_DEF)
    puts "check_floorplan: $::env(CHECK_DEF)"
} else {
    read_db $::env(CHECK_ODB)
    puts "check_floorplan: $::env(CHECK_ODB)"
}
set block [block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Settings against the targets
check "settings outline" [expr {$core_utilization == $target_utilization && $aspect_ratio == $target_aspect \
    && $core_margin == $target_margin}] "utilization $core_utilization, aspect $aspect_ratio, margin $core_margin"
check "settings keep-out" [expr {$keepout_size == $target_keepout_size && $keepout_center eq $target_keepout_center \
    && $keepout_halo == $target_keepout_halo && $keepout_blocked_layers eq {met1 met2 met3}}] \
    "size $keepout_size, centre $keepout_center, halo $keepout_halo, blocked $keepout_blocked_layers"
check "settings layers" [expr {$signal_layers eq "met1-met4" && $pin_vertical_layer eq "met2" && $pin_horizontal_layer eq "met3"}] \
    "signals $signal_layers, pins $pin_vertical_layer and $pin_horizontal_layer"
check "settings SRAMs" [expr {$sram_channel >= $target_channel && $sram_top_pitch == $target_top_pitch \
    && $sram_top_offset == $target_top_offset && $min_row_width >= $target_row_width}] \
    "channel $sram_channel, top edge $sram_top_offset above a multiple of $sram_top_pitch"
check "settings spares" [expr {$spare_pitch <= $target_spare_pitch && $spare_reach <= $target_spare_reach}] \
    "pitch $spare_pitch, reach $spare_reach"
check "settings scan" [expr {$scan_chain_count == $target_chains}] "$scan_chain_count chains"

# Outline and utilization
# Utilization counts standard cells and macros over the core less the keep-out and its halo.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set keepout_area [expr {pow($target_keepout_size + 2 * $target_keepout_halo, 2)}]
set macro_area 0.0
foreach inst [macro_insts] {
    set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
}
set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
    check utilization 0 "no synthesized cell area recorded at the floorplan"
} else {
    set start [expr {([$property getValue] + $macro_area) / ($core_area - $keepout_area)}]
    check utilization [near $start $target_utilization 0.005] [format "%.1f %% from the synthesized netlist" [expr {100 * $start}]]
}
set placed [expr {([std_cell_area] + $macro_area) / ($core_area - $keepout_area)}]
puts [format "INFO utilization of the placed cells: %.1f %%" [expr {100 * $placed}]]
check aspect [near [expr {$die_width / $die_height}] $target_aspect 0.01] [format "%.2f x %.2f um" $die_width $die_height]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margin_ok 1
foreach margin $margins {
    set margin_ok [expr {$margin_ok && [near $margin $target_margin 2.5]}]
}
check margin $margin_ok "core to die [lmap margin $margins {format %.2f $margin}] um"

# Keep-out
set keepout_x [expr {[lindex $target_keepout_center 0] * $die_width}]
set keepout_y [expr {[lindex $target_keepout_center 1] * $die_height}]
set half [expr {$target_keepout_size / 2}]
set outer [expr {$half + $target_keepout_halo}]
lassign [lmap value [list [expr {$keepout_x - $outer}] [expr {$keepout_y - $outer}] [expr {$keepout_x + $outer}] [expr {$keepout_y + $outer}]] {dbu $value}] halo_x1 halo_y1 halo_x2 halo_y2
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $halo_x1 && [$box yMin] <= $halo_y1
        && [$box xMax] >= $halo_x2 && [$box yMax] >= $halo_y2} {
        set covered 1
    }
}
check "keep-out blockage" $covered [format "hard placement blockage over (%.1f %.1f) to (%.1f %.1f)" \
    [expr {$keepout_x - $outer}] [expr {$keepout_y - $outer}] [expr {$keepout_x + $outer}] [expr {$keepout_y + $outer}]]
foreach layer_name {met1 met2 met3} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $halo_x1 && [$box yMin] <= $halo_y1
            && [$box xMax] >= $halo_x2 && [$box yMax] >= $halo_y2} {
            set covered 1
        }
    }
    check "keep-out $layer_name" $covered "routing obstruction over the monitor and its halo"
}
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMin] < $halo_x2 && $halo_x1 < [$box xMax]
        && [$box yMin] < $halo_y2 && $halo_y1 < [$box yMax]} {
        lappend intruders [$inst getName]
    }
}
check "keep-out cells" [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 4]"

# Routed shapes on met1 to met3 over the monitor and its halo, vias included
set routed_nets 0
set supply_shapes 0
set keepout_shapes {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
    foreach shape [net_shapes $net] {
        lassign $shape layers x1 y1 x2 y2
        if {$supply} {
            incr supply_shapes
        }
        set blocked 0
        foreach layer_name $layers {
            if {$layer_name in {met1 met2 met3}} {
                set blocked 1
            }
        }
        if {$blocked && $x1 < $halo_x2 && $halo_x1 < $x2 && $y1 < $halo_y2 && $halo_y1 < $y2} {
            lappend keepout_shapes "[$net getName] [join $layers -]"
        }
    }
}
if {$routed_nets == 0} {
    set detail "no signal routing yet, $supply_shapes supply shapes checked"
} else {
    set detail "$routed_nets routed signal nets and $supply_shapes supply shapes checked"
}
check "keep-out wires" [expr {[llength $keepout_shapes] == 0}] \
    "$detail, [llength $keepout_shapes] on met1 to met3 over the monitor and its halo [lrange $keepout_shapes 0 4]"

# Rows: none under the keep-out, none shorter than the tap rule
set short_rows 0
set keepout_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $target_row_width} {
        incr short_rows
    }
    if {[$box xMin] < $halo_x2 && $halo_x1 < [$box xMax] && [$box yMin] < $halo_y2 && $halo_y1 < [$box yMax]} {
        incr keepout_rows
    }
}
check rows [expr {$short_rows == 0 && $keepout_rows == 0 && [llength [$block getRows]] > 0}] \
    "[llength [$block getRows]] rows, $short_rows shorter than $target_row_width um, $keepout_rows under the keep-out"

# Macros: place, orientation, flush edges, top edge height
array set macro_box {}
foreach {key pattern orientation row column} $target_macros {
    set found {}
    foreach inst [macro_insts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        check "macro $key" 0 "[llength $found] instances match"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set macro_box($key) $box
    set problems {}
    if {[$inst getOrient] ne $orientation} {
        lappend problems "orientation [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "not fixed"
    }
    if {$row eq "north"} {
        set gap [um [expr {[$core yMax] - [$box yMax]}]]
    } else {
        set gap [um [expr {[$box yMin] - [$core yMin]}]]
    }
    if {$gap < 0 || $gap >= $target_row_width} {
        lappend problems [format "%.2f um from the %s core edge" $gap $row]
    }
    if {$column eq "west" && [$box xMin] != [$core xMin]} {
        lappend problems "not flush with the west core edge"
    }
    if {$column eq "east" && [$box xMax] != [$core xMax]} {
        lappend problems "not flush with the east core edge"
    }
    set top [um [$box yMax]]
    set offset [expr {fmod($top, $target_top_pitch)}]
    if {![near $offset $target_top_offset 0.3]} {
        lappend problems [format "top edge %.3f is %.2f above a multiple of %.1f" $top $offset $target_top_pitch]
    }
    check "macro [$inst getName]" [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems ", "] : "$orientation at [box_um $box], $row $column"}]
}

# Window banks: control channels and the west limit
foreach {west east} {bank0 bank1 bank2 bank3} {
    if {![info exists macro_box($west)] || ![info exists macro_box($east)]} {
        continue
    }
    set channel [um [expr {[$macro_box($east) xMin] - [$macro_box($west) xMax]}]]
    set soft 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= [$macro_box($west) xMax] && [$box xMax] >= [$macro_box($east) xMin]} {
            set soft 1
        }
    }
    check "channel $west $east" [expr {$channel >= $target_channel && $soft}] \
        [format "%.1f um between the control edges, soft blockage %s" $channel [expr {$soft ? "present" : "missing"}]]
    check "west limit $east" [expr {[um [$macro_box($east) xMax]] <= $target_west_limit}] \
        [format "east edge at %.1f um" [um [$macro_box($east) xMax]]]
}

# Pins by interface, on met2 and met3 only
set wrong_layer {}
array set pin_place {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met2 met3}} {
                lappend wrong_layer "[$bterm getName] on $layer"
            }
            set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            if {[dict get $distances $edge] > [dbu 1.0]} {
                set edge inside
            }
            set pin_place([$bterm getName]) [list $edge [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
check "pin layers" [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins off met2 and met3 [lrange $wrong_layer 0 4]"
foreach {group patterns edge span} $target_pins {
    set misplaced {}
    set count 0
    set low -Inf
    set high Inf
    if {[llength $span] == 2} {
        lassign $span first second
        if {[info exists macro_box($first)] && [info exists macro_box($second)]} {
            set low [$macro_box($first) xMax]
            set high [$macro_box($second) xMin]
        }
    }
    foreach name [array names pin_place] {
        if {![name_matches $patterns $name]} {
            continue
        }
        incr count
        lassign $pin_place($name) pin_edge x y
        if {$pin_edge ne $edge || $x < $low || $x > $high} {
            lappend misplaced "$name ($pin_edge)"
        }
    }
    check "pins $group" [expr {$count > 0 && [llength $misplaced] == 0}] \
        "$count pins, [llength $misplaced] off their span of the $edge edge [lrange $misplaced 0 4]"
}

# Routing layers: met5 holds nothing but supply
set met5_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach shape [net_shapes $net] {
        if {[lindex $shape 0] eq "met5"} {
            incr met5_signal
        }
    }
}
set met5_supply 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met5"} {
                incr met5_supply
            }
        }
    }
}
check "routing layers" [expr {$met5_signal == 0 && $met5_supply > 0}] \
    "$met5_supply supply shapes and $met5_signal signal shapes on met5, signals on $signal_layers"

# Spares: share of the cell area, reach over the rows, ties, dont_touch, clock
set spare_insts {}
array set group_x {}
array set group_y {}
array set group_n {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> group]} {
        lappend spare_insts $inst
        set box [$inst getBBox]
        set group_x($group) [expr {[info exists group_x($group)] ? $group_x($group) : 0} + ([$box xMin] + [$box xMax]) / 2]
        set group_y($group) [expr {[info exists group_y($group)] ? $group_y($group) : 0} + ([$box yMin] + [$box yMax]) / 2]
        set group_n($group) [expr {[info exists group_n($group)] ? $group_n($group) : 0} + 1]
    }
}
set groups [array names group_n]
if {[llength $groups] == 0} {
    check spares 0 "no spare groups"
} else {
    # Judge the share against the final cell area; before routing, project it from the synthesized area
    set spare_area [std_cell_area ${spare_prefix}_*]
    set logic_area [expr {[std_cell_area] - $spare_area}]
    set property [odb::dbDoubleProperty_find $block synth_cell_area]
    if {$routed_nets > 0} {
        set final_area $logic_area
        set basis "of cell area"
    } elseif {$property ne "NULL"} {
        set final_area [expr {[$property getValue] * $spare_area_growth}]
        set basis [format "of the projected final cell area (%.0f um2, %.2f %% of the present)" \
            $final_area [expr {100.0 * $spare_area / $logic_area}]]
    } else {
        set final_area 0.0
        set basis "with no synthesized cell area to project the final area from"
    }
    set share [expr {$final_area > 0 ? 100.0 * $spare_area / $final_area : Inf}]
    check "spare share" [expr {$share >= [lindex $target_spare_share 0] && $share <= [lindex $target_spare_share 1]}] \
        [format "%d groups, %.0f um2, %.2f %% %s" [llength $groups] $spare_area $share $basis]

    # Sample every row each 5 um
    set reach [dbu $target_spare_reach]
    array set bucket {}
    foreach group $groups {
        set x [expr {$group_x($group) / $group_n($group)}]
        set y [expr {$group_y($group) / $group_n($group)}]
        lappend bucket([expr {$x / $reach}],[expr {$y / $reach}]) [list $x $y]
    }
    set worst 0
    set worst_point {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [dbu 5.0]} {
            set nearest Inf
            set i [expr {$x / $reach}]
            set j [expr {$y / $reach}]
            foreach di {-1 0 1} {
                foreach dj {-1 0 1} {
                    if {[info exists bucket([expr {$i + $di}],[expr {$j + $dj}])]} {
                        foreach site $bucket([expr {$i + $di}],[expr {$j + $dj}]) {
                            set nearest [expr {min($nearest, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
                        }
                    }
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point [list [um $x] [um $y]]
            }
        }
    }
    check "spare reach" [expr {[um $worst] <= $target_spare_reach}] [format "farthest row point %.1f um from a group, at %s" [um $worst] $worst_point]

    # Check ties, dont_touch and the spare flops' clock
    set loose {}
    set spares_in_use 0
    foreach inst $spare_insts {
        set master [[$inst getMaster] getName]
        if {[string match *conb* $master]} {
            continue
        }
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            set clock [[$inst findITerm CLK] getNet]
            if {$clock eq "NULL" || [source_port $clock 0] ne $spare_clock_port} {
                lappend loose "[$inst getName] off the ungated $spare_clock_port"
            }
            continue
        }
        if {![$inst isDoNotTouch]} {
            lappend loose "[$inst getName] without dont_touch"
        }

        # Skip the ties of a gate that a respin has put to use: its output drives a net other than its landing
        set in_use 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"
                    && [$net getName] ne "[$inst getName]_[[$iterm getMTerm] getName]_landing"} {
                set in_use 1
            }
        }
        if {$in_use} {
            incr spares_in_use
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [is_supply $iterm]} {
                continue
            }
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver getIoType] eq "OUTPUT" && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName] not tied"
            }
        }
    }
    check "spare cells" [expr {[llength $loose] == 0}] \
        "$spares_in_use gates in use, [llength $loose] faults [lrange $loose 0 4]"
}

# Spare landings: an mcon inside every gate output pin, or a record of why none fits
# An output without a legal landing is left open by the landing stage, which records why in the
# spare_landing property, so an open output without it is a lost landing.
if {$routed_nets == 0} {
    puts "INFO spare landings are not judged before routing"
} else {
    set landed 0
    set excused 0
    set landing_faults {}
    foreach inst $spare_insts {
        set master [$inst getMaster]
        if {![regexp "^${spare_prefix}_\\d+_\\d+$" [$inst getName]]
            || ([$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL")} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [is_supply $iterm]} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {[odb::dbStringProperty_find $inst spare_landing] ne "NULL"} {
                    incr excused
                } else {
                    lappend landing_faults "$name open"
                }
                continue
            }
            set pin {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] eq "li1"} {
                    lappend pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
            set found 0
            foreach cut [mcon_cuts $net] {
                if {[inside_union $cut $pin]} {
                    set found 1
                    break
                }
            }
            if {$found} {
                incr landed
            } else {
                lappend landing_faults "$name on [$net getName] without an mcon in the pin"
            }
        }
    }
    check "spare landings" [expr {$landed > 0 && [llength $landing_faults] == 0}] \
        "$landed gate outputs landed, $excused open and marked without a legal landing, [llength $landing_faults] faults [lrange $landing_faults 0 4]"
}

# Scan: every flop a scan flop, enable on scan_en, chains by clock
set plain_flops 0
set scan_flops {}
set synchronizers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {__e?df[a-z]+_[0-9]+$} [$master getName]]} {
        incr plain_flops
    } elseif {[$master findMTerm SCD] ne "NULL"} {
        lappend scan_flops $inst
        set q [[$inst findITerm Q] getNet]
        if {[name_matches $synchronizer_patterns [$inst getName]]
            || ($q ne "NULL" && [name_matches $synchronizer_patterns [$q getName]])} {
            lappend synchronizers $inst
        }
    }
}
set loose_enable 0
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [source_port $net 0] ne $scan_enable_port} {
        incr loose_enable
    }
}
check "scan flops" [expr {$plain_flops == 0 && $loose_enable == 0}] \
    "[llength $scan_flops] scan flops, $plain_flops without scan, $loose_enable off $scan_enable_port"

set first_stages {}
foreach inst $synchronizers {
    set q [[$inst findITerm Q] getNet]
    foreach load [loads_through_buffers $q] {
        if {[is_bterm $load]} {
            continue
        }
        if {[[$load getMTerm] getName] eq "D" && [lsearch -exact $synchronizers [$load getInst]] >= 0} {
            lappend first_stages $inst
        }
    }
}

set stitched 0
set chain_faults {}
array set in_chain {}
for {set k 0} {$k < $target_chains} {incr k} {
    set bterm [$block findBTerm "$scan_in_port\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "$scan_in_port\[$k\] missing"
        continue
    }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set last ""
    while 1 {
        set next {}
        set tail_ports {}
        foreach load [loads_through_buffers $net] {
            if {[is_bterm $load]} {
                lappend tail_ports [$load getName]
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                lappend next [$load getInst]
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            lappend chain_faults "chain $k forks"
            break
        }
        set flop [lindex $next 0]
        if {[info exists in_chain([$flop getName])]} {
            lappend chain_faults "chain $k loops or joins at [$flop getName]"
            break
        }
        set in_chain([$flop getName]) $k
        if {$length == 0} {
            set first $flop
        }
        set clock_net [[$flop findITerm CLK] getNet]
        set clock [expr {$clock_net eq "NULL" ? "none" : [source_port $clock_net 1]}]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {$length == 0} {
        continue
    }
    incr stitched
    if {"$scan_out_port\[$k\]" ni $tail_ports} {
        lappend chain_faults "chain $k ends at '$tail_ports'"
    }
    if {[llength $clocks] != 1} {
        lappend chain_faults "chain $k mixes clocks $clocks"
    }
    if {[lsearch -exact $first_stages $last] >= 0} {
        lappend chain_faults "chain $k ends on synchronizer stage [$last getName]"
    }
    foreach end [list $first $last] {
        if {[string match ${spare_prefix}_* [$end getName]]} {
            lappend chain_faults "chain $k has spare flop [$end getName] beside its port"
        }
    }
    puts "INFO chain $k: $length flops on $clocks, from [$first getName] to [$last getName]"
}
if {$stitched == 0} {
    puts "INFO scan chains are not stitched yet"
} else {
    set missing [expr {[llength $scan_flops] - [array size in_chain]}]
    check "scan chains" [expr {$stitched == $target_chains && $missing == 0 && [llength $chain_faults] == 0}] \
        "$stitched chains, $missing scan flops outside them, [llength $chain_faults] faults [lrange $chain_faults 0 4]"
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
