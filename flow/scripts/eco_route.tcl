# ===========================================================================
# eco_route.tcl - detailed route of an ECO's changed nets only
# ===========================================================================

# On the routed base the router reroutes the whole design in its first
# pass, which took it past 35 GB and changed untouched nets. Every net that
# keeps its wires is therefore held for the route: its shapes are copied
# into special wiring and the net is marked special, so the router takes
# them as fixed and routes only the nets without wires. Their guides are
# taken off for the route, since the router rejects a guide of a special
# net (DRT-0218), and put back afterwards.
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
    # The guides are kept, so that a held net that a later round routes
    # again has its own (release_held_nets creates them again). A guide's
    # box is read by value: getBox points into the guide, which clearGuides
    # frees, and guides made from such pointers stopped the router on
    # DRT-0218 (guide not connected to the design) in the first trial.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
    }
    $net setSpecial
    $net clearGuides
    lappend held [list $net $wire $net_touch $pins $guides]
  }
  set ::eco_released_nets $released
  puts "ECO nets held for the route: [llength $held], $boxes shapes; released for M2 over rewired spares:\
    [llength $released] [lrange $released 0 19]"
  return $held
}

proc release_held_nets {held} {
  foreach item $held {
    lassign $item net wire net_touch pins guides
    $net destroySWires
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested
    }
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
# A session may set ::eco_extra_route_args to more of the router's options
proc route_changed_nets {drc_report end_iter log_file {release_boxes {}}} {
  set held [hold_routed_nets $release_boxes]
  set ::eco_route_args [list -output_drc $drc_report -droute_end_iter $end_iter -verbose 1]
  if {[info exists ::eco_extra_route_args]} {
    lappend ::eco_route_args {*}$::eco_extra_route_args
  }
  set blockages [add_cell_cut_blockages]
  set status [catch {tee -file $log_file eco_route_once} message]
  remove_cell_cut_blockages $blockages
  release_held_nets $held
  if {$status} {
    error $message
  }
}

proc eco_route_once {} {
  detailed_route {*}$::eco_route_args
}

# The router's options that keep each VIA12 on a cell's M1 pin inside the
# pin's shape, when on is 1 (respin_via_in_pin, flow/respin_settings.tcl)
proc respin_via_args {on} {
  if {$on ni {0 1}} {
    error "ECO: respin_via_in_pin is $on, not 0 or 1"
  }
  if {$on} {
    return {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
  }
  return {}
}

# ---------------------------------------------------------------------------
# Markers between changed and held nets
# ---------------------------------------------------------------------------
# A held net keeps its wires, so a marker between it and a changed net can
# only be cleared by the changed net, and the first ECO route on the
# release run's base stood at three M2 shorts from its third pass to its
# twentieth. The nets that a marker names are therefore routed again in
# the next round, with their own guides, while all other nets stay held.
# Nets near a marker went too in a trial (eco-04): at 1.0 um, 380 nets for
# 5 markers, whose route stood at 964 markers after two passes. The
# report's three-line records are read strictly: a line out of the pattern
# stops the stage.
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
      # Split on blanks, not as a Tcl list: a net name keeps the
      # backslashes of its escaped brackets, as the database spells it
      set nets {}
      foreach item [regexp -all -inline {\S+} $srcs] {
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
    set box [$guide getBox]
    odb::dbGuide_create $net $layer $via_layer \
      [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]
  }
}

# ---------------------------------------------------------------------------
# The router's check against the held nets
# ---------------------------------------------------------------------------
# While a net is held, the router takes its shapes as fixed, and its checks
# skip a rule whose subject is a fixed shape: sign-off found 43 markers of
# corner spacing and end-of-line rules between held nets and the nets that
# the ECO routed (signoff-05), where the router had reported none. After
# each route, with every net released, the router's own checker
# (drt::check_drc) therefore reads the area of every net that the round
# routed. Its markers between two nets are the ones to clear; a marker of
# one net alone, such as those at the cell rows' power rails, stands in the
# same check of the untouched route too and is not one of the ECO's.

# Boxes (dbu) around the wires of the named nets, grown by grow um and
# merged where they overlap
proc net_wire_boxes {names grow} {
  set block [ord::get_db_block]
  set ::eco_path [odb::dbWirePath]
  set ::eco_path_shape [odb::dbWirePathShape]
  set g [expr {round($grow * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set x0 {}
    set wire_path [odb::dbWirePathItr]
    $wire_path begin [$net getWire]
    while {[$wire_path getNextPath $::eco_path]} {
      while {[$wire_path getNextShape $::eco_path_shape]} {
        set shape [$::eco_path_shape cget -shape]
        if {$x0 eq ""} {
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        } else {
          set x0 [expr {min($x0, [$shape xMin])}]
          set y0 [expr {min($y0, [$shape yMin])}]
          set x1 [expr {max($x1, [$shape xMax])}]
          set y1 [expr {max($y1, [$shape yMax])}]
        }
      }
    }
    if {$x0 ne ""} {
      lappend boxes [list [expr {$x0 - $g}] [expr {$y0 - $g}] [expr {$x1 + $g}] [expr {$y1 + $g}]]
    }
  }
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] a0 b0 a1 b1
        if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
          lset out $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                            [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $box
      }
    }
    set boxes $out
  }
  return $boxes
}

