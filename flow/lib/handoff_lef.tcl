# Hand-off abstract

source flow/lib/load.tcl
set lef $build_dir/handoff/$design_name.lef
file mkdir $build_dir/handoff

read_physical_views
read_db $build_dir/6_final.odb

# Find the keep-out obstruction on each blocked layer
set keepout {}
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    set layer_name [[$box getTechLayer] getName]
    if {$layer_name in $keepout_blocked_layers} {
        dict set keepout $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach layer_name $keepout_blocked_layers {
    if {![dict exists $keepout $layer_name]} {
        error "no keep-out obstruction on $layer_name in $build_dir/6_final.odb"
    }
    stage_log "keep-out on $layer_name: [lmap value [dict get $keepout $layer_name] {um $value}]"
}

# Write the abstract with one obstruction over each layer that the block uses
set raw $lef.whole
write_abstract_lef -bloat_occupied_layers $raw

# Open the keep-out in the met1 to met3 obstructions
# The abstract writer covers every used layer whole, which would close the keep-out to the top's routing,
# so each obstruction rectangle is split into the parts south, north, west and east of the block's own
# obstruction, which spans the monitor and its halo.
proc cut_rect {rect hole} {
    lassign $rect x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx2 <= $x1 || $x2 <= $hx1 || $hy2 <= $y1 || $y2 <= $hy1} {
        return [list $rect]
    }
    set pieces {}
    if {$y1 < $hy1} {
        lappend pieces [list $x1 $y1 $x2 $hy1]
    }
    if {$hy2 < $y2} {
        lappend pieces [list $x1 $hy2 $x2 $y2]
    }
    set low [expr {max($y1, $hy1)}]
    set high [expr {min($y2, $hy2)}]
    if {$x1 < $hx1} {
        lappend pieces [list $x1 $low $hx1 $high]
    }
    if {$hx2 < $x2} {
        lappend pieces [list $hx2 $low $x2 $high]
    }
    return $pieces
}

set dbu_per_micron [[block] getDbUnitsPerMicron]
set input [open $raw r]
set output [open $lef w]
set in_obs 0
set layer_name ""
set cuts 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    } elseif {$in_obs && [dict exists $keepout $layer_name] && [regexp {^(\s*)RECT\s+(.*);} $line -> indent numbers]} {
        set rect [lmap value $numbers {expr {round($value * $dbu_per_micron)}}]
        set pieces [cut_rect $rect [dict get $keepout $layer_name]]
        if {[llength $pieces] != 1 || [lindex $pieces 0] ne $rect} {
            incr cuts
        }
        foreach piece $pieces {
            puts $output "${indent}RECT [join [lmap value $piece {format %.3f [expr {double($value) / $dbu_per_micron}]}]] ;"
        }
        continue
    } elseif {$in_obs && [dict exists $keepout $layer_name] && [regexp {^\s*POLYGON} $line]} {
        error "polygon obstruction on $layer_name in $raw, which the keep-out cut does not handle"
    }
    puts $output $line
}
close $input
close $output
file delete $raw
if {$cuts != [dict size $keepout]} {
    error "cut the keep-out from $cuts obstructions, expected one on each of $keepout_blocked_layers"
}
stage_log "wrote $lef with the keep-out open on $keepout_blocked_layers"
