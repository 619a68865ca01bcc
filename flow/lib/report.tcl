# Stage reports

# Write one line of setup and hold figures for each corner
proc report_corner_lines {summary label} {
    global corners
    foreach corner $corners {
        set line [format "%-14s %10.3f %12.2f %10.3f %12.2f %s" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min] $label]
        puts $summary $line
        stage_log "timing $line"
    }
}

# Write setup and hold figures for every corner, and the worst functional setup paths at the slow one
proc report_stage_timing {stage} {
    global build_dir setup_corner hold_corner report_path_count functional_low_ports
    set summary [open $build_dir/reports/${stage}_timing.txt w]
    puts $summary [format "%-14s %10s %12s %10s %12s %s" corner setup_wns setup_tns hold_wns hold_tns constraints]
    report_corner_lines $summary flow

    # Time the functional mode too, where the test inputs are held low
    foreach port $functional_low_ports {
        set_case_analysis 0 [get_ports $port]
    }
    report_corner_lines $summary functional
    close $summary
    report_checks -path_delay max -scenes $setup_corner -group_path_count $report_path_count -sort_by_slack \
        -fields {slew capacitance fanout} -digits 3 > $build_dir/reports/${stage}_setup_paths.rpt
    report_checks -path_delay max -scenes $setup_corner -group_path_count 200 -format end \
        > $build_dir/reports/${stage}_setup_endpoints.rpt
    report_checks -path_delay min -scenes $hold_corner -group_path_count $report_path_count -sort_by_slack \
        -digits 3 > $build_dir/reports/${stage}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${stage}_drv.rpt
    foreach port $functional_low_ports {
        unset_case_analysis [get_ports $port]
    }
}

proc report_stage_area {stage} {
    global build_dir spare_prefix keepout_size keepout_halo
    set block [block]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set keepout_area [expr {pow($keepout_size + 2 * $keepout_halo, 2)}]
    set macro_area 0.0
    foreach inst [macro_insts] {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set cell_area [std_cell_area]
    set spare_area [std_cell_area ${spare_prefix}_*]
    set cells 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"
            && ![string match FILLER_* [$inst getName]]} {
            incr cells
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
    set report [open $build_dir/reports/${stage}_area.txt w]
    puts $report [format "die            %.2f x %.2f um" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
    puts $report [format "cells          %d" $cells]
    puts $report [format "cell area      %.0f um2 (spares %.0f um2)" $cell_area $spare_area]
    puts $report [format "macro area     %.0f um2" $macro_area]
    puts $report [format "utilization    %.1f %%" $utilization]
    close $report
    stage_log [format "area: %d cells, %.0f um2 of cells, utilization %.1f %%" $cells $cell_area $utilization]
}

# Name the unit of a cell from its own name or from the net that it drives
proc unit_of {inst} {
    if {[regexp {^(u_[a-z]+)[./]} [$inst getName] -> unit]} {
        return $unit
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"
            && [regexp {^(u_[a-z]+)[./]} [[$iterm getNet] getName] -> unit]} {
            return $unit
        }
    }
    return other
}

# Draw the placed block: SRAMs, keep-out, pins, and the cells coloured by unit
# klayout renders it, since the OpenROAD image writer needs a display.
proc write_placement_picture {png} {
    global build_dir spare_prefix
    set block [block]
    set boxes [open $build_dir/reports/picture_boxes.txt w]
    set die [$block getDieArea]
    puts $boxes "die [box_um $die]"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            set group macro
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            continue
        } elseif {[string match ${spare_prefix}_* $name]} {
            set group spare
        } else {
            set group [unit_of $inst]
        }
        puts $boxes "$group [box_um [$inst getBBox]]"
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            puts $boxes "keepout [box_um [$blockage getBBox]]"
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            puts $boxes "pin [box_um [$pin getBBox]]"
        }
    }
    close $boxes

    set script {
import sys
import klayout.db as db
import klayout.lay as lay
source, png = sys.argv[1], sys.argv[2]
colours = {"die": 0x202020, "macro": 0x5a6f8c, "keepout": 0xd04040, "pin": 0xffd000,
           "spare": 0xff00ff, "u_basis": 0x4caf50, "u_window": 0x00bcd4, "u_mac": 0xff9800,
           "u_kalman": 0x2196f3, "u_axi": 0x9c27b0, "other": 0xa0a0a0}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pimc")
layers = {}
for number, name in enumerate(colours):
    layers[name] = layout.layer(number + 1, 0, name)
for line in open(source):
    fields = line.split()
    name = fields[0] if fields[0] in colours else "other"
    x1, y1, x2, y2 = (float(value) for value in fields[1:5])
    box = db.DBox(x1, y1, x2, y2)
    if name == "pin":
        box = box.enlarged(4.0, 4.0)
    top.shapes(layers[name]).insert(box)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 1000)
}
    exec $::env(PYTHON_EXE) - $build_dir/reports/picture_boxes.txt $png << $script
    stage_log "wrote $png"
}
