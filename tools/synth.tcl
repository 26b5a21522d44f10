# Slow-corner synthesis of one level

# Read the words
set settings [dict create -threads 8 -parameter {} -blackbox {} -reset {} -effort medium -registers keep \
  -sram fakeregfile_128x64]
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  if {$word in {-top -sdc -out -libs -lefs -threads -effort -registers -sram}} {
    dict set settings $word [lindex $argv [incr i]]
  } elseif {$word in {-parameter -blackbox -reset}} {
    dict lappend settings $word [lindex $argv [incr i]]
  } else {
    lappend sources $word
  }
}
set top [dict get $settings -top]
set out [dict get $settings -out]
file mkdir $out
puts "synthesis: $top into $out"
set_thread_count [dict get $settings -threads]

# Read the slow corner in three flavours, the SRAM last because the first library sets the units
set libs [dict get $settings -libs]
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_*.lib]
  }
}
set sram [dict get $settings -sram]
read_liberty $libs/$sram.lib

# Read the layout views for wire estimates
set lefs [dict get $settings -lefs]
read_lef -tech $lefs/asap7_tech_1x_201209.lef
read_lef -library [glob $lefs/asap7sc7p5t_28_{L,R,SL}_1x_*.lef] $lefs/$sram.lef
flow_source [file join [file dirname $lefs] setRC.tcl]

# Bar the platform's small cells, scan flops, flops without a scan twin, and latches but the wrapped clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# Keep every register in its source polarity
# Under -registers keep each register also keeps its source name, constant and
# equal ones too. Under free, registers that are constant or equal from reset
# on may go or be joined, which the slice's equivalence proof covers.
set_design_rules -same_polarity
set_register_policy [dict get $settings -registers]
if {[dict get $settings -registers] eq "keep"} {
  set_keep_registers
}
if {[llength [dict get $settings -reset]]} {
  set_reset_inputs [dict get $settings -reset]
}

# Read the design
set read [list -top $top]
foreach parameter [dict get $settings -parameter] {
  lappend read -parameter $parameter
}
foreach module [dict get $settings -blackbox] {
  lappend read -blackbox $module
}
read_rtl {*}$read {*}$sources

# Optimize across unit borders, with each cell named after its unit
set_keep_hierarchy -all -across
link_design $top

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical *u_icg]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep both ties of every revision pair, also the one left unconnected
set ties [get_cells -hierarchical {*u_tie_high *u_tie_low}]
puts "synthesis: [llength $ties] revision ties kept"
if {[llength $ties]} {
  set_dont_touch $ties
}

# Read the constraints
read_sdc -read_dir /opt/signoff [dict get $settings -sdc]

# Build and write
synthesize -effort [dict get $settings -effort] -stages $out/stages
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# Report
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_checks -path_delay min -group_path_count 5 > $out/hold.txt
puts "synthesis: [llength [get_cells *]] cells, worst setup slack [worst_slack -max] ps"
