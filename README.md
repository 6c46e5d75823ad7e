# Elnath-TMU

Elnath-TMU is the texture mapping unit of one shader core of a phone GPU. It
takes quads of FP32 texture coordinates from the shader core, looks them up in
a 32 KB four-way texture cache refilled from the L2, and returns filtered
RGBA8 samples in fragment order through one filter lane: one bilinear sample
per clock on hits, or one trilinear sample every two clocks. Tag lookups run
up to 128 records ahead of the data banks, so L2 latency is hidden behind a
pending-fragment FIFO. The block is `elnath_tmu`, implemented flat on ASAP7
at 1,066.7 MHz with 19 SRAM macros.

![Routed layout](runs/routed.png)

## Targets and results

The block is **not signed off**: the last `signoff run` (signoff-03) gives
SIGNOFF FAIL, with 23 checks passing, drc failing on one V1 spacing marker,
ir failing only because its pending row was stale (the drop now passes, and
the row is gone), and slack, clocks and electrical open. Every figure names
the run that produced it; the run records are in `runs/`. The RTL is frozen at `28e6005` (one lane, specification
section 15.1). Runs synth-04 to final-02 built the one-lane design with the
stage scripts of `44cfecf` (record *Runs synth-04 to signoff-03*), and
signoff-03 is the full `signoff run` of `signoff/elnath_tmu.toml` on
final-02 in the checkout of `a7d6911` and its successors up to the commit
that records it. The design is flat, so its sign-off timing is the flat
timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 0.9375 ns | WNS +3.1 ps, no endpoint fails, in both modes (met) | final-02, signoff-03 |
| Hold at SS, TT and FF | >= 0 | -10.4 ps at FF on 9 endpoints, -8.5 ps at SS on 4: L2 fill inputs and the fill port's clock-gate enable (not met) | signoff-03 |
| Port skew at port registers | within 46.9 ps of the mean | 105.4 ps at SS, 20 of 561 port registers over (not met) | signoff-03 |
| Clock slew | 60 ps at TT | met | signoff-03 |
| Slew and load | Liberty and SDC limits | 2 pins over at every corner, two footprint register inputs at 0.70 ns (not met) | signoff-03 |
| Static IR drop | <= 2% per rail | 1.02% on VDD, 1.15% on VSS (met) | signoff-03 |
| Global route | no overflow | 0 overflowing edges | grt-04 |
| Detailed route | no violation, M1 to M7 | 0 violations after 5 passes, 66 min, 33.7 GB peak; sign-off routing passes | route-04 |
| DRC | no class of error beyond a stock block's | one V1.S.2 marker at (197.70, 159.47) um in the 94 windows run (not met) | signoff-03 |
| LVS, grid, macros, routing, power | pass | pass | signoff-03 |
| Logic equivalence, RTL match, crossings, structure, SDC | pass | all pass | signoff-03 |
| Hit throughput, bilinear | >= 950 samples / 1,000 cycles (one lane) | 1,000 | bench `workload`, signoff-03 |
| Hit latency, bilinear | <= 22 cycles | 22 | bench `workload`, signoff-03 |
| Die area | <= 47,000 um2 | 44,818 um2 (259.36 x 172.80 um) | floorplan of final-02 |
| Cells including spares | about 52,000 | 73,745 synthesized; 92,000 instances routed | synth-04, final-02 |
| `LANES` | 1 or 2 | 1, the value the sizing rule gives | synth-01, `afeb499` |
| SLVT share | <= 35% of cells | 14.8% routed | final-02, `check_layout.py` |
| Spares | >= 2% of routed instances, every cell within 25 um | 2.23%, 14.3 um at most (met) | final-02, `check_layout.py` |
| Spare flops | on leaves with functional registers | 79 faults: flops on leaves of their own (not met) | final-02, `check_layout.py` |
| Clock tree (specification 14.6) | insertion <= 350 ps, register skew <= 60 ps, SRAM clocks before the mean, SRAM setup >= 50 ps, <= 200 hold buffers at SRAM inputs, <= 2,000 in all | root passes, SRAM setup +60.3 ps; insertion 499.7 ps, skew 180.2 ps, 5 SRAM clocks late, 885 and 6,620 hold buffers (not met) | final-02, `check_clocks.py` |
| Keep-out, pins, macros, utilization | floorplan targets | 7 of 7 checks pass, no M1 to M4 wire over the keep-out | final-02, `check_floorplan.py`, `check_layout.py` |
| Scan | 9 chains shift through | all 9 pass on the routed netlist | final-02, `scan_shift.sh` |
| Bench, gate-level runs | pass | 16 of 16 on RTL, 24 of 24 on netlists | signoff-03 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | signoff-03 |
| Respin, both changes | spares only (at most 30 a change), equivalent to the patched RTL, identical below V1, signed off like the base | on final-02: 23 and 6 spare cells, no cell added, moved or resized; equivalent; sign-off FAIL with 22 checks passing: one M2 short (LVS, routing), 19 corner-spacing markers at the rewired nets (routing, drc), setup -24.0 ps on the changed issue logic, the base's hold and port skew, 69 nets changed on M1 at new VIA12 cuts (frozen), 78 M1 shapes differ in the layer comparison (not met) | respin-04, its sign-off |
| Respin registers in the base | >= 150 ps setup slack at SS | 3.1 ps at the least (`event_held`) (not met) | final-02 |

The picture is the routed layout of final-02: cells and fill blue, spare
groups red, macros orange. The bank row runs along the south edge with its
channels, the empty square between banks 4 and 5 is the keep-out, the FIFO
register files stand under the tag ways in the north. Made by
`scripts/layout_png.py` from the final DEF.

