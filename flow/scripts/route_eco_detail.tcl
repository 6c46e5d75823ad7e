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

if {$eco_full_route} {
  # Every net loses its wires, and the router routes the whole design with
  # every rule checked both ways, as the detailed route stage does. The
  # database is the stage's result, and no round follows.
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO full route: wires of $destroyed nets removed"

  # The guides that the first detailed route saved can leave a net's pins
  # unconnected for a second route (DRT-0218 on clknet_leaf_119_clk_core in
  # release-07), so every net takes new guides from a global route with the
  # adjustments of the global route stage.
  foreach {layer adjustment} {M2 0.25 M3 0.20 M4 0.15 M5 0.15 M6 0.10 M7 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 20 -allow_congestion \
    -congestion_report_file $report_dir/5_3_eco_congestion.rpt
  set_thread_count $route_threads
  set blockages [add_cell_cut_blockages]
  set via_args {}
  if {$eco_via_in_pin} {
    set via_args {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
  }
  puts "ECO full route: via in pin [expr {$eco_via_in_pin ? {on M1} : {off}}]"
  detailed_route \
    -output_drc $report_dir/5_3_eco_drc.rpt \
    -droute_end_iter 30 \
    -save_guide_updates \
    -verbose 1 \
    {*}$via_args
  remove_cell_cut_blockages $blockages
  set markers [drc_report_markers $report_dir/5_3_eco_drc.rpt]
  if {[llength $markers] > 0} {
    error "ECO full route: [llength $markers] router markers left"
  }
  global_connect
  write_db $pnr_dir/5_3_eco.odb
} else {
  # The changed nets' route, the first round; its check and the rounds for
  # the nets at the markers run in sessions of their own (eco_rounds.sh,
  # eco_route_check.tcl, eco_route_round.tcl), and write 5_3_eco.odb
  set router [route_round $report_dir/5_3_eco_drc.rpt $eco_route_passes $report_dir/5_3_eco_route.log \
    $release_boxes]
  global_connect
  write_db $pnr_dir/5_3_eco_round0.odb
  write_round_nets $pnr_dir/5_3_eco_round0.odb.router $router
}
