# Hand-off views check

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh check_views.tcl VIEW_DIR DEF_FILE"
  exit 2
}
lassign $argv view_dir def_path
set corners {ss tt ff}
set failures 0
puts "views: checking $view_dir"

proc report {view ok message} {
  global failures
  if {$ok} {
    puts "views: PASS $view: $message"
  } else {
    puts "views: FAIL $view: $message"
    incr failures
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Check that every view is there
set view_names [list tex_l15.gds tex_l15.lef tex_l15.v tex_l15.spef pin_order.cfg]
foreach corner $corners {
  lappend view_names tex_l15_$corner.lib tex_l15_func_$corner.sdc tex_l15_shift_$corner.sdc
}
set present {}
foreach name $view_names {
  set path [file join $view_dir $name]
  if {![file isfile $path]} {
    report $name 0 "missing"
  } elseif {[file size $path] == 0} {
    report $name 0 "empty"
  } else {
    dict set present $name $path
  }
}

# Read the die and pins of the layout
puts "views: reading the die and pins of $def_path"
set def_file [open $def_path]
set die_size {}
set def_pins {}
while {[gets $def_file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_size [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
  }
  if {[regexp {^\s+- (\S+) \+ NET } $line -> pin]} {
    lappend def_pins $pin
  }
  if {[string match "END PINS*" $line]} {
    break
  }
}
close $def_file
set def_pins [lsort $def_pins]

# Check the GDS for its top structure
# A GDS string is padded to an even length, so tex_l15 takes a record of 12 bytes.
if {[dict exists $present tex_l15.gds]} {
  set file [open [dict get $present tex_l15.gds] rb]
  set gds [read $file]
  close $file
  set header [binary format H8 00060002]
  set structure_name [binary format H8a8 000c0606 "tex_l15\0"]
  set ok [expr {[string first $header $gds] == 0 && [string first $structure_name $gds] >= 0}]
  report tex_l15.gds $ok "GDS header and structure tex_l15, [file size [dict get $present tex_l15.gds]] bytes"
  unset gds
}

# Check the abstract's size and pins against the layout
set lef_signal_pins {}
if {[dict exists $present tex_l15.lef]} {
  set lef [read_text [dict get $present tex_l15.lef]]
  set lef_pins [lsort [lmap {line pin} [regexp -all -inline -line {^\s*PIN (\S+)} $lef] {set pin}]]
  foreach {block pin use} [regexp -all -inline {PIN (\S+)\s+DIRECTION \w+ ;\s+USE (\w+) ;} $lef] {
    if {$use ni {POWER GROUND}} {
      lappend lef_signal_pins $pin
    }
  }
  set lef_signal_pins [lsort $lef_signal_pins]
  set has_macro [regexp -line {^MACRO tex_l15$} $lef]
  set has_size [regexp -line {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]
  report tex_l15.lef $has_macro "MACRO tex_l15"
  if {$has_size && [llength $die_size] == 2} {
    lassign $die_size die_width die_height
    set ok [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}]
    report tex_l15.lef $ok "SIZE $width BY $height, die $die_width by $die_height"
  } else {
    report tex_l15.lef 0 "no SIZE, or no DIEAREA in $def_path"
  }
  set ok [expr {[llength $def_pins] > 0 && $lef_pins eq $def_pins}]
  report tex_l15.lef $ok "[llength $lef_pins] pins, [llength $def_pins] in the layout, [llength $lef_signal_pins] of them signals"
}

# Check the netlist's module
if {[dict exists $present tex_l15.v]} {
  set netlist [read_text [dict get $present tex_l15.v]]
  set ok [expr {[regexp -line {^module tex_l15 \(} $netlist] && [regexp -line {^endmodule\s*$} $netlist]}]
  report tex_l15.v $ok "module tex_l15 through endmodule"
  unset netlist
}

# Check the SPEF header and end
if {[dict exists $present tex_l15.spef]} {
  set file [open [dict get $present tex_l15.spef]]
  set head [read $file 4096]
  seek $file -4096 end
  set tail [read $file]
  close $file
  set ok [expr {[string match {\*SPEF *} $head] && [regexp -line {^\*DESIGN "tex_l15"$} $head] && [regexp -line {^\*END\s*$} $tail]}]
  report tex_l15.spef $ok "*SPEF header, *DESIGN \"tex_l15\", last net closed by *END"
}

# Check each mode's clocks
foreach name [lsearch -all -inline $view_names *.sdc] {
  if {[dict exists $present $name]} {
    set sdc [read_text [dict get $present $name]]
    set ok [expr {[regexp {create_clock -name clk_core } $sdc] && [regexp {create_clock -name hclk } $sdc]}]
    report $name $ok "clocks clk_core and hclk"
  }
}

# Check that the pin order names pins of the abstract
if {[dict exists $present pin_order.cfg] && [llength $lef_signal_pins] > 0} {
  set buses [lsort -unique [lmap pin $lef_signal_pins {regsub {\[\d+\]$} $pin ""}]]
  set unknown {}
  set named 0
  foreach line [split [read_text [dict get $present pin_order.cfg]] "\n"] {
    if {[regexp {^(north|south|east|west)\s+(.*)$} $line -> side names]} {
      foreach name $names {
        incr named
        if {$name ni $buses} {
          lappend unknown $name
        }
      }
    }
  }
  report pin_order.cfg [expr {$named > 0 && [llength $unknown] == 0}] "$named names, unknown to the abstract: [llength $unknown] $unknown"
}

# Check each timing model
# The clock-to-output of each output is taken at the smallest slew and load
# from the late arcs, which carry no sdf_cond.
set clock_to_output {}
foreach corner $corners {
  set name tex_l15_$corner.lib
  if {![dict exists $present $name]} {
    continue
  }
  set lib [read_text [dict get $present $name]]
  set has_cell [expr {[regexp -line "^library \\(tex_l15_$corner\\)" $lib] && [regexp {cell \("tex_l15"\)} $lib]}]
  report $name $has_cell "library tex_l15_$corner, cell tex_l15"
  set lib_pins [lsort [lmap {line pin} [regexp -all -inline -line {^\s+pin\("([^"]+)"\)} $lib] {set pin}]]
  set ok [expr {[llength $lib_pins] > 0 && $lib_pins eq $lef_signal_pins}]
  report $name $ok "[llength $lib_pins] pins, [llength $lef_signal_pins] signal pins in the abstract"
  set arcs {}
  foreach type {setup_rising hold_rising rising_edge} {
    dict set arcs $type [llength [regexp -all -inline "timing_type : $type;" $lib]]
  }
  set ok [expr {[dict get $arcs setup_rising] > 0 && [dict get $arcs hold_rising] > 0 && [dict get $arcs rising_edge] > 0}]
  report $name $ok "arcs [join [lmap {type count} $arcs {string cat "$type $count"}] {, }]"
  set pin ""
  set type ""
  set early 0
  set want_value 0
  foreach line [split $lib "\n"] {
    if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s+timing\(\)} $line]} {
      set type ""
      set early 0
    } elseif {[regexp {timing_type : (\w+);} $line -> timing_type]} {
      set type $timing_type
    } elseif {[regexp {sdf_cond :} $line]} {
      set early 1
    } elseif {[regexp {^\s+cell_(rise|fall)\(} $line]} {
      set want_value [expr {$type eq "rising_edge" && !$early}]
    } elseif {$want_value && [regexp {values\("(-?[0-9.]+)} $line -> value]} {
      set want_value 0
      if {![dict exists $clock_to_output $corner $pin] || $value > [dict get $clock_to_output $corner $pin]} {
        dict set clock_to_output $corner $pin $value
      }
    }
  }
  unset lib
}

# Check that clock-to-output falls from SS to TT to FF
if {[dict size $clock_to_output] == [llength $corners]} {
  set outputs [dict keys [dict get $clock_to_output ss]]
  set out_of_order {}
  foreach output $outputs {
    set values [lmap corner $corners {
      if {[dict exists $clock_to_output $corner $output]} {dict get $clock_to_output $corner $output} else {string cat -1}
    }]
    lassign $values ss tt ff
    if {!($ss > $tt && $tt > $ff && $ff > 0)} {
      lappend out_of_order "$output ($ss $tt $ff)"
    }
  }
  set worst [lmap corner $corners {tcl::mathfunc::max {*}[dict values [dict get $clock_to_output $corner]]}]
  set ok [expr {[llength $outputs] > 0 && [llength $out_of_order] == 0}]
  report "corners" $ok "[llength $outputs] outputs, largest clock-to-output SS TT FF $worst ps, out of order: [llength $out_of_order] [lrange $out_of_order 0 4]"
} else {
  report "corners" 0 "clock-to-output of only [dict size $clock_to_output] of [llength $corners] corners"
}

if {$failures > 0} {
  puts "views: $failures checks failed in $view_dir"
  exit 1
}
puts "views: every view of $view_dir passed"
