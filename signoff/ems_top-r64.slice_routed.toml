# ems_top-r64: the routed slice's views
[[macro]]
name = "ems_slice"
lef = "build/r64/build/ems_slice/views/ems_slice.lef"
gds = "build/r64/build/ems_slice/final/ems_slice.gds"
lib = { slow = "build/r64/build/ems_slice/views/ems_slice_ss.lib", typical = "build/r64/build/ems_slice/views/ems_slice_tt.lib", fast = "build/r64/build/ems_slice/views/ems_slice_ff.lib" }
