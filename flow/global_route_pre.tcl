# Before global routing

# Check the spare cells
source $::env(FLOW_ROOT)/spare_check.tcl

# Pass the hold settings to the step's own repair
# The stock step calls its repair procedure without arguments, so the procedure is
# wrapped once to add HOLD_REPAIR_ARGS, as after the tree.
if {[info exists ::env(HOLD_REPAIR_ARGS)] && [info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS) {*}$args
  }
}
