# ems_slice sign-off of change slice1 on release 2.1
include = "signoff/ems_slice.limits.toml"
name = "ems_slice-slice1"
design = "build/eco/slice1/src/designs/ems_slice.json"

[files]
synth = "build/synth/ems_slice-slice1/ems_slice.v"
def = "build/ems_slice-slice1/final/ems_slice.def"
gds = "build/ems_slice-slice1/final/ems_slice.gds"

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
model = ["build/eco/slice1/src/tb/models/fakeregfile_128x64.sv"]

# The filter's reset register is a spare flop under its spare's name, so the RTL's finds no
# partner by name; equiv proves it against the resynthesized RTL.
[[retimed]]
registers = ["filter_reset_n"]
reason = "the change's copy of the reset register is a spare flop under its spare name"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Release 2.0: within release 1.1's envelope
[[goal]]
figure = "power_mw"
max = 47.9

# Release 2.1's routed slice, on which slice1 is a script
# The change may use M1 to M5 and the vias between them, since the pixel's output register is
# joined to its logic on M5. Every cell stays where it was, and the netlist differs only in the
# cells that the change reconnects.
[frozen]
start = "build/ems_slice/final/ems_slice.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = [
  "spare_g17_*", "spare_g18_*", "spare_g23_*",
  "u_filter._15349_", "u_filter._15351_", "u_filter._15352_", "u_filter._15353_", "u_filter._15354_", "u_filter._15410_",
  "u_filter.out_data[7]$_DFF_P_", "u_filter.out_data[17]$_DFF_P_", "u_filter.out_data[27]$_DFF_P_",
]
reason = "the spares of groups 17, 18 and 23 take the filter's reset register and the grey of a miss, the reset gates of the filter's valid registers move to the new register, and three output register bits take the new gates"

# slice1's own targets
# No cell is added, removed, resized or moved: the change takes a flop, two inverters of each
# strength and three NAND2 of the spare groups beside the filter.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
