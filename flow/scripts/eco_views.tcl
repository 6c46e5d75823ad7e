# ===========================================================================
# eco_views.tcl - DEF, netlist, SPEF and slack of an ECO step's database
# ===========================================================================
# Runs after the rounds of eco_rounds.sh have routed the nets at the first
# route's markers again: the views that the step's own session wrote are
# of its first round. The slack goes to the step's report, after the first
# round's figures and the step's own path reports.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/6_final.odb
suppress_message ODB 383
write_eco_views $eco_dir

set report $eco_dir/reports/eco_$::env(ECO_CHANGE).rpt
tee -file $report -append {puts "After the rounds of the marker nets"}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -digits 1}
