# ===========================================================================
# spare_map.tcl - spare groups of the routed base and their use
# ===========================================================================

set base_path $::env(SPARE_BASE)
set base_label $::env(SPARE_LABEL)
set doc_path $::env(SPARE_DOC)
set shapes_path $::env(SPARE_SHAPES)
set picture_name $::env(SPARE_PICTURE)

read_db $base_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value {digits 2}} {
  format %.*f $digits [expr {$value / double($::dbu)}]
}

proc thousands {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,}
}

# A paragraph, wrapped
proc paragraph {channel text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 76 && $line ne ""} {
      puts $channel $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  puts $channel "$line\n"
}

proc heading {channel title} {
  puts $channel "$title\n[string repeat = [string length $title]]\n"
}

proc box_um {box} {
  join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value 3}] ,
}

# ---------------------------------------------------------------------------
# Groups of the base
# ---------------------------------------------------------------------------
# Each group is a tie cell and its gates and flops, named spare_GROUP_ROLE.
# The tie cell is no spare.
# A pin's net in the base is what "free" means for that pin.
set roles {nand2 nor2 inv mux aoi22 xor2 flop0 flop1}
set groups [dict create]
set base_nets [dict create]
set used [dict create]
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr instances
  }
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role] || $role ni $roles} {
    continue
  }
  dict set groups $group $role [$inst getName]
  dict set masters [$inst getName] [$master getName]
  dict set boxes [$inst getName] [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set base_nets [$inst getName] [[$iterm getMTerm] getName] \
      [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}
if {![dict size $groups]} {
  error "spare_map: no spare group in $base_path"
}

# ---------------------------------------------------------------------------
# Use by each respin
# ---------------------------------------------------------------------------
# A spare cell is used once any of its pins is on another net than in the
# base, or on one where the base had none.
set changes [dict create]
foreach entry $::env(SPARE_RESPINS) {
  lassign [split $entry =] change path
  set respin_db [odb::dbDatabase_create]
  odb::read_db $respin_db $path
  set respin_block [[$respin_db getChip] getBlock]
  dict set changes $change {}
  foreach name [lsort -dictionary [dict keys $base_nets]] {
    set inst [$respin_block findInst $name]
    if {$inst eq "NULL"} {
      error "spare_map: $name of the base is missing in $path"
    }
    set wiring {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[dict exists $base_nets $name $pin] && $net_name ne [dict get $base_nets $name $pin]} {
        lappend wiring "$pin $net_name"
      }
    }
    if {[llength $wiring]} {
      dict set changes $change $name $wiring
      dict lappend used $name $change
    }
  }
  odb::dbDatabase_destroy $respin_db
}

# ---------------------------------------------------------------------------
# Shapes for the picture
# ---------------------------------------------------------------------------
set channel [open $shapes_path w]
set die [$block getDieArea]
puts $channel "die,,[box_um $die]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "macro,[$inst getName],[box_um $box]"
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    puts $channel "keepout,,[box_um $box]"
  }
}

set group_rows {}
foreach group [lsort -integer [dict keys $groups]] {
  set cells [dict get $groups $group]
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  set group_used {}
  dict for {role name} $cells {
    set box [dict get $boxes $name]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {[dict exists $used $name]} {
      lappend group_used $name
    }
  }
  set kind [expr {[llength $group_used] ? "used" : "free"}]
  puts $channel "$kind,spare_$group,[um $x0 3],[um $y0 3],[um $x1 3],[um $y1 3]"
  lappend group_rows [list $group $x0 $y0 $cells $group_used]
}
close $channel

# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------
proc table {channel title header rows} {
  set widths {}
  foreach column [lindex $header 0] {
    lappend widths 0
  }
  foreach row [concat $header $rows] {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  puts $channel ".. table:: $title\n"
  puts $channel "   $rule"
  foreach row $header {
    puts $channel "   [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] { }]]"
  }
  puts $channel "   $rule"
  foreach row $rows {
    puts $channel "   [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] { }]]"
  }
  puts $channel "   $rule\n"
}

set cell_count [dict size $base_nets]
set group_count [dict size $groups]
set used_count [dict size $used]

set channel [open $doc_path w]
puts $channel ".. [string repeat = 75]"
puts $channel ".. spare_map.rst - spare groups of the routed base"
puts $channel ".. [string repeat = 75]"
puts $channel ".. Generated by flow/scripts/spare_map.tcl (make spare-map). Do not edit.\n"
puts $channel "=================\nElnath-TMU spares\n=================\n"

heading $channel "1 Groups"
paragraph $channel "The routed base ($base_label) holds $group_count spare groups with\
  [thousands $cell_count] cells, [format %.2f [expr {100.0 * $cell_count / $instances}]]% of its\
  [thousands $instances] instances (fill and tap cells aside). Each group is a tie cell and the\
  cells below, side by side in one row. The inputs of a free gate are on the\
  group's tie net (spare_GROUP_low) and its output is open. The spare flops\
  are clocked by clk_core and stitched into the scan chains."
paragraph $channel "The cells of a complete group are listed below."
set kinds {}
foreach role $roles {
  dict for {group cells} $groups {
    if {[dict exists $cells $role]} {
      lappend kinds [list $role [dict get $masters [dict get $cells $role]]]
      break
    }
  }
}
table $channel "Cells of a group" {{Role Cell}} $kinds

paragraph $channel "The figure shows the groups on the layout, with the SRAM macros and\
  the keep-out. Free groups are red and used ones blue."
puts $channel ".. figure:: $picture_name"
puts $channel "   :width: 100%\n"
puts $channel "   Spare groups of the routed base\n"

paragraph $channel "Each group is listed below with the lower left corner of its cells\
  and the roles that it holds."
set rows {}
foreach row $group_rows {
  lassign $row group x0 y0 cells group_used
  set present [lmap role $roles {expr {[dict exists $cells $role] ? $role : [continue]}}]
  set held [expr {$present eq $roles ? "all" : [join $present " "]}]
  lappend rows [list spare_$group [um $x0] [um $y0] $held [llength $group_used]]
}
table $channel "Spare groups" {{Group X Y Roles Used} {"" (um) (um) "" cells}} $rows

heading $channel "2 Use by the respin"
if {![dict size $changes]} {
  paragraph $channel "No respin database was read, so every spare cell is counted as free."
}
dict for {change cells} $changes {
  paragraph $channel "Revision $change uses [dict size $cells] spare cells. Each is listed\
    below with the pins whose net differs from the base."
  set rows {}
  dict for {name wiring} $cells {
    set master [dict get $masters $name]
    foreach pin_net $wiring {
      lappend rows [list $name $master {*}$pin_net]
      set name ""
      set master ""
    }
  }
  table $channel "Spare cells of $change" {{Cell Master Pin Net}} $rows
}

set free_by_role [dict create]
set used_by_role [dict create]
foreach role $roles {
  dict set free_by_role $role 0
  dict set used_by_role $role 0
}
dict for {group cells} $groups {
  dict for {role name} $cells {
    if {[dict exists $used $name]} {
      dict incr used_by_role $role
    } else {
      dict incr free_by_role $role
    }
  }
}
paragraph $channel "The cells that remain free are counted below by role."
set rows {}
foreach role $roles {
  lappend rows [list $role [thousands [expr {[dict get $free_by_role $role] + [dict get $used_by_role $role]}]] \
    [dict get $used_by_role $role] [thousands [dict get $free_by_role $role]]]
}
lappend rows [list all [thousands $cell_count] $used_count [thousands [expr {$cell_count - $used_count}]]]
table $channel "Spare cells by role" {{Role Placed Used Free}} $rows
close $channel
puts "spare_map: $group_count groups, $cell_count cells, $used_count used, wrote $doc_path"
