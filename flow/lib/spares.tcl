# Spare cells

# List row segments as {x1 x2 y orientation} in database units
proc row_segments {} {
    set segments {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
    }
    return $segments
}

proc nearest_row_point {segments x y} {
    set best {}
    set best_distance Inf
    foreach segment $segments {
        lassign $segment x1 x2 row_y orient
        set px [expr {min(max($x, $x1), $x2)}]
        set distance [expr {hypot($px - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $row_y $orient $x1 $x2]
        }
    }
    return $best
}

# Row sample points every step microns along every row
proc row_samples {segments step} {
    set points {}
    set pitch [dbu $step]
    foreach segment $segments {
        lassign $segment x1 x2 y
        for {set x $x1} {$x <= $x2} {incr x $pitch} {
            lappend points [list $x $y]
        }
        lappend points [list $x2 $y]
    }
    return $points
}

# Index group sites in buckets as wide as the reach
proc add_site {x y} {
    global spare_reach site_bucket
    set cell [dbu $spare_reach]
    lappend site_bucket([expr {$x / $cell}],[expr {$y / $cell}]) [list $x $y]
}

proc nearest_site_distance {x y} {
    global spare_reach site_bucket
    set cell [dbu $spare_reach]
    set i [expr {$x / $cell}]
    set j [expr {$y / $cell}]
    set nearest Inf
    for {set di -1} {$di <= 1} {incr di} {
        for {set dj -1} {$dj <= 1} {incr dj} {
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {![info exists site_bucket($key)]} {
                continue
            }
            foreach site $site_bucket($key) {
                set nearest [expr {min($nearest, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
            }
        }
    }
    return $nearest
}

# Build one group of spare cells beside a row point
proc add_spare_group {name type place} {
    global spare_types tie_master spare_clock_port scan_enable_port power_net ground_net
    set block [block]
    set db [ord::get_db]
    lassign $place x y orient x1 x2
    set masters [dict get $spare_types $type]

    # Start the group so that it fits within the row segment
    set width [[$db findMaster $tie_master] getWidth]
    foreach master_name $masters {
        incr width [[$db findMaster $master_name] getWidth]
    }
    set site [dbu 0.46]
    set x [expr {min(max($x - $width / 2, $x1), $x2 - $width)}]
    set x [expr {$x1 + (($x - $x1) / $site) * $site}]

    # Tie every input low through one tie cell
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    set index 0
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$index]
        lappend cells $inst
        if {[is_scan_flop $inst]} {
            [$inst findITerm CLK] connect [port_net $spare_clock_port]
            [$inst findITerm SCE] connect [port_net $scan_enable_port]
            [$inst findITerm D] connect $low
        } else {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
                    $iterm connect $low
                }
            }
        }
        incr index
    }

    $low setDoNotTouch 1

    # Connect supplies here, since global connection skips dont_touch cells
    set power [$block findNet $power_net]
    set ground [$block findNet $ground_net]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getName] {
                VPWR - VPB { $iterm connect $power }
                VGND - VNB { $iterm connect $ground }
            }
        }
    }

    # Place the cells side by side; detailed placement legalizes them
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![is_scan_flop $inst]} {
            $inst setDoNotTouch 1
        }
        incr x [[$inst getMaster] getWidth]
    }
    return [list [expr {$x - $width / 2}] $y]
}

proc saturation_center {} {
    global spare_saturation_cells spare_saturation_ports
    set points {}
    foreach inst [[block] getInsts] {
        foreach pattern $spare_saturation_cells {
            if {[string match $pattern [$inst getName]]} {
                lappend points [inst_center $inst]
                break
            }
        }
    }
    foreach bterm [[block] getBTerms] {
        foreach pattern $spare_saturation_ports {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                foreach iterm [[$bterm getNet] getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT"} {
                        lappend points [inst_center [$iterm getInst]]
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "no saturation stage cells found"
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] [llength $points]]
}

# Spread groups on a grid over the rows, then fill any gap in coverage
proc insert_spares {} {
    global spare_pitch spare_reach spare_reach_margin spare_prefix spare_saturation_groups spare_saturation_type
    global spare_area_share spare_types tie_master
    set block [block]
    set core [$block getCoreArea]
    set segments [row_segments]

    # Tighten the grid below its largest pitch until the groups reach their share of the cell area
    set db [ord::get_db]
    set group_area 0.0
    foreach type [dict keys $spare_types] {
        foreach master_name [concat $tie_master [dict get $spare_types $type]] {
            set master [$db findMaster $master_name]
            set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]] / [dict size $spare_types]}]
        }
    }
    set row_area 0.0
    foreach segment $segments {
        lassign $segment x1 x2
        set row_area [expr {$row_area + [um [expr {$x2 - $x1}]] * 2.72}]
    }
    set share_pitch [expr {sqrt($row_area * $group_area / ($spare_area_share / 100.0 * [std_cell_area]))}]
    set pitch_um [expr {min($spare_pitch, $share_pitch)}]
    set pitch [dbu $pitch_um]
    stage_log [format "spare grid pitch %.1f um, groups of %.1f um2 on average" $pitch_um $group_area]
    set types [dict keys $spare_types]
    set count 0

    # Grid groups, the two types alternating
    global site_bucket
    array unset site_bucket
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
            set place [nearest_row_point $segments $x $y]
            lassign $place px py
            if {abs($px - $x) > $pitch / 2 || abs($py - $y) > $pitch / 2} {
                continue
            }
            add_site {*}[add_spare_group ${spare_prefix}_$count [lindex $types [expr {$count % 2}]] $place]
            incr count
        }
    }

    # Close coverage gaps beside the SRAMs and the keep-out
    set reach [dbu [expr {$spare_reach - $spare_reach_margin}]]
    set points [row_samples $segments 10.0]
    foreach point $points {
        if {[nearest_site_distance {*}$point] > $reach} {
            set place [nearest_row_point $segments {*}$point]
            add_site {*}[add_spare_group ${spare_prefix}_$count [lindex $types [expr {$count % 2}]] $place]
            incr count
        }
    }
    set grid_count $count

    # Extra groups beside the residual saturation stage
    lassign [saturation_center] center_x center_y found
    set offset [dbu 15.0]
    foreach dy {-1 1 0 -2 2} {
        foreach dx {-1 1 -2 2 -3 3} {
            if {$count - $grid_count >= $spare_saturation_groups} {
                break
            }
            set place [nearest_row_point $segments [expr {$center_x + $dx * $offset}] [expr {$center_y + $dy * $offset}]]
            add_spare_group ${spare_prefix}_$count $spare_saturation_type $place
            incr count
        }
    }

    connect_supplies
    set spare_area [std_cell_area ${spare_prefix}_*]
    set logic_area [expr {[std_cell_area] - $spare_area}]
    set worst 0.0
    foreach point $points {
        set worst [expr {max($worst, [nearest_site_distance {*}$point])}]
    }
    set worst [um $worst]
    stage_log [format "spares: %d grid groups, %d beside the saturation stage (%d cells there), %.0f um2, %.2f%% of cell area, farthest row point %.1f um" \
        $grid_count [expr {$count - $grid_count}] $found $spare_area [expr {100.0 * $spare_area / $logic_area}] $worst]
}
