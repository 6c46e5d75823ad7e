# ===========================================================================
# handoff_sdc.tcl - stand-alone SDC from a mode's constraints
# ===========================================================================

# The mode's SDC is evaluated in a child interpreter in which every SDC
# command and query only records itself. Variables, loops and sourced files
# are thereby resolved, and the text that comes out reads without them.

namespace eval handoff_sdc {
  variable queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers
  }
  variable commands {
    create_clock create_generated_clock set_propagated_clock
    set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
    set_case_analysis set_driving_cell set_input_transition set_load
    set_timing_derate set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout
  }
  # The constraints source this helper for their port budgets. It is left
  # out, and at_mean_arrival below puts the arrival in as a number.
  variable signoff_helper /opt/signoff/sdc.tcl
}

# ---------------------------------------------------------------------------
# Recording
# ---------------------------------------------------------------------------

proc handoff_sdc::query {name args} {
  variable texts
  variable queried
  set handle "@query[dict size $texts]"
  dict set texts $handle "\[[words [list $name {*}$args]]\]"
  dict set queried $handle [list $name $args]
  return $handle
}

# The port names of a get_ports query
proc handoff_sdc::port_names {handle} {
  variable queried
  lassign [dict get $queried $handle] name arguments
  if {$name ne "get_ports"} {
    return {}
  }
  set names {}
  foreach argument $arguments {
    if {![string match -* $argument]} {
      lappend names {*}$argument
    }
  }
  return $names
}

proc handoff_sdc::words {words} {
  variable texts
  set out {}
  foreach word $words {
    if {[dict exists $texts $word]} {
      lappend out [dict get $texts $word]
    } else {
      lappend out [list $word]
    }
  }
  return [join $out " "]
}

proc handoff_sdc::at_mean_arrival {clock} {
  return [list -clock $clock -mean_arrival_of $clock]
}

proc handoff_sdc::source_file {reader path} {
  variable signoff_helper
  if {[file normalize $path] eq $signoff_helper} {
    return
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  $reader eval $text
}

# Port delays that count from the mean arrival get it added (inputs) or
# taken off (outputs). A -max delay takes the mean late arrival and a -min
# delay the mean early one, as the timer does with the reference pin of the
# constraints. Without arrivals these delays are left out.
proc handoff_sdc::record {command args} {
  variable lines
  variable texts
  variable arrivals
  variable clock_ports

  if {$command in {set_input_delay set_output_delay}} {
    set index [lsearch -exact $args -mean_arrival_of]
    if {$index >= 0} {
      set clock [lindex $args $index+1]
      set args [lreplace $args $index $index+1]
      if {![dict size $arrivals]} {
        return
      }
      if {![dict exists $arrivals $clock]} {
        error "handoff_sdc: no mean arrival for $clock"
      }
      if {"-max" in $args && "-min" ni $args} {
        set arrival [dict get $arrivals $clock late]
      } elseif {"-min" in $args && "-max" ni $args} {
        set arrival [dict get $arrivals $clock early]
      } else {
        error "handoff_sdc: $command from the mean arrival needs -max or -min"
      }
      set position [delay_position $args]
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      lset args $position [format %.1f [expr {[lindex $args $position] + $sign * $arrival}]]
    }
  }

  if {$command in {create_clock create_generated_clock}} {
    foreach word $args {
      if {[dict exists $texts $word]} {
        lappend clock_ports {*}[port_names $word]
      }
    }
  }

  # The top drives the clock pins from its own tree, and write_timing_model
  # would add a clock driver's delay to every arc, so the clock pins get no
  # driving cell
  if {$command eq "set_driving_cell"} {
    set kept {}
    foreach word $args {
      if {[dict exists $texts $word] && [dict get $texts $word] eq {[all_inputs]}} {
        set word [query all_inputs -no_clocks]
      } elseif {[dict exists $texts $word] && [llength [port_names $word]]} {
        set others [lmap port [port_names $word] {expr {$port in $clock_ports ? [continue] : $port}}]
        if {![llength $others]} {
          return
        }
        set word [query get_ports $others]
      }
      lappend kept $word
    }
    set args $kept
  }

  lappend lines [list $command [words [list $command {*}$args]]]
}

# The delay is the first word that is neither an option nor its value
proc handoff_sdc::delay_position {words} {
  set valued {-clock -reference_pin}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $valued} {
      incr index
    } elseif {![string match -* $word]} {
      return $index
    }
  }
  error "handoff_sdc: no delay in $words"
}

# ---------------------------------------------------------------------------
# Flattening
# ---------------------------------------------------------------------------

# Returns the commands of sdc_file as text, one a line. means holds the
# early and late mean register arrival of each clock
# ({clock {early E late L}}), in the session's time unit.
proc handoff_sdc::flatten {sdc_file means} {
  variable queries
  variable commands
  variable lines {}
  variable texts [dict create]
  variable queried [dict create]
  variable clock_ports {}
  variable arrivals $means

  set reader [interp create]
  foreach name $queries {
    $reader alias $name ::handoff_sdc::query $name
  }
  foreach name $commands {
    $reader alias $name ::handoff_sdc::record $name
  }
  $reader alias at_mean_arrival ::handoff_sdc::at_mean_arrival
  $reader alias source ::handoff_sdc::source_file $reader
  try {
    source_file $reader $sdc_file
  } finally {
    interp delete $reader
  }

  # Clocks are propagated through the built tree
  set text {}
  set previous ""
  set clocks_done 0
  foreach line $lines {
    lassign $line command words
    if {!$clocks_done && $previous in {create_clock create_generated_clock}
        && $command ni {create_clock create_generated_clock}} {
      append text "\nset_propagated_clock \[all_clocks\]\n"
      set clocks_done 1
    }
    if {$previous ne "" && $command ne $previous} {
      append text "\n"
    }
    append text "$words\n"
    set previous $command
  }
  return $text
}
