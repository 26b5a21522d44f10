# Sign-off parasitics of a routed level

set platform_dir $::env(PLATFORM_DIR)
set spef $::env(SPEF)

# Read the routed layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Give the vias the kit's resistance, in ohms
# Read from LEF and DEF alone, every via has none. Sign-off extracts with the
# values of the kit's RC script, as the layout's own database does.
set rc_file [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {round($kilohms * 1e6) / 1e3}]
    incr vias
  }
}
close $rc_file
if {$vias == 0} {
  error "$platform_dir/setRC.tcl gives no via resistance"
}
puts "handoff parasitics: $vias via layers with the kit's resistance"

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "handoff parasitics: wrote $spef"
