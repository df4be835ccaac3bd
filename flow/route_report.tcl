# Clock tree and routed design report

source $::env(SCRIPTS_DIR)/util.tcl

# Read the corners
# The typical corner is read for the clock-pin slew, which sign-off judges there.
define_corners slow fast typical
foreach corner {slow fast typical} prefix {WC BC TC} {
  foreach lib_file [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib_file
  }
}

# Read the design in one mode
# The mode's constraints are read as sign-off reads them, with the tree built.
read_db [file join $::env(RESULTS_DIR) $::env(REPORT_ODB)]
set mode $::env(REPORT_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/tex_l15_$mode.sdc
if {[info exists ::env(REPORT_EXTRA_SDC)]} {
  read_sdc $::env(REPORT_EXTRA_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Write one summary line
set prefix $::env(FLOW_REPORT_DIR)/$::env(REPORT_STAGE)_$mode
set summary_file [open ${prefix}_summary.txt w]
proc summary {name value} {
  puts $::summary_file "$name $value"
  puts "Report: $name $value"
}

# Report setup at SS and hold at FF
summary setup_wns_ss_ps [format %.1f [worst_slack -max -corner slow]]
summary setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner slow]]
summary hold_wns_ff_ps [format %.1f [worst_slack -min -corner fast]]
summary hold_wns_ss_ps [format %.1f [worst_slack -min -corner slow]]
summary hold_tns_ff_ps [format %.1f [total_negative_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > ${prefix}_hold.rpt

# Count ends within 10 ps of hold
# These are the ends that a hold uncertainty raised by 5 ps would reach.
foreach corner {fast slow} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 10]
  summary hold_ends_under_10ps_$corner [llength $ends]
}

if {$mode eq "func"} {

  # Report the trees
  report_clock_skew -digits 1 > ${prefix}_clock_skew.rpt
  report_clock_latency -digits 1 >> ${prefix}_clock_skew.rpt
  report_clock_skew -hold -corner fast -digits 1 >> ${prefix}_clock_skew.rpt

  # Find the worst clock-pin slew at the typical corner
  set worst 0.0
  set worst_pin ""
  set clock_pins [concat [get_pins -hierarchical -filter "is_register_clock == 1"] [get_pins -hierarchical -filter "is_clock == 1"]]
  foreach pin [lsort -unique $clock_pins] {
    sta::redirect_string_begin
    report_slews -corner typical -digits 1 $pin
    set text [sta::redirect_string_end]
    foreach value [regexp -all -inline {[0-9.]+(?=\s|$)} [lrange $text 1 end]] {
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
    }
  }
  summary clock_pin_slew_tt_ps "$worst $worst_pin"

  # Count cells by kind
  # Spare cells are counted apart from the design's cells.
  set counts [dict create cells 0 flops 0 slvt 0 lvt 0 buffers 0 clock_cells 0 fill 0 taps 0 spare_cells 0 spare_flops 0]
  set cell_area 0.0
  set spare_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spare_cells
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      if {[string match SDFH* $name]} {
        dict incr counts spare_flops
      }
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match SDFH* $name]} {
      dict incr counts flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      dict incr counts clock_cells
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[string match *_L $name]} {
      dict incr counts lvt
    }
  }
  dict for {kind count} $counts {
    summary $kind $count
  }
  summary cell_area_um2 [format %.1f $cell_area]
  summary spare_area_um2 [format %.1f $spare_area]
  summary slvt_pct [format %.2f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
}

# Count pins over the transition limits
# Sign-off counts slew on the scan enable network too, which the mode holds
# constant, so its case analysis is removed for this count.
unset_case_analysis [get_ports scan_en]
foreach limit {120 90} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  summary slew_over_${limit}ps [llength [regexp -all -inline -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s*\(VIOLATED\)} $text]]
}
set_max_transition 120 [current_design]

close $summary_file
