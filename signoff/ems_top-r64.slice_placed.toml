# ems_top-r64: the placed slice's abstract, ahead of the routed slice
# The abstract has no typical view, so power reads the slow one, only to link the slices.
[[macro]]
name = "ems_slice"
lef = "build/r64/build/flow/ems_top/views/ems_slice.lef"
lib = { slow = "build/r64/build/flow/ems_top/views/ems_slice_slow.lib", typical = "build/r64/build/flow/ems_top/views/ems_slice_slow.lib", fast = "build/r64/build/flow/ems_top/views/ems_slice_fast.lib" }

# The abstract states no power and the slice has no run of its own yet, so each slice is booked
# at its power goal. The drop found with it bounds the drop of any slice within that goal.
[power]
macro_mw.ems_slice = 63.9
