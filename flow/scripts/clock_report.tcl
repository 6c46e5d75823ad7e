# ===========================================================================
# clock_report.tcl - clock sinks, roots and SRAM margins
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

# The report runs beside the place-and-route stages, so it keeps to two
# threads.
set_thread_count 2

read_db $::env(CLOCK_DB)
suppress_message ODB 383
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Without a SPEF the clock nets are estimated on M5, as in the clock tree
# stage, because the trunks are routed on M5 and above.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Clock report on $::env(CLOCK_DB), $parasitics, corner $analysis_corners"

# ---------------------------------------------------------------------------
# Report file
# ---------------------------------------------------------------------------
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set csv [open $::env(CLOCK_CSV) w]
puts $csv "clock,pin,master,kind,x_um,y_um,arrival_ps,value"

# Locations count from the die's lower left corner
proc write_row {clock pin master kind x y arrival {value ""}} {
  if {$x ne ""} {
    set x [format %.3f [expr {($x - [$::die xMin]) / double($::dbu)}]]
    set y [format %.3f [expr {($y - [$::die yMin]) / double($::dbu)}]]
  }
  puts $::csv [join [list $clock $pin $master $kind $x $y $arrival $value] ,]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc late_rise {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [format %.1f $arrival]
}

proc is_buffer {master} {
  if {![dict exists $::buffer_masters $master]} {
    set cell [lindex [get_lib_cells */$master] 0]
    dict set ::buffer_masters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $::buffer_masters $master]
}
set buffer_masters {}

write_row "" "" "" die [$die xMax] [$die yMax] ""

# ---------------------------------------------------------------------------
# Roots
# ---------------------------------------------------------------------------
# A clock can reach its tree through a chain of repair buffers with one load
# each. The root is the buffer at the end of that chain, whose net is the
# first to branch, so the check sees where the tree spreads and not where
# the pin is.
foreach clock {clk_core clk_ring} {
  set net [[$block findBTerm $clock] getNet]
  set root NULL
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set first [lindex $loads 0]
    if {[llength $loads] != 1 || ![is_buffer [[[$first getInst] getMaster] getName]]} {
      break
    }
    set root [$first getInst]
    set net [[$root findITerm Y] getNet]
  }
  if {$root eq "NULL"} {
    error "$clock drives no single buffer from its pin"
  }
  set input [$root findITerm A]
  set box [$root getBBox]
  write_row $clock [get_full_name [sta_pin $input]] [[$root getMaster] getName] root \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [late_rise [sta_pin $input]]
  puts "$clock root [$root getName] with [llength $loads] loads"
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# Each tree is walked from its pin through buffers and clock gates. A load
# that is neither, nor a register or SRAM clock pin, is written with kind
# "other" so that the check stops on it.
set sink_count {}
set sink_pins {}
foreach clock {clk_core clk_ring} {
  set pending [list [[$block findBTerm $clock] getNet]]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [sta_pin $iterm]
      if {[[$inst getMaster] isBlock]} {
        set kind sram
      } elseif {[string match ICG* $master]} {
        set kind gate
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[is_buffer $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
        continue
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } else {
        set kind other
      }
      write_row $clock [get_full_name $pin] $master $kind {*}[pin_centre $iterm] [late_rise $pin]
      dict incr sink_count "$clock $kind"
      dict set sink_pins [get_full_name $pin] 1
    }
  }
}
dict for {key count} $sink_count {
  puts [format "%-20s %6d sinks" $key $count]
}

# A register clock pin that the walk missed is clocked through logic
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $sink_pins [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed]} {
  error "[llength $missed] register clock pins not reached from the clock pins: [lrange $missed 0 9]"
}

# ---------------------------------------------------------------------------
# SRAM inputs
# ---------------------------------------------------------------------------
# Worst setup slack over the data, address and enable pins of every macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set worst_slack ""
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta_pin $iterm]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      continue
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_iterm $iterm
    }
  }
}
if {$worst_slack eq ""} {
  error "no SRAM input pin has a setup slack"
}
set worst_pin [sta_pin $worst_iterm]
write_row clk_core [get_full_name $worst_pin] [[[$worst_iterm getInst] getMaster] getName] sram_setup \
  {*}[pin_centre $worst_iterm] "" [format %.1f $worst_slack]

# Hold buffers in the fan-in of the macro inputs, back to the registers and
# ports. Macro outputs end the cone too.
set stops {}
foreach cell [all_registers] {
  dict set stops [sta::sta_to_db_inst $cell] 1
}
foreach macro $macros {
  dict set stops $macro 1
}
set visited {}
set hold_buffers 0
set pending {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pending $net
    }
  }
}
for {set index 0} {$index < [llength $pending]} {incr index} {
  set net [lindex $pending $index]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $stops $inst] || [dict exists $visited $inst]} {
    continue
  }
  dict set visited $inst 1
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
      lappend pending $input
    }
  }
}
write_row clk_core "" "" sram_hold_buffers "" "" "" $hold_buffers
puts "SRAM inputs: worst setup slack $worst_slack ps at [get_full_name $worst_pin],\
 $hold_buffers hold buffers in [dict size $visited] cells of fan-in"

# Hold buffers in the whole block, by the repair's instance names
set all_hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr all_hold_buffers
  }
}
write_row clk_core "" "" all_hold_buffers "" "" "" $all_hold_buffers
puts "Hold buffers in the block: $all_hold_buffers"

close $csv
