# Worst paths of a routed layout

set_thread_count 4

# Check the inputs
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "worst paths: $name is not set"
  }
  return $::env($name)
}
proc input_file {path} {
  if {![file isfile $path]} {
    error "worst paths: input file $path is missing"
  }
  return $path
}
set mode [input WORST_MODE]
set corner [input WORST_CORNER]
set output_dir [input WORST_DIR]
set spef_file [input_file [input WORST_SPEF]]
set sdc_file [input_file $::env(PROJECT_ROOT)/constraints/tex_l15_$mode.sdc]
set extra_sdc ""
if {[info exists ::env(WORST_EXTRA_SDC)] && $::env(WORST_EXTRA_SDC) ne ""} {
  set extra_sdc [input_file $::env(WORST_EXTRA_SDC)]
}
if {![dict exists {slow WC fast BC} $corner]} {
  error "worst paths: corner $corner is neither slow nor fast"
}
file mkdir $output_dir
puts "Paths: mode $mode, corner $corner"

# Read one corner
# The SRAMs have one typical view, so both corners read it.
set prefix [dict get {slow WC fast BC} $corner]
define_corners $corner
foreach lib_file [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner [input_file $lib_file]
}

# Read the layout
# OpenROAD cannot read the router's own database, so a DEF is the usual input.
if {[info exists ::env(WORST_DEF)] && $::env(WORST_DEF) ne ""} {
  set layout_file [input_file $::env(WORST_DEF)]
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef [input_file $lef]
  }
  read_def $layout_file
} elseif {[info exists ::env(WORST_ODB)] && $::env(WORST_ODB) ne ""} {
  set layout_file [input_file $::env(WORST_ODB)]
  read_db $layout_file
} else {
  error "worst paths: neither WORST_DEF nor WORST_ODB is set"
}
puts "Paths: read $layout_file"

# Read constraints and wires
set ::clock_tree_built 1
read_sdc $sdc_file
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
read_spef -corner $corner $spef_file
puts "Paths: read $spef_file"

# Pick the check of this corner
# Setup is signed off at the slow corner and hold at the fast one.
if {$corner eq "slow"} {
  set check setup
  set path_delay max
} else {
  set check hold
  set path_delay min
}
set base_name [file join $output_dir worst_paths_${mode}_${corner}]

# Find the five worst ends
# An end under a path delay also stands in its clock's group, so the list
# is searched for five distinct ends.
set search_options [list -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set all_ends [find_timing_paths {*}$search_options]
set path_ends {}
set path_indices {}
set end_names {}
set index 0
foreach path_end $all_ends {
  set end_name [get_full_name [get_property $path_end endpoint]]
  if {[llength $path_ends] < 5 && $end_name ni $end_names} {
    lappend path_ends $path_end
    lappend path_indices $index
    lappend end_names $end_name
  }
  incr index
}
if {[llength $path_ends] < 5} {
  error "worst paths: only [llength $path_ends] $check ends found in mode $mode at corner $corner"
}

# Classify an instance
proc is_macro {instance} {
  return [regexp {^fake(ram|regfile)} [get_property $instance ref_name]]
}

# Split each path into cell, wire and macro delay
# The path ends are freed by the next report, so every figure is read first.
set records {}
foreach path_end $path_ends {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set points [get_property $path_end points]
  set cell 0.0
  set wire 0.0
  set macro 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
          && [$pin instance] eq [$previous_pin instance]} {
        if {[is_macro [$pin instance]]} {
          set macro [expr {$macro + $delay}]
        } else {
          set cell [expr {$cell + $delay}]
        }
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set previous [list $pin $arrival]
  }
  set first_pin [get_property [lindex $points 0] pin]
  set first_arrival [get_property [lindex $points 0] arrival]
  set capture_delay ""
  if {![$path_end is_output_delay]} {
    set capture_delay [sta::time_sta_ui [$path_end target_clk_delay]]
  }
  lappend records [dict create \
    start [get_full_name $start_pin] \
    end [get_full_name $end_pin] \
    first [get_full_name $first_pin] \
    first_port [$first_pin is_top_level_port] \
    first_macro [expr {![$first_pin is_top_level_port] && [is_macro [$first_pin instance]]}] \
    first_arrival $first_arrival \
    last_arrival [get_property [lindex $points end] arrival] \
    slack [get_property $path_end slack] \
    arrival [sta::time_sta_ui [$path_end data_arrival_time]] \
    required [sta::time_sta_ui [$path_end data_required_time]] \
    capture_delay $capture_delay \
    cell $cell wire $wire macro $macro \
    index [lindex $path_indices [llength $records]]]
}
puts "Paths: found five $check paths"

