# ===========================================================================
# eco_issue_rule.tcl - issue-rule respin from spare gates
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 3

set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
suppress_message ODB 383

# ---------------------------------------------------------------------------
# Registers of the miss queue
# ---------------------------------------------------------------------------
# Synthesis keeps the register names, with a suffix for the flop type, and
# the escapes of the brackets are dropped before matching.
proc missq_register {block name} {
  set flops [dict create]
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp "^u_cache\\.u_missq\\.${name}\\\[(\\d+)\\\]\\\$" $plain -> index]} {
      dict set flops $index $inst
    }
  }
  return $flops
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# Input pins that a net reaches, through buffers
proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set loads [concat $loads [logic_loads [[$inst getFirstOutput] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Combinational instances in the fan-in of a pin, up to registers and macros
proc fanin_cone {iterm} {
  set cone [dict create]
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $cone [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cone
}

set credits [missq_register $block credits]
set older_done [missq_register $block older_done]
if {[dict size $credits] != 4 || [dict size $older_done] != 16} {
  error "ECO: found [dict size $credits] credit and [dict size $older_done] older_done registers, expected 4 and 16"
}

# ---------------------------------------------------------------------------
# Points of change
# ---------------------------------------------------------------------------
# The credit count after this cycle's request and return is the D input of
# the credit register. Each older_done register drives its own next state
# and one eligibility gate, which reads it inverted (QN). That gate's pin is
# moved to older_done_n | few_credits. Where an inverter already gives
# older_done, a NAND with few_credits_n gives the same, which lets a group
# serve more than one entry.
set credit_next {}
foreach index {0 1 2 3} {
  lappend credit_next [[[dict get $credits $index] findITerm D] getNet]
}

set entries {}
foreach index [lsort -integer [dict keys $older_done]] {
  set flop [dict get $older_done $index]
  set inverted [[$flop findITerm QN] getNet]
  set own_cone [fanin_cone [$flop findITerm D]]
  set eligibility {}
  set true_net NULL
  foreach load [logic_loads $inverted] {
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    if {[is_inverter $inst]} {
      set true_net [[$inst findITerm Y] getNet]
    }
    if {![dict exists $own_cone [$inst getName]]} {
      lappend eligibility $load
    }
  }
  if {[llength $eligibility] != 1} {
    error "ECO: older_done\[$index\] has [llength $eligibility] loads outside its own next state, expected 1"
  }
  set load [lindex $eligibility 0]
  lassign [[$load getInst] getLocation] x y
  dict set entries $index [dict create load $load inverted $inverted true $true_net x $x y $y]
  puts "ECO older_done\[$index\]: [[$load getInst] getName] [[[$load getInst] getMaster] getName]/[[$load getMTerm] getName], inverter output [expr {$true_net eq "NULL" ? "none" : [$true_net getName]}]"
}

# ---------------------------------------------------------------------------
# Free spare gates
# ---------------------------------------------------------------------------
# A spare is free while every input is on its group's tie net and its output
# is open.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(nand2|nor2|inv|mux|aoi22)$} [$inst getName] -> group role]} {
    continue
  }
  set tie [$block findNet spare_${group}_low]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    lassign [$inst getLocation] x y
    lappend spares [list $group $role $inst $x $y]
  }
}
puts "ECO free spare gates: [llength $spares]"

proc distance {x1 y1 x2 y2} {
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set roles_by_group [dict create]
foreach spare $spares {
  lassign $spare group role inst x y
  dict lappend roles_by_group $group $role
  dict set spare_inst $group $role $inst
  dict set group_place $group [list $x $y]
}

# Masks, nearest first. A NAND2, or an AOI22 wired as one, takes older_done
# and few_credits_n. An entry with no older_done net takes a mux (AO22),
# with older_done_n on both inputs of one AND and few_credits on both of the
# other.
set candidates {}
foreach spare $spares {
  lassign $spare group role inst x y
  if {$role ni {mux nand2 aoi22}} {
    continue
  }
  dict for {index entry} $entries {
    if {($role eq "mux") == ([dict get $entry true] eq "NULL")} {
      lappend candidates [list [distance $x $y [dict get $entry x] [dict get $entry y]] $index $inst $role $group]
    }
  }
}
set used_cells [dict create]
set masks [dict create]
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate d index inst role group
  if {[dict exists $masks $index] || [dict exists $used_cells [$inst getName]]} {
    continue
  }
  dict set masks $index [list $inst $role $group $d]
  dict set used_cells [$inst getName] 1
}
foreach index [dict keys $entries] {
  if {![dict exists $masks $index]} {
    error "ECO: no free spare gate for older_done\[$index\]"
  }
}

# Few-credit decode (AO22, NOR2 and inverter) in the group closest in sum
# to the credit register and to the masks. The NOR2 is the weakest gate, so
# it drives only its neighbour inverter and the AO22 masks, and the
# inverter drives the rest.
set sum_x 0
set sum_y 0
foreach index {0 1 2 3} {
  lassign [[dict get $credits $index] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set sinks [list [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]]
dict for {index mask} $masks {
  lappend sinks [dict get $group_place [lindex $mask 2]]
}
set decode_group ""
set best 1e18
dict for {group roles} $roles_by_group {
  if {[llength [lsearch -all -inline -regexp $roles {^(mux|nor2|inv)$}]] != 3} {
    continue
  }
  if {[dict exists $used_cells [[dict get $spare_inst $group mux] getName]]} {
    continue
  }
  set d 0
  foreach sink $sinks {
    set d [expr {$d + [distance {*}[dict get $group_place $group] {*}$sink]}]
  }
  if {$d < $best} {
    set best $d
    set decode_group $group
  }
}
if {$decode_group eq ""} {
  error "ECO: no spare group has a free AO22, NOR2 and inverter"
}

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------
# The router must see the edits, so the incremental session starts first,
# with the base's layers. Spare cells and tie nets are dont_touch, which
# blocks connect, so that is lifted around each edit and set again.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc wire_spare {inst pins} {
  global block
  set group [lindex [split [$inst getName] _] 1]
  set tie [$block findNet spare_${group}_low]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  touch $tie
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch 1
  $tie setDoNotTouch 1
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

lassign $credit_next c0 c1 c2 c3
set upper [new_net issue_rule_credits_upper]
set few [new_net issue_rule_few_credits]
set few_n [new_net issue_rule_few_credits_n]
wire_spare [dict get $spare_inst $decode_group mux] [list A1 $c1 A2 $c0 B1 $c2 B2 $c2 Y $upper]
wire_spare [dict get $spare_inst $decode_group nor2] [list A $upper B $c3 Y $few]
wire_spare [dict get $spare_inst $decode_group inv] [list A $few Y $few_n]
puts "ECO few-credit decode: group $decode_group (mux, nor2, inv)"

set groups [list $decode_group]
set gates 3
foreach index [lsort -integer [dict keys $entries]] {
  lassign [dict get $masks $index] inst role group d
  set entry [dict get $entries $index]
  set masked [new_net issue_rule_older_done_n_$index]
  switch $role {
    mux {
      set inverted [dict get $entry inverted]
      wire_spare $inst [list A1 $inverted A2 $inverted B1 $few B2 $few Y $masked]
    }
    nand2 {
      wire_spare $inst [list A [dict get $entry true] B $few_n Y $masked]
    }
    aoi22 {
      set true_net [dict get $entry true]
      wire_spare $inst [list A1 $true_net A2 $few_n B1 $true_net B2 $few_n Y $masked]
    }
  }
  set load [dict get $entry load]
  touch [$load getNet]
  $load disconnect
  $load connect $masked
  if {$group ni $groups} {
    lappend groups $group
  }
  incr gates
  puts [format "ECO older_done\[%d\]: %s as mask, %.1f um from its gate" $index [$inst getName] \
    [expr {$d / double([$block getDbUnitsPerMicron])}]]
}
puts "ECO spare gates used: $gates in [llength $groups] groups ([join [lsort -integer $groups] {, }])"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Only nets whose pins changed lose their wires. Detailed routing then
# routes them again in V1 and above, on the layers set above, because this
# release of the router refuses layer options of its own (DRT-0509).
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO nets touched: [dict size $touched], wires removed: $destroyed"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# The rewired netlist, for the equivalence check ahead of routing
write_db $eco_dir/6_rewired.odb
if {[info exists ::env(ECO_REWIRE_ONLY)]} {
  exit
}

source [file join [file dirname [info script]] eco_route.tcl]
route_changed_nets $report_dir/eco_route_drc.rpt 64 $report_dir/eco_route.log
global_connect

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

# ---------------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef

set report $report_dir/eco_final.rpt
file delete $report
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -digits 1}
report_checks -path_delay max -through [get_nets issue_rule_few_credits] -format full_clock_expanded -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay max -to [get_pins {u_cache.u_missq.issue_index*/D u_cache.u_missq.issue_valid*/D u_cache.u_missq.event_held*/D}] \
  -group_path_count 6 -endpoint_path_count 1 -digits 1 -format summary >> $report
