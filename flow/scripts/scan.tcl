# ===========================================================================
# scan.tcl - scan chain stitching by placement
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $pnr_dir/3_2_spares.odb
suppress_message ODB 383

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------

# Output iterm or input port that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_iterm {object} {
  return [string match *dbITerm* $object]
}

proc signal_iterms {inst direction} {
  return [lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne $direction || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set iterm
  }]
}

# Liberty function of the only output of a cell, empty for a state output
proc output_function {master} {
  global output_functions
  set name [$master getName]
  if {![info exists output_functions($name)]} {
    set output_functions($name) ""
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      set outputs [lmap port [get_lib_pins -of_objects $cell] {
        if {[sta::liberty_port_direction $port] ne "output"} {
          continue
        }
        set port
      }]
      if {[llength $outputs] == 1} {
        set output_functions($name) [[lindex $outputs 0] function]
      }
    }
  }
  return $output_functions($name)
}

# 0 for a buffer, 1 for an inverter, -1 for any other cell
proc inversion {inst} {
  set inputs [signal_iterms $inst INPUT]
  if {[llength $inputs] != 1} {
    return -1
  }
  set pin [[[lindex $inputs 0] getMTerm] getName]
  set function [output_function [$inst getMaster]]
  if {$function eq $pin} {
    return 0
  }
  if {$function eq "!$pin"} {
    return 1
  }
  return -1
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc is_tie {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}

# Clock port behind a clock net, through buffers, inverters and clock
# gates, with the number of inversions on the way
proc clock_source {net} {
  global clock_sources
  set key [$net getName]
  if {[info exists clock_sources($key)]} {
    return $clock_sources($key)
  }
  set inversions 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    if {![is_iterm $driver]} {
      break
    }
    set inst [$driver getInst]
    set clock [clock_pin $inst]
    set invert [inversion $inst]
    if {$clock ne "NULL" && [output_function [$inst getMaster]] eq ""} {
      set net [$clock getNet]
    } elseif {$invert >= 0} {
      incr inversions $invert
      set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName], which is no buffer or clock gate"
    }
  }
  set clock_sources($key) [list [$driver getName] $inversions]
  return $clock_sources($key)
}

# Disconnects an iterm, also from a dont_touch net
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
  return $net
}

# Removes a tie cell and its net once nothing else reads the net
proc remove_if_unread {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return 0
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {![is_tie $tie]} {
    return 0
  }
  $tie setDoNotTouch 0
  $net setDoNotTouch 0
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  return 1
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Scan flops and clock domains
# ---------------------------------------------------------------------------
# Scan flops are the instances with SI, SE and QN, the flops of the reset
# synchronizers among them. The SRAM macros have no scan pins.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
    lappend flops $inst
  }
}

set domain_flops [dict create clk_core {} clk_ring {}]
foreach flop $flops {
  lassign [clock_source [[clock_pin $flop] getNet]] port inversions
  if {![dict exists $domain_flops $port]} {
    error "[$flop getName] is clocked from $port"
  }
  if {$inversions % 2} {
    error "[$flop getName] takes the falling edge of $port and would need a lockup latch"
  }
  dict lappend domain_flops $port $flop
  set domain([$flop getName]) $port
}
dict for {port members} $domain_flops {
  puts [format "Scan flops on %-9s %d" $port [llength $members]]
}

# ---------------------------------------------------------------------------
# SI ties
# ---------------------------------------------------------------------------
# The swap tied every SI low. Tie cells left with no load go, and the spare
# groups keep theirs for the spare gates.
set tie_nets [dict create]
foreach flop $flops {
  set net [detach [$flop findITerm SI]]
  if {$net ne "NULL"} {
    dict set tie_nets [$net getName] $net
  }
}
set removed 0
dict for {name net} $tie_nets {
  incr removed [remove_if_unread $net]
}
puts "SI ties removed: $removed of [dict size $tie_nets] nets"

