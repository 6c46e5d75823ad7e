# ===========================================================================
# place.tcl - port buffers and global placement
# ===========================================================================

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)

read_db $pnr_dir/2_2_pdn.odb
read_sdc $::env(SDC_FILE)
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
buffer_ports

# Placement is routability-driven, with congestion from the global router.
# The timing-driven mode is left off. Each of its iterations rebuffers every
# net on placement estimates, single-threaded, which took 15 to 20 minutes at
# this size, and with the router's parasitics its repair_design stops with a
# floating-point exception. Setup is left to the repair after the clock tree.
global_placement -routability_driven -routability_use_grt -density $place_density \
  -pad_left 1 -pad_right 1
write_db $pnr_dir/3_1_place_global.odb

