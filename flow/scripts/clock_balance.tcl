# ===========================================================================
# clock_balance.tcl - slow clock nets split by location
# ===========================================================================

# The builder ends some branches early and hangs a dozen or more leaf
# buffers on one long net (159 fF and a 226 ps edge at SS in the first
# one-lane tree), which makes those leaves 200 ps late. Every clock net whose
# loads see an edge slower than clock_split_slew is split into groups no
# wider than clock_split_span, each behind a repeater at its centre. A clock
# gate whose own net is that slow is made larger instead, up to the largest
# gate, since a repeater behind it would delay its registers alone.

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $loads
}

proc worst_load_slew {loads} {
  set worst 0.0
  foreach load $loads {
    set iterm [lindex $load 0]
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set split_block [ord::get_db_block]
set split_dbu [$split_block getDbUnitsPerMicron]
set split_span [expr {round($clock_split_span * $split_dbu)}]
set split_nets {}
foreach net [$split_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [clock_loads $net]
  if {[llength $loads] < 2} {
    continue
  }
  set slew [worst_load_slew $loads]
  if {$slew > $clock_split_slew} {
    lappend split_nets [list $net $slew $loads]
  }
}

set repeaters 0
foreach entry $split_nets {
  lassign $entry net slew loads
  set groups [split_by_location $loads $clock_split_loads $split_span]
  foreach group $groups {
    lassign [group_centre $group] x y
    set pins [lmap load $group {
      set iterm [lindex $load 0]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell $clock_split_buffer -net [get_nets [$net getName]] \
      -load_pins $pins -location [list [expr {$x / double($split_dbu)}] [expr {$y / double($split_dbu)}]] \
      -buffer_name clksplit_$repeaters -net_name clksplit_net_$repeaters
    [[lindex $group 0 0] getNet] setSigType CLOCK
    incr repeaters
  }
  puts [format "Clock net %s: %.1f ps, %d loads in %d groups" [$net getName] $slew [llength $loads] [llength $groups]]
}
estimate_parasitics -placement
puts "Clock nets split: [llength $split_nets], repeaters $repeaters"

set gate_masters [lmap name $gate_upsizes {[ord::get_db] findMaster $name}]
set gates_upsized 0
foreach inst [$split_block getInsts] {
  set master [$inst getMaster]
  set index [lsearch -exact [lmap gate_master $gate_masters {$gate_master getName}] [$master getName]]
  if {$index < 0} {
    continue
  }
  set loads [clock_loads [[$inst findITerm GCLK] getNet]]
  while {[worst_load_slew $loads] > $clock_split_slew && $index < [llength $gate_masters] - 1} {
    incr index
    $inst swapMaster [lindex $gate_masters $index]
    incr gates_upsized
  }
}
puts "Clock gate size steps: $gates_upsized"
estimate_parasitics -placement
