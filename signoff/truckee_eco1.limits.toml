# truckee_eco1.limits.toml: Truckee-LSW sign-off limits from the specification, for the first ECO

kind = "block"
kit = "asap7"
cells = 100000                 # planned cells; synthesis is held to 1.5 times this

[limits]
ir_drop_pct = 2                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[timing]
max_delay_ns = 0.4             # Gray-coded crossings: one cclk period less both trees' skew, with margin

[[corner]]
name = "SS"
role = "slow"                  # 0.63 V, 100 C

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks by mode

[[timing.clock]]
name = "lclk"
modes = ["func", "capture"]
period_ns = 0.8888             # 1.125 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cclk"
modes = ["func", "capture"]
period_ns = 0.8                # 1.25 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

[[timing.clock]]
name = "sclk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# Port budgets by interface

[[timing.port]]
name = "lnk*"                  # link ports on lclk
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "qd*"                   # quadrant ports on cclk
modes = ["func", "capture"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "reg_*"                 # register port on rclk, on sclk in capture
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SRAM power

[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_64x64 = 2.0
fakeregfile_128x64 = 2.0

# Throughput and pass-through latency from the workload run

[[goal]]
figure = "bench_rsp_flits_per_kcycle"
min = 950

[[goal]]
figure = "bench_pass_latency_ps"
max = 18000

# Outline at RTL freeze: 52% utilization at 1.6:1 (43,402 um2 core, 267.8 x 169.0 um die)

[[goal]]
figure = "die_area_um2"
min = 44800
max = 45800
