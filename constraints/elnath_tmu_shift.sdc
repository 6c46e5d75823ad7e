# ===========================================================================
# elnath_tmu_shift.sdc - scan shift mode constraints
# ===========================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# scan_en is not held. In the kit's Liberty the CLK to GCLK fall arcs of
# every clock gate carry conditions on SE and the rise arc has none, so a
# constant 1 on the gates' SE drops the rise arc and no rising edge would
# reach the registers behind a gate. With scan_en free, every register is
# timed through both inputs of its scan mux at the shift clock: the scan
# paths of the shift itself, the functional paths of a capture at the same
# clock, and scan_en as data to each SE pin, flop and clock gate alike.

# The path is relative to the project root, where the flow and sign-off run.
source constraints/elnath_tmu_common.sdc

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# clk_core ports
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

# Shader core, west
set sc_inputs  [get_ports {sc_frag_valid sc_frag_coord* sc_frag_desc* sc_frag_tag* sc_samp_ready}]
set sc_outputs [get_ports {sc_frag_ready sc_samp_valid sc_samp_data* sc_samp_tag*}]

set_input_delay  {*}$core_outside -max 4000 $sc_inputs
set_input_delay  {*}$core_outside -min 0    $sc_inputs
set_output_delay {*}$core_outside -max 4000 $sc_outputs
set_output_delay {*}$core_outside -min 0    $sc_outputs

# L2, north
set l2_inputs  [get_ports {l2_req_credit l2_fill_valid l2_fill_id* l2_fill_last l2_fill_data* l2_fill_resp*}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_id*}]

set_input_delay  {*}$core_outside -max 4000 $l2_inputs
set_input_delay  {*}$core_outside -min 0    $l2_inputs
set_output_delay {*}$core_outside -max 4000 $l2_outputs
set_output_delay {*}$core_outside -min 0    $l2_outputs

# Scan enable, against clk_core alone. A second delay against clk_ring would
# time it from the ring's early mean into every clk_core register.
set_input_delay  {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0    [get_ports scan_en]

# Scan chains 0 to 7
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

# ---------------------------------------------------------------------------
# clk_ring ports
# ---------------------------------------------------------------------------

set ring_outside [at_mean_arrival clk_ring]

# Register ring, east
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Scan chain 8
set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[8]}]
