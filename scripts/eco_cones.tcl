# ===========================================================================
# eco_cones.tcl - register input cones of a netlist as a module
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(CONE_DESIGN)
set target_file $::env(CONE_TARGETS)

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $design
  link_design elnath_tmu
}
set block [ord::get_db_block]

proc is_cut {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}
}

# Port names are the pin's instance and pin, with every other character
# replaced, so that both netlists give the same name to the same register.
proc port_name {prefix text} {
  return ${prefix}_[regsub -all {[^A-Za-z0-9]} [string map {\\ {}} $text] _]
}

# ---------------------------------------------------------------------------
# Registers reached from the used spare gates
# ---------------------------------------------------------------------------
if {[info exists ::env(CONE_FROM_SPARES)] && $::env(CONE_FROM_SPARES)} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_(nand2|nor2|inv|mux|aoi22|xor2)$} [$inst getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  set seen [dict create]
  set targets [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_cut $inst]} {
        dict set targets [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName]
      } else {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  set channel [open $target_file w]
  dict for {name pin} $targets {
    puts $channel "$name $pin"
  }
  close $channel
}

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
set channel [open $target_file]
set targets [split [string trim [read $channel]] \n]
close $channel

set cells [dict create]
set inputs [dict create]
set outputs {}
set todo {}
foreach line $targets {
  lassign $line name pin
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  set net [[$inst findITerm $pin] getNet]
  lappend outputs [list [port_name d $name/$pin] $net]
  lappend todo $net
}

# A net is cut where a register, macro or clock gate drives it, or a port.
# Every other driver joins the cone.
set net_port [dict create]
set visited [dict create]
while {[llength $todo] > 0} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    set port [port_name in [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]]
    dict set inputs $port 1
    dict set net_port [$net getName] $port
    continue
  }
  set inst [$driver getInst]
  if {[is_cut $inst]} {
    set port [port_name q [$inst getName]/[[$driver getMTerm] getName]]
    dict set inputs $port 1
    dict set net_port [$net getName] $port
    continue
  }
  dict set cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
  }
}

# ---------------------------------------------------------------------------
# Module
# ---------------------------------------------------------------------------
proc wire_name {net} {
  global net_port
  if {[dict exists $net_port [$net getName]]} {
    return [dict get $net_port [$net getName]]
  }
  return "\\[string map {\\ {}} [$net getName]] "
}

set channel [open $::env(CONE_OUT) w]
puts $channel "module cone ("
set ports [concat [lmap port [lsort [dict keys $inputs]] {list input $port}] \
                  [lmap output $outputs {list output [lindex $output 0]}]]
puts $channel [join [lmap port $ports {format "  %s %s" {*}$port}] ",\n"]
puts $channel ");"
set wires [dict create]
dict for {name inst} $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" && ![dict exists $net_port [$net getName]]} {
      dict set wires [wire_name $net] 1
    }
  }
}
foreach wire [dict keys $wires] {
  puts $channel "  wire $wire;"
}
foreach output $outputs {
  lassign $output port net
  puts $channel "  assign $port = [wire_name $net];"
}
dict for {name inst} $cells {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins ".[[$iterm getMTerm] getName]([wire_name [$iterm getNet]])"
    }
  }
  puts $channel "  [[$inst getMaster] getName] \\[string map {\\ {}} $name] ([join $pins {, }]);"
}
puts $channel "endmodule"
close $channel
puts "cones: [llength $outputs] registers, [dict size $cells] cells, [dict size $inputs] inputs"
