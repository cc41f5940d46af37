kind = "block"
kit = "asap7"
# cells is a ceiling, not the estimate: twice the specification's estimate of
# 24,000 cells for a slice, since synthesis settings alone move the count by
# half. The estimate itself, and the planned size that corrects it, are the
# specification's.
cells = 48000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[[goal]]
figure = "bench_same_row_ops_per_kcycle"
min = 1000

# The outline that the specification's slice utilization of 53% gives, within
# one point, on the frozen netlist: 4,203 um2 of cells, taps and SRAMs on the
# routed slice of 838a33c (50.8% of a core of 8,273 um2), over a core of 52% to
# 54%, with the core 0.54 um inside the die on every side.
[[goal]]
figure = "die_area_um2"
min = 7990
max = 8290
