# ===========================================================================
# route_eco_detail.tcl - detailed route of the repaired nets
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]
source $flow_dir/route_eco_settings.tcl
source [file join [file dirname [info script]] eco_route.tcl]

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $pnr_dir/5_3_eco_repair.odb
set_thread_count $eco_route_threads

set_routing_layers -signal $signal_layers -clock $clock_layers
# The changed nets first, then the nets at any marker left, for up to
# eco_drc_rounds rounds (eco_route.tcl); markers left stop the stage
route_until_clean $report_dir/5_3_eco_drc.rpt $eco_route_passes $report_dir/5_3_eco_route.log \
  $eco_drc_rounds $eco_release_margin $pnr_dir/5_3_eco_repair.odb
global_connect
write_db $pnr_dir/5_3_eco.odb
