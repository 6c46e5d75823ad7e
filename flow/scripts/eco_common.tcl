# ===========================================================================
# eco_common.tcl - spare-cell ECO session, rewiring and routing
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
suppress_message ODB 383

# At most this many spare cells for one change
set eco_cell_limit 30

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------
# Synthesis keeps register names with a suffix for the flop type. The
# escapes of the brackets are dropped before matching.
proc find_register {path} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "${path}\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] registers named $path, expected 1"
  }
  return [lindex $found 0]
}

# Bits of a register vector by index
proc find_register_bits {path} {
  global block
  set flops [dict create]
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp "^[string map {. \\.} $path]\\\[(\\d+)\\\]\\\$" $plain -> index]} {
      dict set flops $index $inst
    }
  }
  return $flops
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# Input pins that a net reaches, through buffers
proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set loads [concat $loads [logic_loads [[$inst getFirstOutput] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Combinational instances in the fan-in of a pin, up to registers and macros
proc fanin_cone {iterm} {
  set cone [dict create]
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $cone [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cone
}

proc distance {x1 y1 x2 y2} {
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# ---------------------------------------------------------------------------
# Free spare cells
# ---------------------------------------------------------------------------
# A spare gate is free while every input is on its group's tie net and its
# output is open. A spare flop is free while D is on the tie net. Its clock,
# scan enable and chain stay as they are.
proc free_spares {} {
  global block
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(nand2|nor2|inv|mux|aoi22|xor2|flop0|flop1)$} [$inst getName] -> group role]} {
      continue
    }
    set tie [$block findNet spare_${group}_low]
    set free 1
    if {[string match flop* $role]} {
      set free [expr {[[$inst findITerm D] getNet] eq $tie}]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
          set free 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set free 0
        }
      }
    }
    if {$free} {
      lassign [$inst getLocation] x y
      lappend spares [list $group $role $inst $x $y]
    }
  }
  return $spares
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
# The router must see the edits, so the incremental session starts first,
# with the base's layers. Spare cells and tie nets are dont_touch, which
# blocks connect, so that is lifted around each edit and set again.
proc start_edits {} {
  global signal_layers clock_layers routing_adjustment
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -start_incremental
}

set touched [dict create]
set used_spares {}

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "ECO: a net named $name exists already"
  }
  touch $net
  return $net
}

# Moves a pin to another net, and leaves the old net with its other pins
proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc wire_spare {inst pins} {
  global block used_spares
  set group [lindex [split [$inst getName] _] 1]
  set tie [$block findNet spare_${group}_low]
  set touch_state [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {pin net} $pins {
    move_pin [$inst findITerm $pin] $net
  }
  $inst setDoNotTouch $touch_state
  $tie setDoNotTouch 1
  lappend used_spares $inst
}

# ---------------------------------------------------------------------------
# Record of the spare cells used
# ---------------------------------------------------------------------------
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc write_spare_record {change} {
  global block dbu eco_dir used_spares eco_cell_limit
  set unique [lsort -unique $used_spares]
  set groups [lsort -integer -unique [lmap inst $unique {lindex [split [$inst getName] _] 1}]]
  set flops [llength [lsearch -all -regexp [lmap inst $unique {$inst getName}] {_flop[01]$}]]
  set cells {}
  foreach inst $unique {
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins "[json_string [[$iterm getMTerm] getName]]: [json_string [$net getName]]"
      }
    }
    lassign [regexp -inline {^spare_(\d+)_(\w+)$} [$inst getName]] -> group role
    lappend cells [format {    {"name": %s, "master": %s, "group": %d, "role": %s, "x_um": %.3f, "y_um": %.3f, "pins": {%s}}} \
      [json_string [$inst getName]] [json_string [[$inst getMaster] getName]] $group [json_string $role] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $pins {, }]]
  }
  set channel [open $eco_dir/spares_$change.json w]
  puts $channel "{"
  puts $channel "  \"change\": [json_string $change],"
  puts $channel "  \"base\": [json_string $::env(ECO_BASE_ODB)],"
  puts $channel "  \"cells\": [llength $unique],"
  puts $channel "  \"gates\": [expr {[llength $unique] - $flops}],"
  puts $channel "  \"flops\": $flops,"
  puts $channel "  \"groups\": \[[join $groups {, }]\],"
  puts $channel "  \"used\": \["
  puts $channel [join $cells ",\n"]
  puts $channel "  \]"
  puts $channel "}"
  close $channel
  puts "ECO spare cells used: [llength $unique] ($flops flops) in [llength $groups] groups ([join $groups {, }])"
  if {[llength $unique] > $eco_cell_limit} {
    error "ECO: [llength $unique] spare cells, more than $eco_cell_limit"
  }
}