# Markers between two or more nets inside the boxes, by drt::check_drc, of
# which at least one is among routed. In the boxes around the first round
# of eco-05 the checker found 177 markers between nets, most of them
# between two nets that the ECO did not touch: sign-off's routing check
# passed the same route before the ECO (signoff-04), so they are not the
# ECO's to clear.
proc check_markers {boxes report_prefix routed} {
  set routed_set [dict create]
  foreach name $routed {
    dict set routed_set $name 1
  }
  set markers {}
  set seen [dict create]
  # The checker's memory grows with its box: one box of about 30 x 45 um
  # took a session to 39 GB, when the kernel stopped it (eco-05's respin),
  # so each box is read in tiles of at most 15 um a side
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {15 * $dbu}]
  set tiles {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set x $x0} {$x < $x1} {incr x $step} {
      for {set y $y0} {$y < $y1} {incr y $step} {
        lappend tiles [list $x $y [expr {min($x + $step, $x1)}] [expr {min($y + $step, $y1)}]]
      }
    }
  }
  set boxes $tiles
  set index 0
  set others 0
  foreach box $boxes {
    set report $report_prefix.$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report -marker_name eco_check_$index
    foreach marker [drc_report_markers $report] {
      lassign $marker type nets
      if {[llength [lsort -unique $nets]] < 2 || [dict exists $seen $marker]} {
        continue
      }
      dict set seen $marker 1
      set ours 0
      foreach name $nets {
        if {[dict exists $routed_set $name]} {
          set ours 1
        }
      }
      if {$ours} {
        lappend markers $marker
      } else {
        incr others
      }
    }
    incr index
  }
  puts "ECO check: $others markers between nets that the round did not route"
  return $markers
}

# Names of the routed signal nets with a wire shape within margin um of
# one of the markers' boxes (in um)
proc nets_near_markers {markers margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach marker $markers {
    lassign [lindex $marker 2] x0 y0 x1 y1
    lappend boxes [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
                        [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
  }
  set names {}
  if {[llength $boxes] == 0} {
    return $names
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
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
      lappend names [$net getName]
    }
  }
  return $names
}

# Names of the signal nets that the next route will route: no wires, and
# at least two pins
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    lappend names [$net getName]
  }
  return $names
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
# A second detailed_route in one session stopped each time on DRT-0218
# (guide not connected to the design) for nets that the first had held,
# with "pin not covered by guide" for pins that their guides do cover; and
# drt::check_drc in the session of a route found 2 markers between nets
# where sign-off, reading the same route, found 43 (signoff-06): the router
# keeps what it read of the route's design, whose held nets were special
# and their pins disconnected. A round therefore routes in one session and
# is checked in another (eco_route_check.tcl), and each round runs in a
# session of its own (eco_route_round.tcl), all driven by eco_rounds.sh. A
# round writes beside its database the names of the nets at the router's
# markers (.router); the check adds those at its own markers and writes
# the list for the next round (.nets).

# The changed nets' route. Returns the names of the nets at the router's
# markers; a marker that names no net stops the stage.
proc route_round {drc_report end_iter log_file {release_boxes {}}} {
  set routed [unrouted_nets]
  route_changed_nets $drc_report $end_iter $log_file $release_boxes
  set routed [lsort -unique [concat $routed $::eco_released_nets]]
  set markers [drc_report_markers $drc_report]
  puts "ECO route: [llength $routed] nets routed, [llength $markers] router markers"
  return [marker_nets $markers]
}

proc marker_nets {markers} {
  set names {}
  foreach marker $markers {
    lassign $marker type nets box layer
    if {[llength $nets] == 0} {
      error "ECO: a $type marker on $layer at $box names no net"
    }
    lappend names {*}$nets
  }
  return [lsort -unique $names]
}

