# ===========================================================================
# setup_swap.tcl - last setup misses of the timing ECO, mended by Vt swaps
# ===========================================================================
# Reads the timing ECO's routed database (PNR_DIR/5_5_timing/6_final.odb)
# with the SPEF that its route session extracted after writing it, and
# times it at the stage's corners (ANALYSIS_CORNERS, "ss ff") with the
# flow's SDC. On the worst path to each endpoint whose setup slack is below
# setup_swap_margin (flow/timing_eco_settings.tcl), the cells of the path
# take the SLVT master of the same cell, which has the same outline, one at
# a time in the order in which the timer lists the path's pins (in
# release-08 the capturing register came first). Wires are not touched:
# a swap is kept only if the cell's vias fit the new master (vias_kept,
# swap_vias.tcl), the endpoint's setup slack rises, and the hold slack at
# the cell's output stays at setup_swap_hold_margin ps or more (or no lower
# than before, where it was below that already). Clock buffers, clock
# gates and spare cells are left alone. As in the hold swap, the swaps are
# made again on a fresh copy of the routed database, which is written as
# PNR_DIR/5_5_timing.odb. Writes reports/5_5_setup_swap.rpt; a setup miss
# left is left to the final stage's report and sign-off.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] swap_vias.tcl]
source $flow_dir/timing_eco_settings.tcl

set pnr_dir $::env(PNR_DIR)
set eco_dir $pnr_dir/5_5_timing
set report_dir $pnr_dir/reports
file mkdir $report_dir
set report $report_dir/5_5_setup_swap.rpt
file delete $report

read_db $eco_dir/6_final.odb
suppress_message ODB 383
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $analysis_corners {
  if {[llength $analysis_corners] > 1} {
    read_spef -corner $corner $eco_dir/6_final.spef
  } else {
    read_spef $eco_dir/6_final.spef
  }
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc report_line {line} {
  global report
  puts $line
  set file [open $report a]
  puts $file $line
  close $file
}

proc worst_ps {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

# Slack of a pin in ps, the SDC's unit
proc slack_of {pin_name kind} {
  set slack [get_property [get_pins $pin_name] slack_$kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# Worst hold slack over the output pins of an instance
proc output_hold {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set worst [expr {min($worst, [slack_of "[$inst getName]/[[$iterm getMTerm] getName]" min])}]
    }
  }
  return $worst
}

# Instances of the worst setup path to an endpoint, in the timer's order
# (names only, so that no path object outlives a swap)
proc path_instances {endpoint} {
  set names {}
  foreach end [find_timing_paths -path_delay max -to [get_pins $endpoint] \
                 -group_path_count 1 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set pin_name [get_full_name $pin]
      set slash [string last / $pin_name]
      if {$slash >= 0} {
        set name [string range $pin_name 0 [expr {$slash - 1}]]
        if {$name ni $names} {
          lappend names $name
        }
      }
    }
  }
  return $names
}

proc swappable {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [string match spare_* $name] || [string match clk* $name]
      || [string match ICG* $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [regexp {_ASAP7_75t_(R|L)$} $master]
}

report_line "before: worst setup slack [format %.1f [worst_ps max]] ps,\
  worst hold slack [format %.1f [worst_ps min]] ps"

set swaps {}
set tried [dict create]
for {set round 1} {$round <= $setup_swap_rounds} {incr round} {
  set endpoints {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $setup_swap_margin] {
    lappend endpoints [get_full_name [$end pin]]
  }
  if {[llength $endpoints] == 0} {
    break
  }
  report_line "round $round: [llength $endpoints] endpoints below $setup_swap_margin ps of setup slack"
  set changed 0
  foreach endpoint $endpoints {
    foreach name [path_instances $endpoint] {
      set slack [slack_of $endpoint max]
      if {$slack >= $setup_swap_margin} {
        break
      }
      # The database escapes the brackets of bus bits in instance names
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL"} {
        error "setup swap: no instance $name in the database"
      }
      set name [$inst getName]
      if {[dict exists $tried $name] || ![swappable $inst]} {
        continue
      }
      dict set tried $name 1
      set old_master [$inst getMaster]
      regsub {_ASAP7_75t_(R|L)$} [$old_master getName] {_ASAP7_75t_SL} new_name
      set new_master [[ord::get_db] findMaster $new_name]
      if {$new_master eq "NULL"} {
        continue
      }
      if {![vias_kept $inst $old_master $new_master]} {
        report_line "  $name kept as [$old_master getName]: its vias do not fit $new_name"
        continue
      }
      set hold_before [output_hold $inst]
      $inst swapMaster $new_master
      set after [slack_of $endpoint max]
      set hold_after [output_hold $inst]
      if {$after <= $slack || $hold_after < min($setup_swap_hold_margin, $hold_before)} {
        $inst swapMaster $old_master
        report_line [format "  %s kept as %s: setup %.1f -> %.1f ps, hold at its output %.1f -> %.1f ps" \
          $name [$old_master getName] $slack $after $hold_before $hold_after]
        continue
      }
      lappend swaps $name $new_name
      set changed 1
      report_line [format "  %s %s -> %s on the path to %s: setup %.1f -> %.1f ps, hold at its output %.1f -> %.1f ps" \
        $name [$old_master getName] $new_name $endpoint $slack $after $hold_before $hold_after]
    }
  }
  if {!$changed} {
    break
  }
}

# The session's worst slack after a register has been swapped is not read:
# in the first run it gave -1,067.4 ps, where the written database read
# afresh gives -1.9 ps with the same parasitics. The final stage times the
# result afresh.
report_line "after: [expr {[llength $swaps] / 2}] cells swapped"

# The swaps on a fresh copy of the routed database, the stage's result
set out_db [odb::dbDatabase_create]
odb::read_db $out_db $eco_dir/6_final.odb
set out_block [[$out_db getChip] getBlock]
foreach {name master_name} $swaps {
  set inst [$out_block findInst $name]
  set master [$out_db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "setup swap: $name or $master_name not in the fresh copy"
  }
  $inst swapMaster $master
}
odb::write_db $out_db $pnr_dir/5_5_timing.odb
odb::dbDatabase_destroy $out_db
