# ===========================================================================
# eco_issue_rule.tcl - issue rule of the respin from spare cells
# ===========================================================================

source [file join [file dirname [info script]] eco_common.tcl]
source $flow_dir/respin_settings.tcl
if {$respin_few_credit_drive ni {pairs quads}} {
  error "ECO: respin_few_credit_drive $respin_few_credit_drive is not pairs or quads"
}

# ---------------------------------------------------------------------------
# Registers and points of change
# ---------------------------------------------------------------------------
# The credit register's D nets carry the next count with its reset. Each
# older_done register drives its own next state and one eligibility gate,
# which reads it inverted (QN). That pin moves to older_done_n | few_credits.
# Where an inverter already gives older_done, a NAND with few_credits_n
# gives the same.
set credits [find_register_bits u_cache.u_missq.credits]
set older_done [find_register_bits u_cache.u_missq.older_done]
if {[dict size $credits] != 4 || [dict size $older_done] != 16} {
  error "ECO: found [dict size $credits] credit and [dict size $older_done] older_done registers, expected 4 and 16"
}
set credit_next [lmap index {0 1 2 3} {pin_net [dict get $credits $index] D}]

set entries [dict create]
foreach index [lsort -integer [dict keys $older_done]] {
  set flop [dict get $older_done $index]
  set inverted [pin_net $flop QN]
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
  puts "ECO older_done\[$index\]: [[$load getInst] getName] [[[$load getInst] getMaster] getName]/[[$load getMTerm] getName],\
    inverter output [expr {$true_net eq "NULL" ? "none" : [$true_net getName]}]"
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
set spares [free_spares]
set spare_inst [dict create]
set group_place [dict create]
foreach spare $spares {
  lassign $spare group role inst x y
  dict set spare_inst $group $role $inst
  dict set group_place $group [list $x $y]
}
set taken [dict create]

proc nearest_spare {roles x y} {
  global spares taken
  set best ""
  foreach spare $spares {
    lassign $spare group role inst sx sy
    if {$role ni $roles || [dict exists $taken [$inst getName]]} {
      continue
    }
    set d [distance $sx $sy $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare among $roles"
  }
  dict set taken [$best getName] 1
  return [list $best $best_distance]
}

# The eligibility gates are split in two halves along their wider spread,
# and each half gets its own few_credits flop, a clone of the other, at its
# centre. Each flop's QN gives few_credits_n to its half.
set xs [lmap {index entry} $entries {dict get $entry x}]
set ys [lmap {index entry} $entries {dict get $entry y}]
set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
                ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? "x" : "y"}]
set order [lsort -integer -index 1 [lmap {index entry} $entries {list $index [dict get $entry $axis]}]]
set halves [list [lmap item [lrange $order 0 7] {lindex $item 0}] [lmap item [lrange $order 8 end] {lindex $item 0}]]

set half_flops {}
foreach half $halves {
  set sum_x 0
  set sum_y 0
  foreach index $half {
    incr sum_x [dict get $entries $index x]
    incr sum_y [dict get $entries $index y]
  }
  lassign [nearest_spare {flop0 flop1} [expr {$sum_x / 8}] [expr {$sum_y / 8}]] flop d
  if {![string match *clk_core* [[pin_net $flop CLK] getName]]} {
    error "ECO: [$flop getName] is clocked by [[pin_net $flop CLK] getName], not by clk_core"
  }
  lappend half_flops $flop
  puts [format "ECO few_credits flop %s, %.1f um from its half, clock %s" [$flop getName] \
    [expr {$d / double($dbu)}] [[pin_net $flop CLK] getName]]
}

# Masks, one for each eligibility gate, nearest first
set masks [dict create]
foreach index [dict keys $entries] {
  set entry [dict get $entries $index]
  set roles [expr {[dict get $entry true] eq "NULL" ? {mux} : {nand2 aoi22}}]
  dict set masks $index [nearest_spare $roles [dict get $entry x] [dict get $entry y]]
}

