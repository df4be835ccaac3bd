# Extraction of a change order round

set_thread_count $::env(NUM_CORES)

# Read the round's layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts the platform's via resistance
# The technology LEF gives the cuts none, and extraction reads it from the
# layers. The platform's values are in kilohms.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set via_count 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line match cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr via_count
  }
}
close $rc_file
if {$via_count == 0} {
  error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
