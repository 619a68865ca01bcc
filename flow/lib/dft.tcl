# Spare and scan stage

source flow/lib/load.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
set stage_start [clock seconds]
open_stage $build_dir/3_1_gpl.odb

# Add spares, then stitch every scan flop, spares included, into chains
insert_spares
scan_stitch
connect_supplies

# Legalize, because global placement leaves some cells under the keep-out
# A conb_1 abutting some cells breaks npc.2, so it gets a site of padding on both sides.
set_placement_padding -masters $tie_master -left $conb_padding -right $conb_padding
detailed_placement
check_placement
stage_log "legalized after [expr {[clock seconds] - $stage_start}] s"

save_stage 3_2_dft
stage_log "spare and scan stage took [expr {[clock seconds] - $stage_start}] s"
