# Global placement stage

source flow/lib/load.tcl
set stage_start [clock seconds]
open_stage $build_dir/2_floorplan.odb

# Place pins next to their logic, within the floorplan's constraints
global_placement -skip_io -skip_nesterov_place
place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer -corner_avoidance $pin_corner_clearance
stage_log "pins placed after [expr {[clock seconds] - $stage_start}] s"

# Place cells
# Timing-driven placement is left out: at 165,000 cells its resize pass ran for over 45 minutes
# without finishing, so buffering and sizing are left to repair_design in the next stage.
global_placement -skip_initial_place -density $place_density
stage_log "global placement done after [expr {[clock seconds] - $stage_start}] s"

connect_supplies
save_stage 3_1_gpl
stage_log "global placement stage took [expr {[clock seconds] - $stage_start}] s"
