# Metal-only change steps in OpenROAD

set_thread_count $::env(NUM_CORES)
set start_ms [clock milliseconds]

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::start_ms) / 1000.0}]
}

proc read_lines {path} {
  set list_file [open $path]
  set lines [lmap line [split [read $list_file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set line
  }]
  close $list_file
  return $lines
}

# Read the libraries of the slow corner for timing
set step $::env(MECO_STEP)
if {$step eq "slack"} {
  define_corners slow
  foreach lib_file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib_file
  }
}

# Read the layout
# In the routing step every net but the changed ones is special, so the
# routers take their wires as fixed shapes and route only the changed nets.
# The check step reads a spliced layout, in which every net is routed, and
# the slack step the change order's layout. Each reads a DEF, never the
# change order's database. The spare step reads the change's own database.
if {$step eq "spares"} {
  set design $::env(MECO_DATABASE)
  read_db $design
} else {
  set design $::env([dict get {slack MECO_SLACK_DEF check MECO_CHECK_DEF route MECO_HOLD_DEF database MECO_DATABASE_DEF} $step])
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
puts "MECO: read $design ([elapsed])"

# Check the spares against the record and the mapping table
if {$step eq "spares"} {
  source $::env(FLOW_ROOT)/spare_check.tcl
  exit 0
}

# Time every path through the nets that the change joins
# A net whose driver or loads the change moves is cut, and its worst setup
# slack at SS must keep the stage's margin, since nothing can be repaired
# after a metal-only change. Nets that only gain a load are listed too.
if {$step eq "slack"} {
  set ::clock_tree_built 1
  foreach sdc_file $::env(MECO_SDC_FILES) {
    read_sdc $sdc_file
  }
  read_spef -corner slow $::env(MECO_SPEF)
  puts "MECO: read $::env(MECO_SPEF) ([elapsed])"

  # Read the change netlist's ports
  set netlist_file [open $::env(MECO_CHANGE)]
  set text [regsub -all -line {//.*$} [read $netlist_file] ""]
  close $netlist_file
  # Cut nets go first, so that a net both joined and cut is listed once
  set outputs {}
  set inputs {}
  foreach {match direction name} [regexp -all -inline {(input|output)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $text] {
    lappend ${direction}s $direction [string trimleft $name "\\"]
  }
  set ports [concat $outputs $inputs]

  # Find a net by its Verilog name, with the DEF's escapes or without
  proc find_net {name} {
    set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    set bus [regsub {\\\[(\d+)\\\]$} $escaped {[\1]}]
    foreach candidate [list $name $escaped $bus] {
      set nets [get_nets -quiet $candidate]
      if {[llength $nets] == 1} {
        return $nets
      }
    }
    error "no net $name in the layout"
  }

  set rows {}
  set listed {}
  set short 0
  foreach {direction name} $ports {
    if {$direction eq "input"} {
      if {[llength [get_ports -quiet $name]] == 1} {
        continue
      }
      set role joined
      set net [find_net $name]
      if {[get_full_name $net] in $listed} {
        continue
      }
    } elseif {[string range $name end-1 end] eq "/*"} {
      set role cut
      set net [find_net [string range $name 0 end-2]]
    } else {
      set role cut
      set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
      set pin [get_pins -quiet [list $name $escaped]]
      if {[llength $pin] != 1} {
        error "no pin $name in the layout"
      }
      set net [get_nets -of_objects $pin]
    }
    set paths [find_timing_paths -through $net -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no timed path runs through [get_full_name $net]"
    }
    set path [lindex $paths 0]
    lappend listed [get_full_name $net]
    set slack [get_property $path slack]
    lappend rows [list [get_full_name $net] $role $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    if {$role eq "cut" && $slack < $::env(MECO_MIN_SLACK)} {
      incr short
    }
  }
  set table_file [open $::env(MECO_SLACK_TABLE) w]
  puts $table_file "net\trole\tslack_ps\tstartpoint\tendpoint"
  foreach row $rows {
    puts $table_file [join $row "\t"]
    puts [format "MECO: %-6s %8.1f ps  %s  (%s to %s)" [lindex $row 1] [lindex $row 2] [lindex $row 0] \
      [lindex $row 3] [lindex $row 4]]
  }
  close $table_file
  if {$short > 0} {
    error "$short cut nets have less than $::env(MECO_MIN_SLACK) ps of setup slack at SS"
  }
  puts "MECO: every cut net keeps $::env(MECO_MIN_SLACK) ps of setup slack at SS ([elapsed])"
  exit 0
}

# Write the database of the spliced layout
# A DEF carries no dont_touch, so the unused spare gates, the ties and their
# nets get it back, as the spare check requires.
if {$step eq "database"} {
  set used [dict create]
  foreach line [lrange [read_lines $::env(MECO_SPARE_TABLE)] 1 end] {
    dict set used [lindex [split $line "\t"] 2] 1
  }
  set held 0
  foreach line [read_lines $::env(SPARE_RECORD)] {
    set name [lindex $line 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $used $name] || [[$inst getMaster] isSequential]} {
      continue
    }
    $inst setDoNotTouch 1
    incr held
    if {[string match *TIELO* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  puts "MECO: $held unused spare gates and ties held dont_touch, [dict size $used] spares used"
  write_db $::env(MECO_DATABASE)
  puts "MECO: wrote $::env(MECO_DATABASE) ([elapsed])"
  exit 0
}

# Names are split as text, since a DEF name's backslashes are no list quoting
set listed [lsort [lmap line [read_lines $::env(MECO_NETS)] {lindex [split [string trim $line]] 0}]]
puts "MECO: [llength $listed] changed nets"

# Check the changed nets' surroundings
# The detailed router checks convex corner spacing between routed wires but
# not against a special wire's corner, so the spliced layout is checked
# again around every changed net. The boxes are kept, so that the change
# order's layout can be checked in the same places.
if {$step eq "check"} {
  check_antennas -report_file $::env(MECO_MARKERS).antenna
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  if {[file exists $::env(MECO_CHECK_BOXES)]} {
    set boxes [read_lines $::env(MECO_CHECK_BOXES)]
  } else {
    set boxes {}
    foreach name $listed {
      set net [$block findNet $name]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    }

    # Merge overlapping boxes, since each check reads the whole layout
    set merged 1
    while {$merged} {
      set merged 0
      set result {}
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set joined 0
        for {set index 0} {$index < [llength $result]} {incr index} {
          lassign [lindex $result $index] a1 b1 a2 b2
          if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
            lset result $index [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
            set joined 1
            set merged 1
            break
          }
        }
        if {!$joined} {
          lappend result $box
        }
      }
      set boxes $result
    }
    set box_file [open $::env(MECO_CHECK_BOXES) w]
    puts $box_file [join $boxes "\n"]
    close $box_file
  }
  set marker_file [open $::env(MECO_MARKERS) w]
  set index 0
  foreach box $boxes {
    set report $::env(MECO_MARKERS).$index
    file delete $report
    drt::check_drc -box $box -output_file $report
    if {[file exists $report]} {
      set report_file [open $report]
      puts -nonewline $marker_file [read $report_file]
      close $report_file
      file delete $report
    }
    incr index
  }
  close $marker_file
  puts "MECO: checked [llength $boxes] boxes of $design, markers in $::env(MECO_MARKERS) ([elapsed])"
  exit 0
}

# Check that only the listed nets are left to route
set routed_nets {}
set held_nets {}
set held_types {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend held_nets $net
      lappend held_types [$net getSigType]
    }
  } else {
    lappend routed_nets [$net getName]
  }
}
if {[lsort $routed_nets] ne $listed} {
  error "the scratch layout's unheld nets differ from the list in $::env(MECO_NETS)"
}
puts "MECO: [llength $routed_nets] nets to route, [llength $held_nets] held as special wiring"

# Keep the new wires off the corners found by earlier checks
# Each line holds a layer and a box in microns.
set keepouts 0
set micron [$block getDbUnitsPerMicron]
if {[info exists ::env(MECO_KEEPOUTS)] && [file exists $::env(MECO_KEEPOUTS)]} {
  foreach line [read_lines $::env(MECO_KEEPOUTS)] {
    set layer [[ord::get_db_tech] findLayer [lindex $line 0]]
    lassign [lmap value [lrange $line 1 4] {expr {round($value * $micron)}}] x1 y1 x2 y2
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    incr keepouts
  }
}
puts "MECO: $keepouts keepouts"

# Route globally around the held wires
# Global routing counts the special wires of supply nets as blockages and
# skips those of other nets, so the held nets are marked as supply while
# it runs and get their own types back before detailed routing.
set bottom_layer $::env(MIN_ROUTING_LAYER)
set top_layer $::env(MECO_TOP_LAYER)
set_routing_layers -signal $bottom_layer-$top_layer
foreach net $held_nets {
  $net setSigType POWER
}
set reports_dir $::env(MECO_REPORTS_DIR)
set global_failed [catch {global_route -verbose -congestion_report_file $reports_dir/congestion_$top_layer.rpt} message]
foreach net $held_nets type $held_types {
  $net setSigType $type
}
if {$global_failed} {
  error "global routing on $bottom_layer to $top_layer failed: $message"
}
puts "MECO: global routing on $bottom_layer to $top_layer done ([elapsed])"

# Route in detail
# The held wires never move, so violations that outlast 20 passes are
# left to a higher top layer rather than to more passes.
set drc_report $reports_dir/route_drc_$top_layer.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
puts "MECO: detailed routing on $bottom_layer to $top_layer done ([elapsed])"

# Count the violations that touch a changed net
# Markers between two held nets come with the change order's layout.
set own 0
set held_only 0
if {[file exists $drc_report]} {
  foreach line [read_lines $drc_report] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line match sources]} {
      continue
    }
    set touches 0
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source] && [lsearch -exact $routed_nets [string range $source 4 end]] >= 0} {
        set touches 1
      }
    }
    if {$touches} {
      incr own
    } else {
      incr held_only
    }
  }
}
puts "MECO: $own violations on changed nets, $held_only between held shapes"
if {$own > 0} {
  error "$own violations on the changed nets with $top_layer as the top layer, see $drc_report"
}

# Check that every changed net has wiring
set unrouted 0
foreach name $routed_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    puts "MECO: net $name has no wiring"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted changed nets have no wiring"
}

# Write the routed scratch layout
write_def $::env(MECO_ROUTED_DEF)
puts "MECO: routed on $bottom_layer to $top_layer, wrote $::env(MECO_ROUTED_DEF) ([elapsed])"
