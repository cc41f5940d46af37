kind = "block"
kit = "asap7"
# cells is a ceiling, not the estimate: twice the specification's estimate of
# 16,000 cells at the top, since synthesis settings alone move the count by
# half. The estimate itself, and the planned size that corrects it, are the
# specification's.
cells = 32000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[[goal]]
figure = "bench_ops_per_kcycle"
min = 796

[[goal]]
figure = "bench_peak_ops_per_kcycle"
min = 1000

# The outline frozen with the RTL (394.9 x 161.5 um, 63,761 um2), less what
# the slices give back at 53% utilization, whether they shorten (about
# 61,600 um2) or narrow (about 62,100 um2).
[[goal]]
figure = "die_area_um2"
max = 62200
