# ===========================================================================
# route_eco.tcl - timing repair on the routed database
# ===========================================================================
# Setup and hold are repaired on the parasitics extracted from the detailed
# route, at SS and FF. Only cells that the repair adds or resizes are
# legalized: every other cell is LOCKED while detailed_placement runs, since
# an unlocked legalization of the first trial moved thousands of routed
# cells under other nets' wires. The nets whose pins changed (a new or
# resized cell, whose pin shapes differ) or moved lose their wires and get
# new guides. route_eco_detail.tcl routes them in a session of its own:
# with the parasitics of two corners still loaded, the router of the first
# trials grew past the machine's 48 GB and was stopped.

source [file join [file dirname [info script]] libraries.tcl]
source $flow_dir/route_eco_settings.tcl

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $pnr_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
suppress_message ODB 383

set block [ord::get_db_block]

# Pins, masters and places of every signal net before the repair
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# ---------------------------------------------------------------------------
# Parasitics of the detailed route, one SPEF for each corner
# ---------------------------------------------------------------------------
# The SPEF comes from extract_route.tcl, a session of its own, since
# extraction in this session would drop the router's patches from the
# database that this stage writes. With two corners loaded, one reading of
# the SPEF left the FF corner's hold off, so it is read once for each.
foreach corner $analysis_corners {
  read_spef -corner $corner $pnr_dir/5_2_route.spef
}

set report $report_dir/5_3_eco.rpt
file delete $report
puts "Before the repair"
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -digits 1}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental

# Clock leaves whose register clock pins see a slower edge than the
# specification's clock slew limit (60 ps, judged at TT) get a repeater at
# the centre of their sinks. The SS slew is the larger, so it is compared.
# The tree stage left long leaves, such as one gate copy's driver 96 um from
# its nine registers (114 ps at TT, signoff-02).
set clock_slew_limit 60.0
set leaf_repeaters 0
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set worst 0.0
  set sinks {}
  set xs 0
  set ys 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend sinks $pin
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
    if {[get_property $pin is_register_clock]} {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst > $clock_slew_limit} {
    lappend leaf_nets [list [$net getName] $worst $sinks \
      [expr {$xs / [llength $sinks] / 1000.0}] [expr {$ys / [llength $sinks] / 1000.0}]]
  }
}
if {!$eco_leaf_repeaters} {
  puts "Clock leaves over $clock_slew_limit ps at SS: [llength $leaf_nets], no repeater (eco_leaf_repeaters is 0)"
  set leaf_nets {}
}
foreach leaf $leaf_nets {
  lassign $leaf name worst sinks x y
  set buffer eco_clkbuf_$leaf_repeaters
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets $name] \
    -load_pins $sinks -location [list $x $y] \
    -buffer_name $buffer -net_name eco_clknet_$leaf_repeaters
  puts [format "Clock leaf %s: %.1f ps at SS, repeater %s at (%.1f, %.1f) for %d sinks" \
    $name $worst $buffer $x $y [llength $sinks]]
  incr leaf_repeaters
}
tee -file $report -append [list puts "clock leaf repeaters $leaf_repeaters"]

# Port registers whose extracted clock arrival is off the mean by more
# than eco_port_target move to another net of the tree, as in the tree
# stage (port_balance.tcl). The tree stage balanced them on placement
# estimates to 26.8 ps, and the extracted route of the release run's base
# put twelve of them over the 46.9 ps budget (sign-off: 59.9 ps at SS,
# u_readout.u_output.samp_valid), most of them on leaves of the core-clock
# register subtree. Here the arrivals come from extraction, in one round
# (port_balance_routed.tcl).
if {$eco_port_balance} {
  source $flow_dir/scripts/port_balance_routed.tcl
  file delete $report_dir/5_3_port_balance.rpt
  port_balance_routed clk_core clk_core $eco_port_target $port_balance_reach $port_balance_loads \
    $report_dir/5_3_port_balance.rpt
  tee -file $report -append [list puts "port balance changed [llength $::port_balance_changed_nets] clock nets"]
}

# The flow constraints leave scan_en free, so the slew, load and fan-out
# repair reaches the scan_en net of the clock-gate copies, and hold repair
# the paths of scan_en into the SE pins.
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
# Extra hold margin at the core-clock input ports (route_eco_settings.tcl):
# their minimum input delay drops by eco_port_hold_margin for the hold pass
# and is set back afterwards. The SDC's own reference (core_outside) and
# port lists are used, so the repair times the same paths as sign-off.
foreach name {core_outside sc_inputs l2_inputs} {
  if {![info exists ::$name]} {
    error "route ECO: the SDC defines no $name"
  }
}
set port_inputs [concat $::sc_inputs $::l2_inputs]
set_input_delay {*}$::core_outside -min [expr {-$eco_port_hold_margin}] $port_inputs
repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100
set_input_delay {*}$::core_outside -min 0 $port_inputs
# Unchanged cells stay where they are routed
set locked {}
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {[dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr free
  }
}
puts "Cells free to move: $free, locked: [llength $locked]"
tee -file $report -append [list puts "cells legalized $free"]
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the changed nets still count at their old parasitics here
puts "After the repair, before routing"
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -digits 1}

# Nets whose pins changed or moved lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "Nets to route again: $touched"
tee -file $report -append [list puts "nets routed again $touched"]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/5_3_congestion.rpt

write_db $pnr_dir/5_3_eco_repair.odb
