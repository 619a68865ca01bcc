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

save_stage 3_2_dft
stage_log "spare and scan stage took [expr {[clock seconds] - $stage_start}] s"
