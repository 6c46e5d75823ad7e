# ===========================================================================
# correlate.tcl - stage estimates against the extracted route
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)
set stage $::env(CORRELATE_STAGE)
set report_dir $pnr_dir/reports
if {[info exists ::env(CORRELATE_DIR)]} {
  set report_dir $::env(CORRELATE_DIR)
}
file mkdir $report_dir
set endpoint_file $report_dir/correlate_endpoints.txt
set endpoint_count 50

if {$stage ni {3_3_place_detail 4_1_cts 5_1_grt 6_final}} {
  error "CORRELATE_STAGE $stage is not a placement, tree, global-route or final database"
}

# CORRELATE_WIRE=platform times a placement or tree database on the
# platform's signal values instead of the settings'.
set wires settings
if {[info exists ::env(CORRELATE_WIRE)]} {
  set wires $::env(CORRELATE_WIRE)
}
if {$wires ni {settings platform}} {
  error "CORRELATE_WIRE $wires is neither settings nor platform"
}

read_db $pnr_dir/$stage.odb
suppress_message ODB 383

# ---------------------------------------------------------------------------
# Parasitics as the stage saw them
# ---------------------------------------------------------------------------
# The placed database is timed with ideal clocks, like its own report.
if {$stage ne "3_3_place_detail"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

switch $stage {
  6_final {
    set wires extracted
    set_propagated_clock [all_clocks]
    read_spef $pnr_dir/6_final.spef
  }
  5_1_grt {
    set wires "platform layers"
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  default {
    if {$wires eq "platform"} {
      source $platform_dir/setRC.tcl
    } else {
      set_wire_estimates
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {$stage eq "4_1_cts"} {
      set_wire_rc -clock -layer M5
      set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
  }
}

# ---------------------------------------------------------------------------
# Endpoints of the extracted route
# ---------------------------------------------------------------------------
# The final database names the worst endpoints. Every other stage reports
# the slack of those same pins, so its run needs the final one first.
if {$stage eq "6_final"} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [$path_end slack] [get_full_name [$path_end pin]]]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$endpoint_count - 1}]]
  set file [open $endpoint_file w]
  puts $file [join [lmap end $ends {lindex $end 1}] \n]
  close $file
}
if {![file exists $endpoint_file]} {
  error "$endpoint_file is missing: run the 6_final correlation first"
}
set file [open $endpoint_file]
set endpoints [split [string trim [read $file]] \n]
close $file

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines [list \
  [format "%-12s %s" stage $stage] \
  [format "%-12s %s" wires $wires] \
  [format "%-12s %.1f ps" wns [expr {[sta::worst_slack_cmd max] * 1e12}]] \
  [format "%-12s %.1f ns" tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]] \
  [format "%-12s %d" violating [sta::endpoint_violation_count max]] \
  ""]
foreach name $endpoints {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend lines [format "%10s  %s" absent $name]
    continue
  }
  lappend lines [format "%10.1f  %s" [get_property $pin slack_max] $name]
}
set tag [string map {" " _} $wires]
set file [open $report_dir/correlate_${stage}_$tag.rpt w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 4] \n]
