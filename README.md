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
in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.9375 ns | placed WNS -491 ps, TNS -62.1 ns (not met) | place-08, `a4bf1b9` |
| Placement gate (5% of the period) | WNS >= -47 ps | -491 ps (not met); -366 ps in place-07 | place-08, `a4bf1b9` |
| Hit throughput, bilinear | >= 1,900 samples / 1,000 cycles | 1,999 | bench `workload`, `a4bf1b9` |
| Hit latency, bilinear | <= 22 cycles | 21 | bench `workload`, `da00f5f` |
| Cells including spares | about 52,000 | 85,825 synthesized, 2,248 spare cells | place-08, `a4bf1b9` |
| `LANES` | 1 or 2 | 2 (the sizing rule gives 1; see synth-01) | synth-01, `fceb9d5` |
| SLVT share | <= 35% of cells | 13.4% synthesized | synth-01, `fceb9d5` |
| Spares | >= 2% of instances, every cell within 25 um | 2.45%, 13.7 um at most (placed) | place-08, `a4bf1b9` |
| Keep-out, pins, macros, utilization | floorplan targets | 7 of 7 checks pass | place-01, `fceb9d5` |
| Bench runs | 12 pass | 12 pass | sign-off `bench`, `a4bf1b9` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control (strengthened bench) | sign-off `mutants`, bench of the next commit |
| Coverage | 90% lines and branches | 99.35% lines, 98.74% branches | sign-off `coverage`, same run |
| Static IR drop | <= 2% per rail | 4.9% estimated in OpenROAD at placement (not met, not signed off) | place-01 |

The placed layout in the picture is run place-01 (cells blue, spare groups
red, macros orange; the empty square among the banks is the keep-out).

## Status

Closed: the specification, the model check of the miss protocol, the
reference model, the full RTL at size, the self-checking bench with its
twelve runs and the workload figures, the constraints of both modes (the
early sign-off checks pass on the placed database), synthesis with the
`LANES` choice, a designed floorplan through detailed placement with the
scan-flop swap and spare groups, the floorplan check and the four-state
netlist check, and CI through global placement.

Open, and so not signed off:

- Placed timing misses the 5% gate by about 320 to 440 ps, all in the tag
  stage (run records place-02 to place-08). The flow has no `repair_timing` yet.
- Two mutants survive the strengthened bench (the held-way mask of tag
  bank 0, and a miss-queue claim port that only moves request timing); they
  still need better tests. The RTL does not hold a request behind a stale
  last-reader number, which the specification says it may; one of the two
  must change.
- The cell count is 65% over the estimate of 52,000; the sizing rule for
  `LANES` gives 1, and 2 is kept for the throughput goal.
- The estimated static IR drop is 4.9%, against 2%.
- Clock tree, routing, scan chain stitching, the full sign-off run, coverage
  in CI and the respin are not started. `signoff/pending` lists the
  sign-off checks that cannot pass yet, with their reasons.
- Icarus 13 cannot elaborate the RTL, so the four-state check runs on the
  synthesized netlist.

## Tools

The project needs the tools installed on the build machine: `signoff` (the
project's sign-off, from which only SIGNOFF PASS counts as signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Python 3.11 with pytest, and, outside
CI, Rumur for the protocol models.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, checks that the committed cases equal the
generator's output, runs `signoff run signoff/elnath_tmu.toml --only
lock,design,bench,mutants`, takes the flow through global placement, runs
`signoff run --early` on the placed database, holds the placed design to
the floorplan and scan targets (and shows that check failing on its bad
input), and runs the four-state netlist simulation. It took 25 minutes on
8 cores. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make floorplan`, `make pdn`, `make place` | the project's own OpenROAD stages, each saving a database |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the miss protocol (about six minutes) |
| `make bench` | the twelve bench runs under `signoff` |
| `make fourstate` | four-state Icarus simulation of the synthesized netlist |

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
