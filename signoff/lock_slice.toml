include = "signoff/lock_slice.limits.toml"
design = "designs/lock_slice.json"

[files]
synth = "build/lock_slice/1_synth.v"
def = "build/lock_slice/10_final.def"
gds = "build/lock_slice/lock_slice.gds"

# Budgets of the lanes across the top's corridor: the top keeps 0.65 ns of a
# request cycle and 0.8 ns of a grant cycle.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/lock_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lock_slice/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains after global placement; the RTL leaves scan_in unread and ties scan_out low"

# Seeded random traffic gives the activity for power, not the one-row run.
[power]
workload = "+test=random +seed=1"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test logic of its own; test_mode is a port so that the slice's pins match the top's scan plan"

