# Elnath-TMU sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 104000                 # ceiling, twice the planned 52,000 cells

[limits]
ir_drop_pct = 2.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[power]                        # SRAM power counted for IR drop
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x28 = 0.8

# Clocks by mode; the first entry that matches binds

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9375             # LPDDR5X-8533 rate over eight, at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface and mode

[[timing.port]]
name = ["sc_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency on hits, from the sustained workload

[[goal]]
figure = "bench_samples_per_kcycle"
min = 950                      # one filter lane: one bilinear sample per clock

[[goal]]
figure = "bench_hit_latency_cycles"
max = 22

# Outline at the frozen RTL

[[goal]]
figure = "die_area_um2"
max = 47000                    # one-lane netlist at 52% starting utilization
