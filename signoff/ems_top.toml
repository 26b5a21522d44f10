# ems_top sign-off
include = "signoff/ems_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ems_top/ems_top.v"
def = "build/ems_top/final/ems_top.def"
gds = "build/ems_top/final/ems_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ems_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ems_top.shift.sdc"]

# scan ports in the functional mode, on the fill budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks and resets: driver and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift on both 10 ns clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "ems_slice"
lef = "build/ems_slice/views/ems_slice.lef"
gds = "build/ems_slice/final/ems_slice.gds"
lib = { slow = "build/ems_slice/views/ems_slice_ss.lib", typical = "build/ems_slice/views/ems_slice_tt.lib", fast = "build/ems_slice/views/ems_slice_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
