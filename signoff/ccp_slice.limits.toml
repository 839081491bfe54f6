# Kereru-CCP slice: limits from the specification

kind = "block"
kit = "asap7"

# Planned size ceiling: twice the estimate of 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5

# Clocks in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.94117
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.88235
uncertainty_ns = [0.008, 0.028]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# West edge, Ethernet side
[[timing.port]]
name = "eth_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# East edge, IB side
[[timing.port]]
name = "ib_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# South edge, AXI4-Lite on clk_axi
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput in each direction, one descriptor a cycle with the sweep running
[[goal]]
figure = "bench_i2e_desc_per_kcycle"
min = 1000

[[goal]]
figure = "bench_e2i_desc_per_kcycle"
min = 1000

# Verdict latency without bank contention
[[goal]]
figure = "bench_verdict_latency_cycles"
max = 6

# Outline fixed at RTL freeze: 56% utilization, 3:2, die 274.752 x 183.600 um
[[goal]]
figure = "die_area_um2"
max = 50445
