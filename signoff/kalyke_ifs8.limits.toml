# Kalyke-IFS8, the specification's limits for the eight-lane derivative: flat block on ASAP7, with the same
# clocks, ports, budgets, layers and workload as the four-lane block
kind = "block"
kit = "asap7"

# planned size at eight filter lanes: the lane units, about 85% of the four-lane trial synthesis's 41,052
# cells, double; the size check allows 1.5 times this
cells = 75000

[limits]
ir_drop_pct = 2.0

[timing]
# crossings between clk and pclk, and the two reset inputs, are bounded by one core period
max_delay_ns = 0.889

# core clock: 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# APB clock: 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# reference window, west edge: 65% of the period outside the block
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# source block, north edge
[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# result, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# APB, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports: 40% of their clock's period in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power, an estimate: 3 mW a macro in power and static IR drop. The abstract Liberty's own
# clock-edge charge, which is no real power, stays on top of it.
[power.macro_mw]
fakeram7_128x64 = 3.0
fakeregfile_64x64 = 3.0

# sustained throughput: about 1840 / lanes + 20 cycles a block (250 at eight lanes)
[[goal]]
figure = "block_interval_margin_cycles"
value = "1840 / bench_lanes + 20 - bench_block_interval_cycles"
min = 0

# latency from a block's last input beat: 1840 / lanes + 60 cycles (290 at eight lanes)
[[goal]]
figure = "result_latency_margin_cycles"
value = "1840 / bench_lanes + 60 - bench_max_result_latency_cycles"
min = 0

# the derivative runs at eight lanes, as its ID reports
[[goal]]
figure = "bench_lanes"
min = 8
max = 8
