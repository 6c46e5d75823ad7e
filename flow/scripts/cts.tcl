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

# The copies share their original's scan_en net, which case analysis holds
# constant, so repair skips it unless the case is lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {1000 200}

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# The builder puts the SRAMs and the clock gates on a macro tree of their
# own, balanced to the registers with long chains of delay buffers. The SRAM
# pins are taken off before the tree is built and attached to it afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend sram_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# Placement repair buffered the long nets from the clock pins. Those buffers
# go, so that each tree starts at its pin.
proc tree_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set buffer [[lindex $loads 0] getInst]
    set output_net [[$buffer findITerm Y] getNet]
    set moved {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend moved $iterm
      }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $moved {
      $iterm connect $net
    }
    odb::dbNet_destroy $output_net
  }
}
set tree_nets [lmap port {clk_core clk_ring} {[tree_net $port] getName}]

# Only the nets from the clock pins get a tree. Each clock-gate copy drives
# its registers directly, as a leaf, so it is balanced with the leaf buffers
# and needs no tree or delay buffers of its own.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -clk_nets $tree_nets \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Spare flops on functional leaves
# ---------------------------------------------------------------------------
# A spare group far from other registers can get a leaf of its own, and a
# spare flop must share its leaf with functional registers. Such a flop is
# moved to the nearest leaf net that clocks functional registers, within
# spare_flop_reach and at most spare_flops_per_leaf to a leaf, ahead of the
# split of slow nets, which then covers the leaves that grew. A leaf counts
# as functional when it clocks registers or clock-gate copies: five in six
# registers sit behind a gate, so most free-running leaves clock gates
# alone, and with registers only 233 flops had no leaf within 40 um
# (final-02).
proc functional_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match spare_* [[$iterm getInst] getName]] \
        && [regexp {DF|^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaf_nets {}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*clk_core* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
foreach leaf $leaf_buffers {
  set net [[$leaf findITerm Y] getNet]
  if {[functional_leaf $net]} {
    lappend leaf_nets [list $net {*}[$leaf getLocation]]
  }
}
set spare_flops_moved 0
set spare_flops_alone 0
set added [dict create]
set reach [expr {round($spare_flop_reach * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_flop[0-9]$} [$inst getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {[functional_leaf [$clock_iterm getNet]]} {
    continue
  }
  lassign [$inst getLocation] flop_x flop_y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_x leaf_y
    if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $spare_flops_per_leaf} {
      continue
    }
    set distance [expr {abs($leaf_x - $flop_x) + abs($leaf_y - $flop_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $net
    }
  }
  # A flop with no free leaf within reach keeps its own leaf, which the
  # layout check reports
  if {$nearest eq "" || $nearest_distance > $reach} {
    incr spare_flops_alone
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $nearest
  dict incr added [$nearest getName]
  incr spare_flops_moved
}

# Leaf buffers left without a load go
foreach leaf $leaf_buffers {
  set net [[$leaf findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
}
puts "Spare flops moved to functional leaves: $spare_flops_moved, left on their own leaves: $spare_flops_alone"

estimate_parasitics -placement
source $flow_dir/scripts/clock_balance.tcl

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Port registers near the mean arrival
# ---------------------------------------------------------------------------
source $flow_dir/scripts/port_balance.tcl
file delete $report_dir/4_1_port_balance.rpt
port_balance clk_core clk_core $port_balance_target $port_balance_reach $port_balance_loads \
  $port_balance_rounds $report_dir/4_1_port_balance.rpt

# ---------------------------------------------------------------------------
# SRAM clock pins by slack
# ---------------------------------------------------------------------------
# Each SRAM clock pin gets a BUFx12f of its own beside the pin, so that the
# macro's pin and wire load no net of the tree. The buffer's input goes on
# the input net of the leaf buffer nearest to the SRAM or on a net up to
# sram_clock_levels buffers above that. Each step up clocks the SRAM one
# buffer earlier, which the read path and the input hold gain and the input
# setup loses. The net with the best worst slack of the three is taken, with
# the hold slack counted sram_hold_allowance ps higher, because hold repair
# can buy that much and setup repair cannot. Only nets that reach the SRAM
# before the mean register arrival are candidates, since any later SRAM
# clock adds to its input hold. Hold slack is the worst of the stage's
# corners, FF among them. Only the candidate net is estimated again for
# each, since estimating every net took 40 s.
set register_arrivals {}
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin ne "" && [get_property $pin is_register_clock]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > 0 && $arrival < 5000} {
      lappend register_arrivals $arrival
    }
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "Mean register arrival %.1f ps over %d clock pins" $register_mean [llength $register_arrivals]]

# Leaf buffers of the core clock
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*clk_core* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}

proc worst_pin_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_index 0
foreach pair $sram_clocks {
  lassign $pair iterm old_net
  set sram [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $leaf
    }
  }

  set candidates {}
  set buffer $nearest
  for {set level 1} {$level <= $sram_clock_levels} {incr level} {
    set net [[$buffer findITerm A] getNet]
    lappend candidates $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {[$buffer findITerm A] eq "NULL"} {
      break
    }
  }

  # The buffer stands outside the macro's halo on the side of its clock pin
  incr sram_index
  set sram_buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf_$sram_index]
  set sram_net [odb::dbNet_create $block sram_clknet_$sram_index]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set macro_box [$sram getBBox]
  set dbu [$block getDbUnitsPerMicron]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - round(($macro_halo + 1.0) * $dbu)}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + round($macro_halo * $dbu)}]
  }
  $sram_buffer setLocation $buffer_x $pin_y
  $sram_buffer setPlacementStatus PLACED
  set buffer_input [$sram_buffer findITerm A]
  est::estimate_parasitic_net [get_nets [$sram_net getName]]

  # A register file's write clock times its write pins and its read clock
  # the read pins and the data out
  set pin_name [[$iterm getMTerm] getName]
  set prefix [expr {$pin_name eq "wclk" ? "w" : ($pin_name eq "rclk" ? "r" : "")}]
  set sram_name [$sram getName]
  set inputs [get_pins -quiet $sram_name/${prefix}*_in*]
  set outputs [get_pins -quiet $sram_name/${prefix}*_out*]
  set clock_pin [get_pins $sram_name/$pin_name]
  set best_net ""
  set best_score -1e9
  foreach net $candidates {
    $buffer_input connect $net
    est::estimate_parasitic_net [get_nets [$net getName]]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival >= $register_mean && $net ne [lindex $candidates end]} {
      $buffer_input disconnect
      est::estimate_parasitic_net [get_nets [$net getName]]
      continue
    }
    set input_setup [worst_pin_slack $inputs slack_max]
    set input_hold [worst_pin_slack $inputs slack_min]
    set read [worst_pin_slack $outputs slack_max]
    set score [expr {min($input_setup, $read, $input_hold + $sram_hold_allowance)}]
    puts [format "%-56s %-4s %-40s arrival %6.1f setup %7.1f hold %7.1f read %7.1f" $sram_name \
      $pin_name [$net getName] $arrival $input_setup $input_hold $read]
    if {$score > $best_score} {
      set best_score $score
      set best_net $net
    }
    $buffer_input disconnect
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  $buffer_input connect $best_net
  est::estimate_parasitic_net [get_nets [$best_net getName]]
  puts [format "%-56s %-4s on %s" $sram_name $pin_name [$best_net getName]]
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair with the tree
# ---------------------------------------------------------------------------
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
report_respin_paths $report
