# Landing checks on the globally placed database

source flow/lib/load.tcl
set failures 0

proc check {name passed detail} {
    global failures
    if {$passed} {
        stage_log "PASS $name: $detail"
    } else {
        stage_log "FAIL $name: $detail"
        incr failures
    }
}

read_physical_views
read_timing_views
read_db $build_dir/3_2_dft.odb
set_dont_use $dont_use_cells
set block [block]

# Read the constraints; every object that they name must exist
tee -quiet -variable sdc_log {read_constraints}
set misses [regexp -all -inline -line {^.*(not found|no valid objects).*$} $sdc_log]
set misses [lmap {line reason} $misses {set line}]
check constraints [expr {[llength $misses] == 0}] "[llength $misses] unmatched objects [lrange $misses 0 4]"

# Constrain every endpoint
source flow/lib/ci_endpoints.tcl

# Hold every macro fixed inside the core, on the grid, clear of the others and of blockages
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [macro_insts]
foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {![$blockage isSoft] && [boxes_overlap $box $blocked]} {
            lappend problems "overlaps a placement blockage"
        }
    }
    check "macro [$inst getName]" [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems ", "] : "legal at [box_um $box] [$inst getOrient]"}]
}

# Connect every supply pin, and each supply net to its grid
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[is_supply $iterm] && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
check "supply pins" [expr {$open_pins == 0}] "$open_pins unconnected supply pins"
# Cells after global placement sit off their rails, so legalize them in this session first
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
detailed_placement
foreach net_name [list $power_net $ground_net] {
    set connected 0
    catch {set connected [tee -quiet -variable grid_log "check_power_grid -net $net_name"]} message
    check "grid $net_name" [expr {$connected == 1}] [string trim [lindex [split $grid_log \n] 0]]
}

if {$failures} {
    error "$failures landing checks failed"
}
stage_log "all landing checks passed"
