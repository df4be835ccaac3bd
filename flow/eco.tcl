# Change order on the routed base: the session of three corners
#
# This session repairs slew, setup and hold in rounds with the slow, fast and
# typical corners loaded. The typical corner is read too, since sign-off holds
# slew to the limit there as well. The sessions of one corner each that follow
# (flow/eco_corner.tcl) repair hold at FF as sign-off times it, and check the
# slow and the typical corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
set_thread_count $::env(NUM_CORES)
set ::eco_corners {slow fast typical}
file delete [file join $::env(REPORTS_DIR) eco_rounds.txt]

eco_read_corners
eco_read_design $::env(ECO_BASE_ODB)
eco_freeze
eco_start_cells

set before [eco_measure]
eco_record corners3 0 base [dict merge $before [eco_count_changes]]

# Repair in rounds
# Each round repairs on the last extraction, places the new cells between
# the unchanged ones, routes the changed nets and extracts again. The slew
# target is 5% under the limit and the hold target 1 ps over the margin, since
# the repairs see only estimated wires on the nets that they make.
set max_rounds 3
set slew_margin_pct 5
set slew_target [expr {$::eco_slew_limit * (100 - $slew_margin_pct) / 100.0}]
set split_buffer BUFx12f_ASAP7_75t_R
set hold_target [expr {$::eco_margin_ff + 1}]
set block [ord::get_db_block]
for {set round 1} {$round <= $max_rounds && ![eco_limits_met $before]} {incr round} {
  eco_open_round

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
  set_max_transition $::eco_slew_limit [current_design]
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

  eco_repair_hold $hold_target

  # Repair setup where the rounds cost it
  if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_vt_swap
  }

  set rerouted [eco_close_round $round]
  set after [eco_measure]
  eco_record corners3 $round after [dict merge $after [eco_count_changes] [dict create nets_rerouted $rerouted]]
  write_db [file join $::env(RESULTS_DIR) eco_round${round}.odb]
  set before $after
}

# Stop where the limits are still broken
if {![eco_limits_met $before]} {
  error "the change order's limits are not met after $max_rounds rounds"
}

# Write the session's database
# The clock tree stays held in it; the session at FF holds it again and
# releases it before it writes the revision.
eco_release
write_db [file join $::env(RESULTS_DIR) 6_eco_corners3.odb]
