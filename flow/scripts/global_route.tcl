# ===========================================================================
# global_route.tcl - global routing and repair on its parasitics
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $pnr_dir/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
suppress_message ODB 383

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers

# Capacity kept back for pin access and detailed routing, by layer. The
# upper layers have few pins, so they keep back less. The first trial with
# 0.25 on every layer left 49,000 overflowing edges on M2, M4 and M6 at the
# bank channels; these values halved that.
foreach {layer adjustment} {M2 0.25 M3 0.20 M4 0.15 M5 0.15 M6 0.10 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router drops the double-spacing rule of the clock nets one net at a
# time where it meets congestion, and starts its rounds again after each,
# which did not end in 40 minutes on the first floorplan. The rule is taken
# off every net first.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The bank row leaves M6 as the only horizontal layer over a third of the
# die. Since the floorplan of run floorplan-01 the clock-tree database routes
# without overflow in 20 rounds. Any overflow that repair brings back is
# kept and reported, so that detailed routing and sign-off show where it is.
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------
# The clock-gate copies share their original's scan_en net, which case
# analysis holds constant, so the case is lifted for the slew, load and
# fan-out repair. Setup and hold are then repaired on the router's
# parasitics, in a bounded number of passes, since the misses left by the
# tree stage should be few.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_passes $grt_repair_passes
repair_timing -hold -hold_margin $hold_margin -repair_tns 100

global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_1_congestion_repair.rpt
check_placement -verbose
global_connect
write_db $pnr_dir/5_1_grt.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
set report $report_dir/5_1_grt.rpt
file delete $report
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_clock_skew}
tee -file $report -append {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary}
tee -file $report -append {report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary}
tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_design_area}
report_respin_paths $report

# Port registers against the mean arrival, as sign-off counts them
source $flow_dir/scripts/port_balance.tcl
report_port_skew clk_core $report
