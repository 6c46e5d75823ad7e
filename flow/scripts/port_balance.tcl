# ===========================================================================
# port_balance.tcl - port registers' clocks moved toward the mean arrival
# ===========================================================================

# The port budgets count from the mean clock arrival at the registers, and
# the specification holds every register on a port path within 5% of the
# period of that mean (46.9 ps). The builder's branches spread by 130 ps or
# more, and on the routed tree of final-02 the output registers of the
# readout sat 93 to 105 ps late and the fill port's data registers 47 to
# 63 ps late, which also left hold at the L2 fill inputs short.
#
# Each port register whose arrival is off the mean by more than
# port_balance_target is moved to another leaf net of its clock within
# port_balance_reach, the leaf or trunk net whose driver's arrival puts it nearest the
# mean. A register behind a clock-gate copy keeps its gate: the gate's
# clock pin moves instead, with all its registers. A clock gate whose enable
# comes from a port is held to the same window at its own clock pin, since
# its enable's hold and setup count from that pin. No leaf takes more than
# port_balance_loads new pins. Timing is read with the stage's estimated
# parasitics; the routed figures are the sign-off's.
#
# Sourced by cts.tcl once the constraints have been read again with the
# tree, so that the port delays count from the tree's mean.

proc port_pin_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# A clock gate's enable hold counts from its clock pin, which stands one
# gate delay ahead of its registers, so only a late gate is off
proc port_balance_off {inst arrival mean} {
  set off [expr {$arrival - $mean}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [expr {max(0.0, $off)}]
  }
  return $off
}

# Nets of one clock's buffered tree below its first buffer, leaves and
# trunk: a register late on every leaf within reach can go one buffer up
proc port_balance_tree_nets {block port} {
  set root [[$block findBTerm $port] getNet]
  set queue [list $root]
  set leaves {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set has_sink -1
        break
      }
      if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        set has_sink 1
      }
    }
    if {$has_sink >= 0 && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# One round of moves on the current estimate
proc port_balance_round {block port port_insts mean target reach_dbu max_loads added_name round file} {
  upvar $added_name added
  set dbu [$block getDbUnitsPerMicron]
  set min_gain 5.0
  # Leaf nets with their drivers' arrival and location
  set leaves {}
  foreach net [port_balance_tree_nets $block $port] {
    set driver [$net getFirstOutput]
    set arrival [port_pin_arrival $driver]
    if {$arrival eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $arrival $x $y]
  }

  set moved_objects [dict create]
  set worst_before 0.0
  set over_before 0
  set moves 0
  set unmoved 0
  foreach name [dict keys $port_insts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "port_balance: instance $name not found"
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [port_pin_arrival $clock_iterm]
    if {$arrival eq ""} {
      continue
    }
    set off [port_balance_off $inst $arrival $mean]
    set worst_before [expr {max($worst_before, abs($off))}]
    if {abs($off) <= $target} {
      continue
    }
    incr over_before

    # The object whose clock pin moves: the register itself on a leaf net,
    # or the clock-gate copy in front of it
    set mover $inst
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set mover [$driver getInst]
    }
    if {[dict exists $moved_objects [$mover getName]]} {
      continue
    }
    set mover_iterm [$mover findITerm CLK]
    set current_net [$mover_iterm getNet]
    set current_driver [$current_net getFirstOutput]
    if {$current_driver eq "NULL" || [string match ICG* [[[$current_driver getInst] getMaster] getName]]} {
      puts $file [format "  %-60s %+7.1f ps  not moved: its gate is behind another gate" $name $off]
      incr unmoved
      continue
    }
    set offset [expr {$arrival - [port_pin_arrival $current_driver]}]
    lassign [$mover getLocation] mover_x mover_y
    set best ""
    set best_off $off
    foreach leaf $leaves {
      lassign $leaf net leaf_arrival leaf_x leaf_y
      if {$net eq $current_net} {
        continue
      }
      if {[expr {abs($leaf_x - $mover_x) + abs($leaf_y - $mover_y)}] > $reach_dbu} {
        continue
      }
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $max_loads} {
        continue
      }
      # Each micrometre of new wire adds about a quarter of a picosecond
      set distance [expr {(abs($leaf_x - $mover_x) + abs($leaf_y - $mover_y)) / double($dbu)}]
      set predicted [expr {$leaf_arrival + $offset - $mean + 0.25 * $distance}]
      if {abs($predicted) < abs($best_off)} {
        set best_off $predicted
        set best $net
      }
    }
    if {$best eq "" || abs($off) - abs($best_off) < $min_gain} {
      puts $file [format "  %-60s %+7.1f ps  not moved: no leaf within reach is nearer the mean" $name $off]
      incr unmoved
      continue
    }
    $mover_iterm disconnect
    $mover_iterm connect $best
    dict set moved_objects [$mover getName] 1
    dict incr added [$best getName]
    incr moves
    puts $file [format "  %-60s %+7.1f ps  %s moved from %s to %s (%+.1f ps predicted)" $name $off \
      [$mover getName] [$current_net getName] [$best getName] $best_off]
  }

  puts $file [format "  round %d: worst %.1f ps off the mean, %d over; moved %d, not moved %d" \
    $round $worst_before $over_before $moves $unmoved]
}

