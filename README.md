# Elnath-TMU

Elnath-TMU is the texture mapping unit of one shader core of a phone GPU. It
takes quads of FP32 texture coordinates from the shader core, looks them up in
a 32 KB four-way texture cache refilled from the L2, and returns filtered
RGBA8 samples in fragment order through one filter lane: one bilinear sample
per clock on hits, or four trilinear samples every nine clocks. Tag lookups run
up to 128 records ahead of the data banks, so L2 latency is hidden behind a
pending-fragment FIFO. The block is `elnath_tmu`, implemented flat on ASAP7
at 1,066.7 MHz with 19 SRAM macros.

![Routed layout](runs/routed.png)

## Targets and results

The base revision is **signed off**: in run release-06, `signoff run`
(`--record`) of `6cbfdb6` ended SIGNOFF PASS for `elnath_tmu`, with the
lock check among its 28 passed checks. That run is not a build from an
empty folder: it took the stages up to the route ECO from release-03, a
`make signoff` from a clean checkout of `4d3b5ce` whose files for those
stages are the same, and ran the hold swap stage, the final stage and every
check from there. Release-06's hold swap also swaps an input port's own
buffer where a port path has no hold buffer, which took the L2 fill input
that release-04 left at +0.8 ps to +16.7 ps. The last base built from an
empty folder and signed off is release-02's (`57cd21e`; `v1.0` is tagged on
its records commit `29d1b5d`). The project's own clock-tree and spare-flop
checks still fail, and the respin's registers keep less setup slack in the
base than the specification asks (below); these are the project's own
targets, not sign-off checks. The respin is **not signed off**: in run
release-06 it passes every sign-off check, hold included, but its frozen
M1 layer, which stays open: sign-off counts 72 VIA12 changes and the layer
comparison 38 M1 shapes (release-04: 118 and 73; release-02: 112 and 133).
Every figure names the run that produced it; the run records are in
`runs/`. The RTL is frozen at `28e6005` (one lane, specification section
15.1). The design is flat, so its sign-off timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 0.9375 ns | WNS +14.6 ps at SS, no endpoint fails, in both modes (met) | release-06 |
| Hold at SS, TT and FF | >= 0 | +1.4 ps at FF (a register path), +11.4 ps at TT, +17.0 ps at SS; input ports +15.2 ps at TT at the least (met) | release-06 |
| Port skew at port registers | within 46.9 ps of the mean | 30.2 ps, met at SS, TT and FF | release-06 |
| Clock slew | 60 ps at TT | 51.0 ps (met) | release-06 |
| Slew and load | Liberty and SDC limits | met at every corner and mode | release-06 |
| Static IR drop | <= 2% per rail | 1.04% VDD, 1.15% VSS (met) | release-06 |
| Global route | no overflow | 0 overflowing edges | grt-06 |
| Detailed route | no violation, M1 to M7 | router: 0 after 6 passes (48 min), the route ECO's full route with VIA12 held to pins 0 after 8 passes (51 min); sign-off's routing check: 0 markers, 0 opens (met) | release-03, release-04 |
| DRC | no class of error beyond a stock block's | 0 markers, 258 rules (met) | release-06 |
| LVS, grid, macros, power, parasitics, corners, IR | pass | pass | release-06 |
| Logic equivalence, RTL match, crossings, structure, SDC | pass | all pass | release-06 |
| Hit throughput, bilinear | >= 950 samples / 1,000 cycles (one lane) | 1,000 | bench `workload`, release-06 |
| Hit latency, bilinear | <= 22 cycles | 22 | bench `workload`, release-06 |
| Hit throughput, trilinear | 1 sample every 2 cycles (one lane) | 4 samples in 9 cycles, 0.44 a cycle (not met), because the pacing count books 8 lane cycles for a trilinear quad and one more for the fraction | pacing count, specification section 9.3 |
| Hit throughput, two lanes | 2 bilinear samples a cycle with `LANES` = 2 | 1,000 samples in 1,000 cycles with `LANES` = 2 (not met), since the pacing count is set for one lane. The delivered build has one lane | bench `workload` with `LANES` = 2, rates-01 |
| Die area | <= 47,000 um2 | 44,818 um2 (259.36 x 172.80 um) | floorplan of release-01 |
| Cells including spares | about 52,000 | 73,726 synthesized; 92,493 standard cells routed | synth-05, release-06 |
| `LANES` | 1 or 2 | 1, the value the sizing rule gives | synth-01, `afeb499` |
| SLVT share | <= 35% of cells | 14.7% routed | release-06, `check_layout.py` |
| Spares | >= 2% of routed instances, every cell within 25 um | 2.21%, 14.3 um at most (met) | release-06, `check_layout.py` |
| Spare flops | on leaves with functional registers | 116 faults: flops on clock nets that clock no other register (not met) | release-06, `check_layout.py` |
| Clock tree (specification 14.6) | insertion <= 350 ps, register skew <= 60 ps, SRAM clocks before the mean, SRAM setup >= 50 ps, <= 200 hold buffers at SRAM inputs, <= 2,000 in all | root, clk_ring skew and SRAM setup (+64.4 ps) pass; insertion 481.3 ps, skew 222.8 ps, 3 SRAM clocks late, 1,157 and 6,911 hold buffers (not met) | release-06, `check_clocks.py` |
| Keep-out, pins, macros, utilization | floorplan targets | 7 of 7 checks pass, no M1 to M4 wire over the keep-out | final-07, `check_floorplan.py`, `check_layout.py` |
| Scan | 9 chains shift through | all 9 pass on the routed netlist | release-06, `scan_shift.sh` |
| Bench, gate-level runs | pass | 16 of 16 on RTL, 24 of 24 on netlists | release-06 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | release-06 |
| Respin, both changes | spares only (at most 30 a change), equivalent to the patched RTL, identical below V1, signed off like the base | 25 spare cells (2 flops) for the issue rule and 6 (1 flop) for the status bit, no cell added, moved or resized; equivalent to the patched RTL; routed with 0 markers (3 attempts each); setup +11.7 ps at SS, hold +1.4 ps at FF and +11.4 ps at TT (met); LVS, routing, DRC, IR pass; M1 differs in 38 shapes, all new VIA12 enclosures beyond a pin's end (72 VIA12 changes in sign-off's count), every other layer below V1 and the placement equal; SIGNOFF OPEN on M1 (not met) | release-06 |
| Respin issue rule | with two or fewer credits left, only the head record's entry is issued, so other entries hold at most 6 credits | other entries can hold 7 (not met), because the rule reads a credit count that lags the credit check by one request, so other entries are sent with two credits left | specification, respin issue rule |
| Respin registers in the base | >= 150 ps setup slack at SS | 45.1 ps at the least (`event_held`) (not met) | release-06, flow report |

