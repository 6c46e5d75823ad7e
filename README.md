# Elnath-TMU

Elnath-TMU is the texture mapping unit of one shader core of a phone GPU. It
takes quads of FP32 texture coordinates from the shader core, looks them up in
a 32 KB four-way texture cache refilled from the L2, and returns filtered
RGBA8 samples in fragment order: two bilinear samples, or one trilinear
sample, per clock on hits. Tag lookups run up to 128 records ahead of the
data banks, so L2 latency is hidden behind a pending-fragment FIFO. The block
is `elnath_tmu`, implemented flat on ASAP7 at 1,066.7 MHz with 19 SRAM macros.

![Routed layout](runs/routed.png)

## Targets and results

Every figure names the run and commit that produced it. The run records are
in `runs/`. The RTL is frozen at `934faa1` (specification section 15.1).
The design is flat, so its sign-off timing is the flat timing. Sign-off
figures come from run signoff-02, the full `signoff run` of `make signoff`
in the checkout of `2f636ab`, on the final database of route-03 without
timing repair (final-01). Run clean-01, `make signoff` in a fresh clone of
`0d59bde` with an empty build folder, rebuilt the same routed database and
final netlist bit for bit and gave the same sign-off figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.9375 ns | setup WNS -237.9 ps, 929 of 31,225 endpoints, TNS -42.8 ns (not met) | final-01, signoff-02, `5dff031` |
| Hold at SS, TT and FF | >= 0 | -34.1 ps at FF on 220 scan SI endpoints (not met) | final-01, signoff-02 |
| Port skew at port registers | within 46.9 ps of the mean | 45.6 ps at SS (met) | signoff-02 |
| Clock slew | 60 ps at TT | 114 ps on 19 register clock pins of one gated leaf (not met) | signoff-02 |
| Slew and load | Liberty and SDC limits | 834 pins over at SS, the scan_en pins of clock-gate copies (not met) | signoff-02 |
| Detailed route | no violation, M1 to M7 | 0 violations after 14 passes; sign-off routing passes | route-03, `88ac58b` |
| Global route | no overflow | 0 overflowing edges | grt-03, `88ac58b` |
| DRC and LVS | no class of error beyond a stock block's | both pass | signoff-02 |
| Logic equivalence, RTL match, crossings, structure | pass | all pass | signoff-02 |
| Static IR drop | <= 2% per rail | 2.64% on VDD, 2.47% on VSS, at the north tag ways (not met) | signoff-02 |
| Power at the workload | -- | 136.9 mW | signoff-02 |
| Hit throughput, bilinear | >= 1,900 samples / 1,000 cycles | 1,999 | bench `workload`, signoff-02 |
| Hit latency, bilinear | <= 22 cycles | 21 | bench `workload`, signoff-02 |
| Cells including spares | about 52,000 | 89,011 synthesized | synth-03 |
| `LANES` | 1 or 2 | 2 (the sizing rule gives 1; see synth-01) | synth-01, `fceb9d5` |
| SLVT share | <= 35% of cells | 11.7% routed | final-01, `check_layout.py` |
| Spares | >= 2% of routed instances, every cell within 25 um | 1.85% (not met), 16.3 um at most | final-01, `check_layout.py` |
| Spare flops | on free-running leaves with other registers | 87 of 518 on leaves of their own (not met) | final-01, `check_layout.py` |
| Clock tree (specification 14.6) | root near the centre, register skew <= 100 ps, SRAM setup >= 50 ps, <= 200 hold buffers at SRAM inputs | root passes; skew 195.8 ps, SRAM setup -226.2 ps, 869 hold buffers (not met) | final-01, `check_clocks.py` |
| Keep-out, pins, macros, utilization | floorplan targets | 7 of 7 checks pass, no M1 to M4 wire over the keep-out | final-01, `check_floorplan.py`, `check_layout.py` |
| Scan | 9 chains shift through | all 9 pass on the routed netlist | final-01, `scan_shift.sh` |
| Bench, gate-level runs | pass | 16 of 16 on RTL, 24 of 24 on netlists | signoff-02 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control | signoff-02 |
| Respin, both changes | spares only (at most 30 a change), equivalent to the patched RTL, metal-only | 21 gates and 2 flops, 5 gates and 1 flop; equivalent; routed with no violation; no cell or fill changed, but 72 nets change on M1 at VIA12; setup -48.1 ps on the changed logic (not met) | respin-03 |
| Coverage | 90% lines and branches | 99.4% lines, 99.0% branches | sign-off `coverage`, `8d74736` |

