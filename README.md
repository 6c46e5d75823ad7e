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

The base revision is **signed off**: `make signoff` from a clean checkout
of `57cd21e` (run release-02, `--record`) rebuilt it to GDS, and `signoff
run` ended SIGNOFF PASS. Its final DEF equals final-07's, so the figures
below from final-07 and signoff-08 are also release-02's. The project's own
clock-tree and spare-flop checks still fail, and the respin's registers
keep less setup slack in the base than the specification asks (below);
these are the project's own targets, not sign-off checks. The respin is
**not signed off**: in release-02 its sign-off ends SIGNOFF OPEN on its M1
changes at VIA12 enclosures alone (112 in sign-off's count); its setup
now passes at +7.8 ps. `v1.0` is tagged on the commit that records
release-02; later commits on it change only records and documents. Every
figure names the run that produced it; the run records are in `runs/`.
The RTL is frozen at `28e6005` (one lane, specification section 15.1). The
design is flat, so its sign-off timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 0.9375 ns | WNS +16.3 ps at SS, no endpoint fails, in both modes (met) | final-07, signoff-08 |
| Hold at SS, TT and FF | >= 0 | +0.4 ps at FF (a scan input), +7.9 ps at TT, +10.9 ps at SS (met) | signoff-08 |
| Port skew at port registers | within 46.9 ps of the mean | 30.4 ps, met at SS, TT and FF | signoff-08 |
| Clock slew | 60 ps at TT | 53.9 ps (met) | signoff-08 |
| Slew and load | Liberty and SDC limits | met at every corner and mode | signoff-08 |
| Static IR drop | <= 2% per rail | 1.04% VDD, 1.15% VSS (met) | signoff-08 |
| Global route | no overflow | 0 overflowing edges | grt-06 |
| Detailed route | no violation, M1 to M7 | router: 0 after 6 passes (route-05, 75 min), the route ECO's full route 0 after 9 passes (43 min); sign-off's routing check: 0 markers, 0 opens (met) | route-05, eco-06, signoff-08 |
| DRC | no class of error beyond a stock block's | 0 markers, 258 rules (met); signoff-07 had one V1.S.2 marker at a cell's unlisted V1 cut | signoff-08 |
| LVS, grid, macros, power, parasitics, corners, IR | pass | pass | signoff-08 |
| Logic equivalence, RTL match, crossings, structure, SDC | pass | all pass | signoff-08 |
| Hit throughput, bilinear | >= 950 samples / 1,000 cycles (one lane) | 1,000 | bench `workload`, signoff-08 |
| Hit latency, bilinear | <= 22 cycles | 22 | bench `workload`, signoff-08 |
| Die area | <= 47,000 um2 | 44,818 um2 (259.36 x 172.80 um) | floorplan of release-01 |
| Cells including spares | about 52,000 | 73,726 synthesized; 92,493 standard cells routed | synth-05, final-07 |
| `LANES` | 1 or 2 | 1, the value the sizing rule gives | synth-01, `afeb499` |
| SLVT share | <= 35% of cells | 14.7% routed | final-07, `check_layout.py` |
| Spares | >= 2% of routed instances, every cell within 25 um | 2.21%, 14.3 um at most (met) | final-07, `check_layout.py` |
| Spare flops | on leaves with functional registers | 116 faults: flops on clock nets that clock no other register (not met) | final-07, `check_layout.py` |
| Clock tree (specification 14.6) | insertion <= 350 ps, register skew <= 60 ps, SRAM clocks before the mean, SRAM setup >= 50 ps, <= 200 hold buffers at SRAM inputs, <= 2,000 in all | root, clk_ring skew and SRAM setup (+77.4 ps) pass; insertion 478.5 ps, skew 229.4 ps, 7 SRAM clocks late, 1,157 and 6,911 hold buffers (not met) | final-07, `check_clocks.py` |
| Keep-out, pins, macros, utilization | floorplan targets | 7 of 7 checks pass, no M1 to M4 wire over the keep-out | final-07, `check_floorplan.py`, `check_layout.py` |
| Scan | 9 chains shift through | all 9 pass on the routed netlist | final-07, `scan_shift.sh` |
| Bench, gate-level runs | pass | 16 of 16 on RTL, 24 of 24 on netlists | signoff-08 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | signoff-08 |
| Respin, both changes | spares only (at most 30 a change), equivalent to the patched RTL, identical below V1, signed off like the base | 25 spare cells (2 flops) for the issue rule and 6 (1 flop) for the status bit, no cell added, moved or resized; equivalent to the patched RTL; routed with 0 markers; setup +7.8 ps at SS, hold +1.7 ps at FF; LVS, routing, DRC, IR pass; M1 differs in 133 merged shapes at VIA12 enclosures (112 in sign-off's count), every other layer below V1 and the placement equal (not met) | release-02 |
| Respin registers in the base | >= 150 ps setup slack at SS | 51.1 ps at the least (`event_held`) (not met) | final-07, flow report |

Layer comparison of the base and respin GDS (`make gds-compare` in
release-02's clone). Every layer below V1 other than M1, the pin layers and
the placement of all 566,966 placed cells are equal:

| Layer | Stack | Base shapes | Respin shapes | Differing |
|---|---|---|---|---|
| M1 19/0 | below V1 | 2,121,378 | 2,121,405 | 133 (fails) |
| V1 21/0 | V1 and up | 3,309,400 | 3,309,427 | 505 |
| M2 20/0 | V1 and up | 1,416,677 | 1,417,038 | 6,230 |
| V2 to M6 | V1 and up | | | 10,811 in all |
| V6 and above | V1 and up | | | 0 |

The picture is the routed layout of final-07: cells and fill blue, spare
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
tree built on the clock-pin nets with the gate copies as leaves and the port
registers moved to the mean arrival, timing repair after the tree and at
global route, detailed routing with no violation, a route ECO stage that
repairs the last misses on the extracted route (hold, with extra margin at
the input ports, slew, port skew) and routes the whole design again with
its guides and with the cells' unlisted V1 cuts as router blockages (runs
eco-05 and eco-06), fill, GDS, and a full `signoff run` in both modes at
SS, TT and FF that ends SIGNOFF PASS on final-07 (signoff-08). The
respin's two changes are built from spare cells only and routed with no
marker in the router's incremental mode; in release-02 they are equivalent
to the patched RTL and meet timing. The layer comparison (`make
gds-compare`), the spare map (`make spare-map`) and the hand-off views of
both revisions (`make handoff`) were rebuilt from final-07 and respin-07.

Open (`signoff/pending` lists each miss with its figure):

- The respin is not signed off (release-02: SIGNOFF OPEN, only the frozen
  M1 layer open): M1 differs from the base's in 133 merged shapes (112
  VIA12 changes in sign-off's count), the parts of VIA12 enclosures that
  stand beyond the cells' M1 pins. In the base GDS 112,134 of 276,906
  VIA12 enclosures stand beyond the pins, since the base route does not
  keep vias inside pins. Routing base and respin with via-in-pin on M1 is
  the way on, not yet run.
- The clock tree misses its insertion (478.5 ps against 350), skew (229.4
  against 60) and hold-buffer (6,911 against 2,000) limits, and 7 SRAM
  clocks arrive after the register mean (the project's own check).
- 116 spare flops sit on clock nets with no other register (the project's
  own check).
- The respin's registers keep 51.1 ps, not 150 ps, of setup slack in the
  base.
- The base's hold margin in sign-off is +0.4 ps at FF, at a scan input.
- The scan chains are not reordered by clock leaf.
- Three mutants survive that no port can observe (tb/README.rst section
  12.1).
- The cell count is 42% over the estimate of 52,000 with one lane.
- The hand-off views (`make handoff`) were last built from final-07 and
  respin-07; release-02's respin (quads drive) has not had its views
  rebuilt, and `doc/integration.rst` still gives respin-07's spare counts.
- Sign-off's lock check was not applicable in release-02's clone, which
  had no locked limits beside it; `signoff lock` passed in the main
  checkout.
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

It passed in a fresh clone of `29d1b5d` (tag `v1.0`) with an empty HOME in about 11
minutes.
It runs the model tests, checks that the committed cases equal the
generator's output, runs `signoff run signoff/elnath_tmu.toml --only
lock,design,bench,coverage,mutants`, takes the flow through global
placement, runs `signoff run --early` on the placed database, holds the
placed design to the floorplan and scan targets, shows the floorplan,
layout and clock-tree checks failing on their bad inputs, checks that every reset is
asserted through its synchronizer, runs the four-state netlist
simulation, and tests the route ECO's reader of the router's DRC report
on good and bad reports, and its round driver and the respin's incremental-route driver with a stand-in for OpenROAD. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `route-eco`, `final` | the project's own OpenROAD stages, each saving a database; `final` fills the detailed route and writes the GDS; `route-eco` repairs hold, slew and port skew on the extracted route and routes the whole design again with its guides, the cells' V1 cuts that their LEF omits blocked, and `final` reads its database (`FINAL_FROM=5_2_route` takes the detailed route instead) |
| `make signoff` | the flow from a clean checkout to GDS, then `signoff run` with every check and the project's own checks (layout, clock tree, scan shift, resets, four-state); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the miss protocol (about six minutes) |
| `make bench` | the twelve bench runs under `signoff` |
| `make scan-shift` | shift simulation through every scan chain of the stitched netlist |
| `make respin` | the two-change respin: patched RTL and its netlist, the issue-rule ECO on the routed base, the fill-error ECO on its result (each routed in the router's incremental mode, `flow/respin_settings.tcl`), GDS, and the equivalence and frozen-layout checks of `signoff/elnath_tmu_respin.toml` |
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
