# ===========================================================================
# elnath_tmu_issue_rule.toml - sign-off of the issue-rule respin
# ===========================================================================

include = "signoff/elnath_tmu.limits.toml"
name    = "elnath_tmu-issue_rule"
design  = "eco/issue_rule.json"

# stage = "6_rewired" judges the rewired database ahead of its routing
[vars]
stage = "6_final"

[files]
synth = "build/eco/issue_rule/synth/1_synth.v"
odb   = "build/eco/issue_rule/$stage.odb"
gds   = "build/eco/issue_rule/6_final.gds"

# ---------------------------------------------------------------------------
# Respin against the routed base
# ---------------------------------------------------------------------------

[frozen]
start  = "build/pnr/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "a metal-only respin rewires placed spare gates in V1 and above, and every cell, M1 shape and pin stays as routed in the base"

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
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset pin is sampled as data by a two-flop synchronizer in its own domain for assertion and release alike, and only the synchronizer output resets the domain's registers"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request$*", "u_regs.ack$*", "u_regs.core_active$*"]
reason = "in the four-phase register handshake the request enters clk_core, and the acknowledge and the core-active flag enter clk_ring, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.addr*", "u_ring.write_data*", "u_ring.write$*", "u_regs.read_data*"]
reason = "address, write data and write flag are held from the request until the acknowledge, and read data from the acknowledge until the next request, so each is sampled only after its synchronized qualifier"