# ---------------------------------------------------------------------------
# Synchronizers
# ---------------------------------------------------------------------------
# A first stage is a scan flop whose D comes, through buffers and inverters
# only, from a flop on the other clock or from a reset pin, which is
# asynchronous. Its second stage follows it in the chain, so no chain ends on
# a first stage and a first stage feeds nothing but its second stage.
set asynchronous_ports {rst_core_n rst_ring_n}

proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {![is_iterm $driver]} {
      if {[$driver getName] in $::asynchronous_ports} {
        return $driver
      }
      return NULL
    }
    set inst [$driver getInst]
    if {[clock_pin $inst] ne "NULL"} {
      return $inst
    }
    if {[inversion $inst] < 0} {
      return NULL
    }
    set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
  }
  return NULL
}

proc load_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [clock_pin $inst] ne "NULL"} {
      lappend found $inst
    } elseif {[inversion $inst] >= 0} {
      set output [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[load_flops $output]
      }
    }
  }
  return $found
}

set second_of [dict create]
set first_of [dict create]
foreach flop $flops {
  set source [source_flop [[$flop findITerm D] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  set flop_clock $domain([$flop getName])
  if {[string match *dbInst* $source]} {
    if {[lindex [clock_source [[clock_pin $source] getNet]] 0] eq $flop_clock} {
      continue
    }
  }
  set seconds [lmap load [load_flops [[$flop findITerm QN] getNet]] {
    if {![info exists domain([$load getName])] || $domain([$load getName]) ne $flop_clock} {
      continue
    }
    set load
  }]
  if {[llength $seconds] != 1} {
    error "synchronizer first stage [$flop getName] feeds [llength $seconds] scan flops"
  }
  set second [lindex $seconds 0]
  dict set second_of [$flop getName] $second
  dict set first_of [$second getName] $flop
  puts "Synchronizer on $flop_clock: [$flop getName] then [$second getName]"
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# A unit is a flop, or a synchronizer pair at its first stage. Units are
# split by count into horizontal bands, one a chain, and each band is walked
# in an even number of passes, so that both ends of the chain lie at the
# east edge, where the scan pins are.
proc units_of {members} {
  global second_of first_of
  set units {}
  foreach flop $members {
    if {[dict exists $first_of [$flop getName]]} {
      continue
    }
    set unit [list $flop]
    if {[dict exists $second_of [$flop getName]]} {
      lappend unit [dict get $second_of [$flop getName]]
    }
    lappend units [list {*}[centre $flop] $unit]
  }
  return $units
}

# Splits units sorted by y into parts of equal flop count
proc split_by_count {units parts} {
  set units [lsort -integer -index 0 $units]
  set units [lsort -integer -index 1 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set result {}
  set part {}
  set count 0
  foreach unit $units {
    lappend part $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= round(double($total) * ([llength $result] + 1) / $parts) && [llength $result] < $parts - 1} {
      lappend result $part
      set part {}
    }
  }
  lappend result $part
  return $result
}

# The pass height that balances the walk along a pass against the steps
# across it is sqrt(3 W H / N) for N flops spread over W x H.
proc serpentine {units start_y} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set passes [expr {2 * max(1, round(sqrt(double($height) * [llength $units] / (3.0 * $width)) / 2))}]
  set slices [split_by_count $units $passes]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  if {abs($start_y - $top) < abs($start_y - $bottom)} {
    set slices [lreverse $slices]
  }
  set order {}
  set westward 1
  foreach slice $slices {
    set slice [lsort -integer -index 0 $slice]
    if {$westward} {
      set slice [lreverse $slice]
    }
    foreach unit $slice {
      lappend order {*}[lindex $unit 2]
    }
    set westward [expr {!$westward}]
  }
  return [list $passes $order]
}

set core_chains 8
set chains {}
set bands [split_by_count [units_of [dict get $domain_flops clk_core]] $core_chains]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [list $chain clk_core [lindex $bands $chain]]
}
lappend chains [list $core_chains clk_ring [units_of [dict get $domain_flops clk_ring]]]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# SI takes the QN net of the flop before it, so every hop inverts. scan_out
# was tied low in the RTL: the tie is cut behind the port's buffers, which
# then carry the last QN.
set descriptions {}
foreach entry $chains {
  lassign $entry chain clock units
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  lassign [serpentine $units [lindex [centre $in_port] 1]] passes order

  set net [$in_port getNet]
  set point [centre $in_port]
  set wire 0
  set link 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set next [centre $flop]
    incr wire [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
    set point $next
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain${chain}_link[incr link]]
      $output connect $net
    }
  }
  set last [lindex $order end]
  if {[dict exists $second_of [$last getName]]} {
    error "chain $chain ends on the synchronizer first stage [$last getName]"
  }

  # Port side of scan_out
  set load $out_port
  set tied [$out_port getNet]
  set out_inversions 0
  while 1 {
    set driver [net_driver $tied]
    if {$driver eq "NULL" || [is_tie [$driver getInst]]} {
      break
    }
    set buffer [$driver getInst]
    set invert [inversion $buffer]
    if {$invert < 0} {
      error "scan_out\[$chain\] is driven by [$buffer getName], which is no buffer or tie"
    }
    incr out_inversions $invert
    set load [lindex [signal_iterms $buffer INPUT] 0]
    set tied [$load getNet]
  }
  if {[is_iterm $load]} {
    detach $load
    $load connect $net
    set next [centre [$load getInst]]
  } else {
    $load connect $net
    set next [centre $load]
  }
  if {$driver ne "NULL"} {
    remove_if_unread $tied
  }
  incr wire [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]

  set ys [lmap flop $order {lindex [centre $flop] 1}]
  set rows [format "%.1f-%.1f" [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
  lappend descriptions [dict create chain $chain clock $clock passes $passes rows $rows \
    inversions [expr {[llength $order] + $out_inversions}] wire [expr {double($wire) / $dbu}] \
    members [lmap flop $order {$flop getName}]]
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set lines [list \
  [format "%-6s %-9s %7s %-13s %7s %10s  %-s" Chain Clock Length "Band y (um)" Passes "Wire (um)" "First flop / last flop"] \
  [string repeat - 92]]
set spare_flops 0
foreach description $descriptions {
  dict with description {
    lappend lines [format "%-6d %-9s %7d %-13s %7d %10.1f  %s" $chain $clock [llength $members] $rows $passes $wire [lindex $members 0]]
    lappend lines [format "%-57s %s" "" [lindex $members end]]
    incr spare_flops [llength [lsearch -all -glob $members spare_*]]
  }
}
lappend lines [string repeat - 92] \
  [format "Scan flops %d, spare flops among them %d" [llength $flops] $spare_flops] \
  [format "Synchronizer pairs kept in order %d" [dict size $second_of]] \
  "Every hop from QN to SI inverts, so a chain of odd length inverts its data."
set file [open $report_dir/scan_chains.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Chain description for the shift simulation, as JSON
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set file [open $pnr_dir/3_3_scan_chains.json w]
puts $file "\{\"design\": [json_string [$block getName]], \"chains\": \["
set separator ""
foreach description $descriptions {
  dict with description {
    puts -nonewline $file $separator
    puts $file "  \{\"chain\": $chain, \"clock\": [json_string $clock],"
    puts $file "   \"scan_in\": [json_string scan_in\[$chain\]], \"scan_out\": [json_string scan_out\[$chain\]],"
    puts $file "   \"length\": [llength $members], \"inversions\": $inversions, \"wire_um\": [format %.1f $wire],"
    puts $file "   \"flops\": \[[join [lmap flop $members {json_string $flop}] {, }]\]\}"
  }
  set separator ","
}
puts $file "\]\}"
close $file

write_db $pnr_dir/3_3_scan.odb
