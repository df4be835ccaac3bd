# Change order limits on the routed base

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count 4

# Read one corner
# Sign-off times one corner a session, so this script does too.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set prefix [dict get {slow WC fast BC} $corner]
define_corners $corner
foreach lib_file [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $lib_file
}

# Read the routed base in one mode
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/tex_l15_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef -corner $corner $::env(CHECK_SPEF)

# Apply the change order's limits
# Only hold uncertainty and the transition limit change. Setup uncertainty
# and every other constraint stay as the mode's own file sets them.
foreach clock {clk_core hclk} {
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}
set_max_transition 90 [current_design]

# Open the result file
set result_file [open $::env(FLOW_REPORT_DIR)/eco_check_${mode}_${corner}.txt w]
proc result {name value} {
  puts $::result_file "$name $value"
  puts "Check: $name $value"
}
result mode $mode
result corner $corner

# Report hold
set hold_wns [worst_slack -min]
result hold_wns_ps [format %.1f $hold_wns]
result hold_tns_ps [format %.1f [total_negative_slack -min]]
set hold_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set hold_failing 0
foreach path $hold_ends {
  if {[$path slack] < 0} {
    incr hold_failing
  }
}
result hold_ends_below_0 $hold_failing

# Count ends within 5 ps of passing
# These are the ends that the 5 ps rise of uncertainty brings closest to a miss.
set near_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 5]
result hold_ends_below_5ps [llength $near_ends]
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(FLOW_REPORT_DIR)/eco_check_${mode}_${corner}_hold.rpt

# Report setup at SS
if {$corner eq "slow"} {
  result setup_wns_ps [format %.1f [worst_slack -max]]
  result setup_tns_ps [format %.1f [total_negative_slack -max]]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_REPORT_DIR)/eco_check_${mode}_${corner}_setup.rpt
}

# Count pins and nets over 90 ps
# Sign-off counts slew on the scan enable network as well, so the mode's
# case analysis on scan_en is removed here, after the timing figures.
unset_case_analysis [get_ports scan_en]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_text [sta::redirect_string_end]
set slew_pins [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s*\(VIOLATED\)} $slew_text]
set slew_count [sta::max_slew_violation_count]
if {[llength $slew_pins] / 2 != $slew_count} {
  puts $slew_text
  error "slew report lists [expr {[llength $slew_pins] / 2}] pins, the timer counts $slew_count"
}
set slew_nets {}
foreach {line pin_name} $slew_pins {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports $pin_name]
  }
  lappend slew_nets [get_full_name [get_nets -of_objects $pin]]
}
result slew_pins_over_90ps $slew_count

# Find the worst slew
sta::redirect_string_begin
report_check_types -max_slew -digits 1
set worst_text [sta::redirect_string_end]
if {![regexp -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+} $worst_text line worst_pin worst_slew]} {
  error "no slew check found"
}
result slew_worst_ps "$worst_slew $worst_pin"
result slew_nets_over_90ps [llength [lsort -unique $slew_nets]]
set slew_file [open $::env(FLOW_REPORT_DIR)/eco_check_${mode}_${corner}_slew.rpt w]
puts $slew_file $slew_text
close $slew_file

# Count cells and hold buffers
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
set all_instances 0
foreach inst [[ord::get_db_block] getInsts] {
  incr all_instances
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] && [string match BUF* $name]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
result instances_all $all_instances
result cells $cells
result cells_3pct [expr {int(0.03 * $cells)}]
result cell_area_um2 [format %.1f $cell_area]
result cell_area_10pct_um2 [format %.1f [expr {0.1 * $cell_area}]]
result hold_buffers $hold_buffers
result hold_buffer_area_um2 [format %.1f $hold_area]
result hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]

close $result_file
