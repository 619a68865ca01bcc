# Hand-off timing view of one corner

source flow/lib/load.tcl
set corner $::env(HANDOFF_CORNER)
set ::clock_tree_built 1

# Load one corner alone, so that each view holds only its own delays
read_physical_views
define_corners $corner
read_liberty -corner $corner $liberty_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [macro_view_files lib] {
    read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb
set_dont_use $dont_use_cells
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# Write the block's Liberty model
file mkdir $build_dir/handoff
write_timing_model -library_name ${design_name}_$corner $build_dir/handoff/${design_name}_$corner.lib
stage_log "wrote $build_dir/handoff/${design_name}_$corner.lib"
