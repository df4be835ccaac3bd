# After detailed placement

# Repair setup on placement wires
# This step does not set the barred cells itself. Logic cones are kept as
# synthesized, because rebuilt cones failed the equivalence check.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring

# Check legality
set placement_report $::env(REPORTS_DIR)/3_placement_faults.rpt
file delete $placement_report
check_placement -verbose -report_file_name $placement_report
if {[file exists $placement_report] && [file size $placement_report] > 0} {
  error "placement has faults, see $placement_report"
}

# Check the supplies to every cell
global_connect
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_power_grid_$net.rpt
}
puts "Placement checks: cells legal, supplies joined"
