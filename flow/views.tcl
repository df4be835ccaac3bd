# Hand-off views

set_thread_count 4
set view_dir $::env(VIEW_DIR)
set step $::env(VIEW_STEP)
set final_odb [file join $::env(RESULTS_DIR) 6_final.odb]

# Rename nets that carry a port's name
# Synthesis can leave a port's name on an inner net, here the tie net of
# the constant L2 ID bits, once the port has a buffer and a net of its own.
# Verilog would read that name as the port's net, so the net is renamed
# the same way in every session, and the netlist and SPEF agree.
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      set new_name net_[regsub -all {[^A-Za-z0-9_]} $name _]
      if {[$block findNet $new_name] ne "NULL"} {
        error "cannot rename net $name, since $new_name exists"
      }
      $net rename $new_name
      puts "Views: inner net $name renamed to $new_name"
    }
  }
}

if {$step eq "layout"} {

  # Read the routed block
  puts "Views: reading $final_odb"
  read_db $final_odb
  rename_port_named_nets

  # Write the abstract
  puts "Views: writing tex_l15.lef"
  write_abstract_lef -bloat_occupied_layers [file join $view_dir tex_l15.lef]

  # Write the netlist without fill, decaps and taps
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_masters [$master getName]
      }
    }
  }
  puts "Views: writing tex_l15.v without [llength $physical_masters] physical-only cells"
  write_verilog -remove_cells $physical_masters [file join $view_dir tex_l15.v]

  # Extract the routed wires
  # The platform's rules hold one model, so one SPEF serves every corner.
  puts "Views: extracting with $::env(RCX_RULES)"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts "Views: writing tex_l15.spef"
  write_spef [file join $view_dir tex_l15.spef]

} elseif {[regexp {^(func|shift)_(ss|tt|ff)$} $step -> mode corner]} {

  # Read one corner
  # Sign-off picks each port delay's reference pin at one corner at a time,
  # so the hand-off constraints are written for each mode and corner in a
  # session of their own, and a port delay with a reference pin can't be
  # replaced in OpenSTA anyway.
  set prefix [dict get {ss WC tt TC ff BC} $corner]
  define_corners $corner
  foreach lib_file [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib_file
  }

  # Read the hand-off netlist and wires in one mode
  # The wires come before the constraints, as sign-off reads them, because
  # the constraints pick each port delay's reference pin by the arrivals that
  # they see. Read without wires, the router and OpenROAD estimate them
  # differently and picked different registers at FF. This session runs in
  # OpenROAD on the hand-off netlist and SPEF, as a parent's timer and
  # sign-off read them: the router's own timer, on its database, picked a
  # register 0.76 ps from OpenROAD's for the change order's functional mode
  # at FF, since many registers lie within a picosecond of the mean.
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog [file join $view_dir tex_l15.v]
  link_design tex_l15
  read_spef -corner $corner [file join $view_dir tex_l15.spef]
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/tex_l15_$mode.sdc
  if {[info exists ::env(VIEW_EXTRA_SDC)]} {
    read_sdc $::env(VIEW_EXTRA_SDC)
  }
  puts "Views: $mode at $corner, setup slack [format %.1f [worst_slack -max]] ps, hold slack [format %.1f [worst_slack -min]] ps"

  # Write the mode's constraints as plain commands
  set written_sdc [file join $::env(OBJECTS_DIR) tex_l15_${mode}_${corner}_written.sdc]
  write_sdc -digits 4 $written_sdc
  set sdc_file [open $written_sdc]
  set written [read $sdc_file]
  close $sdc_file

  # Name the driving cell without its library
  # write_sdc names the corner's own library, which a timer that reads the
  # cells from other files does not have.
  set written [regsub -all -line {^(set_driving_cell) -library \S+} $written {\1}]

  # Find the reference pins of the port delays
  set reference_pins {}
  foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
    lappend reference_pins $name
  }
  set reference_pins [lsort -unique $reference_pins]
  if {[llength $reference_pins] == 0} {
    error "no port delay of $mode has a reference pin"
  }

  # Write the hand-off constraints
  # The port delays keep the reference pin that the mode's own constraints
  # pick on this tree at this corner. Its arrival is noted for timers that
  # take no reference pin.
  set view_sdc [file join $view_dir tex_l15_${mode}_$corner.sdc]
  set sdc_file [open $view_sdc w]
  set title "tex_l15 [dict get {func functional shift {scan shift}} $mode] mode at [string toupper $corner] on the routed block"
  if {[info exists ::env(VIEW_EXTRA_SDC)]} {
    append title ", change order"
  }
  puts $sdc_file "# $title"
  puts $sdc_file ""
  puts $sdc_file "# Port delays count from the clock arrival at these register pins"
  foreach name $reference_pins {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $sdc_file "# [get_full_name $pin] [format %.1f $late] ps late, [format %.1f $early] ps early"
  }
  puts $sdc_file ""
  puts -nonewline $sdc_file [regsub {^(#[^\n]*\n)*} $written ""]
  close $sdc_file
  puts "Views: wrote [file tail $view_sdc] with [llength $reference_pins] reference pins"

} else {

  # Read one corner
  # Each corner is written in a session of its own. With several corners
  # loaded, a fast view can take the slow corner's clock-to-output.
  set corner $step
  set prefix [dict get {ss WC tt TC ff BC} $corner]
  define_corners $corner
  foreach lib_file [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib_file
  }

  # Copy the functional constraints without input drivers
  # A driving cell on the clock port would be counted into every arc of the
  # model, so the views are timed from ideal input edges.
  set sdc_file [open $::env(PROJECT_ROOT)/constraints/tex_l15_func.sdc]
  set sdc_lines [split [read $sdc_file] "\n"]
  close $sdc_file
  set kept_lines [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}]
  set view_sdc [file join $::env(OBJECTS_DIR) tex_l15_func_views_$corner.sdc]
  set sdc_file [open $view_sdc w]
  puts -nonewline $sdc_file [join $kept_lines "\n"]
  close $sdc_file
  puts "Views: [expr {[llength $sdc_lines] - [llength $kept_lines]}] set_driving_cell lines left out of $view_sdc"

  # Read the routed block in functional mode
  read_db $final_odb
  rename_port_named_nets
  set ::clock_tree_built 1
  read_sdc $view_sdc
  if {[info exists ::env(VIEW_EXTRA_SDC)]} {
    read_sdc $::env(VIEW_EXTRA_SDC)
  }
  read_spef -corner $corner [file join $view_dir tex_l15.spef]
  puts "Views: $corner setup slack [format %.1f [worst_slack -max]] ps, hold slack [format %.1f [worst_slack -min]] ps"

  # Write the timing model
  set lib_path [file join $view_dir tex_l15_$corner.lib]
  puts "Views: writing [file tail $lib_path]"
  write_timing_model -scene $corner -library_name tex_l15_$corner -cell_name tex_l15 $lib_path
}