# Signature of a net's wires: its shapes in order, or "none"
proc wire_signature {net} {
  if {[$net getWire] eq "NULL"} {
    return none
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set wire_path [odb::dbWirePathItr]
  $wire_path begin [$net getWire]
  set items {}
  while {[$wire_path getNextPath $path]} {
    while {[$wire_path getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend items [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  return $items
}

# Names of the signal nets of the design whose wires differ from those of
# the net of the same name in reference_block
proc changed_wires {reference_block} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set old [$reference_block findNet [$net getName]]
    if {$old eq "NULL" || [wire_signature $old] ne [wire_signature $net]} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc write_round_nets {file names} {
  set channel [open $file w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

proc read_round_nets {file} {
  if {![file exists $file]} {
    error "ECO: no list of nets to route again, $file"
  }
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# The named nets lose their wires; each keeps its guides, or takes those of
# source_block when it has none
proc prepare_reroute {names source_block} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name to route again is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0} {
      copy_guides $source_block $net
    }
    if {[llength [$net getGuides]] == 0} {
      error "ECO: net $name to route again has no guides, here or in the source database"
    }
  }
  puts "ECO nets routed again: [llength $names] [lrange $names 0 19]"
}

# DEF, netlist and SPEF of the database in the session, at SS
proc write_eco_views {eco_dir} {
  global platform_dir
  write_def $eco_dir/6_final.def
  write_verilog $eco_dir/6_final.v
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/6_final.spef
  read_spef $eco_dir/6_final.spef
}

# ---------------------------------------------------------------------------
# V1 cuts inside the cells
# ---------------------------------------------------------------------------
# The cells' LEF lists only some of the V1 cuts of their layouts as
# obstructions (7 of the 19 of ICGx6p67DC), so the router cannot keep a
# new VIA12 clear of the others: in final-02 to final-06 the VIA12 of
# clknet_leaf_255_clk_core stood 10 nm beside and 18 nm below a cut at
# (2.332, 0.144) um in a clock gate, which the LEF does not list, and broke
# the deck's corner spacing of 23 nm (V1.S.2, signoff-07). Each cut of a
# cell's layout that is not one of its LEF's V1 obstructions becomes a V1
# blockage for the route, grown by cell_cut_bloat um on each side: the
# router keeps its V1 spacing of 18 nm from the blockage, which leaves at
# least 18 + 9 = 27 nm to the cut, the deck's corner spacing for two cuts
# with M2 end-caps (23 nm) and for one with and one without (27 nm). The
# cuts are read from the file that scripts/cell_cuts.py writes from the
# kit's GDS libraries into the build folder. The blockages are removed
# after the route, so no database that the flow writes holds them.
set ::cell_cut_bloat 0.009

proc add_cell_cut_blockages {} {
  set cuts_file $::env(PNR_DIR)/cell_v1_cuts.tcl
  if {![file exists $cuts_file]} {
    error "ECO: no cell cut file $cuts_file (scripts/cell_cuts.py)"
  }
  uplevel #0 [list source $cuts_file]
  if {![array exists ::cell_v1_cuts] || [array size ::cell_v1_cuts] == 0} {
    error "ECO: $cuts_file sets no cell_v1_cuts"
  }
  set block [ord::get_db_block]
  set v1 [[ord::get_db_tech] findLayer V1]
  set bloat [expr {round($::cell_cut_bloat * [$block getDbUnitsPerMicron])}]
  set hidden [dict create]
  set blockages {}
  set masters 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $hidden $name]} {
      set cuts {}
      if {[info exists ::cell_v1_cuts($name)]} {
        set listed {}
        foreach obs [$master getObstructions] {
          if {[$obs getTechLayer] ne "NULL" && [[$obs getTechLayer] getName] eq "V1"} {
            lappend listed [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
          }
        }
        foreach cut $::cell_v1_cuts($name) {
          if {[lsearch -exact $listed $cut] < 0} {
            lappend cuts $cut
          }
        }
        if {[llength $cuts] > 0} {
          incr masters
        }
      }
      dict set hidden $name $cuts
    }
    set cuts [dict get $hidden $name]
    if {[llength $cuts] == 0} {
      continue
    }
    # A row cell stands in one of the rows' four orientations: the cut
    # is mirrored inside the cell's outline
    set box [$inst getBBox]
    set bx [$box xMin]
    set by [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      switch -- $orient {
        R0   { set rect [list $x0 $y0 $x1 $y1] }
        MX   { set rect [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
        MY   { set rect [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
        R180 { set rect [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
        default { error "ECO cell cuts: [$inst getName] stands in orientation $orient" }
      }
      lassign $rect x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create $block $v1 \
        [expr {$bx + $x0 - $bloat}] [expr {$by + $y0 - $bloat}] \
        [expr {$bx + $x1 + $bloat}] [expr {$by + $y1 + $bloat}]]
    }
  }
  puts "ECO cell cuts: [llength $blockages] V1 blockages for the cuts that the LEF of $masters masters does not list"
  return $blockages
}

proc remove_cell_cut_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
