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

# Crossings between clk and cfg_clk: both four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.update_request", "u_registers.counter_request", "u_config.update_acknowledge", "u_counters.counter_acknowledge"]
reason = "request and acknowledge levels of the update and counter handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.staging", "u_registers.counter_select", "u_counters.counter_hold"]
reason = "handshake data, held stable while its request or acknowledge is up and taken only after the synchronized level arrives"

# Asynchronous resets, each synchronized in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
modes = ["func"]
reason = "core reset from outside, synchronized on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_config_reset_sync.meta"]
modes = ["func"]
reason = "configuration reset from outside, synchronized on cfg_clk"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 12 bits, and writes ignore the upper bits of the word"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
