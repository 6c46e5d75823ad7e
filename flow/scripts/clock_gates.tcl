# ===========================================================================
# clock_gates.tcl - clock gate split by sink location
# ===========================================================================

# A gate with a wide fan-out gets a deep tree of its own. Its clock pin then
# arrives several buffer levels ahead of the registers that drive its enable,
# and the gating check loses that time. Each gate with more than
# gate_max_sinks sinks, or with sinks spread over more than gate_max_span um,
# is therefore copied, the sinks are split into compact groups by recursive
# bisection, and each copy is placed at the centre of its group. The copies
# drive their registers directly, as leaves of the tree. The copies share the clock, enable and scan-enable nets, so the
# logic is unchanged.

proc split_by_location {points limit span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $limit && max($x_spread, $y_spread) <= $span)} {
    return [list $points]
  }
  set axis [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

proc group_centre {group} {
  set count [llength $group]
  set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / $count}]
  return [list $x $y]
}

set gate_block [ord::get_db_block]
set gate_copies 0
set gates_split 0
foreach gate [$gate_block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set span [expr {round($gate_max_span * [$gate_block getDbUnitsPerMicron])}]
  set groups [split_by_location $sinks $gate_max_sinks $span]
  if {[llength $groups] == 1} {
    continue
  }
  incr gates_split

  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  set copy_index 0
  foreach group [lrange $groups 1 end] {
    incr copy_index
    set copy [odb::dbInst_create $gate_block $master "[$gate getName]_copy$copy_index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $gate_block "[$gated_net getName]_copy$copy_index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [group_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "Clock gates split: $gates_split, copies added: $gate_copies"

# Each gate drives its registers directly, so it is sized for their number
set db [ord::get_db]
foreach gate [$gate_block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set loads [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  foreach {most master_name} $gate_sizes {
    if {$loads <= $most} {
      break
    }
  }
  $gate swapMaster [$db findMaster $master_name]
}
