# ===========================================================================
# elnath_tmu_flow.sdc - layout constraints with scan_en free
# ===========================================================================

# The layout stages read the functional constraints with scan_en released,
# so that its paths to the SE pins get hold repair as shift mode times
# them. scan_en only feeds SE pins, so no other path changes.
source constraints/elnath_tmu_func.sdc

unset_case_analysis [get_ports scan_en]

# Scan enable, with the core interface budget as in shift mode against
# clk_core alone
set_input_delay  {*}$core_outside -max 375 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_en]