Layer comparison of the base and respin GDS (`make gds-compare`, run
release-06, the same as release-05's). Every layer below V1 other than M1, the pin layers and the
placement of all 566,966 placed cells are equal:

| Layer | Stack | Base shapes | Respin shapes | Differing |
|---|---|---|---|---|
| M1 19/0 | below V1 | 2,121,133 | 2,121,159 | 38 (fails; 38 in release-05, 73 in release-04, 133 in release-02) |
| V1 21/0 | V1 and up | 3,309,155 | 3,309,181 | 190 |
| M2 20/0 | V1 and up | 1,410,100 | 1,410,253 | 5,402 |
| V2 to M7 | V1 and up | | | 11,022 in all |
| V7 and above | V1 and up | | | 0 |

In the base GDS 53,570 of 276,661 VIA12 enclosures stand beyond the cells'
M1 (`make via-overhang`, release-06; 53,592 of 276,687 in its respin), against 112,134 of 276,906 in
final-07. Since release-05 the respin's route holds the base's M1
(`scripts/m1_hold.py`): an M1 band 32 nm beyond the base's M1 stops new
enclosures from standing out, and V1 blockages leave each rerouted pin only
its old cut. No base enclosure is lost any more; the 38 shapes left are new
enclosures where the hold was released round V1 markers or where the band
does not fit (run records release-05 and release-06).

The picture is the routed layout of final-07, which `scripts/layout_png.py`
draws byte for byte the same from release-04's final DEF (release-06 changed only
masters of the same outline): cells and fill blue, spare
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
its guides, the cells' unlisted V1 cuts as router blockages and VIA12 cuts
asked to stay in the cells' pins, a hold swap stage that mends the last hold
misses without new wires (swapping an input port's own buffer where a port
path has no hold buffer, since release-06), fill, GDS, and a full `signoff
run` in both modes at SS, TT and FF that ends SIGNOFF PASS on the base of
release-06. The respin's two changes are built from spare cells only and
routed with no marker in the router's incremental mode, with the base's M1
held since release-05; in release-06 they are equivalent to the patched
RTL and pass every sign-off check, setup and hold included, but the frozen
M1 layer. The spare map (`make spare-map`), the layer comparison (`make
gds-compare`) and the hand-off views of both revisions were rebuilt in
release-06.

Open (`signoff/pending` lists each miss with its figure):

