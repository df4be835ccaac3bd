# Change order: what its sessions share
#
# The change order runs in sessions. The first loads the slow, fast and
# typical corners and repairs slew, setup and hold in rounds. The next loads
# the fast corner alone and repairs hold to the margin there, and the last two
# load the slow and the typical corner alone and only check. Sign-off times
# one corner a session: the port budgets' reference register (at_mean_arrival)
# is the one nearest the mean arrival at every loaded corner, so a session
# with three corners times the ports at FF from another register than
# sign-off does, and read 5.9 ps of hold at FF where sign-off read 4.3.

set ::eco_margin_ff 5
set ::eco_slew_limit 90

# Read the corners named in ::eco_corners
proc eco_read_corners {} {
  define_corners {*}$::eco_corners
  foreach corner $::eco_corners {
    set prefix [dict get {slow WC fast BC typical TC} $corner]
    foreach lib_file [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib_file
    }
  }
}

# Read a routed database with its constraints and models
# The scan enable is left free, as in the base flow, so that the shift
# paths are repaired with the functional ones. Timing repair is kept off the
# scan enable: both modes hold scan_en constant, so its paths are never timed
# at sign-off; only its slew and load are repaired, as in the base flow.
proc eco_read_design {odb_path} {
  puts "ECO: reading $odb_path"
  read_db $odb_path
  set ::clock_tree_built 1
  set ::env(SCAN_EN_FREE) 1
  read_sdc $::env(PROJECT_ROOT)/constraints/tex_l15_func.sdc
  read_sdc $::env(PROJECT_ROOT)/constraints/tex_l15_eco.sdc
  set_false_path -from [get_ports scan_en]
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FASTROUTE_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  define_process_corner -ext_model_index 0 X
}

# Freeze the clock tree
# Clock nets, the cells that drive them and every register keep their
# masters and places, so the tree and its sinks stay as built.
proc eco_freeze {} {
  set ::frozen_nets {}
  set ::frozen_cells {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    set_dont_touch [get_nets [$net getName]]
    lappend ::frozen_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
        lappend ::frozen_cells [[$iterm getInst] getName]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isSequential] || [$master getType] eq "BLOCK") && ![$inst isDoNotTouch]} {
      set_dont_touch [get_cells [$inst getName]]
      lappend ::frozen_cells [$inst getName]
    }
  }
  if {[llength $::frozen_nets] == 0} {
    error "no clock net found in the base"
  }
  puts "ECO: [llength $::frozen_nets] clock nets and [llength $::frozen_cells] cells kept as they are"
}

# Release what the rounds held
# Spare flops must stay free of dont_touch, so that a later metal-only change
# can reconnect them, and the base had none on its clock nets or registers.
proc eco_release {} {
  foreach name $::frozen_cells {
    unset_dont_touch [get_cells $name]
  }
  foreach name $::frozen_nets {
    unset_dont_touch [get_nets $name]
  }
}

# Measure on extracted wires
# The round's layout is extracted by OpenROAD from a DEF, the way sign-off
# extracts it. The router's own extraction spreads the resistance of long
# nets differently and read up to 22 ps less slew at their far pins.
# The platform's rules hold one model, so one SPEF serves every corner.
proc eco_measure {} {
  set def_path [file join $::env(RESULTS_DIR) eco_round.def]
  set spef_path [file join $::env(RESULTS_DIR) eco_round.spef]
  write_def $def_path
  set ::env(EXTRACT_DEF) $def_path
  set ::env(EXTRACT_SPEF) $spef_path
  puts "ECO: extracting $def_path"
  exec $::env(EXTRACT_EXE) -no_init -no_splash -exit $::env(PROJECT_ROOT)/flow/eco_extract.tcl >@ stdout 2>@ stderr
  read_spef $spef_path
  set figures [dict create]
  if {"slow" in $::eco_corners} {
    dict set figures setup_ss [format %.1f [worst_slack -max -corner slow]]
    dict set figures tns_ss [format %.1f [total_negative_slack -max -corner slow]]
  }
  foreach corner $::eco_corners {
    set name [dict get {slow ss typical tt fast ff} $corner]
    dict set figures hold_$name [format %.1f [worst_slack -min -corner $corner]]
  }
  set hold_paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set hold_failing 0
  foreach path $hold_paths {
    if {[$path slack] < 0} {
      incr hold_failing
    }
  }
  dict set figures hold_ends_failing $hold_failing
  if {$::eco_corners eq "fast"} {
    set hold_paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$::eco_margin_ff - 0.05}]]
    dict set figures hold_ends_under_margin_ff [llength $hold_paths]
    if {[llength $hold_paths]} {
      set path [lindex $hold_paths 0]
      dict set figures hold_worst_end_ff [get_full_name [$path pin]]
    }
  }
  foreach corner $::eco_corners {
    set name [dict get {slow ss typical tt fast ff} $corner]
    sta::redirect_string_begin
    report_check_types -max_slew -scenes $corner -digits 1
    set slew_text [sta::redirect_string_end]
    if {![regexp -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+} $slew_text line pin slew]} {
      error "no slew check found at $corner"
    }
    dict set figures slew_$name $slew
    if {$name eq "ss"} {
      dict set figures slew_pin $pin
    }
  }
  dict set figures slew_pins_over [sta::max_slew_violation_count]
  return $figures
}

