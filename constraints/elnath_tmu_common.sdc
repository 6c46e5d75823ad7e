# ===========================================================================
# elnath_tmu_common.sdc - constraints shared by every mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Uncertainty
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros
# The macros have only a typical view and take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_128x64}]

set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------------
# Reset pins
# ---------------------------------------------------------------------------

set core_period 937.5

# Core reset
# rst_core_n may change at any time and is sampled as data by the first flop
# of its synchronizer, for assertion and release alike. The path is bounded
# to one core period instead of timed.
# The zero input delay gives the pin an arrival, so that the bound applies.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_core_reset_sync.*]
# The pin is asynchronous, so a hold check against clk_core has no meaning.
set_false_path -hold -from [get_ports rst_core_n] -to [get_cells u_core_reset_sync.*]

# Ring reset
# rst_ring_n may change at any time and is sampled as data by the first flop
# of its synchronizer, for assertion and release alike. The path is bounded
# to one core period instead of timed.
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_cells u_ring_reset_sync.*]
# The pin is asynchronous, so a hold check against clk_ring has no meaning.
set_false_path -hold -from [get_ports rst_ring_n] -to [get_cells u_ring_reset_sync.*]

# ---------------------------------------------------------------------------
# Register handshake
# ---------------------------------------------------------------------------

# Ring to core
set ring_launch [get_cells {u_ring.request$* u_ring.addr[* u_ring.write_data[* u_ring.write$*}]

# The request enters clk_core through a two-flop synchronizer. Address, data
# and write flag are held from before the request until the acknowledge, and
# the core reads them only after the synchronized request rises. Each path is
# bounded to one core period instead of timed between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from $ring_launch -to [get_clocks clk_core]
# Hold has no meaning between the unrelated clocks.
set_false_path -hold -from $ring_launch -to [get_clocks clk_core]

# Core to ring
set core_launch [get_cells {u_regs.ack$* u_regs.read_data[* u_regs.core_active$*}]

# The acknowledge and the core-active flag enter clk_ring through two-flop
# synchronizers, and the read data is held from before the acknowledge until
# the next request. Each path is bounded to one core period instead of timed
# between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from $core_launch -to [get_clocks clk_ring]
# Hold has no meaning between the unrelated clocks.
set_false_path -hold -from $core_launch -to [get_clocks clk_ring]
