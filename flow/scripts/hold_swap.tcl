# ===========================================================================
# hold_swap.tcl - last hold misses mended by swapping hold buffers
# ===========================================================================
# Reads the route ECO's database (5_3_eco.odb), extracts it and times it at
# the stage's corners (ANALYSIS_CORNERS, "ss tt ff"). On each path whose hold
# slack is below hold_swap_margin (from input ports: below it plus
# hold_swap_port_margin), one hold buffer takes a slower master of
# the same outline (flow/hold_swap_settings.tcl); a path from an input port
# with no hold buffer left takes that master at the port's input buffer. Wires are not touched: a
# swap is kept only if each VIA12 that met a pin of the old master meets the
# same pin of the new one at least where it met the old one, with no other
# M1 shape of the new master nearer to it than before (vias_kept), and if
# the cell keeps hold_swap_setup_margin ps of setup slack. Writes 5_4_hold.odb (the
# swaps made on a fresh copy of 5_3_eco.odb, since extraction rewrites the
# router patches of the session's database) and
# reports/5_4_hold.rpt. A hold miss left after the last round, on a path
# with no hold buffer to swap, is written to the report with its figure
# and left to the timing ECO stage, which repairs hold with new buffers
# and routes them (timing_eco.tcl), and then to the final stage's report
# and sign-off. Where the final stage takes this database as it stands
# (FINAL_FROM=5_4_hold), a hold miss left fails the stage.

source [file join [file dirname [info script]] libraries.tcl]
source $flow_dir/hold_swap_settings.tcl

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir
set report $report_dir/5_4_hold.rpt
file delete $report

read_db $pnr_dir/5_3_eco.odb
suppress_message ODB 383
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $pnr_dir/5_4_hold.spef
write_spef $spef
foreach corner $analysis_corners {
  if {[llength $analysis_corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}

proc report_line {line} {
  global report
  puts $line
  set file [open $report a]
  puts $file $line
  close $file
}

# Worst slack in ps (the STA returns seconds)
proc worst_ps {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

report_line "before: worst hold slack [format %.1f [worst_ps min]] ps,\
  worst setup slack [format %.1f [worst_ps max]] ps"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# M1 boxes of the VIA12 cuts of a net that overlap a box (the cell)
proc via12_m1_boxes {net cell_box} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set wire_path [odb::dbWirePathItr]
  $wire_path begin $wire
  while {[$wire_path getNextPath $path]} {
    while {[$wire_path getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "hold swap: a block via on [$net getName]; only tech vias are read"
      }
      if {[$via getName] ne "VIA12"} {
        continue
      }
      # The via's origin is the centre of its outline, since VIA12 is
      # symmetric about it
      set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "M1"} {
          continue
        }
        set m1 [list [expr {$cx + [$box xMin]}] [expr {$cy + [$box yMin]}] \
                     [expr {$cx + [$box xMax]}] [expr {$cy + [$box yMax]}]]
        lassign $m1 x0 y0 x1 y1
        lassign $cell_box cx0 cy0 cx1 cy1
        if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
          lappend boxes $m1
        }
      }
    }
  }
  return $boxes
}

# The M1 shapes of a master, placed as an instance: a dict from pin name
# (OBS for the obstructions) to boxes
proc master_m1_boxes {inst master} {
  set cell [$inst getBBox]
  lassign [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] bx0 by0 bx1 by1
  set orient [$inst getOrient]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
          dict lappend shapes [$mterm getName] [place_box $box $orient $bx0 $by0 $bx1 $by1]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
      dict lappend shapes OBS [place_box $box $orient $bx0 $by0 $bx1 $by1]
    }
  }
  return $shapes
}

proc place_box {box orient bx0 by0 bx1 by1} {
  if {$orient ni {R0 MX MY R180}} {
    error "hold swap: orientation $orient"
  }
  set mx0 [$box xMin]; set my0 [$box yMin]; set mx1 [$box xMax]; set my1 [$box yMax]
  if {$orient in {MY R180}} {
    set x0 [expr {$bx1 - $mx1}]; set x1 [expr {$bx1 - $mx0}]
  } else {
    set x0 [expr {$bx0 + $mx0}]; set x1 [expr {$bx0 + $mx1}]
  }
  if {$orient in {MX R180}} {
    set y0 [expr {$by1 - $my1}]; set y1 [expr {$by1 - $my0}]
  } else {
    set y0 [expr {$by0 + $my0}]; set y1 [expr {$by0 + $my1}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc intersect {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]; set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]; set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc inside_one {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      return 1
    }
  }
  return 0
}

proc distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

proc nearest {box boxes} {
  set best 1e9
  foreach other $boxes {
    set best [expr {min($best, [distance $box $other])}]
  }
  return $best
}

# Whether the wires that land in the instance fit the new master as they
# fit the old one: each VIA12 that met a pin of the old master meets the
# same pin of the new one at least where it met the old one (each part
# inside one shape of the new pin), and no M1 shape of the new master on
# another pin or an obstruction comes nearer to it than the old master's
# nearest such shape, or than the M1 spacing where that was farther.
proc vias_kept {inst old_master new_master} {
  set spacing [expr {round(0.018 * $::dbu)}]
  set cell [$inst getBBox]
  set cell_box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  set old [master_m1_boxes $inst $old_master]
  set new [master_m1_boxes $inst $new_master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $new $pin]} {
      return 0
    }
    set old_others {}
    set new_others {}
    dict for {name boxes} $old {
      if {$name ne $pin} { lappend old_others {*}$boxes }
    }
    dict for {name boxes} $new {
      if {$name ne $pin} { lappend new_others {*}$boxes }
    }
    foreach via [via12_m1_boxes $net $cell_box] {
      set met 0
      foreach box [dict get $old $pin] {
        set part [intersect $via $box]
        if {$part ne {}} {
          set met 1
          if {![inside_one $part [dict get $new $pin]]} {
            return 0
          }
        }
      }
      if {!$met} {
        continue
      }
      set before [nearest $via $old_others]
      set after [nearest $via $new_others]
      if {$after < min($before, $spacing)} {
        return 0
      }
    }
  }
  return 1
}

