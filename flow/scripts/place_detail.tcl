# ===========================================================================
# place_detail.tcl - repair, legalization and placed timing
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]
source $flow_dir/scripts/reach.tcl

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $pnr_dir/3_3_scan.odb
read_sdc $::env(SDC_FILE)
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
suppress_message ODB 383

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------
# Synthesis ties every constant input to one tie cell per value. On
# final-02 the low one reached 27 SRAM data pins and two flops across the
# die (174 fF, a 0.70 ns edge at sign-off) and the high one 192 pins. Each
# load gets a tie cell of its own beside it; the spare groups' tie nets are
# dont_touch and keep theirs.
repair_tie_fanout -separation 0.5 [get_lib_pins TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0.5 [get_lib_pins TIEHIx1_ASAP7_75t_R/H]
estimate_parasitics -placement

# Case analysis holds scan_en, which reaches every scan flop and clock gate,
# and the repair skips a constant net. It is lifted for the slew, load and
# fan-out repair, so the net gets its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair on placement parasitics, every failing endpoint. Synthesis
# leaves x1 drivers on long nets, which this resizes and buffers.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
write_db $pnr_dir/3_3_place_detail.odb
write_def $pnr_dir/3_3_place_detail.def

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report $report_dir/3_3_place_detail.rpt
file delete $report
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_wns -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary}
tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_design_area}
report_respin_paths $report

# Spare count and reach after legalization
set centres [dict create]
set spare_count 0
set instance_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
    continue
  }
  incr instance_count
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group role] && $role ne "tie"} {
    incr spare_count
    lassign [$inst getLocation] x y
    dict lappend centres $group [list $x $y]
  }
}
set sites [lmap {group points} $centres {
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}]
set farthest [tcl::mathfunc::max {*}[lmap bin [occupied_bins $block $dbu] {distance_to_sites {*}$bin $sites}]]
set summary [list \
  [format "Spare groups         %d" [dict size $centres]] \
  [format "Spare cells          %d of %d instances without taps (%.2f%%)" \
    $spare_count $instance_count \
    [expr {100.0 * $spare_count / $instance_count}]] \
  [format "Farthest cell        %.1f um from a group centre (Manhattan)" [expr {$farthest / double($dbu)}]]]
set file [open $report_dir/3_3_spares.rpt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
