# ===========================================================================
# elnath_tmu_respin.toml - sign-off of the two-change respin
# ===========================================================================

include = "signoff/elnath_tmu.limits.toml"
name    = "elnath_tmu-respin"
design  = "build/eco/respin/design.json"

# stage = "6_rewired" judges the rewired database ahead of its routing
[vars]
stage = "6_final"

[files]
synth = "build/eco/respin/synth/1_synth.v"
odb   = "build/eco/respin/$stage.odb"
gds   = "build/eco/respin/6_final.gds"

# ---------------------------------------------------------------------------
# Respin against the routed base
# ---------------------------------------------------------------------------

[frozen]
start  = "build/pnr/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "a metal-only respin rewires placed spare cells in V1 and above, and every cell, fill cell, M1 shape and pin stays as routed in the base"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/elnath_tmu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/elnath_tmu_shift.sdc"]

# ---------------------------------------------------------------------------
# SRAM macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched on the placed database, and the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Scan ports in functional mode
# ---------------------------------------------------------------------------
# The specification's port budgets name the scan ports only in shift mode.
# In functional mode scan_en is held low, so scan_in reaches only unselected
# scan inputs and scan_out carries no function, but the SDC still times
# them, with the core interface budget (the ring's for bit 8), so that
# nothing is unconstrained.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func", "shift"]
reason = "each reset pin is sampled as data by a two-flop synchronizer in its own domain for assertion and release alike, and only the synchronizer output resets the domain's registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request$*", "u_regs.ack$*", "u_regs.core_active$*"]
reason = "in the four-phase register handshake the request enters clk_core, and the acknowledge and the core-active flag enter clk_ring, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.addr*", "u_ring.write_data*", "u_ring.write$*", "u_regs.read_data*"]
reason = "address, write data and write flag are held from the request until the acknowledge, and read data from the acknowledge until the next request, so each is sampled only after its synchronized qualifier"

# ---------------------------------------------------------------------------
# Registers that synthesis replaced by constants
# ---------------------------------------------------------------------------
# Yosys's opt_dff finds the next state of each of these RTL registers to be a
# constant and ties their loads to it: the two low bits of each carry-save
# word of the vertical filter sums (constant rows), bit 0 of the record
# numbers that the miss queue and the tag banks keep (records come in pairs
# that start on an even number, so a pair's last record and the record
# before a pair are odd), unused fields of the lookup word and its skid copy,
# and bits 15 to 19 of the coordinate unit's last-level mask (bit k is set
# when k is at least the last level, a four-bit number). Listed in
# runs/rtl-check.rst.
[[retimed]]
registers = [
  "u_readout.g_lane[*].u_lane.g_channel[*].v_sum[0]",
  "u_readout.g_lane[*].u_lane.g_channel[*].v_sum[1]",
  "u_cache.alloc_older[0]",
  "u_cache.alloc_older[8]",
  "u_cache.u_missq.g_entry[*].last_q[0]",
  "u_cache.u_missq.g_entry[*].older_q[0]",
  "u_cache.u_tag.skid[206]",
  "u_footprint.decoded[126]",
  "lookup[206]",
  "u_coord.last_mask[15]",
  "u_coord.last_mask[16]",
  "u_coord.last_mask[17]",
  "u_coord.last_mask[18]",
  "u_coord.last_mask[19]",
]
reason = "synthesis replaces registers whose next state is a constant by that constant (Yosys opt_dff, listed in runs/rtl-check.rst); their loads see the same constant in the RTL after the first clock, which the random runs cover"
