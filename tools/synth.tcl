# tex_l15 synthesis

set_thread_count 8

# Read slow cells in RVT and LVT
# SLVT is left to timing repair in layout, which keeps it well under its share of cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Read RAM macros last, since their library is in ns
foreach macro {fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells that layout cannot swap for scan flops or does not use
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. SDFH cells are put in by the scan step after floorplan.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICGx*DC* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its functional constraints
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
read_rtl -top tex_l15 $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize with stage files for the equivalence check
set out_dir [lindex $argv 0]
file mkdir $out_dir
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/tex_l15.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns -max
report_tns -max

# Count cells by threshold flavour
set flavours [dict create]
foreach cell [get_cells *] {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavour]} {
    set flavour macro
  }
  dict incr flavours $flavour
}
set total [llength [get_cells *]]
dict for {flavour count} $flavours {
  puts [format "threshold %-5s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
