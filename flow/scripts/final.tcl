# ===========================================================================
# final.tcl - fill, final database, netlist, parasitics and timing
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

# The detailed route, or the timing repair's database where FINAL_FROM
# names it
set final_from 5_2_route
if {[info exists ::env(FINAL_FROM)]} {
  set final_from $::env(FINAL_FROM)
}
read_db $pnr_dir/$final_from.odb
puts "Final stage from $final_from.odb"
suppress_message ODB 383

# ---------------------------------------------------------------------------
# Fill and views
# ---------------------------------------------------------------------------
# Fill cells of every threshold voltage, since taps and cells of all three
# stand in the rows.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v

# ---------------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef
# One reading for each corner: read once, the FF corner's hold was off.
foreach corner $analysis_corners {
  if {[llength $analysis_corners] > 1} {
    read_spef -corner $corner $pnr_dir/6_final.spef
  } else {
    read_spef $pnr_dir/6_final.spef
  }
}

set report $report_dir/6_final.rpt
file delete $report
tee -file $report -append {puts "from $final_from"}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_clock_skew}
tee -file $report -append {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary}
tee -file $report -append {report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary}
tee -file $report -append {report_design_area}
report_respin_paths $report

# Port registers against the mean arrival, as sign-off counts them
source $flow_dir/scripts/port_balance.tcl
report_port_skew clk_core $report
