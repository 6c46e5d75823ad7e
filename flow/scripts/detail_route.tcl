# ===========================================================================
# detail_route.tcl - detailed routing
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $pnr_dir/5_1_grt.odb
set_thread_count $route_threads

# The layer range comes from set_routing_layers. This release stops with
# DRT-0509 when detailed_route is given the layers itself.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -droute_end_iter 30 \
  -save_guide_updates \
  -verbose 1
write_db $pnr_dir/5_2_route.odb
