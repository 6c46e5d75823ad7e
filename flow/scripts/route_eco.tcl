# ===========================================================================
# route_eco.tcl - timing repair on the routed database
# ===========================================================================
# Setup and hold are repaired on the parasitics extracted from the detailed
# route, at SS and FF. Cells that the repair adds, resizes or moves are
# legalized, and the nets whose pins changed or moved lose their wires and
# get new guides. route_eco_detail.tcl routes them in a session of its own:
# with the parasitics of two corners still loaded, the router of the first
# trials grew past the machine's 48 GB and was stopped.

source [file join [file dirname [info script]] libraries.tcl]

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

# Pins and places of every signal net before the repair
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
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
# With two corners loaded, one reading of the SPEF left the FF corner's hold
# off, so it is read once for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_2_route.spef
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

# The clock-gate copies of the tree stage share their original's scan_en
# net, which case analysis holds constant, so repair skips it. The case is
# lifted for the slew, load and fan-out repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement -max_displacement {1000 200}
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
