# Angle unit, flattened for a proof on its data path

read_verilog -sv -lib tb/proofs/cells.v
read_slang --top ems_angle --ignore-assertions -Irtl rtl/ems_clock_gate.sv rtl/ems_cordic_step.sv rtl/ems_cordic_stage.sv rtl/ems_angle.sv
hierarchy -top ems_angle
proc
flatten

# Clock every register on every step, so each value is a function of the ray 16 steps back
delete t:ICGx1_ASAP7_75t_R
opt_clean
