# ===========================================================================
# timing_eco.tcl - last setup, hold and slew misses of the routed base
# ===========================================================================
# Reads the hold swap's database (5_4_hold.odb) with the parasitics that
# extract_hold.tcl wrote for it in a session of its own, and times it at
# the stage's corners (ANALYSIS_CORNERS, "ss ff") with the flow's SDC, in which scan_en is free, so that the
# scan-enable tree is timed and its slew is seen. Then, in an incremental
# global route:
#   repair_design  slew, capacitance and fanout, with the margins of
#                  flow/timing_eco_settings.tcl
#   repair_timing  setup, then hold (the core-clock input ports with an
#                  extra margin, as in the route ECO)
# New and resized cells are legalized with every other cell locked; nets
# whose pins changed or moved lose their wires and get guides from the
# incremental global route. The router's pin access is found with every
# wire detached and the cells' V1 cuts blocked, as in the respin's
# incremental mode (eco_common.tcl), and stored in
# PNR_DIR/5_5_timing/6_access.odb, which eco_route_incr.sh routes in
# sessions of its own. Writes reports/5_5_timing.rpt.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source $flow_dir/timing_eco_settings.tcl
source $flow_dir/respin_settings.tcl

set pnr_dir $::env(PNR_DIR)
set eco_dir $pnr_dir/5_5_timing
set report_dir $pnr_dir/reports
file mkdir $report_dir $eco_dir/reports $eco_dir/logs
set report $report_dir/5_5_timing.rpt
file delete $report

read_db $pnr_dir/5_4_hold.odb
suppress_message ODB 383
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Pins, masters and places of each net before the repair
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

# The parasitics come from a session of their own (extract_hold.tcl),
# since extraction rewrites the wires that it reads, and a database written
# after it shows router violations on untouched nets (eco-01)
set spef $pnr_dir/5_4_hold.spef
foreach corner $analysis_corners {
  if {[llength $analysis_corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}

proc report_state {title} {
  global report
  tee -file $report -append [list puts $title]
  tee -file $report -append {report_worst_slack -max -digits 1}
  tee -file $report -append {report_worst_slack -min -digits 1}
  tee -file $report -append {report_tns -digits 1}
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

report_state "Before the repair (extracted)"

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

repair_design -slew_margin $timing_eco_slew_margin -cap_margin $timing_eco_cap_margin
repair_timing -setup -setup_margin $timing_eco_setup_margin -repair_tns 100 -max_passes 10

# Extra hold margin at the core-clock input ports: their minimum input
# delay drops for the hold pass and is set back afterwards
foreach name {core_outside sc_inputs l2_inputs} {
  if {![info exists ::$name]} {
    error "timing ECO: the SDC defines no $name"
  }
}
set port_inputs [concat $::sc_inputs $::l2_inputs]
set_input_delay {*}$::core_outside -min [expr {-$timing_eco_port_hold_margin}] $port_inputs
repair_timing -hold -hold_margin $timing_eco_hold_margin -repair_tns 100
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

# The changed nets still count at their old parasitics or the placement
# estimate here
report_state "After the repair, before routing"

# Nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
tee -file $report -append [list puts "nets routed again [llength $touched]"]
if {[llength $touched] == 0} {
  error "timing ECO: the repair changed no net"
}
global_route -end_incremental -congestion_report_file $report_dir/5_5_timing_congestion.rpt

# The router's pin access, with every wire detached and the cells' V1 cuts
# blocked (eco_common.tcl, respin_route_mode incremental)
set detached {}
foreach net [$block getNets] {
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
puts "timing ECO pin access: found with the wires of [expr {[llength $detached] / 2}] nets detached"
set file [open $eco_dir/6_access.touched w]
puts $file [join [lsort $touched] "\n"]
close $file
write_db $eco_dir/6_access.odb
