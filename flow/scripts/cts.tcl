# ===========================================================================
# cts.tcl - clock trees, timing repair at SS and FF
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $pnr_dir/3_3_place_detail.odb
read_sdc $::env(SDC_FILE)
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
suppress_message ODB 383

# The platform's clock wire estimate is an average of M2 to M7. The trunks
# are on M5 and above, whose resistance is a third of it.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
source $flow_dir/scripts/clock_gates.tcl
detailed_placement -max_displacement {1000 200}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# The SRAMs and clock gates share a tree of their own, which the builder
# clocks ahead of the registers. That favours the SRAM read paths and the
# hold of SRAM inputs.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# ---------------------------------------------------------------------------
# SRAM clock pins ahead of the registers
# ---------------------------------------------------------------------------
# The builder balances each SRAM to the registers with a chain of delay
# buffers. Each SRAM pin is moved up that chain by sram_clock_skip buffers,
# so the SRAM is clocked about 30 ps a buffer earlier. The SRAM inputs need
# 50 ps of hold and have setup to spare, and the tag read paths gain the same
# amount. Buffers left without a load are removed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    for {set step 0} {$step < $sram_clock_skip} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set upstream [[$buffer findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upstream
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      set net $upstream
    }
    puts [format "%-56s %-5s %d delay buffers skipped" [$inst getName] [[$iterm getMTerm] getName] $step]
  }
}

# ---------------------------------------------------------------------------
# Timing repair with the tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_connect
write_db $pnr_dir/4_1_cts.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report $report_dir/4_1_cts.rpt
file delete $report
tee -file $report -append {report_clock_skew}
tee -file $report -append {report_clock_min_period}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary}
tee -file $report -append {report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary}
tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_design_area}
