# Simulation netlist and scan chains

source flow/lib/load.tcl
source flow/lib/scan.tcl

proc progress {message} {
    puts "sim_netlist: $message"
}

# Input pin, output pin, inversion and latch count of a cell that passes scan data through
proc pass_through {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master]} {
        return {A X 0 0}
    }
    if {[regexp {__(inv|clkinv)[a-z0-9]*_[0-9]+$} $master]} {
        return {A Y 1 0}
    }
    if {[regexp {__dlx[tb][np]_[0-9]+$} $master]} {
        return {D Q 0 1}
    }
    return {}
}

# Scan flops (on SCD) and scan_out ports that a net reaches through buffers, inverters and lock-up latches
proc scan_loads {net inverted latches} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
            lappend found [list $inst $inverted $latches]
            continue
        }
        set pass [pass_through $inst]
        if {$pass eq "" || [lindex $pass 0] ne $pin} {
            continue
        }
        lassign $pass input output flips latch
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
            lappend found {*}[scan_loads $next [expr {$inverted ^ $flips}] [expr {$latches + $latch}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
            lappend found [list $bterm $inverted $latches]
        }
    }
    return $found
}

set sim_dir $::env(SIM_DIR)
file mkdir $sim_dir
read_physical_views
read_db $::env(SIM_ODB)
progress "read $::env(SIM_ODB)"
set block [block]

# Walk every chain from its scan_in port to its scan_out port
set walk_chains [expr {[info exists ::env(SIM_CHAINS)] ? $::env(SIM_CHAINS) : 1}]
set chain_count [expr {$walk_chains ? $scan_chain_count : 0}]
set faults {}
array set chain_members {}
array set chain_of {}
set chains [open $sim_dir/chains.txt w]
set members_file [open $sim_dir/chain_flops.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
    set chain_members($k) {}
    set in_port [$block findBTerm "$scan_in_port\[$k\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend faults "chain $k has no $scan_in_port port net"
        continue
    }
    set net [$in_port getNet]
    set inverted 0
    set latches 0
    set end ""
    while 1 {
        set found [scan_loads $net 0 0]
        if {[llength $found] != 1} {
            lappend faults "chain $k reaches [llength $found] scan elements after [llength $chain_members($k)] flops"
            break
        }
        lassign [lindex $found 0] element flips latch
        set inverted [expr {$inverted ^ $flips}]
        incr latches $latch
        if {[string match *dbBTerm* $element]} {
            set end [$element getName]
            break
        }
        if {[info exists chain_of([$element getName])]} {
            lappend faults "chain $k meets [$element getName] of chain $chain_of([$element getName])"
            break
        }
        set chain_of([$element getName]) $k
        lappend chain_members($k) $element
        puts $members_file "$k [llength $chain_members($k)] [$element getName]"
        set net [[$element findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $k stops at [$element getName], whose Q is open"
            break
        }
    }
    if {$end ne "" && $end ne "$scan_out_port\[$k\]"} {
        lappend faults "chain $k ends at $end"
    }
    set length [llength $chain_members($k)]
    puts $chains "$k $length $inverted $latches"
    progress "chain $k: $length flops, [expr {$inverted ? "inverted" : "not inverted"}], $latches lock-up latches, ends at $end"
}
close $chains
close $members_file

# Count scan flops left off the chains
if {$walk_chains} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            incr scan_flops
        }
    }
    set chained [array size chain_of]
    progress "$chained of $scan_flops scan flops on the chains"
    if {$chained != $scan_flops} {
        lappend faults "[expr {$scan_flops - $chained}] scan flops outside the chains"
    }
}
foreach fault $faults {
    puts "sim_netlist: FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}

# Apply a test edit to the netlist, after the chains are read
if {[info exists ::env(SIM_EDIT)] && $::env(SIM_EDIT) ne ""} {
    progress "applying $::env(SIM_EDIT)"
    source $::env(SIM_EDIT)
}

# Rename nets that share an instance's name, which Verilog does not allow
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name ${name}_net
        while {[$block findNet $new_name] ne "NULL"} {
            append new_name _
        }
        $net rename $new_name
        incr renamed
    }
}
progress "renamed $renamed nets that share an instance's name"

# Leave out cells without signal pins (taps, decaps, fill)
set physical {}
array set seen {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists seen([$master getName])]} {
        continue
    }
    set seen([$master getName]) 1
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical [$master getName]
    }
}
progress "leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $sim_dir/pimc.v
progress "wrote $sim_dir/pimc.v"
