# Elnath-TMU

Elnath-TMU is the texture mapping unit of one shader core of a phone GPU. It
takes quads of FP32 texture coordinates from the shader core, looks them up in
a 32 KB four-way texture cache refilled from the L2, and returns filtered
RGBA8 samples in fragment order: two bilinear samples, or one trilinear
sample, per clock on hits. Tag lookups run up to 128 records ahead of the
data banks, so L2 latency is hidden behind a pending-fragment FIFO. The block
is `elnath_tmu`, implemented flat on ASAP7 at 1,066.7 MHz with 19 SRAM macros.

![Placed layout](runs/placed.png)

## Targets and results

Every figure names the run and commit that produced it. The run records are
in `runs/`. The RTL is frozen at `934faa1` (specification section 15.1).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.9375 ns | after the clock tree WNS -21.2 ps, TNS -0.18 ns; at global route -183.4 ps, TNS -39.0 ns (not met) | cts-05, grt-02, `a505dfd` |
| Placement gate (5% of the period) | WNS >= -47 ps | -5.8 ps (met) | place-11, `a505dfd` |
| Hold at FF and SS | >= 0 | +6.1 ps after the clock tree; -73.6 ps at global route (not met) | cts-05, grt-02, `a505dfd` |
| Global route | no overflow | 0 overflowing edges after 14 rounds (met); the first floorplan left 745 | grt-02 `a505dfd`; grt-01 |
| Hit throughput, bilinear | >= 1,900 samples / 1,000 cycles | 1,999 | bench `workload`, `6fc4d7d` |
| Hit latency, bilinear | <= 22 cycles | 21 | bench `workload`, `6fc4d7d` |
| Cells including spares | about 52,000 | 89,011 synthesized, 2,072 spare cells | synth-03, place-11 |
| `LANES` | 1 or 2 | 2 (the sizing rule gives 1; see synth-01) | synth-01, `fceb9d5` |
| SLVT share | <= 35% of cells | 13.1% placed | place-11, `check_layout.py` |
| Spares | >= 2% of instances, every cell within 25 um | 2.16%, 17.1 um at most (placed) | place-11, `check_layout.py` |
| Keep-out, pins, macros, utilization | floorplan targets | 7 of 7 checks pass on the placed design | place-11, `check_floorplan.py` |
| Bench runs | 12 pass | 12 pass | sign-off `bench`, `6fc4d7d` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control | sign-off `mutants`, `8d74736` |
| Coverage | 90% lines and branches | 99.4% lines, 99.0% branches | sign-off `coverage`, `8d74736` |
| Static IR drop | <= 2% per rail | 4.9% estimated in OpenROAD at placement (not met, not signed off) | place-01 |

The picture is the placed layout of run place-11 (frozen RTL, floorplan of
`a505dfd`): cells blue, spare groups red, macros orange. The bank row runs
along the south edge, with its channels kept free of logic, and the empty
square in the corridor between banks 4 and 5 is the keep-out. Made by
`scripts/layout_png.py` from the placed DEF.

## Status

Closed: the specification with the cases of both design reviews, the model
check of the miss protocol, the reference model, the full RTL at size
(frozen), the self-checking bench with its twelve runs, coverage and the
mutant draw, the constraints of both modes, synthesis with the `LANES`
choice, a designed floorplan, placement with setup repair (the 5% gate is
met), nine scan chains stitched by placement and shifted through in
simulation, clock trees with timing repair at SS and FF, and CI through
global placement with the function group, coverage included.

Open, and so not signed off:

- Not routed in detail yet. The first floorplan's global route kept 745
  overflowing edges (grt-01) and its detailed route was stopped after a
  first pass with 49,349 violations (route-01). The committed floorplan
  (run floorplan-01) keeps logic out of the bank channels, widens them and
  raises the FIFO files, and its global route has no overflow (grt-02).
  Its detailed route (route-02) had 47,569 violations after the first pass
  and 14,590 after the second, mostly on M2 at cell pins, and had not
  finished. No routed database, GDS or full sign-off run exists yet.
- At global route setup misses by 183 ps (the tag stage's skid-gate enable,
  which reaches 64 gate copies) and hold by 74 ps (scan SI paths). The
  repair of setup and hold on the routed database is not written yet.
- After the clock tree the worst setup path misses by 21 ps (cts-05), and
  clock-gate enables are the worst paths: a gate's clock pin arrives ahead
  of the registers that drive its enable.
- One mutant survives in control logic (the FIFO's empty flag after a core
  reset), which the bench cannot reach because the flag only matters when
  the FIFO alone is busy.
- The issue-rule respin, tried on spare gates (run respin-trial), is proved
  equivalent to its patched RTL but misses setup by about 145 ps at
  placement, because the spares are weak and far from the 16 gates they
  drive.
- The cell count is 71% over the estimate of 52,000; the sizing rule for
  `LANES` gives 1, and 2 is kept for the throughput goal.
- The estimated static IR drop is 4.9%, against 2%.
- `signoff/pending` lists every sign-off check that does not pass yet, with
  its figure and reason.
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

It runs the model tests, checks that the committed cases equal the
generator's output, runs `signoff run signoff/elnath_tmu.toml --only
lock,design,bench,coverage,mutants`, takes the flow through global
placement, runs `signoff run --early` on the placed database, holds the
placed design to the floorplan and scan targets, shows the floorplan and
layout checks failing on their bad inputs, checks that every reset is
asserted through its synchronizer, and runs the four-state netlist
simulation. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `final` | the project's own OpenROAD stages, each saving a database; `final` also writes the GDS |
| `make signoff` | the flow from a clean checkout to GDS, then `signoff run` with every check and the project's own checks (layout, scan shift, resets, four-state) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the miss protocol (about six minutes) |
| `make bench` | the twelve bench runs under `signoff` |
| `make scan-shift` | shift simulation through every scan chain of the stitched netlist |
| `make eco-issue-rule`, `eco-issue-rule-equiv` | the trial respin ECO on the routed database and its equivalence check |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, model check, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, L2 model, ring master, macro and clock-gate models for simulation |
| `model/` | reference model, case generator, Murphi models |
| `tests/cases/` | generated bench cases and check inputs |
| `constraints/` | SDC by mode |
| `flow/` | synthesis configuration and the physical design scripts |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |
