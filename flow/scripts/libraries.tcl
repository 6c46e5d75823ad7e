# ===========================================================================
# libraries.tcl - Liberty by corner, settings and threads
# ===========================================================================

set_thread_count 4

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}

# Placement works at SS alone. From the clock tree on, hold is repaired at FF
# too, so those stages set ANALYSIS_CORNERS to "ss ff".
set analysis_corners ss
if {[info exists ::env(ANALYSIS_CORNERS)]} {
  set analysis_corners $::env(ANALYSIS_CORNERS)
}
if {[llength $analysis_corners] > 1} {
  define_corners {*}$analysis_corners
}

# Cells, every threshold voltage that synthesis may pick
source $platform_dir/liberty_suppressions.tcl
foreach corner $analysis_corners {
  set corner_option [expr {[llength $analysis_corners] > 1 ? [list -corner $corner] : {}}]
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$corner_option [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }

  # The SRAM views are single typical tables, so every SRAM path is an
  # estimate. The constraints give them 10% derates.
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$macro.lib
  }
}

# ---------------------------------------------------------------------------
# Wire estimates
# ---------------------------------------------------------------------------
# The platform's layer values stay in force for global routing. Placement
# and the tree stage replace its signal wire values with the settings'.
proc set_wire_estimates {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -signal -resistance $::signal_wire_resistance -capacitance $::signal_wire_capacitance
}

# ---------------------------------------------------------------------------
# Respin paths
# ---------------------------------------------------------------------------
# The registers that the two respin changes rewire must keep setup slack at
# SS for the spare gates. Each stage reports the worst slack into and out of
# each of them.
proc worst_slack_of {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_respin_paths {report} {
  set file [open $report a]
  puts $file "Respin paths, worst setup slack (ps) into and out of each register"
  foreach pattern $::respin_hooks {
    set flops [get_cells -quiet $pattern]
    if {[llength $flops] == 0} {
      close $file
      error "Respin register $pattern is not in the netlist"
    }
    set into [worst_slack_of [get_pins -of_objects $flops -filter "direction == input"]]
    set out_of [worst_slack_of [get_pins -of_objects $flops -filter "direction == output"]]
    puts $file [format "  %-44s into %8.1f  out of %8.1f" $pattern $into $out_of]
  }
  close $file
}
