# After detailed routing

# Repair on extracted wires
# Hold and slew move between the global routes and extraction, so the last
# repair runs on extracted parasitics, as sign-off times them. The hold
# margin is the 5 ps that the earlier repairs keep, and ends that meet it get
# no padding.
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
repair_routed_timing -setup_margin 0 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_pin_swap -skip_vt_swap} \
  -hold_args {-hold_missed_only} \
  -design_args {-slew_margin 25}

# Route the repaired nets clean
# Extraction drops the router's patches, so the router runs once more
# before the database is written.
detailed_route -droute_end_iter 64 -verbose 1

# Check the spare cells
source $::env(FLOW_ROOT)/spare_check.tcl
