# Endpoint item on a small case

source flow/lib/load.tcl
set case_dir tests/cases/ci_check_bad/$::env(CI_CASE)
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

# Load the case on the slow corner's cells
read_lef $tech_lef
read_lef $cell_lef
read_liberty $liberty_dir/sky130_fd_sc_hd__$setup_corner.lib
read_verilog $case_dir/netlist.v
link_design ci_case
read_sdc $case_dir/constraints.sdc
stage_log "case $case_dir"

source flow/lib/ci_endpoints.tcl

if {$failures} {
    error "$failures landing checks failed"
}
stage_log "all landing checks passed"