# Decode of the next count (NOR2, NAND2 and AO22 of one group), in the group
# nearest the credit register and the two flops
set anchors [concat [dict values $credits] $half_flops]
lassign [centre $anchors] decode_x decode_y
set decode_group ""
dict for {group roles} $spare_inst {
  set complete 1
  foreach role {nor2 nand2 mux} {
    if {![dict exists $roles $role] || [dict exists $taken [[dict get $roles $role] getName]]} {
      set complete 0
    }
  }
  if {!$complete} {
    continue
  }
  set d [distance {*}[dict get $group_place $group] $decode_x $decode_y]
  if {$decode_group eq "" || $d < $decode_distance} {
    set decode_group $group
    set decode_distance $d
  }
}
if {$decode_group eq ""} {
  error "ECO: no spare group has a free NOR2, NAND2 and AO22"
}
foreach role {nor2 nand2 mux} {
  dict set taken [[dict get $spare_inst $decode_group $role] getName] 1
}

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------
start_edits

# few_credits' = !(c3 | c2) & !(c1 & c0) of the next count. The AO22's
# second pair stays on its tie net, which makes it an AND2.
lassign $credit_next c0 c1 c2 c3
set upper_clear [new_net issue_rule_upper_clear]
set lower_clear [new_net issue_rule_lower_clear]
set few_next [new_net issue_rule_few_next]
wire_spare [dict get $spare_inst $decode_group nor2]  [list A $c3 B $c2 Y $upper_clear]
wire_spare [dict get $spare_inst $decode_group nand2] [list A $c1 B $c0 Y $lower_clear]
wire_spare [dict get $spare_inst $decode_group mux]   [list A1 $upper_clear A2 $lower_clear Y $few_next]
puts "ECO few-credit decode: group $decode_group (nor2, nand2, mux)"

# An AO22 mask reads few_credits on both pins of its second pair. One
# inverter for each half drove eight masks, 16 pins and 26.8 fF with a
# 407.5 ps edge, and event_held missed setup by 24.0 ps (respin-04). In
# pairs, each inverter serves two masks, beside the first of them. In
# quads, each serves four neighbouring masks from the spare inverter
# nearest their centre, so the flop drives two inverters, not four. A
# constant one on the second pin of each pair, from one spare inverter for
# all sixteen masks, carried 53.8 fF with an 811 ps edge (respin-08).
foreach half $halves flop $half_flops {
  wire_spare $flop [list D $few_next]
  set few_n [pin_net $flop QN]
  set few ""
  set few_loads 0
  set per_inverter [expr {$respin_few_credit_drive eq "quads" ? 4 : 2}]
  foreach index $half {
    lassign [dict get $masks $index] inst d
    set entry [dict get $entries $index]
    set masked [new_net issue_rule_older_done_n_$index]
    switch -glob [$inst getName] {
      *_mux {
        if {$few eq "" || $few_loads >= $per_inverter} {
          if {$respin_few_credit_drive eq "quads"} {
            set quad [lrange $half [lsearch $half $index] [expr {[lsearch $half $index] + 3}]]
            lassign [centre [lmap member $quad {lindex [dict get $masks $member] 0}]] near_x near_y
          } else {
            lassign [$inst getLocation] near_x near_y
          }
          lassign [nearest_spare {inv} $near_x $near_y] inverter
          set few [new_net issue_rule_few_[string map {spare_ {}} [$inverter getName]]]
          wire_spare $inverter [list A $few_n Y $few]
          set few_loads 0
        }
        incr few_loads
        set inverted [dict get $entry inverted]
        wire_spare $inst [list A1 $inverted A2 $inverted B1 $few B2 $few Y $masked]
      }
      *_nand2 {
        wire_spare $inst [list A [dict get $entry true] B $few_n Y $masked]
      }
      *_aoi22 {
        set true_net [dict get $entry true]
        wire_spare $inst [list A1 $true_net A2 $few_n B1 $true_net B2 $few_n Y $masked]
      }
    }
    move_pin [dict get $entry load] $masked
    puts [format "ECO older_done\[%d\]: %s as mask, %.1f um from its gate" $index [$inst getName] \
      [expr {$d / double($dbu)}]]
  }
}

finish_eco issue_rule

# Setup through the masks and into the flops, hold into the flops
report_checks -path_delay max -through [get_nets issue_rule_older_done_n_*] -format full_clock_expanded \
  -digits 1 -fields {slew cap fanout} >> $report
foreach flop $half_flops {
  report_checks -path_delay max -to [get_pins [$flop getName]/D] -digits 1 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -to [get_pins [$flop getName]/D] -digits 1 >> $report
}
report_checks -path_delay max -to [get_pins {u_cache.u_missq.issue_index*/D u_cache.u_missq.issue_valid*/D u_cache.u_missq.event_held*/D}] \
  -group_path_count 6 -endpoint_path_count 1 -digits 1 -format end >> $report