proc pin_slack {inst pin kind} {
  set slack [get_property [get_pins [$inst getName]/$pin] slack_$kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# The instances along the worst hold path to an endpoint, from the
# endpoint back (names only, so that no path object outlives a swap)
proc path_instances {endpoint from_ports} {
  set from [expr {$from_ports ? [list -from [all_inputs]] : {}}]
  set ends [find_timing_paths -path_delay min {*}$from -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  set names {}
  foreach end $ends {
    foreach pin [lreverse [[$end path] pins]] {
      set pin_name [get_full_name $pin]
      set slash [string last / $pin_name]
      if {$slash >= 0} {
        lappend names [string range $pin_name 0 [expr {$slash - 1}]]
      }
    }
  }
  return $names
}

set swapped 0
set swaps {}
set tried {}
for {set round 1} {$round <= $hold_swap_rounds} {incr round} {
  # Endpoints below the margin, and those of paths from input ports below
  # the margin and the port margin
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $hold_swap_margin] {
    dict set endpoints [get_full_name [$end pin]] 0
  }
  foreach end [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max [expr {$hold_swap_margin + $hold_swap_port_margin}]] {
    set name [get_full_name [$end pin]]
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name 1
    }
  }
  if {[dict size $endpoints] == 0} {
    break
  }
  report_line "round $round: [dict size $endpoints] endpoints below $hold_swap_margin ps of hold slack\
    (from input ports: below [expr {$hold_swap_margin + $hold_swap_port_margin}] ps)"
  set changed 0
  dict for {endpoint from_ports} $endpoints {
    # A hold buffer of the path first; on a path from an input port with
    # none left, the port's own input buffer (hold_swap_port_names)
    set candidate ""
    set path [path_instances [get_pins $endpoint] $from_ports]
    set patterns [list $hold_swap_names]
    if {$from_ports} {
      lappend patterns $hold_swap_port_names
    }
    foreach pattern $patterns {
      foreach inst_name $path {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [dict exists $tried $inst_name]} {
          continue
        }
        if {[string match $pattern $inst_name]
            && [string first $hold_swap_from [[$inst getMaster] getName]] == 0} {
          set candidate $inst
          break
        }
      }
      if {$candidate ne ""} {
        break
      }
    }
    if {$candidate eq ""} {
      report_line "round $round: no hold buffer left to swap on the path to $endpoint"
      continue
    }
    set name [$candidate getName]
    dict set tried $name 1
    set old_master [$candidate getMaster]
    set vt [string range [$old_master getName] [string length $hold_swap_from] end]
    set new_master [[ord::get_db] findMaster $hold_swap_to$vt]
    if {$new_master eq "NULL"} {
      error "hold swap: no master $hold_swap_to$vt"
    }
    if {![vias_kept $candidate $old_master $new_master]} {
      report_line "round $round: $name kept as [$old_master getName]: its vias do not fit [$new_master getName]"
      continue
    }
    set before [pin_slack $candidate A min]
    $candidate swapMaster $new_master
    set after_hold [pin_slack $candidate A min]
    set after_setup [pin_slack $candidate Y max]
    if {$after_setup < $hold_swap_setup_margin || $after_hold <= $before} {
      $candidate swapMaster $old_master
      report_line "round $round: $name kept as [$old_master getName]: hold [format %.1f $after_hold] ps,\
        setup [format %.1f $after_setup] ps with [$new_master getName]"
      continue
    }
    incr swapped
    lappend swaps $name [$new_master getName]
    set changed 1
    report_line "round $round: $name [$old_master getName] -> [$new_master getName] on the path\
      [expr {$from_ports ? {from an input port } : {}}]to $endpoint,\
      hold at A [format %.1f $before] -> [format %.1f $after_hold] ps, setup at Y [format %.1f $after_setup] ps"
  }
  if {!$changed} {
    break
  }
}

set worst_hold [worst_ps min]
set worst_setup [worst_ps max]
report_line "after: $swapped cells swapped, worst hold slack [format %.1f $worst_hold] ps,\
  worst setup slack [format %.1f $worst_setup] ps"
# Extraction rewrites the router's patches in this session's database
# (release-04's first base lost 18 M2 patches from its GDS), so the swaps
# are made again on a copy of the route ECO's database read afresh, and
# that copy is the stage's result.
set out_db [odb::dbDatabase_create]
odb::read_db $out_db $pnr_dir/5_3_eco.odb
set out_block [[$out_db getChip] getBlock]
foreach {name master_name} $swaps {
  set inst [$out_block findInst $name]
  set master [$out_db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "hold swap: $name or $master_name not in the fresh copy"
  }
  $inst swapMaster $master
}
odb::write_db $out_db $pnr_dir/5_4_hold.odb
odb::dbDatabase_destroy $out_db
file delete $spef
if {$worst_hold < 0} {
  set final_from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : {5_5_timing}}]
  if {$final_from eq "5_4_hold"} {
    error "hold swap: hold still missed by [format %.1f [expr {-$worst_hold}]] ps"
  }
  report_line "left: hold missed by [format %.1f [expr {-$worst_hold}]] ps, for the timing ECO stage"
}
