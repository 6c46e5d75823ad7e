# ===========================================================================
# eco_route_incr.tcl - incremental detailed route of a respin step
# ===========================================================================
# Reads the database that the step's own session wrote in the incremental
# mode of flow/respin_settings.tcl (6_access.odb: the rewired design, the
# touched nets without wires and with guides of the incremental global
# route, every other net with its wires, and the pin access points found
# with the wires detached). The router routes the nets without wires in
# its first three passes and then repairs the markers wherever they are,
# rerouting any net at one, with every rule checked both ways. A marker
# left, or a net left without wires, stops the step. The step's database,
# views and slack report follow, with the worst paths through each touched
# net (6_access.touched).

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] m1_hold.tcl]
source $flow_dir/respin_settings.tcl

foreach name {ECO_DIR ECO_CHANGE} {
  if {![info exists ::env($name)]} {
    error "ECO incremental route: $name is not set"
  }
}
set eco_dir $::env(ECO_DIR)
set eco_name eco_$::env(ECO_CHANGE)
set report_dir $eco_dir/reports
read_db $eco_dir/6_access.odb
suppress_message ODB 383
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins that stopped an earlier attempt on DRT-1231 (eco_route_incr.sh):
# the router takes the pins of a net with wires from the wires that reach
# them, and stops when none of the pin's access points lies in the same
# routing window as those wires, as at an untouched flop's scan-enable pin
# in the first trial. Such a net loses its wires, keeps its guides and is
# routed with the touched nets.
set release_file $eco_dir/6_access.release
if {[file exists $release_file]} {
  set file [open $release_file]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO incremental route: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO incremental route: pin $pin has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO incremental route: [$net getName] loses its wires for pin $pin"
  }
}

set unrouted [unrouted_nets]
puts "ECO incremental route: [llength $unrouted] nets without wires"
if {[llength $unrouted] == 0} {
  error "ECO incremental route: no net without wires in $eco_dir/6_access.odb"
}
set blockages [add_cell_cut_blockages]
# The base's timing ECO routes without the M1 hold (ECO_M1_HOLD=0): there
# is no frozen layout before it, and its M1 becomes the frozen layout's
if {[info exists ::env(ECO_M1_HOLD)]} {
  set respin_m1_hold $::env(ECO_M1_HOLD)
}
if {$respin_m1_hold ni {0 1}} {
  error "ECO incremental route: respin_m1_hold is $respin_m1_hold, not 0 or 1"
}
if {$respin_m1_hold} {
  foreach name {ECO_FROZEN_GDS ECO_START_DEF} {
    if {![info exists ::env($name)]} {
      error "ECO incremental route: $name is not set (respin_m1_hold)"
    }
  }
  set block [ord::get_db_block]
  set nets {}
  foreach name $unrouted {
    lappend nets [$block findNet $name]
  }
  set windows [m1_hold_windows $nets $eco_dir/6_access.windows]
  puts "ECO incremental route: M1 held in $windows windows"
  lappend blockages {*}[add_m1_hold_blockages $::env(ECO_FROZEN_GDS) $::env(ECO_START_DEF) \
                          $eco_dir/6_access.windows $eco_dir/6_access.hold.tcl $eco_dir/6_access.hold_release]
}
set drc_report $report_dir/${eco_name}_drc.rpt
file delete $drc_report
set passes [expr {$respin_m1_hold ? $respin_m1_hold_passes : $respin_route_passes}]
set ::eco_route_args [list -no_pin_access -output_drc $drc_report -droute_end_iter $passes \
                        -save_guide_updates -verbose 1 {*}[respin_via_args $respin_via_in_pin]]
puts "ECO incremental route: via in pin [expr {$respin_via_in_pin ? {on M1} : {off}}]"
tee -file $report_dir/${eco_name}_route.log eco_route_once
remove_cell_cut_blockages $blockages
set markers [drc_report_markers $drc_report]
puts "ECO incremental route: [llength $markers] router markers"
if {$respin_m1_hold && [llength $markers] > 0} {
  # Markers on V1, with M2 markers that overlap one of them, are vias that
  # the M1 hold left no clean place: their boxes go to
  # 6_access.hold_markers, and eco_route_incr.sh lets the next attempt
  # route without the hold around them. In release-08's issue rule the
  # first attempt left 50 V1 markers and one M2 short on the box of three
  # of them. Any other marker ends the step.
  set v1_markers {}
  set m2_boxes {}
  foreach marker $markers {
    lassign $marker type nets box layer
    if {$layer eq "V1"} {
      lappend v1_markers [join $box " "]
    } elseif {$layer eq "M2"} {
      lappend m2_boxes $box
    } else {
      set v1_markers {}
      set m2_boxes {}
      break
    }
  }
  foreach box $m2_boxes {
    lassign $box x0 y0 x1 y1
    set met 0
    foreach v1 $v1_markers {
      lassign $v1 vx0 vy0 vx1 vy1
      if {$vx1 >= $x0 && $vx0 <= $x1 && $vy1 >= $y0 && $vy0 <= $y1} {
        set met 1
        break
      }
    }
    if {!$met} {
      set v1_markers {}
      break
    }
    lappend v1_markers [join $box " "]
  }
  if {[llength $v1_markers] > 0} {
    set file [open $eco_dir/6_access.hold_markers w]
    puts $file [join $v1_markers "\n"]
    close $file
    puts "ECO incremental route: [llength $v1_markers] markers, on V1 or on M2 over a V1 marker, written for the M1 hold"
  }
}
if {[llength $markers] > 0} {
  error "ECO incremental route: [llength $markers] router markers left"
}
set left [unrouted_nets]
if {[llength $left] > 0} {
  error "ECO incremental route: [llength $left] nets left without wires: [lrange $left 0 9]"
}
global_connect
write_db $eco_dir/6_final.odb
write_eco_views $eco_dir

set report $report_dir/$eco_name.rpt
file delete $report
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -digits 1}
set file [open $eco_dir/6_access.touched]
set touched [split [string trim [read $file]] "\n"]
close $file
foreach name $touched {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    continue
  }
  report_checks -path_delay max -through $net -digits 1 -format end >> $report
  report_checks -path_delay min -through $net -digits 1 -format end >> $report
}