## Status

Closed: the specification with the cases of all three design reviews, the
model check of the miss protocol, the reference model, the full RTL at size
with one filter lane and a paced input (frozen), the self-checking bench
with its runs, coverage and the mutant draw, the constraints of both modes,
synthesis, a floorplan derived from the netlist, placement, nine scan chains
stitched by placement and shifted through on the routed netlist, a clock
tree built on the clock-pin nets with the gate copies as leaves, timing
repair after the tree and at global route, detailed routing with no
violation, fill, GDS and a full `signoff run` in both modes at SS, TT and
FF. Setup, IR drop, clock slew, routing, LVS, equivalence, RTL match,
crossings, structure, gate-level runs, power, grid and macros pass. The
hand-off views of the base are built (`make handoff`, from final-02) and
`doc/integration.rst` gives final-02's figures. The respin's patches, ECO
scripts, bench and sign-off configuration, the layer comparison (`make
gds-compare`) and the spare map (`make spare-map`, `doc/spare_map.rst`) are
in place and ran on final-02.

Open, and so not signed off (`signoff/pending` lists each miss with its
figure):

- Hold misses by 10.4 ps at FF and 8.5 ps at SS on 13 endpoints at the L2
  fill port. The timing repair on the routed database (`make route-eco`,
  run eco-03) removes them in its estimate (+10.0 ps hold, 876 nets to route
  again); its detailed route, which now holds every untouched net and so
  met no DRT-1231, converged to 46 violations and was stopped, so it has no
  result yet.
- Port skew: 20 of 561 port registers are up to 105 ps from the mean
  arrival against 46.9 ps, because the tree's register skew is 180 ps.
- The clock tree misses its insertion (499.7 ps against 350), skew (180.2
  against 60) and hold-buffer (6,620 against 2,000) limits; run tree-01
  records the structures tried.
- Two footprint register inputs exceed the slew limit.
- One V1 corner-spacing marker in the detailed route (DRC).
- 79 spare flops sit on clock leaves of their own.
- The respin (run respin-04 on final-02) is equivalent to its patched RTL
  and within 30 spare cells a change, but its sign-off fails on one M2
  short and 19 corner-spacing markers that the issue rule's route left, on
  24.0 ps of setup through its masks, on the base's hold and port skew, and
  on M1: every rerouted net gets new VIA12 cuts, so the respin
  is not identical below V1 (78 M1 shapes differ). Its hand-off views have
  not been built.
- Three mutants survive that no port can observe (tb/README.rst section
  12.1).
- The cell count is 42% over the estimate of 52,000 with one lane.
- `make signoff` from a clean checkout has not run on this RTL and these
  scripts. Its tree stage would see the BUFx2 clock driver of the committed
  constraints, which the tree stage of cts-07 did not have (record *Runs
  synth-04 to signoff-03*), so its result is expected near signoff-03's but
  is not shown to equal it.
- The release (`v1.0`) is not tagged, since neither revision is signed off.
- Icarus 13 cannot elaborate the RTL, so the four-state check runs on the
  synthesized netlist.

## Tools

The project needs the tools installed on the build machine: `signoff` (the
project's sign-off, from which only SIGNOFF PASS counts as signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its
Python module for the GDS, Python 3.11 with pytest, and, outside CI, Rumur
for the protocol models.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It passed in a fresh clone of `89db878` with an empty HOME in 14.5 minutes;
the commits after it change documents and the sign-off's pending rows only.
It runs the model tests, checks that the committed cases equal the
generator's output, runs `signoff run signoff/elnath_tmu.toml --only
lock,design,bench,coverage,mutants`, takes the flow through global
placement, runs `signoff run --early` on the placed database, holds the
placed design to the floorplan and scan targets, shows the floorplan,
layout and clock-tree checks failing on their bad inputs, checks that every reset is
asserted through its synchronizer, and runs the four-state netlist
simulation. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `route-eco`, `final` | the project's own OpenROAD stages, each saving a database; `final` fills the detailed route and writes the GDS; `route-eco` repairs timing on the routed database (its route does not complete yet), and `FINAL_FROM=5_3_eco` makes `final` read it |
| `make signoff` | the flow from a clean checkout to GDS, then `signoff run` with every check and the project's own checks (layout, clock tree, scan shift, resets, four-state); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the miss protocol (about six minutes) |
| `make bench` | the twelve bench runs under `signoff` |
| `make scan-shift` | shift simulation through every scan chain of the stitched netlist |
| `make respin` | the two-change respin: patched RTL and its netlist, the issue-rule ECO on the routed base, the fill-error ECO on its result, GDS, and the equivalence and frozen-layout checks of `signoff/elnath_tmu_respin.toml` |
| `make respin-rewired` | both ECOs ahead of their detailed routes, with the same checks |
| `make handoff` | the hand-off views of both revisions (`make handoff-revision REVISION=...` for one): GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and stand-alone SDCs by mode and corner |
| `make gds-compare`, `gds-compare-bad` | the layer-by-layer comparison of the base and respin GDS, and its failing cases (a moved cell, a changed M1 shape) |
| `make spare-map` | `doc/spare_map.rst` and its picture from the routed base |
| `make respin-bench`, `respin-signoff` | the bench on the patched RTL, and every check of the respin |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, model check, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, L2 model, ring master, macro and clock-gate models for simulation |
| `model/` | reference model, case generator, Murphi models |
| `tests/cases/` | generated bench cases and check inputs |
| `constraints/` | SDC by mode |
| `eco/` | the respin's RTL and bench patches, applied in order to copies of `rtl/` and `tb/` |
| `flow/` | synthesis configuration and the physical design scripts |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |
