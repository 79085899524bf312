# Dogwhelk-SGT segment tracker: limits from the specification
kind = "block"
kit = "asap7"
cells = 156000                  # ceiling: twice the planned 78,000 cells

[limits]
ir_drop_pct = 3                 # per rail, with the SRAM powers below

[routing]
top_layer = "M7"                # signals and clocks on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x256 = 3.5

[timing]
max_delay_ns = 0.9              # crossings and asynchronous inputs: one core period

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909               # 1.10 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift
uncertainty_ns = [0.008, 0.021]

# Port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["mf_*", "lf_*"]
modes = ["func"]
input_ns = [0.0, 0.330]         # both neighbors abut
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["lmi_*", "lmo_*"]
modes = ["func"]
input_ns = [0.0, 0.450]         # DMA streams
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.330]         # only where a scan port is timed in functional mode
output_ns = [0.0, 0.330]
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: blocks per 1000 cycles of a pass, scaled to eight lanes
[[goal]]
figure = "eight_lane_blocks_per_kcycle"
value = "bench_blocks_per_kcycle * 8 / bench_lanes"
min = 990

# Outline fixed at RTL freeze: 6:1 at 62% starting utilization (die 649.08 x 111.78 um)
[[goal]]
figure = "die_area_um2"
max = 72555
