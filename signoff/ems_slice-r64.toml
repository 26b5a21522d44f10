# ems_slice-r64 sign-off: the slice of the R64 derivative
include = "signoff/ems_slice-r64.limits.toml"
design = "designs/ems_slice-r64.json"

# The routed layout, or with -D layout=PATH another stage of it
[vars]
layout = "build/r64/build/ems_slice/final/ems_slice"

[files]
synth = "build/r64/build/synth/ems_slice/ems_slice.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/ems_slice-r64.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ems_slice-r64.shift.sdc"]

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
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# R64: release 3.1's envelope and 2 mW for each of the eight added register files
[[goal]]
figure = "power_mw"
max = 63.9

# Registers that synthesis joins or drops
[[retimed]]
registers = [
  "address_read_enable[2]",
  "address_read_enable[3]",
  "address_read_enable[6]",
  "address_read_enable[7]",
  "address_read_word[11]",
  "address_read_word[12]",
  "address_read_word[13]",
  "address_read_word[18]",
  "address_read_word[19]",
  "address_read_word[20]",
  "address_read_word[25]",
  "address_read_word[26]",
  "address_read_word[27]",
  "address_read_word[39]",
  "address_read_word[40]",
  "address_read_word[41]",
  "address_read_word[46]",
  "address_read_word[47]",
  "address_read_word[48]",
  "address_read_word[53]",
  "address_read_word[54]",
  "address_read_word[55]",
  "footprint_c0[12]",
  "ray_ready",
  "u_address.a_c0[12]",
  "u_angle.fold2_side[2]",
  "u_angle.g_lat[0].u_stage.out_side[2]",
  "u_angle.g_lat[0].u_stage.out_z[10]",
  "u_angle.g_lat[0].u_stage.out_z[11]",
  "u_angle.g_lat[0].u_stage.out_z[12]",
  "u_angle.g_lat[0].u_stage.out_z[13]",
  "u_angle.g_lat[0].u_stage.out_z[14]",
  "u_angle.g_lat[0].u_stage.out_z[15]",
  "u_angle.g_lat[0].u_stage.out_z[16]",
  "u_angle.g_lat[0].u_stage.out_z[17]",
  "u_angle.g_lat[0].u_stage.out_z[18]",
  "u_angle.g_lat[0].u_stage.out_z[19]",
  "u_angle.g_lat[0].u_stage.out_z[2]",
  "u_angle.g_lat[0].u_stage.out_z[4]",
  "u_angle.g_lat[0].u_stage.out_z[5]",
  "u_angle.g_lat[0].u_stage.out_z[6]",
  "u_angle.g_lat[0].u_stage.out_z[8]",
  "u_angle.g_lat[0].u_stage.out_z[9]",
  "u_angle.g_lat[1].u_stage.out_side[2]",
  "u_angle.g_lat[1].u_stage.out_z[19]",
  "u_angle.g_lat[1].u_stage.out_z[4]",
  "u_angle.g_lat[2].u_stage.out_side[2]",
  "u_angle.g_lat[3].u_stage.out_side[2]",
  "u_angle.g_lat[4].u_stage.out_side[2]",
  "u_angle.g_lat[4].u_stage.out_z[0]",
  "u_angle.g_lat[5].u_stage.out_side[2]",
  "u_angle.g_lat[5].u_stage.out_z[0]",
  "u_angle.g_lat[6].u_stage.out_side[2]",
  "u_angle.g_lat[6].u_stage.out_z[0]",
  "u_angle.g_lat[7].u_stage.out_side[2]",
  "u_angle.g_lat[7].u_stage.out_z[0]",
  "u_angle.g_lon[0].u_stage.out_y[20]",
  "u_angle.g_lon[0].u_stage.out_y[21]",
  "u_angle.g_lon[0].u_stage.out_z[10]",
  "u_angle.g_lon[0].u_stage.out_z[11]",
  "u_angle.g_lon[0].u_stage.out_z[14]",
  "u_angle.g_lon[0].u_stage.out_z[15]",
  "u_angle.g_lon[0].u_stage.out_z[16]",
  "u_angle.g_lon[0].u_stage.out_z[2]",
  "u_angle.g_lon[0].u_stage.out_z[4]",
  "u_angle.g_lon[0].u_stage.out_z[5]",
  "u_angle.g_lon[0].u_stage.out_z[6]",
  "u_angle.g_lon[0].u_stage.out_z[7]",
  "u_angle.g_lon[0].u_stage.out_z[8]",
  "u_angle.g_lon[0].u_stage.out_z[9]",
  "u_angle.g_lon[1].u_stage.out_y[20]",
  "u_angle.g_lon[1].u_stage.out_y[21]",
  "u_angle.g_lon[1].u_stage.out_z[13]",
  "u_angle.g_lon[1].u_stage.out_z[18]",
  "u_angle.g_lon[1].u_stage.out_z[19]",
  "u_angle.g_lon[1].u_stage.out_z[4]",
  "u_angle.g_lon[4].u_stage.out_z[0]",
  "u_angle.g_lon[5].u_stage.out_z[0]",
  "u_angle.g_lon[6].u_stage.out_z[0]",
  "u_angle.g_lon[7].u_stage.out_z[0]",
  "u_angle.result_u_phase[0]",
  "u_footprint.lookup_c0[12]",
  "u_footprint.secant_c0[12]",
  "u_footprint.tent_c0[12]",
  "u_footprint.width_c0[12]",
  "u_line_buffer.read_forward[0]",
  "u_line_buffer.read_forward[1]",
  "u_line_buffer.read_forward[2]",
  "u_line_buffer.read_forward[3]",
  "u_line_buffer.read_forward[4]",
  "u_line_buffer.read_forward[5]",
  "u_line_buffer.read_forward[6]",
  "u_line_buffer.read_forward[7]",
  "u_line_buffer.read_word[11]",
  "u_line_buffer.read_word[12]",
  "u_line_buffer.read_word[13]",
  "u_line_buffer.read_word[18]",
  "u_line_buffer.read_word[19]",
  "u_line_buffer.read_word[20]",
  "u_line_buffer.read_word[25]",
  "u_line_buffer.read_word[26]",
  "u_line_buffer.read_word[27]",
  "u_line_buffer.read_word[39]",
  "u_line_buffer.read_word[40]",
  "u_line_buffer.read_word[41]",
  "u_line_buffer.read_word[46]",
  "u_line_buffer.read_word[47]",
  "u_line_buffer.read_word[48]",
  "u_line_buffer.read_word[53]",
  "u_line_buffer.read_word[54]",
  "u_line_buffer.read_word[55]",
  "u_weights.lookup_reciprocal[16]",
  "u_weights.lookup_valid",
  "u_weights.reciprocal_valid",
]
reason = "synthesis joins registers that are equal from reset on and drops constant ones; the slice's equivalence proof covers them"