- The respin is not signed off (release-06: SIGNOFF OPEN on its frozen M1 layer alone). M1 differs from the
  base's in 38 shapes (72 VIA12 changes in sign-off's count), all new VIA12
  enclosures (read in release-05, whose 38 shapes release-06 repeats): 24 where the M1 hold was released round V1 markers (the
  release took the M1 band out too) and 6 on spare output pins where the
  band does not fit. Keeping the band on release and V1 end caps on pins
  without a cut are not yet tried. The new VIA12 on each used spare cell's
  output is a V1 cut that the requirements allow, but sign-off counts it on
  M1; that remainder would be a tool item once the M1 mask is identical.
  Release-05's respin missed hold at TT by 0.555 ps on `l2_fill_data[231]`,
  whose input delay is referred to the register nearest the mean clock
  arrival, which its rerouted clock leaves changed; release-06's base gives
  that path +16.7 ps (an input buffer swapped to a hold buffer), and its
  respin meets hold.
- Release-06 is not a build from an empty folder: it ran in release-04's
  build, whose stages up to the route ECO are release-03's, from a clean
  checkout of `4d3b5ce`, and from the hold swap on. No clean `make
  signoff` of the current commit has run (release-03's, from an empty
  folder, reached the respin's second step in 3 h 44 min; release-06's two
  respin routes took 2 h 35 min).
- The clock tree misses its insertion (481.3 ps against 350), skew (222.8
  against 60) and hold-buffer (6,911 against 2,000) limits, and 3 SRAM
  clocks arrive after the register mean (the project's own check).
- 116 spare flops sit on clock nets with no other register (the project's
  own check).
- The respin's registers keep 45.1 ps, not 150 ps, of setup slack in the
  base.
- The base's worst hold in sign-off is +1.4 ps at FF, on register paths
  with no hold buffer for the hold swap to use (`u_cache.u_tag.pass[74]`
  and `forward_line_equal`, below the stage's 2 ps margin).
- The scan chains are not reordered by clock leaf.
- Three mutants survive that no port can observe (tb/README.rst section
  12.1).
- The cell count is 42% over the estimate of 52,000 with one lane.
- The hold swap stage uses HB2xp67, which the flow's dont-use list keeps
  out of synthesis and repair; it was run on one route only (release-04,
  and again with the input buffers in release-06).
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

It passed in a fresh clone of `be81033` with an empty HOME and only the
system's directories on PATH in 12 min 22 s, including `make
m1-hold-case` (and in fresh clones of `c3de9cc`, `5989b25` and of
`29d1b5d`, tag `v1.0`, before).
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
| `make floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `route-eco`, `hold-swap`, `final` | the project's own OpenROAD stages, each saving a database; `final` fills the route and writes the GDS; `route-eco` repairs hold, slew and port skew on the extracted route and routes the whole design again with its guides, the cells' V1 cuts that their LEF omits blocked and VIA12 cuts asked to stay in the cells' pins; `hold-swap` mends the hold misses of that route by swapping hold buffers (and, on a port path with none, the port's input buffer) to a slower cell of the same outline, without new wires, and `final` reads its database (`FINAL_FROM=5_3_eco` or `5_2_route` takes an earlier one) |
| `make signoff` | the flow from a clean checkout to GDS, then `signoff run` with every check and the project's own checks (layout, clock tree, scan shift, resets, four-state); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the miss protocol (about six minutes) |
| `make bench` | the twelve bench runs under `signoff` |
| `make scan-shift` | shift simulation through every scan chain of the stitched netlist |
| `make respin` | the two-change respin: patched RTL and its netlist, the issue-rule ECO on the routed base, the fill-error ECO on its result (each routed in the router's incremental mode with the base's M1 held, `flow/respin_settings.tcl`), GDS, and the equivalence and frozen-layout checks of `signoff/elnath_tmu_respin.toml` |
| `make respin-rewired` | both ECOs ahead of their detailed routes, with the same checks |
| `make handoff` | the hand-off views of both revisions (`make handoff-revision REVISION=...` for one): GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and stand-alone SDCs by mode and corner |
| `make gds-compare`, `gds-compare-bad` | the layer-by-layer comparison of the base and respin GDS, and its failing cases (a moved cell, a changed M1 shape) |
| `make via-overhang`, `via-overhang-bad` | counts the VIA12 enclosures that stand beyond the cells' M1 in the base and respin GDS (a measurement), and its failing case (a layout without VIA12) |
| `make m1-hold-case` | the respin route's M1 hold blockages (`scripts/m1_hold.py`) on the drawn case of `tests/cases/m1_hold`, and its failing input (part of `make ci`) |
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
