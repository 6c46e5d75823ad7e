# ===========================================================================
# floorplan.tcl - die, keep-out, macros, pins and taps
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

read_verilog $::env(SYNTH_NETLIST)
link_design elnath_tmu
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core holds the cells and macros at the target utilization. With the
# die W = 1.5 H and a margin m on every side, (1.5 H - 2m)(H - 2m) = A gives
# 1.5 H^2 - 5 m H + 4 m^2 - A = 0.
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set m $core_margin
set a $die_aspect
set height_estimate [expr {((2 + 2 * $a) * $m + sqrt(pow((2 + 2 * $a) * $m, 2) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]

set site_width 0.054
set row_height 0.27
set core_width [expr {round(($a * $height_estimate - 2 * $m) / $site_width) * $site_width}]
set core_height [expr {round(($height_estimate - 2 * $m) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_lx $m
set core_ly $m
set core_ux [expr {$m + $core_width}]
set core_uy [expr {$m + $core_height}]
set core_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Cell area       %10.1f um2" $cell_area]
puts [format "Macro area      %10.1f um2" $macro_area]
puts [format "Die             %10.3f x %.3f um (aspect %.3f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Core            %10.3f x %.3f um" $core_width $core_height]
puts [format "Utilization     %10.1f %%" $core_util]

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------
# Centred at 60% of the width and 35% of the height. No cells and no M1 to M4
# may enter it, so it is a hard placement blockage plus routing obstructions.
set keepout_cx [expr {round($keepout_x_fraction * $die_width * $dbu)}]
set keepout_cy [expr {round($keepout_y_fraction * $die_height * $dbu)}]
set half [expr {round($keepout_size * $dbu / 2)}]
set keepout_lx [expr {$keepout_cx - $half}]
set keepout_ly [expr {$keepout_cy - $half}]
set keepout_ux [expr {$keepout_cx + $half}]
set keepout_uy [expr {$keepout_cy + $half}]

odb::dbBlockage_create $block $keepout_lx $keepout_ly $keepout_ux $keepout_uy
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_lx $keepout_ly $keepout_ux $keepout_uy
}
puts [format "Keep-out        %.3f %.3f %.3f %.3f um" \
  [expr {$keepout_lx / double($dbu)}] [expr {$keepout_ly / double($dbu)}] \
  [expr {$keepout_ux / double($dbu)}] [expr {$keepout_uy / double($dbu)}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Macro pins are on the west edge in M4 at R0. R0 and MY macros sit on a
# 2.16 um pitch and MX and R180 macros 1.08 um off it, which keeps both the
# rows and the mirrored M4 pins on their grids.
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc place_by_name {names positions} {
  foreach name $names position $positions {
    lassign $position x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts [format "  %-60s %8.3f %8.3f %s" $name $x $y $orient]
  }
}

set macro_grid 2.16
set keepout_left [expr {$keepout_lx / double($dbu)}]
set keepout_right [expr {$keepout_ux / double($dbu)}]

# Data banks, one row on the south edge, bank b at position Bb
set banks {}
foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
  set name [[sta::sta_to_db_inst $cell] getName]
  set numbers [regexp -all -inline {[0-9]+} [regsub {^.*u_readout} $name {}]]
  if {[llength $numbers] != 1} {
    error "Cannot read the bank number of $name"
  }
  lappend banks [list [lindex $numbers 0] $name]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8 || [lindex $banks 0 0] != 0 || [lindex $banks end 0] != 7} {
  error "Expected banks 0 to 7 under u_readout, found $banks"
}

set bank_pitch [snap_up 16.72 $site_width]
set bank_y [expr {[snap_up [expr {$core_ly - $macro_grid / 2}] $macro_grid] + $macro_grid / 2}]
set x4 [snap_down [expr {$keepout_left - $keepout_corridor - $bank_pitch}] $site_width]
set x3 [expr {$x4 - $bank_pitch}]
set x2 [snap_down [expr {$x3 - $bank_channel - $bank_pitch}] $site_width]
set x1 [expr {$x2 - $bank_pitch}]
set x0 [snap_down [expr {$x1 - $bank_channel - $bank_pitch}] $site_width]
set x5 [snap_up [expr {$keepout_right + $keepout_corridor}] $site_width]
set x6 [expr {$x5 + $bank_pitch}]
set x7 [snap_up [expr {$x6 + $bank_pitch + $bank_channel}] $site_width]
if {$x0 < $core_lx + $macro_halo || $x7 + $bank_pitch > $core_ux - $macro_halo} {
  error "The bank row does not fit in the core"
}

# R180 puts the pins east and MX west, and both put rd_out at the top
puts "Data banks"
place_by_name [lmap bank $banks {lindex $bank 1}] [list \
  [list $x0 $bank_y R180] [list $x1 $bank_y MX] \
  [list $x2 $bank_y R180] [list $x3 $bank_y MX] \
  [list $x4 $bank_y R180] [list $x5 $bank_y MX] \
  [list $x6 $bank_y R180] [list $x7 $bank_y MX]]

# Soft blockages keep global placement out of the facing channels, the
# corridors and the space below the keep-out. Crossbar and fill logic placed
# there sent its nets across the banks on M6, the only horizontal layer over
# them. Detailed placement ignores soft blockages, so repair and clock
# buffers can still be legalized there.
set bank_top [expr {$bank_y + 84.0}]
foreach {west east} [list \
  [expr {$x0 + 16.72}] $x1 [expr {$x2 + 16.72}] $x3 \
  [expr {$x4 + 16.72}] $x5 [expr {$x6 + 16.72}] $x7] {
  set channel [odb::dbBlockage_create $block \
    [expr {round($west * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($bank_top * $dbu)}]]
  $channel setSoft
}

# Tag ways, one pair of columns a bank under the north edge, each pair's
# pins facing its own channel. Two rows a column keep the stack short, which
# leaves the crossbar band its width on the smaller one-lane die.
set tags [lsort [lmap cell [get_cells -filter "ref_name == fakeram7_64x28" *] {
  [sta::sta_to_db_inst $cell] getName
}]]
if {[llength $tags] != 8} {
  error "Expected 8 tag macros, found [llength $tags]"
}
set tag_width 14.63
set tag_pitch [snap_up 6.0 $macro_grid]
set tag_top [snap_down [expr {$core_uy - 6.0}] $macro_grid]
set pair_width [expr {2 * $tag_width + $tag_channel}]
set pair_gap [expr {2 * $macro_halo}]
set centre_x [expr {$die_width / 2}]
set pair_x0 [snap_down [expr {$centre_x - $pair_width - $pair_gap / 2}] $site_width]
set pair_x1 [snap_up [expr {$pair_x0 + $pair_width + $pair_gap}] $site_width]
set positions {}
foreach pair_x [list $pair_x0 $pair_x1] {
  set column_east [snap_up [expr {$pair_x + $tag_width + $tag_channel}] $site_width]
  foreach column [list [list $pair_x MY] [list $column_east R0]] {
    for {set row 0} {$row < $tag_rows} {incr row} {
      lappend positions [list [lindex $column 0] [expr {$tag_top - $row * $tag_pitch}] [lindex $column 1]]
    }
  }
}
puts "Tag ways"
place_by_name $tags $positions

# FIFO register files centred on the keep-out, as high as the tag columns
# allow. Directly on the bank row they blocked M2 to M4 where the crossbar
# collects the bank outputs, and that band overflowed in global routing.
set fifos [lsort [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  [sta::sta_to_db_inst $cell] getName
}]]
if {[llength $fifos] != 3} {
  error "Expected 3 FIFO register files, found [llength $fifos]"
}
set fifo_pitch [snap_up 8.36 $site_width]
set tag_bottom [expr {$tag_top - ($tag_rows - 1) * $tag_pitch}]
set fifo_y [snap_down [expr {$tag_bottom - 2 * $macro_halo - 33.6}] $macro_grid]
set fifo_x0 [snap_down [expr {($keepout_left + $keepout_right) / 2 - (3 * 8.36 + $fifo_channel) / 2}] $site_width]
set fifo_x1 [snap_up [expr {$fifo_x0 + 8.36 + $fifo_channel}] $site_width]
set fifo_x2 [expr {$fifo_x1 + $fifo_pitch}]
set crossbar_band [expr {$fifo_y - $bank_y - 84.0 - 2 * $macro_halo}]
if {$crossbar_band < $crossbar_band_min} {
  error [format "The band between the bank row and the FIFO files is %.1f um" $crossbar_band]
}
puts [format "FIFO register files, %.1f um above the bank row" $crossbar_band]
place_by_name $fifos [list \
  [list $fifo_x0 $fifo_y MY] [list $fifo_x1 $fifo_y R0] [list $fifo_x2 $fifo_y MY]]

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
# tapcell cuts rows around macros only, so the rows across the keep-out are
# split here, with the macro halo around it.
set halo [expr {round($macro_halo * $dbu)}]
set cut_lx [expr {$keepout_lx - $halo}]
set cut_ux [expr {$keepout_ux + $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_ly - $halo || [$box yMin] >= $keepout_uy + $halo} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  set west_sites [expr {($cut_lx - $origin_x) / $pitch}]
  set east_start [expr {($cut_ux - $origin_x + $pitch - 1) / $pitch}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL \
    $west_sites $pitch
  odb::dbRow_create $block ${name}_east $row_site [expr {$origin_x + $east_start * $pitch}] \
    $origin_y $orient HORIZONTAL [expr {$sites - $east_start}] $pitch
}

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The pins are placed from a trial placement of the cells, which is then
# dropped, so that each pin lands near its logic within its region.
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1

# The bank row fills the south of the west and east edges, so those pins
# start above it. Fragment input is north of the sample output.
set pin_floor [expr {$bank_y + 84.0 + 2.0}]
set pin_split [expr {($pin_floor + $core_uy) / 2}]

set_io_pin_constraint -pin_names [get_ports {sc_frag_* clk_core rst_core_n}] \
  -region left:$pin_split-$core_uy
set_io_pin_constraint -pin_names [get_ports {sc_samp_*}] \
  -region left:$pin_floor-$pin_split
set_io_pin_constraint -pin_names [get_ports $pins_north] \
  -region top:[expr {0.2 * $die_width}]-[expr {0.8 * $die_width}]
set_io_pin_constraint -pin_names [get_ports $pins_east] \
  -region right:$pin_floor-$core_uy

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude bottom:* -min_distance 2 -min_distance_in_tracks

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

write_db $pnr_dir/2_1_floorplan.odb
write_def $pnr_dir/2_1_floorplan.def
