# Star-join probe partition: the specification's limits

kind = "block"
kit = "asap7"

# Twice the planned 24,000 cells
cells = 48000

[limits]
# Half of the 3% static drop budget; the top takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM taken at 3 mW, one access per cycle
[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# The outline that 48% utilization gives. The ceiling is release 1.0's
# standard cells, taps and SRAMs (about 16,960 um2) over 47% of the core, with
# the core ring; the floor leaves room for the outline to shrink with the
# cells that a recovery removes (SRAMs alone are 11,236 um2)
[[goal]]
figure = "die_area_um2"
min = 34000
max = 37000
