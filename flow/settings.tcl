# ===========================================================================
# settings.tcl - physical design settings of elnath_tmu
# ===========================================================================

# The floorplan check reads these lines as plain "set name value" pairs.

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set core_utilization     0.52
set die_aspect           1.5
set core_margin          1.08
set keepout_size         24.0
set keepout_x_fraction   0.60
set keepout_y_fraction   0.35
set macro_halo           2.0
set bank_channel         14.0
set keepout_corridor     12.0
set tag_channel          10.0
set tag_rows             2
set fifo_channel         10.0
set crossbar_band_min    22.0
set tap_distance         25.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pins_west            {sc_* clk_core rst_core_n}
set pins_north           {l2_*}
set pins_east            {ring_* clk_ring rst_ring_n scan_*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density        0.62
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set spare_fraction       0.02
set spare_growth         1.30
set spare_reach          25.0
set scan_tie_fanout      16

# ---------------------------------------------------------------------------
# Wire estimates of placement and the clock tree
# ---------------------------------------------------------------------------
# Signal wires in kohm/um and fF/um. The capacitance is 1.64 times the
# platform's, so that the Steiner estimate meets the worst slack of the
# extracted route (run record *Run corr-01: estimates against the extracted
# route*). The resistance is the platform's.
set signal_wire_resistance   0.0323151
set signal_wire_capacitance  0.285

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
set gate_max_sinks       16
set gate_max_span        24
set gate_sizes           {6 ICGx1_ASAP7_75t_R 12 ICGx2_ASAP7_75t_R 16 ICGx3_ASAP7_75t_R}
set cts_cluster_size     10
set cts_cluster_diameter 25
set clock_split_slew     60
set clock_split_span     30
set clock_split_loads    8
set clock_split_buffer   BUFx12f_ASAP7_75t_R
set gate_upsizes         {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set sram_clock_levels    4
set sram_clock_buffer    BUFx12f_ASAP7_75t_R
set sram_hold_allowance  30
set spare_flops_per_leaf 4
set spare_flop_reach    60.0
set hold_margin          10
# Port registers are moved toward the mean arrival in the tree stage
# (port_balance.tcl): window in ps, reach in um, new pins a net may take,
# rounds of moves
set port_balance_target  25
set port_balance_reach   30
set port_balance_loads   4
set port_balance_rounds  3

# ---------------------------------------------------------------------------
# Respin registers
# ---------------------------------------------------------------------------
set respin_hooks         {u_cache.u_missq.credits* u_cache.u_missq.issue_valid* u_cache.u_missq.issue_index* u_cache.u_missq.head_wait_entry* u_cache.u_missq.event_held* u_cache.u_fill.event_fill_error* u_regs.write_status*}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set signal_layers        M2-M7
set clock_layers         M4-M7
set routing_adjustment   0.25
set route_threads        8
set grt_repair_passes    10
