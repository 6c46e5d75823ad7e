# ===========================================================================
# detail_route.tcl - detailed routing
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $pnr_dir/5_1_grt.odb
set_thread_count $route_threads

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1
write_db $pnr_dir/5_2_route.odb
