# Change order on the routed base: a session of one corner
#
# ECO_CORNER names the corner. At fast, the session repairs hold to the
# margin in rounds, as sign-off times FF, and writes the revision. At slow
# and typical it reads the revision and only checks the limits there, since
# hold buffers added at FF can cost setup and slew at the other corners.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
set_thread_count $::env(NUM_CORES)
set ::eco_corners [list $::env(ECO_CORNER)]
if {$::eco_corners ni {slow fast typical}} {
  error "ECO_CORNER is $::eco_corners, not slow, fast or typical"
}
set session [dict get {slow ss typical tt fast ff} $::eco_corners]

eco_read_corners
eco_read_start_cells

if {$::eco_corners ne "fast"} {
  # Check the revision
  eco_read_design [file join $::env(RESULTS_DIR) 6_1_fill.odb]
  set figures [eco_measure]
  eco_record $session 0 check [dict merge $figures [eco_count_changes]]
  if {![eco_limits_met $figures]} {
    error "the change order's limits are broken at $::eco_corners"
  }
} else {
  # Repair hold at FF in rounds
  # The target is 1 ps over the margin, since the repair sees only estimated
  # wires on the nets that it makes.
  eco_read_design [file join $::env(RESULTS_DIR) 6_eco_corners3.odb]
  eco_freeze
  set before [eco_measure]
  eco_record $session 0 start [dict merge $before [eco_count_changes]]
  set max_rounds 3
  set hold_target [expr {$::eco_margin_ff + 1}]
  for {set round 1} {$round <= $max_rounds && ![eco_limits_met $before]} {incr round} {
    eco_open_round
    eco_repair_hold $hold_target
    set rerouted [eco_close_round ff$round]
    set after [eco_measure]
    eco_record $session $round after [dict merge $after [eco_count_changes] [dict create nets_rerouted $rerouted]]
    set before $after
  }
  if {![eco_limits_met $before]} {
    error "hold at FF is under the margin after $max_rounds rounds"
  }

  # Write the revision
  eco_release
  write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
  write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
}
