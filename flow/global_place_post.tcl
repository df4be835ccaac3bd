# After global placement

# Place the spare cells
# They go in before the chains are stitched, so that each spare flop joins
# the chain of its strip and the scan enable tree.
source $::env(FLOW_ROOT)/spares.tcl

# Stitch the chains
source $::env(FLOW_ROOT)/scan_stitch.tcl

# Check the placed design
source $::env(FLOW_ROOT)/place_checks.tcl
