# ems_slice sign-off
include = "signoff/ems_slice.limits.toml"
design = "designs/ems_slice.json"

[files]
synth = "build/synth/ems_slice/ems_slice.v"
def = "build/ems_slice/final/ems_slice.def"
gds = "build/ems_slice/final/ems_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/ems_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ems_slice.shift.sdc"]

# slice port budgets: 55% of the period outside the slice
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift: 55% of the 10 ns period outside the slice
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Release 2.0: within release 1.1's envelope
[[goal]]
figure = "power_mw"
max = 47.9
