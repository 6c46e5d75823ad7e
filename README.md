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

The design is **not signed off**. `signoff run` ends **SIGNOFF PASS** on
the base of release-08, whose timing ECO's setup swap was run by hand with
the stage's command, and no `make signoff` has run to its end (two of
the respin's route attempts were also run by hand, as its driver makes
them). Run clean-02 ran the base flow from an empty build folder past the hold
swap, which hands its -2.9 ps hold miss to the timing ECO stage, with the
same readings as release-07 at every stage; the timing ECO was running at
this commit, and the final stage and sign-off have not run on it. The respin of release-08 ends SIGNOFF OPEN on its
frozen M1 layer alone, and the rows of `signoff/pending` stand (listed
under Status below). Commit `f7a5c8e` mends two RTL faults that failing
bench runs showed (a ring read whose handshake starts during a core reset
returned the old data, and the tag banks kept their live CAM matches
through a reset), and the shift-mode constraints leave `scan_en` free, so
that shift mode times every register, those behind the clock gates too.
The base of that RTL was laid out from an empty build folder in run
release-07 (SIGNOFF FAIL on setup, hold and the slew of the `scan_en`
tree), and in run release-08 a timing ECO stage on its routed database
mended all three, with setup +3.2 ps at SS and hold +3.8 ps at FF in both
modes. The respin was rebuilt on that base in release-08 from spare cells
only; it meets setup and hold and passes every other check, but 22 M1
shapes differ from the base (63 VIA12 changes in sign-off's count).
`v1.0` is tagged on `29d1b5d`, the records of release-02. The project's own
clock-tree and spare-flop checks still fail, and the respin's registers keep
less setup slack in the base than the specification asks (below). Every
figure names the run that produced it; the run records are in `runs/`. The
design is flat, so its sign-off timing is the flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 0.9375 ns | WNS +3.2 ps at SS in functional mode (`texel_way[40]`), +93.0 ps at TT, +138.2 ps at FF; shift mode +538.9 ps with every register timed (met) | release-08 (release-07, before the timing ECO: -13.6 ps) |
| Hold at SS, TT and FF | >= 0 | +6.4, +12.9 and +3.8 ps in both modes (met) | release-08 (release-07: -2.9 ps at FF) |
| Port skew at port registers | within 46.9 ps of the mean | 32.3 ps at the most, met at SS, TT and FF | release-08 |
| Clock slew | 60 ps at TT | 47.4 ps (met) | release-08 |
| Slew and load | Liberty and SDC limits | 0 pins over in both modes at every corner; worst slew 0.3055 ns at SS on a clock gate's SE pin against 0.32 (met) | release-08 (release-07: 100 pins over, worst 0.377 ns) |
| Static IR drop | <= 2% per rail | 0.98% VDD, 1.22% VSS (met) | release-08 |
| Global route | no overflow | 0 overflowing edges | release-07 (the timing ECO of release-08 routed 110 nets incrementally) |
| Detailed route | no violation, M1 to M7 | router: 0 after 54 min, the route ECO's full route with VIA12 held to pins 0 after 9 passes (55 min, release-07), the timing ECO's incremental route of 111 nets 0 after 6 passes (21 min); sign-off's routing check: 0 violations, 0 opens (met) | release-08 |
| DRC | no class of error beyond a stock block's | 0 markers, 258 rules (met) | release-08 |
| LVS, grid, macros, power, parasitics, corners, IR | pass | pass | release-08 |
| Logic equivalence, RTL match, crossings, structure, SDC | pass | pass; crossings 7 of 7 with the reset entry for both modes | release-08 |
| Hit throughput, bilinear | >= 950 samples / 1,000 cycles (one lane) | 1,000 | bench `workload`, release-08 |
| Hit latency, bilinear | <= 22 cycles | 22 | bench `workload`, release-08 |
| Hit throughput, trilinear | 1 sample every 2 cycles (one lane) | 4 samples in 9 cycles, 0.44 a cycle (not met), because the pacing count books 8 lane cycles for a trilinear quad and one more for the fraction | pacing count, specification section 9.3 |
| Hit throughput, two lanes | 2 bilinear samples a cycle with `LANES` = 2 | 1,000 samples in 1,000 cycles with `LANES` = 2 (not met), since the pacing count is set for one lane. The delivered build has one lane | bench `workload` with `LANES` = 2, rates-01 |
| Die area | <= 47,000 um2 | 44,897 um2 (259.42 x 173.07 um) | floorplan of release-07 |
| Cells including spares | about 52,000 | 73,886 synthesized; 90,345 standard cells routed, taps, fill and decap aside | release-08 |
| `LANES` | 1 or 2 | 1, the value the sizing rule gives | synth-01, `afeb499` |
| SLVT share | <= 35% of cells | 13.3% routed | release-08, `check_layout.py` |
| Spares | >= 2% of routed instances, every cell within 25 um | 2.18%, 15.1 um at most (met) | release-08, `check_layout.py` |
| Spare flops | on leaves with functional registers | 113 faults: flops on clock nets that clock no other register (not met) | release-08, `check_layout.py` |
| Clock tree (specification 14.6) | insertion <= 350 ps, register skew <= 60 ps, SRAM clocks before the mean, SRAM setup >= 50 ps, <= 200 hold buffers at SRAM inputs, <= 2,000 in all | root and clk_ring skew pass; insertion 478.2 ps, skew 180.5 ps, 3 SRAM clocks late, SRAM setup 6.1 ps, 276 and 5,785 hold buffers (not met) | release-08, `check_clocks.py` |
| Keep-out, pins, macros, utilization | floorplan targets | 7 of 7 checks pass, no M1 to M4 wire over the keep-out | release-08, `check_floorplan.py`, `check_layout.py` |
| Scan | 9 chains shift through | all 9 pass on the routed netlist | release-08, `scan_shift.sh` |
| Bench, gate-level runs | pass | 16 of 16 on RTL, 24 of 24 on netlists; mutants 28 of 30 and 19 of 20 caught | release-08 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | release-08 |
| Respin, both changes | spares only (at most 30 a change), equivalent to the patched RTL, identical below V1, signed off like the base | 21 spare cells (2 flops) for the issue rule and 6 (1 flop) for the status bit, no cell added, moved or resized; equivalent to the patched RTL; routed with 0 markers (3 attempts for the issue rule, 2 for the status bit); setup +3.0 ps at SS, hold +6.5, +13.6 and +3.7 ps at SS, TT and FF (met); LVS, routing, DRC, IR pass; M1 differs in 22 shapes (63 VIA12 changes in sign-off's count), every other layer below V1 and the placement equal; M1 open (not met) | release-08 |
| Respin issue rule | with two or fewer credits left, only the head record's entry is issued, so other entries hold at most 6 credits | other entries can hold 7 (not met), because the rule reads a credit count that lags the credit check by one request, so other entries are sent with two credits left | specification, respin issue rule |
| Respin registers in the base | >= 150 ps setup slack at SS | 4.4 ps at the least (`event_held`) (not met) | release-08, flow report |

Layer comparison of the base and respin GDS of release-08 (`make
gds-compare`). Every layer below V1 other than M1, the pin layers and the
placement of all 578,810 placed cells are equal:

| Layer | Stack | Base shapes | Respin shapes | Differing |
|---|---|---|---|---|
| M1 19/0 | below V1 | 2,131,929 | 2,131,954 | 22 (fails; 38 in release-05 and release-06, 73 in release-04, 133 in release-02) |
| V1 21/0 | V1 and up | 3,310,172 | 3,310,197 | 207 |
| M2 20/0 | V1 and up | 1,396,663 | 1,396,918 | 3,972 |
| V2 to M7 | V1 and up | | | 8,769 in all |
| V7 and above | V1 and up | | | 0 |

In the base GDS 53,237 of 272,620 VIA12 enclosures stand beyond the cells'
M1 (`make via-overhang`, release-08; 53,253 of 272,645 in its respin), against 112,134 of 276,906 in
final-07. Since release-05 the respin's route holds the base's M1
(`scripts/m1_hold.py`): an M1 band 32 nm beyond the base's M1 stops new
enclosures from standing out, and V1 blockages leave each rerouted pin only
its old cut. In release-05 and release-06 every differing M1 shape was a
new enclosure, where the hold was released round V1 markers or where the
band does not fit; release-08's 22 shapes were counted but not classified
(run records release-05, release-06 and release-08).

The picture is the routed base of release-08, drawn by
`scripts/layout_png.py` from its final DEF: cells blue, spare groups red,
macros orange. The bank row runs along the south edge with its channels,
the empty square between banks 4 and 5 is the keep-out, and the FIFO
register files stand under the tag ways in the north.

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
the input ports, slew, port skew) and routes the whole design again
on new guides, the cells' unlisted V1 cuts as router blockages and VIA12 cuts
asked to stay in the cells' pins, a hold swap stage that mends the last hold
misses without new wires (swapping an input port's own buffer where a port
path has no hold buffer, since release-06), a timing ECO stage that repairs
the slew, setup and hold misses left on that database, routes the changed
nets incrementally and swaps SLVT masters onto the last setup paths without
new wires (since release-08), fill and GDS. A full `signoff
run` in both modes at SS, TT and FF ended SIGNOFF PASS on release-08's
base, of the mended RTL and constraints, with every register timed in shift
mode. The respin's two changes are
built from spare cells only and routed with no marker in the router's
incremental mode, with the base's M1 held since release-05; in release-08,
on the base that passed `signoff run`, they are equivalent to the patched RTL and pass
every sign-off check, setup and hold included, but the frozen M1 layer. The layout stages' setup false path from `scan_en`
(inside `clk_core`) stands on a bench check: every bench run checks each
change of `scan_en` against the period of `clk_core`, and
`make bench-scan-en-bad` shows the check failing on a change at the
functional period. The ring read during a core
reset and the tag banks' live matches are mended, each with a bench step
that fails on the RTL before the mend (`ring` and `reset_core` runs), and
shift mode times every register (44,147 hold endpoints against 29,355 in
functional mode in release-07; 13,307 `clk_core` registers in the mean
arrival of both modes in release-08's hand-off views). The base of that RTL was laid out from an empty build
folder in release-07 and given the timing ECO in release-08.

Open (`signoff/pending` lists each miss with its figure):

- The respin of release-08 is not signed off: its frozen M1 layer differs
  from the base in 22 shapes (63 VIA12 changes in sign-off's count). The
  shapes were counted, not classified, in this run; in release-06 each was
  a new VIA12 enclosure where the M1 hold was released round V1 markers
  (release-08 released it round 54 markers for the issue rule and 6 for
  the status bit) or on a spare output pin where the hold's band does not
  fit. V1 end caps on every pin, kept where the hold was
  released, were tried in run respin-09 and did not converge in four
  attempts (23, 14, 19 and 18 markers), so they are not in the flow. The new VIA12 on each used spare
  cell's output is a V1 cut that the requirements allow, but sign-off
  counts it on M1; that remainder would be a tool item once the M1 mask is
  identical.
- The respin's first sign-off run of release-08 failed its reset crossings
  in shift mode, since its configuration still listed the reset pins for
  functional mode only; the entry names both modes since the commit of
  the run record, and the respin's figures above are of the run with it.
- The bench gained the `scan_en` check after release-08's sign-off runs;
  `make function` (lock, design, bench, coverage, mutants) passed on it,
  but the full `signoff run` of both revisions was not repeated.
- No `make signoff` has run to its end, and the base has not been laid
  out from an empty folder with the timing ECO. Run clean-02 ran the
  stages from an empty build folder through the hold swap, whose readings
  equal release-07's (setup -13.6 ps, hold -2.9 ps at FF, left to the
  timing ECO stage); the timing ECO was running at this commit. The base whose sign-off is
  given above was built in parts: release-08 ran
  the timing ECO and the final stage in release-07's build, whose stages up
  to the hold swap are release-07's (release-07 ran its stages by their own
  targets from an empty folder, and its final stage by hand on the hold
  swap's database). The setup swap of the timing ECO was run by hand with
  the stage's own command after a fix to its script, and the stage's
  content stamp renewed, so that the repair and the route were not run a
  third time.
- The timing ECO's setup swap leaves -1.9 ps in the flow's own reading at
  SS, on two enables of the fill port's clock gate, which sign-off reads
  about 13 ps better (it passes them); the flow's model of those clock
  gating checks is not sign-off's.
- The respin's issue rule, the two-lane rate and the trilinear rate fall
  short of the requirements (table above).
- The clock tree misses its insertion (478.2 ps against 350), skew (180.5
  against 60), SRAM setup (6.1 against 50 ps) and hold-buffer (5,785
  against 2,000) limits, and 3 SRAM clocks arrive after the register mean
  (the project's own check).
- 113 spare flops sit on clock nets with no other register (the project's
  own check).
- The respin's registers keep 4.4 ps, not 150 ps, of setup slack in the
  base (`event_held`).
- The scan chains are not reordered by clock leaf.
- Three mutants survive that no port can observe (tb/README.rst section
  12.1).
- The cell count is 42% over the estimate of 52,000 with one lane.
- The hold swap stage uses HB2xp67, which the flow's dont-use list keeps
  out of synthesis and repair.
- The setup swap's procedures for the vias (`flow/scripts/swap_vias.tcl`)
  are a copy of the hold swap's, which keeps its own until its stage next
  runs.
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

It passed in a fresh clone of `788013a` with the hold swap change of
`29201f3` applied, with an empty HOME and only the system's directories on
PATH, in 23 min beside a layout run, running to its last target, `make
bench-scan-en-bad`, with no error (run clean-02; before, in fresh clones
of `92e67ae`, `aa42a54`, `be81033`, `c3de9cc`, `5989b25` and of
`29d1b5d`, tag `v1.0`). Later commits change the run records and
documents only.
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
| `make floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `route-eco`, `hold-swap`, `timing-eco`, `final` | the project's own OpenROAD stages, each saving a database; `final` fills the route and writes the GDS; `route-eco` repairs hold, slew and port skew on the extracted route and routes the whole design again, globally and in detail, with the cells' V1 cuts that their LEF omits blocked and VIA12 cuts asked to stay in the cells' pins; `hold-swap` mends the hold misses of that route by swapping hold buffers (and, on a port path with none, the port's input buffer) to a slower cell of the same outline, without new wires, and reports a miss that it cannot mend on its `left` line for `timing-eco` (with `FINAL_FROM=5_4_hold` such a miss fails the stage); `timing-eco` repairs slew, setup and hold on the hold swap's extracted database, routes the changed nets in the router's incremental mode and swaps SLVT masters of the same outline onto the paths still short of setup; `final` reads its database (`FINAL_FROM=5_4_hold`, `5_3_eco` or `5_2_route` takes an earlier one) |
| `make signoff` | the flow from a clean checkout to GDS, then `signoff run` with every check and the project's own checks (layout, clock tree, scan shift, resets, four-state), then the respin and its `signoff run`; every part runs, and the target exits non-zero if any part fails (the clock-tree and spare-flop checks and the respin's frozen M1 fail as listed under Status); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the miss protocol (about six minutes) |
| `make bench` | the twelve bench runs under `signoff` |
| `make bench-scan-en-bad` | the bench's `scan_en` check, which stands behind the layout SDC's setup false path from `scan_en`: the basic run built with Verilator must pass, and fail when `scan_en` is raised for one cycle at the functional period (part of `make ci`) |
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
| `constraints/` | SDC by mode, and the layout stages' SDC (functional, with `scan_en` free for its hold repair) |
| `eco/` | the respin's RTL and bench patches, applied in order to copies of `rtl/` and `tb/` |
| `flow/` | synthesis configuration and the physical design scripts |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |
