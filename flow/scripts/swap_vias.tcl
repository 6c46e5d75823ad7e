# ===========================================================================
# swap_vias.tcl - whether a cell's routed vias fit another master
# ===========================================================================
# The procedures with which a stage that swaps masters on a routed database
# checks that the wires landing in a cell fit the new master (vias_kept).
# They are those of hold_swap.tcl, which keeps its own copy so that its
# stage, whose database the later stages read, does not run again for a
# move of text; the two copies are to be joined when that stage next runs.
# The caller sets ::dbu.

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
