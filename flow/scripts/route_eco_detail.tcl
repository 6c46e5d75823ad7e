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

# Cells that the repair added, resized or moved, against the detailed
# route: a held net whose M2 runs over one of them can block its pins, as
# at the five M2 shorts between hold buffers and held nets of run eco-04.
# Such nets lose their wires and are routed with the changed nets, with
# their own guides (eco_route.tcl, hold_routed_nets).
set route_db [odb::dbDatabase_create]
odb::read_db $route_db $pnr_dir/5_2_route.odb
set route_block [[$route_db getChip] getBlock]
set release_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  set old [$route_block findInst [$inst getName]]
  if {$old ne "NULL" && [[$old getMaster] getName] eq [[$inst getMaster] getName]
      && [$old getLocation] eq [$inst getLocation]} {
    continue
  }
  set box [$inst getBBox]
  lappend release_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ECO cells added, resized or moved by the repair: [llength $release_boxes]"
odb::dbDatabase_destroy $route_db

# The changed nets' route and its check, the first round; the nets at
# its markers are routed again in rounds of their own sessions
# (eco_rounds.sh, eco_route_round.tcl), which write 5_3_eco.odb
lassign [route_round $report_dir/5_3_eco_drc.rpt $eco_route_passes $report_dir/5_3_eco_route.log \
  $release_boxes] count next
puts "ECO round markers: $count, nets at them: [llength $next]"
global_connect
write_db $pnr_dir/5_3_eco_round0.odb
write_round_nets $pnr_dir/5_3_eco_round0.odb.nets $next
