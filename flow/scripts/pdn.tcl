# ===========================================================================
# pdn.tcl - rails, straps, M8 and M9 mesh, macro grids
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/2_1_floorplan.odb

# ---------------------------------------------------------------------------
# Static IR drop
# ---------------------------------------------------------------------------
# The limit is 2% of the supply on each rail, 14 mV at the typical 0.7 V
# where the workload's power is taken, counted from the M9 pins. Each SRAM
# draws its Liberty power on the workload plus the limits' figure, so a tag
# way takes 3.8 mW on 14.63 x 6.0 um, about 62 uA/um2. That is nine times a
# data bank and fifty times the logic, so the tag columns set the drop.
#
# Over a tag way the core grid alone leaves one M6 strap of each net, one M7
# strap of each net per column and an M8 strap up to 5.4 um away, which
# dropped 18.5 mV. The tag grid therefore has its own M5 and M7 straps, and
# M8 runs at half the M7 and M9 pitch, so that every way lies under a whole
# M8 strap of each net. M8 carries no signals, so that costs no tracks.

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M6 and M8 both run across, so M7 straps join them
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
set m8_pitch 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$m8_pitch / 2 - 1.6}] -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the V6, V7 and V8 spacing rules, so the cut pitch
# is set on these connections.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# Every macro has its supply pins as M4 stripes across its width, so M5
# straps over the macro pick them up and meet the M6 straps of the core grid.
# The 0.3 um offset keeps the outer straps inside the pins in every
# orientation.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -voltage_domains CORE -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The tag ways are stacked 0.48 um apart. With a halo above and below, each
# grid is clipped by its neighbours and can miss the M6 straps, so these
# halos are on the pin and back edges only.
define_pdn_grid -name tags -macro -cells fakeram7_64x28 \
  -voltage_domains CORE -grid_over_boundary \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid tags -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid tags -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.3
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}
add_pdn_connect -grid tags -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tags -layers {M7 M8} -cut_pitch 0.078

# The tag grid replaces the core M7 over each way, so a way that misses a
# whole M8 strap of either net is fed only sideways through M6.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tag_height [expr {[[[ord::get_db] findMaster fakeram7_64x28] getHeight] / double($dbu)}]
if {$m8_pitch > $tag_height} {
  error [format "M8 pitch %.2f um exceeds the tag way height of %.2f um" $m8_pitch $tag_height]
}

pdngen

write_db $pnr_dir/2_2_pdn.odb
