# ===========================================================================
# handoff_views.tcl - abstract LEF and netlist of a revision
# ===========================================================================

set_thread_count 4

set from_dir $::env(HANDOFF_FROM)
set out_dir $::env(HANDOFF_DIR)
read_db $from_dir/6_final.odb
suppress_message ODB 383

# Every layer that the block uses is blocked over its whole area, so the top
# routes across it on none of them
write_abstract_lef -bloat_occupied_layers $out_dir/elnath_tmu.lef

# Fill and tap cells have no logic, so the netlist leaves them out
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out_dir/elnath_tmu.v
