# PIM canceller floorplan

set block [block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Window banks west, control edges face to face across one channel
# A bank is named u_bank0 or g_bank[0].u_bank, as the window is written with or without a generate loop.
set bank0 [find_macro {u_window\W.*bank\W*0\W}]
set bank1 [find_macro {u_window\W.*bank\W*1\W}]
set bank2 [find_macro {u_window\W.*bank\W*2\W}]
set bank3 [find_macro {u_window\W.*bank\W*3\W}]
set bank_width [um [[$bank0 getMaster] getWidth]]
set second_column [expr {$core_west + $bank_width + $sram_channel}]
place_sram $bank0 $core_west north MY
place_sram $bank1 $second_column north R0
place_sram $bank2 $core_west south R180
place_sram $bank3 $second_column south MX

# Factor banks in the east corners
set factor_a [find_macro {u_kalman\W.*u_factor_a\W}]
set factor_b [find_macro {u_kalman\W.*u_factor_b\W}]
set factor_column [expr {$core_east - [um [[$factor_a getMaster] getWidth]]}]
place_sram $factor_a $factor_column north R0
place_sram $factor_b $factor_column south MX
foreach inst [macro_insts] {
    $inst setPlacementStatus FIRM
}

# Keep the channels between the window banks clear of logic
foreach {west east} [list $bank0 $bank1 $bank2 $bank3] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set region [list [um [$west_box xMax]] [um [$west_box yMin]] [um [$east_box xMin]] [um [$west_box yMax]]]
    create_blockage -region $region -soft
    stage_log "soft blockage over channel $region"
}

# Reserve the process monitor keep-out
set keepout_x [expr {[lindex $keepout_center 0] * $die_width}]
set keepout_y [expr {[lindex $keepout_center 1] * $die_height}]
set half [expr {$keepout_size / 2.0}]
set outer [expr {$half + $keepout_halo}]
create_blockage -region [list [expr {$keepout_x - $outer}] [expr {$keepout_y - $outer}] \
    [expr {$keepout_x + $outer}] [expr {$keepout_y + $outer}]]
foreach layer_name $keepout_blocked_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [dbu [expr {$keepout_x - $outer}]] [dbu [expr {$keepout_y - $outer}]] \
        [dbu [expr {$keepout_x + $outer}]] [dbu [expr {$keepout_y + $outer}]]
}
stage_log [format "keep-out centred at (%.2f, %.2f)" $keepout_x $keepout_y]

# Constrain pins by interface, on the edge spans that face the logic
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary $names]
}

set clearance $pin_corner_clearance

# Transmit samples on the west edge, between the window rows
set low [expr {[um [[$bank2 getBBox] yMax]] + $clearance}]
set high [expr {[um [[$bank0 getBBox] yMin]] - $clearance}]
set_io_pin_constraint -pin_names [port_names {tx_*}] -region left:$low-$high

# Receive samples and residuals on the south edge, between bank 3 and factor bank B
set low [expr {[um [[$bank3 getBBox] xMax]] + $clearance}]
set high [expr {[um [[$factor_b getBBox] xMin]] - $clearance}]
set_io_pin_constraint -pin_names [port_names {rx_* res_*}] -region bottom:$low-$high

# Clocks and resets first on the north edge, then the AXI4-Lite slave up to factor bank A
set low [expr {[um [[$bank1 getBBox] xMax]] + $clearance}]
set split [expr {$low + $clock_pin_span}]
set high [expr {[um [[$factor_a getBBox] xMin]] - $clearance}]
set_io_pin_constraint -pin_names [port_names {clk axi_clk rst_n axi_rst_n}] -region top:$low-$split
set_io_pin_constraint -pin_names [port_names {s_axi_*}] -region top:$split-$high

# Test pins on the east edge, chain ports in pairs from the south
set test_pins {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
    lappend test_pins "$scan_in_port\[$k\]" "$scan_out_port\[$k\]"
}
lappend test_pins scan_en test_mode
set low [expr {[um [[$factor_b getBBox] yMax]] + $clearance}]
set high [expr {[um [[$factor_a getBBox] yMin]] - $clearance}]
set_io_pin_constraint -pin_names $test_pins -region right:$low-$high
set_io_pin_constraint -pin_names $test_pins -group -order

place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer -corner_avoidance $pin_corner_clearance
