# Floorplan stage

source flow/lib/load.tcl
source flow/lib/scan.tcl
set stage_start [clock seconds]

# Place one SRAM flush with a core edge
# Its top edge goes to the nearest height, inward from the edge, that lies
# sram_top_offset above a multiple of sram_top_pitch; SRAMs at other heights
# overflowed in global routing.
proc place_sram {inst x edge orientation} {
    global sram_top_pitch sram_top_offset
    set core [[block] getCoreArea]
    set height [um [[$inst getMaster] getHeight]]
    if {$edge eq "north"} {
        set top [um [$core yMax]]
        set top [expr {floor(($top - $sram_top_offset) / $sram_top_pitch) * $sram_top_pitch + $sram_top_offset}]
    } else {
        set top [expr {[um [$core yMin]] + $height}]
        set top [expr {ceil(($top - $sram_top_offset) / $sram_top_pitch) * $sram_top_pitch + $sram_top_offset}]
    }
    set y [expr {round(($top - $height) * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    stage_log [format "placed %s at (%.3f, %.3f) %s, top edge %.3f" [$inst getName] $x $y $orientation [expr {$y + $height}]]
}

# Remove row segments under a list of boxes, and every segment shorter than the tap rule allows
proc cut_rows_under {boxes} {
    global min_row_width
    set block [block]
    set min_width [dbu $min_row_width]
    set removed 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set site [$row getSite]
        set site_width [$site getWidth]
        set segments [list [list [$row_box xMin] [$row_box xMax]]]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$y1 >= [$row_box yMax] || $y2 <= [$row_box yMin]} {
                continue
            }
            set kept {}
            foreach segment $segments {
                lassign $segment a b
                if {$x2 <= $a || $x1 >= $b} {
                    lappend kept $segment
                    continue
                }
                if {$x1 > $a} { lappend kept [list $a $x1] }
                if {$x2 < $b} { lappend kept [list $x2 $b] }
            }
            set segments $kept
        }
        if {[llength $segments] == 1 && [lindex $segments 0] eq [list [$row_box xMin] [$row_box xMax]]} {
            continue
        }
        set name [$row getName]
        set origin_x [$row_box xMin]
        set origin_y [$row_box yMin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set index 0
        foreach segment $segments {
            lassign $segment a b
            set first [expr {int(ceil(double($a - $origin_x) / $site_width))}]
            set last [expr {int(floor(double($b - $origin_x) / $site_width))}]
            set sites [expr {$last - $first}]
            if {$sites * $site_width < $min_width} {
                incr removed
                continue
            }
            odb::dbRow_create $block ${name}_$index $site [expr {$origin_x + $first * $site_width}] $origin_y \
                $orient HORIZONTAL $sites $site_width
            incr index
        }
    }
    stage_log "rows cut, $removed short segments dropped"
}

# Read the netlist
read_physical_views
read_timing_views
read_verilog $netlist_file
link_design $design_name
set_dont_use $dont_use_cells
set block [block]

# Size the outline from the synthesized cell area
# Utilization counts standard cells and macros over the core less the keep-out and its halo.
set cell_area [std_cell_area]
set macro_area 0.0
foreach inst [macro_insts] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set keepout_area [expr {pow($keepout_size + 2 * $keepout_halo, 2)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization + $keepout_area}]
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
stage_log [format "synthesized cell area %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

# Solve (1.4 H - 2 m)(H - 2 m) = core area for the die height
set m $core_margin
set a $aspect_ratio
set b [expr {-2 * $m * ($a + 1)}]
set c [expr {4 * $m * $m - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# Snap the core to the site and row grid
set site_width 0.46
set row_height 2.72
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set sites [expr {round(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width)}]
set rows [expr {round(($die_height - 2 * $core_margin) / $row_height)}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_x1 [expr {round(($core_x1 + $core_margin) * 200) / 200.0}]
set die_y1 [expr {round(($core_y1 + $core_margin) * 200) / 200.0}]

# Keep the outline of the RTL freeze once it is set
if {[info exists frozen_outline]} {
    stage_log [format "the netlist alone would give a die of %.2f x %.2f um" $die_x1 $die_y1]
    lassign $frozen_outline die_x1 die_y1 core_x0 core_y0 core_x1 core_y1
}

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $platform_dir/make_tracks.tcl
stage_log [format "die %.2f x %.2f um, core (%.2f %.2f) to (%.2f %.2f)" $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1]

# Place macros, keep-out, channels and pins
source flow/$block_name/floorplan.tcl

# Cut rows under macros and their halos, out to any core edge closer than a tap row
set core [$block getCoreArea]
set halo [dbu $macro_halo]
set reach [dbu $min_row_width]
set boxes {}
foreach inst [macro_insts] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    if {$x1 - [$core xMin] < $reach} { set x1 [$core xMin] }
    if {$y1 - [$core yMin] < $reach} { set y1 [$core yMin] }
    if {[$core xMax] - $x2 < $reach} { set x2 [$core xMax] }
    if {[$core yMax] - $y2 < $reach} { set y2 [$core yMax] }
    lappend boxes [list $x1 $y1 $x2 $y2]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
cut_rows_under $boxes

# Insert taps
tapcell -distance 14 -tapcell_master $tap_master

# Swap every flip-flop for its scan twin
scan_replace

# Build the power grid
source flow/lib/pdn.tcl

# Record the stage
set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area
save_stage 2_floorplan
stage_log "floorplan took [expr {[clock seconds] - $stage_start}] s"
