# ===========================================================================
# route_eco_detail.tcl - detailed route of the repaired nets
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $pnr_dir/5_3_eco_repair.odb
set_thread_count $route_threads

set_routing_layers -signal $signal_layers -clock $clock_layers
# A DRT-1231 stop on an untouched net reroutes that net too (eco_route.tcl)
route_changed_nets $report_dir/5_3_eco_drc.rpt 30 $report_dir/5_3_eco_route.log
global_connect
write_db $pnr_dir/5_3_eco.odb
