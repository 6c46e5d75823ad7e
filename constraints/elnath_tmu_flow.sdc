# ===========================================================================
# elnath_tmu_flow.sdc - layout constraints with scan_en free
# ===========================================================================

# The layout stages read the functional constraints with scan_en released,
# so that its paths to the SE pins get hold repair as shift mode times
# them. scan_en only feeds SE pins, so no other path changes.
source constraints/elnath_tmu_func.sdc

unset_case_analysis [get_ports scan_en]

# Scan enable, with the core interface budget against clk_core as in
# shift mode
set_input_delay  {*}$core_outside -max 375 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_en]

# At the functional periods a clk_core launch into the clk_ring registers
# pairs edges of unrelated clocks, and hold repair would load those SE pins
# with nanoseconds of buffers. The false path keeps that pairing out of the
# layout stages alone. Shift mode, where both clocks run at 100 MHz, times
# the path from the same launch, with hundreds of picoseconds of slack at
# either check.
set_false_path -from [get_ports scan_en] -to [get_clocks clk_ring]

# scan_en reaches its 13,000 SE pins through a chain of slew buffers of
# about 4.5 ns at SS, which shift mode covers at 100 MHz and which no
# functional cycle uses, since the functional constraints hold scan_en at 0.
# Its setup is therefore left to shift mode, and the layout stages repair
# only its hold.
set_false_path -setup -from [get_ports scan_en]
