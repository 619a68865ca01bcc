# Finishing stage

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/$block_name/route.tcl
set stage_start [clock seconds]
set ::clock_tree_built 1
open_stage $build_dir/5_5_landing.odb
set_propagated_clock [all_clocks]

# Fill the rows with decap and filler cells
filler_placement $fill_masters
connect_supplies
check_placement -verbose

# Write the database, the DEF that the stream reads and the netlist that the spare count reads
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
stage_log "views written after [expr {[clock seconds] - $stage_start}] s"

# Report timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing 6_final
report_stage_area 6_final
write_placement_picture $build_dir/reports/6_final.png
stage_log "finishing stage took [expr {[clock seconds] - $stage_start}] s"
