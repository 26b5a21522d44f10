# ems_slice sign-off of release 2.2, change grey on release 2.1
include = "signoff/ems_slice.limits.toml"
name = "ems_slice-grey"
design = "$source/designs/ems_slice.json"

# The change's patched sources; another copy, such as the bench patch on the release's RTL,
# is given with -D source=FOLDER
[vars]
source = "build/eco/grey/src"

[files]
synth = "build/synth/ems_slice-grey/ems_slice.v"
def = "build/ems_slice-grey/final/ems_slice.def"
gds = "build/ems_slice-grey/final/ems_slice.gds"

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
model = ["$source/tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Release 2.0: within release 1.1's envelope
[[goal]]
figure = "power_mw"
max = 47.9

# Release 2.1's routed slice, on which the change is a script
# The change routes on M1 to M5 and the vias between them, because the miss register's output
# net, which takes three more loads, runs on M5. Every other cell stays where it was, with its
# size and connections.
[frozen]
start = "build/ems_slice/final/ems_slice.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = [
  "spare_g23_inv_x1_0", "spare_g23_inv_x1_1", "spare_g23_nand2_0", "spare_g23_nand2_1",
  "spare_g18_inv_x1_0", "spare_g18_nand2_0",
  "u_filter.out_data[7]$_DFF_P_", "u_filter.out_data[17]$_DFF_P_", "u_filter.out_data[27]$_DFF_P_",
]
reason = "six spares of groups 18 and 23 give bits 7, 17 and 27 of the pixel the miss, and the D pins of those three output register bits leave their nets for the new gates"

# No cell is added, removed, resized or moved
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
