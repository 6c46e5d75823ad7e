# ===========================================================================
# eco_status_error.tcl - sticky fill-error bit from spare cells
# ===========================================================================

source [file join [file dirname [info script]] eco_common.tcl]

# ---------------------------------------------------------------------------
# Registers and points of change
# ---------------------------------------------------------------------------
# Flops have QN only and hold the register's own value, so each QN net is
# the register inverted. Bit 0 of the STATUS read data joins read_data[0]
# at its D pin, where the old next state is kept whenever no status read is
# performed.
set fill_error_strobe [find_register u_cache.u_fill.event_fill_error]
set write_strobe      [find_register u_regs.write_status]
set status_select     [find_register u_regs.select_status]
set perform           [find_register u_regs.perform]
set read_bit          [find_register {u_regs.read_data[0]}]

set strobe_n  [pin_net $fill_error_strobe QN]
set write_n   [pin_net $write_strobe QN]
set select_n  [pin_net $status_select QN]
set perform_n [pin_net $perform QN]
set read_next [pin_net $read_bit D]

# ---------------------------------------------------------------------------
# Spare group
# ---------------------------------------------------------------------------
# One group holds the whole change: the flop, two inverters (the NAND2 with
# both inputs on one net is the second), the AOI22, the NOR2 and the AO22.
# The group nearest the registers that it joins is taken.
set needed {flop0 inv nand2 aoi22 nor2 mux}
set roles [dict create]
foreach spare [free_spares] {
  lassign $spare group role inst x y
  dict set roles $group $role $inst
}
lassign [centre [list $fill_error_strobe $write_strobe $status_select $perform $read_bit]] centre_x centre_y
set best ""
foreach group [dict keys $roles] {
  set complete 1
  foreach role $needed {
    if {![dict exists $roles $group $role]} {
      set complete 0
    }
  }
  if {!$complete} {
    continue
  }
  lassign [[dict get $roles $group flop0] getLocation] x y
  set d [distance $x $y $centre_x $centre_y]
  if {$best eq "" || $d < $best_distance} {
    set best $group
    set best_distance $d
  }
}
if {$best eq ""} {
  error "ECO: no spare group has a free flop, inverter, NAND2, AOI22, NOR2 and AO22"
}
set flop [dict get $roles $best flop0]
puts [format "ECO status group %d, %.1f um from the registers it joins, flop clock %s" \
  $best [expr {$best_distance / double($dbu)}] [[pin_net $flop CLK] getName]]

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------
start_edits

# FILL_ERROR' = strobe | (FILL_ERROR & !write) = !(strobe_n & (FILL_ERROR_n | write))
set write      [new_net status_error_write]
set next_state [new_net status_error_next]
set error_n    [pin_net $flop QN]
wire_spare [dict get $roles $best inv]   [list A $write_n Y $write]
wire_spare [dict get $roles $best aoi22] [list A1 $strobe_n A2 $error_n B1 $strobe_n B2 $write Y $next_state]
wire_spare $flop [list D $next_state]

# read_data[0]' = old next state | (perform & select_status & FILL_ERROR)
set error         [new_net status_error_value]
set status_read   [new_net status_error_read]
set read_combined [new_net status_error_read_next]
wire_spare [dict get $roles $best nand2] [list A $error_n B $error_n Y $error]
wire_spare [dict get $roles $best nor2]  [list A $perform_n B $select_n Y $status_read]
wire_spare [dict get $roles $best mux]   [list A1 $read_next A2 $read_next B1 $status_read B2 $error Y $read_combined]
move_pin [$read_bit findITerm D] $read_combined

finish_eco status_error

# Setup through each new path, hold into the new flop
foreach endpoint [list [$read_bit getName]/D [$flop getName]/D] {
  report_checks -path_delay max -to [get_pins $endpoint] -format full_clock_expanded -digits 1 -fields {slew cap fanout} >> $report
}
report_checks -path_delay max -through [get_pins [[dict get $roles $best nor2] getName]/Y] -digits 1 >> $report
report_checks -path_delay min -to [get_pins [$flop getName]/D] -digits 1 >> $report
