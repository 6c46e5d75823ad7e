# ===========================================================================
# eco_route.tcl - detailed route of an ECO's changed nets only
# ===========================================================================

# On the routed base the router reroutes the whole design in its first
# pass, which took it past 35 GB and changed untouched nets. Every net that
# keeps its wires is therefore held for the route: its shapes are copied
# into special wiring and the net is marked special, so the router takes
# them as fixed and routes only the nets without wires. Their guides are
# dropped too, since the router rejects a guide of a special net (DRT-0218).
# Their wires are detached from them meanwhile, because the router's
# write-back deletes the wires of every net that it did not route. The
# copies are removed afterwards, and the held nets get their own wires and
# pins back.
proc hold_routed_nets {} {
  set block [ord::get_db_block]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set wire_path [odb::dbWirePathItr]
    $wire_path begin [$net getWire]
    while {[$wire_path getNextPath $path]} {
      while {[$wire_path getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        } elseif {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] {*}[$shape getViaXY] NONE
        }
        incr boxes
      }
    }
    set wire [$net getWire]
    $wire detach
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $inst_touch
      lappend pins $iterm
    }
    $net setSpecial
    $net clearGuides
    lappend held [list $net $wire $net_touch $pins]
  }
  puts "ECO nets held for the route: [llength $held], $boxes shapes"
  return $held
}

proc release_held_nets {held} {
  foreach item $held {
    lassign $item net wire net_touch pins
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    if {[$net getWire] eq "NULL"} {
      error "ECO: [$net getName] lost its wires in the route"
    }
    foreach iterm $pins {
      set inst [$iterm getInst]
      set inst_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $inst_touch
    }
    $net setDoNotTouch $net_touch
  }
}

# The router's pin access must not see the held nets' pins: with them on
# special nets it ended in a crash (signal 11 in updateDbAccessPoints)
# after the route had finished. Their pins are therefore disconnected while
# the route runs, and the router takes them as blockages.
proc route_changed_nets {drc_report end_iter log_file} {
  set held [hold_routed_nets]
  set ::eco_route_args [list -output_drc $drc_report -droute_end_iter $end_iter -verbose 1]
  set status [catch {tee -file $log_file eco_route_once} message]
  release_held_nets $held
  if {$status} {
    error $message
  }
}

proc eco_route_once {} {
  detailed_route {*}$::eco_route_args
}
