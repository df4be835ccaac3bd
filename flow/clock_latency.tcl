# Clock insertion delay of the hand-off views

set_thread_count 4

# Check the inputs
set view_dir $::env(LATENCY_VIEW_DIR)
set corner $::env(LATENCY_CORNER)
set result_dir $::env(LATENCY_RESULT_DIR)
if {![dict exists {ss WC tt TC ff BC} $corner]} {
  error "FAIL corner $corner is none of ss, tt and ff"
}
set netlist_path [file join $view_dir tex_l15.v]
set spef_path [file join $view_dir tex_l15.spef]
set sdc_path [file join $view_dir tex_l15_func_$corner.sdc]
set model_path [file join $view_dir tex_l15_$corner.lib]
foreach path [list $netlist_path $spef_path $sdc_path $model_path] {
  if {![file isfile $path]} {
    error "FAIL $path is missing"
  }
}
set clock_names {clk_core hclk}
puts "Clock latency: [string toupper $corner] in $view_dir"

# Return a clock pin's clock tree arc at the smallest input slew
# The model gives each arc as a table of the slew at the block's clock pin.
# Its first entry is kept, which is the ideal edge where its slew is 0 ps.
proc clock_tree_arc {model templates pin_name arc_type} {
  set pattern [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} $pin_name]
  if {![regexp -indices $pattern $model pin_start]} {
    error "FAIL the model has no pin $pin_name"
  }
  set start [lindex $pin_start 1]
  set end [string length $model]
  if {[regexp -indices -start $start {\m(pin|bus|bundle)\s*\(} $model next_group]} {
    set end [lindex $next_group 0]
  }
  set pin_text [string range $model $start $end]
  foreach group [lrange [split [string map [list "timing()" \x01] $pin_text] \x01] 1 end] {
    if {![regexp "timing_type\\s*:\\s*$arc_type\\s*;" $group]} {
      continue
    }
    if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $group -> template table]} {
      error "FAIL $arc_type of $pin_name has no cell_rise table"
    }
    if {![regexp {index_1\s*\(\s*"([^"]*)"} $table -> index]} {
      if {![dict exists $templates $template]} {
        error "FAIL $arc_type of $pin_name names the unknown template $template"
      }
      set template_text [dict get $templates $template]
      if {![regexp {variable_1\s*:\s*input_net_transition} $template_text]} {
        error "FAIL template $template of $arc_type on $pin_name is not a table of input slew"
      }
      if {![regexp {index_1\s*\(\s*"([^"]*)"} $template_text -> index]} {
        error "FAIL template $template of $arc_type on $pin_name has no slews"
      }
    }
    if {![regexp {values\s*\(\s*"([^"]*)"} $table -> values]} {
      error "FAIL $arc_type of $pin_name has no values"
    }
    set slew [string trim [lindex [split $index ,] 0]]
    set value [string trim [lindex [split $values ,] 0]]
    if {![string is double -strict $slew] || ![string is double -strict $value]} {
      error "FAIL $arc_type of $pin_name has no value at its first slew"
    }
    return [list $value $slew]
  }
  error "FAIL the model has no $arc_type arc on $pin_name"
}

# Read the model's clock tree arcs
set model_file [open $model_path]
set model [read $model_file]
close $model_file
set templates [dict create]
foreach {match name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $model] {
  dict set templates $name $body
}
set arcs [dict create]
foreach clock_name $clock_names {
  foreach arc_type {min_clock_tree_path max_clock_tree_path} {
    lassign [clock_tree_arc $model $templates $clock_name $arc_type] value slew
    dict set arcs $clock_name $arc_type $value
    puts "Clock latency: model $clock_name $arc_type [format %.1f $value] ps at an input slew of $slew ps"
  }
}
unset model

# Read one corner
# Each corner has a session of its own. With several corners loaded, the
# fast corner can take the slow corner's delays.
set prefix [dict get {ss WC tt TC ff BC} $corner]
define_corners $corner
foreach lib_file [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $lib_file
}

# Read the hand-off netlist, constraints and wires
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $netlist_path
link_design tex_l15
puts "Clock latency: reading $sdc_path"
read_sdc $sdc_path
read_spef -corner $corner $spef_path

# Time the block
# Reading an arrival from a graph that is not yet timed ends the session
# with signal 11, so both analyses run first.
puts [format "Clock latency: setup slack %.1f ps, hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

# Find the reference pins of the port delays
set sdc_file [open $sdc_path]
set sdc_text [read $sdc_file]
close $sdc_file
set reference_pins [dict create]
set pattern {-clock \[get_clocks \{(\S+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]}
foreach {match clock_name pin_name} [regexp -all -inline -- $pattern $sdc_text] {
  dict lappend reference_pins $clock_name $pin_name
}
unset sdc_text

# Collect the clock pins of registers, clock gates and SRAMs
# report_clock_latency leaves out the clock gates and the tag RAMs' write
# clock pins, which the timer does not count as register clocks, so every
# pin that its cell marks as a clock is taken here.
set clock_pins [get_pins -hierarchical -filter "is_clock==1"]

# Tell the clock gates from the registers and SRAMs
# A clock gate passes the clock on from its output, while a register or an
# SRAM ends the tree.
set sink_pins {}
set gate_count 0
foreach pin $clock_pins {
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
  set gate 0
  foreach output $outputs {
    if {[llength [get_property $output clocks]] > 0} {
      set gate 1
      break
    }
  }
  if {$gate} {
    incr gate_count
  } else {
    lappend sink_pins $pin
  }
}
puts "Clock latency: [llength $clock_pins] clock pins, $gate_count of them on clock gates"

# Return the count, earliest and latest rising arrival of a clock over pins
proc spread {pins clock} {
  set count 0
  set early 1e30
  set late -1e30
  foreach pin $pins {
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
      continue
    }
    incr count
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    if {abs($pin_early) > 1e6 || abs($pin_late) > 1e6} {
      error "FAIL [get_full_name $pin] has no arrival of [get_name $clock]"
    }
    if {$pin_early < $early} {
      set early $pin_early
      set earliest_pin [get_full_name $pin]
    }
    if {$pin_late > $late} {
      set late $pin_late
      set latest_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    return {0 0 0 none none}
  }
  return [list $count $early $late $earliest_pin $latest_pin]
}

# Measure each clock
set result_file [open [file join $result_dir clock_latency_$corner.tsv] w]
set columns {clock corner model_min_ps model_max_ps clock_pins all_early_ps all_late_ps
  sinks sink_early_ps sink_late_ps reference_early_ps reference_late_ps reference_pin}
puts $result_file [join $columns \t]
foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    error "FAIL $sdc_path defines no clock $clock_name"
  }

  # Spread over every clock pin
  lassign [spread $clock_pins $clock] all_count all_early all_late earliest_pin latest_pin
  if {$all_count == 0} {
    error "FAIL $clock_name reaches no register, clock gate or SRAM"
  }
  puts [format "Clock latency: %s %d clock pins, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $clock_name $all_count $all_early $earliest_pin $all_late $latest_pin]

  # Spread over the registers and SRAMs
  lassign [spread $sink_pins $clock] sink_count sink_early sink_late earliest_pin latest_pin
  if {$sink_count == 0} {
    error "FAIL $clock_name reaches no register or SRAM"
  }
  puts [format "Clock latency: %s %d registers and SRAM pins, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $clock_name $sink_count $sink_early $earliest_pin $sink_late $latest_pin]

  # Compare with report_clock_latency
  # Its pins are a subset of the registers and SRAM pins, so its spread
  # must lie inside theirs.
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 2
  set report [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $report -> report_early report_late]} {
    error "FAIL no rising latency of $clock_name in report_clock_latency"
  }
  puts "Clock latency: $clock_name report_clock_latency $report_early to $report_late ps"
  if {$report_early < $sink_early - 0.01 || $report_late > $sink_late + 0.01} {
    error "FAIL report_clock_latency of $clock_name lies outside the spread over the registers and SRAMs"
  }

  # Arrival at the reference registers
  if {![dict exists $reference_pins $clock_name]} {
    error "FAIL no port delay of $clock_name has a reference pin in $sdc_path"
  }
  set reference_early 1e30
  set reference_late -1e30
  foreach pin_name [lsort -unique [dict get $reference_pins $clock_name]] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "FAIL reference pin $pin_name is not in the netlist"
    }
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    puts [format "Clock latency: %s reference %s %.1f to %.1f ps" $clock_name $pin_name $pin_early $pin_late]
    set reference_early [expr {min($reference_early, $pin_early)}]
    set reference_late [expr {max($reference_late, $pin_late)}]
  }

  # Write the clock's line
  set line [list $clock_name $corner \
    [format %.1f [dict get $arcs $clock_name min_clock_tree_path]] \
    [format %.1f [dict get $arcs $clock_name max_clock_tree_path]] \
    $all_count [format %.1f $all_early] [format %.1f $all_late] \
    $sink_count [format %.1f $sink_early] [format %.1f $sink_late] \
    [format %.1f $reference_early] [format %.1f $reference_late] \
    [join [lsort -unique [dict get $reference_pins $clock_name]] ,]]
  puts $result_file [join $line \t]
}
close $result_file
puts "Clock latency: wrote clock_latency_$corner.tsv"
