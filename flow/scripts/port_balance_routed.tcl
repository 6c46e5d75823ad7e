# ===========================================================================
# port_balance_routed.tcl - port registers near the mean, on the routed base
# ===========================================================================
# The moves of the tree stage (port_balance.tcl), in one round on
# parasitics extracted from the detailed route, so that each prediction
# starts from the extracted arrival of its target net's driver. The nets
# are not estimated again after the moves: estimate_parasitic_net on a
# session that read a SPEF crashed OpenROAD 26Q2 (signal 11 in
# computeAverageCutResistance), and estimate_parasitics would replace the
# extracted parasitics of every net. Names the nets whose pins moved in
# ::port_balance_changed_nets.

source [file join [file dirname [info script]] port_balance.tcl]

# The clock net of each port register and of the clock gate in front of it
proc port_balance_clock_nets {block port_insts} {
  set nets [dict create]
  foreach name [dict keys $port_insts] {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set nets $name [[$iterm getNet] getName]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set gate_net [[$gate findITerm CLK] getNet]
      if {$gate_net ne "NULL"} {
        dict set nets [$gate getName] [$gate_net getName]
      }
    }
  }
  return $nets
}

proc port_balance_routed {clock port target reach max_loads report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {round($reach * $dbu)}]
  set mean [port_balance_mean $clock]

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
      dict set port_insts [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    if {[get_name [get_property $path endpoint_clock]] eq $clock} {
      dict set port_insts [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]] getName] 1
    }
  }

  set file [open $report a]
  puts $file [format "Port balance of %s on the routed base: mean register arrival %.1f ps, target %.0f ps, %d port registers and gates" \
    $clock $mean $target [dict size $port_insts]]
  set added [dict create]
  set before [port_balance_clock_nets $block $port_insts]
  port_balance_round $block $port $port_insts $mean $target $reach_dbu $max_loads added 1 $file
  set after [port_balance_clock_nets $block $port_insts]
  set changed [dict create]
  dict for {name net} $after {
    if {[dict exists $before $name] && [dict get $before $name] ne $net} {
      dict set changed [dict get $before $name] 1
      dict set changed $net 1
    }
  }
  set ::port_balance_changed_nets [dict keys $changed]
  puts $file [format "  one round on extracted arrivals; %d clock nets changed; the final stage measures the result" \
    [dict size $changed]]
  close $file
}