The picture is the routed layout of final-01: cells and fill blue, spare
groups red, macros orange. The bank row runs along the south edge with its
channels, and the empty square between banks 4 and 5 is the keep-out. Made
by `scripts/layout_png.py` from the final DEF.

## Status

Closed: the specification with the cases of both design reviews, the model
check of the miss protocol, the reference model, the full RTL at size
(frozen), the self-checking bench with its runs, coverage and the mutant
draw, the constraints of both modes, synthesis with the `LANES` choice, a
designed floorplan, placement with setup repair, nine scan chains stitched
by placement and shifted through on the routed netlist, clock trees with
timing repair at SS and FF, global and detailed routing with no overflow and
no violation, fill, GDS, and a full `signoff run` in both modes at SS, TT and
FF. DRC, LVS, routing, equivalence, RTL match, crossings, structure,
gate-level runs, power, placement, grid and macros pass. `make signoff`
runs from a clean checkout to GDS, the full sign-off run and the own checks
in 2 h 52 min on this machine (clean-01).

Open, and so not signed off (`signoff/pending` lists each miss with its
figure):

- Setup misses by 238 ps and hold by 34 ps on the routed database. The
  repair stage on the routed database (`make route-eco`, run eco-02) reaches
  -73.9 ps setup and no hold miss before routing, with repeaters on the 23
  clock leaves over 60 ps at SS; its detailed route of the 5,620 changed
  nets converges (17,317 to 19,843 violations after the first pass, 1,578
  to 4,092 after the second), but stopped on DRT-1231 at pins of untouched
  nets beside the new cells in each of its four attempts, so the stage
  failed and its result has no GDS or sign-off. Eco-01's 1.9
  million violations are put down to extracting parasitics in the session
  that wrote the database (extraction drops the router's patches) and to
  legalizing with every cell free; eco-02 fixes both. `make final` reads
  the detailed route without repair by default.
- The scan_en nets of the clock-gate copies break the slew limit (834 pins);
  the route ECO buffers them, but has not completed.
- 19 register clock pins of one gated leaf exceed the 60 ps clock slew at TT;
  the route ECO's leaf repeaters address them, but it has not completed.
- Static IR drop is 2.64% against 2%, at the tag ways under the north edge.
- The spare share fell to 1.85% of the routed instances once the tree stage
  added 9,851 hold buffers, and the tree builder gave 87 spare flops leaves
  of their own. Both need the spare and tree stages again.
- The own clock-tree check misses on skew (195.8 ps), setup into the SRAMs
  (-226.2 ps) and hold buffers at the SRAM inputs (869).
- The respin (respin-03) applies both changes to the routed two-lane base
  from spare cells only and is proved equivalent to the patched RTL, but
  the changed issue logic misses setup by 48.1 ps at SS, sign-off's
  frozen check counts the new VIA12 cuts as M1 changes on 72 nets, and the
  bench still expects STATUS bit 0 to read 0. Its full sign-off has not
  run.
- Three mutants survive, and no port can observe them (*Elnath-TMU
  top-level testbench*, section 12.1). Two change only a record's
  `conflict` field, which only a two-lane build reads. The third holds the
  FIFO's empty flag at 1, which reaches the ports only through the block's
  idle term, where the tag, miss-queue, fill and sample-path flags already
  cover every cycle in which the FIFO alone holds records.
- The cell count is 71% over the estimate of 52,000; the sizing rule for
  `LANES` gives 1, and 2 is kept for the throughput goal.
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

It passed in a fresh clone of `3a68c05` with an empty HOME in 15.5 minutes.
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
