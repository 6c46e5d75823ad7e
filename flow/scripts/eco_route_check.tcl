# ===========================================================================
# eco_route_check.tcl - the router's checker on an ECO round, in a session
# of its own
# ===========================================================================
# Reads CHECK_DB, the database that a round wrote, and CHECK_REFERENCE, the
# one that it started from. Every net whose wires differ between the two
# was routed by the round; drt::check_drc reads the boxes around their
# wires (1 um around each, overlapping boxes merged), with every net a
# normal net. The nets named by its markers between two or more nets, one
# of them routed by the round (eco_route.tcl, check_markers), and
# those at the round's own router markers (CHECK_DB.router), are written
# to CHECK_DB.nets, for the next round to route again. A session of its
# own, since the router's checker in the route's session sees the held
# nets as they were during the route (eco_route.tcl, section Rounds).

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

foreach name {CHECK_DB CHECK_REFERENCE CHECK_REPORT CHECK_THREADS} {
  if {![info exists ::env($name)]} {
    error "ECO check: $name is not set"
  }
}
read_db $::env(CHECK_DB)
set_thread_count $::env(CHECK_THREADS)
suppress_message ODB 383

set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(CHECK_REFERENCE)
set routed [changed_wires [[$reference_db getChip] getBlock]]
odb::dbDatabase_destroy $reference_db
if {[llength $routed] == 0} {
  error "ECO check: no net's wires differ from $::env(CHECK_REFERENCE)"
}

# The checker reads every guide of the design too, which took a session
# past the machine's 48 GB (45 GB when it was stopped); the check needs
# none, and this session writes no database
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}

set boxes [net_wire_boxes $routed 1.0]
set checked [check_markers $boxes $::env(CHECK_REPORT) $routed]
set router [read_round_nets $::env(CHECK_DB).router]
# Nets with a wire within eco_marker_margin of a marker go too, so that
# the router sees the marker's neighbourhood as nets that it routes and
# checks both ways, not as held wiring (route_eco_settings.tcl)
source $flow_dir/route_eco_settings.tcl
set near [nets_near_markers $checked $eco_marker_margin]
set next [lsort -unique [concat $router [marker_nets $checked] $near]]
puts "ECO check: [llength $routed] nets routed, [llength $boxes] boxes, [llength $checked] markers between nets,\
  [llength $router] nets at router markers, [llength $near] nets within $eco_marker_margin um of a marker,\
  [llength $next] nets to route again"
foreach marker $checked {
  puts "ECO check marker: $marker"
}
write_round_nets $::env(CHECK_DB).nets $next