# Mean arrival over the clock's register clock pins, clock gates aside
proc port_balance_mean {clock} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "port_balance: no register clock pins of $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc port_balance {clock port target reach max_loads rounds report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {round($reach * $dbu)}]

  set mean [port_balance_mean $clock]

  # Registers and clock gates on the clock's port paths
  set clock_ports {}
  foreach clock_obj [all_clocks] {
    foreach source [get_property $clock_obj sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port_obj [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port_obj]] < 0} {
      lappend inputs $port_obj
    }
  }
  set port_insts [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_name [get_property $path startpoint_clock]] eq $clock} {
      set db_inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
      dict set port_insts [$db_inst getName] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    if {[get_name [get_property $path endpoint_clock]] eq $clock} {
      set db_inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
      dict set port_insts [$db_inst getName] 1
    }
  }

  set file [open $report a]
  puts $file [format "Port balance of %s: mean register arrival %.1f ps, target %.0f ps, %d port registers and gates" \
    $clock $mean $target [dict size $port_insts]]
  set added [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    port_balance_round $block $port $port_insts $mean $target $reach_dbu $max_loads added $round $file
    estimate_parasitics -placement
  }
  # The result with the moved pins' nets estimated again
  set worst_after 0.0
  set over_after 0
  foreach name [dict keys $port_insts] {
    set inst [$block findInst $name]
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set arrival [port_pin_arrival [$inst findITerm CLK]]
    if {$arrival eq ""} {
      continue
    }
    set off [port_balance_off $inst $arrival $mean]
    set worst_after [expr {max($worst_after, abs($off))}]
    if {abs($off) > $target} {
      incr over_after
      puts $file [format "  left %-55s %+7.1f ps on %s" $name $off [[[$inst findITerm CLK] getNet] getName]]
    }
  }
  puts $file [format "  after %d rounds: worst %.1f ps off the first mean, %d over the target; mean now %.1f ps" \
    $rounds $worst_after $over_after [port_balance_mean $clock]]
  close $file
}

# Report of the port registers' spread as sign-off counts it: registers
# alone, against the mean over all registers of the clock, with the limit
# of 5% of the period
proc report_port_skew {clock report} {
  set block [ord::get_db_block]
  set mean [port_balance_mean $clock]
  set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
  set clock_ports {}
  foreach clock_obj [all_clocks] {
    foreach source [get_property $clock_obj sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port_obj [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port_obj]] < 0} {
      lappend inputs $port_obj
    }
  }
  set registers [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_name [get_property $path startpoint_clock]] eq $clock} {
      dict set registers [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    if {[get_name [get_property $path endpoint_clock]] eq $clock} {
      dict set registers [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]] getName] 1
    }
  }
  set worst 0.0
  set worst_name ""
  set over 0
  set count 0
  foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    if {[string match ICG* [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set arrival [port_pin_arrival [$inst findITerm CLK]]
    if {$arrival eq ""} {
      continue
    }
    incr count
    set off [expr {$arrival - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
    if {abs($off) > $limit} {
      incr over
    }
  }
  set file [open $report a]
  puts $file [format "Port registers of %s: %d, mean register arrival %.1f ps, worst %+.1f ps (%s), %d over %.1f ps" \
    $clock $count $mean $worst $worst_name $over $limit]
  close $file
}
