# Zeravshan-RX sign-off limits

kind = "block"
kit = "asap7"

# Ceiling, twice the planned 51,000 placed cells
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR-drop analysis
[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_256x32 = 0.8
macro_mw.fakeregfile_64x64 = 0.6

# Longest bound on a crossing or an asynchronous input, one core period
[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift clocks, 200 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.075]

# Sample port, west edge
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# Channel-estimate port, north edge
[[timing.port]]
name = "chest_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Fabric stream, east edge
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# Correlator feedthrough, west to east
[[timing.port]]
name = "rng_corr_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

# Scan enable and data, shift only
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Sustained rate, one sample per cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Sample-to-NCO loop latency
[[goal]]
figure = "bench_loop_latency_cycles"
max = 22

# Outline frozen at RTL freeze: 1.6 to 1, long side west to east, at 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 21641

[[goal]]
figure = "die_width_um"
max = 184.7

[[goal]]
figure = "die_height_um"
max = 117.2
