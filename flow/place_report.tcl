# Placed design report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the DEF and netlist
write_def $::env(PLACED_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)

# Report setup at the slow corner
set report_dir $::env(FLOW_REPORT_DIR)
report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 1 > $report_dir/place_slack.txt
report_tns -max -digits 1 >> $report_dir/place_slack.txt

# Count cells by kind
# Spare cells are counted apart from the design's cells.
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 gates 0 slvt 0 lvt 0 taps 0 spare_cells 0 spare_flops 0]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spare_cells
    set spare_area [expr {$spare_area + $area}]
    if {[string match SDFH* $name]} {
      dict incr counts spare_flops
    }
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match *_L $name]} {
    dict incr counts lvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Write the summary
set summary [open $report_dir/place_summary.txt w]
puts $summary [format "core_um %.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
puts $summary [format "utilization_without_spares_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "spare_area_um2 %.1f" $spare_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
dict for {kind count} $counts {
  puts $summary "${kind} $count"
}
puts $summary [format "slvt_pct %.2f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
set slack_file [open $report_dir/place_slack.txt]
puts -nonewline $summary [read $slack_file]
close $slack_file
close $summary
puts [read [open $report_dir/place_summary.txt]]