# Read a report line's delay and time
# A line holds up to five figures ahead of its text. Time is always the
# last of them, and delay the one before it where there are two or more.
proc line_figures {line} {
  if {![regexp {^\s*((?:-?[0-9.]+\s+)+)([v^] \S.*|[a-z].*)$} $line match numbers text]} {
    return ""
  }
  set numbers [regexp -all -inline {\S+} $numbers]
  set delay ""
  if {[llength $numbers] >= 2} {
    set delay [lindex $numbers end-1]
  }
  return [list $delay [lindex $numbers end] [string trim $text]]
}

# Report the same search in full
# The report lists the paths in the order of the search above, one block
# each. The clock side of each path is read back from its block, and the
# block must give the same start, end, slack and capture latency.
sta::redirect_string_begin
report_checks {*}$search_options -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2
set all_text [sta::redirect_string_end]
set block_starts [regexp -all -indices -line -inline {^Startpoint:} $all_text]
if {[llength $block_starts] != [llength $all_ends]} {
  error "worst paths: report holds [llength $block_starts] paths, the search [llength $all_ends]"
}
lappend block_starts [list [string length $all_text] 0]

# Write the full report of each path
set report_file [open $base_name.rpt w]
set result_file [open $base_name.txt w]
puts $result_file "mode $mode"
puts $result_file "corner $corner"
puts $result_file "check $check"
set rank 0
foreach record $records {
  incr rank
  set index [dict get $record index]
  set block_first [lindex $block_starts $index 0]
  set block_last [expr {[lindex $block_starts [expr {$index + 1}] 0] - 1}]
  set text [string range $all_text $block_first $block_last]
  puts $report_file "Path $rank of mode $mode, corner $corner, $check"
  puts $report_file $text

  # Parse the launch and capture sides
  set section launch
  set launch_edge ""
  set capture_edge ""
  set before_data ""
  set input_delay 0.0
  set capture_arrival ""
  set adjust 0.0
  set adjust_terms {}
  set last_time ""
  set report_start ""
  set report_end ""
  set first_time ""
  set path_delay_end 0
  set report_arrival ""
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line match name]} {
      set report_start $name
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line match name]} {
      set report_end $name
      continue
    }
    set figures [line_figures $line]
    if {$figures eq ""} {
      continue
    }
    lassign $figures delay time text_part
    set keyword [regsub {^[v^] } $text_part ""]
    if {[regexp {^clock \S+ \((rise|fall) edge\)} $keyword]} {
      if {$section eq "launch"} {
        set launch_edge $delay
      } else {
        set capture_edge $delay
      }
    } elseif {$keyword eq "data arrival time" && $section eq "launch"} {
      set report_arrival $time
      set section capture
    } elseif {$section eq "launch" && $keyword eq "input external delay"} {
      set input_delay $delay
      set before_data [expr {$time - $delay}]
    } elseif {$section eq "launch" && $first_time eq ""
              && [regexp {^[v^] (\S+)} $text_part match pin_name]
              && $pin_name eq [dict get $record first]} {
      set first_time $time
      if {$before_data eq ""} {
        set before_data $last_time
      }
    } elseif {$section eq "capture" && [regexp {^(max|min)_delay$} $keyword]} {
      set capture_edge $delay
      set path_delay_end 1
    } elseif {$section eq "capture"
              && [regexp {^(clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|output external delay)$} $keyword]} {
      if {$capture_arrival eq ""} {
        set capture_arrival $last_time
      }
      set adjust [expr {$adjust + $delay}]
      dict set adjust_terms $keyword $delay
    } elseif {$section eq "capture" && $keyword eq "data required time" && $capture_arrival eq ""} {
      set capture_arrival $last_time
    }
    set last_time $time
  }

  # Take no edge where a path delay ignores the launch clock
  if {$launch_edge eq "" && $first_time ne ""} {
    set launch_edge 0.0
  }
  foreach {name value} [list first_point $first_time launch_edge $launch_edge capture_edge $capture_edge \
                          launch_clock $before_data capture_clock $capture_arrival arrival $report_arrival] {
    if {$value eq ""} {
      puts $text
      error "worst paths: no $name found in the report of path $rank ($mode, $corner)"
    }
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text match report_slack]} {
    error "worst paths: no slack in the report of path $rank ($mode, $corner)"
  }

  # Check the report against the path object
  set start_name [dict get $record start]
  if {$report_start ne $start_name && [string first "$report_start/" $start_name] != 0} {
    error "worst paths: report of path $rank starts at $report_start, the path object at $start_name"
  }
  set end_name [dict get $record end]
  if {$report_end ne $end_name && [string first "$report_end/" $end_name] != 0} {
    error "worst paths: report of path $rank ends at $report_end, the path object at $end_name"
  }
  if {abs($report_slack - [dict get $record slack]) > 0.02} {
    error "worst paths: report of path $rank gives slack $report_slack, the path object [dict get $record slack]"
  }
  set launch_latency [expr {$before_data - $launch_edge}]
  set capture_latency [expr {$capture_arrival - $capture_edge}]
  if {!$path_delay_end && [dict get $record capture_delay] ne "" && abs($capture_latency - [dict get $record capture_delay]) > 0.02} {
    error "worst paths: report of path $rank gives capture latency $capture_latency, the path object [dict get $record capture_delay]"
  }

  # Charge the start's own arc
  # A register or macro start adds its clock-to-output delay ahead of the
  # first path point. A path delay that ignores clock latency shifts every
  # point's arrival by that latency, so the shift is taken off first.
  set arrival [dict get $record arrival]
  set shift [expr {$arrival - [dict get $record last_arrival]}]
  set start_arc [expr {[dict get $record first_arrival] + $shift - $before_data - $input_delay}]
  set cell [dict get $record cell]
  set wire [dict get $record wire]
  set macro [dict get $record macro]
  if {[dict get $record first_port]} {
    set input_delay [expr {$input_delay + $start_arc}]
  } elseif {[dict get $record first_macro]} {
    set macro [expr {$macro + $start_arc}]
  } else {
    set cell [expr {$cell + $start_arc}]
  }

  # Move the input's driving cell off its wire
  # The path object puts the driving cell of an input port on the port's
  # wire, while the report gives it on the port's own line.
  if {[dict get $record first_port]} {
    set driver [expr {$first_time - [dict get $record first_arrival] - $shift}]
    set wire [expr {$wire - $driver}]
    set input_delay [expr {$input_delay + $driver}]
  } elseif {abs($first_time - [dict get $record first_arrival] - $shift) > 0.02} {
    error "worst paths: report of path $rank reaches [dict get $record first] at $first_time, the path object at [expr {[dict get $record first_arrival] + $shift}]"
  }
  set output_delay 0.0
  if {[dict exists $adjust_terms "output external delay"]} {
    set output_delay [expr {-[dict get $adjust_terms "output external delay"]}]
  }
  set uncertainty 0.0
  if {[dict exists $adjust_terms "clock uncertainty"]} {
    set uncertainty [expr {abs([dict get $adjust_terms "clock uncertainty"])}]
  }
  set crpr 0.0
  if {[dict exists $adjust_terms "clock reconvergence pessimism"]} {
    set crpr [expr {abs([dict get $adjust_terms "clock reconvergence pessimism"])}]
  }
  set library 0.0
  foreach term {"library setup time" "library hold time"} {
    if {[dict exists $adjust_terms $term]} {
      set library [dict get $adjust_terms $term]
    }
  }

  # Check that the parts add up
  set arrival_sum [expr {$launch_edge + $launch_latency + $input_delay + $cell + $wire + $macro}]
  if {abs($arrival_sum - $report_arrival) > 0.05} {
    error "worst paths: parts of path $rank add to $arrival_sum, the report gives arrival $report_arrival"
  }
  set required_sum [expr {$capture_edge + $capture_latency + $adjust}]
  if {abs($required_sum - [dict get $record required]) > 0.05} {
    error "worst paths: parts of path $rank add to required $required_sum, the path object [dict get $record required]"
  }

  # Write the path's line
  set skew [expr {$capture_latency - $launch_latency}]
  set port [expr {$input_delay + $output_delay}]
  puts $result_file [format "path %d start %s end %s slack %.1f arrival %.1f cell %.1f wire %.1f macro %.1f port %.1f launch %.1f capture %.1f skew %.1f uncertainty %.1f crpr %.1f library %.1f" \
    $rank $start_name [dict get $record end] [dict get $record slack] $arrival \
    $cell $wire $macro $port $launch_latency $capture_latency $skew $uncertainty $crpr $library]
  puts [format "Paths: %s %d slack %.1f ps, %s" $check $rank [dict get $record slack] [dict get $record end]]
}
close $report_file
close $result_file
puts "Paths: wrote $base_name.txt and $base_name.rpt"
