# Hand-off constraints against the committed ones

set_thread_count 4
set view_dir $::env(CHECK_VIEW_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set role $::env(CHECK_ROLE)
set result_file [file join $::env(CHECK_RESULT_DIR) views_check_${mode}_$corner.txt]
puts "Views check: $mode mode at $corner, $role constraints, in $view_dir"

# Refuse a hand-off SDC that leans on sign-off's installation
# A parent's timer has neither that script nor its procedures, so the file must
# read without them and must not try to load them.
if {$role eq "standalone"} {
  set sdc_files [list [file join $view_dir tex_l15_${mode}_[dict get {slow ss fast ff} $corner].sdc]]
  foreach sdc_path $sdc_files {
    if {![file exists $sdc_path]} {
      error "FAIL $sdc_path is missing"
    }
    set sdc_file [open $sdc_path]
    set text [read $sdc_file]
    close $sdc_file
    foreach word {source /opt/signoff mean_clock_arrival at_mean_arrival clock_tree_built} {
      if {[string first $word $text] >= 0} {
        error "FAIL $sdc_path holds \"$word\", which a parent's timer can't follow"
      }
    }
  }
} else {
  set sdc_files [list $::env(PROJECT_ROOT)/constraints/tex_l15_$mode.sdc]
  if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    lappend sdc_files $::env(CHECK_EXTRA_SDC)
  }
}

# Read one corner
define_corners $corner
set prefix [dict get {slow WC fast BC} $corner]
foreach lib_file [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $lib_file
}

# Read the hand-off netlist
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog [file join $view_dir tex_l15.v]
link_design tex_l15

# Read the wires and the constraints
# The wires come first, as sign-off reads them, since the committed
# constraints pick their reference pins by the arrivals that they see. The
# committed constraints see the built tree through the flag that the layout
# flow sets. The hand-off ones must not need it.
read_spef -corner $corner [file join $view_dir tex_l15.spef]
if {$role eq "committed"} {
  set ::clock_tree_built 1
}
foreach sdc_path $sdc_files {
  puts "Views check: reading $sdc_path"
  read_sdc $sdc_path
}
if {$role eq "standalone" && [llength [info commands mean_clock_arrival]] > 0} {
  error "FAIL the session has that script's commands after reading the hand-off SDC"
}

# Measure setup and hold
set figures [dict create \
  setup_wns_ps [worst_slack -max -corner $corner] \
  setup_tns_ps [total_negative_slack -max -corner $corner] \
  hold_wns_ps [worst_slack -min -corner $corner] \
  hold_tns_ps [total_negative_slack -min -corner $corner]]
dict for {name value} $figures {
  puts "Views check: $role $mode $corner $name [format %.3f $value]"
}

# Keep the committed figures for the standalone session
if {$role eq "committed"} {
  set out [open $result_file w]
  puts $out $figures
  close $out
  puts "Views check: wrote [file tail $result_file]"
  exit 0
}

# Compare with the committed figures
if {![file exists $result_file]} {
  error "FAIL no committed figures in $result_file, so run the committed session first"
}
set in [open $result_file]
set committed [read $in]
close $in
set limit 0.5
set failed 0
dict for {name value} $figures {
  set reference [dict get $committed $name]
  set gap [expr {abs($value - $reference)}]
  set verdict [expr {$gap <= $limit ? "pass" : "FAIL"}]
  if {$gap > $limit} {
    incr failed
  }
  puts [format "Views check: %s %s %s %s hand-off %.3f committed %.3f gap %.3f ps" \
    $verdict $mode $corner $name $value $reference $gap]
}
if {$failed > 0} {
  error "FAIL $failed figures of $mode at $corner differ from the committed constraints by more than $limit ps"
}
puts "Views check: PASS $mode at $corner, every sign-off figure within $limit ps of the committed constraints"