# ---------------------------------------------------------------------------
# Routing, views and timing
# ---------------------------------------------------------------------------
# Only nets whose pins changed lose their wires. Detailed routing then
# routes them again in V1 and above, on the layers set above, because this
# release of the router refuses layer options of its own (DRT-0509).
# Destroys the wires of every routed signal net with a shape on layer over
# one of boxes, ahead of an incremental global route's end, and returns
# their names
proc release_nets_over {boxes layer_name} {
  set block [ord::get_db_block]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set released {}
  if {[llength $boxes] == 0} {
    return $released
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire_path [odb::dbWirePathItr]
    $wire_path begin [$net getWire]
    set over 0
    while {!$over && [$wire_path getNextPath $path]} {
      while {[$wire_path getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name
            && [box_overlaps $boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set over 1
          break
        }
      }
    }
    if {$over} {
      odb::dbWire_destroy [$net getWire]
      lappend released [$net getName]
    }
  }
  return $released
}

proc finish_eco {change} {
  global touched eco_dir report_dir platform_dir
  set eco_name eco_$change
  set ::report $report_dir/$eco_name.rpt
  set report $::report
  write_spare_record $change

  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO nets touched: [dict size $touched], wires removed: $destroyed"

  # Nets whose M2 runs over a used spare cell lose their wires here, ahead
  # of the incremental global route, so that they get guides with the
  # changed nets: released inside the detailed route's hold, without
  # guides, five such nets of the fill-error change were left open
  # (release-01's respin)
  #
  # Only M2 over the rewired pins themselves, grown by one M2 pitch, counts:
  # with the cells' whole outlines, respin-05 released 67 nets, each of
  # which the layer comparison then found with new or removed VIA12 cuts
  # on M1.
  source [file join [file dirname [info script]] eco_route.tcl]
  global used_spares
  set grow [expr {round(0.036 * $::dbu)}]
  set release_boxes {}
  foreach inst [lsort -unique $used_spares] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
        continue
      }
      set box [$iterm getBBox]
      lappend release_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                  [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  set released [release_nets_over $release_boxes M2]
  puts "ECO nets released for M2 over used spares: [llength $released] [lrange $released 0 19]"
  global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt

  # The rewired netlist, for the equivalence check ahead of routing
  write_db $eco_dir/6_rewired.odb
  if {[info exists ::env(ECO_REWIRE_ONLY)]} {
    exit
  }

  global flow_dir route_threads
  source $flow_dir/respin_settings.tcl
  if {$respin_route_mode ni {incremental full held}} {
    error "ECO: respin_route_mode $respin_route_mode is not incremental, full or held"
  }
  if {$respin_route_mode eq "incremental"} {
    # The router's pin access, run on a database with routed nets, takes
    # their wires for obstructions: in the first trial of this mode a
    # scan-enable pin of an untouched flop
    # (u_cache.u_missq.g_entry[14].way_q[1]) was left without an access
    # point, and the route stopped on DRT-1231 in its first pass. The
    # access points are therefore found here with every wire detached and
    # the cells' V1 cuts blocked, as in the base's route, and stored in the
    # database; the route runs in a session of its own
    # (eco_route_incr.tcl), which reads them (-no_pin_access), since the
    # router keeps the design that pin_access read. This session ends here.
    set detached {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set wire [$net getWire]
        $wire detach
        lappend detached $net $wire
      }
    }
    set_thread_count $route_threads
    set blockages [add_cell_cut_blockages]
    pin_access -verbose 1 {*}[respin_via_args $respin_via_in_pin]
    remove_cell_cut_blockages $blockages
    foreach {net wire} $detached {
      $wire attach $net
    }
    puts "ECO pin access: found with the wires of [expr {[llength $detached] / 2}] nets detached"
    set file [open $eco_dir/6_access.touched w]
    puts $file [join [lsort [dict keys $touched]] "\n"]
    close $file
    write_db $eco_dir/6_access.odb
    exit
  } elseif {$respin_route_mode eq "full"} {
    # One route of the whole design in this session, with every rule
    # checked both ways (flow/respin_settings.tcl): every net first loses
    # its wires and keeps its guides (the touched nets' from the incremental
    # global route above, the others' from the base's route). Cell
    # placement and fill stay as they are; the database is the step's
    # result, and no round follows.
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "ECO full route: wires of $destroyed nets removed, guides kept"
    set unrouted [unrouted_nets]
    puts "ECO $respin_route_mode route: [llength $unrouted] nets without wires"
    set_thread_count $route_threads
    set blockages [add_cell_cut_blockages]
    set drc_report $report_dir/${eco_name}_drc.rpt
    set ::eco_route_args [list -output_drc $drc_report -droute_end_iter $respin_route_passes \
                            -save_guide_updates -verbose 1 {*}[respin_via_args $respin_via_in_pin]]
    tee -file $report_dir/${eco_name}_route.log eco_route_once
    remove_cell_cut_blockages $blockages
    set markers [drc_report_markers $drc_report]
    puts "ECO $respin_route_mode route: [llength $markers] router markers"
    if {[llength $markers] > 0} {
      error "ECO $respin_route_mode route: [llength $markers] router markers left"
    }
    global_connect
    write_db $eco_dir/6_final.odb
  } else {
    # The changed nets' route is the first round; its check and the rounds
    # for the nets at any marker that the router or the check finds run in
    # sessions of their own (eco_rounds.sh), as in the base's route ECO,
    # and the views are then written again (eco_views.tcl). New VIA12 cuts
    # are not held inside the cells' M1 pins: with -via_in_pin_bottom_layer
    # and -via_in_pin_top_layer M1, the issue-rule route stood at 8 M2
    # markers from its third pass to its 38th, when it was stopped
    # (eco-05).
    set router [route_round $report_dir/${eco_name}_drc.rpt 64 $report_dir/${eco_name}_route.log]
    global_connect
    write_db $eco_dir/6_final.odb
    write_round_nets $eco_dir/6_final.odb.router $router
  }
  write_eco_views $eco_dir
  file delete $report
  tee -file $report -append {report_worst_slack -max -digits 1}
  tee -file $report -append {report_worst_slack -min -digits 1}
  tee -file $report -append {report_tns -digits 1}
}

