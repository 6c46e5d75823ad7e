# ===========================================================================
# route_eco_detail.tcl - detailed route of the repaired nets
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $pnr_dir/5_3_eco_repair.odb
set_thread_count $route_threads

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $report_dir/5_3_eco_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1
global_connect
write_db $pnr_dir/5_3_eco.odb
