# Respin A1 dry run on the A0 database

source flow/lib/load.tcl
set odb_file [expr {[info exists ::env(DRY_ODB)] ? $::env(DRY_ODB) : "$build_dir/6_final.odb"}]
set reach 100.0

# Gates that each change needs, by spare cell
# Change (a) masks the commit of each branch with its gain-step flag: one a21oi on each branch's commit_ok.
# Change (b) sets bit 0 of each residual output when the register holds 0x8000:
# four nor4 find bits 1 to 14 low (the spare inputs left tied low), one and4 joins them,
# and an a21oi and an inv form the new bit 0 from bit 15 and the old bit 0.
set change_a {sky130_fd_sc_hd__a21oi_1 2}
set change_b {sky130_fd_sc_hd__nor4_1 16 sky130_fd_sc_hd__and4_1 4 sky130_fd_sc_hd__a21oi_1 4 sky130_fd_sc_hd__inv_1 4}
set change_b_chain {sky130_fd_sc_hd__nor4_1 sky130_fd_sc_hd__and4_1 sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__inv_1}

read_physical_views
read_timing_views
read_db $odb_file
set_dont_use $dont_use_cells

# Propagate the clocks only once a tree drives them; before it the port nets reach every register.
# With a tree, the constraints count the port budgets from its mean arrival.
set tree_built [expr {[llength [[[[block] findBTerm clk] getNet] getITerms]] < 10}]
set ::clock_tree_built $tree_built
read_constraints
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
puts "dry run: $odb_file"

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

# Count the spare gates of each kind within reach of a point
proc spares_near {point} {
    global spare_prefix reach
    lassign $point x y
    set found {}
    foreach inst [[block] getInsts] {
        if {![string match ${spare_prefix}_* [$inst getName]]} {
            continue
        }
        lassign [inst_center $inst] inst_x inst_y
        if {abs([um [expr {$inst_x - $x}]]) + abs([um [expr {$inst_y - $y}]]) <= $reach} {
            dict incr found [[$inst getMaster] getName]
        }
    }
    return $found
}

proc judge {label point needs} {
    set found [spares_near $point]
    set short 0
    foreach {master count} $needs {
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        puts [format "dry run: %s %-26s need %2d, within reach %3d" $label $master $count $have]
        if {$have < $count} {
            incr short
        }
    }
    return $short
}

# Change (a): the commit decision of the engine and the gain-step flags that reach it
set sites_a {}
foreach inst [[block] getInsts] {
    if {[regexp {^u_kalman\.(committed|matched)\$|^u_mac\.gain_step\[} [string map {\\ {}} [$inst getName]]]} {
        lappend sites_a $inst
    }
}
if {[llength $sites_a] == 0} {
    error "no commit or gain-step register found for change (a)"
}
set point_a [centre_of $sites_a]
puts [format "dry run: change (a) site at (%.1f, %.1f) um from %d registers" [um [lindex $point_a 0]] [um [lindex $point_a 1]] [llength $sites_a]]
set short_a [judge "(a)" $point_a $change_a]

# Change (b): the registers that drive the residual outputs
# The search steps back through the port buffers, which stand at the pins, away from the saturation stage.
set sites_b {}
foreach bterm [[block] getBTerms] {
    if {![string match res_\[iq\]* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match *__buf_* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver ne ""} {
        lappend sites_b $driver
    }
}
if {[llength $sites_b] == 0} {
    error "no residual output register found for change (b)"
}
set point_b [centre_of $sites_b]
puts [format "dry run: change (b) site at (%.1f, %.1f) um from %d drivers" [um [lindex $point_b 0]] [um [lindex $point_b 1]] [llength $sites_b]]
set short_b [judge "(b)" $point_b $change_b]

# Estimate the residual path with the added gates
# Each added gate is timed at the slow corner from its first input, on a working instance of its kind where
# the logic has one, else on an idle spare, whose unloaded output makes the figure low. Each gate's wire
# to and from its group, which lies within the reach above, adds 0.1 ns.
foreach port $functional_low_ports {
    set_case_analysis 0 [get_ports $port]
}
estimate_parasitics -placement
set slack [sta::worst_slack -scene $setup_corner -max]
set output_slack 1e9
foreach bterm [[block] getBTerms] {
    if {[string match res_\[iq\]* [$bterm getName]]} {
        set path [lindex [find_timing_paths -to [get_ports [$bterm getName]] -path_delay max -corner $setup_corner] 0]
        set output_slack [expr {min($output_slack, [get_property $path slack])}]
    }
}
set added 0.0
foreach master $change_b_chain {
    set gate ""
    set idle ""
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        if {![string match ${spare_prefix}_* [$inst getName]]} {
            set gate $inst
            break
        }
        set idle $inst
    }
    set kind "working"
    if {$gate eq ""} {
        set gate $idle
        set kind "idle spare"
    }
    set first_input [lindex [lsort [lmap term [[$gate getMaster] getMTerms] {
        expr {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" ? [$term getName] : [continue]}
    }]] 0]
    set report_file $build_dir/a1_dry_run_dcalc.txt
    report_dcalc -from [get_pins [$gate getName]/$first_input] -corner $setup_corner -digits 3 > $report_file
    set channel [open $report_file]
    set worst 0.0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*Delay\s*=\s*([0-9.]+)} $line -> delay]} {
            set worst [expr {max($worst, $delay)}]
        }
    }
    close $channel
    if {$worst == 0.0} {
        error "no delay found for $master in $report_file"
    }
    set added [expr {$added + $worst + 0.1}]
    puts [format "dry run: (b) %-26s %.3f ns on a %s instance, and 0.1 ns of wire" $master $worst $kind]
}
puts [format "dry run: residual output slack %.3f ns now, about %.3f ns with change (b) (%.3f ns added)" \
    $output_slack [expr {$output_slack - $added}] $added]
puts [format "dry run: worst functional setup slack of the block %.3f ns" $slack]

if {$short_a || $short_b || $output_slack - $added < 0} {
    puts "dry run: FAIL"
    exit 1
}
puts "dry run: PASS"
