# Star-join probe engine top: the specification's limits

kind = "block"
kit = "asap7"

# Twice the planned 15,000 cells of the top's own logic
cells = 30000

[limits]
# Half of the 3% static drop budget; each partition takes the other half
ir_drop_pct = 1.5

[timing]
# Every crossing and asynchronous input settles within one core clock period
max_delay_ns = 0.941

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# APB clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Probe port, from the scan unit
[[timing.port]]
name = ["probe_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Build port, from the scan unit
[[timing.port]]
name = ["build_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Result port, across the channel to the gather unit
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
load_ff = 8.0

# APB, half the APB period
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every other port and mode, scan included
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained rate on uniformly random keys at half table load
[[goal]]
figure = "bench_rows_per_cycle"
min = 4.0

# Sustained rate of a query on three tables (JOIN = 0x7), uniformly random
# keys at half table load
[[goal]]
figure = "bench_outer_rows_per_cycle"
min = 4.0

# Peak rate on a conflict-free stream
[[goal]]
figure = "bench_peak_rows_per_cycle"
min = 8.0

# Port-to-port latency of a conflict-free batch
[[goal]]
figure = "bench_conflict_free_latency_cycles"
max = 18

# The outline that 48% partition utilization gives: four partitions at that
# outline, the spine, the channel and the margins
[[goal]]
figure = "die_area_um2"
max = 186500