# Keep the start state of every cell
# The count of changed cells is taken against it. The first session writes
# it, and the later ones read it, so that every count is against the base.
proc eco_start_cells {} {
  set ::start_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER}} {
      continue
    }
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  set out [open [file join $::env(RESULTS_DIR) eco_start_cells.txt] w]
  dict for {name state} $::start_cells {
    puts $out [list $name {*}$state]
  }
  close $out
}

proc eco_read_start_cells {} {
  set ::start_cells [dict create]
  set in [open [file join $::env(RESULTS_DIR) eco_start_cells.txt]]
  while {[gets $in line] >= 0} {
    dict set ::start_cells [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  if {[dict size $::start_cells] == 0} {
    error "no start state of the base's cells"
  }
}

# Count the cells that the change order touched
proc eco_count_changes {} {
  set added 0
  set resized 0
  set moved 0
  set hold_buffers 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP BLOCK}} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] && [string match BUF* [$master getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $::start_cells $name] start_master start_x start_y start_orient
    if {[$master getName] ne $start_master} {
      incr resized
    } elseif {[list {*}[$inst getOrigin] [$inst getOrient]] ne [list $start_x $start_y $start_orient]} {
      incr moved
      puts "ECO: $name moved from $start_x $start_y $start_orient to [$inst getOrigin] [$inst getOrient]"
    }
  }
  return [dict create added $added resized $resized moved $moved hold_buffers $hold_buffers \
    hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]]
}

# Write one record line
proc eco_record {session round when figures} {
  set line "$session round $round $when"
  dict for {name value} $figures {
    append line " $name=$value"
  }
  set out [open [file join $::env(REPORTS_DIR) eco_rounds.txt] a]
  puts $out $line
  close $out
  puts "ECO: $line"
}

# Decide whether the limits are met at the loaded corners
# Hold at FF must keep 5 ps beyond the 10 ps uncertainty, since the metal-only
# change that follows adds no cell and cannot repair what its wires cost.
proc eco_limits_met {figures} {
  set met [expr {[dict get $figures slew_pins_over] == 0 && [dict get $figures hold_ends_failing] == 0}]
  if {[dict exists $figures hold_ff] && [dict get $figures hold_ff] < $::eco_margin_ff} {
    set met 0
  }
  if {[dict exists $figures setup_ss] && [dict get $figures setup_ss] < 0} {
    set met 0
  }
  return $met
}

# Open a round: keep the state of every cell at the round's start, take the
# fillers out and start incremental routing
# A round places and reroutes only what it changes itself, so cells that an
# earlier round or session added keep their places and wires.
proc eco_open_round {} {
  remove_fillers
  set ::round_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::round_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  global_route -start_incremental
}

# Close a round: place only the round's new and resized cells, route the
# nets on every cell that the round changed and fill the rows again
proc eco_close_round {round} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::round_cells $name]} {
      continue
    }
    lassign [dict get $::round_cells $name] round_master
    if {[[$inst getMaster] getName] eq $round_master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Remove the wires of every net on a cell that the round changed
  set rerouted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $::round_cells $name]}]
    if {!$changed} {
      lassign [dict get $::round_cells $name] round_master round_x round_y round_orient
      set changed [expr {[list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]] ne [list $round_master $round_x $round_y $round_orient]}]
    }
    if {!$changed} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "ECO: round $round reroutes $rerouted nets"

  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc [file join $::env(REPORTS_DIR) eco_round${round}_drc.rpt]
  filler_placement $::env(FILL_CELLS)
  global_connect
  return $rerouted
}

# Repair hold where it is short of the target
# Hold repair also pads ends that meet narrowly unless HOLD_REPAIR_ARGS
# says otherwise, so it runs only when an end misses the target, to keep
# the touched cells few.
proc eco_repair_hold {target} {
  set hold_args {}
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set hold_args $::env(HOLD_REPAIR_ARGS)
  }
  if {[worst_slack -min] < $target} {
    repair_timing -hold -hold_margin $target -skip_pin_swap -skip_gate_cloning -skip_vt_swap {*}$hold_args
  }
}
