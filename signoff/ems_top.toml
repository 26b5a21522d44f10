# ems_top sign-off
include = "signoff/ems_top.limits.toml"
design = "design.json"

[files]
synth = "build/ems_top/synth/ems_top.v"
def = "build/ems_top/final/ems_top.def"
gds = "build/ems_top/final/ems_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ems_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ems_top.shift.sdc"]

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
