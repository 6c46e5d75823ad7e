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
#
# A held net whose M2 runs over a rewired spare cell can leave the router no
# way to that cell's pins: in respin-04 one such net kept an M2 short
# across the A pins of a mask from the fifth iteration on. Nets with M2
# over the boxes in release_boxes (the used spare cells) are therefore not
# held: they lose their wires and are routed again with the changed nets.
proc box_overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

proc hold_routed_nets {{release_boxes {}}} {
  set block [ord::get_db_block]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  set boxes 0
  set released {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    set release 0
    set wire_path [odb::dbWirePathItr]
    $wire_path begin [$net getWire]
    while {[$wire_path getNextPath $path]} {
      while {[$wire_path getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          set layer [$shape getTechLayer]
          lappend shapes [list box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[$layer getName] eq "M2" && [llength $release_boxes] > 0 \
              && [box_overlaps $release_boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set release 1
          }
        } elseif {[$shape getTechVia] ne "NULL"} {
          lappend shapes [list via [$shape getTechVia] {*}[$shape getViaXY]]
        } else {
          lappend shapes [list via [$shape getVia] {*}[$shape getViaXY]]
        }
      }
    }
    if {$release} {
      odb::dbWire_destroy [$net getWire]
      lappend released [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      if {[lindex $item 0] eq "box"} {
        lassign $item kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      } else {
        lassign $item kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      }
      incr boxes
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
  puts "ECO nets held for the route: [llength $held], $boxes shapes; released for M2 over rewired spares:\
    [llength $released] [lrange $released 0 19]"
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
proc route_changed_nets {drc_report end_iter log_file {release_boxes {}}} {
  set held [hold_routed_nets $release_boxes]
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

# ---------------------------------------------------------------------------
# Markers between changed and held nets
# ---------------------------------------------------------------------------
# A held net keeps its wires, so a marker between it and a changed net can
# only be cleared by the changed net, and the first ECO route on the
# release run's base stood at three M2 shorts from its third pass to its
# twentieth. The nets
# that a marker names, and every net with a wire shape within margin um of
# it, are therefore routed again, with the guides of the stage's input
# database, while all other nets stay held. The report's three-line
# records are read strictly: a line out of the pattern stops the stage.
proc drc_report_markers {drc_report} {
  if {![file exists $drc_report]} {
    error "ECO: no DRC report $drc_report"
  }
  set markers {}
  set file [open $drc_report]
  set field 0
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {$field == 0} {
      if {![regexp {^\s*violation type: (.*)$} $line -> type]} {
        error "ECO: unparsed line in $drc_report: $line"
      }
    } elseif {$field == 1} {
      if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} {
        error "ECO: unparsed line in $drc_report: $line"
      }
      set nets {}
      foreach item $srcs {
        if {[regexp {^net:(.+)$} $item -> name]} {
          lappend nets $name
        }
      }
    } else {
      if {![regexp {bbox = \( *([-0-9.e]+), *([-0-9.e]+) *\) - \( *([-0-9.e]+), *([-0-9.e]+) *\) on Layer (\S+)} \
              $line -> x0 y0 x1 y1 layer]} {
        error "ECO: unparsed line in $drc_report: $line"
      }
      lappend markers [list $type $nets [list $x0 $y0 $x1 $y1] $layer]
    }
    set field [expr {($field + 1) % 3}]
  }
  close $file
  if {$field != 0} {
    error "ECO: $drc_report ends inside a record"
  }
  return $markers
}

# Guides of net from the net of the same name in source_block, another
# database's block, with the layers taken by name
proc copy_guides {source_block net} {
  set source [$source_block findNet [$net getName]]
  if {$source eq "NULL"} {
    return
  }
  set tech [[ord::get_db] getTech]
  foreach guide [$source getGuides] {
    set layer [$tech findLayer [[$guide getLayer] getName]]
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]
  }
}

proc reroute_marker_nets {markers margin source_block} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [dict create]
  set boxes {}
  foreach marker $markers {
    lassign $marker type nets box layer
    foreach name $nets {
      dict set names $name 1
    }
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
                        [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $names [$net getName]]} {
      continue
    }
    set wire_path [odb::dbWirePathItr]
    $wire_path begin [$net getWire]
    set near 0
    while {!$near && [$wire_path getNextPath $path]} {
      while {[$wire_path getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[box_overlaps $boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      dict set names [$net getName] 1
    }
  }
  # The held nets lost their guides in the first round, so each net to
  # route again takes its guides from the stage's input database. The
  # incremental global route gave them none: it takes only nets whose
  # connections changed, and with one pin connected again it still wrote
  # no guide (attempts of run eco-04).
  set rerouted {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0} {
      copy_guides $source_block $net
    }
    if {[llength [$net getGuides]] == 0} {
      error "ECO: net $name to route again has no guides, here or in the input database"
    }
    lappend rerouted $name
  }
  puts "ECO markers [llength $markers]: nets routed again [llength $rerouted]: [lrange $rerouted 0 19]"
  return [llength $rerouted]
}

# The changed nets' route, then up to rounds more for the nets at the
# markers that remain; the stage fails if markers are left
proc route_until_clean {drc_report end_iter log_file rounds margin source_odb {release_boxes {}}} {
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $source_odb
  set source_block [[$source_db getChip] getBlock]
  route_changed_nets $drc_report $end_iter $log_file $release_boxes
  for {set round 1} {$round <= $rounds} {incr round} {
    set markers [drc_report_markers $drc_report]
    puts "ECO route round $round: [llength $markers] markers"
    if {[llength $markers] == 0} {
      return
    }
    file copy -force $drc_report $drc_report.round$round
    reroute_marker_nets $markers $margin $source_block
    route_changed_nets $drc_report $end_iter $log_file
  }
  set markers [drc_report_markers $drc_report]
  if {[llength $markers] > 0} {
    error "ECO: [llength $markers] markers left after $rounds rounds of rerouting at the markers"
  }
}
