# After global placement

# Stitch the chains
source $::env(FLOW_ROOT)/scan_stitch.tcl

# Check the placed design
source $::env(FLOW_ROOT)/place_checks.tcl
