# ===========================================================================
# eco_route.tcl - detailed route of an ECO's changed nets
# ===========================================================================

# On a routed database the router can stop with DRT-1231 (a pin without
# access point) on a net that the ECO did not touch. That net then loses its
# wires too, and the route starts again, at most three times.
proc route_changed_nets {drc_report end_iter log_file} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set ::eco_route_args [list -output_drc $drc_report -droute_end_iter $end_iter -verbose 1]
    if {![catch {tee -file $log_file eco_route_once} message]} {
      return
    }
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error $message
    }
    # The database keeps the escapes that the message prints
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$message: no instance for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "$message: no routed net at $pin_name"
    }
    puts "Route attempt $attempt stopped at $pin_name; net [$net getName] is routed again"
    odb::dbWire_destroy [$net getWire]
  }
}

proc eco_route_once {} {
  detailed_route {*}$::eco_route_args
}
