# Change order on the routed base

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set record_path [file join $::env(REPORTS_DIR) eco_rounds.txt]
set spef_path [file join $::env(RESULTS_DIR) eco_round.spef]

# Read the corners
# The typical corner is read too, since sign-off holds slew to the limit there as well.
define_corners slow fast typical
foreach corner {slow fast typical} prefix {WC BC TC} {
  foreach lib_file [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib_file
  }
}

# Read the routed base
# The scan enable is left free, as in the base flow, so that the shift
# paths are repaired with the functional ones.
puts "ECO: reading $::env(ECO_BASE_ODB)"
read_db $::env(ECO_BASE_ODB)
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(PROJECT_ROOT)/constraints/tex_l15_func.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/tex_l15_eco.sdc

# Keep timing repair off the scan enable
# Both modes hold scan_en constant, so its paths are never timed at sign-off.
# Only its slew and load are repaired, as in the base flow.
set_false_path -from [get_ports scan_en]

# Set the wire and routing models
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

# Freeze the clock tree
# Clock nets, the cells that drive them and every register keep their
# masters and places, so the tree and its sinks stay as built.
set block [ord::get_db_block]
set frozen_nets {}
set frozen_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  lappend frozen_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      lappend frozen_cells [[$iterm getInst] getName]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isSequential] || [$master getType] eq "BLOCK") && ![$inst isDoNotTouch]} {
    set_dont_touch [get_cells [$inst getName]]
    lappend frozen_cells [$inst getName]
  }
}
if {[llength $frozen_nets] == 0} {
  error "no clock net found in the base"
}
puts "ECO: [llength $frozen_nets] clock nets and [llength $frozen_cells] cells kept as they are"

# Keep the start state of every cell
# The count of changed cells is taken against it after each round.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER}} {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

# Measure on extracted wires
# The round's layout is extracted by OpenROAD from a DEF, the way sign-off
# extracts it. The router's own extraction spreads the resistance of long
# nets differently and read up to 22 ps less slew at their far pins.
# The platform's rules hold one model, so one SPEF serves every corner.
proc measure {} {
  set def_path [file join $::env(RESULTS_DIR) eco_round.def]
  write_def $def_path
  set ::env(EXTRACT_DEF) $def_path
  set ::env(EXTRACT_SPEF) $::spef_path
  puts "ECO: extracting $def_path"
  exec $::env(EXTRACT_EXE) -no_init -no_splash -exit $::env(PROJECT_ROOT)/flow/eco_extract.tcl >@ stdout 2>@ stderr
  read_spef $::spef_path
  set figures [dict create]
  dict set figures setup_ss [format %.1f [worst_slack -max -corner slow]]
  dict set figures tns_ss [format %.1f [total_negative_slack -max -corner slow]]
  foreach corner {slow typical fast} name {ss tt ff} {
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
  foreach corner {slow typical fast} name {ss tt ff} {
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

# Count the cells that the change order touched
proc count_changes {} {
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
set record_file [open $record_path w]
proc record {round when figures} {
  set line "round $round $when"
  dict for {name value} $figures {
    append line " $name=$value"
  }
  puts $::record_file $line
  flush $::record_file
  puts "ECO: $line"
}

# Decide whether the limits are met
# Hold at FF must keep 5 ps beyond the 10 ps uncertainty, since the metal-only
# change that follows adds no cell and cannot repair what its wires cost.
set hold_margin_ff 5
proc limits_met {figures} {
  expr {[dict get $figures slew_pins_over] == 0
    && [dict get $figures hold_ends_failing] == 0
    && [dict get $figures hold_ff] >= $::hold_margin_ff
    && [dict get $figures setup_ss] >= 0}
}

set before [measure]
record 0 base [dict merge $before [count_changes]]

# Repair in rounds
# Each round repairs on the last extraction, places the new cells between
# the unchanged ones, routes the changed nets and extracts again. The slew
# target is 5% under the limit and the hold target 1 ps over the margin, since
# the repairs see only estimated wires on the nets that they make.
set max_rounds 3
set slew_limit 90
set slew_margin_pct 5
set slew_target [expr {$slew_limit * (100 - $slew_margin_pct) / 100.0}]
set split_buffer BUFx12f_ASAP7_75t_R
set hold_target [expr {$hold_margin_ff + 1}]
for {set round 1} {$round <= $max_rounds && ![limits_met $before]} {incr round} {

  # Take the fillers out of the rows
  remove_fillers
  global_route -start_incremental

  # Repair slew, capacitance and fanout
  repair_design -slew_margin $slew_margin_pct

  # Split long nets that resizing could not mend
  # On a long wire the wire's own resistance keeps the slew at the far loads
  # over the target whatever drives it, so a buffer goes halfway between the
  # driver and the loads.
  set_max_transition $slew_target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow -digits 1
  set over_text [sta::redirect_string_end]
  set_max_transition $slew_limit [current_design]
  set split_nets {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s*\(VIOLATED\)} $over_text] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$net getSigType] ne "CLOCK"} {
      lappend split_nets $net
    }
  }
  foreach net [lsort -unique $split_nets] {
    set load_x 0.0
    set load_y 0.0
    set loads 0
    set driver_x ""
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[$iterm isOutputSignal]} {
        set driver_x $x
        set driver_y $y
      } else {
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
        incr loads
      }
    }
    if {$driver_x eq "" || $loads == 0} {
      continue
    }
    set middle [list [ord::dbu_to_microns [expr {round(($driver_x + $load_x / $loads) / 2)}]] \
      [ord::dbu_to_microns [expr {round(($driver_y + $load_y / $loads) / 2)}]]]
    puts "ECO: net [$net getName] split at $middle"
    insert_buffer -net [$net getName] -buffer_cell $split_buffer -location $middle \
      -buffer_name eco_split -net_name eco_split
  }

  # Repair hold where it is short of the target
  # Hold repair also pads ends that meet narrowly unless HOLD_REPAIR_ARGS
  # says otherwise, so it runs only when an end misses the target, to keep
  # the touched cells few.
  set hold_args {}
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set hold_args $::env(HOLD_REPAIR_ARGS)
  }
  if {[worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target -skip_pin_swap -skip_gate_cloning -skip_vt_swap {*}$hold_args
  }

  # Repair setup where the rounds cost it
  if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_vt_swap
  }

  # Place only new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
      continue
    }
    lassign [dict get $start_cells $name] start_master
    if {[[$inst getMaster] getName] eq $start_master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Remove the wires of every net on a changed cell
  set rerouted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $start_cells $name]}]
    if {!$changed} {
      lassign [dict get $start_cells $name] start_master start_x start_y start_orient
      set changed [expr {[list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]] ne [list $start_master $start_x $start_y $start_orient]}]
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

  # Route the changed nets
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc [file join $::env(REPORTS_DIR) eco_round${round}_drc.rpt]

  # Fill the rows again
  filler_placement $::env(FILL_CELLS)
  global_connect

  # Measure the round
  set after [measure]
  record $round after [dict merge $after [count_changes] [dict create nets_rerouted $rerouted]]
  write_db [file join $::env(RESULTS_DIR) eco_round${round}.odb]
  set before $after
}
close $record_file

# Stop where the limits are still broken
if {![limits_met $before]} {
  error "the change order's limits are not met after $max_rounds rounds"
}

# Release what the rounds held
# Spare flops must stay free of dont_touch, so that a later metal-only change
# can reconnect them, and the base had none on its clock nets or registers.
foreach name $frozen_cells {
  unset_dont_touch [get_cells $name]
}
foreach name $frozen_nets {
  unset_dont_touch [get_nets $name]
}

# Write the revision
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
