# ===========================================================================
# eco_route_round.tcl - one round of an ECO's detailed route, in a session
# of its own
# ===========================================================================
# Reads ROUND_IN, routes again the nets that ROUND_NETS lists (the nets at
# the markers of the round before) while every other net is held
# (eco_route.tcl, route_round), and writes ROUND_OUT with the names of the
# nets at the router's own markers in ROUND_OUT.router, for the check
# (eco_route_check.tcl). Nets without guides take those of ROUND_SOURCE.
# ROUND_VIA_IN_PIN = 1 keeps every new VIA12 cut inside the cells' M1 pins;
# the flow passes 0, since a route with it stood at 8 markers (eco-05).

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

foreach name {ROUND_IN ROUND_OUT ROUND_NETS ROUND_SOURCE ROUND_REPORT ROUND_PASSES ROUND_THREADS ROUND_VIA_IN_PIN} {
  if {![info exists ::env($name)]} {
    error "ECO round: $name is not set"
  }
}

read_db $::env(ROUND_IN)
set_thread_count $::env(ROUND_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
suppress_message ODB 383
if {$::env(ROUND_VIA_IN_PIN)} {
  set ::eco_extra_route_args {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
}

set source_db [odb::dbDatabase_create]
odb::read_db $source_db $::env(ROUND_SOURCE)
prepare_reroute [read_round_nets $::env(ROUND_NETS)] [[$source_db getChip] getBlock]
odb::dbDatabase_destroy $source_db

set router [route_round $::env(ROUND_REPORT)_drc.rpt $::env(ROUND_PASSES) $::env(ROUND_REPORT)_route.log]
global_connect
write_db $::env(ROUND_OUT)
write_round_nets $::env(ROUND_OUT).router $router
