# Cell growth listings

set output_dir $::env(GROWTH_DIR)
file mkdir $output_dir
set step [expr {[info exists ::env(GROWTH_STEP)] ? $::env(GROWTH_STEP) : "list"}]

# Name the local class of a net
# Only what the net itself touches is named here. Chains of buffers are
# followed back to their driver by the report script.
proc net_class {net} {
  if {$net eq "NULL"} {
    return none
  }
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  set class signal
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return macro
    }
    if {$pin in {SE SI}} {
      set class scan
    }
  }
  if {$class eq "signal" && [llength [$net getBTerms]] > 0} {
    set class port
  }
  return $class
}

# Name the kind of a cell by its master
proc cell_kind {master} {
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  foreach {pattern kind} {
    ^TAPCELL tap ^(FILLER|DECAP) fill ^TIE tie ^(BUF|HB) buffer ^(INV|CKINV) inverter
    ^ICG clock_gate ^(SDF|DFF|DHL|DLL) flop
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return logic
}

# Write one stage's cells, and its connections where asked
proc write_stage {stage path with_nets} {
  if {![file exists $path]} {
    error "stage database $path is missing"
  }
  read_db $path
  set block [ord::get_db_block]
  set listing [open [file join $::output_dir $stage.tsv] w]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind eq "fill"} {
      continue
    }
    lassign [$inst getLocation] x y
    set class -
    set fanout 0
    if {$kind in {buffer inverter}} {
      set output [[$inst findITerm Y] getNet]
      set class [net_class $output]
      if {$class eq "signal"} {
        set class [net_class [[$inst findITerm A] getNet]]
      }
      if {$output ne "NULL"} {
        set fanout [expr {[llength [$output getITerms]] + [llength [$output getBTerms]] - 1}]
      }
    }
    puts $listing [join [list cell [$inst getName] [$master getName] [format %.3f [ord::dbu_to_microns $x]] \
      [format %.3f [ord::dbu_to_microns $y]] $kind $class $fanout] \t]
    incr cells
  }

  # Write each signal and clock net with its pins
  if {$with_nets} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        puts $listing [join [list port [$net getName] [$bterm getName] [$bterm getIoType]] \t]
      }
    }
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      puts $listing [join [list net [$net getName] [$net getSigType]] \t]
      foreach iterm [$net getITerms] {
        puts $listing [join [list pin [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]] \t]
      }
    }
  }
  close $listing
  puts "Growth: $stage has $cells cells, fill aside[expr {$with_nets ? ", nets written" : ""}]"
}

# List each stage
# A session holds one database, so each stage gets a session of its own,
# started from this one with the stage named in GROWTH_STAGE.
if {$step eq "list"} {
  set stage_dir $::env(GROWTH_STAGE_DIR)
  set net_stages [expr {[info exists ::env(GROWTH_NET_STAGES)] ? $::env(GROWTH_NET_STAGES) : ""}]
  if {[info exists ::env(GROWTH_STAGE)]} {
    set stage $::env(GROWTH_STAGE)
    write_stage $stage [file join $stage_dir $stage.odb] [expr {$stage in $net_stages}]
  } else {
    foreach stage $::env(GROWTH_STAGES) {
      set path [file join $stage_dir $stage.odb]
      if {![file exists $path]} {
        error "stage database $path is missing"
      }
    }
    foreach stage $::env(GROWTH_STAGES) {
      set ::env(GROWTH_STAGE) $stage
      puts [exec [info nameofexecutable] -no_splash -exit -threads 4 [info script] 2>@1]
    }
    unset ::env(GROWTH_STAGE)
  }
}

# Time the hold endpoints in one mode and corner
# One corner a session, as sign-off times it. The endpoint list comes from
# the report script, one pin or port name a line.
if {$step eq "hold"} {
  set_thread_count 4
  set corner $::env(GROWTH_CORNER)
  set mode $::env(GROWTH_MODE)
  set prefix [dict get {slow WC fast BC} $corner]
  define_corners $corner
  foreach lib_file [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib_file
  }
  set timing_odb $::env(GROWTH_TIMING_ODB)
  if {![file exists $timing_odb]} {
    error "database $timing_odb is missing"
  }
  read_db $timing_odb
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/tex_l15_$mode.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5

  # Read extracted wires, or estimate them from placement
  # An earlier stage has no extraction, so you compare it with the final
  # database estimated the same way.
  if {[info exists ::env(GROWTH_SPEF)]} {
    read_spef -corner $corner $::env(GROWTH_SPEF)
  } else {
    estimate_parasitics -placement
  }

  # Read the endpoints
  set endpoint_file [open $::env(GROWTH_ENDPOINTS)]
  set names [split [string trim [read $endpoint_file]] \n]
  close $endpoint_file
  puts "Growth: timing [llength $names] endpoints in $mode mode at the $corner corner"

  # Write the worst hold path to each endpoint
  set result_name [expr {[info exists ::env(GROWTH_RESULT)] ? $::env(GROWTH_RESULT) : "hold_${mode}_$corner"}]
  set result [open [file join $output_dir $result_name.tsv] w]
  set timed 0
  set done 0
  foreach name $names {
    incr done
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "endpoint $name is not in the design"
    }
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $result [join [list hold $mode $corner $name untimed - - -] \t]
      continue
    }
    set path [lindex $paths 0]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts $result [join [list hold $mode $corner $name [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] \
      [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
      [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] \t]
    incr timed
    if {$done % 1000 == 0} {
      puts "Growth: $done of [llength $names] endpoints timed"
    }
  }
  close $result
  puts "Growth: $timed of [llength $names] endpoints have a hold check in $mode mode at the $corner corner"
}
