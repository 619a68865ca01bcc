# Hand-off timing view of one corner

source flow/lib/load.tcl
set corner $::env(HANDOFF_CORNER)
set spef $build_dir/handoff/${design_name}_$corner.spef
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

# Leave out the constraints' driving cells
# The functional constraints drive every input through a buf_2. Written into the model, that cell's delay
# would stand in each arc from clk and from every input,
# and the chip's own drivers, timed at the top, would count again on top of it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# Read the corner's parasitics before and after the flow constraints
# The port budgets take their reference registers from the extracted clock trees, and a load that the
# constraints set after the first reading is timed only when the parasitics are read again. The layer RC
# of read_constraints is left out: the extraction replaces it, and it names corners not loaded here.
read_spef $spef
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef

# Write the block's Liberty model
write_timing_model -library_name ${design_name}_$corner $build_dir/handoff/${design_name}_$corner.lib
stage_log "wrote $build_dir/handoff/${design_name}_$corner.lib"
